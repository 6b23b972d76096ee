source [file dirname [file normalize [info script]]]/setup.tcl
source $flow_dir/taimen_mbx/clock.tcl
# The tree is marked as built before the database is read, so that the constraints propagate the
# clocks before the wires are estimated. With ideal clocks the estimate leaves the clock nets
# without wires, and the trunk read 178 ps at bank 1's pin against 594 ps (clocks-s4).
set ::clock_tree_built 1
read_checkpoint $build/5_cts_balance.odb
source $flow_dir/taimen_mbx/obstacles.tcl

set block [ord::get_db_block]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_partition_latency

report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# Slew, and setup by buffering, are left to the global route stage. On placement parasitics the
# wires that cross banks 0 and 1 on M7 to the north edge read over the limit, and the repeaters
# that repair_design put on them could only be moved into the north strip, which had no room for
# 599 of them.

# setup, then hold at both corners
# The HB delay cells are barred with the other fractional drives and are freed for hold repair.
# The repairs share one legalization. Hold buffers stand at the partition pins they feed, inside
# the partition's box, so they are first moved just outside it.
repair_timing -setup -repair_tns 100 -skip_gate_cloning -skip_buffering
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin 10 -max_buffer_percent 40
puts "cells moved out of partitions and the notch: [move_out_of_obstacles]"
detailed_placement
estimate_parasitics -placement

check_placement -verbose

# reports
report_design_area
report_partition_latency
foreach corner {slow fast} {
  report_clock_latency -scenes $corner -digits 1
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

write_db $build/5_cts.odb
