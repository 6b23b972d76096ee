set level $::env(LEVEL)
set odb $::env(ODB)
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/platform.tcl
read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
  read_lef $file
}
if {$level eq "taimen_mbx"} {
  foreach partition {mbx_bank mbx_switch} {
    read_lef build/$partition/views/$partition.lef
  }
}
read_db $odb

set block [ord::get_db_block]
set failures 0

# listed misses
# A row "floorplan-check:LEVEL:ITEM reason" of signoff/pending lists a known miss. It is still printed,
# as MISS, and leaves the verdict open rather than failed.
set listed {}
set listed_misses 0
if {[file exists signoff/pending]} {
  set file [open signoff/pending]
  foreach line [split [read $file] \n] {
    if {[regexp "^floorplan-check:$level:(\\S+)\\s+(.*)$" $line -> item reason]} {
      dict set listed $item $reason
    }
  }
  close $file
}

proc fail {message {item ""}} {
  if {$item ne "" && [dict exists $::listed $item]} {
    puts "MISS $message, listed: [dict get $::listed $item]"
    incr ::listed_misses
    return
  }
  puts "FAIL $message"
  incr ::failures
}

proc pass {message} {
  puts "ok   $message"
}

proc um {value} {
  return [expr {$value / 1000.0}]
}

# targets
set targets [dict create \
  mbx_bank {utilization 52 chains 2 top_layer M6 pin_sides {north} macro_orient R0} \
  mbx_switch {utilization 50 chains 2 top_layer M6 pin_sides {north west east}} \
  taimen_mbx {utilization {} chains 8 top_layer M7}]
set target [dict get $targets $level]

# outline
set die [$block getDieArea]
set box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# The outline's points come back as a vector object, not a Tcl list, and the last repeats the first.
set outline {}
set points [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  lappend outline [list [$point getX] [$point getY]]
}
if {[llength $outline] > 1 && [lindex $outline 0] eq [lindex $outline end]} {
  set outline [lrange $outline 0 end-1]
}

# utilization of cells and macros over the core
# Filler and decap cells only take up the space that is left after routing, so they are not counted.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The top's rows are cut around the partitions, so their area is the core that is left to the
# top's own cells. The partitions stay out of both sides of the top's figure.
if {$level eq "taimen_mbx"} {
  set core_area 0.0
  foreach row [$block getRows] {
    set area [$row getBBox]
    set core_area [expr {$core_area + [um [$area dx]] * [um [$area dy]]}]
  }
  set macro_area 0.0
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set planned [dict get $target utilization]
if {$planned ne ""} {
  # The core is sized from the synthesized netlist at the target. Scan, spares, taps and
  # repair may add at most 10 points before routing.
  if {$utilization < $planned - 2.0 || $utilization > $planned + 10.0} {
    fail [format "utilization %.1f%% is outside %d%% -2/+10 points" $utilization $planned] utilization
  } else {
    pass [format "utilization %.1f%% (target %d%%)" $utilization $planned]
  }
} else {
  pass [format "utilization %.1f%% (no target at this level)" $utilization]
}

# macros: orientation, overlap, and the channel on each SRAM's pin side
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro [$inst getName] is not fixed ([$inst getPlacementStatus])"
  }
}
if {[dict exists $target macro_orient]} {
  set wanted [dict get $target macro_orient]
  set before $::failures
  foreach inst $macros {
    if {[$inst getOrient] ne $wanted} {
      fail "macro [$inst getName] is [$inst getOrient], not $wanted"
    }
  }
  set sorted [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros]
  set previous [$core xMin]
  foreach inst $sorted {
    set channel [um [expr {[[$inst getBBox] xMin] - $previous}]]
    if {$channel < 6.9} {
      fail [format "channel west of %s is %.2f um, under 6.9" [$inst getName] $channel]
    }
    set previous [[$inst getBBox] xMax]
  }
  if {$::failures == $before} {
    pass "[llength $macros] macros $wanted with pin channels of at least 6.9 um"
  }
}
if {$level eq "taimen_mbx"} {
  set orients {u_bank0 R0 u_bank1 R0 u_bank2 R0 u_bank3 MX u_switch R0}
  foreach {name wanted} $orients {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail "partition $name missing"
    } elseif {[$inst getOrient] ne $wanted} {
      fail "partition $name is [$inst getOrient], not $wanted"
    }
  }
  set bank2 [[$block findInst u_bank2] getBBox]
  set bank3 [[$block findInst u_bank3] getBBox]
  set channel [um [expr {[$bank2 yMin] - [$bank3 yMax]}]]
  if {$channel < 0 || $channel > 12.0} {
    fail [format "channel between banks 2 and 3 is %.2f um, not 0 to 12" $channel]
  } else {
    pass [format "channel between banks 2 and 3 is %.2f um" $channel]
  }
  set bank0 [[$block findInst u_bank0] getBBox]
  set bank1 [[$block findInst u_bank1] getBBox]
  set channel [um [expr {[$bank0 xMin] - [$bank1 xMax]}]]
  if {$channel < 0 || $channel > 12.0} {
    fail [format "channel between banks 1 and 0 is %.2f um, not 0 to 12" $channel]
  } else {
    pass [format "channel between banks 1 and 0 is %.2f um" $channel]
  }
}

# no standard cell on a macro
set overlaps 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore] || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set cell [$inst getBBox]
  foreach macro $macros {
    set area [$macro getBBox]
    if {[$cell xMin] < [$area xMax] && [$cell xMax] > [$area xMin] && [$cell yMin] < [$area yMax] && [$cell yMax] > [$area yMin]} {
      incr overlaps
    }
  }
}
if {$overlaps} {
  fail "$overlaps standard cells overlap a macro"
} else {
  pass "no standard cell overlaps a macro"
}

# pin sides, every edge that a shape touches, so that a pin in a corner counts on both
proc sides_of {shape box} {
  lassign $box x0 y0 x1 y1
  set sides {}
  if {[$shape yMax] >= $y1} {
    lappend sides north
  }
  if {[$shape yMin] <= $y0} {
    lappend sides south
  }
  if {[$shape xMin] <= $x0} {
    lappend sides west
  }
  if {[$shape xMax] >= $x1} {
    lappend sides east
  }
  if {[llength $sides] == 0} {
    lappend sides inner
  }
  return $sides
}

set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad}
set top_index [lsearch $layer_order [dict get $target top_layer]]
set wrong_side 0
set wrong_layer 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {[llength [$bterm getBPins]] == 0} {
    fail "pin $name is not placed"
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[lsearch $layer_order [[$shape getTechLayer] getName]] > $top_index} {
        incr wrong_layer
      }
    }
  }
  if {$level eq "taimen_mbx"} {
    if {[regexp {^(inj|cons)_[a-z]+\[([0-9]+)\]$} $name -> group bit]} {
      set width [dict get {inj_valid 1 inj_ready 1 inj_last 1 inj_data 128 inj_receiver 4 inj_slot 7 inj_word 3 inj_credit 4
        cons_valid 1 cons_ready 1 cons_last 1 cons_data 128 cons_sender 4 cons_slot 7 cons_word 3} [lindex [split $name {[}] 0]]
      set owner [expr {$bit / $width}]
      set allowed [expr {$owner < 8 ? "north" : "west"}]
    } else {
      set allowed south
    }
  } else {
    set allowed [dict get $target pin_sides]
  }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      foreach side [sides_of $shape $box] {
        if {$side ni $allowed} {
          incr wrong_side
          if {$wrong_side <= 5} {
            puts [format "     pin %s on %s at %.3f %.3f %.3f %.3f um, allowed %s" $name $side \
              [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]] $allowed]
          }
        }
      }
    }
  }
}
if {$wrong_side} {
  fail "$wrong_side pins on a side the plan does not give them"
} else {
  pass "every signal pin on its planned side"
}
if {$wrong_layer} {
  fail "$wrong_layer pin shapes above [dict get $target top_layer]"
} else {
  pass "pins on [dict get $target top_layer] or below"
}

# no signal pin on the notch edges, which are the outline's edges off the bounding box
if {$level eq "taimen_mbx"} {
  if {[llength $outline] != 6} {
    fail "die outline has [llength $outline] corners, not the six of an L"
  } else {
    pass "die outline is an L with six corners"
  }
  set notch_edges {}
  foreach corner $outline next_corner [concat [lrange $outline 1 end] [lrange $outline 0 0]] {
    lassign $corner xa ya
    lassign $next_corner xb yb
    set on_west_or_east [expr {$xa == $xb && ($xa == [$die xMin] || $xa == [$die xMax])}]
    set on_south_or_north [expr {$ya == $yb && ($ya == [$die yMin] || $ya == [$die yMax])}]
    if {!$on_west_or_east && !$on_south_or_north} {
      lappend notch_edges [list [expr {min($xa, $xb)}] [expr {min($ya, $yb)}] [expr {max($xa, $xb)}] [expr {max($ya, $yb)}]]
    }
  }
  set notch_pins 0
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pin [$bterm getBPins] {
      foreach shape [$pin getBoxes] {
        foreach edge $notch_edges {
          lassign $edge x0 y0 x1 y1
          if {[$shape xMax] >= $x0 && [$shape xMin] <= $x1 && [$shape yMax] >= $y0 && [$shape yMin] <= $y1} {
            incr notch_pins
            break
          }
        }
      }
    }
  }
  if {[llength $outline] == 6 && [llength $notch_edges] != 2} {
    fail "die outline has [llength $notch_edges] edges off its bounding box, not the two of a notch"
  } elseif {$notch_pins} {
    fail "$notch_pins pin shapes on the notch edges"
  } else {
    pass "no pin on the notch edges"
  }
}

# power: no supply shape above the level's supply layer
set supply_top [expr {$level eq "taimen_mbx" ? "M9" : "M6"}]
set supply_index [lsearch $layer_order $supply_top]
set high 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer ne "NULL" && [lsearch $layer_order [$layer getName]] > $supply_index} {
        incr high
      }
    }
  }
}
if {$high} {
  fail "$high supply shapes above $supply_top"
} else {
  pass "supply grid on $supply_top or below"
}

# the next element of a chain after a net: through buffers and inverters only, the scan input of a
# flop, a partition's scan input, or the chain's scan output port
proc next_hop {net out_name} {
  set frontier [list $net]
  set seen {}
  while {[llength $frontier]} {
    set current [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getName] eq $out_name} {
        return [list out {} {}]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [string match SDFH* [$master getName]]} {
        return [list flop $inst {}]
      }
      if {[$master isBlock] && [regexp {^scan_in\[([0-9]+)\]$} $pin -> segment]} {
        return [list partition $inst $segment]
      }
      if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend frontier [$output getNet]
          }
        }
      }
    }
  }
  return [list end {} {}]
}

# scan chains, traced from each scan_in through SI and QN to its scan_out
set chains [dict get $target chains]
set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    dict set scan_flops [$inst getName] 0
  } elseif {[string match DFF* $master]} {
    lappend plain_flops [$inst getName]
  }
}
foreach name $plain_flops {
  if {![string match *u_sync* $name] && ![string match *reset_sync* $name]} {
    fail "flop $name is not a scan flop"
  }
}
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    fail "scan_in\[$chain\] missing"
    continue
  }
  set net [$port getNet]
  set length 0
  set reached_out 0
  while {1} {
    lassign [next_hop $net "scan_out\[$chain\]"] kind next detail
    if {$kind eq "out"} {
      set reached_out 1
      break
    } elseif {$kind eq "flop"} {
      if {[dict get $scan_flops [$next getName]]} {
        fail "flop [$next getName] sits in two chains"
        break
      }
      dict set scan_flops [$next getName] 1
      incr length
      set net [[$next findITerm QN] getNet]
    } elseif {$kind eq "partition"} {
      # a partition's own chain, whose length its own check recorded
      set partition [[$next getMaster] getName]
      set recorded build/$partition/scan_chains.txt
      if {![file exists $recorded]} {
        fail "no chain lengths recorded for $partition"
        break
      }
      set file [open $recorded]
      set partition_lengths [read $file]
      close $file
      incr length [lindex $partition_lengths $detail]
      set net [[$next findITerm "scan_out\[$detail\]"] getNet]
    } else {
      break
    }
    if {$net eq "NULL"} {
      break
    }
  }
  if {!$reached_out} {
    fail "chain $chain does not reach scan_out\[$chain\] after $length flops"
  }
  lappend lengths $length
}
set unchained 0
dict for {name used} $scan_flops {
  if {!$used} {
    incr unchained
  }
}
if {$unchained} {
  fail "$unchained scan flops are in no chain"
}
if {[llength $lengths] == $chains && $chains > 0} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  if {$longest == 0 || ($longest - $shortest) > 0.10 * $longest} {
    fail "chain lengths $lengths are not balanced within 10%"
  } else {
    pass "$chains chains of $lengths flops, balanced within 10%"
  }
}

file mkdir build/$level
set file [open build/$level/scan_chains.txt w]
puts $file $lengths
close $file

if {$failures} {
  puts "FLOORPLAN CHECK FAIL $level: $failures"
  exit 1
}
if {$listed_misses} {
  puts "FLOORPLAN CHECK OPEN $level: $listed_misses listed in signoff/pending"
  exit 0
}
puts "FLOORPLAN CHECK PASS $level"
