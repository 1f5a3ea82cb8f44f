# SHIMLA_REF TOP
# The partitions enter as their abstract and, once written, their timing views; until then they are black boxes.
# The flow times them by their budget views, so that the top's repair holds its side of each crossing path to the
# partition's port budgets; the final stage and sign-off time them by their real views.
SHIMLA_REF_DIR := $(BUILD)/shimla_ref
SHIMLA_REF_RTL ?= $(shell cat flow/shimla_ref/rtl.f)
SHIMLA_REF_SDC := constraints/shimla_ref.sdc
SHIMLA_REF_SHIFT_SDC := constraints/shimla_ref_shift.sdc
SHIMLA_REF_PARTITION_LEF ?= $(BUILD)/splat_bank/abstract/splat_bank.lef
SHIMLA_REF_PARTITION_SLOW ?= $(wildcard $(BUILD)/splat_bank/abstract/splat_bank_budget_slow.lib)
SHIMLA_REF_PARTITION_FAST ?= $(wildcard $(BUILD)/splat_bank/abstract/splat_bank_budget_fast.lib)
SHIMLA_REF_PARTITION_REAL_SLOW ?= $(wildcard $(BUILD)/splat_bank/abstract/splat_bank_slow.lib)
SHIMLA_REF_PARTITION_REAL_FAST ?= $(wildcard $(BUILD)/splat_bank/abstract/splat_bank_fast.lib)

# The abstract gives each input's gate area from the layer at which the partition's own wiring reaches the gate,
# and the router then checks the top's lower layers against no gate at all. Sign-off counts the gate on those
# layers too, so the flow reads a copy whose gate areas hold on every layer, and its antenna repair covers them.
SHIMLA_REF_FLOW_LEF := $(SHIMLA_REF_DIR)/splat_bank_gates.lef
SHIMLA_REF_SCRIPTS := flow/common/open.tcl flow/common/report.tcl $(wildcard $(FLOW_HOOKS)/*.tcl)
SHIMLA_REF_SPINE ?= 1200

# The spine width is set at global route; changing it reruns the floorplan.
shimla_ref_keys = $(SHIMLA_REF_DIR)/keys
shimla_ref_logs = $(SHIMLA_REF_DIR)/logs
shimla_ref_env = env DESIGN_NAME=shimla_ref \
  RESULTS_DIR=$(SHIMLA_REF_DIR) REPORTS_DIR=$(SHIMLA_REF_DIR)/reports \
  SDC_FILE=$(SHIMLA_REF_SDC) SHIFT_SDC_FILE=$(SHIMLA_REF_SHIFT_SDC) \
  MACRO_LEFS="$(SHIMLA_REF_FLOW_LEF)" \
  SLOW_LIB_FILES="$(filter %stdcell_slow_1p08V_125C.lib,$(SLOW_LIB_FILES)) $(SHIMLA_REF_PARTITION_SLOW)" \
  FAST_LIB_FILES="$(filter %stdcell_fast_1p32V_m40C.lib,$(FAST_LIB_FILES)) $(SHIMLA_REF_PARTITION_FAST)" \
  SPINE_WIDTH=$(SHIMLA_REF_SPINE) WIRE_CORNERS=1
shimla_ref_views = $(SHIMLA_REF_FLOW_LEF) $(SHIMLA_REF_PARTITION_SLOW) $(SHIMLA_REF_PARTITION_FAST) \
  $(SHIMLA_REF_PARTITION_REAL_SLOW) $(SHIMLA_REF_PARTITION_REAL_FAST)
shimla_ref_real_views = \
  SLOW_LIB_FILES="$(filter %stdcell_slow_1p08V_125C.lib,$(SLOW_LIB_FILES)) $(SHIMLA_REF_PARTITION_REAL_SLOW)" \
  FAST_LIB_FILES="$(filter %stdcell_fast_1p32V_m40C.lib,$(FAST_LIB_FILES)) $(SHIMLA_REF_PARTITION_REAL_FAST)"

.PHONY: shimla_ref shimla_ref-synth shimla_ref-floorplan shimla_ref-scan shimla_ref-power shimla_ref-place \
  shimla_ref-channel shimla_ref-check shimla_ref-picture shimla_ref-cts shimla_ref-grt shimla_ref-congestion shimla_ref-route shimla_ref-eco \
  shimla_ref-final clean-shimla_ref

shimla_ref: shimla_ref-channel shimla_ref-picture shimla_ref-final

# The stage that the landing check takes the top to: its final layout, netlist, parasitics and merged GDS.
SHIMLA_REF_REACHED ?= shimla_ref-final

shimla_ref-synth: $(SHIMLA_REF_FLOW_LEF)
	@mkdir -p $(SHIMLA_REF_DIR)/reports
	@$(STAGE) $(shimla_ref_keys)/synth.key "$(SHIMLA_REF_DIR)/1_synth.v" \
	  "$(SHIMLA_REF_RTL) $(SHIMLA_REF_SDC) tools/synth.tcl" $(shimla_ref_logs)/1_synth.log \
	  $(shimla_ref_env) RTL_FILES="$(SHIMLA_REF_RTL)" BLACKBOXES=splat_bank SYNTH_THREADS=4 NETLIST=$(SHIMLA_REF_DIR)/1_synth.v \
	  SYNTH_STAGES=$(SHIMLA_REF_DIR)/synth_stages $(SYNTHESIZE)

$(SHIMLA_REF_FLOW_LEF): $(SHIMLA_REF_PARTITION_LEF)
	@mkdir -p $(dir $@)
	sed -E 's/^( *ANTENNAGATEAREA [0-9.]+) LAYER [A-Za-z0-9]+ ;/\1 ;/' $< >$@

shimla_ref-floorplan: shimla_ref-synth
	@$(STAGE) $(shimla_ref_keys)/floorplan.key "$(SHIMLA_REF_DIR)/2_floorplan.odb" \
	  "$(shimla_ref_keys)/synth.key flow/shimla_ref/floorplan.tcl $(SHIMLA_REF_SCRIPTS) $(SHIMLA_REF_SDC) $(shimla_ref_views)" \
	  $(shimla_ref_logs)/2_floorplan.log \
	  $(shimla_ref_env) INPUT=$(SHIMLA_REF_DIR)/1_synth.v OUTPUT=$(SHIMLA_REF_DIR)/2_floorplan.odb \
	  $(ROUTER) flow/shimla_ref/floorplan.tcl

shimla_ref-scan: shimla_ref-floorplan
	@$(STAGE) $(shimla_ref_keys)/scan.key "$(SHIMLA_REF_DIR)/3_scan.odb" \
	  "$(shimla_ref_keys)/floorplan.key flow/shimla_ref/scan.tcl flow/common/scan_swap.tcl $(SHIMLA_REF_SCRIPTS)" \
	  $(shimla_ref_logs)/3_scan.log \
	  $(shimla_ref_env) INPUT=$(SHIMLA_REF_DIR)/2_floorplan.odb OUTPUT=$(SHIMLA_REF_DIR)/3_scan.odb \
	  $(ROUTER) flow/shimla_ref/scan.tcl

shimla_ref-power: shimla_ref-scan
	@$(STAGE) $(shimla_ref_keys)/power.key "$(SHIMLA_REF_DIR)/4_power.odb" \
	  "$(shimla_ref_keys)/scan.key flow/shimla_ref/power.tcl $(SHIMLA_REF_SCRIPTS)" \
	  $(shimla_ref_logs)/4_power.log \
	  $(shimla_ref_env) INPUT=$(SHIMLA_REF_DIR)/3_scan.odb OUTPUT=$(SHIMLA_REF_DIR)/4_power.odb \
	  $(ROUTER) flow/shimla_ref/power.tcl

shimla_ref-place: shimla_ref-power
	@$(STAGE) $(shimla_ref_keys)/place.key "$(SHIMLA_REF_DIR)/5_place.odb $(SHIMLA_REF_DIR)/5_place.def" \
	  "$(shimla_ref_keys)/power.key flow/shimla_ref/place.tcl flow/common/fanout_tree.tcl flow/shimla_ref/regions.tcl flow/shimla_ref/scan_stitch.tcl \
	  flow/shimla_ref/report_paths.tcl $(SHIMLA_REF_SCRIPTS) $(SHIMLA_REF_SDC)" \
	  $(shimla_ref_logs)/5_place.log \
	  $(shimla_ref_env) INPUT=$(SHIMLA_REF_DIR)/4_power.odb OUTPUT=$(SHIMLA_REF_DIR)/5_place.odb \
	  $(ROUTER) flow/shimla_ref/place.tcl

# The plain channel between north and south partitions, measured on the placed layout.
shimla_ref-channel: shimla_ref-place
	$(shimla_ref_env) DEF=$(SHIMLA_REF_DIR)/5_place.def $(ROUTER) flow/shimla_ref/channel.tcl

# Pin edges and layers and the partitions' quadrants and orientations on the placed top, with a wrong copy that
# must fail.
shimla_ref-check: shimla_ref-place
	$(shimla_ref_env) INPUT=$(SHIMLA_REF_DIR)/5_place.odb $(ROUTER) flow/shimla_ref/check_floorplan.tcl

# Placement density from the placed DEF, by OpenROAD's GUI without a display.
shimla_ref-picture: shimla_ref-place
	@mkdir -p runs
	PARTITION_LEF=$(SHIMLA_REF_PARTITION_LEF) DEF=$(SHIMLA_REF_DIR)/5_place.def IMAGE=runs/shimla_ref_placed.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/shimla_ref/picture.tcl \
	  >$(shimla_ref_logs)/picture.log 2>&1 || (tail -20 $(shimla_ref_logs)/picture.log; exit 1)

shimla_ref-cts: shimla_ref-place
	@$(STAGE) $(shimla_ref_keys)/cts.key "$(SHIMLA_REF_DIR)/6_cts.odb" \
	  "$(shimla_ref_keys)/place.key flow/shimla_ref/cts.tcl flow/shimla_ref/neighbour_budgets.tcl flow/shimla_ref/report_paths.tcl $(SHIMLA_REF_SCRIPTS) $(SHIMLA_REF_SDC)" \
	  $(shimla_ref_logs)/6_cts.log \
	  $(shimla_ref_env) INPUT=$(SHIMLA_REF_DIR)/5_place.odb OUTPUT=$(SHIMLA_REF_DIR)/6_cts.odb \
	  $(ROUTER) flow/shimla_ref/cts.tcl

shimla_ref-grt: shimla_ref-cts
	@$(STAGE) $(shimla_ref_keys)/grt.key "$(SHIMLA_REF_DIR)/7_grt.odb $(SHIMLA_REF_DIR)/7_grt.def" \
	  "$(shimla_ref_keys)/cts.key flow/shimla_ref/grt.tcl flow/shimla_ref/neighbour_budgets.tcl flow/shimla_ref/report_paths.tcl $(SHIMLA_REF_SCRIPTS) $(SHIMLA_REF_SDC)" \
	  $(shimla_ref_logs)/7_grt.log \
	  $(shimla_ref_env) INPUT=$(SHIMLA_REF_DIR)/6_cts.odb OUTPUT=$(SHIMLA_REF_DIR)/7_grt.odb CLOCK_TREE_BUILT=1 \
	  $(ROUTER) flow/shimla_ref/grt.tcl

# The global router's congestion report drawn over the die.
shimla_ref-congestion: shimla_ref-grt
	@mkdir -p runs
	python3 flow/shimla_ref/congestion_map.py $(SHIMLA_REF_DIR)/reports/7_grt_congestion.rpt $(SHIMLA_REF_DIR)/7_grt.def \
	  $(SHIMLA_REF_PARTITION_LEF) runs/shimla_ref_congestion.png

shimla_ref-route: shimla_ref-grt
	@$(STAGE) $(shimla_ref_keys)/route.key "$(SHIMLA_REF_DIR)/8_route.odb" \
	  "$(shimla_ref_keys)/grt.key flow/shimla_ref/route.tcl flow/shimla_ref/report_paths.tcl $(SHIMLA_REF_SCRIPTS) $(SHIMLA_REF_SDC)" \
	  $(shimla_ref_logs)/8_route.log \
	  $(shimla_ref_env) INPUT=$(SHIMLA_REF_DIR)/7_grt.odb OUTPUT=$(SHIMLA_REF_DIR)/8_route.odb CLOCK_TREE_BUILT=1 \
	  $(ROUTER) flow/shimla_ref/route.tcl

# Timing repair on the routed wires' extraction, then detailed routing again: the last violations are mended here.
shimla_ref-eco: shimla_ref-route
	@$(STAGE) $(shimla_ref_keys)/eco.key "$(SHIMLA_REF_DIR)/8_eco.odb" \
	  "$(shimla_ref_keys)/route.key flow/shimla_ref/eco.tcl flow/shimla_ref/neighbour_budgets.tcl flow/shimla_ref/report_paths.tcl $(SHIMLA_REF_SCRIPTS) $(SHIMLA_REF_SDC)" \
	  $(shimla_ref_logs)/8_eco.log \
	  $(shimla_ref_env) INPUT=$(SHIMLA_REF_DIR)/8_route.odb OUTPUT=$(SHIMLA_REF_DIR)/8_eco.odb CLOCK_TREE_BUILT=1 \
	  $(ROUTER) flow/shimla_ref/eco.tcl

# Layout, netlist and parasitics, then the GDS: the cells' and the partitions' layouts under the router's DEF.
# The partition's GDS carries its SRAMs.
SHIMLA_REF_FINAL := $(SHIMLA_REF_DIR)/final
shimla_ref-final: shimla_ref-eco
	@$(STAGE) $(shimla_ref_keys)/final.key "$(SHIMLA_REF_FINAL)/shimla_ref.def $(SHIMLA_REF_FINAL)/shimla_ref.v $(SHIMLA_REF_FINAL)/shimla_ref.spef" \
	  "$(shimla_ref_keys)/eco.key flow/shimla_ref/final.tcl flow/shimla_ref/report_paths.tcl $(SHIMLA_REF_SCRIPTS) $(SHIMLA_REF_SDC)" \
	  $(shimla_ref_logs)/9_final.log \
	  $(shimla_ref_env) $(shimla_ref_real_views) INPUT=$(SHIMLA_REF_DIR)/8_eco.odb \
	  OUTPUT=$(SHIMLA_REF_FINAL)/shimla_ref.odb CLOCK_TREE_BUILT=1 $(ROUTER) flow/shimla_ref/final.tcl
	@$(STAGE) $(shimla_ref_keys)/gds.key "$(SHIMLA_REF_FINAL)/shimla_ref.gds" \
	  "$(shimla_ref_keys)/final.key flow/common/merge_gds.py $(SPLAT_BANK_GDS)" $(shimla_ref_logs)/9_gds.log \
	  $(MERGE_GDS) -rd def_file=$(SHIMLA_REF_FINAL)/shimla_ref.def -rd out=$(SHIMLA_REF_FINAL)/shimla_ref.gds \
	  -rd map_file=$(LAYER_MAP) -rd lefs="$(TECH_LEF) $(SC_LEF) $(SHIMLA_REF_PARTITION_LEF)" \
	  -rd gds="$(SC_GDS) $(SPLAT_BANK_GDS)" -rd blocks=splat_bank

# Views for chip integration from the final layout: the abstract, and one timing view a corner, each in a session
# of its own. The abstract's gate areas hold on every layer, as the flow's copy of the partition's does.
SHIMLA_REF_VIEWS := $(SHIMLA_REF_DIR)/views
.PHONY: shimla_ref-views
shimla_ref-views: shimla_ref-final
	@for corner in slow typ fast; do \
	  case $$corner in \
	    slow) libraries="$(filter %stdcell_slow_1p08V_125C.lib,$(SLOW_LIB_FILES)) $(SPLAT_BANK_LIB_SLOW)" ;; \
	    typ) libraries="$(filter %stdcell_typ_1p20V_25C.lib,$(TYP_LIB_FILES)) $(SPLAT_BANK_LIB_TYP)" ;; \
	    fast) libraries="$(filter %stdcell_fast_1p32V_m40C.lib,$(FAST_LIB_FILES)) $(SPLAT_BANK_LIB_FAST)" ;; \
	  esac; \
	  outputs=$(SHIMLA_REF_VIEWS)/shimla_ref_$$corner.lib; abstract=; \
	  if [ $$corner = slow ]; then \
	    abstract=ABSTRACT_LEF=$(SHIMLA_REF_VIEWS)/shimla_ref_written.lef; outputs="$$outputs $(SHIMLA_REF_VIEWS)/shimla_ref_written.lef"; \
	  fi; \
	  $(STAGE) $(shimla_ref_keys)/views_$$corner.key "$$outputs" \
	    "$(shimla_ref_keys)/final.key flow/shimla_ref/views.tcl flow/common/report.tcl $(SHIMLA_REF_SDC) $$libraries" \
	    $(shimla_ref_logs)/10_views_$$corner.log \
	    env CORNER=$$corner LIB_FILES="$$libraries" $$abstract INPUT=$(SHIMLA_REF_FINAL)/shimla_ref.odb \
	    SPEF=$(SHIMLA_REF_FINAL)/shimla_ref.spef SDC_FILE=$(SHIMLA_REF_SDC) VIEWS_DIR=$(SHIMLA_REF_VIEWS) WIRE_CORNERS=1 \
	    $(ROUTER) flow/shimla_ref/views.tcl || exit 1; \
	done
	@sed -E 's/^( *ANTENNAGATEAREA [0-9.]+) LAYER [A-Za-z0-9]+ ;/\1 ;/' $(SHIMLA_REF_VIEWS)/shimla_ref_written.lef \
	  >$(SHIMLA_REF_VIEWS)/shimla_ref.lef

clean-shimla_ref:
	rm -rf $(SHIMLA_REF_DIR)
