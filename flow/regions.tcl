# ============================================================================
# regions.tcl : east units held in the east region
# ============================================================================
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Region boxes
# ----------------------------------------------------------------------------
# Cut the region into stripes with channels between them and leave an east
# strip for the port buffers, since legalization moved buffers outside the
# group up to 650 um out of a single box
set region_type   EXCLUSIVE
set bank_margin   10.0
set edge_strip    20.0
set channel_width 20.0
set stripe_count  5
set site_width    0.46
set fill_limit    0.40

# West edge at the banks
set bank_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sky130_sram_1kbyte_1rw1r_32x256_8"} {
    set bank_east [expr {max($bank_east, [[$inst getBBox] xMax])}]
  }
}
if {$bank_east == 0} {
  error "no cache bank placed, so the east region has no west edge"
}

set site   [expr {round($site_width * $dbu)}]
set origin [$core xMin]
set west   [expr {$origin + int(ceil(($bank_east + $bank_margin * $dbu - $origin) / double($site))) * $site}]
set east   [expr {$origin + int(floor(([$core xMax] - $edge_strip * $dbu - $origin) / double($site))) * $site}]
set gap    [expr {int(round($channel_width * $dbu / $site)) * $site}]
set stripe [expr {int(floor(($east - $west - ($stripe_count - 1) * $gap) / double($stripe_count * $site))) * $site}]
if {$stripe < 50 * $dbu} {
  error "east region stripes of [expr {$stripe / double($dbu)}] um are too narrow"
}

# Stripe boxes
set boxes {}
for {set index 0} {$index < $stripe_count} {incr index} {
  set x1 [expr {$west + $index * ($stripe + $gap)}]
  lappend boxes [list $x1 [$core yMin] [expr {$x1 + $stripe}] [$core yMax]]
}

# ----------------------------------------------------------------------------
# Members
# ----------------------------------------------------------------------------
# Only registers and clock gates keep unit names in the flat netlist, so
# unnamed logic joins when its fan-out ends at east registers or ports alone
set east_units {u_interpolator.* u_motion_output.*}
set east_ports {pred_* motion_*}

set east_bit  1
set other_bit 2
set reach   [dict create]
set pending {}
set members {}

# Named members and their inputs
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set named  [string match "*.*" [$inst getName]]
  if {!$named && [$master getType] eq "CORE" && ![$master isSequential]} {
    continue
  }
  set bit $other_bit
  foreach pattern $east_units {
    if {[string match $pattern [$inst getName]]} {
      set bit $east_bit
      lappend members $inst
      break
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pending [list [$iterm getNet] $bit]
    }
  }
}
set named_count [llength $members]

# Output ports by side
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set bit $other_bit
  foreach pattern $east_ports {
    if {[string match $pattern [$bterm getName]]} {
      set bit $east_bit
      break
    }
  }
  lappend pending [list [$bterm getNet] $bit]
}

# Backward trace of unnamed logic
while {[llength $pending] > 0} {
  set next {}
  foreach item $pending {
    lassign $item net bit
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      if {[string match "*.*" [$inst getName]] || [$master getType] ne "CORE" || [$master isSequential]} {
        continue
      }
      set seen [expr {[dict exists $reach $inst] ? [dict get $reach $inst] : 0}]
      if {$seen & $bit} {
        continue
      }
      dict set reach $inst [expr {$seen | $bit}]
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend next [list [$input getNet] $bit]
        }
      }
    }
  }
  set pending $next
}

# East-only cells join
dict for {inst bits} $reach {
  if {$bits == $east_bit} {
    lappend members $inst
  }
}

# ----------------------------------------------------------------------------
# Region and group
# ----------------------------------------------------------------------------
set region [odb::dbRegion_create $block east_units]
$region setRegionType $region_type
set region_area 0.0
foreach box $boxes {
  lassign $box x1 y1 x2 y2
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set region_area [expr {$region_area + ($x2 - $x1) * double($y2 - $y1) / ($dbu * $dbu)}]
}
set group [odb::dbGroup_create $region east_units]

set member_area 0.0
foreach inst $members {
  $group addInst $inst
  set master [$inst getMaster]
  set member_area [expr {$member_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}

# Keep the members well under the placement density of 0.50, since timing
# repair adds about 17% to them
set fill [expr {$member_area / $region_area}]
if {$named_count == 0 || $fill > $fill_limit} {
  error [format "east region: %d named members, cells %.0f um2 fill %.2f of the boxes" $named_count $member_area $fill]
}
puts [format "region  east_units %s  x %.2f to %.2f um in %d stripes of %.2f um, channels %.2f um" \
  $region_type [expr {$west / double($dbu)}] [expr {[lindex $boxes end 2] / double($dbu)}] $stripe_count \
  [expr {$stripe / double($dbu)}] [expr {$gap / double($dbu)}]]
puts [format "region  east_units %d cells (%d named, %d by fan-out), %.0f um2, %.2f of the boxes" \
  [llength $members] $named_count [expr {[llength $members] - $named_count}] $member_area $fill]
