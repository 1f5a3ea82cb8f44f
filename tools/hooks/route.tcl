# Hold into the SRAMs reads worse on extracted wires than on estimates, so the router repairs on its own
# extraction after the first detailed route.
repair_routed_timing -setup_margin 0.0 -hold_margin 0.05 -extract_args [list -ext_model_file $::env(RCX_RULES)]
