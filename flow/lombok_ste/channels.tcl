# cells that port buffering and repair left in a channel or over an engine move to the spine edge, since the
# channels carry wires only and the rows end at the engines. A buffer that moves out of a channel then drives the
# channel's length of wire (about 1.1 mm to the north pins, 280 fF routed in top route 3, where a moved sg13g2_buf_1
# broke its 300 fF limit), so buffers weaker than sg13g2_buf_4 become sg13g2_buf_4 there. Sourced before the
# placement's repair, so that the repair sizes for the moved cells, and again before detailed placement.
set block [ord::get_db_block]
set channel_buffer [[ord::get_db] findMaster sg13g2_buf_4]
set channels {}
set core [$block getCoreArea]
set obstacles {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles $box
  lappend channels $box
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
    if {$obstacle in $channels && [[$inst getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2}} {
      $inst swapMaster $channel_buffer
    }
    break
  }
}
