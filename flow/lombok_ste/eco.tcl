# top route 2 met slew, capacitance and setup by the global route's estimates and missed them at sign-off on long
# spine nets from weak gates, so the routed layout is extracted, repaired with the flow's margins and routed again
source [file join [file dirname [info script]] legalize.tcl]
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)

# routed parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/5_eco_before.spef
read_spef $results/5_eco_before.spef
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# the tree builder's clones of clock gates are top-level cells named after a hierarchical path
# (clone_1_u_link_ingress/g_port[1].u_port_gate/u_cell), which a SPEF reader takes for that path and then finds
# no parasitics on their nets, so they get flat names
foreach inst [$block getInsts] {
  if {[string match clone_* [$inst getName]]} {
    set flat [regsub -all {[/\[\].\\]+} [$inst getName] _]
    puts "eco: [$inst getName] renamed $flat"
    $inst rename [string trimright $flat _]
  }
}
foreach net [$block getNets] {
  if {[string match clonenet_* [$net getName]]} {
    set flat [regsub -all {[/\[\].\\]+} [$net getName] _]
    $net rename [string trimright $flat _]
  }
}

foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

# repairs on the routed parasitics, with the margins of the earlier stages for sign-off's max and min RC
repair_design -slew_margin 20 -cap_margin 20 -verbose
# a cloned clock gate leaves its output net without parasitics in the views' extraction (top route 3)
repair_timing -setup -setup_margin 0.35 -skip_gate_cloning -verbose
repair_timing -hold -hold_margin 0.1 -verbose
detailed_placement
check_placement -verbose

# the router cannot take up its own wires again (DRT-1010 on jogs at the engines' pins), so every signal net is
# routed again, globally with the flow's layer adjustments and then in detail
set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)] || $before($name) ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    incr touched
  }
}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {![$net isSpecial] && $wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $touched cells added, resized or moved"
source [file join [file dirname [info script]] .. fastroute.tcl]
global_route -congestion_iterations 30 -verbose

set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter 64 -verbose 1 \
  -or_seed $::env(OR_SEED)]
detailed_route {*}$route_args
for {set round 0} {$round < 4 && [repair_antennas]} {incr round} {
  detailed_route {*}$route_args
}
global_connect
