# scan enable tree
# The scan enable reaches every flop and clock gate, and it was held constant
# until the tree was built, so no repair has buffered it yet.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

source $::env(FLOW_SCRIPTS)/route_layers.tcl
