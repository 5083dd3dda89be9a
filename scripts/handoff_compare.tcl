set kind $::env(COMPARE_KIND)

if {$kind eq "flat"} {
  source [file join [file dirname [info script]] handoff_libraries.tcl]
  read_signoff_libraries $::env(COMPARE_STA)
  read_verilog $::env(COMPARE_NETLIST)
  link_design dethead
  read_spef $::env(COMPARE_SPEF)
} else {
  # a top of one instance of the model, with the model's ports
  read_liberty -max $::env(COMPARE_LIB)
  set directions [dict create]
  set indices [dict create]
  foreach pin [get_lib_pins -of_objects [get_lib_cells */dethead]] {
    if {[$pin is_bus] || [$pin is_pwr_gnd]} continue
    set name [get_name $pin]
    set index ""
    regexp {^(.*)\[(\d+)\]$} $name -> name index
    dict set directions $name [get_property $pin direction]
    if {$index ne ""} {
      dict lappend indices $name $index
    }
  }
  set declarations {}
  set connections {}
  dict for {name direction} $directions {
    set range ""
    if {[dict exists $indices $name]} {
      set sorted [lsort -integer [dict get $indices $name]]
      set range "\[[lindex $sorted end]:[lindex $sorted 0]\] "
    }
    lappend declarations "  $direction ${range}$name;"
    lappend connections "    .$name\($name\)"
  }
  set wrapper [open $::env(COMPARE_WRAPPER) w]
  puts $wrapper "module dethead_top ([join [dict keys $directions] {, }]);"
  puts $wrapper [join $declarations \n]
  puts $wrapper "  dethead u_block (\n[join $connections ,\n]\n  );\nendmodule"
  close $wrapper

  # the early model times the min paths, as a top reads it
  read_liberty -min $::env(COMPARE_EARLY_LIB)
  read_verilog $::env(COMPARE_WRAPPER)
  link_design dethead_top
}
set_cmd_units -time ns -capacitance fF
read_sdc $::env(COMPARE_SDC)

# derates as the timer holds them, so that the summary can tell which setting was timed
set held [file rootname $::env(COMPARE_OUT)].held.sdc
write_sdc -no_timestamp -digits 6 $held
set file [open $held]
set derates [regexp -all -line {^set_timing_derate } [read $file]]
close $file

# worst setup and hold slack through each port, in ps
proc worst {side direction port} {
  set key [expr {$direction eq "input" ? "-from" : "-to"}]
  set slack ""
  set clock ""
  foreach end [find_timing_paths $key $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set value [expr {[$end slack] * 1e12}]
    if {$slack eq "" || $value < $slack} {
      set slack $value
      set clock [expr {[$end target_clk] eq "NULL" ? "-" : [get_name [$end target_clk]]}]
    }
  }
  if {$slack eq ""} {
    return [list - -]
  }
  return [list [format %.1f $slack] $clock]
}

set out [open $::env(COMPARE_OUT) w]
puts $out "# derates $derates"
set count 0
set clock_pins {}
foreach clock [all_clocks] {
  foreach pin [$clock sources] {
    lappend clock_pins [get_full_name $pin]
  }
}
foreach port [get_ports *] {
  set direction [get_property $port direction]
  if {$direction ni {input output} || [get_full_name $port] in $clock_pins} continue
  lassign [worst max $direction $port] setup setup_clock
  lassign [worst min $direction $port] hold hold_clock
  puts $out [join [list [get_full_name $port] $direction $setup $hold $setup_clock] \t]
  incr count
}
puts $out "# ports $count"
close $out
puts "handoff_compare: $kind slacks in $::env(COMPARE_OUT)"
