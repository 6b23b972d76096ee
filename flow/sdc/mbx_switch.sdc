set signoff [expr {[info exists ::env(SIGNOFF_MODE)] || [info exists ::SIGNOFF_MODE]}]
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
} else {
  set mode func
}

# clk
set period [dict get {func 1176 shift 10000} $mode]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# boundary
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Each port delay is everything outside the partition in the plan's partition port budgets: the
# period less the switch's own share (lanes 600, grant 500, registered inputs 260, registered
# outputs 200, decoded credits 250 ps), which leaves the other side, the top's wires, the spare,
# the setup uncertainty and the arrival difference at the boundary.
set budget [dict get {
  func {lanes 576 grant 676 inputs 916 outputs 976 credits 926}
  shift {lanes 4000 grant 4000 inputs 4000 outputs 4000 credits 4000}
} $mode]
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set lanes [get_ports {in_valid[*] in_flit[*]}]
set inputs [get_ports {rst_n bank_credit_* scan_in[*]}]
set outputs [get_ports {bank_valid[*] bank_flit[*] scan_out[*]}]
set credits [get_ports {credit_valid[*] credit_count[*]}]
set_input_delay {*}$outside -max [dict get $budget lanes] $lanes
set_input_delay {*}$outside -min 0 $lanes
set_input_delay {*}$outside -max [dict get $budget inputs] $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max [dict get $budget grant] [get_ports {in_ready[*]}]
set_output_delay {*}$outside -max [dict get $budget outputs] $outputs
set_output_delay {*}$outside -max [dict get $budget credits] $credits
set_output_delay {*}$outside -min 0 [all_outputs]

# scan
# scan_en is static in both modes, and sign-off holds it at the mode's value by case analysis. The
# flow leaves it free, so that the shift paths through the scan multiplexers get hold repair.
if {$signoff} {
  set_input_delay {*}$outside -max [dict get $budget inputs] [get_ports scan_en]
  set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]
} else {
  # In the flow its setup is timed over five periods (5.9 ns), near the 6 ns that the shift mode
  # leaves it, since at 1.176 ns repair builds a fast tree to every scan flop for a static signal.
  set_input_delay {*}$outside -max 0 [get_ports scan_en]
  set_multicycle_path -setup 5 -from [get_ports scan_en]
  set_multicycle_path -hold 4 -from [get_ports scan_en]
}
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# scan_out is read only while the chains shift, and in func mode it follows a functional flop.
if {$mode eq "func"} {
  set_false_path -to [get_ports {scan_out[*]}]
}
