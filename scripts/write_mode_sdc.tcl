# ============================================================================
# write_mode_sdc.tcl : standalone SDC of one mode and corner
# ============================================================================
# Libraries, design and parasitics
foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
if {[info exists ::env(VIEW_NETLIST)]} {
  read_verilog $::env(VIEW_NETLIST)
  link_design luma_inter
} else {
  read_def $::env(VIEW_DEF)
}
read_spef $::env(VIEW_SPEF)

# ----------------------------------------------------------------------------
# Constraints as sign-off reads them
# ----------------------------------------------------------------------------
# Markers around the SDC messages
set ::clock_tree_built 1
puts "SDC READ START $::env(VIEW_SDC)"
read_sdc $::env(VIEW_SDC)
puts "SDC READ END"

# Slacks for the read-back comparison
report_worst_slack -max -digits 4 > $::env(VIEW_SLACK)
report_worst_slack -min -digits 4 >> $::env(VIEW_SLACK)

# ----------------------------------------------------------------------------
# Resolved copy
# ----------------------------------------------------------------------------
set sdc_file $::env(VIEW_SDC_OUT)
write_sdc -no_timestamp $sdc_file

# Name the macro derates' cells under any library, as the mode's SDC does,
# because a top level loads the macros' Liberty under its own names
set stream [open $sdc_file]
set text [read $stream]
close $stream
regsub -all {get_lib_cells \{[^/\}]+/} $text "get_lib_cells \{*/" text
set stream [open $sdc_file w]
puts -nonewline $stream $text
close $stream
