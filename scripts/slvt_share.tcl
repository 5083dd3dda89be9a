read_db $::env(SLVT_ODB)
set block [ord::get_db_block]
set limit $::env(SLVT_LIMIT)

# placed logic cells, tie cells included: well taps, fill, decaps, end caps and macros are left out
set counted {CORE CORE_TIEHIGH CORE_TIELOW}
array set cells {SL 0 L 0 R 0 other 0}
array set area {SL 0.0 L 0.0 R 0.0 other 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced] || [lsearch -exact $counted [$master getType]] < 0} continue
  if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
    set flavour other
  }
  incr cells($flavour)
  set area($flavour) [expr {$area($flavour) + double([$master getWidth]) * [$master getHeight]}]
}
set total [expr {$cells(SL) + $cells(L) + $cells(R) + $cells(other)}]
set total_area [expr {$area(SL) + $area(L) + $area(R) + $area(other)}]

set out [open $::env(SLVT_FIGURES) w]
puts $out "database $::env(SLVT_ODB)"
puts $out "counted placed instances of LEF class CORE, CORE TIEHIGH and CORE TIELOW"
puts $out "cells $total"
foreach flavour {SL L R other} {
  set share [expr {$total ? 100.0 * $cells($flavour) / $total : 0.0}]
  set area_share [expr {$total_area > 0 ? 100.0 * $area($flavour) / $total_area : 0.0}]
  puts $out [format "%s %d %.1f%% of cells, %.1f%% of their area" $flavour $cells($flavour) $share $area_share]
}
set share [expr {$total ? 100.0 * $cells(SL) / $total : 100.0}]
if {$total == 0} {
  set result "slvt FAIL no placed logic cell in the database"
} elseif {$share > $limit} {
  set result [format "slvt FAIL %.1f%% of %d placed logic cells are SLVT, limit %s%%" $share $total $limit]
} else {
  set result [format "slvt PASS %.1f%% of %d placed logic cells are SLVT, limit %s%%" $share $total $limit]
}
puts $out $result
close $out
puts $result
if {[string match "slvt FAIL*" $result]} {
  exit 1
}
