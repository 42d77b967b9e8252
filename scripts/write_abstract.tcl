# one corner a session: with several corners loaded, the fast view would take the slow corner's delays
set corner $::env(STE_VIEW_CORNER)
set results $::env(STE_RESULTS)
set design $::env(DESIGN_NAME)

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

foreach lib $::env(STE_VIEW_LIBS) {
  read_liberty $lib
}
read_db $results/6_final.odb
read_spef $results/6_final.spef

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
