read_db $::env(TARGETS_IN)

# eastern engines moved 20 um further east, so both channels are 20 um too wide
set block [ord::get_db_block]
set step [expr {20 * [$block getDbUnitsPerMicron]}]
foreach name {u_engine1 u_engine3} {
  set engine [$block findInst $name]
  lassign [$engine getLocation] x y
  $engine setPlacementStatus PLACED
  $engine setLocation [expr {$x + $step}] $y
  $engine setPlacementStatus FIRM
}

write_db $::env(TARGETS_OUT)
