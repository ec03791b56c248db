# ============================================================================
# sram_inputs.tcl : buffers beside the SRAM inputs of long nets
# ============================================================================
# Buffer every SRAM input driven from more than 200 um away beside its pin,
# since the antenna check does not count SRAM inputs as gates and a din pin
# driven from 635 um broke the rule on met4 unseen. This must follow the last
# timing repair, which had again driven a pin from 485 um away.
set block       [ord::get_db_block]
set dbu         [$block getDbUnitsPerMicron]
set far_limit   200.0
set pin_offset  4.0
set input_cell  sky130_fd_sc_hd__buf_2

# Every SRAM input pin
set count 0
foreach cell [get_cells -filter "ref_name =~ sky130_sram_*"] {
  set inst [sta::sta_to_db_inst $cell]
  set box  [$inst getBBox]
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    set iterm [sta::sta_to_db_pin $pin]
    set net   [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match clk* [[$iterm getMTerm] getName]]} {
      continue
    }
    # Far drivers only
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    lassign [$driver getAvgXY] found driver_x driver_y
    if {(abs($pin_x - $driver_x) + abs($pin_y - $driver_y)) / double($dbu) <= $far_limit} {
      continue
    }

    # Outside the nearest macro edge
    set x [expr {$pin_x / double($dbu)}]
    set y [expr {$pin_y / double($dbu)}]
    set edges [list [expr {$pin_y - [$box yMin]}] south [expr {[$box yMax] - $pin_y}] north \
                    [expr {$pin_x - [$box xMin]}] west  [expr {[$box xMax] - $pin_x}] east]
    set edge [lindex [lsort -stride 2 -index 0 -integer $edges] 1]
    switch $edge {
      south { set y [expr {[$box yMin] / double($dbu) - $pin_offset}] }
      north { set y [expr {[$box yMax] / double($dbu) + $pin_offset}] }
      west  { set x [expr {[$box xMin] / double($dbu) - $pin_offset}] }
      east  { set x [expr {[$box xMax] / double($dbu) + $pin_offset}] }
    }

    insert_buffer -load_pins $pin -buffer_cell $input_cell -location [list $x $y] \
      -buffer_name sram_input_$count -net_name sram_input_$count

    # dont_touch, since later repair would take the buffer out
    set_dont_touch [get_cells sram_input_$count]
    set_dont_touch [get_nets sram_input_$count]
    incr count
  }
}
puts "sram inputs: $count buffers beside SRAM pins driven from more than $far_limit um"
