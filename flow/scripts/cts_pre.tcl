# SRAM clock pins leave the tree builder's view, which would give them a macro tree of their own. each is hung on
# a leaf of its clock after the tree, so the other sinks of that clock are kept here
set block [ord::get_db_block]
set ::sram_clock_sinks {}
foreach inst [$block getInsts] {
  if {![string match fakeram7_* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm clk]
  set sinks {}
  foreach sink [[$pin getNet] getITerms] {
    if {[$sink isOutputSignal] || [[[$sink getInst] getMaster] isBlock]} continue
    lappend sinks [list [$sink getInst] [[$sink getMTerm] getName]]
  }
  lappend ::sram_clock_sinks [list $inst $sinks]
  $pin disconnect
}
puts "SRAM clock pins held out of the tree: [llength $::sram_clock_sinks]"
