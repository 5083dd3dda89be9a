set db [ord::get_db]
set block [ord::get_db_block]

# the TAP flops stay plain
set tap_domain [dict create]
foreach cell [all_registers -cells -clock tck] {
  dict set tap_domain [get_full_name $cell] 1
}
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx\d_} [[$inst getMaster] getName]] && ![dict exists $tap_domain [$inst getName]]} {
    lappend flops $inst
  }
}

# every other DFFHQN becomes its SDFH twin
# SI takes the D net until the chains are stitched, so the swap changes no function
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst $flops {
  regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> drive flavor
  set name [$inst getName]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_$flavor] $name]
  [$flop findITerm CLK] connect $clock
  [$flop findITerm D] connect $data
  [$flop findITerm SI] connect $data
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm QN] connect $output
}
puts "scan flops: [llength $flops], plain TAP flops: [dict size $tap_domain]"
