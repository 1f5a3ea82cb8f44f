set_thread_count 6
set corner $::env(CORNER)

# One corner a session, because a view written with several corners loaded takes the slow clock-to-output.
read_db $::env(INPUT)
set libraries [dict get [list slow $::env(SLOW_LIB_FILES) typ $::env(TYP_LIB_FILES) fast $::env(FAST_LIB_FILES)] $corner]
foreach lib $libraries {
  read_liberty $lib
}

# The top drives these pins with its own cells, so the view counts no driving cell into its arcs.
set ::clock_tree_built 1
set ::sdc_without_drivers 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/common/report.tcl
extract_for_timing [file join [file dirname $::env(ABSTRACT_LEF)] splat_bank_$corner.spef]
write_timing_model -library_name splat_bank_$corner \
  [file join [file dirname $::env(ABSTRACT_LEF)] splat_bank_$corner.lib]
