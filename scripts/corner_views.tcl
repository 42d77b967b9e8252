# procedures shared by the flow's engine timing models (write_abstract.tcl) and the hand-off views
# (write_views.tcl): both are written from one corner's extraction in a session of their own

# cut resistances
# the flow's set_layer_rc leaves its own via resistances in the database, so extraction takes the technology LEF's again
proc set_cut_resistances {tech_lef} {
  set layer ""
  set cut 0
  set set 0
  set lef [open $tech_lef]
  foreach line [split [read $lef] "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      [[ord::get_db_tech] findLayer $layer] setResistance $ohms
      incr set
    }
  }
  close $lef
  if {!$set} {
    error "no cut resistance in $tech_lef"
  }
  puts "parasitics: resistance of $set cut layers from $tech_lef"
}

# parasitics of one corner
# the kit's OpenRCX rules are nominal, so the slow and fast corners scale capacitance by the spread of its max and
# min rule sets; the corner's SPEF is written and read back
proc extract_corner {corner rules spef} {
  set capacitance_scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  adjust_rc -res_factor 1.0 -cc_factor $capacitance_scale -gndc_factor $capacitance_scale
  write_spef $spef
  read_spef $spef

  # every loaded net must carry parasitics, the clock tree's dummy loads drive none
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found \d+ unannotated drivers} $annotation]} {
    error "parasitic annotation report of $spef not understood"
  }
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
  puts "parasitics: $corner, capacitance times $capacitance_scale, $unannotated drivers without parasitics,\
        none of them loaded, in $spef"
}

# write_timing_model gives an output pin the capacitance of the block's own net behind it, while the pin's tables
# are indexed by the load outside the block: a reader adds that capacitance to the outside load and so counts the
# inside net twice. Output pins are therefore written with no capacitance.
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
