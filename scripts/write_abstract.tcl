# the flow's timing model of one corner and, at the slow corner, the abstract, from the routed database
# one corner a session: with several corners loaded, the fast view would take the slow corner's delays
source $::env(STE_VIEW_PROCS)

set corner $::env(STE_VIEW_CORNER)
set results $::env(STE_RESULTS)
set design $::env(DESIGN_NAME)

foreach lib $::env(STE_VIEW_LIBS) {
  read_liberty $lib
}
read_db $results/6_final.odb

# the corner's own parasitics, as sign-off times the slow corner at max RC and the fast one at min RC
set_cut_resistances $::env(TECH_LEF)
extract_corner $corner $::env(RCX_RULES) $results/${design}_$corner.spef

# write_timing_model would count a port's driving cell into every arc, so the constraints' drivers are left out
rename set_driving_cell sta_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(STE_VIEW_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${design}_$corner $results/${design}_$corner.lib
zero_output_capacitance $results/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/$design.lef
}
