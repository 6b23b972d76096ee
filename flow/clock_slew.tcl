# Sign-off holds register clock pins to 60 ps of slew at TT. A register placed far from its leaf
# buffer sees the leaf's long wire instead (65.3 ps at TT on the switch's g_input[0].flit_q[85],
# 88 um from its leaf buffer, switch-signoff-7). Each register clock pin over the limit at the slow
# corner, which is never the faster one, moves to the nearest leaf of the same tree, whose latency
# the tree builder balanced with its own. Only where no leaf is nearer does it get a buffer of its
# own beside it, which adds that buffer's delay to its clock.
# The nets whose pins change are listed in ::clock_rewired_nets, since no cell of theirs changes.
proc mend_slow_clock_pins {limit} {
  set ::clock_rewired_nets {}
  set block [ord::get_db_block]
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
    set register [sta::sta_to_db_inst $inst]
    set iterm [$register findITerm CLK]
    lassign [$register getLocation] x y
    set net [$iterm getNet]

    # nearest leaf of the same tree
    set best $net
    set best_distance [distance_to_driver $net $x $y]
    if {[regexp {^clknet_[0-9]+_[0-9]+__leaf_(.+)$} [$net getName] -> root]} {
      foreach candidate [$block getNets] {
        if {![string match "clknet_*__leaf_*" [$candidate getName]]
            || ![string equal -length [string length $root] [string reverse $root] [string reverse [$candidate getName]]]} {
          continue
        }
        set distance [distance_to_driver $candidate $x $y]
        if {$distance < $best_distance} {
          set best $candidate
          set best_distance $distance
        }
      }
    }

    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      lappend ::clock_rewired_nets [$net getName] [$best getName]
      puts "[get_full_name $pin]: [format %.1f $slew] ps, moved from [$net getName] to [$best getName]"
    } else {
      set box [$register getBBox]
      insert_buffer -buffer_cell $buffer -load_pins $pin \
        -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]] \
        -buffer_name clock_slew_buffer_$count -net_name clock_slew_$count
      puts "[get_full_name $pin]: [format %.1f $slew] ps, own clock buffer"
    }
    incr count
  }
  return $count
}

proc distance_to_driver {net x y} {
  lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
  return [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
}
