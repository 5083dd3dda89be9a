# SRAM clock pins leave the tree builder's view, which would give them a macro tree of their own. each is hung on
# the leaf of its nearest register after the tree
set block [ord::get_db_block]
set ::sram_clock_sinks {}
foreach inst [$block getInsts] {
  if {![string match fakeram7_* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  lassign [$pin getAvgXY] found pin_x pin_y
  set nearest {}
  set nearest_distance {}
  foreach sink [$net getITerms] {
    set sink_inst [$sink getInst]
    if {[string match fakeram7_* [[$sink_inst getMaster] getName]]} continue
    lassign [$sink getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq {} || $distance < $nearest_distance} {
      set nearest $sink
      set nearest_distance $distance
    }
  }
  lappend ::sram_clock_sinks [list $inst [$nearest getInst] [[$nearest getMTerm] getName]]
  $pin disconnect
}
puts "SRAM clock pins held out of the tree: [llength $::sram_clock_sinks]"
