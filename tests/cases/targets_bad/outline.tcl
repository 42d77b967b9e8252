read_db $::env(TARGETS_IN)

# core widened by a tenth, as if sized at 47% utilization
set block [ord::get_db_block]
set site [[lindex [$block getRows] 0] getSite]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set wider [expr {1.1 * [$die xMax] / $units}]
initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 $wider [expr {[$die yMax] / double($units)}]] \
  -core_area [list [expr {[$core xMin] / double($units)}] [expr {[$core yMin] / double($units)}] \
                   [expr {$wider - [$core xMin] / double($units)}] [expr {[$core yMax] / double($units)}]]

write_db $::env(TARGETS_OUT)
