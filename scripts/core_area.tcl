# ============================================================================
# core_area.tcl : die and core for 45% utilization at 2:1
# ============================================================================
# Netlist and views
foreach name {TECH_LEF SC_LEF ADDITIONAL_LEFS NETLIST} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "$name not given"
  }
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design luma_inter

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc master_area {master dbu} {
  return [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# ----------------------------------------------------------------------------
# Measured areas
# ----------------------------------------------------------------------------
set cell_area  0.0
set scan_area  0.0
set macro_area 0.0
set flops      0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [master_area $master $dbu]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^sky130_fd_sc_hd__(e?df[a-z]+)_([0-9]+)$} [$master getName] -> kind drive]} {
    set twin [$db findMaster sky130_fd_sc_hd__s${kind}_$drive]
    if {$twin eq "NULL"} {
      error "[$master getName] has no scan twin"
    }
    set scan_area [expr {$scan_area + [master_area $twin $dbu] - $area}]
    incr flops
  }
}

# ----------------------------------------------------------------------------
# Core
# ----------------------------------------------------------------------------
# A tap of 1.25 um2 every 27.6 um of row covers 1.66% of the rows
set utilization 0.45
set tap_share   0.0166
set site_width  0.46
set row_height  2.72
set margin_x    [expr {10 * $site_width}]
set margin_y    [expr {2 * $row_height}]

set logic_area [expr {$cell_area + $scan_area}]
set core_area  [expr {($logic_area + $macro_area * (1 - $tap_share)) / ($utilization - $tap_share)}]
set sites [expr {round(sqrt(2.0 * $core_area) / $site_width)}]
set rows  [expr {round(sqrt($core_area / 2.0) / $row_height)}]
set core_width  [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width   [expr {ceil(($core_width + 2 * $margin_x) / $site_width) * $site_width}]
set die_height  [expr {ceil(($core_height + 2 * $margin_y) / $row_height) * $row_height}]

# Figures and settings for config.mk
puts [format "cells           %10.0f um2 (%d flops)" $cell_area $flops]
puts [format "scan twins      %10.0f um2" $scan_area]
puts [format "macros          %10.0f um2" $macro_area]
puts [format "core            %10.0f um2, %d sites x %d rows" [expr {$core_width * $core_height}] $sites $rows]
puts [format "DIE_AREA  = 0 0 %.2f %.2f" $die_width $die_height]
puts [format "CORE_AREA = %.2f %.2f %.2f %.2f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
