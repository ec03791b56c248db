# ============================================================================
# pins.tcl : pin regions by interface, centred on their logic
# ============================================================================
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# Pin pitches and corner keep-out
set side_pitch  [expr {round(2.72 * $dbu)}]
set south_pitch [expr {round(2.76 * $dbu)}]
set corner_keep [expr {round(40.0 * $dbu)}]

# Ports by pattern
proc ports_matching {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# Mean position of served cells
proc served_position {block names axis} {
  set sum 0.0
  set count 0
  foreach name $names {
    set net [[$block findBTerm $name] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$inst isPlaced]} {
        continue
      }
      set box [$inst getBBox]
      if {$axis eq "x"} {
        set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
      } else {
        set sum [expr {$sum + ([$box yMin] + [$box yMax]) / 2.0}]
      }
      incr count
    }
  }
  if {$count == 0} {
    error "no placed cell serves the ports [lrange $names 0 3]"
  }
  return [expr {round($sum / $count)}]
}

# Edge stretch clear of SRAMs
proc free_stretch {block edge position low high length} {
  set die [$block getDieArea]
  set reach [expr {round(50.0 * [$block getDbUnitsPerMicron])}]
  set taken {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    set box [$inst getBBox]
    switch $edge {
      left   { set near [expr {[$box xMin] - [$die xMin] < $reach}] }
      right  { set near [expr {[$die xMax] - [$box xMax] < $reach}] }
      bottom { set near [expr {[$box yMin] - [$die yMin] < $reach}] }
      top    { set near [expr {[$die yMax] - [$box yMax] < $reach}] }
    }
    if {$near} {
      if {$edge in {left right}} {
        lappend taken [list [$box yMin] [$box yMax]]
      } else {
        lappend taken [list [$box xMin] [$box xMax]]
      }
    }
  }
  set stretches {}
  set start $low
  foreach interval [lsort -index 0 -integer $taken] {
    lassign $interval begin end
    if {$begin > $start} {
      lappend stretches [list $start [expr {min($begin, $high)}]]
    }
    set start [expr {max($start, $end)}]
  }
  if {$start < $high} {
    lappend stretches [list $start $high]
  }
  set best {}
  foreach stretch $stretches {
    if {$best eq "" || [lindex $stretch 1] - [lindex $stretch 0] > [lindex $best 1] - [lindex $best 0]} {
      set best $stretch
    }
  }
  set best_distance ""
  foreach stretch $stretches {
    lassign $stretch begin end
    if {$end - $begin < $length} {
      continue
    }
    set distance [expr {$position < $begin ? $begin - $position : ($position > $end ? $position - $end : 0)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $stretch
      set best_distance $distance
    }
  }
  return $best
}

# Pin region of one interface
proc constrain_interface {block edge patterns pitch low high {center ""}} {
  set minimum_length [expr {round(30.0 * [$block getDbUnitsPerMicron])}]
  set names [ports_matching $block $patterns]
  if {[llength $names] == 0} {
    error "no port matches $patterns"
  }
  set axis [expr {$edge in {left right} ? "y" : "x"}]
  if {$center eq ""} {
    set center [served_position $block $names $axis]
  }
  set length [expr {max([llength $names] * $pitch, $minimum_length)}]
  lassign [free_stretch $block $edge $center $low $high $length] low high
  set start  [expr {max($low, min($high - $length, $center - $length / 2))}]
  set end    [expr {min($high, $start + $length)}]
  set_io_pin_constraint -pin_names $names -region $edge:[ord::dbu_to_microns $start]-[ord::dbu_to_microns $end]
  puts [format "pins  %-6s %-36s %4d pins  %9.2f to %9.2f" $edge [join $patterns] [llength $names] \
    [ord::dbu_to_microns $start] [ord::dbu_to_microns $end]]
}

# Usable edge ranges
set bottom_low  [expr {[$die xMin] + $corner_keep}]
set bottom_high [expr {[$die xMax] - $corner_keep}]
set side_low    [expr {[$die yMin] + $corner_keep}]
set side_high   [expr {[$die yMax] - $corner_keep}]

# ----------------------------------------------------------------------------
# West: command and fabric
# ----------------------------------------------------------------------------
constrain_interface $block left {cmd_*}          $side_pitch $side_low $side_high
constrain_interface $block left {fabric_req_*}   $side_pitch $side_low $side_high
constrain_interface $block left {fabric_rsp_*}   $side_pitch $side_low $side_high

# ----------------------------------------------------------------------------
# East: prediction and motion
# ----------------------------------------------------------------------------
constrain_interface $block right {pred_*}        $side_pitch $side_low $side_high
constrain_interface $block right {motion_*}      $side_pitch $side_low $side_high

# ----------------------------------------------------------------------------
# South: clocks, resets, register port and scan
# ----------------------------------------------------------------------------
# clk under the clock trunk
set die_center [expr {([$die xMin] + [$die xMax]) / 2}]
constrain_interface $block bottom {clk}          $south_pitch $bottom_low $bottom_high $die_center
constrain_interface $block bottom {rst_n}        $south_pitch $bottom_low $bottom_high
constrain_interface $block bottom {reg_*}        $south_pitch $bottom_low $bottom_high
constrain_interface $block bottom {scan_en scan_mode} $south_pitch $bottom_low $bottom_high
for {set index 0} {$index < 16} {incr index} {
  constrain_interface $block bottom [list "scan_in\\\[$index\\\]" "scan_out\\\[$index\\\]"] \
    $south_pitch $bottom_low $bottom_high
}
