set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/platform.tcl

set level $::env(LEVEL)
set corner $::env(CORNER)
set mode $::env(MODE)
set process [dict get {slow SS fast FF} $corner]
set partitions {u_bank0 mbx_bank u_bank1 mbx_bank u_bank2 mbx_bank u_bank3 mbx_bank u_switch mbx_switch}

# libraries of one corner
foreach flavour {L R SL} {
  foreach file [cell_libs $process $flavour] {
    read_liberty $file
  }
}
foreach file $macro_libs {
  read_liberty $file
}

# netlists: the flat run links every level's own netlist, the top alone takes the partitions' views
if {$level eq "flat"} {
  foreach name {mbx_bank mbx_switch taimen_mbx} {
    read_verilog $::env(NETLIST_$name)
  }
  link_design taimen_mbx
  set top taimen_mbx
} else {
  if {$level eq "taimen_mbx"} {
    foreach name {mbx_bank mbx_switch} {
      read_liberty $::env(VIEWS_$name)/${name}_$corner.lib
    }
  }
  read_verilog $::env(NETLIST_$level)
  link_design $level
  set top $level
}

# A partition that did not link is timed as an empty box and hides its paths.
set failures 0
if {$level eq "flat"} {
  set registers [lmap cell [all_registers -cells] {get_full_name $cell}]
  foreach {instance master} $partitions {
    set cell [get_cells $instance]
    set inside [llength [lsearch -all -glob $registers $instance/*]]
    if {![get_property $cell is_hierarchical] || $inside == 0} {
      puts "FLAT $instance: not linked to a netlist of $master with registers"
      incr failures
    }
  }
}

# Only the top's constraints are read, with the sign-off modes' case analysis. The partitions'
# constraints are not, so the SRAM derate of the bank constraints is repeated here.
# With trees, the port budgets count from the mean clock arrival at the registers, which the
# constraints measure only once the tree is marked as built.
set ::SIGNOFF_MODE $mode
if {$::env(CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc $flow_dir/sdc/$top.sdc
if {$level ne "mbx_bank"} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
}

# parasitics, each partition copy under its own path
set extracted 0
if {$::env(SPEF_$top) ne ""} {
  read_spef $::env(SPEF_$top)
  set extracted 1
}
if {$level eq "flat"} {
  foreach {instance master} $partitions {
    if {$::env(SPEF_$master) ne ""} {
      read_spef -path $instance $::env(SPEF_$master)
      if {!$extracted} {
        # The top's clock tree would then be timed without its wires against the partitions'
        # extracted trees, which misreads every arrival difference across a boundary.
        puts "FLAT $instance: parasitics while the top has none"
        incr failures
      }
    } elseif {$extracted} {
      puts "FLAT $instance: no parasitics while the top has them"
      incr failures
    }
  }
}
# Clocks stay ideal until the trees are built, since an unbuffered clock net under estimated
# wires gives latencies of hundreds of nanoseconds.
set propagated [expr {$::env(CLOCKS) eq "propagated"}]
if {$propagated} {
  set_propagated_clock [all_clocks]
}
set parasitics [expr {$extracted ? "parasitics read" : "no parasitics"}]
append parasitics [expr {$propagated ? ", propagated clocks" : ", ideal clocks"}]

# the clock report reads the same design and stops here, unless the design is not complete
if {[info exists ::load_only]} {
  if {$failures} {
    puts "FLAT $failures faults in the design that was read"
    exit 1
  }
  return
}

# the worst of the path ends that a search returns, one for each path group
proc worst_of {path_ends} {
  set worst ""
  foreach path_end $path_ends {
    if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} {
      set worst $path_end
    }
  }
  return $worst
}

proc slack_of {path_ends} {
  set worst [worst_of $path_ends]
  if {$worst eq ""} {
    return "none"
  }
  return [format "%.1f" [get_property $worst slack]]
}

proc describe {path_ends} {
  set worst [worst_of $path_ends]
  if {$worst eq ""} {
    return ""
  }
  return "[get_full_name [get_property $worst startpoint]] -> [get_full_name [get_property $worst endpoint]]"
}

# worst slack of the whole run
set setup [slack_of [find_timing_paths -path_delay max -group_path_count 1]]
set hold [slack_of [find_timing_paths -path_delay min -group_path_count 1]]
puts "FLAT $level $corner $mode: setup $setup ps, hold $hold ps ($parasitics)"
if {$level eq "flat"} {
  foreach {check slack} [list setup $setup hold $hold] {
    if {$slack eq "none" || $slack < 0} {
      puts "FLAT $check slack $slack ps"
      incr failures
    }
  }
}

if {$level eq "flat"} {
  # endpoints inside each partition copy and in the top's own logic
  set data_pins [lmap pin [all_registers -data_pins] {get_full_name $pin}]
  foreach {instance master} [concat $partitions {top taimen_mbx}] {
    if {$instance eq "top"} {
      set pins [get_pins [lsearch -all -inline -not -regexp $data_pins {^u_(bank[0-3]|switch)/}]]
      set pins [concat $pins [all_outputs]]
    } else {
      set pins [get_pins [lsearch -all -inline -glob $data_pins $instance/*]]
    }
    if {[llength $pins] == 0} {
      puts "FLAT inside $instance ($master): no endpoints"
      continue
    }
    set setup [slack_of [find_timing_paths -to $pins -path_delay max -group_path_count 1]]
    set hold [slack_of [find_timing_paths -to $pins -path_delay min -group_path_count 1]]
    puts "FLAT inside $instance ($master): setup $setup ps, hold $hold ps"
  }

  # paths that cross a partition boundary, into and out of each copy
  foreach {instance master} $partitions {
    set inputs [get_pins -filter "direction == input" $instance/*]
    set outputs [get_pins -filter "direction == output" $instance/*]
    foreach {direction pins} [list into $inputs out_of $outputs] {
      foreach {check delay} {setup max hold min} {
        set path_ends [find_timing_paths -through $pins -path_delay $delay -group_path_count 1]
        puts "FLAT crossing [string map {_ " "} $direction] $instance $check [slack_of $path_ends] ps: [describe $path_ends]"
      }
    }
  }
}

if {$failures} {
  puts "FLAT TIMING FAIL $level $corner $mode: $failures"
  exit 1
}
puts "FLAT TIMING [expr {$level eq "flat" ? "PASS" : "DONE"}] $level $corner $mode"
