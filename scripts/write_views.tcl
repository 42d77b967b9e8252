# one corner a session: with several corners loaded, every timing model would take the slow delays
source [file join [file dirname [info script]] corner_views.tcl]

set level $::env(VIEW_LEVEL)
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_OUT)

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)

# the corner's own parasitics
set_cut_resistances $::env(VIEW_TECH_LEF)
extract_corner $corner $::env(VIEW_RULES) $out/${level}_$corner.spef

# functional constraints
# write_timing_model would count a port's driving cell into every arc, so the drivers are left out
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
source $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# timing model
write_timing_model -library_name ${level}_$corner -cell_name $level $out/${level}_$corner.lib
zero_output_capacitance $out/${level}_$corner.lib

# abstract, once
if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
}
