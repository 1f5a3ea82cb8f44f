# FLAT TIMING ACROSS BOTH LEVELS
# The sign-off times the top by the partition's Liberty views. These checks time both levels flat, with each
# level's parasitics, and measure the clock tree and the TopMetal2 spacing on the whole block.
FLAT_DIR = $(BUILD)/flat
FLAT_ROUTER = laypnr -no_init -no_splash -threads 4 -exit
FLAT_TOP_DIR ?= $(BUILD)/shimla_ref
FLAT_PARTITION_NETLIST ?= $(BUILD)/splat_bank/final/splat_bank.v
FLAT_PARTITION_SPEF ?= $(BUILD)/splat_bank/final/splat_bank.spef
FLAT_SDC ?= constraints/shimla_ref.sdc
FLAT_GDS ?= $(BUILD)/shimla_ref/final/shimla_ref.gds
FLAT_STDCELL_SLOW = $(filter %stdcell_slow_1p08V_125C.lib,$(SLOW_LIB_FILES))

# The top's netlist and parasitics from its newest stage, in $(1): the final ones once they exist, else a netlist
# and a parasitics file written from the stage's database.
flat_top = mkdir -p $(1) && stage=$$(flow/flat/top_stage.sh $(FLAT_TOP_DIR)) && set -- $$stage && \
  echo "$$1 $$2 $$3 $$4" >$(1)/stage.txt && \
  if [ "$$3" = final ]; then \
    cp $(FLAT_TOP_DIR)/final/shimla_ref.v $(1)/top.v && cp $(FLAT_TOP_DIR)/final/shimla_ref.spef $(1)/top.spef ; \
  else \
    cp $$2 $(1)/top.odb && \
    TOP_DB=$(1)/top.odb TOP_NETLIST=$(1)/top.v TOP_SPEF=$(1)/top.spef TOP_WIRES=$$3 \
      SLOW_LIB_FILES="$(FLAT_STDCELL_SLOW) $(SPLAT_BANK_LIB_SLOW)" \
      $(FLAT_ROUTER) flow/flat/top_parasitics.tcl >$(1)/top.log 2>&1 || { tail -20 $(1)/top.log; echo "FAIL: no netlist from $$2"; exit 1; } ; \
    rm -f $(1)/top.odb ; \
  fi

flat_source = set -- $$(cat $(1)/stage.txt) && case $$3 in \
  final) echo "the top's final netlist and extracted parasitics" ;; \
  extraction) echo "ESTIMATE: the top's stage $$1 ($$2), extracted here, not the final parasitics" ;; \
  *) echo "ESTIMATE: the top's stage $$1 ($$2), wires estimated from its $$3, not extracted" ;; \
  esac

# One session a corner. $(1) folder with top.v, top.spef and stage.txt, $(2) partition netlist, $(3) partition
# parasitics, $(4) constraints
flat_session = for file in $(1)/top.v $(1)/top.spef $(2) $(3) $(4); do \
    [ -f $$file ] || { echo "FLAT FAIL: $$file is missing"; exit 1; } ; done ; \
  source="$$($(call flat_source,$(1)))" && echo "$$source" && tree=$$(cut -d' ' -f4 $(1)/stage.txt) && \
  for corner in slow fast; do \
    case $$corner in slow) libraries="$(SLOW_LIB_FILES)" ;; fast) libraries="$(FAST_LIB_FILES)" ;; esac ; \
    start=$$(date +%s) ; \
    { CORNER=$$corner LIB_FILES="$$libraries" FLAT_REPORTS=$(1)/reports CLOCK_TREE_BUILT=$$tree TOP_SOURCE="$$source" \
      TOP_NETLIST=$(1)/top.v TOP_SPEF=$(1)/top.spef PARTITION_NETLIST=$(2) PARTITION_SPEF=$(3) SDC_FILE=$(4) \
      $(FLAT_ROUTER) flow/flat/flat_timing.tcl >$(1)/$$corner.log 2>&1 ; echo "exit $$?" >>$(1)/$$corner.log ; } ; \
    echo "$$corner: $$(( $$(date +%s) - start )) s, log $(1)/$$corner.log" ; \
  done

# A check passes when both corners' sessions say so. $(1) folder, $(2) TIMING or CLOCK
flat_verdict = failed=0 ; for corner in slow fast; do \
    grep -E '^(FIGURE|edge|clock pins|latest|earliest|drivers|  unannotated)' $(1)/$$corner.log | grep -iE '$(3)' ; \
    grep -E '^(FLAT $(2) |Error|\[ERROR)' $(1)/$$corner.log ; \
    grep -q '^FLAT $(2) PASS' $(1)/$$corner.log || failed=1 ; \
  done ; [ $$failed -eq 0 ]

.PHONY: flat flat-top flat-session flat-timing flat-clock flat-neighbour flat-tm2 flat-faults

flat: flat-timing flat-clock flat-neighbour flat-tm2

flat-top:
	@$(call flat_top,$(FLAT_DIR)/session)

flat-session: flat-top
	@$(call flat_session,$(FLAT_DIR)/session,$(FLAT_PARTITION_NETLIST),$(FLAT_PARTITION_SPEF),$(FLAT_SDC))

flat-timing: flat-session
	@$(call flat_source,$(FLAT_DIR)/session)
	@$(call flat_verdict,$(FLAT_DIR)/session,TIMING,flat_|edge|unannotated|drivers) && echo "FLAT TIMING PASS" || \
	  { echo "FLAT TIMING FAIL"; exit 1; }

flat-clock: flat-session
	@$(call flat_source,$(FLAT_DIR)/session)
	@$(call flat_verdict,$(FLAT_DIR)/session,CLOCK,insertion|skew|clock pins|latest|earliest) && echo "FLAT CLOCK PASS" || \
	  { echo "FLAT CLOCK FAIL"; exit 1; }

# The stream ports against a neighbour clock 5.1 ns after clk at the slow corner, and scaled by our own tree at the
# fast one, for setup and hold.
flat-neighbour: flat-session
	@$(call flat_source,$(FLAT_DIR)/session)
	@grep -hE '^(FIGURE flat_neighbour|neighbour |FLAT NEIGHBOUR)' $(FLAT_DIR)/session/slow.log $(FLAT_DIR)/session/fast.log
	@grep -q '^FLAT NEIGHBOUR PASS slow' $(FLAT_DIR)/session/slow.log && \
	  grep -q '^FLAT NEIGHBOUR PASS fast' $(FLAT_DIR)/session/fast.log && echo "FLAT NEIGHBOUR PASS" || \
	  { echo "FLAT NEIGHBOUR FAIL"; exit 1; }

# TM2.bR on the final GDS. Until the top has one, the TopMetal2 of its newest stage DEF is judged, as an estimate.
flat-tm2:
	@mkdir -p $(FLAT_DIR)/tm2
	@gds=$(FLAT_GDS) ; \
	if [ ! -f $$gds ]; then \
	  def=$$(ls -t $(FLAT_TOP_DIR)/[0-9]*_*.def 2>/dev/null | head -1) ; \
	  [ -n "$$def" ] || { echo "TM2 FAIL: no final GDS and no stage DEF of the top"; exit 1; } ; \
	  echo "ESTIMATE: no final GDS; TopMetal2 of $$def" ; gds=$(FLAT_DIR)/tm2/stage.gds ; \
	  $(PYTHON_EXE) flow/flat/def_gds.py $$def $$gds $(LAYER_MAP) $(abspath $(TECH_LEF) $(SC_LEF) $(SHIMLA_REF_PARTITION_LEF)) \
	    >$(FLAT_DIR)/tm2/stage.log 2>&1 || { tail $(FLAT_DIR)/tm2/stage.log; echo "TM2 FAIL: no GDS from $$def"; exit 1; } ; \
	fi ; \
	$(PYTHON_EXE) flow/flat/tm2_spacing.py $$gds

# PLANTED FAULTS
# Each check runs on a copy with one bad input and must fail for that reason.
FLAT_FAULTS = $(FLAT_DIR)/faults
flat_expect = if grep -q '^FLAT $(2) PASS' $(1)/slow.log $(1)/fast.log 2>/dev/null && \
    [ $$(grep -l '^FLAT $(2) PASS' $(1)/slow.log $(1)/fast.log | wc -l) -eq 2 ]; then echo "FAULT NOT CAUGHT: $(1)"; exit 1; fi ; \
  grep -h '$(3)' $(1)/slow.log $(1)/fast.log | head -2 ; \
  grep -q '$(3)' $(1)/slow.log $(1)/fast.log || { echo "FAULT CAUGHT FOR ANOTHER REASON, no '$(3)' in $(1)"; exit 1; } ; \
  echo "fault caught: $(3)"
flat_copy = rm -rf $(1) && mkdir -p $(1) && cp $(FLAT_DIR)/session/top.v $(FLAT_DIR)/session/top.spef $(FLAT_DIR)/session/stage.txt $(1)/

flat-faults: flat-top
	@echo "fault: partition parasitics missing"
	@rm -rf $(FLAT_FAULTS)/missing && mkdir -p $(FLAT_FAULTS)/missing
	@out=$$( ( $(call flat_session,$(FLAT_DIR)/session,$(FLAT_PARTITION_NETLIST),$(FLAT_FAULTS)/missing/splat_bank.spef,$(FLAT_SDC)) ) 2>&1 ) ; \
	  echo "$$out" | tail -1 ; echo "$$out" | grep -q 'FLAT FAIL: .*splat_bank.spef is missing' || { echo "FAULT NOT CAUGHT"; exit 1; } ; \
	  echo "fault caught: missing file"
	@echo "fault: one inner net of the partition left out of its parasitics"
	@$(call flat_copy,$(FLAT_FAULTS)/unannotated)
	@python3 flow/flat/spef_fault.py drop $(FLAT_PARTITION_SPEF) $(FLAT_FAULTS)/unannotated/splat_bank.spef '_00100_'
	@$(call flat_session,$(FLAT_FAULTS)/unannotated,$(FLAT_PARTITION_NETLIST),$(FLAT_FAULTS)/unannotated/splat_bank.spef,$(FLAT_SDC))
	@$(call flat_expect,$(FLAT_FAULTS)/unannotated,TIMING,unannotated nets)
	@echo "fault: core clock at 3 ns"
	@$(call flat_copy,$(FLAT_FAULTS)/period)
	@sed 's/-period 6.451/-period 3.0/' $(FLAT_SDC) >$(FLAT_FAULTS)/period/shimla_ref.sdc
	@if cmp -s $(FLAT_SDC) $(FLAT_FAULTS)/period/shimla_ref.sdc; then echo "FAULT NOT PLANTED"; exit 1; fi
	@$(call flat_session,$(FLAT_FAULTS)/period,$(FLAT_PARTITION_NETLIST),$(FLAT_PARTITION_SPEF),$(FLAT_FAULTS)/period/shimla_ref.sdc)
	@$(call flat_expect,$(FLAT_FAULTS)/period,TIMING,setup slack -)
	@$(call flat_expect,$(FLAT_FAULTS)/period,NEIGHBOUR,FLAT NEIGHBOUR FAIL slow)
	@echo "fault: one bank macro's clock net ten thousand times as resistive"
	@$(call flat_copy,$(FLAT_FAULTS)/clock)
	@python3 flow/flat/spef_fault.py resist $(FLAT_PARTITION_SPEF) $(FLAT_FAULTS)/clock/splat_bank.spef 'g_port\W+3\W+\S*u_macro:B_CLK'
	@$(call flat_session,$(FLAT_FAULTS)/clock,$(FLAT_PARTITION_NETLIST),$(FLAT_FAULTS)/clock/splat_bank.spef,$(FLAT_SDC))
	@$(call flat_expect,$(FLAT_FAULTS)/clock,CLOCK,skew)
	@echo "fault: the dot input's held_valid register clocked through a wire ten thousand times as resistive"
	@$(call flat_copy,$(FLAT_FAULTS)/neighbour_hold)
	@python3 flow/flat/spef_fault.py resist $(FLAT_DIR)/session/top.spef $(FLAT_FAULTS)/neighbour_hold/top.spef 'u_dot_in\W+held_valid\S*:CLK'
	@$(call flat_session,$(FLAT_FAULTS)/neighbour_hold,$(FLAT_PARTITION_NETLIST),$(FLAT_PARTITION_SPEF),$(FLAT_SDC))
	@$(call flat_expect,$(FLAT_FAULTS)/neighbour_hold,NEIGHBOUR,inputs hold)
	@echo "fault: a 6 um TopMetal2 line 3 um beside a strap"
	@mkdir -p $(FLAT_FAULTS)/tm2
	@gds=$(FLAT_GDS) ; [ -f $$gds ] || gds=$(FLAT_DIR)/tm2/stage.gds ; \
	  [ -f $$gds ] || { echo "FAULT NOT RUN: no layout, run flat-tm2 first"; exit 1; } ; \
	  $(PYTHON_EXE) flow/flat/tm2_spacing.py $$gds $(FLAT_FAULTS)/tm2/planted.gds && \
	  if $(PYTHON_EXE) flow/flat/tm2_spacing.py $(FLAT_FAULTS)/tm2/planted.gds >$(FLAT_FAULTS)/tm2/run.log 2>&1; then \
	    echo "FAULT NOT CAUGHT"; exit 1; fi ; \
	  grep -E 'FIGURE|TM2 FAIL' $(FLAT_FAULTS)/tm2/run.log ; \
	  grep -q 'TM2 FAIL: 1 TopMetal2 pairs' $(FLAT_FAULTS)/tm2/run.log || { echo "FAULT CAUGHT FOR ANOTHER REASON"; exit 1; } ; \
	  echo "fault caught: TM2.bR"
	@echo "every planted fault was caught"
