# the link's port flip-flops leave the tree for a short branch of their own, because the link budget counts from the
# clk pin: a root buffer at the pin and one leaf buffer for each eight flops, within the fanout limit of the kit
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set core [$block getCoreArea]

set flops {}
foreach inst [$block getInsts] {
  if {![regexp {^u_link_ingress/bf_(valid|ready|data|line|frame)(_q|_port)?(\\|\[|\$|$)} [$inst getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend flops [list $y $x $inst]
}
if {![llength $flops]} {
  error "no link port flip-flops found"
}
set flops [lsort -integer -index 0 $flops]

set root [odb::dbInst_create $block $buffer_master clkbuf_link_root]
set root_net [odb::dbNet_create $block clk_link_root]
$root_net setSigType CLOCK
[$root findITerm A] connect $clock_net
[$root findITerm X] connect $root_net
set root_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
$root setLocation [expr {[$core xMin] + 2000}] $root_y
$root setPlacementStatus PLACED

set leaves 0
for {set first 0} {$first < [llength $flops]} {incr first 8} {
  set group [lrange $flops $first [expr {$first + 7}]]
  set leaf [odb::dbInst_create $block $buffer_master clkbuf_link_$leaves]
  set leaf_net [odb::dbNet_create $block clk_link_$leaves]
  $leaf_net setSigType CLOCK
  [$leaf findITerm A] connect $root_net
  [$leaf findITerm X] connect $leaf_net
  set sum_x 0
  set sum_y 0
  foreach entry $group {
    lassign $entry y x inst
    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect $leaf_net
    incr sum_x $x
    incr sum_y $y
  }
  $leaf setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
  $leaf setPlacementStatus PLACED
  incr leaves
}
if {$leaves > 8} {
  error "link branch needs $leaves leaf buffers, more than one root buffer can drive"
}
puts "link branch: [llength $flops] port flip-flops on $leaves leaf buffers"

# leaf buffers of the main tree that lost all their loads
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
    continue
  }
  set inst [$driver getInst]
  if {[[$inst getMaster] getName] ne "sg13g2_buf_8" && ![string match clkbuf* [$inst getName]]} {
    continue
  }
  puts "link branch: removing unloaded clock buffer [$inst getName]"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
source $::env(STE_CLOCK_FANOUT_TCL)

# a register that placement pulled away from the rest of its gated clock's sinks hangs on a long leaf wire, whose
# slew broke the 150 ps limit at 1.4 mm (top run 2), so a sink over 900 um away gets a repeater every 450 um
set repeaters 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  lassign [[$driver getInst] getLocation] from_x from_y
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver || ![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match "sg13g2_buf*" [$master getName]] || [$master isBlock]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set length [expr {abs($x - $from_x) + abs($y - $from_y)}]
    if {$length < 900000} {
      continue
    }
    set steps [expr {int($length / 450000)}]
    set feed $net
    for {set step 1} {$step <= $steps} {incr step} {
      set repeater [odb::dbInst_create $block $buffer_master clkbuf_repeat_$repeaters]
      set repeated [odb::dbNet_create $block clknet_repeat_$repeaters]
      $repeated setSigType CLOCK
      [$repeater findITerm A] connect $feed
      [$repeater findITerm X] connect $repeated
      set fraction [expr {double($step) / ($steps + 1)}]
      $repeater setLocation [expr {int($from_x + $fraction * ($x - $from_x))}] \
        [expr {int($from_y + $fraction * ($y - $from_y))}]
      $repeater setPlacementStatus PLACED
      set feed $repeated
      incr repeaters
    }
    $iterm disconnect
    $iterm connect $feed
    puts "clock repeaters: [[$iterm getInst] getName] [expr {$length / 1000}] um from its leaf buffer, $steps repeaters"
  }
}

# test_mode is held by case analysis, so port buffering passed it by and the pin drove all twelve loads across
# the die (2.8 ns of slew at the engines' diodes in sign-off). It gets a strong buffer at the channel's mouth.
set test_port [$block findBTerm test_mode]
set test_box [[lindex [$test_port getBPins] 0] getBBox]
set test_x [$test_box xCenter]
set test_y [$test_box yCenter]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {$test_x >= [$box xMin] && $test_x <= [$box xMax] && $test_y >= [$box yMin] && $test_y <= [$box yMax]} {
    set test_y [expr {[$box yMin] > [$core yMin] ? [$box yMin] - 10000 : [$box yMax] + 10000}]
  }
}
set test_net [$test_port getNet]
set test_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] test_mode_buffer]
set test_loads [odb::dbNet_create $block test_mode_buffered]
foreach iterm [$test_net getITerms] {
  $iterm disconnect
  $iterm connect $test_loads
}
[$test_buffer findITerm A] connect $test_net
[$test_buffer findITerm X] connect $test_loads
$test_buffer setLocation $test_x $test_y
$test_buffer setPlacementStatus PLACED
puts "test_mode buffer at [expr {$test_x / 1000.0}] [expr {$test_y / 1000.0}]"

global_connect
detailed_placement

# port budgets follow the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(STE_SDC_FILE)
estimate_parasitics -placement

# setup in two passes, the second to the margin without the rebuffer move. In one pass the move stacked 46 buffers
# in series on a side load of the bf_ready_port path, which the early link branch leaves short of the margin
set repair_args [list -repair_tns 100 -skip_gate_cloning -match_cell_footprint -verbose]
repair_timing -setup -setup_margin 0 {*}$repair_args
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -sequence unbuffer,sizeup,swap,split {*}$repair_args

# hold on legal positions
detailed_placement
estimate_parasitics -placement
repair_timing -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$repair_args

detailed_placement
check_placement -verbose
