set block [ord::get_db_block]
set db [ord::get_db]

# SRAM clock pins on the register tree
foreach entry $::sram_clock_sinks {
  lassign $entry sram sink mterm
  [$sram findITerm clk] connect [[$sink findITerm $mterm] getNet]
}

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
