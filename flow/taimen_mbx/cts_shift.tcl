source [file dirname [file normalize [info script]]]/setup.tcl
set ::clock_tree_built 1
read_checkpoint $build/5_cts_repair.odb
source $flow_dir/taimen_mbx/obstacles.tcl

set block [ord::get_db_block]
set_wire_rc -clock -layer M5
set_wire_rc -signal -layers {M4 M5 M6 M7}
estimate_parasitics -placement

# hold in shift mode
# In shift mode the APB registers take clk through the clock mux, and the APB inputs are timed
# from the mean arrival of clk. The functional repair sees them on pclk only, and sign-off read
# -92.9 ps of hold from apb_pwdata[0] (top-signoff-5). This session repairs hold with the shift
# constraints, where every path has ten core periods of setup, so delay cells go only where
# shift hold needs them.
# Sign-off holds scan_en at 1 in this mode, which leaves the SE pins untimed. Left free, as in the
# functional repair, scan_en took hold buffers near the APB block that only lengthened its path
# into the pclk registers in the flow's own functional timing (-171.3 ps at global route).
set_case_analysis 1 [get_ports scan_en]
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay min -group_path_count 20 -format end -digits 1

unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin 10 -max_buffer_percent 2
puts "cells moved out of partitions and the notch: [move_out_of_obstacles]"
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay min -group_path_count 20 -format end -digits 1
report_design_area

write_db $build/5_cts.odb
