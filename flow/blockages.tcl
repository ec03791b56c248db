# ============================================================================
# blockages.tcl : soft placement blockages over the SRAM channels
# ============================================================================
# Keep the placer out of the SRAM channels, where global routing otherwise
# overflows at their mouths. Soft blockages still let repair put buffers there.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set channel_limit [expr {round(100.0 * $dbu)}]

# SRAM instances
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend srams $inst
  }
}

# Soft blockage of a box
proc add_soft_blockage {block x1 y1 x2 y2} {
  if {$x2 <= $x1 || $y2 <= $y1} {
    return
  }
  set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
  $blockage setSoft
}

# ----------------------------------------------------------------------------
# Channels between SRAMs
# ----------------------------------------------------------------------------
set count [llength $srams]
for {set i 0} {$i < $count} {incr i} {
  set a [[lindex $srams $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
    set b [[lindex $srams $j] getBBox]
    set y1 [expr {max([$a yMin], [$b yMin])}]
    set y2 [expr {min([$a yMax], [$b yMax])}]
    set x1 [expr {max([$a xMin], [$b xMin])}]
    set x2 [expr {min([$a xMax], [$b xMax])}]
    if {$y2 > $y1 && $x2 <= $x1 && $x1 - $x2 <= $channel_limit} {
      add_soft_blockage $block $x2 $y1 $x1 $y2
    }
    if {$x2 > $x1 && $y2 <= $y1 && $y1 - $y2 <= $channel_limit} {
      add_soft_blockage $block $x1 $y2 $x2 $y1
    }
  }
}

# ----------------------------------------------------------------------------
# Channels between SRAMs and the core edge
# ----------------------------------------------------------------------------
foreach inst $srams {
  set box [$inst getBBox]
  if {[$box xMin] - [$core xMin] <= $channel_limit} {
    add_soft_blockage $block [$core xMin] [$box yMin] [$box xMin] [$box yMax]
  }
  if {[$core xMax] - [$box xMax] <= $channel_limit} {
    add_soft_blockage $block [$box xMax] [$box yMin] [$core xMax] [$box yMax]
  }
  if {[$box yMin] - [$core yMin] <= $channel_limit} {
    add_soft_blockage $block [$box xMin] [$core yMin] [$box xMax] [$box yMin]
  }
  if {[$core yMax] - [$box yMax] <= $channel_limit} {
    add_soft_blockage $block [$box xMin] [$box yMax] [$box xMax] [$core yMax]
  }
}

puts "soft blockages: [llength [$block getBlockages]]"
