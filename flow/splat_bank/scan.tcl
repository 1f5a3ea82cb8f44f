source flow/common/open.tcl
source flow/common/scan_swap.tcl
run_hook scan
write_db $::env(OUTPUT)
