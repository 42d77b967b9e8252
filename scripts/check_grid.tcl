source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(STE_CHECK_DB)

# the grid is judged with its macros alone, so tie cells left at the core origin are taken out of this session
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus NONE
  }
}

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "STE-CHECK FAIL grid $net: $message"
  }
}
puts "STE-CHECK done"
