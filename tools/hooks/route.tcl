# Hold into the SRAMs reads worse on extracted wires than on estimates, so the router repairs on its own
# extraction after the first detailed route. Sign-off's extraction gives about 12% more wire capacitance than the
# router's, so setup keeps 0.12 ns in hand.
repair_routed_timing -setup_margin 0.12 -hold_margin 0.05 -extract_args [list -ext_model_file $::env(RCX_RULES)]
