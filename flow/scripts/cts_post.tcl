set block [ord::get_db_block]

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

# timing of the built tree, for the SRAM feeds and the port budgets
set ::clock_tree_built 1
source $::env(DESIGN_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max

proc pin_arrival {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} { return {} }
  set times {}
  dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
    lappend times {*}[dict values $corners]
  }
  if {$times eq {}} { return {} }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# SRAM clock pins on the register tree
# each gets a buffer of its own beside its clock pin, fed from a leaf of its clock. hung on a leaf net directly, a
# line-buffer SRAM 108 um from the leaf buffer saw 161 ps of wire delay and 365 ps of slew. the leaf is the one
# whose arrival, with the feed, comes closest to the mean clock arrival of the registers that drive the SRAM's
# inputs. chosen by distance alone, two line-buffer SRAMs of the seventh run hung on a register leaf 170 ps after
# their address registers, which sit behind a clock gate, and hold repair stopped at -77 ps on their inputs
set feed_ps_per_um 0.5
set feed_reach 110000
foreach entry $::sram_clock_sinks {
  lassign $entry sram sinks
  set pin [$sram findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y

  set inputs {}
  foreach term [$sram getITerms] {
    if {[$term isInputSignal] && $term ne $pin && [$term getNet] ne "NULL"} {
      lappend inputs [sta::find_pin "[$sram getName]/[[$term getMTerm] getName]"]
    }
  }
  set launch_times {}
  foreach start [get_fanin -to $inputs -startpoints_only -flat -only_cells] {
    set clock_pin "[sta::get_full_name $start]/CLK"
    set time [pin_arrival $clock_pin]
    if {$time ne {}} { lappend launch_times $time }
  }
  set target {}
  if {$launch_times ne {}} {
    set target [expr {[tcl::mathop::+ {*}$launch_times] / [llength $launch_times]}]
  }

  set chosen {}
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
    set score $distance
    if {$target ne {}} {
      set time [pin_arrival "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
      if {$time eq {} || $distance > $feed_reach} continue
      set score [expr {abs($time + $distance * 1e-15 * $feed_ps_per_um - $target)}]
    }
    if {$chosen eq {} || $score < [lindex $chosen 1]} {
      set chosen [list $net $score $distance]
    }
  }
  lassign $chosen nearest score nearest_distance

  set name "sram_clock_[llength [$block getInsts]]"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] $name]
  set output [odb::dbNet_create $block "${name}_y"]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $nearest
  [$buffer findITerm Y] connect $output
  $pin connect $output
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  set launch [expr {$target eq {} ? "none" : [format "%.1f ps" [expr {$target * 1e12}]]}]
  puts "[$sram getName] clock buffered from [$nearest getName], [format %.1f [expr {$nearest_distance / 1000.0}]] um\
    away, launching registers at $launch, [llength $launch_times] of them"
}
estimate_parasitics -placement

# registers on a branch net of a tree move to a sink net before routing, where a move costs no route
source flow/scripts/clock_branch.tcl
set branch_moves 0
foreach entry [branch_registers $block] {
  lassign $entry term net sink current distance
  $term disconnect
  $term connect $sink
  incr branch_moves
  puts [format "register %s moved from branch net %s, %.1f um from its driver, to %s, %.1f um" \
    [[$term getInst] getName] [$net getName] [expr {$current / 1000.0}] [$sink getName] [expr {$distance / 1000.0}]]
}
puts "registers moved off branch nets: $branch_moves"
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
