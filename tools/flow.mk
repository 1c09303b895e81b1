# Tool commands of each step. Only the files of this folder name the tools.

# SYNTHESIS
SYNTHESIZE = gatesyn tools/synth.tcl

# LAYOUT
# The router's own tree builder spends skew on timing unless a limit bounds it.
LAYOUT = laypnr -exit
CTS_TOOL_ARGS = -max_skew 30 -clone_clock_gates

# The router's repair options for the ECO stage: sizing and flavour swaps alone, cells kept in
# their places, and hold padding only at the ends that miss the margin.
ECO_SIZING_ARGS = -sequence {size vt_swap}
ECO_PLACEMENT_ARGS = -skip_cell_moves -skip_placing_again
ECO_HOLD_ARGS = -hold_missed_only
export ECO_SIZING_ARGS ECO_PLACEMENT_ARGS ECO_HOLD_ARGS

# The router's own commands in the metal-only stage: a range of layers for some nets, and a
# check of the whole wiring for opens and dead ends.
ECO_NET_LAYERS = set_net_routing -layers
ECO_WIRING_CHECK = check_wiring -verbose
export ECO_NET_LAYERS ECO_WIRING_CHECK

# EQUIVALENCE
EQUIVALENCE = sh tools/equiv.sh
