set failures {}
proc failure {text} {
  global failures
  lappend failures $text
  puts "failure $text"
}

# the kit's LEFs, then the abstract as a consumer reads it
set kit $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $kit/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $kit/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach sram {fakeram7_256x256 fakeram7_64x256 fakeram7_128x64} {
  read_lef $kit/$sram.lef
}
read_lef $::env(CHECK_LEF)

set macro [[ord::get_db] findMaster dethead]
if {$macro eq "NULL"} {
  puts "Error: $::env(CHECK_LEF) holds no macro dethead"
  exit 1
}
set width [expr {[$macro getWidth] / 1000.0}]
set height [expr {[$macro getHeight] / 1000.0}]
if {[$macro getType] ne "BLOCK"} {
  failure "dethead is of class [$macro getType], not BLOCK"
}

# signal pins on the outline, on M4 at the west and east edges and on M5 at the north and south edges
set pins [dict create]
foreach mterm [$macro getMTerms] {
  set name [$mterm getName]
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      lappend layers $layer
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set west_east [expr {[$box xMin] == 0 || [$box xMax] == [$macro getWidth]}]
      set north_south [expr {[$box yMin] == 0 || [$box yMax] == [$macro getHeight]}]
      if {!($west_east && $layer eq "M4") && !($north_south && $layer eq "M5")} {
        failure "pin $name has a $layer shape off its edge layer or away from the outline"
      }
    }
  }
  if {[llength $layers] == 0} {
    failure "pin $name has no shape"
  }
  dict set pins $name [list [$mterm getIoType] [lsort -unique $layers]]
}
foreach supply {VDD VSS} {
  if {![dict exists $pins $supply] || [lindex [dict get $pins $supply] 1] ne {M8 M9}} {
    failure "supply pin $supply is not on M8 and M9"
  }
}

# obstructions over the whole outline on M1 to M7, none above
set blocked {}
foreach box [$macro getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$macro getWidth] && [$box yMax] >= [$macro getHeight]} {
    lappend blocked $layer
  } else {
    failure "obstruction on $layer covers only part of the outline"
  }
}
if {[lsort -unique $blocked] ne {M1 M2 M3 M4 M5 M6 M7}} {
  failure "obstructions on [lsort -unique $blocked], not on M1 to M7"
}

# the netlist with the physical cells, linked against the same LEFs, must show the abstract's pins
read_verilog $::env(CHECK_NETLIST)
link_design dethead
set block [ord::get_db_block]
set ports 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  incr ports
  if {![dict exists $pins $name]} {
    failure "port $name of the netlist has no pin in the abstract"
  } elseif {[$bterm getIoType] ne [lindex [dict get $pins $name] 0]} {
    failure "port $name is [$bterm getIoType] in the netlist and [lindex [dict get $pins $name] 0] in the abstract"
  }
}
set signal_pins [llength [lsearch -all -inline -not -regexp [dict keys $pins] {^(VDD|VSS)$}]]
if {$signal_pins != $ports} {
  failure "the abstract has $signal_pins signal pins and the netlist $ports ports"
}
set kinds [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict incr kinds macro
  } elseif {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName] -> kind]} {
    dict incr kinds [string tolower $kind]
  } else {
    dict incr kinds logic
  }
}
foreach kind {macro filler decap tapcell logic} {
  if {![dict exists $kinds $kind]} {
    failure "the netlist holds no $kind instance"
  }
}
if {[dict exists $kinds macro] && [dict get $kinds macro] != 13} {
  failure "the netlist holds [dict get $kinds macro] macros, not 13"
}

puts "layout views: macro $width x $height um, $signal_pins signal pins, $ports netlist ports, instances $kinds"
if {[llength $failures] > 0} {
  puts "handoff_check_layout FAIL [lindex $failures 0] ([llength $failures] failures)"
  exit 1
}
puts "handoff_check_layout PASS"
