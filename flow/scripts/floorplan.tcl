set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set left [ord::dbu_to_microns [$core xMin]]
set bottom [ord::dbu_to_microns [$core yMin]]
set right [ord::dbu_to_microns [$core xMax]]
set top [ord::dbu_to_microns [$core yMax]]
set die [$block getDieArea]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_top [ord::dbu_to_microns [$die yMax]]

# macros by master
set macros [dict create]
foreach inst [$block getInsts] {
  dict lappend macros [[$inst getMaster] getName] [$inst getName]
}
set line_buffer [lsort -dictionary [dict get $macros fakeram7_256x256]]
set weights [lsort -dictionary [dict get $macros fakeram7_64x256]]
set boxes [lsort -dictionary [dict get $macros fakeram7_128x64]]
set kept [lsearch -all -inline $boxes *nms*]
set payload [lsearch -all -inline -not $boxes *nms*]

proc macro_size {master} {
  set master [[ord::get_db] findMaster $master]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}
lassign [macro_size fakeram7_256x256] line_buffer_width line_buffer_height
lassign [macro_size fakeram7_64x256] weight_width weight_height
lassign [macro_size fakeram7_128x64] box_width box_height

# the SRAM pins lie on the left edge at R0 with rd_out lowest, so each pair faces one channel
set channel 12.0

# line buffer along the south edge, rd_out up to the MAC band
set pair_pitch [expr {2 * $line_buffer_width + $channel}]
foreach name $line_buffer orient {R180 MX R180 MX} index {0 1 2 3} {
  set x [expr {$left + $index / 2 * $pair_pitch + $index % 2 * ($line_buffer_width + $channel)}]
  place_macro -macro_name $name -location [list $x $bottom] -orientation $orient
}
set line_buffer_top [expr {$bottom + $line_buffer_height}]
set line_buffer_end [expr {$left + 2 * $pair_pitch}]

# weights along the north edge, rd_out down to the MAC band. global routing overflowed at the mouths of 12 um
# channels, most at W4 and W5, so the channels widen toward the east
set weight_bottom [expr {$top - $weight_height}]
set x $left
foreach pair [list [lrange $weights 0 1] [lrange $weights 2 3] [lrange $weights 4 5]] width {12.0 16.0 20.0} {
  place_macro -macro_name [lindex $pair 0] -location [list $x $weight_bottom] -orientation MY
  set x [expr {$x + $weight_width + $width}]
  place_macro -macro_name [lindex $pair 1] -location [list $x $weight_bottom] -orientation R0
  set x [expr {$x + $weight_width}]
}
set weights_end $x

# payload and kept boxes stacked on the east edge from the south, pins to the west and rd_out up
# mirrored, each box has rd_out[0] at its top edge, where the router could not keep the pin's wire clear of the
# next box (two M4 spacing faults in the fourth run), so the boxes stand two rows apart
set boxes_left [expr {$right - $box_width}]
set box_gap 0.54
set y $bottom
foreach name [concat $payload $kept] {
  place_macro -macro_name $name -location [list $boxes_left $y] -orientation MX
  set y [expr {$y + $box_height + $box_gap}]
}
set boxes_top [expr {$y - $box_gap}]

# northeast keep-out
set keepout_left [expr {$die_right - 20.0}]
set keepout_bottom [expr {$die_top - 20.0}]
create_blockage -region [list $keepout_left $keepout_bottom $die_right $die_top]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    [ord::microns_to_dbu $keepout_left] [ord::microns_to_dbu $keepout_bottom] \
    [ord::microns_to_dbu $die_right] [ord::microns_to_dbu $die_top]
}

# rows end at the keep-out, or the tap cells would fill it
set keepout_x [ord::microns_to_dbu $keepout_left]
set keepout_y [ord::microns_to_dbu $keepout_bottom]
set rows {}
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] > $keepout_y && [[$row getBBox] xMax] > $keepout_x} {
    lappend rows $row
  }
}
foreach row $rows {
  lassign [$row getOrigin] x y
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL [expr {($keepout_x - $x) / $spacing}] $spacing
}

# pins by edge, clear of the macros and the keep-out
set clearance 2.0
set_io_pin_constraint -region left:[expr {$line_buffer_top + $clearance}]-[expr {$weight_bottom - $clearance}] \
  -pin_names [get_ports s_axis_*]
set_io_pin_constraint -region right:[expr {$boxes_top + $clearance}]-[expr {$keepout_bottom - $clearance}] \
  -pin_names [get_ports m_axis_*]
set_io_pin_constraint -region top:[expr {$weights_end + $clearance}]-[expr {$keepout_left - $clearance}] \
  -pin_names [get_ports {s_axil_* irq cfg_clk cfg_rst_n}]
set_io_pin_constraint -region bottom:[expr {$line_buffer_end + $clearance}]-[expr {$boxes_left - $clearance}] \
  -pin_names [get_ports {core_clk core_rst_n tck tms tdi trst_n tdo tdo_en scan_*}]
