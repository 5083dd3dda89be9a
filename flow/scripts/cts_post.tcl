set block [ord::get_db_block]
set db [ord::get_db]

# SRAM clock pins on the register tree
foreach entry $::sram_clock_sinks {
  lassign $entry sram sink mterm
  [$sram findITerm clk] connect [[$sink findITerm $mterm] getNet]
}

# TAP update registers
# the tree builder stops at the inverter of the TAP's update stage, so the clock gate behind it drove the 30 seed
# and mask registers alone (218.8 ps of clock slew in the fourth run). they get a leaf buffer of their own
set tap_clock [$block findNet u_jtag_tap.ctrl_clk]
set tap_leaf [odb::dbNet_create $block tap_ctrl_clk_leaf]
$tap_leaf setSigType CLOCK
set tap_x 0
set tap_y 0
set tap_loads {}
foreach load [$tap_clock getITerms] {
  if {[$load isOutputSignal]} continue
  lappend tap_loads $load
}
foreach load $tap_loads {
  lassign [$load getAvgXY] found x y
  set tap_x [expr {$tap_x + $x / [llength $tap_loads]}]
  set tap_y [expr {$tap_y + $y / [llength $tap_loads]}]
  set inst [$load getInst]
  set pin [[$load getMTerm] getName]
  $load disconnect
  [$inst findITerm $pin] connect $tap_leaf
}
set tap_buffer [odb::dbInst_create $block [$db findMaster BUFx12_ASAP7_75t_L] tap_ctrl_clk_buffer]
[$tap_buffer findITerm A] connect $tap_clock
[$tap_buffer findITerm Y] connect $tap_leaf
$tap_buffer setLocation [expr {int($tap_x)}] [expr {int($tap_y)}]
$tap_buffer setPlacementStatus PLACED
puts "TAP update registers on a leaf buffer: [llength $tap_loads]"

# port budgets follow the built tree
set ::clock_tree_built 1
source $::env(DESIGN_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# the configuration tree is much smaller than the core tree. their crossing is timed as one core period, so delay
# buffers at the cfg_clk root bring its mean arrival up to the core's
proc mean_arrival {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  return [tcl::mathfunc::max {*}[dict values $means]]
}
proc delay_root {port count} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set net [[$block findBTerm $port] getNet]
  set loads [$net getITerms]
  lassign [[lindex $loads 0] getAvgXY] found x y
  set last [odb::dbNet_create $block "${port}_delayed_[llength [$block getNets]]"]
  foreach load $loads {
    set mterm [$load getMTerm]
    set inst [$load getInst]
    $load disconnect
    [$inst findITerm [$mterm getName]] connect $last
  }
  set input $net
  for {set i 0} {$i < $count} {incr i} {
    set name "${port}_delay_[llength [$block getInsts]]"
    set buffer [odb::dbInst_create $block $master $name]
    [$buffer findITerm A] connect $input
    if {$i == $count - 1} {
      set output $last
    } else {
      set output [odb::dbNet_create $block "${name}_y"]
    }
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set input $output
  }
}
set core_mean [mean_arrival core_clk]
set cfg_mean [mean_arrival cfg_clk]
puts "mean arrival before balancing: core_clk [format %.1f [expr {$core_mean * 1e12}]] ps, cfg_clk [format %.1f [expr {$cfg_mean * 1e12}]] ps"
if {$core_mean - $cfg_mean > 10e-12} {
  delay_root cfg_clk 1
  estimate_parasitics -placement
  set step [expr {[mean_arrival cfg_clk] - $cfg_mean}]
  set count [expr {int(round(($core_mean - $cfg_mean) / $step)) - 1}]
  if {$count > 0} {
    delay_root cfg_clk $count
    estimate_parasitics -placement
  }
  puts "cfg_clk root delayed by [expr {$count + 1}] buffers of [format %.1f [expr {$step * 1e12}]] ps"
}
puts "mean arrival after balancing: core_clk [format %.1f [expr {[mean_arrival core_clk] * 1e12}]] ps, cfg_clk [format %.1f [expr {[mean_arrival cfg_clk] * 1e12}]] ps"

# timing repair on the built tree
repair_timing_helper
detailed_placement
check_placement -verbose
