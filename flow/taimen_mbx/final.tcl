source [file dirname [file normalize [info script]]]/setup.tcl
set ::clock_tree_built 1
read_checkpoint $build/6_route.odb

set block [ord::get_db_block]

# fill
# The filler placer matches the implant of its neighbours, so the SLVT cells that timing repair
# brings in need SLVT fill beside them.
set fill_cells {}
foreach flavour {L SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${name}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
check_placement -verbose

# global_connect passes over dont_touch cells, which would leave the spare clusters' supply pins
# open, so they are released for it.
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch false
    lappend held $inst
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch true
}

# views
# The database and the DEF are written ahead of extraction, which drops the router's patches.
write_db $build/7_final.odb
write_def $build/7_final.def
set physical_cells {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|DECAP|FILLER)} $master]} {
    lappend physical_cells $master
  }
}
write_verilog -remove_cells [lsort -unique $physical_cells] $build/7_final.v

# extraction
# ASAP7 has one set of extraction rules, which serves both corners.
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/7_final.spef
read_spef -corner slow $build/7_final.spef
read_spef -corner fast $build/7_final.spef
read_sdc $flow_dir/sdc/$level.sdc

# reports
report_design_area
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

# supply entry points
# Each net has a bump on every second M9 strap of its own where that strap crosses every second
# M8 strap of its own, an array of 43.2 um. The points are written in the form of the sign-off
# power sources.
set sources [open $build/7_final.sources.toml w]
foreach name {VDD VSS} {
  set columns {}
  set rows {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      switch [[$box getTechLayer] getName] {
        M9 {
          lappend columns [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
        }
        M8 {
          lappend rows [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
    }
  }
  set points {}
  foreach {column skipped} [lsort -integer -index 0 $columns] {
    lassign $column x low high
    foreach {y skipped} [lsort -integer -unique $rows] {
      if {$y > $low && $y < $high} {
        lappend points [format {["M9", %.3f, %.3f]} [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
      }
    }
  }
  puts $sources "sources.$name = \[[join $points {, }]\]"
  puts "supply points of $name: [llength $points]"
}
close $sources

# static IR drop
# PSM's own bump array has the same pitch. M8 and M9 get the extraction rules' resistance, which
# the platform leaves out.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_pdnsim_source_settings -bump_dx 43.2 -bump_dy 43.2
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow -source_type BUMPS
}

# gds
# KLayout reads the DEF with the LEFs named in a copy of the platform's technology file, then
# replaces each cell by its layout from the platform's GDS and the partitions' own. The fakeram
# macros inside the banks have no layout, so their cells stay empty.
set tech [open $platform/KLayout/asap7.lyt]
set lyt [read $tech]
close $tech
set lef_files ""
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  append lef_files "<lef-files>[file normalize $lef]</lef-files>"
}
foreach partition $partitions {
  append lef_files "<lef-files>[file normalize build/$partition/views/$partition.lef]</lef-files>"
}
regsub {<lef-files>.*</lef-files>} $lyt $lef_files lyt
set tech [open $build/7_final.lyt w]
puts -nonewline $tech $lyt
close $tech

set gds_files {}
foreach flavour {L R SL} {
  lappend gds_files $platform/gds/asap7sc7p5t_28_${flavour}_220121a.gds
}

# A partition that is not yet routed has no layout, and its cell stays empty in the GDS.
set empty {fakeram.*}
foreach partition $partitions {
  if {[file exists build/$partition/7_final.gds]} {
    lappend gds_files build/$partition/7_final.gds
  } else {
    puts "no layout of $partition, its cell stays empty"
    append empty "|$partition"
  }
}
set ::env(GDS_ALLOW_EMPTY) $empty
exec klayout -zz \
  -rd design_name=$level \
  -rd in_def=$build/7_final.def \
  -rd in_files=[join $gds_files] \
  -rd seal_file= \
  -rd out_file=$build/7_final.gds \
  -rd tech_file=$build/7_final.lyt \
  -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# picture
save_image -web -width 400 \
  -display_option {net_power false} \
  -display_option {net_ground false} \
  $build/7_final.png
