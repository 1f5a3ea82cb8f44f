.DEFAULT_GOAL := all
SHELL := /bin/bash
BUILD := build

# KIT
# Sign-off reads the flow platform's copies of the kit's views where it has them, so the flow reads the same
# files: the technology LEF differs from the kit's in its via rules and TopMetal1 pitch.
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
view = $(firstword $(wildcard $(PLATFORM_DIR)/$(1)) $(2))
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
SC_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SC_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
MACRO_LEFS := $(foreach macro,$(MACROS),$(call view,lef/$(macro).lef,$(KIT)/sg13g2_sram/lef/$(macro).lef))
MACRO_GDS := $(foreach macro,$(MACROS),$(call view,gds/$(macro).gds,$(KIT)/sg13g2_sram/gds/$(macro).gds))
macro_libs = $(foreach macro,$(MACROS),$(call view,lib/$(macro)_$(1).lib,$(KIT)/sg13g2_sram/lib/$(macro)_$(1).lib))
SLOW_LIB_FILES := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(call macro_libs,slow_1p08V_125C)
TYP_LIB_FILES := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(call macro_libs,typ_1p20V_25C)
# The SRAMs are characterized at -55 C only, the nearest to the cells' -40 C.
FAST_LIB_FILES := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(call macro_libs,fast_1p32V_m55C)
RCX_RULES := $(PLATFORM_DIR)/IHP_rcx_patterns.rules
LAYER_MAP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
export PDK_ROOT PLATFORM_DIR TECH_LEF SC_LEF MACRO_LEFS SLOW_LIB_FILES TYP_LIB_FILES FAST_LIB_FILES RCX_RULES

include tools/tools.mk
-include flow/shimla_ref/rules.mk
-include tools/checks.mk
-include tools/equiv.mk
-include tools/flat.mk

STAGE := flow/common/stage.sh
COMMON_SCRIPTS := flow/common/open.tcl flow/common/report.tcl flow/common/scan_swap.tcl flow/common/scan_stitch.tcl $(wildcard $(FLOW_HOOKS)/*.tcl)

# SPLAT_BANK PARTITION
SPLAT_BANK_DIR := $(BUILD)/splat_bank
SPLAT_BANK_RTL ?= $(shell cat flow/splat_bank/rtl.f)
SPLAT_BANK_SDC := constraints/splat_bank.sdc
SPLAT_BANK_SHIFT_SDC := constraints/splat_bank_shift.sdc
SPLAT_BANK_LEF := $(SPLAT_BANK_DIR)/abstract/splat_bank.lef
SPLAT_BANK_LIB_SLOW := $(SPLAT_BANK_DIR)/abstract/splat_bank_slow.lib
SPLAT_BANK_LIB_TYP := $(SPLAT_BANK_DIR)/abstract/splat_bank_typ.lib
SPLAT_BANK_LIB_FAST := $(SPLAT_BANK_DIR)/abstract/splat_bank_fast.lib
SPLAT_BANK_GDS := $(SPLAT_BANK_DIR)/final/splat_bank.gds
SPLAT_BANK_DEF := $(SPLAT_BANK_DIR)/final/splat_bank.def

keys = $(SPLAT_BANK_DIR)/keys
logs = $(SPLAT_BANK_DIR)/logs
splat_bank_env = env DESIGN_NAME=splat_bank \
  RESULTS_DIR=$(SPLAT_BANK_DIR) REPORTS_DIR=$(SPLAT_BANK_DIR)/reports \
  SDC_FILE=$(SPLAT_BANK_SDC) SHIFT_SDC_FILE=$(SPLAT_BANK_SHIFT_SDC) \
  $(if $(PLANNED_CELL_AREA),PLANNED_CELL_AREA=$(PLANNED_CELL_AREA))

.PHONY: all splat_bank synth floorplan scan place cts grt route final picture check test clean-splat_bank

all: splat_bank
splat_bank: final

synth:
	@mkdir -p $(SPLAT_BANK_DIR)/reports
	@$(STAGE) $(keys)/synth.key "$(SPLAT_BANK_DIR)/1_synth.v" \
	  "$(SPLAT_BANK_RTL) $(SPLAT_BANK_SDC) tools/synth.tcl" $(logs)/1_synth.log \
	  $(splat_bank_env) RTL_FILES="$(SPLAT_BANK_RTL)" NETLIST=$(SPLAT_BANK_DIR)/1_synth.v \
	  SYNTH_STAGES=$(SPLAT_BANK_DIR)/synth_stages $(SYNTHESIZE)

floorplan: synth
	@$(STAGE) $(keys)/floorplan.key "$(SPLAT_BANK_DIR)/2_floorplan.odb $(SPLAT_BANK_LEF)" \
	  "$(keys)/synth.key flow/splat_bank/floorplan.tcl $(COMMON_SCRIPTS) $(SPLAT_BANK_SDC)" $(logs)/2_floorplan.log \
	  $(splat_bank_env) INPUT=$(SPLAT_BANK_DIR)/1_synth.v OUTPUT=$(SPLAT_BANK_DIR)/2_floorplan.odb \
	  ABSTRACT_LEF=$(SPLAT_BANK_LEF) $(ROUTER) flow/splat_bank/floorplan.tcl

scan: floorplan
	@$(STAGE) $(keys)/scan.key "$(SPLAT_BANK_DIR)/3_scan.odb" \
	  "$(keys)/floorplan.key flow/splat_bank/scan.tcl $(COMMON_SCRIPTS) $(SPLAT_BANK_SDC)" $(logs)/3_scan.log \
	  $(splat_bank_env) INPUT=$(SPLAT_BANK_DIR)/2_floorplan.odb OUTPUT=$(SPLAT_BANK_DIR)/3_scan.odb \
	  $(ROUTER) flow/splat_bank/scan.tcl

place: scan
	@$(STAGE) $(keys)/place.key "$(SPLAT_BANK_DIR)/4_place.odb $(SPLAT_BANK_DIR)/4_place.def" \
	  "$(keys)/scan.key flow/splat_bank/place.tcl $(COMMON_SCRIPTS) $(SPLAT_BANK_SDC)" $(logs)/4_place.log \
	  $(splat_bank_env) INPUT=$(SPLAT_BANK_DIR)/3_scan.odb OUTPUT=$(SPLAT_BANK_DIR)/4_place.odb \
	  $(ROUTER) flow/splat_bank/place.tcl

cts: place
	@$(STAGE) $(keys)/cts.key "$(SPLAT_BANK_DIR)/5_cts.odb" \
	  "$(keys)/place.key flow/splat_bank/cts.tcl $(COMMON_SCRIPTS) $(SPLAT_BANK_SDC)" $(logs)/5_cts.log \
	  $(splat_bank_env) INPUT=$(SPLAT_BANK_DIR)/4_place.odb OUTPUT=$(SPLAT_BANK_DIR)/5_cts.odb \
	  $(ROUTER) flow/splat_bank/cts.tcl

grt: cts
	@$(STAGE) $(keys)/grt.key "$(SPLAT_BANK_DIR)/6_grt.odb" \
	  "$(keys)/cts.key flow/splat_bank/grt.tcl $(COMMON_SCRIPTS) $(SPLAT_BANK_SDC)" $(logs)/6_grt.log \
	  $(splat_bank_env) INPUT=$(SPLAT_BANK_DIR)/5_cts.odb OUTPUT=$(SPLAT_BANK_DIR)/6_grt.odb CLOCK_TREE_BUILT=1 \
	  $(ROUTER) flow/splat_bank/grt.tcl

route: grt
	@$(STAGE) $(keys)/route.key "$(SPLAT_BANK_DIR)/7_route.odb" \
	  "$(keys)/grt.key flow/splat_bank/route.tcl $(COMMON_SCRIPTS) $(SPLAT_BANK_SDC)" $(logs)/7_route.log \
	  $(splat_bank_env) INPUT=$(SPLAT_BANK_DIR)/6_grt.odb OUTPUT=$(SPLAT_BANK_DIR)/7_route.odb CLOCK_TREE_BUILT=1 \
	  $(ROUTER) flow/splat_bank/route.tcl

# Layout, netlist and parasitics first, then one timing view a corner, each in a session of its own, and the
# budget views that the top's flow times the partition by.
final: route
	@$(STAGE) $(keys)/final.key "$(SPLAT_BANK_DEF) $(SPLAT_BANK_DIR)/final/splat_bank.v $(SPLAT_BANK_DIR)/final/splat_bank.spef $(SPLAT_BANK_DIR)/final/splat_bank.odb $(SPLAT_BANK_LEF)" \
	  "$(keys)/route.key flow/splat_bank/final.tcl $(COMMON_SCRIPTS) $(SPLAT_BANK_SDC)" $(logs)/8_final.log \
	  $(splat_bank_env) INPUT=$(SPLAT_BANK_DIR)/7_route.odb OUTPUT=$(SPLAT_BANK_DIR)/final/splat_bank.odb CLOCK_TREE_BUILT=1 \
	  ABSTRACT_LEF=$(SPLAT_BANK_LEF) $(ROUTER) flow/splat_bank/final.tcl
	@$(STAGE) $(keys)/gds.key "$(SPLAT_BANK_GDS)" \
	  "$(keys)/final.key flow/common/merge_gds.py" $(logs)/8_gds.log \
	  $(MERGE_GDS) -rd def_file=$(SPLAT_BANK_DEF) -rd out=$(SPLAT_BANK_GDS) -rd map_file=$(LAYER_MAP) \
	  -rd lefs="$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)" -rd gds="$(SC_GDS) $(MACRO_GDS)"
	@for corner in slow typ fast; do \
	  $(STAGE) $(keys)/views_$$corner.key "$(SPLAT_BANK_DIR)/abstract/splat_bank_$$corner.lib" \
	    "$(keys)/final.key flow/splat_bank/views.tcl $(COMMON_SCRIPTS) $(SPLAT_BANK_SDC)" $(logs)/8_views_$$corner.log \
	    $(splat_bank_env) INPUT=$(SPLAT_BANK_DIR)/final/splat_bank.odb CORNER=$$corner ABSTRACT_LEF=$(SPLAT_BANK_LEF) \
	    $(ROUTER) flow/splat_bank/views.tcl || exit 1; \
	done
	@for corner in slow fast; do \
	  case $$corner in slow) libraries="$(SLOW_LIB_FILES)" ;; fast) libraries="$(FAST_LIB_FILES)" ;; esac; \
	  $(STAGE) $(keys)/budget_$$corner.key "$(SPLAT_BANK_DIR)/abstract/splat_bank_budget_$$corner.lib" \
	    "$(keys)/views_$$corner.key flow/splat_bank/budget_views.sh flow/splat_bank/budget_views.py \
	    flow/splat_bank/clock_arrival.tcl $(SPLAT_BANK_SDC)" $(logs)/8_budget_$$corner.log \
	    env CORNER=$$corner INPUT=$(SPLAT_BANK_DIR)/final/splat_bank.odb LIB_FILES="$$libraries" \
	    SPEF=$(SPLAT_BANK_DIR)/abstract/splat_bank_$$corner.spef SDC_FILE=$(SPLAT_BANK_SDC) \
	    VIEW=$(SPLAT_BANK_DIR)/abstract/splat_bank_$$corner.lib OUT=$(SPLAT_BANK_DIR)/abstract/splat_bank_budget_$$corner.lib \
	    ROUTER="$(ROUTER)" sh flow/splat_bank/budget_views.sh || exit 1; \
	done

# KLayout merges the cells' and macros' GDS under the router's DEF.
MERGE_GDS = env QT_QPA_PLATFORM=offscreen klayout -zz -r flow/common/merge_gds.py

# Picture of the placed partition, from DEF, by OpenROAD's GUI without a display.
picture: place
	PICTURE_DEF=$(SPLAT_BANK_DIR)/4_place.def PICTURE=runs/splat_bank_placed.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/common/picture.tcl >$(logs)/picture.log 2>&1 || \
	  (tail -20 $(logs)/picture.log; exit 1)

# Floorplan and scan targets on the placed partition, with a wrong copy that must fail.
check: place
	$(splat_bank_env) INPUT=$(SPLAT_BANK_DIR)/4_place.odb $(ROUTER) flow/common/check_floorplan.tcl

TEST_TARGETS += check
test: $(TEST_TARGETS)

clean-splat_bank:
	rm -rf $(SPLAT_BANK_DIR)

# SLOT AGE CLASS
# An event-driven simulator re-evaluates a continuous assignment only on its operands, so the slot's age class
# is checked in Icarus too, and a copy whose class function reads the reference from the module must fail.
SLOT_AGE_DIR := $(BUILD)/checks/slot_age
SLOT_AGE_SUPPORT := rtl/shimla_pkg.sv rtl/clock_gate.sv tests/unit/sg13g2_slgcp_1.sv

.PHONY: check-slot-age
check-slot-age:
	@mkdir -p $(SLOT_AGE_DIR)
	iverilog -g2012 -o $(SLOT_AGE_DIR)/good.vvp $(SLOT_AGE_SUPPORT) rtl/xbar_slot.sv tests/unit/slot_age_tb.sv
	vvp -n $(SLOT_AGE_DIR)/good.vvp >$(SLOT_AGE_DIR)/good.log
	grep -q '^SLOT AGE PASS$$' $(SLOT_AGE_DIR)/good.log
	sed -e 's/, input logic \[TAG_W-1:0\] reference)/)/' -e 's/distance = tag - reference;/distance = tag - age_reference;/' \
	  -e 's/, age_reference)/)/' rtl/xbar_slot.sv >$(SLOT_AGE_DIR)/xbar_slot.sv
	! cmp -s rtl/xbar_slot.sv $(SLOT_AGE_DIR)/xbar_slot.sv
	iverilog -g2012 -o $(SLOT_AGE_DIR)/bad.vvp $(SLOT_AGE_SUPPORT) $(SLOT_AGE_DIR)/xbar_slot.sv tests/unit/slot_age_tb.sv
	vvp -n $(SLOT_AGE_DIR)/bad.vvp >$(SLOT_AGE_DIR)/bad.log
	grep -q '^SLOT AGE FAIL' $(SLOT_AGE_DIR)/bad.log
	@echo "SLOT AGE CHECK PASS, and the planted fault was caught"

# CONTINUOUS INTEGRATION
.PHONY: ci
ci:
	bash tests/ci.sh

# SIGN-OFF
# Not part of the landing check: every level is rebuilt and judged whole, which takes about an hour.
.PHONY: signoff
signoff:
	bash tests/signoff.sh

# HAND-OFF
# Both levels' layouts, abstracts, timing views, netlists, parasitics and constraints, the partition budgets and
# the flat timing reports, with a manifest of their checksums and the state of each check. The flat timing and the
# budget measurement are run beforehand (make -k flat, flow/splat_bank/port_budgets.sh), since both can fail.
.PHONY: handoff
handoff: splat_bank shimla_ref-views
	BUILD=$(BUILD) bash flow/common/handoff.sh

# KIT'S EXTRA DRC RULES ON THE TOP
# The top's sign-off leaves the kit's extra rules out, since they take about two and a half hours on this die. This
# runs them on the top's GDS with a copy of its configuration that turns them on. One of their decks takes up to
# 14 GB, so they must not run beside a whole sign-off of the top.
.PHONY: shimla_ref-drc-extra
shimla_ref-drc-extra:
	@mkdir -p $(BUILD)/extra
	sed 's/^extra_rules = false$$/extra_rules = true/' signoff/shimla_ref.toml >$(BUILD)/extra/shimla_ref_extra.toml
	@! cmp -s signoff/shimla_ref.toml $(BUILD)/extra/shimla_ref_extra.toml
	signoff run $(BUILD)/extra/shimla_ref_extra.toml --only drc -j 2 --out $(BUILD)/signoff/shimla_ref_drc_extra

# STRICT ANTENNA CHECK
# The top's GDS against the kit's antenna deck with diode credit only from the layer that joins the diode
# (flow/common/antenna_strict.py), since a partition's abstract shows the router no driver at its edge. It takes
# about 100 minutes on one core. The planted fault is a gate whose driver joins on Metal2 only.
ANTENNA_DIR := $(BUILD)/antenna

.PHONY: antenna-strict antenna-strict-fault
antenna-strict:
	bash flow/common/antenna_strict.sh $(BUILD)/shimla_ref/final/shimla_ref.gds shimla_ref $(ANTENNA_DIR)/shimla_ref

antenna-strict-fault:
	@mkdir -p $(ANTENNA_DIR)/fault
	@klayout -b -r flow/common/antenna_fault.py -rd out=$(ANTENNA_DIR)/fault/antenna_fault.gds
	@bash flow/common/antenna_strict.sh $(ANTENNA_DIR)/fault/antenna_fault.gds antenna_fault $(ANTENNA_DIR)/fault; \
	  status=$$?; if [ $$status -eq 1 ]; then echo "planted antenna fault caught"; else echo "PLANTED ANTENNA FAULT MISSED"; exit 1; fi
