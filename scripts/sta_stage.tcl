# timing of a level's stage database at slow with its functional constraints, for reading between runs
set level $::env(STE_LEVEL)
set results build/flow/results/ihp-sg13g2/$level/base
set platform build/platform/ihp-sg13g2/lib
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

read_liberty $platform/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
if {$level eq "lombok_ste"} {
  read_liberty build/flow/results/ihp-sg13g2/ste_engine/base/ste_engine_slow.lib
}
read_db $results/$::env(STE_STAGE).odb
source build/platform/ihp-sg13g2/setRC.tcl
set built [regexp {^[456]_} $::env(STE_STAGE)]
set ::clock_tree_built $built
read_sdc constraints/${level}_func.sdc
if {$built} {
  set_propagated_clock [all_clocks]
}
if {[string match "5_1*" $::env(STE_STAGE)]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3
report_worst_slack -min
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
