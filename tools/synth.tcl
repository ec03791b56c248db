# ============================================================================
# synth.tcl : luma_inter synthesis at the slow corner
# ============================================================================

set top        luma_inter
set out_dir    $::env(SYNTH_OUT)
set columns    $::env(FILTER_COLUMNS)
set rtl_files  $::env(SYNTH_RTL)

set_thread_count 4

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Standard cells first, since the first library sets the units
read_liberty $::env(SLOW_LIB)
read_liberty {*}$::env(SRAM_LIBS)
read_lef $::env(TECH_LEF)

# No probe or power-domain cells
set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*}

# Forbid scan flops as muxed flops, since scan insertion after the floorplan
# swaps every flop for its scan twin
set_dont_use {sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
read_rtl -top $top -parameter FILTER_COLUMNS=$columns {*}$rtl_files

# Keep the candidate ranker's border, so that its inputs stay nets of the
# netlist for the stepping B patch
set_keep_hierarchy -in_place candidate_ranker

# Keep register names and merge no constant or equal registers, because
# sign-off's layout against RTL comparison cannot follow merged ones
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Keep instantiated clock gates, even one that is always enabled
set clock_gates {}
foreach cell [get_cells -hierarchical *] {
  set master [get_property $cell liberty_cell]
  if {$master ne "" && [get_name $master] eq "sky130_fd_sc_hd__sdlclkp_4"} {
    lappend clock_gates $cell
  }
}
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# ----------------------------------------------------------------------------
# Synthesis and results
# ----------------------------------------------------------------------------
# Build a later revision like the base, so that its stages can serve as
# hints for the equivalence check of the patched layout
if {[info exists ::env(SYNTH_LIKE)] && $::env(SYNTH_LIKE) ne ""} {
  synthesize -stages $out_dir/stages -like $::env(SYNTH_LIKE)
} else {
  synthesize -stages $out_dir/stages
}
report_choices                  > $out_dir/choices.txt

# Synthesis reports
report_results                  > $out_dir/results.txt
report_cell_usage               > $out_dir/cells.txt
report_design_area              > $out_dir/area.txt
report_checks -path_count 20    > $out_dir/paths.txt
report_estimate -path_count 4   > $out_dir/estimate.txt
report_check_types -violators   > $out_dir/electrical.txt
report_self_check               > $out_dir/self_check.txt

# Flat netlist with path names
write_netlist -flat -paths $out_dir/$top.v

# Run record figures
set buffers 0
set ties    0
set area    0.0
set cells   [get_cells *]
foreach cell $cells {
  set area [expr {$area + [get_property $cell area]}]
  if {[get_property $cell is_buffer]} {
    incr buffers
  } elseif {[string match *__conb_* [get_property $cell ref_name]]} {
    incr ties
  }
}

set summary [open $out_dir/summary.txt w]
puts $summary [format "%-24s %d" filter_columns $columns]
puts $summary [format "%-24s %d" cells [llength $cells]]
puts $summary [format "%-24s %d" buffers $buffers]
puts $summary [format "%-24s %d" ties $ties]
puts $summary [format "%-24s %d" cells_without_buffers [expr {[llength $cells] - $buffers - $ties}]]
puts $summary [format "%-24s %d" registers [llength [all_registers -cells]]]
puts $summary [format "%-24s %.1f" area_um2 $area]
puts $summary [format "%-24s %.3f" worst_slack_ns [worst_slack -max]]
close $summary
