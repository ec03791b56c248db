# ============================================================================
# stepping_b_patch.tcl : stepping B change to the base netlist
# ============================================================================
# The ranker reads replaceable and not hit in place of the replaceable flag.
# The caller provides block, new_cells and removed_cells, and places the new
# cells that have no place.
set eco_loop   u_fetch_unit.u_lookup_loop
set eco_ranker $eco_loop.u_candidate_ranker.

# Net lookup with escaped brackets
proc eco_net {name} {
  set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
  if {$net eq "NULL"} {
    set net [$::block findNet $name]
  }
  if {$net eq "NULL"} {
    error "stepping B patch: no net $name"
  }
  return $net
}

# Buffer, inverter or other
proc eco_kind {inst} {
  set master [[$inst getMaster] getName]
  if {[string match sky130_fd_sc_hd__*buf_* $master]} {
    return buffer
  } elseif {[string match sky130_fd_sc_hd__*inv_* $master]} {
    return inverter
  }
  return other
}

# Ranker pins that a net reaches through repair buffers and inverters, by net
# and polarity. The RTL reads the flags in the ranker alone, so every logic
# pin but the next flop's SCD counts, also in cells that repair renamed.
proc eco_ranker_loads {net inverted} {
  set groups {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set kind [eco_kind $inst]
    set pin  [[$iterm getMTerm] getName]
    if {$pin eq "SCD" && [string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} {
      continue
    }
    if {[string first $::eco_ranker [$inst getName]] == 0 || $kind eq "other"} {
      dict lappend groups [list $net $inverted] $iterm
    } else {
      set output [[$inst findITerm [expr {$kind eq "buffer" ? "X" : "Y"}]] getNet]
      set flip [expr {$kind eq "inverter" ? !$inverted : $inverted}]
      dict for {key pins} [eco_ranker_loads $output $flip] {
        dict lappend groups $key {*}$pins
      }
    }
  }
  return $groups
}

# ----------------------------------------------------------------------------
# Ranker gates widened by the hit
# ----------------------------------------------------------------------------
# Old cell, wider cell, the wider cell's pins with their sources, and the
# old pins that may carry the flag (those that the old cell does not invert)
set eco_widened {
  nand2  {nand3b {A_N hit B A C B}       {A B}}
  and2   {and3b  {A_N hit B A C B}       {A B}}
  nand2b {nand3b {A_N A_N B B C hit_not} {B}}
  and2b  {and3b  {A_N A_N B B C hit_not} {B}}
  inv    {nand2b {A_N hit B A}           {A}}
}
set eco_outputs {nand3b Y and3b X nand2b Y}

# Hit inverter, one per line
proc eco_hit_not {line hit} {
  set name "eco_rank_hit_inverter_$line"
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster sky130_fd_sc_hd__inv_2] $name]
    set net  [odb::dbNet_create $::block "eco_rank_hit_not_$line"]
    [$inst findITerm A] connect $hit
    [$inst findITerm Y] connect $net
    lappend ::new_cells $inst
  }
  return [[$inst findITerm Y] getNet]
}

# Widen one ranker gate
proc eco_widen {inst flag hit line} {
  set master [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__([a-z0-9]+)_([0-9]+)$} $master -> kind size]
      || ![dict exists $::eco_widened $kind]} {
    return 0
  }
  lassign [dict get $::eco_widened $kind] wide pins flag_pins
  set wide_master [[ord::get_db] findMaster sky130_fd_sc_hd__${wide}_$size]
  if {$wide_master eq "NULL"} {
    return 0
  }
  # Flag on an allowed pin
  set on_flag {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq $flag} {
      lappend on_flag [[$iterm getMTerm] getName]
    }
  }
  if {[llength $on_flag] != 1 || [lindex $on_flag 0] ni $flag_pins} {
    return 0
  }

  # Wider cell's pin nets
  set nets [dict create]
  foreach {pin from} $pins {
    switch -- $from {
      hit     { dict set nets $pin $hit }
      hit_not { dict set nets $pin [eco_hit_not $line $hit] }
      default { dict set nets $pin [[$inst findITerm $from] getNet] }
    }
  }
  set old_output [expr {[$inst findITerm Y] ne "NULL" ? "Y" : "X"}]
  dict set nets [dict get $::eco_outputs $wide] [[$inst findITerm $old_output] getNet]

  # Old cell swapped in place
  set name [$inst getName]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  lappend ::removed_cells $name
  odb::dbInst_destroy $inst

  set cell [odb::dbInst_create $::block $wide_master "${name}_eco"]
  $cell setOrient $orient
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  dict for {pin net} $nets {
    [$cell findITerm $pin] connect $net
  }
  lappend ::new_cells $cell
  return 1
}

# ----------------------------------------------------------------------------
# Scan inputs taken off the ranker
# ----------------------------------------------------------------------------
# Repair can feed a scan flop's SCD from a ranker inverter on a flag, through
# its buffers. The patch changes those cells, so each such SCD pin is moved
# to the flag itself, with an inverter of its own where the path inverted.
set db [ord::get_db]
set eco_flags {}
for {set line 0} {$line < 32} {incr line} {
  dict set eco_flags [[eco_net "$eco_loop.replaceable\[$line\]"] getId] $line
}
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set scan_in [$inst findITerm SCD]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    continue
  }
  # Back through buffers and inverters to a flag
  set net [$scan_in getNet]
  set inverted 0
  set through_ranker 0
  while {![dict exists $eco_flags [$net getId]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set kind [eco_kind $cell]
    if {$kind eq "other"} {
      break
    }
    if {[string first $eco_ranker [$cell getName]] == 0} {
      set through_ranker 1
    }
    if {$kind eq "inverter"} {
      set inverted [expr {!$inverted}]
    }
    set net [[$cell findITerm A] getNet]
  }
  if {![dict exists $eco_flags [$net getId]] || !$through_ranker} {
    continue
  }
  set line [dict get $eco_flags [$net getId]]
  $scan_in disconnect
  if {$inverted} {
    set scan_net [odb::dbNet_create $block "eco_scan_replaceable_$line"]
    set inverter [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__inv_1] "eco_scan_inv_$line"]
    [$inverter findITerm A] connect $net
    [$inverter findITerm Y] connect $scan_net
    $scan_in connect $scan_net
    lappend new_cells $inverter
  } else {
    $scan_in connect $net
  }
  puts "stepping B patch: [$inst getName] SCD taken from replaceable\[$line\][expr {$inverted ? " through an inverter" : ""}]"
}

# ----------------------------------------------------------------------------
# Ranker inputs
# ----------------------------------------------------------------------------
# Widen the gates on the flag. Every other pin gets a gate in front, a nor2b
# (replaceable and not hit) or, on an inverted flag, an or2 (hit or not
# replaceable).
set db [ord::get_db]
for {set line 0} {$line < 32} {incr line} {
  # Flag, hit and ranker loads
  set replaceable [eco_net "$eco_loop.replaceable\[$line\]"]
  set hit         [eco_net "$eco_loop.line_hit\[$line\]"]
  set groups      [eco_ranker_loads $replaceable 0]
  if {[dict size $groups] == 0} {
    error "stepping B patch: replaceable\[$line\] reaches no ranker pin"
  }

  # Widen, then gate the rest
  set index 0
  dict for {key pins} $groups {
    lassign $key source inverted
    if {$source eq $replaceable && !$inverted} {
      set left {}
      foreach pin $pins {
        if {![eco_widen [$pin getInst] $replaceable $hit $line]} {
          lappend left $pin
        }
      }
      set pins $left
    }
    if {[llength $pins] == 0} {
      continue
    }
    set suffix [expr {$index ? "_$index" : ""}]
    set net    [odb::dbNet_create $block "eco_rank_replaceable_$line$suffix"]
    if {$inverted} {
      set gate [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__or2_1] "eco_rank_gate_$line$suffix"]
      [$gate findITerm A] connect $hit
      [$gate findITerm B] connect $source
      [$gate findITerm X] connect $net
    } else {
      set gate [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__nor2b_1] "eco_rank_gate_$line$suffix"]
      [$gate findITerm A]   connect $hit
      [$gate findITerm B_N] connect $source
      [$gate findITerm Y]   connect $net
    }
    lappend new_cells $gate
    foreach pin $pins {
      $pin disconnect
      $pin connect $net
    }
    incr index
  }
}
# No flag pin left unpatched
for {set line 0} {$line < 32} {incr line} {
  set replaceable [eco_net "$eco_loop.replaceable\[$line\]"]
  dict for {key pins} [eco_ranker_loads $replaceable 0] {
    foreach pin $pins {
      set name [[$pin getInst] getName]
      if {![string match *_eco $name] && ![string match eco_rank_* $name]} {
        error "stepping B patch: $name still reads replaceable\[$line\]"
      }
    }
  }
}
puts "stepping B patch: [llength $new_cells] cells added, [llength $removed_cells] removed"
