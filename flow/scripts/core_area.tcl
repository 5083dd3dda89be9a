set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# synthesised area with the scan flops in
set tap_domain [dict create]
foreach cell [all_registers -cells -clock tck] {
  dict set tap_domain [get_full_name $cell] 1
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> drive flavor]
      && ![dict exists $tap_domain [$inst getName]]} {
    set master [$db findMaster SDFHx${drive}_$flavor]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# core for 53% with taps, 1.4 wide to 1 tall
set utilization 0.53
set aspect 1.4
set row_height 0.27
set site_width 0.054
set tap [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr {[$tap getWidth] * [$tap getHeight] / double($dbu * $dbu)}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set height [expr {sqrt($core_area / $aspect)}]
# a row holds two end caps and about one tap for every 50 um
set taps [expr {$height / $row_height * (2 + $aspect * $height / 50.0)}]
set core_area [expr {($cell_area + $macro_area + $taps * $tap_area) / $utilization}]

# the row and M4 track grids repeat every 8 rows. a core of 8k + 4 rows from a margin of 4 rows puts the pins of
# mirrored SRAMs on its lower edge and of upright ones on its upper edge onto M4 tracks, so both rows sit flush
set margin [expr {4 * $row_height}]
set rows [expr {8 * round((sqrt($core_area / $aspect) / $row_height - 4) / 8.0) + 4}]
set height [expr {$rows * $row_height}]
set width [expr {round($aspect * $height / $site_width) * $site_width}]
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [list 0 0 [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]
puts [format "core %.3f x %.3f um for %.0f um2 of cells and %.0f um2 of macros" $width $height $cell_area $macro_area]
