source $flow_dir/scan.tcl

# the scan flop whose SI a net reaches, directly or through buffers
proc next_scan_flop {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

# scan flops of one chain inside a placed partition, counted from its scan input
proc partition_chain_length {partition chain} {
  set database [odb::dbDatabase_create]
  odb::read_db $database build/$partition/4_place.odb
  set block [[$database getChip] getBlock]
  set flop [next_scan_flop [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  set length 0
  while {$flop ne ""} {
    incr length
    set flop [next_scan_flop [[$flop findITerm QN] getNet]]
  }
  odb::dbDatabase_destroy $database
  return $length
}

# the partition scan inputs that a top-level chain reaches from its scan input port, in order
proc partition_segments {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set segments {}
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [[$inst getMaster] isBlock]} {
        regexp {scan_in\[([0-9]+)\]} [[$iterm getMTerm] getName] -> index
        lappend segments $iterm
        set next [[$inst findITerm "scan_out\[$index\]"] getNet]
      }
    }
    if {$next eq ""} {
      return $segments
    }
    set net $next
  }
}

# Each top-level chain runs through the partition chains that the RTL gives it and ends with a
# segment of the top's own scan flops, so that every partition scan pin keeps its RTL net and only
# the drivers of the scan_out ports change. The top's segments are cut from a serpentine order so
# that every chain comes out close to the mean length, and handed out from west to east in the
# order of the last partition scan output of each chain, so that a segment starts near the
# partition that feeds it.
proc stitch_top_chains {chains {strip 10.0}} {
  set block [ord::get_db_block]
  set west [[$block getDieArea] xMin]
  set keyed {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set column [expr {int(($x - $west) / ($strip * 1000))}]
    set height [expr {$column % 2 ? $y : -$y}]
    lappend keyed [list $column $height [$inst getName] $inst]
  }
  set flops [lmap entry [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 $keyed]]] {lindex $entry 3}]

  # partition lengths along each chain
  set total [llength $flops]
  set inside {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set length 0
    foreach iterm [partition_segments $chain] {
      regexp {scan_in\[([0-9]+)\]} [[$iterm getMTerm] getName] -> index
      incr length [partition_chain_length [[[$iterm getInst] getMaster] getName] $index]
    }
    lappend inside $length
    incr total $length
  }
  set target [expr {double($total) / $chains}]
  set wanted [lmap length $inside {expr {max(0.0, $target - $length)}}]
  set scale [expr {[llength $flops] / [tcl::mathop::+ 0.0 {*}$wanted]}]

  # chains by the x of their last partition scan output
  set keyed {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set entry [lindex [partition_segments $chain] end]
    regexp {scan_in\[([0-9]+)\]} [[$entry getMTerm] getName] -> index
    lassign [[[$entry getInst] findITerm "scan_out\[$index\]"] getAvgXY] found x y
    lappend keyed [list $x $chain]
  }
  set order [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]

  set scan_enable [[$block findBTerm scan_en] getNet]
  set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set first 0
  set lengths [lrepeat $chains 0]
  foreach chain $order {
    set count [expr {$chain == [lindex $order end] ? [llength $flops] - $first : round([lindex $wanted $chain] * $scale)}]
    set members [lrange $flops $first [expr {$first + $count - 1}]]
    incr first $count
    lset lengths $chain [expr {$count + [lindex $inside $chain]}]
    if {![llength $members]} {
      continue
    }

    # the last partition's scan output moves from the port net to a link into the top's segment
    set entry [lindex [partition_segments $chain] end]
    regexp {scan_in\[([0-9]+)\]} [[$entry getMTerm] getName] -> index
    set exit [[$entry getInst] findITerm "scan_out\[$index\]"]
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    if {[$exit getNet] ne $port_net} {
      error "chain $chain: [[$entry getInst] getName]/scan_out\[$index\] does not drive scan_out\[$chain\]"
    }
    set previous [odb::dbNet_create $block "scan_link_$chain"]
    $exit disconnect
    $exit connect $previous

    foreach flop $members {
      [$flop findITerm SE] connect $scan_enable
      [$flop findITerm SI] connect $previous
      set output [$flop findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "[$flop getName].scan_out"]
      }
      set previous [$output getNet]
    }

    set output_buffer [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
    $output_buffer setLocation {*}[[lindex $members end] getLocation]
    $output_buffer setPlacementStatus PLACED
    [$output_buffer findITerm A] connect $previous
    [$output_buffer findITerm Y] connect $port_net
  }
  return $lengths
}
