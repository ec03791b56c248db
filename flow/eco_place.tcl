# ============================================================================
# eco_place.tcl : legalization of the stepping B patch's new cells
# ============================================================================
# Start places of new cells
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

# Base cells locked
set base_status [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]]} {
    dict set base_status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
# Block a site on either side of every tie cell, since a LOCKED tie cannot
# move away from a new cell to keep its padding
source $::env(FLOW_DIR)/padding.tcl
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set tie_blockages {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
    set box [$inst getBBox]
    lappend tie_blockages \
      [odb::dbBlockage_create $block [expr {[$box xMin] - $site_width}] [$box yMin] [$box xMin] [$box yMax]] \
      [odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {[$box xMax] + $site_width}] [$box yMax]]
  }
}
detailed_placement
foreach blockage $tie_blockages {
  odb::dbBlockage_destroy $blockage
}
check_placement -verbose

