# started by check_targets.py, which sets STE_IR_* and judges the STE-TARGET lines

foreach library $::env(STE_IR_LIBS) {
  read_liberty $library
}
read_db $::env(STE_IR_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(STE_IR_SPEF) eq ""} {
  estimate_parasitics -placement
} else {
  read_spef $::env(STE_IR_SPEF)
}
read_sdc $::env(STE_IR_SDC)
set_propagated_clock [all_clocks]

# one assumed toggle rate on every net but the clocks
set_power_activity -global -activity $::env(STE_IR_ACTIVITY) -duty 0.5

# a hardened block's timing view has no power, so each copy draws its own run's
set block [ord::get_db_block]
foreach {pattern watts} $::env(STE_IR_BLOCK_POWER) {
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      set_pdnsim_inst_power -inst [$inst getName] -power $watts
      puts "STE-TARGET block_power [$inst getName] $watts"
    }
  }
}

report_power > $::env(STE_IR_REPORTS)/power.rpt
puts "STE-TARGET power [lindex [sta::design_power [sta::cmd_scene]] 3]"

# each supply net is fed over its own block pins
set supply $::env(STE_IR_VOLTS)
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type ni {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set level [expr {$type eq "POWER" ? $supply : 0.0}]
  set_pdnsim_net_voltage -net $name -voltage $level
  sta::redirect_string_begin
  analyze_power_grid -net $name -voltage_file $::env(STE_IR_REPORTS)/$name.voltage.csv
  set report [sta::redirect_string_end]
  puts $report
  if {![regexp {Worstcase IR drop: *(\S+) V} $report -> drop]} {
    error "no worst-case drop reported for $name"
  }
  puts "STE-TARGET drop $name $drop"
}
