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
# The twin has the same pins plus SCD and SCE, so it cannot take the flop's
# place by swapMaster. Each flop is rebuilt under its own name instead, and
# SCD stays open until the chains are stitched after global placement.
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

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^sky130_fd_sc_hd__(e?df[a-z]+)_([0-9]+)$} [[$inst getMaster] getName] -> kind drive]} {
    lappend flops $inst sky130_fd_sc_hd__s${kind}_$drive
  }
}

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
# Gates instantiated in the RTL already take scan_en. A gate that synthesis
# inferred with its test enable tied gets it here.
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

dict for {twin count} $replaced {
  puts [format "scan replace  %-28s %6d" $twin $count]
}
puts [format "scan replace  %-28s %6d, %d of them reconnected" "clock gates" $gates $gates_moved]
