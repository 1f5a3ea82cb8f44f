set_thread_count 6
set corner $::env(CORNER)
set views $::env(VIEWS_DIR)
file mkdir $views

# One corner a session, because a view written with several corners loaded takes the slow clock-to-output.
read_db $::env(INPUT)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# ABSTRACT
# Written once, in the first corner's session.
if {[info exists ::env(ABSTRACT_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
}

# CONSTRAINTS
# The chip drives the inputs with its own cells, so the view is written from a copy of the functional constraints
# without the driving cell, and its arcs count none.
set ::clock_tree_built 1
set source [open $::env(SDC_FILE)]
set constraints [regsub -all -line {^set_driving_cell .*$} [read $source] ""]
close $source
set copy [file join $views shimla_ref_view.sdc]
set sink [open $copy w]
puts $sink $constraints
close $sink
read_sdc $copy

# PARASITICS
# The final stage's extraction, with the wire capacitance of this corner.
source flow/common/report.tcl
set spef [corner_spef $::env(SPEF) $corner $views]
read_spef $spef
if {$spef ne $::env(SPEF)} {
  file delete $spef
}
report_parasitic_annotation -report_unannotated

# TIMING VIEW
write_timing_model -library_name shimla_ref_$corner [file join $views shimla_ref_$corner.lib]
