# repeaters that the tree and the repairs put over an engine lie up to half an engine's height from the nearest
# row, so every legalization in the later stages gets the reach that placement has
if {[info commands ::ste_detailed_placement] eq ""} {
  rename ::detailed_placement ::ste_detailed_placement
  proc ::detailed_placement {args} {
    ::ste_detailed_placement -max_displacement {1000 600} {*}$args
  }
}
