# capture flops on the two rows in front of their bank's data outputs
proc place_capture_flops {block bank_name} {
  set bank [$block findInst $bank_name]
  set bank_box [$bank getBBox]
  set prefix [file dirname $bank_name]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

  # the rows just clear of the one-row keep-out on the pin edge
  set rows {}
  foreach row [$block getRows] {
    set y [[$row getBBox] yMin]
    if {[$bank getOrient] eq "R0" && $y + $row_height <= [$bank_box yMin] - $row_height} {
      lappend rows [list $y [$row getOrient]]
    }
    if {[$bank getOrient] eq "MX" && $y >= [$bank_box yMax] + $row_height} {
      lappend rows [list $y [$row getOrient]]
    }
  }
  set rows [lsort -unique -integer -index 0 $rows]
  if {[$bank getOrient] eq "R0"} {
    set rows [lrange $rows end-1 end]
  } else {
    set rows [lrange $rows 0 1]
  }

  set flops {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isSequential] && [string first $prefix/ $name] == 0 && [regexp {/(dout_q|read_data)\\\[(\d+)\\\]} $name -> register bit]} {
      set pin [[$bank findITerm "A_DOUT\[$bit\]"] getBBox]
      lappend flops [list [expr {([$pin xMin] + [$pin xMax]) / 2}] $inst]
    }
  }
  if {[llength $flops] != 32} {
    error "$prefix has [llength $flops] capture flops, not 32"
  }

  set next_free [list [$bank_box xMin] [$bank_box xMin]]
  set index 0
  foreach flop [lsort -integer -index 0 $flops] {
    lassign $flop pin_x inst
    set lane [expr {$index % 2}]
    set width [[$inst getMaster] getWidth]
    set x [expr {max($pin_x - $width / 2, [lindex $next_free $lane])}]
    set x [expr {($x + $site - 1) / $site * $site}]
    lassign [lindex $rows $lane] y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lset next_free $lane [expr {$x + $width + 2 * $site}]
    incr index
  }
}

set block [ord::get_db_block]
foreach m {0 1 2 3} {
  place_capture_flops $block u_store/u_bank$m/u_macro
}
