source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(STE_CHECK_DB)

# the committed constraints, so that a name matching nothing is reported
puts "STE-CHECK begin sdc"
read_sdc $::env(SDC_FILE)
puts "STE-CHECK end sdc"

# check_setup also lists pins that only a set_max_delay bounds, such as a hardened block's reset pin
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set report [sta::redirect_string_end]
puts "STE-CHECK begin endpoints"
foreach line [split $report "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Warning:*" $name]} {
    continue
  }
  set pins [get_pins -quiet $name]
  if {![llength $pins]} {
    set pins [get_ports -quiet $name]
  }
  sta::redirect_string_begin
  report_checks -to $pins -format end
  set path [sta::redirect_string_end]
  if {![string match "*Slack*" $path]} {
    puts "unconstrained endpoint $name"
  }
}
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

# the database must write out as DEF, as sign-off reads it that way
if {[catch {write_def $::env(OBJECTS_DIR)/check_flow.def} message]} {
  puts "STE-CHECK FAIL the database does not write as DEF: $message"
}
puts "STE-CHECK done"
