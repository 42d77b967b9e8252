# top route 2 met slew, capacitance and setup by the global route's estimates and missed them at sign-off on long
# spine nets from weak gates, so the routed layout is extracted, repaired with the flow's margins and routed again
source [file join [file dirname [info script]] legalize.tcl]
set block [ord::get_db_block]

# diode rounds end with a check of the last route, which alone left a net at 322.72 against 200 in make signoff 3.
# each round asks check_antennas, because repair_antennas returns 1 even when it finds nothing to repair
proc ste_antenna_rounds {rounds route_args} {
  for {set round 0} {$round < $rounds && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
  }
  set report $::env(REPORTS_DIR)/5_eco_antennas.rpt
  set violations [check_antennas -report_file $report]
  if {$violations} {
    error "eco: $violations nets break the antenna rule after the last detailed route, see $report"
  }
  puts "eco: no antenna violation after the last detailed route"
}
set antenna_rounds [expr {[info exists ::env(STE_ANTENNA_ROUNDS)] ? $::env(STE_ANTENNA_ROUNDS) : 4}]
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter 64 -verbose 1 \
  -or_seed $::env(OR_SEED)]

# STE_ANTENNA_ONLY runs the rounds and their check alone on a routed layout whose global routes are loaded
if {[info exists ::env(STE_ANTENNA_ONLY)]} {
  ste_antenna_rounds $antenna_rounds $route_args
  return
}

set results $::env(RESULTS_DIR)

# the tree builder's clones of clock gates are top-level cells named after a hierarchical path
# (clone_1_u_link_ingress/g_port[1].u_port_gate/u_cell), which a SPEF reader takes for that path and then finds
# no parasitics on their nets, so they get flat names before the extraction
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

# routed parasitics, as sign-off takes them: the cut resistances of the technology LEF (the flow's set_layer_rc
# leaves its own in the database), one nominal extraction, and the slow and fast corners at max and min RC by
# scaling its capacitance unit by 1.12 and 0.88. Top route 5 read +0.58 ns of setup on the nominal extraction
# and -0.08 ns in sign-off's slow corner on the same layout (u_normalizer/valid_q[9], 1x cells driving 150 to
# 215 fF), so the repairs below judge each corner on its own scaled parasitics.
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

# the ports' nets run from the die edge through the channels and over the engines, where no row lies, to the port
# buffers at the channels' mouths; a repeater on them cannot be legalized (DPL-0036 on two scan_in nets), and
# top route 5 read them within the slew limit (its routed layout, max RC: scan_in[5] at 1.54 ns against 2.507)
set port_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getBTerms]]} {
    lappend port_nets [$net getName]
    set_dont_touch [get_nets -quiet [$net getName]]
  }
}
puts "eco: [llength $port_nets] port nets left to the repairs as routed"

# chains of repair buffers in series, each driving only the next: the tree stage's setup repair strung 46 of them
# between u_link_ingress/_269_ and stage_ref (top route 6), 5 ns of delay on a path that then missed setup by
# 0.003 ns while its hold slack was +2.28 ns at the fast corner, so such chains are taken out before the repairs
proc ste_rebuffer_chains {block min_length} {
  set rebuffers {}
  foreach inst [$block getInsts] {
    if {[string match *rebuffer* [$inst getName]] && [[$inst getMaster] getType] eq "CORE"} {
      dict set rebuffers [$inst getName] 1
    }
  }
  set next {}
  set has_previous {}
  dict for {name _} $rebuffers {
    set output ""
    foreach term [[$block findInst $name] getITerms] {
      if {[$term isOutputSignal]} {
        set output $term
      }
    }
    if {$output eq "" || [$output getNet] eq "NULL" || [llength [[$output getNet] getBTerms]]} {
      continue
    }
    set loads {}
    foreach term [[$output getNet] getITerms] {
      if {[$term isInputSignal]} {
        lappend loads [[$term getInst] getName]
      }
    }
    if {[llength $loads] == 1 && [dict exists $rebuffers [lindex $loads 0]]} {
      dict set next $name [lindex $loads 0]
      dict set has_previous [lindex $loads 0] 1
    }
  }
  set chains {}
  dict for {name _} $rebuffers {
    if {[dict exists $has_previous $name] || ![dict exists $next $name]} {
      continue
    }
    set chain [list $name]
    while {[dict exists $next [lindex $chain end]]} {
      lappend chain [dict get $next [lindex $chain end]]
    }
    if {[llength $chain] >= $min_length} {
      lappend chains $chain
    }
  }
  return $chains
}
set chained {}
foreach chain [ste_rebuffer_chains $block 4] {
  puts "eco: removing a chain of [llength $chain] repair buffers, [lindex $chain 0] to [lindex $chain end]"
  lappend chained {*}$chain
}
# the cells on the nets that a chain joined, to be moved and put back once incremental global routing watches, so
# that the joined nets get global routes of their own (removed under incremental routing, the chains stop it with
# GRT-0703)
set rejoined {}
foreach chain [ste_rebuffer_chains $block 4] {
  foreach term [[$block findInst [lindex $chain 0]] getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
      foreach other [[$term getNet] getITerms] {
        if {[[$other getInst] getName] ni $chained} {
          lappend rejoined [[$other getInst] getName]
        }
      }
    }
  }
  foreach term [[$block findInst [lindex $chain end]] getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      foreach other [[$term getNet] getITerms] {
        if {[[$other getInst] getName] ni $chained} {
          lappend rejoined [[$other getInst] getName]
        }
      }
    }
  }
}
# remove_buffers with no names would take out every buffer, the clock tree's too
if {[llength $chained]} {
  remove_buffers {*}$chained
}

# the global routes of the nets that the repairs leave alone are kept, so that the detailed router takes the same
# paths again: top route 5 routed every net anew after the repair, and its worst setup path lost 0.36 ns at max RC
# on longer wires (u_normalizer/valid_q[9] from 193 to 215 fF)
source [file join [file dirname [info script]] .. fastroute.tcl]
global_route -start_incremental
set site [[lindex [$block getRows] 0] getSite]
foreach name [lsort -unique $rejoined] {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + [$site getWidth]}] $y
  $inst setLocation $x $y
}

foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}


# drivers of the north outputs take the channel's full length of wire wherever they sit in the spine, and the
# repairs below leave port nets alone: in top route 8 two sg13g2_buf_1 on hrdata drove 305 and 315 fF of 300
set die_top [[$block getDieArea] yMax]
set port_buffer [[ord::get_db] findMaster sg13g2_buf_4]
foreach term [$block getBTerms] {
  if {[$term getIoType] ne "OUTPUT" || [[$term getBBox] yMax] < $die_top} {
    continue
  }
  foreach driver [[$term getNet] getITerms] {
    if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2}} {
      [$driver getInst] swapMaster $port_buffer
    }
  }
}

# register clock pins over sign-off's clock slew limit, 150 ps at the typical corner, which the max RC of the
# slow corner here reads about 1.26 times as high: top route 13 left three hclk pins at 0.159 ns typical and
# 0.200 ns slow (u_status_sync/request_seen_q on a leaf net of 0.20 pF of wire from u_register_file up to the status
# sync), the next pin at 0.144 and 0.178 ns. Each leaf net with pins over 0.185 ns at slow gets a clock buffer for
# those pins, halfway between its driver and them, and the repairs below see the new latency.
proc ste_split_slow_clock_pins {block limit} {
  set over {}
  foreach pin [get_pins -hierarchical */CLK] {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net] || [get_property $pin slew_max] <= $limit} {
      continue
    }
    dict lappend over [get_full_name $net] $pin
  }
  set count 0
  dict for {name pins} $over {
    set net [$block findNet $name]
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      error "eco: clock net $name has no driver"
    }
    set box [$driver getBBox]
    set dx [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set dy [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set sx 0
    set sy 0
    foreach pin $pins {
      set box [[sta::sta_to_db_pin $pin] getBBox]
      set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
      set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set units [[$block getTech] getDbUnitsPerMicron]
    set x [expr {($dx + $sx / [llength $pins]) / 2.0 / $units}]
    set y [expr {($dy + $sy / [llength $pins]) / 2.0 / $units}]
    set buffer clkbuf_slew_$count
    set inserted [insert_buffer -buffer_cell sg13g2_buf_16 -net $name -load_pins $pins -location [list $x $y] \
      -buffer_name $buffer -net_name clknet_slew_$count]
    # insert_buffer appends a number to the name that it is given
    set buffer [[sta::sta_to_db_inst $inserted] getName]
    foreach term [[sta::sta_to_db_inst $inserted] getITerms] {
      if {[$term isOutputSignal]} {
        [$term getNet] setSigType CLOCK
      }
    }
    puts "eco: $buffer at [format {%.1f %.1f} $x $y] drives [llength $pins] clock pins of $name over $limit ns:\
          [lmap pin $pins {get_full_name $pin}]"
    incr count
  }
  puts "eco: $count clock nets split for their pins' slew"
}
ste_split_slow_clock_pins $block 0.185

# repairs on the routed parasitics at each corner's RC; the setup margin only covers the new routes after the
# repair, slew and capacitance keep the flow's
repair_design -slew_margin 20 -cap_margin 20 -verbose
# a cloned clock gate leaves its output net without parasitics in the views' extraction (top route 3)
repair_timing -setup -setup_margin 0.15 -skip_gate_cloning -verbose
repair_timing -hold -hold_margin 0.1 -verbose
detailed_placement
check_placement -verbose
# the antenna repair below may still give a port net a diode
foreach name $port_nets {
  unset_dont_touch [get_nets -quiet $name]
}

# the router cannot take up its own wires again (DRT-1010 on jogs at the engines' pins), so every signal net is
# routed again in detail, along its kept global route or, where the repairs changed it, a new one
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
ste_antenna_rounds $antenna_rounds $route_args
global_connect
