# ============================================================================
# check_scan_enable.tcl : scan_en transition to the scan pins in shift mode
# ============================================================================
foreach name {TECH_LEF SC_LEF MACRO_LEFS CORNER_LIBS LAYOUT_DEF LAYOUT_SPEF SHIFT_SDC CHECK_OUT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "FAIL  scan_en: $name not given"
    exit 1
  }
}
foreach file [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEFS) $::env(CORNER_LIBS) \
                $::env(LAYOUT_DEF) $::env(LAYOUT_SPEF) $::env(SHIFT_SDC)] {
  if {![file readable $file]} {
    puts "FAIL  scan_en: $file not found"
    exit 1
  }
}

set failures 0
proc fail {message} {
  global failures
  puts "FAIL  scan_en: $message"
  incr failures
}

# ----------------------------------------------------------------------------
# Shift constraints with scan_en free
# ----------------------------------------------------------------------------
# The shift mode holds scan_en high, so the line is dropped to time its
# transition under the mode's 50 ns period and 25 ns input budget
set file [open $::env(SHIFT_SDC)]
set text [read $file]
close $file
set held {^set_case_analysis 1 \[get_ports scan_en\]$}
if {[regsub -all -line $held $text {} text] != 1} {
  puts "FAIL  scan_en: [file tail $::env(SHIFT_SDC)] does not hold scan_en at 1 exactly once"
  exit 1
}
if {[regexp -line {^\s*set_case_analysis.*scan_en} $text]} {
  puts "FAIL  scan_en: [file tail $::env(SHIFT_SDC)] holds scan_en elsewhere"
  exit 1
}
file mkdir $::env(CHECK_OUT)
set free_sdc [file join $::env(CHECK_OUT) shift_scan_en_free.sdc]
set file [open $free_sdc w]
puts -nonewline $file $text
close $file

# ----------------------------------------------------------------------------
# Routed layout at the slow corner
# ----------------------------------------------------------------------------
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_def $::env(LAYOUT_DEF)
read_spef $::env(LAYOUT_SPEF)

set ::clock_tree_built 1
read_sdc $free_sdc

# ----------------------------------------------------------------------------
# Scan enable pins
# ----------------------------------------------------------------------------
set flops [get_cells -quiet -filter "ref_name =~ sky130_fd_sc_hd__sdf* || ref_name =~ sky130_fd_sc_hd__sedf*"]
set gates [get_cells -quiet -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*"]
set flop_pins [get_pins -quiet -of_objects $flops -filter "lib_pin_name == SCE"]
set gate_pins [get_pins -quiet -of_objects $gates -filter "lib_pin_name == SCE"]
set all_pins  [get_pins -quiet */SCE]

if {[llength $flops] == 0 || [llength $gates] == 0} {
  fail "[llength $flops] scan flops and [llength $gates] clock gates in the netlist"
}
if {[llength $flop_pins] != [llength $flops] || [llength $gate_pins] != [llength $gates]} {
  fail "[llength $flop_pins] SCE pins on [llength $flops] scan flops, [llength $gate_pins] on [llength $gates] clock gates"
}
if {[llength $all_pins] != [llength $flop_pins] + [llength $gate_pins]} {
  fail "[llength $all_pins] SCE pins in the netlist, [expr {[llength $flop_pins] + [llength $gate_pins]}] on scan flops and clock gates"
}

# Latest arrival and worst setup slack of each pin, rise and fall
set paths [find_timing_paths -from [get_ports scan_en] -to $all_pins -path_delay max \
             -endpoint_path_count 2 -group_path_count [expr {2 * [llength $all_pins] + 1}]]
set reached [dict create]
set endpoints [dict create]
set drivers [dict create scan_en 1]
foreach path $paths {
  set points  [get_property $path points]
  set pin     [get_full_name [get_property $path endpoint]]
  dict set endpoints $pin [get_property $path endpoint]
  set arrival [get_property [lindex $points end] arrival]
  set slack   [get_property $path slack]
  if {[dict exists $reached $pin]} {
    lassign [dict get $reached $pin] latest worst
    set arrival [expr {max($arrival, $latest)}]
    set slack   [expr {min($slack, $worst)}]
  }
  dict set reached $pin [list $arrival $slack]
  foreach point $points {
    set point_pin [get_property $point pin]
    if {[get_property $point_pin direction] eq "output"} {
      dict set drivers [get_full_name $point_pin] 1
    }
  }
}
set start_arrival [expr {[llength $paths] ? [get_property [lindex [get_property [lindex $paths 0] points] 0] arrival] : 0.0}]

# ----------------------------------------------------------------------------
# Parasitics of the scan_en nets
# ----------------------------------------------------------------------------
with_output_to_variable report_text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found \d+ unannotated drivers} $report_text]} {
  puts "FAIL  scan_en: no parasitic annotation report"
  exit 1
}
set missing_rc {}
foreach line [split $report_text "\n"] {
  set name [string map {\\ ""} [string trim $line]]
  if {[dict exists $drivers $name]} {
    lappend missing_rc $name
  }
}
if {[llength $missing_rc] > 0} {
  fail "[llength $missing_rc] of [dict size $drivers] scan_en drivers lack parasitics, such as [join [lrange $missing_rc 0 2] ", "]"
}

# ----------------------------------------------------------------------------
# Pins left out and per-pin table
# ----------------------------------------------------------------------------
set table [open [file join $::env(CHECK_OUT) scan_enable_pins.txt] w]
puts $table [format "%-64s %-28s %9s %9s" pin cell arrival slack]
set rows {}
foreach {kind pins} [list "scan flop" $flop_pins "clock gate" $gate_pins] {
  set left_out {}
  foreach pin $pins {
    set name [get_full_name $pin]
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {![dict exists $reached $name]} {
      lappend left_out $name
      lappend rows [list $name $cell - -1e9]
      continue
    }
    lassign [dict get $reached $name] arrival slack
    lappend rows [list $name $cell [format %.3f $arrival] $slack]
  }
  dict set counts $kind [expr {[llength $pins] - [llength $left_out]}]
  if {[llength $left_out] > 0} {
    fail "scan_en reaches [dict get $counts $kind] of [llength $pins] $kind SCE pins, not [join [lrange $left_out 0 4] ", "]"
  }
}
foreach row [lsort -real -index 3 $rows] {
  lassign $row name cell arrival slack
  if {$arrival ne "-"} {
    set slack [format %+.3f $slack]
  } else {
    set slack -
  }
  puts $table [format "%-64s %-28s %9s %9s" $name $cell $arrival $slack]
}
close $table

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {[dict size $reached] == 0} {
  puts "FAIL  scan_en: no timed path from scan_en to an SCE pin"
  exit 1
}
set latest [lindex [lsort -real -decreasing -index 1 [lmap {pin figures} $reached {list $pin [lindex $figures 0]}]] 0]
set worst  [lindex [lsort -real -index 1 [lmap {pin figures} $reached {list $pin [lindex $figures 1]}]] 0]

report_checks -from [get_ports scan_en] -to [dict get $endpoints [lindex $worst 0]] -path_delay max -fields {slew cap fanout} -digits 3

puts [format "clk period            %8.3f ns" [get_property [get_clocks clk] period]]
puts [format "scan_en at its port   %8.3f ns" $start_arrival]
puts [format "latest arrival        %8.3f ns  %s" [lindex $latest 1] [lindex $latest 0]]
puts [format "worst setup slack     %+8.3f ns  %s" [lindex $worst 1] [lindex $worst 0]]
if {[lindex $worst 1] < 0.0} {
  fail "setup slack [format %+.3f [lindex $worst 1]] ns at [lindex $worst 0]"
}

set verdict [expr {$failures == 0 ? "PASS" : "FAIL"}]
puts [format "%s  scan_en: %d scan flop and %d clock gate SCE pins, worst slack %+.3f ns, latest arrival %.3f ns" \
        $verdict [dict get $counts "scan flop"] [dict get $counts "clock gate"] [lindex $worst 1] [lindex $latest 1]]
exit [expr {$failures > 0}]
