source $::env(STE_FLOORPLAN_TCL)
source $::env(STE_SCAN_TCL)
