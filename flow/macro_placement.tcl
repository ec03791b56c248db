# ============================================================================
# macro_placement.tcl : cache banks and motion SRAMs by role
# ============================================================================
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]
set site_width 0.46

# ----------------------------------------------------------------------------
# Find the SRAMs
# ----------------------------------------------------------------------------
set banks  [dict create]
set motion [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name   [$inst getName]
  if {$master eq "sky130_sram_1kbyte_1rw1r_32x256_8"} {
    if {![regexp {gen_bank\\?\[([0-9]+)\\?\]} $name -> index]} {
      error "cache bank $name has no bank index in its name"
    }
    dict set banks $index $inst
  } elseif {$master eq "sky130_sram_2kbyte_1rw1r_32x512_8"} {
    if {![regexp {u_above_l([01])} $name -> list]} {
      error "motion SRAM $name names no list"
    }
    dict set motion $list $inst
  }
}
# All ten SRAMs found
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
  error "expected cache banks 0 to 7, found [lsort -integer [dict keys $banks]]"
}
if {[lsort [dict keys $motion]] ne {0 1}} {
  error "expected the motion SRAMs of lists 0 and 1, found [dict keys $motion]"
}

# ----------------------------------------------------------------------------
# Channels and grids
# ----------------------------------------------------------------------------
set motion_channel 30.0
set fill_strip     80.0
set sram_spacing   60.0
set bank_row_west  780.0

# Put top edges 0.8 um above a multiple of 6.9 um, an offset at which the
# router reaches the SRAM pins
set top_pitch  6.9
set top_offset 0.8

# Snapping and placement helpers
proc snap_top {top pitch offset direction} {
  set steps [expr {($top - $offset) / $pitch}]
  if {$direction eq "down"} {
    set steps [expr {floor($steps + 1e-9)}]
  } else {
    set steps [expr {ceil($steps - 1e-9)}]
  }
  return [expr {$steps * $pitch + $offset}]
}

proc snap_site {x origin width} {
  return [expr {$origin + ceil(($x - $origin) / $width - 1e-9) * $width}]
}

proc place_sram {inst x y orient dbu} {
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Motion SRAMs, list 0 north-west and list 1 south-west
# ----------------------------------------------------------------------------
# Read ports toward the centre
set north_motion [dict get $motion 0]
set south_motion [dict get $motion 1]
set motion_width  [expr {[[$north_motion getMaster] getWidth] / double($dbu)}]
set motion_height [expr {[[$north_motion getMaster] getHeight] / double($dbu)}]
set motion_x [snap_site [expr {$core_llx + $motion_channel}] $core_llx $site_width]

set top [snap_top [expr {$core_ury - $motion_channel}] $top_pitch $top_offset down]
place_sram $north_motion $motion_x [expr {$top - $motion_height}] MX $dbu

set top [snap_top [expr {$core_lly + $motion_channel + $motion_height}] $top_pitch $top_offset up]
place_sram $south_motion $motion_x [expr {$top - $motion_height}] R0 $dbu

# ----------------------------------------------------------------------------
# Cache banks, group 0 north and group 1 south, in index order from the west
# ----------------------------------------------------------------------------
# Bank size and top edges
set bank_width  [expr {[[[dict get $banks 0] getMaster] getWidth] / double($dbu)}]
set bank_height [expr {[[[dict get $banks 0] getMaster] getHeight] / double($dbu)}]
set north_top   [snap_top [expr {$core_ury - $fill_strip}] $top_pitch $top_offset down]
set south_top   [snap_top [expr {$core_lly + $fill_strip + $bank_height}] $top_pitch $top_offset up]

# Bank row, west to east
set x [snap_site [expr {$core_llx + $bank_row_west}] $core_llx $site_width]
if {$x < $motion_x + $motion_width + $sram_spacing} {
  error "bank row at x = $x um leaves less than $sram_spacing um to the motion SRAMs"
}
for {set column 0} {$column < 4} {incr column} {
  place_sram [dict get $banks $column] $x [expr {$north_top - $bank_height}] MX $dbu
  place_sram [dict get $banks [expr {$column + 4}]] $x [expr {$south_top - $bank_height}] R0 $dbu
  set x [snap_site [expr {$x + $bank_width + $sram_spacing}] $core_llx $site_width]
}
if {$x - $sram_spacing > $core_urx} {
  error "the bank row ends beyond the east core edge"
}

# SRAM placement report
foreach inst [concat [dict values $motion] [dict values $banks]] {
  set box [$inst getBBox]
  puts [format "sram  %-48s %-3s  %9.2f %9.2f %9.2f %9.2f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
