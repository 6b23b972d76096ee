yosys -import

set build $::env(BUILD)
set period $::env(PERIOD)
source [file dirname [info script]]/../platform.tcl

set seq_lib [lindex [cell_libs SS L] end]
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}

foreach file [concat [cell_libs SS L] $macro_libs] {
  read_liberty -lib $file
}

# partitions as black boxes
# The partitions' committed timing views give their port lists, and synthesis reads no other
# source for them: the netlist then depends only on committed files, whatever the state of
# build/. The top is read without the partitions' files, so that slang binds their instances to
# the black boxes.
set partitions {mbx_bank mbx_switch}
set views [string trim $::env(PARTITION_LIBS)]
if {[llength $views] != [llength $partitions]} {
  error "synthesis needs one timing view per partition, got: $views"
}
foreach file $views {
  if {![file exists $file]} {
    error "missing partition view $file"
  }
  read_liberty -lib $file
}

set top_files {}
foreach file $::env(RTL) {
  if {[file rootname [file tail $file]] ni $partitions} {
    lappend top_files $file
  }
}
read_slang --keep-hierarchy --top taimen_mbx {*}$top_files
hierarchy -check -top taimen_mbx

# Each injection lane and the APB block stay modules of their own, so that the placer can find
# their cells and keep the lanes beside the switch and the APB block in the south strip. The
# rest of the top is flattened.
setattr -mod -set keep_hierarchy 1 mbx_lane* mbx_apb*
synth -flatten -top taimen_mbx -noabc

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
foreach file [cell_libs SS L] {
  lappend liberty_args -liberty $file
}
abc -D $period -constr $build/abc.constr {*}$liberty_args {*}$dont_use_args

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

tee -o $build/1_synth.stat stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
