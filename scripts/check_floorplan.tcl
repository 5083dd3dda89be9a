set results $::env(RESULTS_DIR)
set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc open_block {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}
proc microns {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}
proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}]
}

set floorplan [open_block $results/2_floorplan.odb]
set placed [open_block $results/$::env(PLACED_ODB)]
if {[info exists ::env(FLOORPLAN_CASE)]} {
  source $::env(FLOORPLAN_CASE)
}

# utilization and aspect at floorplan
set core [$floorplan getCoreArea]
set core_width [microns $floorplan [$core dx]]
set core_height [microns $floorplan [$core dy]]
set used 0.0
foreach inst [$floorplan getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [microns $floorplan [$master getWidth]] * [microns $floorplan [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / ($core_width * $core_height)}]
set aspect [expr {$core_width / $core_height}]
puts [format "core %.2f x %.2f um, aspect %.3f, utilization %.2f%%" $core_width $core_height $aspect $utilization]
# the core height steps by 8 rows, which moves the utilization by up to 0.55 points
if {abs($utilization - 53.0) > 0.6} {
  fail [format "utilization %.2f%% is not 53%%" $utilization]
}
if {abs($aspect - 1.4) > 0.005} {
  fail [format "aspect %.3f is not 1.4" $aspect]
}

# northeast keep-out
set dbu [$placed getDbUnitsPerMicron]
set die [$placed getDieArea]
set keepout [list [expr {[$die xMax] - 20 * $dbu}] [expr {[$die yMax] - 20 * $dbu}] [$die xMax] [$die yMax]]
foreach inst [$placed getInsts] {
  if {[$inst isPlaced] && [overlaps [$inst getBBox] {*}$keepout]} {
    fail "[$inst getName] lies in the keep-out"
  }
}
set blocked 0
foreach blockage [$placed getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] <= [lindex $keepout 0] && [$box yMin] <= [lindex $keepout 1]
      && [$box xMax] >= [lindex $keepout 2] && [$box yMax] >= [lindex $keepout 3]} {
    set blocked 1
  }
}
if {!$blocked} {
  fail "no placement blockage covers the keep-out"
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  set blocked 0
  foreach obstruction [$placed getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer
        && [$box xMin] <= [lindex $keepout 0] && [$box yMin] <= [lindex $keepout 1]
        && [$box xMax] >= [lindex $keepout 2] && [$box yMax] >= [lindex $keepout 3]} {
      set blocked 1
    }
  }
  if {!$blocked} {
    fail "no routing blockage covers the keep-out on $layer"
  }
}

# pin sides and layers
set sides {s_axis_* west m_axis_* east s_axil_* north irq north cfg_* north * south}
set top_layer [[[$placed getTech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
foreach bterm [$placed getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} break
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] == [$die xMin]} {
        set edge west
      } elseif {[$box xMax] == [$die xMax]} {
        set edge east
      } elseif {[$box yMax] == [$die yMax]} {
        set edge north
      } elseif {[$box yMin] == [$die yMin]} {
        set edge south
      } else {
        set edge inside
      }
      if {$edge ne $side} {
        fail "pin $name is on the $edge edge, not $side"
      }
      if {[[$box getTechLayer] getRoutingLevel] > $top_layer} {
        fail "pin $name is on [[$box getTechLayer] getName]"
      }
      if {[overlaps $box {*}$keepout]} {
        fail "pin $name lies in the keep-out"
      }
    }
  }
}

# routing layers
if {$::env(MAX_ROUTING_LAYER) ne "M7"} {
  fail "signals are routed up to $::env(MAX_ROUTING_LAYER)"
}
if {[$placed getMaxRoutingLayer] != $top_layer} {
  fail "the database routes signals up to level [$placed getMaxRoutingLayer]"
}

# macro orientation, edges and channels
set orientations {fakeram7_256x256 {MX R180} fakeram7_64x256 {R0 MY} fakeram7_128x64 {MX}}
set core [$placed getCoreArea]
set macros {}
foreach inst [$placed getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set orient [$inst getOrient]
  set box [$inst getBBox]
  if {$orient ni [dict get $orientations $master]} {
    fail "$name ($master) stands $orient"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is not fixed"
  }
  if {[$box xMin] != [$core xMin] && [$box xMax] != [$core xMax]
      && [$box yMin] != [$core yMin] && [$box yMax] != [$core yMax]} {
    fail "$name is not flush with the core edge"
  }

  # the pins face a channel of at least 12 um
  set pins_right [expr {$orient in {R180 MY}}]
  set edge [expr {$pins_right ? [$box xMax] : [$box xMin]}]
  set space [expr {$pins_right ? [$core xMax] - $edge : $edge - [$core xMin]}]
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
    if {$pins_right && [$other_box xMin] >= $edge} {
      set space [expr {min($space, [$other_box xMin] - $edge)}]
    }
    if {!$pins_right && [$other_box xMax] <= $edge} {
      set space [expr {min($space, $edge - [$other_box xMax])}]
    }
  }
  if {$space < 12 * $dbu} {
    fail [format "%s faces %.2f um of channel" $name [microns $placed $space]]
  }
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: floorplan clean"
