# ============================================================================
# eco_place.tcl : legalization of the stepping B patch's new cells
# ============================================================================
# A new cell without a place starts at the middle of the cells it connects
# to, and every base cell is LOCKED while the new cells are legalized
set new_names [dict create]
foreach inst $new_cells {
  dict set new_names [$inst getName] 1
  if {[$inst isPlaced]} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer ne $inst && [$peer isPlaced]} {
        lassign [$peer getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
  }
  $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $inst setPlacementStatus PLACED
}

set base_status [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]]} {
    dict set base_status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
source $::env(FLOW_DIR)/padding.tcl
detailed_placement
check_placement

