# started by check_targets.py, which sets STE_LINK_* and judges the STE-TARGET lines

proc ns {seconds} {
  return [format %.4f [sta::time_sta_ui $seconds]]
}

foreach library $::env(STE_LINK_LIBS) {
  read_liberty $library
}
read_db $::env(STE_LINK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(STE_LINK_SPEF) eq ""} {
  estimate_parasitics -placement
} else {
  read_spef $::env(STE_LINK_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(STE_LINK_SDC)
if {$::env(STE_LINK_SPEF) ne ""} {
  read_spef $::env(STE_LINK_SPEF)
}
set_propagated_clock [all_clocks]

# insertion delay at every port flop, late and early
set registers {}
foreach register [all_registers -cells] {
  dict set registers [get_full_name $register] 1
}
set flops [lmap cell [get_cells $::env(STE_LINK_FLOPS)] {
  expr {[dict exists $registers [get_full_name $cell]] ? $cell : [continue]}
}]
if {![llength $flops]} {
  error "no register matches $::env(STE_LINK_FLOPS)"
}
foreach flop $flops {
  set clock_pin [get_pins -quiet -of_objects $flop -filter "is_clock == 1"]
  if {![llength $clock_pin]} {
    puts "STE-TARGET flop [get_full_name $flop] unclocked"
    continue
  }
  set late [get_property $clock_pin arrival_max_rise]
  set early [get_property $clock_pin arrival_min_rise]
  puts "STE-TARGET flop [get_full_name $flop] $late $early"
}

# inputs: port to flop, with the flop's setup and its late-arriving clock
foreach port [get_ports -filter "direction == input" $::env(STE_LINK_PORTS)] {
  set ends [find_timing_paths -from $port -path_delay max -group_path_count 1000 -endpoint_path_count 1]
  if {![llength $ends]} {
    puts "STE-TARGET input [get_full_name $port] none"
    continue
  }
  foreach end $ends {
    set path [$end path]
    set route [expr {[$path arrival] - [[$path start_path] arrival]}]
    puts "STE-TARGET input [get_full_name $port] [get_full_name [[$end pin] instance]]\
          [ns $route] [ns [$end margin]] [ns [$end target_clk_delay]] [ns [$end slack]]"
  }
}

# outputs: flop clock to port
foreach port [get_ports -filter "direction == output" $::env(STE_LINK_PORTS)] {
  set ends [find_timing_paths -to $port -path_delay max -endpoint_path_count 100 -unique_paths_to_endpoint]
  if {![llength $ends]} {
    puts "STE-TARGET output [get_full_name $port] none"
    continue
  }
  foreach end $ends {
    set start [[$end path] start_path]
    set latency [$start arrival]
    puts "STE-TARGET output [get_full_name $port] [get_full_name [[$start pin] instance]]\
          [ns [expr {[$end data_arrival_time] - $latency}]] [ns $latency] [ns [$end slack]]"
  }
}
