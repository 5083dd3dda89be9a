set corner $::env(HANDOFF_CORNER)

source [file join [file dirname [info script]] handoff_libraries.tcl]
read_signoff_libraries $::env(HANDOFF_STA)
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# sign-off wrote the SDC in ns and fF, while the ASAP7 libraries count in ps
set_cmd_units -time ns -capacitance fF
read_sdc $::env(HANDOFF_SDC)

set library [file rootname [file tail $::env(HANDOFF_LIB)]]
write_timing_model -library_name $library -cell_name dethead $::env(HANDOFF_LIB)
puts "handoff_model: $::env(HANDOFF_LIB) at $corner"
