# SIMULATION CHECKS
SIMULATE ?= poppy sim
SIM_THREADS := --threads 2 --build-threads 2
SIM_TWO_STATE = --two-state=random:$(1) --two-state-module shimla_ref
CHECKS_DIR := $(BUILD)/checks
RANDOM_START_SEEDS := 1 2 3

# The macro models need FUNCTIONAL, because their timed form takes its inputs from the specify block.
SIM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_MODELS := +define+FUNCTIONAL -nospecify \
  $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  -v $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  -v $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# A run passes on exit 0 with its pass line in the log, and fails on anything else.
# $(1) log, $(2) pass line, $(3) file list, $(4) top, $(5) more options
sim_check = mkdir -p $(dir $(1)) && \
  { $(SIMULATE) $(SIM_THREADS) $(SIM_MODELS) -f $(3) --top $(4) --seed 1 $(5) >$(1) 2>&1; echo "exit $$?" >>$(1); } ; \
  grep -v 'has no time unit' $(1) | tail -n 40 ; \
  grep -q '^exit 0$$' $(1) && grep -q '^$(2)$$' $(1)

# A planted fault must make the run fail with its own message.
# $(1) log, $(2) pass line, $(3) file list, $(4) top, $(5) more options, $(6) expected message
sim_fault = mkdir -p $(dir $(1)) && \
  { $(SIMULATE) $(SIM_THREADS) $(SIM_MODELS) -f $(3) --top $(4) --seed 1 $(5) >$(1) 2>&1; echo "exit $$?" >>$(1); } ; \
  if grep -q '^exit 0$$' $(1) && grep -q '^$(2)$$' $(1); then echo "FAULT NOT CAUGHT: $(1)"; exit 1; fi ; \
  if ! grep -q '$(6)' $(1); then echo "FAULT CAUGHT FOR ANOTHER REASON, no '$(6)' in $(1)"; exit 1; fi ; \
  echo "fault caught: $(6)"

# Copy of the RTL and a file list that reads it, for one fault.
# $(1) fault folder, $(2) file list
fault_copy = rm -rf $(1) && mkdir -p $(1)/rtl && cp rtl/*.sv $(1)/rtl/ && \
  sed 's|^rtl/|$(1)/rtl/|' $(2) >$(1)/files.f
fault_planted = if cmp -s rtl/$(2) $(1)/rtl/$(2); then echo "FAULT NOT PLANTED in $(1)/rtl/$(2)"; exit 1; fi

.PHONY: check-latency check-xprop check-random-start check-units check-faults-sim checks-sim

check-latency:
	@$(call sim_check,$(CHECKS_DIR)/latency/latency.log,LATENCY PASS,tests/latency/latency.f,latency_tb,)

check-xprop:
	@$(call sim_check,$(CHECKS_DIR)/xprop/xprop.log,XPROP PASS,tests/xprop/xprop.f,xprop_tb,)

# Every seed runs, and the target fails if any of them failed.
check-random-start:
	@failed=0; for seed in $(RANDOM_START_SEEDS); do \
	  echo "random start seed $$seed"; \
	  ( $(call sim_check,$(CHECKS_DIR)/random_start/seed_$$seed.log,BENCH PASS,tests/random_start/shimla_ref_tb.f,shimla_ref_tb,$(call SIM_TWO_STATE,$$seed) +test=reset_both +seed=$$seed) ) || failed=1; \
	done; \
	if [ $$failed -ne 0 ]; then echo "RANDOM START FAIL"; exit 1; fi; echo "RANDOM START PASS"

FAULTS_DIR := $(CHECKS_DIR)/faults

check-faults-sim:
	@echo "fault: bank macro writes two cycles late"
	@$(call fault_copy,$(FAULTS_DIR)/late_write,tests/latency/latency.f) && \
	  patch -s $(FAULTS_DIR)/late_write/rtl/sram_2p_256x32.sv tests/latency/late_write.patch && \
	  $(call fault_planted,$(FAULTS_DIR)/late_write,sram_2p_256x32.sv) && \
	  $(call sim_fault,$(FAULTS_DIR)/late_write/run.log,LATENCY PASS,$(FAULTS_DIR)/late_write/files.f,latency_tb,,FIGURE latency_cycles 9)
	@echo "fault: no dot reaches bank 3"
	@$(call sim_fault,$(FAULTS_DIR)/omit_bank/run.log,LATENCY PASS,tests/latency/latency.f,latency_tb,+omit_bank=3,4 of 16 bank ports never exercised)
	@echo "fault: dot input state left without reset"
	@$(call fault_copy,$(FAULTS_DIR)/unreset_accepting,tests/xprop/xprop.f) && \
	  sed -i '/if (!rst_n) begin/,/end else begin/{/accepting <= 1.b0;/d}' $(FAULTS_DIR)/unreset_accepting/rtl/dot_in.sv && \
	  $(call fault_planted,$(FAULTS_DIR)/unreset_accepting,dot_in.sv) && \
	  $(call sim_fault,$(FAULTS_DIR)/unreset_accepting/run.log,XPROP PASS,$(FAULTS_DIR)/unreset_accepting/files.f,xprop_tb,,: dot_ready is x)
	@echo "fault: LINES register left without reset, random start"
	@$(call fault_copy,$(FAULTS_DIR)/unreset_lines,tests/random_start/shimla_ref_tb.f) && \
	  sed -i '/if (!rst_n) begin/,/end else begin/{/page_lines <= .0;/d}' $(FAULTS_DIR)/unreset_lines/rtl/core_regs.sv && \
	  $(call fault_planted,$(FAULTS_DIR)/unreset_lines,core_regs.sv) && \
	  $(call sim_fault,$(FAULTS_DIR)/unreset_lines/run.log,BENCH PASS,$(FAULTS_DIR)/unreset_lines/files.f,shimla_ref_tb,$(call SIM_TWO_STATE,1) +test=reset_both +seed=1,LINES after both resets)
	@echo "fault: retire takes the cleared words one cycle early"
	@$(call fault_copy,$(FAULTS_DIR)/early_return,tests/unit/retire.f) && \
	  sed -i 's/localparam int RETURN_DELAY = 8;/localparam int RETURN_DELAY = 7;/' $(FAULTS_DIR)/early_return/rtl/retire.sv && \
	  $(call fault_planted,$(FAULTS_DIR)/early_return,retire.sv) && \
	  sed -i 's|^tests/unit/|$(FAULTS_DIR)/early_return/tests/unit/|' $(FAULTS_DIR)/early_return/files.f && \
	  mkdir -p $(FAULTS_DIR)/early_return/tests/unit && cp tests/unit/*.sv $(FAULTS_DIR)/early_return/tests/unit/ && \
	  $(call sim_fault,$(FAULTS_DIR)/early_return/run.log,$(UNIT_PASS),$(FAULTS_DIR)/early_return/files.f,retire_tb,,reference word)
	@echo "every planted fault was caught"

# UNIT BENCHES
# name and top module of each; every bench ends on one pass line
UNIT_BENCHES := xbar:tb retire:retire_tb bank_port:bank_port_tb dot_in:dot_in_tb apb:tb splat_bank:splat_bank_tb
UNIT_PASS := .*\(BENCH\|XBAR\|APB\) PASS

check-units:
	@failed=0; for bench in $(UNIT_BENCHES); do \
	  name=$${bench%%:*}; top=$${bench##*:}; echo "unit bench $$name"; \
	  ( $(call sim_check,$(CHECKS_DIR)/unit/$$name.log,$(UNIT_PASS),tests/unit/$$name.f,$$top,) ) || failed=1; \
	done; \
	if [ $$failed -ne 0 ]; then echo "UNIT BENCHES FAIL"; exit 1; fi; echo "UNIT BENCHES PASS"

checks-sim: check-latency check-xprop check-random-start check-units check-faults-sim

# REGISTER MODEL
# The testbench prints its throughput pages and stops (+tables_only), and the register model must give exactly the
# figures that it expects. The planted fault is a copy of the workload log that expects one more.
MODEL_DIR := $(CHECKS_DIR)/model
MODEL_SEEDS := $(shell seq 1 41)

model_tables = $(SIMULATE) $(SIM_THREADS) $(SIM_MODELS) -f tests/random_start/shimla_ref_tb.f --top shimla_ref_tb \
  --seed 1 +test=$(2) +seed=$(3) +tables_only >$(1) 2>&1

.PHONY: check-model check-model-seeds
check-model:
	@mkdir -p $(MODEL_DIR)
	@$(call model_tables,$(MODEL_DIR)/workload.log,workload,1)
	@$(call model_tables,$(MODEL_DIR)/zero.log,zero_misdirection,1)
	python3 tests/model_check.py $(MODEL_DIR)/workload.log $(MODEL_DIR)/zero.log
	@awk '/^MODEL PAGE/ {$$7 = $$7 + 1} {print}' $(MODEL_DIR)/workload.log >$(MODEL_DIR)/fault.log
	@! cmp -s $(MODEL_DIR)/workload.log $(MODEL_DIR)/fault.log
	! python3 tests/model_check.py $(MODEL_DIR)/fault.log
	@echo "the planted fault was caught"

# Every seed's workload page against the model's figure for it. Not in CI: 41 runs of about 20 s, four at a time.
check-model-seeds:
	@mkdir -p $(MODEL_DIR)/seeds
	@for seed in $(MODEL_SEEDS); do echo $$seed; done | xargs -P 4 -I {} sh -c '\
	  $(call model_tables,$(MODEL_DIR)/seeds/tables_{}.log,workload,{}); \
	  python3 model/register_model.py $(MODEL_DIR)/seeds/tables_{}.log >$(MODEL_DIR)/seeds/model_{}.txt; \
	  figure=$$(sed -n "s/^MODEL FIGURE dots_per_kcycle \([0-9]*\),.*/\1/p" $(MODEL_DIR)/seeds/model_{}.txt); \
	  $(SIMULATE) $(SIM_THREADS) $(SIM_MODELS) -f tests/random_start/shimla_ref_tb.f --top shimla_ref_tb --seed 1 \
	    +test=workload +seed={} +model_figure=$$figure >$(MODEL_DIR)/seeds/run_{}.log 2>&1'
	python3 tests/model_check.py --seeds $(MODEL_DIR)/seeds $(MODEL_SEEDS)
