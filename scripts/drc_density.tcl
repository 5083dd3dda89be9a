# cell area, signal pins and macro and blockage coverage per tile, for scripts/drc_marker_map.py
read_db $::env(DRC_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tile [expr {round($::env(DRC_TILE) * $dbu)}]
set die [$block getDieArea]
set die_left [$die xMin]
set die_bottom [$die yMin]
set columns [expr {int(ceil(([$die xMax] - $die_left) / double($tile)))}]
set rows [expr {int(ceil(([$die yMax] - $die_bottom) / double($tile)))}]

# spreads the area of a box over the tiles that it overlaps
proc add_box {total_name box} {
  upvar $total_name total
  global tile die_left die_bottom columns rows
  lassign $box x0 y0 x1 y1
  set first_column [expr {max(0, ($x0 - $die_left) / $tile)}]
  set last_column [expr {min($columns - 1, ($x1 - $die_left - 1) / $tile)}]
  set first_row [expr {max(0, ($y0 - $die_bottom) / $tile)}]
  set last_row [expr {min($rows - 1, ($y1 - $die_bottom - 1) / $tile)}]
  for {set row $first_row} {$row <= $last_row} {incr row} {
    set bottom [expr {$die_bottom + $row * $tile}]
    set depth [expr {min($y1, $bottom + $tile) - max($y0, $bottom)}]
    for {set column $first_column} {$column <= $last_column} {incr column} {
      set left [expr {$die_left + $column * $tile}]
      set width [expr {min($x1, $left + $tile) - max($x0, $left)}]
      if {$width > 0 && $depth > 0} {
        set key $column,$row
        if {![info exists total($key)]} {
          set total($key) 0.0
        }
        set total($key) [expr {$total($key) + double($width) * $depth}]
      }
    }
  }
}

proc tile_of {x y} {
  global tile die_left die_bottom columns rows
  set column [expr {min($columns - 1, max(0, ($x - $die_left) / $tile))}]
  set row [expr {min($rows - 1, max(0, ($y - $die_bottom) / $tile))}]
  return $column,$row
}

proc microns {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

proc box_of {object} {
  set box [$object getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set outlines [open $::env(DRC_OUTLINES) w]
puts $outlines "kind\tname\tmaster\tx0\ty0\tx1\ty1"
foreach {kind box} [list die $die core [$block getCoreArea]] {
  puts $outlines [join [list $kind $kind - [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] \
    [microns [$box yMax]]] \t]
}

# cells and pins
# fill and decap cells are left out, so that a routed database with fill reads like the placed one
array set cell_area {}
array set macro_area {}
array set pins {}
array set macro_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [box_of $inst]
  if {[$master isBlock]} {
    add_box macro_area $box
    puts $outlines [join [concat macro [$inst getName] [$master getName] [lmap value $box {microns $value}]] \t]
  } elseif {[$master getType] ne "CORE_SPACER"} {
    add_box cell_area $box
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      continue
    }
    if {[$master isBlock]} {
      incr macro_pins([tile_of $x $y])
    } else {
      incr pins([tile_of $x $y])
    }
  }
}

# placement blockages, and routing obstructions that no instance owns
array set blockage_area {}
set blockage_boxes {}
foreach blockage [$block getBlockages] {
  lappend blockage_boxes [box_of $blockage]
}
foreach obstruction [$block getObstructions] {
  if {[$obstruction getInstance] eq "NULL"} {
    lappend blockage_boxes [box_of $obstruction]
  }
}
foreach box [lsort -unique $blockage_boxes] {
  add_box blockage_area $box
  puts $outlines [join [concat blockage - - [lmap value $box {microns $value}]] \t]
}
close $outlines

# the cell share is taken over the part of the tile outside macros and blockages
set out [open $::env(DRC_DENSITY) w]
puts $out "column\trow\tx0\ty0\tx1\ty1\tcell_share\tpins\tmacro_pins\tmacro_share\tblockage_share"
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set key $column,$row
    set left [expr {$die_left + $column * $tile}]
    set bottom [expr {$die_bottom + $row * $tile}]
    set right [expr {min([$die xMax], $left + $tile)}]
    set top [expr {min([$die yMax], $bottom + $tile)}]
    set area [expr {double($right - $left) * ($top - $bottom)}]
    set cells [expr {[info exists cell_area($key)] ? $cell_area($key) : 0.0}]
    set macros [expr {[info exists macro_area($key)] ? $macro_area($key) : 0.0}]
    set blocked [expr {[info exists blockage_area($key)] ? min($area, $blockage_area($key)) : 0.0}]
    set free [expr {$area - min($area, $macros + $blocked)}]
    set share [expr {$free > 0 ? min(1.0, $cells / $free) : 0.0}]
    puts $out [join [list $column $row [microns $left] [microns $bottom] [microns $right] [microns $top] \
      [format %.4f $share] [expr {[info exists pins($key)] ? $pins($key) : 0}] \
      [expr {[info exists macro_pins($key)] ? $macro_pins($key) : 0}] \
      [format %.4f [expr {min(1.0, $macros / $area)}]] [format %.4f [expr {$blocked / $area}]]] \t]
  }
}
close $out
puts "drc_density: $columns x $rows tiles of $::env(DRC_TILE) um from $::env(DRC_ODB)"
