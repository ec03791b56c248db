# ============================================================================
# eco_stepping_b.tcl : stepping B ECO on the routed base database
# ============================================================================
set_thread_count $::env(LAYOUT_THREADS)

# ----------------------------------------------------------------------------
# Base database
# ----------------------------------------------------------------------------
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(BASE_ODB)
read_sdc $::env(BASE_SDC)

# The base closed the paths from the replaceable flags with the patch's cost
# in hand, and the patched paths are timed without that margin
unset_path_exceptions -setup -from [get_cells u_fetch_unit.u_lookup_loop.replaceable*] -to [concat [all_registers] [get_cells -hierarchical -filter {ref_name =~ sky130_fd_sc_hd__sdlclkp*}]]
source $::env(PLATFORM_DIR)/setRC.tcl

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Patch, placement and repair of the new cells
# ----------------------------------------------------------------------------
set new_cells     {}
set removed_cells {}

remove_fillers
global_route -start_incremental

source $::env(FLOW_DIR)/stepping_b_patch.tcl
source $::env(FLOW_DIR)/eco_place.tcl

# Repair on placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max -digits 3
source $::env(FLOW_DIR)/eco_repair.tcl
estimate_parasitics -placement
report_worst_slack -max -digits 3
check_placement -verbose

# Removed cells for sign-off
set file [open $::env(ECO_RESULTS)/removed.txt w]
puts $file [join [lsort $removed_cells] \n]
close $file

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------
# Base layers and capacity
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
# Nets of the new cells
set touched [dict create]
proc eco_touch {net} {
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
    dict set ::touched [$net getName] $net
  }
}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    eco_touch [$iterm getNet]
  }
}

# Reroute every signal net with a pin within 10 um of a new cell as well,
# since the old wires in the dense lookup loop leave the new ones no room.
# Clock nets keep their wires.
set margin [expr {10 * [$block getDefUnits]}]
set boxes {}
foreach inst $new_cells {
  set box [$inst getBBox]
  lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
# Point near a new cell
proc eco_near {x y} {
  foreach box $::boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {![eco_near $x $y]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set clock 0
    foreach other [$net getITerms] {
      if {[[$other getMTerm] getSigType] eq "CLOCK"} {
        set clock 1
        break
      }
    }
    if {!$clock} {
      eco_touch $net
    }
  }
}
puts "ECO: [dict size $touched] nets rerouted"
# Old wires removed
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Router calls until clean
proc eco_route {} {
  set report $::env(ECO_REPORTS)/route_drc.rpt
  for {set call 0} {$call < 4} {incr call} {
    detailed_route -droute_end_iter 64 -verbose 1 -output_drc $report
    set file [open $report]
    set left [regexp -all {violation type} [read $file]]
    close $file
    puts "ECO: $left routing violations after call [expr {$call + 1}]"
    if {$left == 0} {
      break
    }
  }
}

eco_route

# Antenna repair after rerouting
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas -iterations 5 -ratio_margin 30
  eco_route
}
check_antennas -report_file $::env(ECO_REPORTS)/antennas.log

# ----------------------------------------------------------------------------
# Repair on the routed wires
# ----------------------------------------------------------------------------
# Repair the new cells once more on extracted parasitics, since the routed
# wires cost them about 0.5 ns against the placement estimate
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_RESULTS)/routed.spef
read_spef $::env(ECO_RESULTS)/routed.spef
report_worst_slack -max -digits 3

# Base held, new cells free
global_route -start_incremental
set new_cell_names [lmap inst $new_cells {$inst getName}]
set eco_nets [dict create]
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set eco_nets [$net getName] 1
    }
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $base_status [$inst getName]]} {
    $inst setDoNotTouch 1
    $inst setPlacementStatus LOCKED
  }
}
foreach net [$block getNets] {
  if {![dict exists $eco_nets [$net getName]]} {
    $net setDoNotTouch 1
  }
}
# Setup repair and legalization
remove_fillers
repair_timing -setup -setup_margin 0.1 -skip_gate_cloning -max_passes 50
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
  if {![dict exists $base_status [$inst getName]] && [lsearch -exact $new_cell_names [$inst getName]] < 0} {
    lappend new_cell_names [$inst getName]
  }
}
set new_cells [lmap name $new_cell_names {$block findInst $name}]
puts "ECO: [llength $new_cells] cells added after sizing on the routed wires"
if {[llength $new_cells] > $::env(ECO_MAX_CELLS)} {
  error "ECO: [llength $new_cells] cells added, over the limit of $::env(ECO_MAX_CELLS)"
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $base_status $name]} {
    $inst setPlacementStatus [dict get $base_status $name]
  }
}
check_placement -verbose
# Changed nets routed again
set touched [dict create]
foreach name $new_cell_names {
  foreach iterm [[$block findInst $name] getITerms] {
    eco_touch [$iterm getNet]
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
eco_route
check_antennas -report_file $::env(ECO_REPORTS)/antennas_sized.log

# Fill and supply connections
filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_db $::env(ECO_RESULTS)/6_final.odb
write_def $::env(ECO_RESULTS)/6_final.def

# Netlist without physical cells
set physical {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[string match *fill_* [$master getName]] || [string match *tapvpwrvgnd* [$master getName]]
        || [string match *diode_* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(ECO_RESULTS)/6_final.v

# Final parasitics and timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_RESULTS)/6_final.spef

read_spef $::env(ECO_RESULTS)/6_final.spef
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -fields {fanout cap slew} -digits 3 -group_path_count 1
