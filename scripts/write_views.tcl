# one corner a session: with several corners loaded, every timing model would take the slow delays
set level $::env(VIEW_LEVEL)
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_OUT)

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)

# cut resistances
# the flow's set_layer_rc leaves its own via resistances in the database, so extraction takes the technology LEF's again
set layer ""
set cut 0
set lef [open $::env(VIEW_TECH_LEF)]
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

# parasitics
# the kit's OpenRCX rules are nominal, so the slow and fast corners scale capacitance by the spread of its max and min rule sets
set capacitance_scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEW_RULES)
adjust_rc -res_factor 1.0 -cc_factor $capacitance_scale -gndc_factor $capacitance_scale
set spef $out/${level}_$corner.spef
write_spef $spef
read_spef $spef

# every loaded net must carry parasitics, the clock tree's dummy loads drive none
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
set bare {}
# drivers that are only partly annotated, as sign-off's parasitics check allows, are listed after the bare ones
foreach line [split $annotation "\n"] {
  set pin [string trim $line]
  if {[string match "Found * partially unannotated drivers*" $pin]} {
    break
  }
  if {$pin eq "" || [string match "Found*" $pin]} {
    continue
  }
  incr unannotated
  set net [get_nets -quiet -of_objects [get_pins $pin]]
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend bare $pin
  }
}
if {[llength $bare]} {
  error "[llength $bare] loaded drivers have no parasitics in $spef, [lrange $bare 0 4]"
}
puts "parasitics: $unannotated drivers without parasitics, none of them loaded"

# write_timing_model gives an output pin the capacitance of the block's own net behind it, while the pin's tables
# are indexed by the load outside the block: a reader adds that capacitance to the outside load and so counts the
# inside net twice. On sum_cross1[3] (0.077 pF) that made the arc 0.12 ns too long at the fast corner, and the top's
# hold slack on it +0.10 ns against -0.02 ns timed flat. Output pins are therefore written with no capacitance.
proc zero_output_capacitance {path} {
  set file [open $path r]
  set lines [split [read $file] \n]
  close $file
  set output 0
  set zeroed 0
  set kept {}
  foreach line $lines {
    if {[regexp {^\s*(pin|bus|bundle|timing)\s*\(} $line]} {
      set output 0
    }
    if {[regexp {^\s*direction\s*:\s*output\s*;} $line]} {
      set output 1
    } elseif {$output && [regexp {^(\s*capacitance\s*:\s*)([-+0-9.eE]+)(\s*;.*)$} $line -> head value tail]} {
      if {$value != 0} {
        incr zeroed
      }
      set line "${head}0.0000$tail"
      set output 0
    }
    lappend kept $line
  }
  set file [open $path w]
  puts -nonewline $file [join $kept \n]
  close $file
  puts "views: capacitance of $zeroed output pins set to 0 in $path"
}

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
