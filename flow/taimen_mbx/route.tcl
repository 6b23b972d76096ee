source [file dirname [file normalize [info script]]]/setup.tcl
set ::clock_tree_built 1
read_checkpoint $build/6_global_route.odb

set block [ord::get_db_block]
source $flow_dir/taimen_mbx/crossings.tcl
set_thread_count 10
set_routing_layers -signal M2-M7 -clock M4-M7

# detailed route
# The passes run in this one session. Passes that start again from a routed database stopped on
# pins without an access point next to the wires already there (DRT-1231, top-route-d). On ten
# threads the first pass took 27 minutes and left 21,562 markers, the second 3,200 (top-route-e).
detailed_route \
  -output_drc $build/6_route_drc.rpt \
  -droute_end_iter 30 \
  -verbose 1

# results
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
      && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
set violations 0
if {[file exists $build/6_route_drc.rpt]} {
  set report [open $build/6_route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
puts "unrouted nets: $unrouted"
puts "routing violations: $violations"
report_design_area

if {$unrouted} {
  write_db $build/6_route_failed.odb
  error "$unrouted unrouted nets and $violations routing violations, listed in $build/6_route_drc.rpt"
}
if {$violations} {
  puts "ROUTE OPEN: $violations routing violations are left for sign-off, listed in $build/6_route_drc.rpt"
}
write_db $build/6_route.odb
