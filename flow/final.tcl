source [file dirname [info script]]/common.tcl
set ::clock_tree_built 1
read_checkpoint $build/[expr {[info exists ::env(FINAL_DB)] ? $::env(FINAL_DB) : "6_eco"}].odb

set block [ord::get_db_block]

# cells before fill
report_design_area
set std_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr std_cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_cells
  }
}
puts [format "standard cells %d, SLVT %d (%.1f%%)" $std_cells $slvt_cells [expr {100.0 * $slvt_cells / $std_cells}]]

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

# global_connect passes over dont_touch cells, which left the spare clusters' supply pins open, so
# they are released for it.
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

# The final figures are taken with sign-off's constraints of mode func, which hold scan_en at 0,
# so the flow's own timing of the scan enable tree drops out of them.
set ::SIGNOFF_MODE func
read_sdc $flow_dir/sdc/$level.sdc

# reports
foreach corner {slow fast} {
  report_clock_latency -scenes $corner -digits 1
  report_clock_skew -setup -scenes $corner -digits 1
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

# gds
# KLayout reads the DEF with the LEFs named in a copy of the platform's technology file, then
# replaces each cell by its layout from the platform's GDS. The fakeram macros have no layout,
# so their cells stay empty.
set tech [open $platform/KLayout/asap7.lyt]
set lyt [read $tech]
close $tech
set lef_files ""
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  append lef_files "<lef-files>[file normalize $lef]</lef-files>"
}
regsub {<lef-files>.*</lef-files>} $lyt $lef_files lyt
set tech [open $build/7_final.lyt w]
puts -nonewline $tech $lyt
close $tech

set gds_files {}
foreach flavour {L R SL} {
  lappend gds_files $platform/gds/asap7sc7p5t_28_${flavour}_220121a.gds
}
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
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
