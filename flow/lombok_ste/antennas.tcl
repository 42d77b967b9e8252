# the engines' abstracts carry no antenna areas, so the router cannot see the gates and drivers behind their pins;
# a diode goes beside each engine input pin and beside each gate that an engine output drives
source [file join [file dirname [info script]] legalize.tcl]

set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0

proc place_diode {block master net x y name} {
  set diode [odb::dbInst_create $block $master $name]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
}

foreach engine [$block getInsts] {
  if {[[$engine getMaster] getName] ne "ste_engine"} {
    continue
  }
  foreach iterm [$engine getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        error "no pin shape for [$engine getName]/[[$iterm getMTerm] getName]"
      }
      place_diode $block $diode_master $net $x $y antenna_engine_$diodes
      incr diodes
    } elseif {[$iterm isOutputSignal]} {
      foreach sink [$net getITerms] {
        if {[$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock]} {
          lassign [[$sink getInst] getLocation] x y
          place_diode $block $diode_master $net $x $y antenna_engine_$diodes
          incr diodes
        }
      }
    }
  }
}
puts "engine pins: $diodes antenna diodes"

global_connect
detailed_placement
check_placement
