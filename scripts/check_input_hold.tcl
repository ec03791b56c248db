# ============================================================================
# check_input_hold.tcl : input hold at ff under an ideal input edge
# ============================================================================
foreach name {TECH_LEF SC_LEF MACRO_LEFS VIEW_DEF VIEW_LIBS VIEW_SPEF VIEW_SDC} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "FAIL  input hold: $name not given"
    exit 1
  }
}

# Design and fast corner
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_def $::env(VIEW_DEF)
read_spef $::env(VIEW_SPEF)

# ----------------------------------------------------------------------------
# Hand-off SDC of one mode, without driving cells
# ----------------------------------------------------------------------------
set sdc $::env(VIEW_SDC)
set file [open $sdc]
set text [read $file]
close $file
if {[regexp -line {^\s*set_driving_cell} $text]} {
  puts "FAIL  input hold: [file tail $sdc] sets a driving cell"
  exit 1
}
read_sdc $sdc

# Worst hold path from a data input
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk reg_clk rst_n reg_rst_n}} {
    lappend inputs $port
  }
}
set paths [find_timing_paths -path_delay min -from $inputs -group_path_count 1]
if {[llength $paths] == 0} {
  puts "FAIL  input hold: no timed path from an input in [file tail $sdc]"
  exit 1
}
set path  [lindex $paths 0]
set slack [get_property $path slack]
set line  [format "%s worst input hold %+6.3f ns from %s to %s" [file tail $sdc] $slack \
  [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
if {$slack < 0.0} {
  puts "FAIL  $line"
  exit 1
}
puts "PASS  $line"
