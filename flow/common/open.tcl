set_thread_count 6

# DESIGN
if {[file extension $::env(INPUT)] eq ".odb"} {
  read_db $::env(INPUT)
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
}

# CORNERS
# Setup is repaired at the slow corner and hold at both.
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
if {[file extension $::env(INPUT)] ne ".odb"} {
  read_verilog $::env(INPUT)
  link_design $::env(DESIGN_NAME)
}

# CONSTRAINTS
set ::flow_scan_free 1
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)}]
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

source flow/common/report.tcl
if {[wire_scale slow] != 1.0} {
  wire_corners
}

# HOOKS
proc run_hook {name} {
  set hook [file join $::env(FLOW_HOOKS) $name.tcl]
  if {[file exists $hook]} {
    uplevel #0 [list source $hook]
  }
}
run_hook open
file mkdir $::env(REPORTS_DIR)
