set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]

# the tree builder can join a branch point to sixteen buffers of a level further down, over the kit's fanout
# limit of 8, so such loads are split in groups of eight under buffers of their own
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      if {$iterm ne $driver} {
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list $x $y $iterm]
      }
    }
  }
  if {$driver eq "NULL" || [llength $loads] <= 8} {
    continue
  }
  set loads [lsort -integer -index 0 $loads]
  for {set first 0} {$first < [llength $loads]} {incr first 8} {
    set group [lrange $loads $first [expr {$first + 7}]]
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_split_$split]
    set group_net [odb::dbNet_create $block clknet_split_$split]
    $group_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $group_net
    set sum_x 0
    set sum_y 0
    foreach entry $group {
      lassign $entry x y iterm
      $iterm disconnect
      $iterm connect $group_net
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    incr split
  }
  puts "clock fanout: [$net getName] split into [expr {([llength $loads] + 7) / 8}] groups"
}
