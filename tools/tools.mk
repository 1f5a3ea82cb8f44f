# SYNTHESIS
SYNTHESIS_TOOL := gatesyn
SYNTHESIZE = gatesyn tools/synth.tcl

# PLACE AND ROUTE
ROUTER_TOOL := laypnr
ROUTER = laypnr -no_init -no_splash -threads 6 -exit
FLOW_HOOKS := tools/hooks

# SIMULATION
SIMULATOR_TOOL := poppy
SIMULATE = poppy sim

# EQUIVALENCE
EQUIVALENCE_TOOL := eqcheck
PROVE = eqcheck --config

export FLOW_HOOKS
