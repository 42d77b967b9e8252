# port budgets follow the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(STE_SDC_FILE)
source $::env(STE_CLOCK_FANOUT_TCL)
estimate_parasitics -placement

repair_timing_helper

detailed_placement
check_placement -verbose
