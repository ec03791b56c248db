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
source $::env(PLATFORM_DIR)/setRC.tcl

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Change list
# ----------------------------------------------------------------------------
# Names of the change list are netlist names: the database escapes their
# brackets
proc eco_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc eco_find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [eco_name $name]]
  }
  if {$net eq "NULL"} {
    error "change list names a net that is not there: $name"
  }
  return $net
}

proc eco_find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [eco_name $name]]
  }
  if {$inst eq "NULL"} {
    error "change list names a cell that is not there: $name"
  }
  return $inst
}

proc eco_touch {net} {
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
    dict set ::touched [$net getName] $net
  }
}

proc eco_net_create {name} {
  odb::dbNet_create $::block $name
}

proc eco_cell_create {name master} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  lappend ::new_cells $inst
}

proc eco_pin_move {inst_name pin net_name} {
  set iterm [[eco_find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "no pin $pin on $inst_name"
  }
  set net [eco_find_net $net_name]
  eco_touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  eco_touch $net
}

proc eco_cell_remove {name} {
  set inst [eco_find_inst $name]
  foreach iterm [$inst getITerms] {
    eco_touch [$iterm getNet]
  }
  lappend ::removed_cells $name
  odb::dbInst_destroy $inst
}

set touched       [dict create]
set new_cells     {}
set removed_cells {}

remove_fillers
global_route -start_incremental

source $::env(ECO_CHANGES)
puts "ECO: [llength $new_cells] cells added, [llength $removed_cells] removed, [dict size $touched] nets touched"

# Nets left without a pin by the removed cells go too
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
}

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------
# A new cell starts at the middle of the base cells it connects to. Every
# base cell is LOCKED, so that only new cells move, and gets its status back
# afterwards.
foreach inst $new_cells {
  set count 0
  set sum_x 0
  set sum_y 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {[$peer isPlaced]} {
        set location [$peer getLocation]
        incr sum_x [lindex $location 0]
        incr sum_y [lindex $location 1]
        incr count
      }
    }
  }
  if {$count > 0} {
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  } else {
    set core [$block getCoreArea]
    $inst setLocation [$core xMin] [$core yMin]
  }
  $inst setPlacementStatus PLACED
}

set new_names [dict create]
foreach inst $new_cells {
  dict set new_names [$inst getName] 1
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

# ----------------------------------------------------------------------------
# Repair of the new cells
# ----------------------------------------------------------------------------
# Every base cell and every net without a new cell on it is dont_touch, so
# that only the new cells are sized and only their nets are buffered
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max -digits 3

set eco_nets [dict create]
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set eco_nets [$net getName] $net
    }
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $base_status [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {![dict exists $eco_nets [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# Sizing and pin swaps add no cell
repair_timing -setup -sequence size,swap -skip_buffering -skip_gate_cloning -max_passes 50
report_worst_slack -max -digits 3

# The nets with the worst slew or load are buffered one at a time, while
# the limit of added cells leaves room for two more buffers, because a net
# can take two
proc eco_worst_nets {} {
  set report $::env(ECO_REPORTS)/repair_limits.rpt
  report_check_types -max_slew -max_capacitance -violators -digits 3 > $report
  set worst [dict create]
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+(-[0-9.]+) \(VIOLATED\)} $line -> inst_name pin slack]} {
      continue
    }
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL" || [set iterm [$inst findITerm $pin]] eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set name [[$iterm getNet] getName]
    if {[dict exists $::eco_nets $name] && (![dict exists $worst $name] || $slack < [dict get $worst $name])} {
      dict set worst $name $slack
    }
  }
  close $file
  return [dict keys [lsort -stride 2 -index 1 -real $worst]]
}

set eco_limit [expr {$::env(ECO_MAX_CELLS) - [llength $new_cells]}]
set base_count [expr {[llength [$block getInsts]] - [llength $new_cells]}]
dict for {name net} $eco_nets {
  $net setDoNotTouch 1
}
foreach name [eco_worst_nets] {
  set added [expr {[llength [$block getInsts]] - $base_count - [llength $new_cells]}]
  if {$eco_limit - $added < 2} {
    break
  }
  set net [$block findNet $name]
  $net setDoNotTouch 0
  repair_design
  $net setDoNotTouch 1
}
dict for {name net} $eco_nets {
  $net setDoNotTouch 0
}
repair_timing -setup -sequence size,swap -skip_buffering -skip_gate_cloning -max_passes 50

foreach inst [$block getInsts] {
  if {![dict exists $base_status [$inst getName]] && ![dict exists $new_names [$inst getName]]} {
    lappend new_cells $inst
    dict set new_names [$inst getName] 1
  }
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
puts "ECO: [llength $new_cells] cells added after repair"
report_worst_slack -max -digits 3
report_check_types -max_slew -max_capacitance -violators -digits 3 > $::env(ECO_REPORTS)/repair_limits.rpt
if {[llength $new_cells] > $::env(ECO_MAX_CELLS)} {
  error "ECO: [llength $new_cells] cells added, over the limit of $::env(ECO_MAX_CELLS)"
}

detailed_placement
check_placement -verbose

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $base_status $name]} {
    $inst setPlacementStatus [dict get $base_status $name]
  }
}

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    eco_touch [$iterm getNet]
  }
}

# The patch lands in the densest part of the lookup loop, where the old
# wires leave the new ones no room, so every signal net with a pin within
# 10 um of a new cell is rerouted as well. Clock nets keep their wires.
set margin [expr {10 * [$block getDefUnits]}]
set boxes {}
foreach inst $new_cells {
  set box [$inst getBBox]
  lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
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

# A further call of the router goes on from the wires of the last one, so
# it is called again while violations are left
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

# Rerouted nets can break antenna rules again
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas -iterations 5 -ratio_margin 30
  eco_route
}
check_antennas -report_file $::env(ECO_REPORTS)/antennas.log

filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_db $::env(ECO_RESULTS)/6_final.odb
write_def $::env(ECO_RESULTS)/6_final.def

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

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_RESULTS)/6_final.spef

read_spef $::env(ECO_RESULTS)/6_final.spef
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -fields {fanout cap slew} -digits 3 -group_path_count 1
