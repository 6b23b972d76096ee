source [file dirname [info script]]/common.tcl
set ::clock_tree_built 1

# The stage runs in two rounds. The first repairs the routed database and routes the nets of the
# changed cells again, and the second swaps thresholds on that result, which needs no routing.
set round [expr {[info exists ::env(ROUND)] ? $::env(ROUND) : 1}]
set input [dict get {1 6_route 2 6_eco_route} $round]
read_checkpoint $build/$input.odb

set block [ord::get_db_block]

# parasitics
# Extraction drops the router's patches from the database that it runs on, so the input of each
# round is extracted in a session of its own, which writes only the SPEF.
if {[info exists ::env(EXTRACT)]} {
  define_process_corner -ext_model_index 0 typical
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/$input.spef
  exit
}
read_spef -corner slow $build/$input.spef
read_spef -corner fast $build/$input.spef

# The port delays count from the mean clock arrival, which moves once the wires are extracted.
read_sdc $flow_dir/sdc/$level.sdc

proc report_state {} {
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# before
report_checks -path_delay max -group_path_count 20 -format end -digits 1
report_checks -path_delay min -group_path_count 20 -format end -digits 1
report_state

# layers as in the routing stage
# The global router follows every cell change from here on, so that the changed nets get new guides.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
set_wire_rc -clock -layer M5
global_route -start_incremental

set masters {}
set locations {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set locations [$inst getName] [$inst getLocation]
}

proc footprint {master} {
  regsub {_ASAP7_75t_\w+$} $master {} footprint
  return $footprint
}

# clock pins
# Only the first round routes, so the far registers change leaves there.
source $flow_dir/clock_slew.tcl
if {$round == 1} {
  puts "slow clock pins mended: [mend_slow_clock_pins 60]"
}

# threshold swaps after routing
# A swap between LVT and SLVT keeps the cell's layout apart from the implant layer, so the wires
# and their extracted parasitics stay exact, and the margin covers only the difference from the
# sign-off extraction.
if {$round == 2} {
  repair_timing -setup -setup_margin 2 -sequence vt_swap -skip_last_gasp \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap
  set swapped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $masters $name] || [footprint [dict get $masters $name]] ne [footprint $master]} {
      error "$name changed from [dict get $masters $name] to $master, which needs routing"
    }
    if {[dict get $masters $name] ne $master} {
      incr swapped
    }
  }
  puts "threshold swapped $swapped"
  report_checks -path_delay max -group_path_count 20 -format end -digits 1
  report_checks -path_delay min -group_path_count 20 -format end -digits 1
  report_state
  write_db $build/6_eco.odb
  exit
}

# setup
# Only sizing and threshold swaps, so that every net keeps its extracted parasitics. A new buffer
# or a pin swap would leave nets that the SPEF does not describe. The 5 ps margin covers the
# rerouting of the nets around resized cells. Registers take threshold swaps only, since a resized
# register moves its clock pin, and a clock leaf net routed again put up to 11 ps on the launch
# clock of the switch's output registers.
repair_timing -setup -setup_margin 5 -sequence vt_swap -skip_last_gasp \
  -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap
set registers [all_registers]
set_dont_touch $registers
repair_timing -setup -setup_margin 5 \
  -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap
unset_dont_touch $registers

# slew
# Each net over 95% of the slew limit gets a stronger driver of the same function. A register is
# resized only over the limit itself, since its clock net is then routed again. A port delay cell
# that drives a long wire becomes a BUFx2 again, and the same delay cell moves to the far end, in
# front of each load, so that the input keeps its hold delay.
proc drive {master} {
  regexp {x(p?[0-9]+)f?_ASAP7} $master -> strength
  return [string map {p 0.} $strength]
}

set liberty_slew_limit [sta::max_slew_check_limit]
set slew_limit [expr {0.95 * $liberty_slew_limit}]
set_max_transition $slew_limit [current_design]
report_check_types -max_slew -violators > $build/6_eco_slew.rpt
set report [open $build/6_eco_slew.rpt]
set slow_nets {}
foreach line [split [read $report] \n] {
  if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
    set net [get_nets -of_objects [get_pins $name]]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] == 1} {
      dict set slow_nets [get_full_name $net] $driver
    }
  }
}
close $report

set register_names [lmap register [all_registers] {get_full_name $register}]
set port_buffer [lindex [get_lib_cells BUFx2_ASAP7_75t_L] 0]
set delay_cells 0
dict for {net driver} $slow_nets {
  set inst [get_cells -of_objects $driver]
  set master [get_property $inst ref_name]
  if {[string match HB* $master]} {
    set loads [get_pins -of_objects [get_nets $net] -filter "direction == input"]
    replace_cell $inst $port_buffer
    foreach load $loads {
      set box [[sta::sta_to_db_inst [get_cells -of_objects $load]] getBBox]
      insert_buffer -buffer_cell [lindex [get_lib_cells $master] 0] -load_pins $load \
        -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]] \
        -buffer_name eco_delay_$delay_cells -net_name eco_delay_$delay_cells
      incr delay_cells
    }
    puts "$net: [get_full_name $inst] $master to BUFx2, $master in front of [llength $loads] loads"
    continue
  }

  set slew 0
  foreach pin [get_pins -of_objects [get_nets $net]] {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  if {[get_full_name $inst] in $register_names && $slew <= $liberty_slew_limit} {
    puts "$net: register [get_full_name $inst] kept, [format %.1f $slew] ps"
    continue
  }
  if {![regexp {^(.*)x(p?[0-9]+)f?_ASAP7_75t_(\w+)$} $master -> base strength flavour]} {
    puts "$net: [get_full_name $inst] $master has no stronger drive"
    continue
  }
  set stronger {}
  foreach name [lsort -unique [lmap cell [get_lib_cells ${base}x*_ASAP7_75t_$flavour] {get_name $cell}]] {
    if {![get_property [lindex [get_lib_cells $name] 0] dont_use] && [drive $name] > [drive $master]} {
      lappend stronger [list [drive $name] $name]
    }
  }
  foreach candidate [lsort -real -index 0 $stronger] {
    replace_cell $inst [lindex [get_lib_cells [lindex $candidate 1]] 0]
    set slew 0
    foreach pin [get_pins -of_objects [get_nets $net]] {
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    if {$slew < $slew_limit} {
      break
    }
  }
  puts "$net: [get_full_name $inst] $master to [get_property $inst ref_name], [format %.1f $slew] ps"
}
set_max_transition $liberty_slew_limit [current_design]

# hold
# The HB delay cells are freed for hold repair alone, as in the stages before.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin 0 -max_buffer_percent 1

# after, with the new nets unextracted
report_checks -path_delay max -group_path_count 20 -format end -digits 1
report_checks -path_delay min -group_path_count 20 -format end -digits 1
report_state

# legalization
# Cells whose footprint is unchanged stay locked, threshold swaps included, so that only new and
# resized cells move.

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [footprint [dict get $masters $name]] eq [footprint [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# changes
# A threshold swap keeps the cell's layout apart from the implant, so its wires stay. The nets of
# new, resized and moved cells lose their wires and are routed again.
set resized 0
set swapped 0
set added 0
set moved 0
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $masters $name]} {
    incr added
  } elseif {[footprint [dict get $masters $name]] ne [footprint $master]} {
    incr resized
  } elseif {[dict get $masters $name] ne $master} {
    incr swapped
  }
  if {[dict exists $locations $name] && [dict get $locations $name] ne [$inst getLocation]} {
    incr moved
  }
  if {![dict exists $masters $name] || [footprint [dict get $masters $name]] ne [footprint $master]
      || [dict get $locations $name] ne [$inst getLocation]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
foreach name $::clock_rewired_nets {
  dict set touched $name [$block findNet $name]
}
puts "cells added $added, resized $resized, threshold swapped $swapped, moved $moved"
puts "nets routed again: [dict size $touched]"

dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# route
# A detailed routing pass covers the whole block however few nets are open, so it runs only when
# some are.
global_route -end_incremental -congestion_report_file $build/6_eco_congestion.rpt
if {[dict size $touched]} {
  detailed_route \
    -output_drc $build/6_eco_drc.rpt \
    -drc_report_iter_step 10 \
    -verbose 1
}
check_antennas -report_file $build/6_eco_antenna.rpt

# results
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

set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
      && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
set violations 0
if {[file exists $build/6_eco_drc.rpt]} {
  set report [open $build/6_eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
puts "unrouted nets: $unrouted"
puts "routing violations: $violations"

if {$unrouted || $violations} {
  write_db $build/6_eco_failed.odb
  error "$unrouted unrouted nets and $violations routing violations, listed in $build/6_eco_drc.rpt"
}
write_db $build/6_eco_route.odb
