source [file dirname [file normalize [info script]]]/setup.tcl
set ::clock_tree_built 1
read_checkpoint $build/5_cts.odb
source $flow_dir/taimen_mbx/obstacles.tcl

set block [ord::get_db_block]

# layers
# The partitions take M1 to M6, so the top crosses them on M7 alone. M8 and M9 carry power only.
# With M7 as its top layer the global router takes M7 over a partition as shut in between blocked
# layers and blocks it as well, and the crossing buses went onto M3 and M5 over the banks
# (top-gr-b). M8 therefore stands in its range with no capacity, and detailed routing keeps to M7.
set_routing_layers -signal M2-M8 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M8 1.0
set_wire_rc -clock -layer M5

# global route
# The router gives M7 over a partition about a third of its tracks, so overflow that is left there
# after its iterations is passed on, and detailed routing decides.
pin_access
global_route -allow_congestion -congestion_iterations 10 -congestion_report_file $build/6_route_congestion.rpt -verbose

estimate_parasitics -global_routing
read_sdc $flow_dir/sdc/$level.sdc
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# A run with SKIP_REPAIR set writes the routed guides as they are, for a first detailed route while
# the repair is judged.
if {[info exists ::env(SKIP_REPAIR)]} {
  write_db $build/6_global_route.odb
  exit
}

# repair on global route parasitics
# Only the repaired cells may move in legalization, so that the lanes' placement beside the switch
# stays as it was timed.
set masters {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
}
# Wires up to 300 um are left whole, so that the buses that cross a bank on M7 get no repeater
# over it, where no row lies. Their slew is mended by sizing the driver.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
repair_design -max_wire_length 300
repair_timing -setup -repair_tns 100 -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin 5 -max_buffer_percent 10

global_route -start_incremental
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "cells moved out of partitions and the notch: [move_out_of_obstacles]"
set legal [expr {![catch {detailed_placement} message]}]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {!$legal} {
  puts "legalization with the unchanged cells locked failed: $message"
  detailed_placement
}
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/6_route_congestion_repair.rpt

estimate_parasitics -global_routing
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -format full_clock_expanded -digits 1
  report_checks -path_delay min -scenes $corner -format full_clock_expanded -digits 1
}
report_checks -path_delay max -group_path_count 20 -format end -digits 1
report_checks -path_delay min -group_path_count 20 -format end -digits 1
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_db $build/6_global_route.odb
