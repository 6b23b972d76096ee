source [file dirname [file normalize [info script]]]/setup.tcl
source $flow_dir/spares.tcl
source $flow_dir/taimen_mbx/scan.tcl
read_checkpoint $build/3_pdn.odb

set block [ord::get_db_block]

# Global placement leaves the ports out, so the lanes gather in band N round the switch pins
# they connect to and the grant from the switch's in_ready to each lane's counters stays short.
# The port wires are buffered afterwards.
global_placement -density 0.60 -skip_io

source $flow_dir/taimen_mbx/obstacles.tcl

# Lane cells outside band N
# The global placer left part of lane 0, whose switch pins stand at the inner corner, behind the
# banks in the west and south strips, which put 3.6 ns of wire into its flit path. Every lane
# cell that is left outside band N is moved to the median position of its lane's cells inside it.
set band_bottom [[[$block findInst u_bank2] getBBox] yMax]
set band_top [[[$block findInst u_bank1] getBBox] yMin]
set lane_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^gen_lane\\?\[([0-9]+)} [$inst getName] -> lane]} {
    dict lappend lane_cells $lane $inst
  }
}
set stray 0
dict for {lane cells} $lane_cells {
  set xs {}
  set ys {}
  foreach inst $cells {
    lassign [$inst getLocation] x y
    if {$y > $band_bottom && $y < $band_top} {
      lappend xs $x
      lappend ys $y
    }
  }
  set middle [expr {[llength $xs] / 2}]
  set median [list [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]]
  foreach inst $cells {
    lassign [$inst getLocation] x y
    if {$y <= $band_bottom || $y >= $band_top} {
      $inst setLocation {*}$median
      incr stray
    }
  }
}
puts "lane cells moved into band N: $stray"

# Lanes 12 to 15 serve the cores beside bank 3, so their port wires run down the west strip and
# have far less slack than their grant path from the switch. Each of them is moved west as a whole,
# its centre halfway between the west strip and the switch, which shares the slack between the two.
set west_middle [expr {([[[$block findInst u_bank2] getBBox] xMin] + [[[$block findInst u_switch] getBBox] xMin]) / 2}]
foreach lane {12 13 14 15} {
  set cells [dict get $lane_cells $lane]
  set sum 0.0
  foreach inst $cells {
    set sum [expr {$sum + [lindex [$inst getLocation] 0]}]
  }
  set shift [expr {int($west_middle - $sum / [llength $cells])}]
  foreach inst $cells {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $shift}] $y
  }
  puts "lane $lane moved west by [expr {-$shift / 1000.0}] um"
}

# The APB block then moves as a whole into the south strip, centred on its pins.
proc centroid {pattern} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  return [list [expr {$sum_x / $count / 1000.0}] [expr {$sum_y / $count / 1000.0}]]
}

set pins_x 0.0
set pins 0
foreach bterm [$block getBTerms] {
  if {[string match apb_* [$bterm getName]]} {
    set pins_x [expr {$pins_x + [lindex [$bterm getFirstPinLocation] 1]}]
    incr pins
  }
}
set core [$block getCoreArea]
set target_x [expr {$pins_x / $pins}]
set target_y [expr {([$core yMin] + [[[$block findInst u_bank3] getBBox] yMin]) / 2}]
lassign [centroid u_apb/*] apb_x apb_y
set shift_x [expr {int($target_x - $apb_x * 1000)}]
set shift_y [expr {int($target_y - $apb_y * 1000)}]
foreach inst [$block getInsts] {
  if {[string match u_apb/* [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $shift_x}] [expr {$y + $shift_y}]
  }
}

# The APB clock mux and the APB reset synchronizer stand beside the APB block, between the clock
# pins and its registers. The tree builder copies the mux for any group of its sinks that stands
# apart, and the placer put the synchronizer in band N.
foreach inst [$block getInsts] {
  if {[string match u_apb_clock_mux.* [$inst getName]] || [string match u_sync_apb_reset.* [$inst getName]]} {
    $inst setLocation [expr {int($target_x)}] [expr {int($target_y)}]
  }
}

# spare clusters for the ECOs beside the APB block and the sticky error registers
set spares 0
incr spares [add_spare_cluster spare_apb {*}[centroid u_apb/*]]
incr spares [add_spare_cluster spare_error {*}[centroid u_error.*]]
puts "spare cells: $spares"

# The APB cluster's flops serve the APB status register, so they take the APB clock. On clk they
# stretched the core tree from band N down to the south strip.
set apb_clock [[[$block findInst u_apb_clock_mux.u_mux] findITerm Y] getNet]
foreach inst [$block getInsts] {
  if {[string match spare_apb_SDFH* [$inst getName]]} {
    set pin [$inst findITerm CLK]
    $pin disconnect
    $pin connect $apb_clock
  }
}

puts "scan flops: [swap_scan_flops]"
puts "scan chain lengths: [stitch_top_chains 8]"

# The constraints are read again to reach the SI pins of the new scan flops.
read_sdc $flow_dir/sdc/taimen_mbx.sdc

buffer_ports -buffer_cell BUFx2_ASAP7_75t_L

# The buses that cross a partition on M7 get no repeater here. One could only stand beside the
# partition, and the repeaters of such nets had filled the 6 um north strip and pushed the port
# buffers of cores 0 to 7 up to 97 um from their pins (2,275 nets there ran over 20 um along the
# strip, and the top's global route overflowed). Their drivers are sized at global route, where
# the wires are timed on M7.
set crossing [crossing_nets]
foreach net $crossing {
  $net setDoNotTouch true
}
puts "nets across a partition held from repair: [llength $crossing]"

estimate_parasitics -placement
repair_design

puts "cells moved out of partitions and the notch: [move_out_of_obstacles]"
detailed_placement
estimate_parasitics -placement

# A moved buffer leaves a long wire behind it, which a second round of repair splits again. Its
# buffers crowd the south strip beside the consume pins of cores 12 to 15, beyond the detailed
# placer's default reach of 27 um, so its limit is raised to 2,000 um across and 200 um up and
# down.
puts "slew violations before the second round: [sta::max_slew_violation_count]"
repair_design
puts "cells moved out of partitions and the notch: [move_out_of_obstacles]"
detailed_placement -max_displacement {2000 200}
estimate_parasitics -placement
puts "slew violations after repair: [sta::max_slew_violation_count]"

# repair_timing stops on a dont_touch net rather than pass it (ODB-0372), so the nets are released
# first, and setup is repaired by sizing alone.
foreach net $crossing {
  $net setDoNotTouch false
}
repair_timing -setup -skip_buffering -skip_gate_cloning

puts "cells moved out of partitions and the notch: [move_out_of_obstacles]"
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# every endpoint must be constrained once the scan chains are stitched
check_setup -verbose -unconstrained_endpoints > $build/4_place.unconstrained
if {[file size $build/4_place.unconstrained]} {
  error "unconstrained endpoints, listed in $build/4_place.unconstrained"
}

# reports
report_design_area
set std_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} {
    continue
  }
  incr std_cells
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt_cells
  }
}
puts [format "standard cells %d, SLVT %d (%.1f%%)" $std_cells $slvt_cells [expr {100.0 * $slvt_cells / $std_cells}]]
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew input_pins} -digits 1

# worst endpoint of each kind of path, and the grant paths from the switch into the lanes
set clock_pins [all_registers -clock_pins]
set data_pins [all_registers -data_pins]
report_checks -path_delay max -from [all_inputs] -to [all_outputs] -format end -digits 1
report_checks -path_delay max -from [all_inputs] -to $data_pins -format end -digits 1
report_checks -path_delay max -from $clock_pins -to [all_outputs] -format end -digits 1
report_checks -path_delay max -from $clock_pins -to $data_pins -format end -digits 1
report_checks -path_delay max -through [get_pins u_switch/in_ready*] -format full -fields {fanout cap} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build/4_place.odb
save_image -web -width 400 -display_option {net_power false} -display_option {net_ground false} $build/4_place.png
