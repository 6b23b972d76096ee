source [file dirname [file normalize [info script]]]/setup.tcl

read_physical_libraries
read_partition_abstracts
read_verilog $build/1_synth.v
link_design taimen_mbx
apply_settings

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set row_height 0.27

proc microns {value} {
  return [expr {$value / 1000.0}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# partition sizes from their abstracts
set bank [[$block findInst u_bank0] getMaster]
set bank_width [microns [$bank getWidth]]
set bank_height [microns [$bank getHeight]]
set switch [[$block findInst u_switch] getMaster]
set switch_width [microns [$switch getWidth]]
set switch_height [microns [$switch getHeight]]

# Partition corners sit on a grid common to the vertical (M3, M5, M7) and the horizontal
# (M4, M6) track pitches, so that their pins land on the top's tracks.
set x_grid 0.576
set y_grid 0.192

# port bits of each core, by port group
proc core_bits {prefix core} {
  set widths {}
  foreach bterm [$::block getBTerms] {
    if {[regexp "^(${prefix}_\[a-z\]+)\\\[" [$bterm getName] -> base]} {
      dict incr widths $base
    }
  }
  set names {}
  dict for {base width} $widths {
    set per_core [expr {$width / 16}]
    for {set bit [expr {$core * $per_core}]} {$bit < ($core + 1) * $per_core} {incr bit} {
      lappend names "$base\[$bit\]"
    }
  }
  return $names
}

proc bit_count {prefix cores} {
  set count 0
  foreach core $cores {
    incr count [llength [core_bits $prefix $core]]
  }
  return $count
}

# routing capacity
# A strip is sized so that the wires crossing it take half of the tracks of its direction. The
# rest is left to the power straps, the repeaters' pin access, the clock and the scan wiring.
set usage 0.5
set vertical_tracks 0.0
foreach layer {M3 M5 M7} {
  set vertical_tracks [expr {$vertical_tracks + 1000.0 / [[$tech findLayer $layer] getPitch]}]
}
set horizontal_tracks 0.0
foreach layer {M4 M6} {
  set horizontal_tracks [expr {$horizontal_tracks + 1000.0 / [[$tech findLayer $layer] getPitch]}]
}

# strips
# The west strip carries the injection ports of cores 12 to 15 north past banks 3 and 2.
# Band N carries all ports of cores 8 to 11 and the injection ports of cores 12 to 15 east
# from the west edge. The south strip carries the consume ports of cores 12 to 15 from the
# south-facing pins of bank 3 to the west edge. The north strip holds the port buffers of
# cores 0 to 7 and a row of taps.
set west_wires [bit_count inj {12 13 14 15}]
set band_wires [expr {[bit_count inj {8 9 10 11 12 13 14 15}] + [bit_count cons {8 9 10 11}]}]
set south_wires [bit_count cons {12 13 14 15}]
set west_strip [snap_up [expr {$west_wires / ($usage * $vertical_tracks)}] $x_grid]
# The rows above the switch carry the lanes' wires to its north pins and the store buses of banks
# 0 and 1 along its width, about 1,850 wires at its west end (top-gr-c). A 50 um strip gives them
# 60% of its M2, M4 and M6 tracks.
set switch_strip 50.0
set band_height [snap_up [expr {max($band_wires / ($usage * $horizontal_tracks), $switch_height + $switch_strip)}] $row_height]
set south_strip [snap_up [expr {$south_wires / ($usage * $horizontal_tracks)}] $row_height]
set north_strip 6.0
set channel 5.4

# outline
set bank_west $west_strip
set bank_east [snap_up [expr {$bank_west + $bank_width}] $x_grid]
set bank3_y $south_strip
set bank2_y [snap_up [expr {$bank3_y + $bank_height + $channel}] $row_height]
set band_y [expr {$bank2_y + $bank_height}]
set north_y [snap_up [expr {$band_y + $band_height}] $row_height]
set width [snap_up [expr {$bank_east + $bank_width}] 0.054]
set height [snap_up [expr {$north_y + $bank_height + $north_strip}] $row_height]
set notch_x [expr {$bank_west + $bank_width}]
set notch_y $band_y
set outline [list 0 0 $notch_x 0 $notch_x $notch_y $width $notch_y $width $height 0 $height]

# The rows keep four row heights off the die edge, so that the outermost rails lie inside it.
set margin [expr {4 * $row_height}]
set core [list $margin $margin [expr {$notch_x - $margin}] $margin \
  [expr {$notch_x - $margin}] [expr {$notch_y + $margin}] [expr {$width - $margin}] [expr {$notch_y + $margin}] \
  [expr {$width - $margin}] [expr {$height - $margin}] $margin [expr {$height - $margin}]]

puts [format "strips: west %.3f (%d wires), band N %.2f (%d wires), south %.2f (%d wires), north %.2f um" \
  $west_strip $west_wires $band_height $band_wires $south_strip $south_wires $north_strip]
puts [format "outline %.3f x %.3f um, notch %.3f x %.3f um, %.1f%% of the bounding box" \
  $width $height [expr {$width - $notch_x}] $notch_y \
  [expr {100.0 * ($width - $notch_x) * $notch_y / ($width * $height)}]]

initialize_floorplan -site asap7sc7p5t -die_area $outline -core_area $core
source $platform/openRoad/make_tracks.tcl

# partitions
# Banks 0 and 1 face north under the north strip, bank 2 faces north into band N, and bank 3
# is mirrored to face south into the south strip. The switch stands on the inner corner.
place_inst -name u_bank1 -location [list $bank_west $north_y] -orientation R0 -status FIRM
place_inst -name u_bank0 -location [list $bank_east $north_y] -orientation R0 -status FIRM
place_inst -name u_bank2 -location [list $bank_west $bank2_y] -orientation R0 -status FIRM
place_inst -name u_bank3 -location [list $bank_west $bank3_y] -orientation MX -status FIRM
set switch_x [snap_up $notch_x $x_grid]
set switch_y [snap_up $band_y $y_grid]
set switch_east [expr {$width - $switch_x - $switch_width}]
puts [format "switch %.3f x %.3f um, band N above it %.2f um, east of it %.3f um" $switch_width $switch_height \
  [expr {$north_y - $switch_y - $switch_height}] $switch_east]
if {$switch_east < 0 || $switch_y + $switch_height > $north_y} {
  error "the switch does not fit into band N"
}
place_inst -name u_switch -location [list $switch_x $switch_y] -orientation R0 -status FIRM

# pins
# Each core's ports stand in one slice of an edge, in the order of the cores' consume pins on
# the bank that serves them, so that the consume buses do not cross. On the north edge every
# consume pin stands on M5 right above its bank pin and the injection pins take the free M5
# tracks between them. North and south pins stay off M7, which carries the power straps to
# the die edge. West pins share M4 and M6 where a slice is short.
set pin_length 0.192

# first track of each pin layer, from the track grids
set track_offsets {}
foreach layer {M4 M5 M6} {
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  dict set track_offsets $layer [lindex [expr {$layer in {M4 M6} ? [$grid getGridY] : [$grid getGridX]}] 0]
}

proc track {layer position} {
  set pitch [[$::tech findLayer $layer] getPitch]
  return [expr {round(($position * 1000 - [dict get $::track_offsets $layer]) / double($pitch))}]
}

proc track_position {layer index} {
  set pitch [[$::tech findLayer $layer] getPitch]
  return [expr {([dict get $::track_offsets $layer] + $index * $pitch) / 1000.0}]
}

# pins at the given positions along an edge, each on the next free track of its layer
set used_tracks {}
proc place_edge_pins {edge layer names positions} {
  set width [expr {[[$::tech findLayer $layer] getWidth] / 1000.0}]
  foreach name $names position $positions {
    set index [track $layer $position]
    while {[dict exists $::used_tracks $edge $layer $index]} {
      incr index
    }
    dict set ::used_tracks $edge $layer $index 1
    set along [track_position $layer $index]
    switch $edge {
      top {
        set location [list $along [expr {$::height - $::pin_length / 2}]]
        set size [list $width $::pin_length]
      }
      bottom {
        set location [list $along [expr {$::pin_length / 2}]]
        set size [list $width $::pin_length]
      }
      left {
        set location [list [expr {$::pin_length / 2}] $along]
        set size [list $::pin_length $width]
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -placed_status
  }
}

# pins spread evenly over a span, on one layer or alternating between two
proc spread_pins {edge layers names low high} {
  set count [llength $names]
  set spacing [expr {($high - $low) / $count}]
  set layers [expr {$spacing >= 2 * [[$::tech findLayer [lindex $layers 0]] getPitch] / 1000.0 ? [lrange $layers 0 0] : $layers}]
  set groups [llength $layers]
  for {set group 0} {$group < $groups} {incr group} {
    set subset {}
    set positions {}
    for {set i $group} {$i < $count} {incr i $groups} {
      lappend subset [lindex $names $i]
      lappend positions [expr {$low + ($i + 0.5) * $spacing}]
    }
    place_edge_pins $edge [lindex $layers $group] $subset $positions
  }
}

# consume bits of one core, ordered by the x of the bank pins they connect to
proc consume_pins {bank_name core} {
  set inst [$::block findInst $bank_name]
  set keyed {}
  foreach name [core_bits cons $core] {
    set net [[$::block findBTerm $name] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst} {
        lassign [$iterm getAvgXY] found x y
        lappend keyed [list [expr {$x / 1000.0}] $name]
      }
    }
  }
  return [lsort -real -index 0 $keyed]
}

# local cores of a bank from west to east
proc consume_order {bank_name first_core} {
  set keyed {}
  for {set local 0} {$local < 4} {incr local} {
    set pins [consume_pins $bank_name [expr {$first_core + $local}]]
    set sum 0.0
    foreach pin $pins {
      set sum [expr {$sum + [lindex $pin 0]}]
    }
    lappend keyed [list [expr {$sum / [llength $pins]}] $local]
  }
  return [lmap entry [lsort -real -index 0 $keyed] {lindex $entry 1}]
}

# cores 0 to 7 on the north edge above their banks
foreach {bank_name first_core} {u_bank0 0 u_bank1 4} {
  set bank_x [microns [lindex [[$block findInst $bank_name] getLocation] 0]]
  set slice [expr {$bank_width / 4}]
  set index 0
  foreach local [consume_order $bank_name $first_core] {
    set core [expr {$first_core + $local}]
    set pins [consume_pins $bank_name $core]
    place_edge_pins top M5 [lmap pin $pins {lindex $pin 1}] [lmap pin $pins {lindex $pin 0}]
    set low [expr {$bank_x + $index * $slice}]
    spread_pins top M5 [core_bits inj $core] $low [expr {$low + $slice}]
    incr index
  }
}

# cores 8 to 11 on the west edge beside band N, the westmost consume pins lowest
set slice [expr {($north_y - $band_y) / 4}]
set index 0
foreach local [consume_order u_bank2 8] {
  set core [expr {8 + $local}]
  set low [expr {$band_y + $index * $slice}]
  set middle [expr {$low + $slice / 2}]
  set pins [consume_pins u_bank2 $core]
  spread_pins left {M4 M6} [lmap pin $pins {lindex $pin 1}] $low $middle
  spread_pins left {M4 M6} [core_bits inj $core] $middle [expr {$low + $slice}]
  incr index
}

# cores 12 to 15: consume ports beside the south strip, the westmost bank pins highest, and
# injection ports beside bank 3 in the same order
# The consume span starts four rows above the die's south edge, so that no pin touches the
# southwest corner.
set consume_low $margin
set consume_slice [expr {($south_strip - $consume_low) / 4}]
set injection_slice [expr {$bank_height / 4}]
set index 0
foreach local [lreverse [consume_order u_bank3 12]] {
  set core [expr {12 + $local}]
  set pins [consume_pins u_bank3 $core]
  set low [expr {$consume_low + $index * $consume_slice}]
  spread_pins left {M4 M6} [lreverse [lmap pin $pins {lindex $pin 1}]] $low [expr {$low + $consume_slice}]
  set low [expr {$south_strip + $index * $injection_slice}]
  spread_pins left {M4 M6} [core_bits inj $core] $low [expr {$low + $injection_slice}]
  incr index
}

# APB, clocks, resets and scan in the middle of the south edge, west of the notch
set south_names {}
foreach pattern {scan_in* scan_en scan_mode rst_n clk pclk presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_prdata* apb_pready apb_pslverr scan_out*} {
  set south_names [concat $south_names [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]]
}
set south_span [expr {[llength $south_names] * 0.96}]
set south_low [expr {($notch_x - $south_span) / 2}]
spread_pins bottom M5 $south_names $south_low [expr {$south_low + $south_span}]

# well taps and end caps as the platform places them
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 \
  -halo_width_y 2

write_db $build/2_floorplan.odb
