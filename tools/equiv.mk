# EQUIVALENCE
# The last netlist of each level's flow against its RTL. eqcheck refuses a path through a symbolic link and
# inputs in its working folder, so it runs in the build folder's real path with its inputs in in/.
EQUIV_DIR = $(realpath $(BUILD))/equiv
EQUIV_THREADS := 4
EQUIV_ROUTER = laypnr -no_init -no_splash -threads $(EQUIV_THREADS) -exit
STDCELL_SLOW_LIB = $(filter %stdcell_slow_1p08V_125C.lib,$(SLOW_LIB_FILES))
SPLAT_BANK_EQUIV_LIBS = $(SLOW_LIB_FILES)
SHIMLA_REF_EQUIV_LIBS = $(STDCELL_SLOW_LIB)
quoted_list = $(subst $() ,$(,) ,$(foreach item,$(1),'$(item)'))
, := ,

# Reference from the RTL, with the scan outputs taken off, since the RTL ties them and the flow stitches them.
# $(1) folder, $(2) top, $(3) libraries, $(4) RTL files, $(5) more options
equiv_reference = rm -rf $(1) && mkdir -p $(1)/in && \
  gatesyn ref --top $(2) $(foreach lib,$(3),--lib $(lib)) --remove-port scan_out $(5) --threads $(EQUIV_THREADS) \
    --findings $(1)/in/findings.txt -o $(1)/in/ref.v $(4) >$(1)/reference.log 2>&1 || \
  { tail -20 $(1)/reference.log; echo "EQUIV FAIL $(2): no reference"; exit 1; }

# Netlist copy without the scan outputs, synthesis stages as hints, and the job file with its libraries.
# $(1) folder, $(2) netlist, $(3) synthesis stages, $(4) job file, $(5) libraries
equiv_inputs = python3 tools/equiv/remove_port.py $(2) $(1)/in/net.v scan_out && \
  cp -r $(3) $(1)/in/stages && \
  sed "s|@LIBERTY@|$(call quoted_list,$(5))|" $(4) >$(1)/job.yaml

# Only exit 0 passes; exit 2 (no answer) fails as well. $(1) folder, $(2) name
equiv_run = cd $(1) && start=$$(date +%s) && \
  { $(PROVE) job.yaml >run.log 2>&1; status=$$?; } ; \
  echo "$$status" >exit_code && echo "$$(( $$(date +%s) - start ))" >seconds ; \
  grep -o 'Verdict: .*' run.log ; grep 'diagnosis: suspect' run.log | head -3 ; \
  echo "$(2): exit $$status in $$(cat seconds) s, log $(1)/run.log"

# The top's last netlist: its final netlist once the flow writes one, else that of its newest stage database.
# $(1) folder that gets netlist.v
top_netlist = last=$$(ls -t $(SHIMLA_REF_DIR)/final/shimla_ref.v $(SHIMLA_REF_DIR)/[0-9]*_*.odb 2>/dev/null | head -1) ; \
  if [ -z "$$last" ]; then echo "FAIL shimla_ref: the top flow has written no database yet"; exit 1; fi ; \
  echo "shimla_ref: last netlist from $$last" ; mkdir -p $(1) && echo "$$last" >$(1)/source.txt ; \
  if [ "$${last%.odb}" != "$$last" ]; then \
    INPUT=$$last NETLIST=$(1)/netlist.v $(EQUIV_ROUTER) flow/common/write_netlist.tcl >$(1)/netlist.log 2>&1 || \
      { tail -20 $(1)/netlist.log; exit 1; } ; \
  else cp $$last $(1)/netlist.v; fi

.PHONY: equiv equiv-splat_bank equiv-shimla_ref equiv-fault

equiv: equiv-splat_bank equiv-shimla_ref

equiv-splat_bank: splat_bank
	@$(call equiv_reference,$(EQUIV_DIR)/splat_bank,splat_bank,$(SPLAT_BANK_EQUIV_LIBS),$(SPLAT_BANK_RTL),)
	@$(call equiv_inputs,$(EQUIV_DIR)/splat_bank,$(SPLAT_BANK_DIR)/final/splat_bank.v,$(SPLAT_BANK_DIR)/synth_stages,tools/equiv/splat_bank.yaml,$(SPLAT_BANK_EQUIV_LIBS))
	@$(call equiv_run,$(EQUIV_DIR)/splat_bank,splat_bank) ; \
	  if [ "$$status" -eq 0 ]; then echo "EQUIV PASS splat_bank"; else echo "EQUIV FAIL splat_bank"; exit 1; fi

# The partitions stay boxes at the top and are compared at their pins.
equiv-shimla_ref: $(SHIMLA_REF_REACHED)
	@$(call equiv_reference,$(EQUIV_DIR)/shimla_ref,shimla_ref,$(SHIMLA_REF_EQUIV_LIBS),$(SHIMLA_REF_RTL),--blackbox splat_bank)
	@$(call top_netlist,$(EQUIV_DIR)/shimla_ref)
	@$(call equiv_inputs,$(EQUIV_DIR)/shimla_ref,$(EQUIV_DIR)/shimla_ref/netlist.v,$(SHIMLA_REF_DIR)/synth_stages,tools/equiv/shimla_ref.yaml,$(SHIMLA_REF_EQUIV_LIBS))
	@$(call equiv_run,$(EQUIV_DIR)/shimla_ref,shimla_ref) ; \
	  if [ "$$status" -eq 0 ]; then echo "EQUIV PASS shimla_ref"; else echo "EQUIV FAIL shimla_ref"; exit 1; fi

# One gate of a copy of the partition netlist turns from NAND to NOR; the check must answer not equivalent.
equiv-fault: splat_bank
	@$(call equiv_reference,$(EQUIV_DIR)/fault,splat_bank,$(SPLAT_BANK_EQUIV_LIBS),$(SPLAT_BANK_RTL),)
	@sed '0,/^ sg13g2_nand2_1 /s// sg13g2_nor2_1 /' $(SPLAT_BANK_DIR)/final/splat_bank.v >$(EQUIV_DIR)/fault/netlist.v
	@if cmp -s $(SPLAT_BANK_DIR)/final/splat_bank.v $(EQUIV_DIR)/fault/netlist.v; then echo "FAULT NOT PLANTED"; exit 1; fi
	@diff $(SPLAT_BANK_DIR)/final/splat_bank.v $(EQUIV_DIR)/fault/netlist.v | grep '^>' || true
	@$(call equiv_inputs,$(EQUIV_DIR)/fault,$(EQUIV_DIR)/fault/netlist.v,$(SPLAT_BANK_DIR)/synth_stages,tools/equiv/splat_bank.yaml,$(SPLAT_BANK_EQUIV_LIBS))
	@$(call equiv_run,$(EQUIV_DIR)/fault,fault) ; \
	  if [ "$$status" -eq 1 ]; then echo "fault caught: not equivalent"; else echo "FAULT NOT CAUGHT: exit $$status, not 1"; exit 1; fi

# SCAN SHIFT SIMULATION
# Every chain of each level's last netlist flushed in shift mode with the kit's cell models. The bench takes
# the scan flops of each chain, counted from the same netlist, and measures the length from the pattern.
SCAN_DIR = $(BUILD)/scan

# $(1) folder, $(2) netlists, $(3) plusargs file, $(4) more options, $(5) name
scan_run = { $(SIMULATE) $(SIM_THREADS) $(SIM_MODELS) $(4) $(2) tests/scan/scan_tb.sv --top scan_tb --seed 1 \
    $$(cat $(3)) >$(1)/run.log 2>&1; echo "exit $$?" >>$(1)/run.log; } ; \
  grep -E '^(chain|SCAN|ERROR)' $(1)/run.log ; \
  echo "$(5): $$(tail -1 $(1)/run.log), log $(1)/run.log"

# $(1) folder, $(2) top netlist, $(3) partition netlist or nothing
scan_count = mkdir -p $(1) && python3 tests/scan/chains.py $(2) $(3) >$(1)/plusargs.txt 2>$(1)/chains.log || \
  { cat $(1)/chains.log; echo "SCAN FAIL: $(2) has no whole stitched chain (the flow stitches them at placement)"; exit 1; } ; cat $(1)/chains.log

.PHONY: scan-sim scan-splat_bank scan-shimla_ref scan-fault

scan-sim: scan-splat_bank scan-shimla_ref

scan-splat_bank: splat_bank
	@$(call scan_count,$(SCAN_DIR)/splat_bank,$(SPLAT_BANK_DIR)/final/splat_bank.v,)
	@$(call scan_run,$(SCAN_DIR)/splat_bank,$(SPLAT_BANK_DIR)/final/splat_bank.v,$(SCAN_DIR)/splat_bank/plusargs.txt,,splat_bank) ; \
	  grep -q '^exit 0$$' $(SCAN_DIR)/splat_bank/run.log && grep -q '^SCAN PASS$$' $(SCAN_DIR)/splat_bank/run.log || \
	  { echo "SCAN FAIL splat_bank"; exit 1; }

# The top's chains 0 to 7 pass the partitions' chains, so the top runs with the partition netlist.
scan-shimla_ref: $(SHIMLA_REF_REACHED) splat_bank
	@$(call top_netlist,$(SCAN_DIR)/shimla_ref)
	@$(call scan_count,$(SCAN_DIR)/shimla_ref,$(SCAN_DIR)/shimla_ref/netlist.v,$(SPLAT_BANK_DIR)/final/splat_bank.v)
	@$(call scan_run,$(SCAN_DIR)/shimla_ref,$(SPLAT_BANK_DIR)/final/splat_bank.v $(SCAN_DIR)/shimla_ref/netlist.v,$(SCAN_DIR)/shimla_ref/plusargs.txt,+define+SCAN_TOP,shimla_ref) ; \
	  grep -q '^exit 0$$' $(SCAN_DIR)/shimla_ref/run.log && grep -q '^SCAN PASS$$' $(SCAN_DIR)/shimla_ref/run.log || \
	  { echo "SCAN FAIL shimla_ref"; exit 1; }

# One link of partition chain 0 bypasses a flop in a copy of the netlist, against the good netlist's count.
scan-fault: splat_bank
	@$(call scan_count,$(SCAN_DIR)/fault,$(SPLAT_BANK_DIR)/final/splat_bank.v,)
	@python3 tests/scan/break_link.py $(SPLAT_BANK_DIR)/final/splat_bank.v $(SCAN_DIR)/fault/netlist.v 0
	@$(call scan_run,$(SCAN_DIR)/fault,$(SCAN_DIR)/fault/netlist.v,$(SCAN_DIR)/fault/plusargs.txt,,fault) ; \
	  if grep -q '^exit 0$$' $(SCAN_DIR)/fault/run.log || grep -q '^SCAN PASS$$' $(SCAN_DIR)/fault/run.log; then \
	    echo "FAULT NOT CAUGHT"; exit 1; fi ; \
	  if ! grep -q 'chain 0: length' $(SCAN_DIR)/fault/run.log; then echo "FAULT CAUGHT FOR ANOTHER REASON"; exit 1; fi ; \
	  echo "fault caught: chain 0 came out one flop short"
