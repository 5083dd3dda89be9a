# a weight macro pushed into the northeast keep-out and a line-buffer macro turned back to R0
set die [$placed getDieArea]
foreach inst [$placed getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_64x256 {set weight $inst}
    fakeram7_256x256 {set line_buffer $inst}
  }
}
$weight setPlacementStatus PLACED
$weight setLocation [expr {[$die xMax] - 40000}] [expr {[$die yMax] - 46800}]
$line_buffer setPlacementStatus PLACED
$line_buffer setOrient R0
