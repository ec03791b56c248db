# ============================================================================
# eco_repair.tcl : repair of the stepping B patch's new cells
# ============================================================================
# Nets of the new cells
set eco_nets [dict create]
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set eco_nets [$net getName] 1
    }
  }
}
# Everything else dont_touch
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {![dict exists $eco_nets [$net getName]]} {
    $net setDoNotTouch 1
  }
}
# Slew and load, then setup
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_gate_cloning -max_passes 50
# Cells added by repair
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $base_status [$inst getName]]} {
    lappend new_cells $inst
  }
  $inst setDoNotTouch 0
}
puts "ECO: [llength $new_cells] cells added after repair"
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
detailed_placement
check_placement

# Base placement status restored
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $base_status $name]} {
    $inst setPlacementStatus [dict get $base_status $name]
  }
}

if {[llength $new_cells] > $::env(ECO_MAX_CELLS)} {
  error "ECO: [llength $new_cells] cells added, over the limit of $::env(ECO_MAX_CELLS)"
}
