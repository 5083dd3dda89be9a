set block [ord::get_db_block]

# SRAM clock pins on the register tree
# each gets a buffer of its own beside its clock pin, fed from the leaf whose buffer stands nearest. hung on a leaf
# net directly, a line-buffer SRAM 108 um from the leaf buffer saw 161 ps of wire delay and 365 ps of slew
foreach entry $::sram_clock_sinks {
  lassign $entry sram sinks
  set pin [$sram findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set nearest {}
  set nearest_distance {}
  foreach sink $sinks {
    lassign $sink inst mterm
    set net [[$inst findITerm $mterm] getNet]
    set driver {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver $term }
    }
    if {$driver eq {}} continue
    lassign [$driver getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq {} || $distance < $nearest_distance} {
      set nearest $net
      set nearest_distance $distance
    }
  }
  set name "sram_clock_[llength [$block getInsts]]"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] $name]
  set output [odb::dbNet_create $block "${name}_y"]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $nearest
  [$buffer findITerm Y] connect $output
  $pin connect $output
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts "[$sram getName] clock buffered from [$nearest getName], [format %.1f [expr {$nearest_distance / 1000.0}]] um away"
}

# buffers between a net's driver and its loads
proc buffer_loads {net master count x y prefix} {
  set block [ord::get_db_block]
  set loads {}
  foreach load [$net getITerms] {
    if {![$load isOutputSignal]} { lappend loads $load }
  }
  set last [odb::dbNet_create $block "${prefix}_delayed_[llength [$block getNets]]"]
  foreach load $loads {
    set mterm [$load getMTerm]
    set inst [$load getInst]
    $load disconnect
    [$inst findITerm [$mterm getName]] connect $last
  }
  set input $net
  for {set i 0} {$i < $count} {incr i} {
    set name "${prefix}_delay_[llength [$block getInsts]]"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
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
  return [llength $loads]
}

# TAP update registers
# the tree builder stops at the inverter of the TAP's update stage, so the clock gate behind it drove the 29 seed
# and mask registers alone (218.8 ps of clock slew in the fourth run). they get a leaf buffer of their own
set tap_clock [$block findNet u_jtag_tap.ctrl_clk]
set tap_x 0
set tap_y 0
set tap_count 0
foreach load [$tap_clock getITerms] {
  if {[$load isOutputSignal]} continue
  lassign [$load getAvgXY] found x y
  set tap_x [expr {$tap_x + $x}]
  set tap_y [expr {$tap_y + $y}]
  incr tap_count
}
set tap_count [buffer_loads $tap_clock BUFx12_ASAP7_75t_L 1 [expr {$tap_x / $tap_count}] [expr {$tap_y / $tap_count}] tap_ctrl_clk]
puts "TAP update registers on a leaf buffer: $tap_count"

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
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  lassign [[lindex [$net getITerms] 0] getAvgXY] found x y
  buffer_loads $net BUFx4_ASAP7_75t_L $count $x $y $port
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
