set point $::env(HANDOFF_POINT)

source [file join [file dirname [info script]] handoff_libraries.tcl]
read_signoff_libraries $::env(HANDOFF_STA)
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)
set_cmd_units -time ns -capacitance fF
read_sdc $::env(HANDOFF_SDC)

# each output port at the external load of this table point. the loads must be set before the first
# timing command, because OpenSTA 3.1.0 does not always take a later set_load into the reduced net
set arcs {}
set loads [open $::env(HANDOFF_LOADS)]
while {[gets $loads line] >= 0} {
  if {[string match "#*" $line]} continue
  set fields [split $line \t]
  lassign $fields port clock edge
  set load [lindex $fields [expr {2 + $point}]]
  if {$load eq ""} {
    puts "Error: $::env(HANDOFF_LOADS) has no load point $point for $port"
    exit 1
  }
  set_load -pin_load $load [get_ports $port]
  lappend arcs [list $port $clock $edge $load]
}
close $loads

# latest and earliest arrival of each edge at the port from the clock edge, and the slew there, in ps.
# the arrival counts from the edge at the clock pin, as the model's arc does
proc measure {port clock edge side transition} {
  set from [expr {$edge eq "rising_edge" ? "-rise_from" : "-fall_from"}]
  set launch [expr {$edge eq "rising_edge" ? "rise" : "fall"}]
  set ends [find_timing_paths $from [get_clocks $clock] -${transition}_to [get_ports $port] \
    -path_delay $side -unconstrained -group_path_count 20 -endpoint_path_count 20]
  set arrival ""
  foreach end $ends {
    set value [expr {([$end data_arrival_time] - [$end source_clk_latency] - [[get_clocks $clock] time $launch]) * 1e12}]
    if {$arrival eq "" || ($side eq "max" ? $value > $arrival : $value < $arrival)} {
      set arrival $value
      set slew [expr {[[$end vertex] slew $transition $side] * 1e12}]
    }
  }
  if {$arrival eq ""} {
    return [list - -]
  }
  return [list [format %.5f $arrival] [format %.5f $slew]]
}

set out [open $::env(HANDOFF_MEASURED) w]
puts $out "# point $point"
foreach arc $arcs {
  lassign $arc port clock edge load
  set values {}
  foreach side {max min} {
    lassign [measure $port $clock $edge $side rise] rise rise_slew
    lassign [measure $port $clock $edge $side fall] fall fall_slew
    lappend values $rise $fall $rise_slew $fall_slew
  }
  puts $out [join [concat [list $port $clock $edge $point $load] $values] \t]
}
puts $out "# arcs [llength $arcs]"
close $out
puts "handoff_port_arcs: [llength $arcs] arcs at load point $point in $::env(HANDOFF_MEASURED)"
