source [file dirname [file normalize [info script]]]/setup.tcl
set ::clock_tree_built 1
read_checkpoint $build/6_route.odb

set block [ord::get_db_block]

# parasitics
# Extraction drops the router's patches from the database that it runs on, so the routed
# database is extracted in a session of its own, which writes only the SPEF.
if {[info exists ::env(EXTRACT)]} {
  define_process_corner -ext_model_index 0 typical
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/6_route_repair_input.spef
  exit
}
# swaps on the routed database
if {[info exists ::env(APPLY)]} {
  set swaps [open $build/6_route_repair_swaps.txt]
  set count 0
  foreach line [split [string trim [read $swaps]] \n] {
    lassign $line name master
    [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
    incr count
  }
  close $swaps
  puts "threshold swaps: $count"
  set std_cells 0
  set slvt_cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|DECAP|FILLER)} [$master getName]]} {
      continue
    }
    incr std_cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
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
  if {$unrouted} {
    error "route repair: $unrouted nets without wires after the swaps"
  }

  # the route's markers are those of the routing stage
  file copy -force $build/6_route_drc.rpt $build/6_route_repair_drc.rpt
  write_db $build/6_route_repair.odb
  exit
}

read_spef -corner slow $build/6_route_repair_input.spef
read_spef -corner fast $build/6_route_repair_input.spef
set_thread_count 10

proc report_state {} {
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  puts "setup endpoints over: [sta::endpoint_violation_count max], hold endpoints over: [sta::endpoint_violation_count min]"
}
report_state

# threshold swaps
# A swap between LVT and SLVT changes only the cell's implant layer: the cells' abstracts are the
# same in every pin and obstruction, so every wire stays as routed. On the extraction of
# top-final-i, 1,208 swaps took setup from -524.3 to -467.4 ps and left hold as it was
# (swap-probe-1). The resizer's swaps take the wires of their nets out of the database (1,671
# nets on that database), so this session writes only the list of swaps, and a session of its
# own makes them on the routed database.
set_routing_layers -signal M2-M8 -clock M4-M7
global_route -start_incremental
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
repair_timing -setup -setup_margin 5 -sequence vt_swap -skip_last_gasp \
  -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap
report_state
set swaps [open $build/6_route_repair_swaps.txt w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict get $masters [$inst getName]] ne $master} {
    puts $swaps [list [$inst getName] $master]
  }
}
close $swaps
