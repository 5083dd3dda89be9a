set failures {}
proc failure {text} {
  global failures
  lappend failures $text
  puts "failure $text"
}

# the pins of the abstract, for comparison
set lef [open $::env(CHECK_LEF)]
set abstract {}
while {[gets $lef line] >= 0} {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name] && $name ni {VDD VSS}} {
    lappend abstract $name
  }
}
close $lef

foreach model $::env(CHECK_LIBS) {
  if {[catch {read_liberty $model} message]} {
    puts "Error: $model: $message"
    exit 1
  }
  set cells [get_lib_cells -quiet [file rootname [file tail $model]]/dethead]
  if {[llength $cells] != 1} {
    failure "$model holds no cell dethead"
    continue
  }

  set names {}
  set checks [dict create]
  foreach pin [get_lib_pins -of_objects $cells] {
    if {[$pin is_bus] || [$pin is_pwr_gnd]} continue
    set name [get_name $pin]
    if {$name ni {VDD VSS}} {
      lappend names $name
    }
  }
  set missing [lmap name $abstract {expr {$name in $names ? [continue] : $name}}]
  set extra [lmap name $names {expr {$name in $abstract ? [continue] : $name}}]
  if {[llength $missing] || [llength $extra]} {
    failure "$model: pins differ from the abstract, [llength $missing] missing ([lindex $missing 0]) and\
      [llength $extra] extra ([lindex $extra 0])"
  }

  # every clock must time some input and some output
  foreach arc_set [$cells timing_arc_sets] {
    set from [$arc_set from]
    if {$from ne "NULL"} {
      dict incr checks "[$from name] [$arc_set role]"
    }
  }
  foreach clock {core_clk cfg_clk tck} {
    foreach role {setup hold Reg\ Clk\ to\ Q} {
      if {![dict exists $checks "$clock $role"]} {
        failure "$model: no $role arc from $clock"
      }
    }
  }
  puts "liberty $model: [llength $names] pins, [dict size $checks] kinds of arc"
}

if {[llength $failures] > 0} {
  puts "handoff_check_liberty FAIL [lindex $failures 0] ([llength $failures] failures)"
  exit 1
}
puts "handoff_check_liberty PASS"
