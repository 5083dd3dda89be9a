source [file join [file dirname [info script]] scan_chains.tcl]

# clock port behind every flop and lockup latch of the trace, through its clock gates
set trace [open $::env(SCAN_TRACE)]
set roots [open $::env(CHAIN_ROOTS) w]
while {[gets $trace line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] ne "element" || [lindex $fields 2] ni {flop lockup}} continue
  set name [lindex $fields 3]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "Error: $name of the trace is not in the database"
    exit 1
  }
  puts $roots "$name\t[clock_root $inst]"
}
close $trace
close $roots
puts "handoff_chains: clock ports written into $::env(CHAIN_ROOTS)"
