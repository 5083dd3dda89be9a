# planted fault for scripts/check_flow.tcl: one weight macro unfixed and moved onto its neighbour
set weights {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    lappend weights $inst
  }
}
set moved [lindex $weights 1]
set neighbour [[lindex $weights 0] getBBox]
$moved setPlacementStatus PLACED
$moved setLocation [$neighbour xMin] [$neighbour yMin]
