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

# slew and capacitance
# The top's signal wires are estimated on M4 to M7 (16 ohm/um each way against the platform's
# mean of 32), where the global router puts them: the buses that cross a partition run on M7, the
# only layer open over it, and the long runs in band N on M4 to M6. At the platform's mean, a
# 200 um crossing read over the slew limit, and its repeaters, which can only stand beside the
# bank, had filled the north strip (599 of them had no room). Wires of up to 300 um are left
# whole, so that a crossing gets no repeater over the bank, and a repeater that still lands over
# a partition goes to band N rather than to the north strip. The repair on global route
# parasitics did not finish one pass over the 46,228 nets in 110 minutes (top-gr-f), since every
# change reroutes the congested grid.
set_wire_rc -signal -layers {M4 M5 M6 M7}
estimate_parasitics -placement
puts "slew violations before repair: [sta::max_slew_violation_count]"
repair_design -max_wire_length 300
puts "cells moved out of partitions and the notch: [move_out_of_obstacles 1]"
detailed_placement -max_displacement {2000 200}
estimate_parasitics -placement
puts "slew violations after repair: [sta::max_slew_violation_count]"

# setup, then hold at both corners
# The HB delay cells are barred with the other fractional drives and are freed for hold repair.
# The repairs share one legalization. Hold buffers stand at the partition pins they feed, inside
# the partition's box, so they are first moved just outside it.
repair_timing -setup -repair_tns 100 -skip_gate_cloning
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

write_db $build/5_cts_repair.odb
