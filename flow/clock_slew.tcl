# Sign-off holds register clock pins to 60 ps of slew at TT. A register placed far from its leaf
# buffer sees the leaf's long wire instead (65.3 ps at TT on the switch's g_input[0].flit_q[85],
# switch-signoff-7). Each register clock pin over the limit at the slow corner, which is never the
# faster one, gets a buffer of its own beside it, fed from its leaf net.
proc buffer_slow_clock_pins {limit} {
  set buffer [lindex [get_lib_cells BUFx4_ASAP7_75t_L] 0]
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    set inst [get_cells -of_objects $pin]
    if {![regexp {^(SDFH|DFF)} [get_property $inst ref_name]]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew <= $limit} {
      continue
    }
    set box [[sta::sta_to_db_inst $inst] getBBox]
    insert_buffer -buffer_cell $buffer -load_pins $pin \
      -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]] \
      -buffer_name clock_slew_buffer_$count -net_name clock_slew_$count
    puts "[get_full_name $pin]: [format %.1f $slew] ps, own clock buffer"
    incr count
  }
  return $count
}
