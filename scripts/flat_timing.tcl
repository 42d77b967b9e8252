# STE_FLAT_MODE=func STE_FLAT_CORNER=slow sta -no_init -exit scripts/flat_timing.tcl
# from the project's root; the other STE_FLAT_ variables below replace the routed views

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "$name is not set"
  }
  return $default
}

proc fail {message} {
  puts "FLAT TIMING FAIL $message"
  exit 1
}

proc ns {seconds} {
  return [format %.3f [sta::time_sta_ui $seconds]]
}

# a net that crosses into an engine is joined at the engine's pin only when
# the top's parasitics are read first, since a later read of the top's replaces
# the engines' part of that net
proc read_parasitics {top_spef engine_spef copies} {
  read_spef $top_spef
  foreach copy $copies {
    read_spef -path $copy $engine_spef
  }
}

proc flat_timing {} {
  set mode [setting STE_FLAT_MODE func]
  set corner [setting STE_FLAT_CORNER slow]
  set results build/flow/results/ihp-sg13g2
  set top [setting STE_FLAT_TOP $results/lombok_ste/base/6_final.v]
  set engine [setting STE_FLAT_ENGINE $results/ste_engine/base/6_final.v]
  set signoff [setting STE_FLAT_SIGNOFF build/signoff]
  set sdc [setting STE_FLAT_SDC constraints/lombok_ste_$mode.sdc]
  set reports [setting STE_FLAT_REPORTS build/flat_timing]
  set design [setting STE_FLAT_DESIGN lombok_ste]

  # the cells' Liberty is the flow platform's, which the flow and sign-off read too: the kit's own copy is a later
  # revision (0.1.4 against 0.1.3) whose cells read slower. The SRAMs' come from the kit, their fast view
  # characterized at -55 C, the cells' at -40 C
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2/lib
  set views [dict create \
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} \
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}]
  if {![dict exists $views $corner]} {
    fail "corner $corner is neither slow nor fast"
  }
  if {$mode ni {func shift}} {
    fail "mode $mode is neither func nor shift"
  }
  lassign [dict get $views $corner] cells memories
  # each level's parasitics of this corner as its sign-off run extracted them, max RC at slow and min RC at fast,
  # in files named after the corner's cell library
  set spef_name [string map {sg13g2_stdcell_ ""} $cells].spef
  set top_spef [setting STE_FLAT_TOP_SPEF $signoff/lombok_ste/parasitics/$spef_name]
  set engine_spef [setting STE_FLAT_ENGINE_SPEF $signoff/ste_engine/parasitics/$spef_name]
  set libraries [list $platform/$cells.lib]
  foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    lappend libraries $kit/sg13g2_sram/lib/${macro}_$memories.lib
  }
  foreach path [concat $libraries [list $engine $engine_spef $top $top_spef $sdc]] {
    if {![file readable $path]} {
      fail "$mode $corner: $path is missing"
    }
  }
  file mkdir $reports
  set stem $reports/${mode}_$corner

  # libraries and both netlists
  foreach library $libraries {
    read_liberty $library
  }
  read_verilog $engine
  read_verilog $top
  if {![link_design -no_black_boxes $design]} {
    fail "$mode $corner: $design does not link"
  }

  # each copy of the engine takes the engine's own parasitics
  set copies {}
  set children [[sta::top_instance] child_iterator]
  while {[$children has_next]} {
    set child [$children next]
    if {[sta::get_name [$child cell]] eq "ste_engine"} {
      lappend copies [sta::get_full_name $child]
    }
  }
  $children finish
  if {![llength $copies]} {
    fail "$mode $corner: $design holds no ste_engine"
  }

  # a port that the netlist names bit by bit stays open with only a warning
  foreach copy $copies {
    set open 0
    foreach pin [get_pins $copy/* -filter "direction == input"] {
      if {[$pin net] eq "NULL"} {
        incr open
      }
    }
    if {$open} {
      fail "$mode $corner: $open input pins of $copy are not connected"
    }
  }

  # the constraints measure clock arrival on the parasitics, and a load that they
  # set is timed wrongly until the parasitics are read again
  read_parasitics $top_spef $engine_spef $copies
  set ::clock_tree_built 1
  read_sdc $sdc
  read_parasitics $top_spef $engine_spef $copies
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  set_propagated_clock [all_clocks]

  # every load must be reached by parasitics; the tree's dummy loads drive nothing
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found (\d+) partially unannotated drivers\.\n?(.*)} \
          $annotation -> listed drivers partial loads]} {
    fail "$mode $corner: parasitic annotation report not understood"
  }
  set unannotated 0
  foreach name [split [string trim $drivers] \n] {
    set pin [get_pins -quiet [string trim $name]]
    if {![llength $pin]} {
      # an input port that drives nothing, such as an unread bit of the register port, has no load to annotate
      set port [get_ports -quiet [string trim $name]]
      if {![llength $port]} {
        fail "$mode $corner: parasitic annotation names an unknown pin $name"
      }
      set port_net [get_nets -quiet [string trim $name]]
      if {![llength $port_net] || ![llength [get_pins -quiet -of_objects $port_net -filter "direction == input"]]} {
        continue
      }
      incr unannotated
      continue
    }
    set net [$pin net]
    if {$net eq "NULL"} {
      continue
    }
    set reached [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                   [get_ports -quiet -of_objects $net]]
    if {[llength $reached]} {
      incr unannotated
    }
  }

  # loads left out inside an engine are its own extraction's; across its pins they are this run's
  set crossing {}
  foreach line [split $loads \n] {
    if {![regexp {^( +)(\S+)} $line -> indent name]} {
      continue
    }
    set level [lindex [split $name /] 0]
    if {$level ni $copies} {
      set level top
    }
    if {[string length $indent] == 1} {
      set driver $name
      set driver_level $level
    } elseif {$level ne $driver_level} {
      dict set crossing $driver 1
    }
  }
  set crossing [dict size $crossing]

  # slack and reports
  set file [open $stem.parasitics.rpt w]
  puts $file $annotation
  close $file
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set setup_tns [sta::total_negative_slack_cmd max]
  set hold_tns [sta::total_negative_slack_cmd min]
  report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 3 > $stem.setup.rpt
  report_checks -path_delay min -group_path_count 20 -fields {slew capacitance fanout} -digits 3 > $stem.hold.rpt

  # setup is judged at the slow corner only, hold at both
  set verdict PASS
  if {$hold < 0 || ($corner eq "slow" && $setup < 0) || $unannotated > 0 || $crossing > 0} {
    set verdict FAIL
  }
  puts "FLAT TIMING $verdict $mode $corner: setup [ns $setup] ns (TNS [ns $setup_tns] ns),\
        hold [ns $hold] ns (TNS [ns $hold_tns] ns), [llength $copies] engine copies,\
        $unannotated drivers without parasitics, $crossing across engine pins partly without,\
        $partial partly without in all"
  if {$verdict eq "FAIL"} {
    exit 1
  }
}

if {[catch flat_timing message]} {
  puts "FLAT TIMING FAIL [lindex [split $message \n] 0]"
  exit 1
}
exit 0
