source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(STE_CHECK_DB)

# the committed constraints, so that a name matching nothing is reported
puts "STE-CHECK begin sdc"
read_sdc $::env(SDC_FILE)
puts "STE-CHECK end sdc"

puts "STE-CHECK begin endpoints"
check_setup -verbose -unconstrained_endpoints
puts "STE-CHECK end endpoints"

set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# macros: fixed, inside the core, on the manufacturing grid, clear of each other
set grid [expr {round(0.005 * [$block getDbUnitsPerMicron])}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    puts "STE-CHECK FAIL macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "STE-CHECK FAIL macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    puts "STE-CHECK FAIL macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set rival [$other getBBox]
    if {[$other getName] > $name && [$rival xMin] < [$box xMax] && [$box xMin] < [$rival xMax]
        && [$rival yMin] < [$box yMax] && [$box yMin] < [$rival yMax]} {
      puts "STE-CHECK FAIL macros $name and [$other getName] overlap"
    }
  }
}

# supply pins: every instance's supply pins on a supply net
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      puts "STE-CHECK FAIL supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}

puts "STE-CHECK done"
