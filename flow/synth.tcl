yosys -import

set level $::env(LEVEL)
set build $::env(BUILD)
source [file dirname [info script]]/platform.tcl

set libs [cell_libs SS L]
set seq_lib [lindex $libs end]
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}

# cells and macros as black boxes, so the clock gate and SRAM wrappers find theirs
foreach file [concat $libs $macro_libs] {
  read_liberty -lib $file
}

read_slang --top $level {*}$::env(RTL)
hierarchy -check -top $level

# Arrays are mapped to flip-flops before synth, so that every flop is named after its array element.
# Synth's memory passes widen state_q and the credit sums into a few long words and fold the lookup
# address registers into the read ports, and the rtl check can pair none of the flops they leave.
yosys proc
flatten
memory_collect
memory_map

synth -flatten -top $level -noabc

# name each register cell after the register it holds
yosys rename -wire
opt_clean -purge

dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.898"
close $constraints

set liberty_args {}
foreach file $libs {
  lappend liberty_args -liberty $file
}
set period $::env(PERIOD)
abc -D $period -constr $build/abc.constr {*}$liberty_args {*}$dont_use_args

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

set stat_args $liberty_args
foreach file $macro_libs {
  lappend stat_args -liberty $file
}
tee -o $build/1_synth.stat stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
