source [file dirname [file normalize [info script]]]/../platform.tcl

set estimate [expr {[info exists ::env(SPEF)] && $::env(SPEF) ne ""}]
if {$estimate} {
  foreach flavour {L R SL} {
    foreach file [cell_libs SS $flavour] {
      read_liberty $file
    }
  }
  foreach file $macro_libs {
    read_liberty $file
  }
}
read_db $::env(ODB)

# taps, fillers and decaps have no function and no model
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(OUT)

# wire estimate of a placed database, for timing before extraction
if {$estimate} {
  source $platform/setRC.tcl
  # The clock trees are routed on M5 to M7, as the flow estimates them, not at the platform's
  # 51 ohm/um.
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement -spef_file $::env(SPEF)
}
