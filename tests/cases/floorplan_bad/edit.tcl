read_db $::env(FLOORPLAN_IN)
set block [ord::get_db_block]

# southern bank turned with its pins away from the central band
set bank [$block findInst u_store/u_bank2/u_macro]
$bank setPlacementStatus PLACED
$bank setOrient R0
$bank setPlacementStatus FIRM

# a link pin moved to the north edge on metal3
set die [$block getDieArea]
set top [expr {[$die yMax] / double([$block getDbUnitsPerMicron])}]
place_pin -pin_name in_valid -layer Metal3 -location [list 700.0 $top] -force_to_die_boundary

write_db $::env(FLOORPLAN_OUT)
