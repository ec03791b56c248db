# ============================================================================
# report_clock_tree.tcl : skew, insertion delay, port and SRAM clock arrivals
# ============================================================================
# Required settings
foreach name {TECH_LEF SC_LEF ADDITIONAL_LEFS CORNER CORNER_LIBS LAYOUT_DEF TIMING_SDC SETRC_TCL PARASITICS} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "FAIL  clock inputs: $name not given"
    exit 1
  }
}

# Libraries and design
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_def $::env(LAYOUT_DEF)

# SDC with the built tree
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
source $::env(SETRC_TCL)

# Placement estimate or SPEF
if {$::env(PARASITICS) eq "placement"} {
  estimate_parasitics -placement
} elseif {[file exists $::env(PARASITICS)]} {
  read_spef $::env(PARASITICS)
} else {
  puts "FAIL  clock inputs: parasitics '$::env(PARASITICS)' is neither placement nor a SPEF file"
  exit 1
}

# Failure count and helpers
set failures 0
proc fail {message} {
  global failures
  puts "FAIL  $message"
  incr failures
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Latest rising arrival in ns
proc clock_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc pin_clocks {pin} {
  return [lmap clock [get_property $pin clocks] {get_name $clock}]
}

puts "corner  $::env(CORNER)"
puts "design  $::env(LAYOUT_DEF)"

# ----------------------------------------------------------------------------
# Skew and insertion delay by clock
# ----------------------------------------------------------------------------
set arrivals [dict create]
foreach clock {clk reg_clk} {
  # Port drives the tree alone
  set direct {}
  set port_net [[[ord::get_db_block] findBTerm $clock] getNet]
  foreach pin [get_pins -quiet -of_objects [get_nets [$port_net getName]] -filter "direction == input"] {
    set master [get_lib_cells -of_objects [get_cells -of_objects $pin]]
    if {![get_property $master is_buffer] && ![get_property $master is_inverter]} {
      lappend direct [get_full_name $pin]
    }
  }
  if {[llength $direct] > 0} {
    fail "clock $clock has no tree: its port drives [llength $direct] pins such as [lindex $direct 0]"
  }

  # Register clock pins
  set pins {}
  foreach pin [get_pins -hierarchical * -filter "is_register_clock"] {
    if {$clock ni [pin_clocks $pin]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[string match sky130_sram_* [get_property $cell ref_name]]} {
      continue
    }
    lappend pins $pin
  }
  if {[llength $pins] == 0} {
    fail "clock $clock reaches no register"
    continue
  }
  # Arrivals and slews
  set values {}
  set slews {}
  foreach pin $pins {
    set value [clock_arrival $pin]
    dict set arrivals [get_full_name $pin] $value
    lappend values $value
    lappend slews [get_property $pin slew_max]
  }
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts [format "clock   %-8s registers %6d  insertion min %6.3f mean %6.3f max %6.3f  skew %6.3f ns, slew at most %5.3f ns" \
    $clock [llength $pins] $low [mean $values] $high [expr {$high - $low}] [tcl::mathfunc::max {*}$slews]]
  dict set clock_mean $clock [mean $values]
  dict set clock_pins $clock $pins
}

# ----------------------------------------------------------------------------
# Levels of the clk tree
# ----------------------------------------------------------------------------
# Walk the clock nets from the port, counting the cells on the way to each
# register clock pin. Clock gates count as a level.
set block [ord::get_db_block]
set frontier [list [list [[$block findBTerm clk] getNet] 0]]
set sink_levels {}
set gate_levels {}
set tree_cells 0
set single_load 0
while {[llength $frontier] > 0} {
  set next {}
  foreach item $frontier {
    lassign $item net level
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin  [get_pins -quiet "[get_full_name [get_cells [$inst getName]]]/[[$iterm getMTerm] getName]"]
      if {[[$inst getMaster] isBlock] || ($pin ne "" && [get_property $pin is_register_clock])} {
        lappend sink_levels $level
        continue
      }
      incr tree_cells
      if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
        lappend gate_levels [expr {$level + 1}]
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set loads 0
          foreach load [[$output getNet] getITerms] {
            if {[$load isInputSignal]} {
              incr loads
            }
          }
          if {$loads == 1} {
            incr single_load
          }
          lappend next [list [$output getNet] [expr {$level + 1}]]
        }
      }
    }
  }
  set frontier $next
}
if {[llength $sink_levels] == 0} {
  fail "clk tree walk reached no register"
} else {
  puts [format "levels  %-8s sinks %6d  levels %d to %d, mean %5.2f; %d tree cells, %d with a single load; gates at levels %s to %s" \
    clk [llength $sink_levels] [tcl::mathfunc::min {*}$sink_levels] [tcl::mathfunc::max {*}$sink_levels] \
    [mean $sink_levels] $tree_cells $single_load \
    [expr {[llength $gate_levels] ? [tcl::mathfunc::min {*}$gate_levels] : "-"}] \
    [expr {[llength $gate_levels] ? [tcl::mathfunc::max {*}$gate_levels] : "-"}]]
}

# ----------------------------------------------------------------------------
# Registers behind clock gates
# ----------------------------------------------------------------------------
# Gated against ungated registers
set gated [dict create]
foreach gate [get_cells -hierarchical * -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*"] {
  foreach pin [get_fanout -from [get_pins [get_full_name $gate]/GCLK] -flat] {
    set name [get_full_name $pin]
    if {[dict exists $arrivals $name]} {
      dict set gated $name 1
    }
  }
}
if {[dict exists $clock_pins clk] && [dict size $gated] > 0} {
  set inside {}
  set outside {}
  foreach pin [dict get $clock_pins clk] {
    set name [get_full_name $pin]
    if {[dict exists $gated $name]} {
      lappend inside [dict get $arrivals $name]
    } else {
      lappend outside [dict get $arrivals $name]
    }
  }
  puts [format "gated   %-8s registers %6d  mean %6.3f, ungated %6d mean %6.3f, difference %+6.3f ns" \
    clk [llength $inside] [mean $inside] [llength $outside] [mean $outside] [expr {[mean $inside] - [mean $outside]}]]
}

# ----------------------------------------------------------------------------
# Registers on port paths
# ----------------------------------------------------------------------------
# Hold port registers to the tighter of 2% of the period and 300 ps from the
# clock's mean arrival, a project margin inside sign-off's limit
proc clock_pins_of {pins clock} {
  set result {}
  foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    if {[string match sky130_sram_* [get_property $cell ref_name]]} {
      continue
    }
    foreach clock_pin [get_pins -of_objects $cell -filter "is_register_clock"] {
      if {$clock in [pin_clocks $clock_pin]} {
        lappend result [get_full_name $clock_pin]
      }
    }
  }
  return [lsort -unique $result]
}

# Port path endpoints
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk reg_clk rst_n reg_rst_n}} {
    lappend data_inputs $port
  }
}
set input_ends    [get_fanout -from $data_inputs -endpoints_only -flat -trace_arcs enabled]
set output_starts [get_fanin -to [all_outputs] -startpoints_only -flat -trace_arcs enabled]

# Offsets from the mean
foreach clock {clk reg_clk} {
  if {![dict exists $clock_mean $clock]} {
    continue
  }
  set period [get_property [get_clocks $clock] period]
  set limit  [expr {min(0.02 * $period, 0.300)}]
  set names  [lsort -unique [concat [clock_pins_of $input_ends $clock] [clock_pins_of $output_starts $clock]]]
  if {[llength $names] == 0} {
    fail "no port path reaches a register of $clock"
    continue
  }
  set mean_arrival [dict get $clock_mean $clock]
  set offsets {}
  set outside 0
  foreach name $names {
    set offset [expr {[dict get $arrivals $name] - $mean_arrival}]
    lappend offsets $offset
    if {abs($offset) > $limit} {
      incr outside
    }
  }
  set line [format "ports   %-8s registers %6d  from mean %+6.3f to %+6.3f ns, limit %5.3f, outside %d" \
    $clock [llength $names] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $limit $outside]
  if {$outside > 0} {
    fail $line
  } else {
    puts $line
  }
}

# ----------------------------------------------------------------------------
# SRAM clocks against their registers
# ----------------------------------------------------------------------------
# Registers of each SRAM port
foreach cell [get_cells -hierarchical * -filter "ref_name =~ sky130_sram_*"] {
  set name [get_full_name $cell]
  foreach port {0 1} {
    set clock_pin [get_pins $name/clk$port]
    set arrival [clock_arrival $clock_pin]
    set capture [clock_pins_of [get_fanout -from [get_pins $name/dout$port*] -endpoints_only -flat -trace_arcs enabled] clk]
    set inputs  [get_pins -quiet [lmap pin {din addr csb web wmask} {string cat $name/$pin$port*}]]
    set launch  [clock_pins_of [get_fanin -to $inputs -startpoints_only -flat -trace_arcs enabled] clk]
    set registers [expr {[llength $capture] > 0 ? $capture : $launch}]
    set kind      [expr {[llength $capture] > 0 ? "capture" : "launch"}]
    if {[llength $registers] == 0} {
      fail "SRAM $name port $port has no registers on clk"
      continue
    }
    set values [lmap register $registers {dict get $arrivals $register}]
    puts [format "sram    %-44s clk%d %6.3f  %-7s %4d registers %6.3f to %6.3f, mean %6.3f, SRAM %+6.3f ns" \
      $name $port $arrival $kind [llength $registers] [tcl::mathfunc::min {*}$values] \
      [tcl::mathfunc::max {*}$values] [mean $values] [expr {$arrival - [mean $values]}]]
  }
}

# ----------------------------------------------------------------------------
# Hit registers against the lookup loop
# ----------------------------------------------------------------------------
# The hit registers launch the stepping B ranker paths, so their clock is
# held within 0.1 ns of the mean of the lookup loop's other registers
set loop_pins {}
set hit_pins  {}
foreach name [dict keys $arrivals] {
  if {[string match "u_fetch_unit.u_lookup_loop.line_hit*" $name]} {
    lappend hit_pins [dict get $arrivals $name]
  } elseif {[string match "u_fetch_unit.u_lookup_loop.*" $name] && ![string match "*.u_cell/*" $name]} {
    lappend loop_pins [dict get $arrivals $name]
  }
}
if {[llength $hit_pins] == 0 || [llength $loop_pins] == 0} {
  fail "hit registers or lookup loop registers not found"
} else {
  set offset [expr {[mean $hit_pins] - [mean $loop_pins]}]
  set line [format "hit     %-8s registers %6d  mean %6.3f, lookup loop %6d mean %6.3f, offset %+6.3f ns (limit 0.100)" \
    clk [llength $hit_pins] [mean $hit_pins] [llength $loop_pins] [mean $loop_pins] $offset]
  if {abs($offset) > 0.100} {
    fail $line
  } else {
    puts $line
  }
}

# Overall verdict
if {$failures > 0} {
  puts "clock tree report: $failures failed"
  exit 1
}
puts "clock tree report: passed"
