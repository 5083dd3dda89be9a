set corner $::env(HANDOFF_CORNER)

# the lower-bound model reads run-time copies of sign-off's libraries, listed in sign-off's order
if {[info exists ::env(HANDOFF_LIBRARIES)]} {
  set copies [open $::env(HANDOFF_LIBRARIES)]
  foreach line [split [string trim [read $copies]] \n] {
    read_liberty [lindex [split $line \t] 0]
  }
  close $copies
} else {
  source [file join [file dirname [info script]] handoff_libraries.tcl]
  read_signoff_libraries $::env(HANDOFF_STA)
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# sign-off wrote the SDC in ns and fF, while the ASAP7 libraries count in ps
set_cmd_units -time ns -capacitance fF
read_sdc $::env(HANDOFF_SDC)

set library [file rootname [file tail $::env(HANDOFF_LIB)]]
write_timing_model -library_name $library -cell_name dethead $::env(HANDOFF_LIB)
puts "handoff_model: $::env(HANDOFF_LIB) at $corner"
