# ============================================================================
# cts_prepare.tcl : clk trunk from south edge to die centre
# ============================================================================
source [file join [file dirname [info script]] padding.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# ----------------------------------------------------------------------------
# clk trunk
# ----------------------------------------------------------------------------
# Build the tree from a buffer in the middle of the die, driven up a trunk
# from the south-edge pin, so that no branch starts at the die edge. Trunk
# repeaters would cost 0.37 ns each at the slow corner, against 13 ps for
# the 880 um of wire they would split.
set trunk_cell  sky130_fd_sc_hd__clkbuf_16
set clock_port  [$block findBTerm clk]
set port_box    [$clock_port getBBox]
set trunk_x     [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set trunk_south [expr {[$port_box yMax] / double($dbu) + 10.0}]
set trunk_north [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]

# Root and centre buffers
set root [insert_buffer -net [[$clock_port getNet] getName] -buffer_cell $trunk_cell \
            -location [list $trunk_x $trunk_south] -buffer_name clk_trunk_root -net_name clk_trunk]
set root_net [[[$block findInst [get_name $root]] findITerm X] getNet]

set centre [insert_buffer -net [$root_net getName] -buffer_cell $trunk_cell \
              -location [list $trunk_x $trunk_north] -buffer_name clk_trunk_centre -net_name clk_tree]
set_dont_touch [list $root $centre]

# Tree root net
global clock_tree_root
set clock_tree_root [[[$block findInst [get_name $centre]] findITerm X] getNet]
puts [format "cts  trunk from %.2f %.2f to %.2f %.2f, tree from net %s" \
  $trunk_x $trunk_south $trunk_x $trunk_north [$clock_tree_root getName]]
