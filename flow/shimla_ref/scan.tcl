source flow/common/open.tcl
set_thread_count 6
source flow/common/scan_swap.tcl
run_hook scan
write_db $::env(OUTPUT)
