# cells that port buffering and repair left in a channel or over an engine move to the spine edge, since the
# channels carry wires only and the rows end at the engines
set block [ord::get_db_block]
set core [$block getCoreArea]
set obstacles {}
foreach blockage [$block getBlockages] {
  lappend obstacles [$blockage getBBox]
}
foreach engine [$block getInsts] {
  if {[[$engine getMaster] getName] eq "ste_engine"} {
    lappend obstacles [$engine getBBox]
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    continue
  }
  lassign [$inst getLocation] x y
  foreach obstacle $obstacles {
    if {$x < [$obstacle xMin] || $x >= [$obstacle xMax] || $y < [$obstacle yMin] || $y >= [$obstacle yMax]} {
      continue
    }
    if {[$obstacle yMin] > [$core yMin]} {
      set y [expr {[$obstacle yMin] - [[$inst getMaster] getHeight]}]
    } else {
      set y [$obstacle yMax]
    }
    $inst setLocation $x $y
    break
  }
}
