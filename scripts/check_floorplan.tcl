# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================
# Results and exit status
set results {}

proc report {name passed detail} {
  global results
  lappend results $passed
  puts [format "%-4s  %-18s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
}

proc finish {} {
  global results
  set failed [llength [lsearch -all $results 0]]
  puts "[expr {[llength $results] - $failed}] passed, $failed failed"
  exit [expr {$failed > 0 || [llength $results] == 0}]
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ============================================================================
# Inputs
# ============================================================================
# Required settings
set settings {PLACED_DEF TECH_LEF SC_LEF ADDITIONAL_LEFS DIE_AREA CORE_AREA
              MIN_ROUTING_LAYER MAX_ROUTING_LAYER IO_PLACER_H IO_PLACER_V}
set missing {}
foreach name $settings {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    lappend missing $name
  }
}
if {[llength $missing] > 0} {
  report inputs 0 "settings not given: $missing"
  finish
}
# LEFs and DEF
foreach file [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS) $::env(PLACED_DEF)] {
  if {![file readable $file]} {
    report inputs 0 "cannot read $file"
    finish
  }
}
if {[catch {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $::env(PLACED_DEF)
} message]} {
  report inputs 0 "reading the layout failed: $message"
  finish
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  report inputs 0 "the DEF holds no design"
  finish
}
report inputs 1 "[file tail $::env(PLACED_DEF)], [llength [$block getInsts]] instances"

# Die figures
set die  [$block getDieArea]
set core [$block getCoreArea]
set die_width  [microns [$die dx]]
set die_height [microns [$die dy]]
set middle_x   [microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set middle_y   [microns [expr {([$die yMin] + [$die yMax]) / 2}]]

# ============================================================================
# Outline and utilization
# ============================================================================
# The core is sized for 45% before the clock tree and timing repair, which
# add about one point, so a routed DEF is held to 46%
set utilization_target    45.0
set utilization_tolerance 2.0
if {[info exists ::env(FLOORPLAN_STAGE)] && $::env(FLOORPLAN_STAGE) eq "routed"} {
  set utilization_target 46.0
} elseif {[info exists ::env(FLOORPLAN_STAGE)] && $::env(FLOORPLAN_STAGE) ne "placed"} {
  error "FLOORPLAN_STAGE must be placed or routed, not $::env(FLOORPLAN_STAGE)"
}

# Aspect ratio
set ratio [expr {$die_width / $die_height}]
report outline [expr {$ratio >= 1.8 && $ratio <= 2.2}] \
  [format "%.1f x %.1f um, %.2f:1 west to east (1.8 to 2.2)" $die_width $die_height $ratio]

# Die and core settings
set given_die  [lmap value $::env(DIE_AREA) {expr {double($value)}}]
set given_core [lmap value $::env(CORE_AREA) {expr {double($value)}}]
set placed_die [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {microns $value}]
set placed_core [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {microns $value}]
set worst 0.0
foreach given [concat $given_die $given_core] placed [concat $placed_die $placed_core] {
  set worst [expr {max($worst, abs($given - $placed))}]
}
report area_settings [expr {[llength $given_die] == 4 && [llength $given_core] == 4 && $worst <= 2.72}] \
  [format "DIE_AREA and CORE_AREA match the layout within %.2f um (2.72)" $worst]

# Cell and macro area
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area   [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
report utilization [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
  [format "%.1f %% of %.0f um2: cells and taps %.0f um2, macros %.0f um2 (target %.0f +/- %.0f)" \
    $utilization $core_area $cell_area $macro_area $utilization_target $utilization_tolerance]

# ============================================================================
# Macros
# ============================================================================
set banks  [dict create]
set motion [dict create]
set srams  {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "sky130_sram_1kbyte_1rw1r_32x256_8" && [regexp {gen_bank\\?\[([0-9]+)\\?\]} [$inst getName] -> index]} {
    dict set banks $index $inst
    lappend srams $inst
  } elseif {$master eq "sky130_sram_2kbyte_1rw1r_32x512_8" && [regexp {u_above_l([01])} [$inst getName] -> list]} {
    dict set motion $list $inst
    lappend srams $inst
  }
}
set found_banks [lsort -integer [dict keys $banks]]
set found_lists [lsort [dict keys $motion]]
set unplaced {}
foreach inst $srams {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend unplaced [$inst getName]
  }
}
report macros [expr {$found_banks eq {0 1 2 3 4 5 6 7} && $found_lists eq {0 1} && [llength $unplaced] == 0}] \
  "banks $found_banks, motion lists $found_lists, unfixed: [llength $unplaced]"

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Centre of pins by prefix
proc pin_center {inst prefix} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {![string match "${prefix}*" [[$iterm getMTerm] getName]]} {
      continue
    }
    set box [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  return [list [microns [expr {$sum_x / $count}]] [microns [expr {$sum_y / $count}]]]
}

if {[llength $srams] == 10} {
  # Sides and order
  set misplaced {}
  foreach index {0 1 2 3 4 5 6 7} {
    lassign [box_of [dict get $banks $index]] x1 y1 x2 y2
    set north [expr {$index < 4}]
    if {$north != ($y1 > $middle_y)} {
      lappend misplaced "bank $index"
    }
    if {$index % 4 > 0} {
      set west_x [lindex [box_of [dict get $banks [expr {$index - 1}]]] 0]
      if {$west_x >= $x1} {
        lappend misplaced "bank $index out of order"
      }
    }
  }
  lassign [box_of [dict get $motion 0]] x1 y1 x2 y2
  if {!($y1 > $middle_y && $x1 < $middle_x / 2)} {
    lappend misplaced "list 0 motion SRAM off the north-west"
  }
  lassign [box_of [dict get $motion 1]] x1 y1 x2 y2
  if {!($y2 < $middle_y && $x1 < $middle_x / 2)} {
    lappend misplaced "list 1 motion SRAM off the south-west"
  }
  report macro_sides [expr {[llength $misplaced] == 0}] \
    "banks 0 to 3 north, 4 to 7 south, west to east; motion lists 0 north-west, 1 south-west [join $misplaced {, }]"

  # Read ports toward the centre
  set facing {}
  set orients {}
  foreach inst $srams {
    lassign [pin_center $inst dout1] read_x read_y
    lassign [pin_center $inst din0] write_x write_y
    lappend orients [$inst getOrient]
    if {abs($read_y - $middle_y) >= abs($write_y - $middle_y)} {
      lappend facing [$inst getName]
    }
  }
  report read_ports [expr {[llength $facing] == 0}] \
    "read data pins nearer the die centre than write data pins ([lsort -unique $orients]) [join $facing {, }]"

  # Channels and edge strips
  set spacing_faults {}
  set count [llength $srams]
  for {set i 0} {$i < $count} {incr i} {
    lassign [box_of [lindex $srams $i]] ax1 ay1 ax2 ay2
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [box_of [lindex $srams $j]] bx1 by1 bx2 by2
      set gap_x [expr {max($bx1 - $ax2, $ax1 - $bx2)}]
      set gap_y [expr {max($by1 - $ay2, $ay1 - $by2)}]
      if {max($gap_x, $gap_y) < 60.0 - 0.005} {
        lappend spacing_faults [format "%s and %s %.1f um apart" \
          [[lindex $srams $i] getName] [[lindex $srams $j] getName] [expr {max($gap_x, $gap_y)}]]
      }
    }
  }
  lassign $placed_core cx1 cy1 cx2 cy2
  set edge_faults {}
  foreach inst $srams {
    lassign [box_of $inst] x1 y1 x2 y2
    set gaps [list [expr {$x1 - $cx1}] [expr {$cx2 - $x2}] [expr {$y1 - $cy1}] [expr {$cy2 - $y2}]]
    foreach gap $gaps {
      if {$gap > 0.005 && $gap < 14.0} {
        lappend edge_faults [format "%s %.1f um from the core edge" [$inst getName] $gap]
      }
    }
  }
  foreach list {0 1} {
    lassign [box_of [dict get $motion $list]] x1 y1 x2 y2
    set die_side [expr {$list == 0 ? $cy2 - $y2 : $y1 - $cy1}]
    if {$x1 - $cx1 < 30.0 || $die_side < 30.0} {
      lappend edge_faults "motion SRAM $list has a die-facing channel under 30 um"
    }
  }
  foreach index {0 1 2 3 4 5 6 7} {
    lassign [box_of [dict get $banks $index]] x1 y1 x2 y2
    set strip [expr {$index < 4 ? $cy2 - $y2 : $y1 - $cy1}]
    if {$strip < 80.0} {
      lappend edge_faults [format "bank %d has a fill strip of %.1f um" $index $strip]
    }
  }
  report sram_spacing [expr {[llength $spacing_faults] == 0}] "60 um or more between SRAMs [join $spacing_faults {, }]"
  report edge_channels [expr {[llength $edge_faults] == 0}] \
    "motion 30 um, fill strips 80 um, no gap under 14 um [join $edge_faults {, }]"

  # Top edges on the grid
  set grid_faults {}
  foreach inst $srams {
    set top [lindex [box_of $inst] 3]
    set offset [expr {$top - 6.9 * floor($top / 6.9)}]
    if {abs($offset - 0.8) > 0.01} {
      lappend grid_faults [format "%s top %.2f" [$inst getName] $top]
    }
  }
  report sram_top_edges [expr {[llength $grid_faults] == 0}] \
    "top edges 0.8 um above a multiple of 6.9 um [join $grid_faults {, }]"

  # Soft blockages over channels
  set soft {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend soft [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
  }
  set open_channels {}
  for {set i 0} {$i < $count} {incr i} {
    lassign [box_of [lindex $srams $i]] ax1 ay1 ax2 ay2
    for {set j 0} {$j < $count} {incr j} {
      lassign [box_of [lindex $srams $j]] bx1 by1 bx2 by2
      if {$bx1 <= $ax2 || $bx1 - $ax2 > 100.0 || min($ay2, $by2) <= max($ay1, $by1)} {
        continue
      }
      set probe_x [expr {($ax2 + $bx1) / 2}]
      set probe_y [expr {(max($ay1, $by1) + min($ay2, $by2)) / 2}]
      set covered 0
      foreach box $soft {
        lassign $box x1 y1 x2 y2
        if {$probe_x > $x1 && $probe_x < $x2 && $probe_y > $y1 && $probe_y < $y2} {
          set covered 1
        }
      }
      if {!$covered} {
        lappend open_channels "[[lindex $srams $i] getName] to [[lindex $srams $j] getName]"
      }
    }
  }
  report channel_blockage [expr {[llength $soft] > 0 && [llength $open_channels] == 0}] \
    "[llength $soft] soft blockages, every channel between SRAMs covered [join $open_channels {, }]"
} else {
  report macro_sides 0 "not judged without the ten SRAMs"
}

# ============================================================================
# East units
# ============================================================================
# Judge group members against the region's outline, not its stripes, since
# global placement leaves some in the channels until legalization
set east_patterns {u_interpolator.* u_motion_output.*}
set bank_east ""
foreach inst [dict values $banks] {
  set x2 [lindex [box_of $inst] 2]
  if {$bank_east eq "" || $x2 > $bank_east} {
    set bank_east $x2
  }
}

# Named east cells
set east_count 0
set west_cells {}
if {$bank_east ne ""} {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach pattern $east_patterns {
      if {[string match $pattern $name]} {
        incr east_count
        if {[lindex [box_of $inst] 0] < $bank_east - 0.005} {
          lappend west_cells [format "%s at x %.1f" $name [lindex [box_of $inst] 0]]
        }
        break
      }
    }
  }
}

# Group members in the region
set region_faults {}
set member_count 0
set outside 0
set group [$block findGroup east_units]
if {$group eq "NULL" || [$group getRegion] eq "NULL" || [llength [[$group getRegion] getBoundaries]] == 0} {
  lappend region_faults "no east_units region"
} else {
  set hull {}
  foreach box [[$group getRegion] getBoundaries] {
    set corners [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    if {$hull eq ""} {
      set hull $corners
    } else {
      set hull [list [expr {min([lindex $hull 0], [lindex $corners 0])}] [expr {min([lindex $hull 1], [lindex $corners 1])}] \
                     [expr {max([lindex $hull 2], [lindex $corners 2])}] [expr {max([lindex $hull 3], [lindex $corners 3])}]]
    }
  }
  lassign $hull hx1 hy1 hx2 hy2
  if {$bank_east ne "" && $hx1 < $bank_east - 0.005} {
    lappend region_faults [format "region starts at x %.1f, west of the bank row" $hx1]
  }
  foreach inst [$group getInsts] {
    incr member_count
    lassign [box_of $inst] x1 y1 x2 y2
    set x [expr {($x1 + $x2) / 2}]
    set y [expr {($y1 + $y2) / 2}]
    if {$x < $hx1 || $x > $hx2 || $y < $hy1 || $y > $hy2} {
      incr outside
      lappend region_faults [format "member %s centred at %.1f %.1f outside the region" [$inst getName] $x $y]
    }
  }
}

if {$bank_east eq ""} {
  report east_units 0 "not judged without the cache banks"
} else {
  report east_units [expr {$east_count > 0 && [llength $west_cells] == 0 && [llength $region_faults] == 0}] \
    [format "%d cells of %s and %d group members against the bank row at x %.1f um; cells west of it %d, members outside the region %d %s" \
      $east_count [join $east_patterns {, }] $member_count $bank_east [llength $west_cells] $outside \
      [join [concat [lrange $west_cells 0 2] [lrange $region_faults 0 2]] {, }]]
}

# ============================================================================
# Pins and layers
# ============================================================================
# Routing layer settings
set tech [[ord::get_db] getTech]
set lowest  [$tech findLayer $::env(MIN_ROUTING_LAYER)]
set highest [$tech findLayer $::env(MAX_ROUTING_LAYER)]
report routing_layers [expr {$::env(MIN_ROUTING_LAYER) eq "met1" && $::env(MAX_ROUTING_LAYER) eq "met4"}] \
  "signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER) (met1 to met4)"

# Pin layer settings
set pin_layers [concat $::env(IO_PLACER_H) $::env(IO_PLACER_V)]
set high_pin_layers {}
foreach name $pin_layers {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL" || [$layer getRoutingLevel] > [$highest getRoutingLevel]} {
    lappend high_pin_layers $name
  }
}
report pin_layer_settings [expr {[llength $high_pin_layers] == 0}] "pin layers $pin_layers"

# Pin sides and layers
set expected_sides {
  cmd_*     left   fabric_* left
  pred_*    right  motion_* right
  clk       bottom rst_n    bottom  reg_* bottom  scan_* bottom
}
set side_faults {}
set layer_faults {}
set unplaced_pins {}
set signal_pins 0
set supply_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set boxes {}
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      lappend boxes [list [microns [$shape xMin]] [microns [$shape yMin]] [microns [$shape xMax]] [microns [$shape yMax]]]
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    incr supply_pins
    if {[lsort -unique $layers] ne "met5"} {
      lappend layer_faults "$name on [lsort -unique $layers]"
    }
    continue
  }
  incr signal_pins
  if {[llength $boxes] == 0} {
    lappend unplaced_pins $name
    continue
  }
  foreach layer $layers {
    if {[[$tech findLayer $layer] getRoutingLevel] > [$highest getRoutingLevel]} {
      lappend layer_faults "$name on $layer"
    }
  }
  lassign [lindex $boxes 0] x1 y1 x2 y2
  set distances [dict create \
    left   [expr {$x1 - [lindex $placed_die 0]}] \
    right  [expr {[lindex $placed_die 2] - $x2}] \
    bottom [expr {$y1 - [lindex $placed_die 1]}] \
    top    [expr {[lindex $placed_die 3] - $y2}]]
  set side [lindex [lsort -real -stride 2 -index 1 $distances] 0]
  set wanted ""
  foreach {pattern edge} $expected_sides {
    if {[string match $pattern $name]} {
      set wanted $edge
      break
    }
  }
  if {$wanted eq "" || $side ne $wanted} {
    lappend side_faults "$name on $side"
  }
  if {$name eq "clk"} {
    set clock_offset [expr {abs(($x1 + $x2) / 2 - $middle_x)}]
  }
}
report pins_placed [expr {[llength $unplaced_pins] == 0 && $signal_pins > 0}] \
  "$signal_pins signal pins, unplaced: [llength $unplaced_pins] [lrange $unplaced_pins 0 4]"
report pin_sides [expr {[llength $side_faults] == 0}] \
  "command and fabric west, prediction and motion east, clocks, register port and scan south [lrange $side_faults 0 5]"
report pin_layers [expr {[llength $layer_faults] == 0 && $supply_pins > 0}] \
  "signal pins up to $::env(MAX_ROUTING_LAYER), $supply_pins supply pins on met5 [lrange $layer_faults 0 5]"
if {[info exists clock_offset]} {
  report clock_pin [expr {$clock_offset <= 0.02 * $die_width}] \
    [format "clk %.1f um from the centre of the south edge (%.1f)" $clock_offset [expr {0.02 * $die_width}]]
} else {
  report clock_pin 0 "no placed clk pin"
}

# ============================================================================
# Scan
# ============================================================================
# Buffers that a trace passes
proc is_buffer {inst} {
  return [regexp {__(buf|bufbuf|bufinv|clkbuf|clkdlybuf[0-9a-z]*|inv|clkinv|clkinvlp|dlygate[0-9a-z]*|dlymetal[0-9a-z]*)_} [[$inst getMaster] getName]]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc source_port {net {through_gates 0}} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[is_buffer $inst]} {
      set net [[$inst findITerm A] getNet]
    } elseif {$through_gates && [$inst findITerm GCLK] ne "NULL"} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Scan output gate
proc is_output_gate {inst} {
  if {![string match "scan_out_gate_*" [$inst getName]]} {
    return 0
  }
  if {![string match "sky130_fd_sc_hd__and2_*" [[$inst getMaster] getName]]} {
    return 0
  }
  return [expr {[source_port [[$inst findITerm B] getNet]] eq "scan_mode"}]
}

# Next scan loads and outputs
proc scan_successors {net} {
  set loads {}
  set ports {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match "scan_out*" [$bterm getName]]} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend loads $inst
      } elseif {[is_output_gate $inst] && [[$iterm getMTerm] getName] eq "A"} {
        lappend pending [[$inst findITerm X] getNet]
      } elseif {[is_buffer $inst]} {
        set next [output_of $inst]
        if {$next ne "NULL"} {
          lappend pending $next
        }
      }
    }
  }
  return [list $loads $ports]
}

# Scan cells and enables
set plain_flops {}
set scan_flops {}
set enable_faults {}
set gate_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sky130_fd_sc_hd__e?df} $master]} {
    lappend plain_flops [$inst getName]
  } elseif {[regexp {^sky130_fd_sc_hd__s(e)?df} $master]} {
    lappend scan_flops $inst
    if {[source_port [[$inst findITerm SCE] getNet]] ne "scan_en"} {
      lappend enable_faults [$inst getName]
    }
  } elseif {[[$inst getMaster] findMTerm GCLK] ne "NULL" && [[$inst getMaster] findMTerm SCE] ne "NULL"} {
    incr gate_count
    if {[source_port [[$inst findITerm SCE] getNet]] ne "scan_en"} {
      lappend enable_faults [$inst getName]
    }
  }
}
report scan_cells [expr {[llength $plain_flops] == 0 && [llength $scan_flops] > 0 && [llength $enable_faults] == 0}] \
  "[llength $scan_flops] scan flops, [llength $plain_flops] plain flops, $gate_count clock gates, enables off scan_en: [llength $enable_faults] [lrange $enable_faults 0 3]"

# Chains from scan_in
set chain_faults {}
set visited [dict create]
set lengths {}
for {set index 0} {$index < 16} {incr index} {
  set wanted_clock [expr {$index < 15 ? "clk" : "reg_clk"}]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    lappend chain_faults "chain $index has no scan_in"
    lappend lengths 0
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set last ""
  set ended ""
  while {1} {
    lassign [scan_successors $net] loads ports
    if {[llength $loads] + [llength $ports] != 1} {
      lappend chain_faults "chain $index forks or stops after [llength $loads] loads and ports {$ports} at $length flops"
      break
    }
    if {[llength $ports] == 1} {
      set ended [lindex $ports 0]
      break
    }
    set inst [lindex $loads 0]
    if {[dict exists $visited $inst]} {
      lappend chain_faults "chain $index meets [$inst getName] twice"
      break
    }
    dict set visited $inst $index
    incr length
    set clock [source_port [[$inst findITerm CLK] getNet] 1]
    if {$clock ne $wanted_clock} {
      lappend chain_faults "chain $index holds [$inst getName] on '$clock'"
    }
    set last $inst
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      lappend chain_faults "chain $index breaks at [$inst getName]"
      break
    }
  }
  if {$ended ne "" && $ended ne "scan_out\[$index\]"} {
    lappend chain_faults "chain $index ends on $ended"
  }
  if {$last ne "" && [string match "*first_stage*" [$last getName]]} {
    lappend chain_faults "chain $index ends on synchronizer stage [$last getName]"
  }
  lappend lengths $length
}
# Balance and unchained flops
set unchained [expr {[llength $scan_flops] - [dict size $visited]}]
set core_lengths [lrange $lengths 0 14]
set longest  [tcl::mathfunc::max {*}$core_lengths]
set shortest [tcl::mathfunc::min {*}$core_lengths]
set balanced [expr {$shortest > 0 && $longest <= 1.05 * $shortest}]
report scan_chains [expr {[llength $chain_faults] == 0 && $unchained == 0 && $balanced}] \
  "16 chains of $lengths flops, clk chains within 5%, unchained flops $unchained [lrange $chain_faults 0 3]"

finish
