# ============================================================================
# report_setup_units.tcl : setup endpoints by unit and slack band
# ============================================================================
# Required settings
foreach name {TECH_LEF SC_LEF ADDITIONAL_LEFS CORNER_LIBS LAYOUT_DEF TIMING_SDC PARASITICS SLACK_BELOW} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "FAIL  setup inputs: $name not given"
    exit 1
  }
}

# Libraries, design and parasitics
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_def $::env(LAYOUT_DEF)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
if {![file exists $::env(PARASITICS)]} {
  puts "FAIL  setup inputs: no SPEF $::env(PARASITICS)"
  exit 1
}
read_spef $::env(PARASITICS)

puts "design  $::env(LAYOUT_DEF)"
puts "period  [get_property [get_clocks clk] period] ns, endpoints below $::env(SLACK_BELOW) ns"

# Unit of a pin: the first two levels of its instance name
proc unit_of {name} {
  set parts [split [regsub {/[^/]*$} $name ""] .]
  if {[llength $parts] < 2 || ![string match u_* [lindex $parts 1]]} {
    return [lindex $parts 0]
  }
  return [join [lrange $parts 0 1] .]
}

# ----------------------------------------------------------------------------
# Endpoints below the threshold
# ----------------------------------------------------------------------------
set bands {-0.5 -0.2 0.0 0.5 1.0 1.5}
set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
            -slack_max $::env(SLACK_BELOW)]
set units [dict create]
foreach path $ends {
  set endpoint [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  set unit [unit_of $endpoint]
  dict lappend units $unit [list $slack $endpoint [get_full_name [get_property $path startpoint]]]
}
puts "endpoints [llength $ends]"

# Counts by band and the worst path of each unit
set header [format "%-36s %5s" unit count]
foreach band $bands {
  append header [format " %7s" "<$band"]
}
puts "$header    worst  from -> to"
foreach unit [lsort [dict keys $units]] {
  set rows [lsort -real -index 0 [dict get $units $unit]]
  set line [format "%-36s %5d" $unit [llength $rows]]
  foreach band $bands {
    set count 0
    foreach row $rows {
      if {[lindex $row 0] < $band} {
        incr count
      }
    }
    append line [format " %7d" $count]
  }
  lassign [lindex $rows 0] worst endpoint startpoint
  puts [format "%s  %+7.3f  %s -> %s" $line $worst $startpoint $endpoint]
}
if {[llength $ends] == 0} {
  puts "setup report: no endpoint below $::env(SLACK_BELOW) ns"
}
