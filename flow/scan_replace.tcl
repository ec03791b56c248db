# ============================================================================
# scan_replace.tcl : every flop to its scan twin, enables on scan_en
# ============================================================================
set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL" || [$scan_enable_port getNet] eq "NULL"} {
  error "the netlist has no connected scan_en port"
}
set scan_enable [$scan_enable_port getNet]

# ----------------------------------------------------------------------------
# Flops
# ----------------------------------------------------------------------------
# Rebuild each flop as its twin under the same name, since swapMaster cannot
# add the twin's SCD and SCE pins. SCD stays open until the chains are
# stitched after global placement.
proc replace_by_twin {block inst twin scan_enable} {
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
}

# Flops and their twins
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^sky130_fd_sc_hd__(e?df[a-z]+)_([0-9]+)$} [[$inst getMaster] getName] -> kind drive]} {
    lappend flops $inst sky130_fd_sc_hd__s${kind}_$drive
  }
}

# Swap every flop
set replaced [dict create]
foreach {inst twin_name} $flops {
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "[$inst getName] ([[$inst getMaster] getName]) has no scan twin $twin_name"
  }
  replace_by_twin $block $inst $twin $scan_enable
  dict incr replaced $twin_name
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------
# Clock gate enables to scan_en
set gates 0
set gates_moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm GCLK] eq "NULL" || [$master findMTerm SCE] eq "NULL"} {
    continue
  }
  incr gates
  set enable [$inst findITerm SCE]
  set net [$enable getNet]
  set driver "NULL"
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
  }
  if {$net eq "NULL" || ($driver ne "NULL" && [string match "*conb*" [[$driver getMaster] getName]])} {
    if {$net ne "NULL"} {
      $enable disconnect
    }
    $enable connect $scan_enable
    incr gates_moved
  }
}

# Replacement report
dict for {twin count} $replaced {
  puts [format "scan replace  %-28s %6d" $twin $count]
}
puts [format "scan replace  %-28s %6d, %d of them reconnected" "clock gates" $gates $gates_moved]
