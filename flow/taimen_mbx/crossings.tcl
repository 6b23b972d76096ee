# Straight guides for the nets that cross a bank
# The global router gives M7 over a partition about a third of its tracks (see the global route
# stage), so it sends many nets that cross a bank round its free west edge or along the channel
# and band N on M2 to M5. On the west edge of bank 2 such a net changes between M5 in the free
# strip and M7 over the bank's edge with M6 jogs, and where a jog lies on a row of the bank's
# supply pins its end shorts the pin: all 46 shorts of top-route-m were such jogs at x 21.168 um,
# and in the routed database the nets' wires ran 1.6 to 2 times the distance between their pins.
# Detailed routing used less than a third of M7 over the banks. Every two-pin signal net that
# crosses a bank within its width, and whose guides run more than 1.2 times the distance between
# its pins, therefore gets guides that run straight up M7 over the bank. The M7 run stands in the
# column of the pin in the narrower region at its ends (north strip, channel), or the nearest
# column with room beside the M7 supply straps, so that the jog lies in band N or the south strip.

set grid [$block getGCellGrid]
set gcell [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
if {[lindex [$grid getGridX] 0] != 0 || [lindex [$grid getGridY] 0] != 0} {
  error "crossings: the routing grid does not start at the origin"
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "crossings: no pin shape on [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [list $x $y]
}

proc guide_length {net} {
  set length 0
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] ne [[$guide getViaLayer] getName]} {
      continue
    }
    set box [$guide getBox]
    incr length [expr {max([$box dx], [$box dy]) - $::gcell}]
  }
  return $length
}

proc add_guide {net layer via_layer column_low row_low column_high row_high} {
  set tech [ord::get_db_tech]
  set box [odb::new_Rect [expr {$column_low * $::gcell}] [expr {$row_low * $::gcell}] \
    [expr {($column_high + 1) * $::gcell}] [expr {($row_high + 1) * $::gcell}]]
  return [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] $box 0]
}

# banks and their free edges
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mbx_bank"} {
    continue
  }
  set left 0
  set right 0
  foreach box [[$inst getMaster] getObstructions] {
    if {[[$box getTechLayer] getName] eq "M6"} {
      set left [$box xMin]
      set right [expr {[[$inst getMaster] getWidth] - [$box xMax]}]
    }
  }
  lappend banks [list [$inst getBBox] $left $right]
}
set band_bottom [[[$block findInst u_bank2] getBBox] yMax]
set channel_bottom [[[$block findInst u_bank3] getBBox] yMax]

# columns under the M7 supply straps
set strap_columns {}
foreach supply {VDD VSS} {
  foreach swire [[$block findNet $supply] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} {
        continue
      }
      for {set column [expr {([$box xMin] - 100) / $gcell}]} {$column <= ([$box xMax] + 100) / $gcell} {incr column} {
        dict set strap_columns $column 1
      }
    }
  }
}

# detoured crossings
set straight {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] != 0
      || [llength [$net getITerms]] != 2} {
    continue
  }
  lassign [pin_location [lindex [$net getITerms] 0]] x1 y1
  lassign [pin_location [lindex [$net getITerms] 1]] x2 y2
  foreach bank $banks {
    lassign $bank box left right
    if {min($x1, $x2) < [$box xMin] + $left + 1000 || max($x1, $x2) > [$box xMax] - $right - 1000
        || min($y1, $y2) > [$box yMin] + 1000 || max($y1, $y2) < [$box yMax] - 1000} {
      continue
    }
    if {[guide_length $net] > 1.2 * (abs($x1 - $x2) + abs($y1 - $y2))} {
      dict set straight [$net getName] [list $net $box]
    }
    break
  }
}
puts "bank crossings with straight guides: [dict size $straight]"

# bank 0's clock riser
# The riser from band N to bank 0's clock buffer at the north edge ran 313 um (124 um of M6 legs
# to an M7 column at x 387.6 um). Its delay, nearly the same at every corner, left bank 0's clock
# 330 ps ahead of the top's registers at SS and 12 ps at FF, so that the bank's cons_ready inputs
# missed hold at FF with no setup slack at SS to mend it (riser-probe-1). It is routed straight
# up M7 like the signal crossings.
set riser [$block findNet u_bank0_clock_riser_out]
dict set straight [$riser getName] [list $riser [[$block findInst u_bank0] getBBox]]

# the grid cells whose centres lie inside a partition
set partition_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set cells {}
    foreach low [list [$box xMin] [$box yMin]] high [list [$box xMax] [$box yMax]] {
      lappend cells [expr {int(ceil(double($low) / $gcell - 0.5))}] [expr {int(ceil(double($high) / $gcell - 0.5)) - 1}]
    }
    lassign $cells left right bottom top
    lappend partition_cells [list $left $bottom $right $top]
  }
}

proc blocked {column_low row_low column_high row_high} {
  foreach cells $::partition_cells {
    lassign $cells left bottom right top
    if {$column_high >= $left && $column_low <= $right && $row_high >= $bottom && $row_low <= $top} {
      return 1
    }
  }
  return 0
}

# other nets' M7 guides over each bank, by column
# A column holds eight or nine M7 tracks. The new runs fill a column over a bank up to seven nets
# with the guides already there.
set column_use {}
foreach net [$block getNets] {
  if {[dict exists $straight [$net getName]]} {
    continue
  }
  set keys {}
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] ne "M7"} {
      continue
    }
    set guide_box [$guide getBox]
    foreach bank $banks {
      set box [lindex $bank 0]
      if {[$guide_box yMax] <= [$box yMin] || [$guide_box yMin] >= [$box yMax]} {
        continue
      }
      for {set column [expr {[$guide_box xMin] / $gcell}]} {$column < [$guide_box xMax] / $gcell} {incr column} {
        dict set keys [list [$box yMin] $column] 1
      }
    }
  }
  foreach key [dict keys $keys] {
    dict incr column_use $key
  }
}
set jog_turn {}
dict for {name entry} $straight {
  lassign $entry net box
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  # the narrower region lies north of banks 0, 1 and 3 and south of bank 2
  set narrow_north [expr {[$box yMin] >= $band_bottom || [$box yMin] < $channel_bottom}]
  set ends {}
  set narrow {}
  foreach iterm [$net getITerms] {
    lassign [pin_location $iterm] x y
    set end [list [expr {$x / $gcell}] [expr {$y / $gcell}]]
    lappend ends $end
    if {($y > [$box yMax] - 1000) == $narrow_north} {
      set narrow $end
    }
  }
  if {$narrow eq ""} {
    error "crossings: [$net getName] has no end beside its bank"
  }
  set want [lindex $narrow 0]
  set column {}
  for {set step 0} {$step < 80} {incr step} {
    set trial [expr {$want + ($step % 2 ? -($step + 1) / 2 : $step / 2)}]
    set key [list [$box yMin] $trial]
    if {![dict exists $strap_columns $trial] && (![dict exists $column_use $key] || [dict get $column_use $key] < 7)} {
      set column $trial
      break
    }
  }
  if {$column eq ""} {
    error "crossings: no free M7 column near [$net getName]"
  }
  dict incr column_use $key
  # The repeaters at an end stand in a few rows, so the jogs onto the pins' rows would fill M6
  # there. Each jog takes, in turn, one of the nine nearest rows whose jog and whose M5 leg to the
  # pin stay clear of the partitions: a jog below a pin on the switch's north edge ran on M6
  # inside the switch (38 shorts on its obstruction and supply pins, top-route-n).
  set end_rows {}
  foreach end $ends {
    lassign $end pin_column row
    set guide [add_guide $net M1 M2 $pin_column $row $pin_column $row]
    $guide setIsConnectedToTerm 1
    if {$pin_column == $column} {
      foreach {layer via_layer} {M2 M3 M3 M4 M4 M5 M5 M6 M6 M7} {
        add_guide $net $layer $via_layer $pin_column $row $pin_column $row
      }
      lappend end_rows $row
      continue
    }
    set low [expr {min($pin_column, $column)}]
    set high [expr {max($pin_column, $column)}]
    set clear {}
    for {set step 0} {$step < 41 && [llength $clear] < 9} {incr step} {
      set trial [expr {$row + ($step % 2 ? -($step + 1) / 2 : $step / 2)}]
      set leg_low [expr {$trial < $row ? $trial : $row + 1}]
      set leg_high [expr {$trial < $row ? $row - 1 : $trial}]
      if {![blocked $low $trial $high $trial] && ($trial == $row || ![blocked $pin_column $leg_low $pin_column $leg_high])} {
        lappend clear $trial
      }
    }
    if {$clear eq ""} {
      error "crossings: no row clear of the partitions for the jog of [$net getName]"
    }
    dict incr jog_turn [$box yMin]
    set jog_row [lindex $clear [expr {[dict get $jog_turn [$box yMin]] % [llength $clear]}]]
    foreach {layer via_layer} {M2 M3 M3 M4 M4 M5} {
      add_guide $net $layer $via_layer $pin_column $row $pin_column $row
    }
    add_guide $net M5 M5 $pin_column [expr {min($row, $jog_row)}] $pin_column [expr {max($row, $jog_row)}]
    add_guide $net M5 M6 $pin_column $jog_row $pin_column $jog_row
    add_guide $net M6 M6 $low $jog_row $high $jog_row
    add_guide $net M6 M7 $column $jog_row $column $jog_row
    lappend end_rows $jog_row
  }
  add_guide $net M7 M7 $column [tcl::mathfunc::min {*}$end_rows] $column [tcl::mathfunc::max {*}$end_rows]
}
