# dumps die, core, macros, cells and blockages of a database for scripts/layout_picture.py
read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(LAYOUT_BOXES) w]

proc box_line {out kind box dbu} {
  puts $out [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

box_line $out die [$block getDieArea] $dbu
box_line $out core [$block getCoreArea] $dbu

# fill and decap cells are CORE_SPACER, kept apart so that the density shows the logic alone
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    box_line $out macro [$inst getBBox] $dbu
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    box_line $out tap [$inst getBBox] $dbu
  } elseif {[$master getType] eq "CORE_SPACER"} {
    box_line $out fill [$inst getBBox] $dbu
  } else {
    box_line $out cell [$inst getBBox] $dbu
  }
}
foreach blockage [$block getBlockages] {
  box_line $out blockage [$blockage getBBox] $dbu
}
close $out
