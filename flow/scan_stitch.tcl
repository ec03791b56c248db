# ============================================================================
# scan_stitch.tcl : scan chains stitched by location in each clock domain
# ============================================================================
set block [ord::get_db_block]

# Clock, first chain, chain count
set chain_plan {clk 0 15 reg_clk 15 1}

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
# Clock pin to its port
proc clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Centre of an instance
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine over horizontal bands, of points {x y item}
proc serpentine {points upward} {
  if {[llength $points] == 0} {
    return {}
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width  [expr {max(1.0, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1.0, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set bottom [tcl::mathfunc::min {*}$ys]
  set bands  [expr {max(1, int(sqrt([llength $points] * $height / $width) / 2))}]

  set keyed {}
  foreach point $points {
    lassign $point x y item
    set band [expr {min($bands - 1, int(($y - $bottom) * $bands / $height))}]
    if {!$upward} {
      set band [expr {$bands - 1 - $band}]
    }
    lappend keyed [list $band [expr {$band % 2 == 0 ? $x : -$x}] $item]
  }
  return [lmap item [lsort -index 0 -integer [lsort -index 1 -integer $keyed]] {lindex $item 2}]
}

proc band_order {flops upward} {
  return [serpentine [lmap inst $flops {concat [center $inst] [list $inst]}] $upward]
}

# Flops of one clock net follow each other, in groups ordered by their
# centres. A shift path between two gated clocks meets their skew, and in
# release 1.0 such paths took most of the hold buffers.
proc clock_group_order {flops upward} {
  set groups [dict create]
  foreach inst $flops {
    dict lappend groups [[$inst findITerm CLK] getNet] $inst
  }
  set centres {}
  dict for {net members} $groups {
    set xs [lmap inst $members {lindex [center $inst] 0}]
    set ys [lmap inst $members {lindex [center $inst] 1}]
    lappend centres [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                          [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] $net]
  }
  set order {}
  foreach net [serpentine $centres $upward] {
    lappend order {*}[band_order [dict get $groups $net] $upward]
  }
  return $order
}

# Pin moved to a net
proc connect_pin {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Output net of a flop
proc output_net {block inst} {
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[$inst getId]_q"]
    $q connect $net
  }
  return [$q getNet]
}

# Old scan output drivers removed
proc remove_unloaded_driver {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq ""} {
      return
    }
    set input "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

# ----------------------------------------------------------------------------
# Scan flops by clock domain
# ----------------------------------------------------------------------------
set domains [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} {
    continue
  }
  set clock [clock_port [$inst findITerm CLK]]
  if {$clock ni {clk reg_clk}} {
    error "scan flop [$inst getName] is clocked from '$clock', which has no chain"
  }
  dict lappend domains $clock $inst
}

# ----------------------------------------------------------------------------
# Synchronizer first stages
# ----------------------------------------------------------------------------
# Stitch a first stage straight into its own second stage, so that its
# output reaches that flop alone and no chain ends on it
set leaders [dict create]
dict for {clock flops} $domains {
  set kept {}
  foreach inst $flops {
    if {![string match "*first_stage*" [$inst getName]]} {
      lappend kept $inst
      continue
    }
    set second ""
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "D" && [[$iterm getInst] findITerm SCD] ne "NULL"} {
        set second [$iterm getInst]
      }
    }
    if {$second eq ""} {
      error "synchronizer first stage [$inst getName] drives no scan flop"
    }
    dict set leaders $second $inst
  }
  dict set domains $clock $kept
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
# Give each chain a vertical stripe of equal flop count, up its west half and
# down its east half, so that both ends lie near the south scan pins
set chains [dict create]
foreach {clock first count} $chain_plan {
  set flops [lmap item [lsort -index 0 -integer [lmap inst [dict get $domains $clock] {
    list [lindex [center $inst] 0] $inst
  }]] {lindex $item 1}]
  set total [llength $flops]
  for {set stripe 0} {$stripe < $count} {incr stripe} {
    set start [expr {$total * $stripe / $count}]
    set end   [expr {$total * ($stripe + 1) / $count - 1}]
    set members [lrange $flops $start $end]
    set half [expr {[llength $members] / 2}]
    set order [concat [clock_group_order [lrange $members 0 [expr {$half - 1}]] 1] \
                      [clock_group_order [lrange $members $half end] 0]]
    set chain {}
    foreach inst $order {
      if {[dict exists $leaders $inst]} {
        lappend chain [dict get $leaders $inst]
      }
      lappend chain $inst
    }
    dict set chains [expr {$first + $stripe}] $chain
  }
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
# Output gate cell and scan_mode
set output_gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__and2_2]
if {$output_gate_master eq "NULL"} {
  error "the scan output gate's cell sky130_fd_sc_hd__and2_2 is not in the libraries"
}
set scan_mode_port [$block findBTerm scan_mode]
if {$scan_mode_port eq "NULL" || [$scan_mode_port getNet] eq "NULL"} {
  error "the scan_mode port is missing or unconnected"
}
set scan_mode_net [$scan_mode_port getNet]

dict for {index chain} $chains {
  set scan_in  [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "chain $index has no scan_in or scan_out port"
  }
  if {[llength $chain] == 0} {
    error "chain $index has no flops"
  }

  # Scan data through the chain
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$scan_in getName]]
    $scan_in connect $net
  }
  foreach inst $chain {
    connect_pin [$inst findITerm SCD] $net
    set net [output_net $block $inst]
  }

  set tied [$scan_out getNet]
  if {$tied ne "NULL"} {
    $scan_out disconnect
    remove_unloaded_driver $tied
  }

  # Gate the last flop with scan_mode, so that scan_out is low in the
  # functional mode
  set gate [odb::dbInst_create $block $output_gate_master "scan_out_gate_$index"]
  connect_pin [$gate findITerm A] $net
  connect_pin [$gate findITerm B] $scan_mode_net
  set net [odb::dbNet_create $block "scan_out_gated_$index"]
  [$gate findITerm X] connect $net
  $scan_out connect $net

  puts [format "scan chain %2d  %-7s %5d flops" $index \
    [clock_port [[lindex $chain 0] findITerm CLK]] [llength $chain]]
}
