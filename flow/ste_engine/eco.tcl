# engine route r13e met setup at sign-off and left one tap driver at 303.5 fF of 300 at max RC, which the global
# route's estimate had under the capacitance margin, so the routed layout is extracted and only the nets whose
# drivers break the slew or capacitance limits are repaired and routed again
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter 64 -verbose 1 \
  -or_seed $::env(OR_SEED)]

# via resistance from the technology LEF, as sign-off takes it
set layer ""
set cut 0
set lef [open $::env(TECH_LEF)]
foreach line [split [read $lef] "\n"] {
  if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
    set layer $name
    set cut 0
  } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
    set cut 1
  } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
}
close $lef

# nominal extraction, scaled to sign-off's max and min RC
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/5_eco_before.spef
foreach {corner scale} {slow 1.12 fast 0.88} {
  set in [open $results/5_eco_before.spef]
  set out [open $results/5_eco_before_$corner.spef w]
  set unit 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> value name]} {
      set line "*C_UNIT [expr {$value * $scale}] $name"
      incr unit
    }
    puts $out $line
  }
  close $in
  close $out
  if {$unit != 1} {
    error "eco: $results/5_eco_before.spef has $unit capacitance units, expected one"
  }
  read_spef -corner $corner $results/5_eco_before_$corner.spef
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# port nets keep their routes, so the abstract's pins and timing stay as they are
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getBTerms]]} {
    set_dont_touch [get_nets -quiet [$net getName]]
  }
}

source [file join [file dirname [info script]] .. fastroute.tcl]
global_route -start_incremental
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

repair_design -slew_margin 10 -cap_margin 10 -verbose
detailed_placement
check_placement -verbose

# only the nets of added, resized or moved cells get new global routes, but the detailed router cannot take up
# its own wires again (DRT-1010 on 47 nets in the first try), so every signal net is routed again in detail
# along its global route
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
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
detailed_route {*}$route_args

# diode rounds end with a check of the last route
for {set round 0} {$round < 4 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
set report $::env(REPORTS_DIR)/5_eco_antennas.rpt
set violations [check_antennas -report_file $report]
if {$violations} {
  error "eco: $violations nets break the antenna rule after the last detailed route, see $report"
}
global_connect
