set db [ord::get_db]
set block [ord::get_db_block]
set chain_count 16

proc scan_xy {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# scan flops by leaf clock net
set groups [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend groups [[$inst findITerm CLK] getNet] $inst
  }
}

# groups ordered in eight bands, west to east and back
set die [$block getDieArea]
set band_height [expr {([$die yMax] - [$die yMin]) / 8}]
set keyed {}
dict for {net insts} $groups {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [scan_xy $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $insts]}]
  set band [expr {min(7, ($sum_y / [llength $insts] - [$die yMin]) / $band_height)}]
  lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $net]
}
set order [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]

# within a group, nearest neighbour from where the last group ended
set sequence {}
lassign [list [$die xMin] [$die yMin]] here_x here_y
foreach entry $order {
  set net [lindex $entry 2]
  set left [dict create]
  foreach inst [dict get $groups $net] {
    dict set left $inst [scan_xy $inst]
  }
  while {[dict size $left] > 0} {
    set best {}
    set best_distance {}
    dict for {inst xy} $left {
      lassign $xy x y
      set distance [expr {abs($x - $here_x) + abs($y - $here_y)}]
      if {$best eq {} || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    lappend sequence [list $best $net]
    lassign [dict get $left $best] here_x here_y
    dict unset left $best
  }
}

# chains of equal length, the longer ones first
set total [llength $sequence]
set base [expr {$total / $chain_count}]
set extra [expr {$total % $chain_count}]
set start 0
set record [open $::env(RESULTS_DIR)/scan_stitch.tsv w]
puts $record "chain\tposition\tinstance\tclock\tlockup"
set lockups 0
set buffer [$db findMaster BUFx4_ASAP7_75t_R]
set latch [$db findMaster DLLx1_ASAP7_75t_L]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$base + ($chain < $extra ? 1 : 0)}]
  set members [lrange $sequence $start [expr {$start + $length - 1}]]
  incr start $length

  # scan_in through a port buffer
  set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set head [odb::dbInst_create $block $buffer "scan_in_buf_$chain"]
  set head_net [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$head findITerm A] connect $port_net
  [$head findITerm Y] connect $head_net
  lassign [scan_xy [lindex $members 0 0]] x y
  $head setLocation $x $y
  $head setPlacementStatus PLACED
  set previous_net $head_net
  set previous_clock {}
  set previous_inst {}

  set position 0
  foreach member $members {
    lassign $member inst clock
    set si [$inst findITerm SI]
    $si disconnect

    # a lockup latch on the launching branch wherever the leaf clock changes
    set lockup ""
    if {$previous_clock ne {} && $previous_clock ne $clock} {
      set lockup "scan_lockup_${chain}_$position"
      set latch_inst [odb::dbInst_create $block $latch $lockup]
      set latch_net [odb::dbNet_create $block "scan_lockup_${chain}_${position}_q"]
      [$latch_inst findITerm CLK] connect $previous_clock
      [$latch_inst findITerm D] connect $previous_net
      [$latch_inst findITerm Q] connect $latch_net
      lassign [scan_xy $previous_inst] x y
      $latch_inst setLocation $x $y
      $latch_inst setPlacementStatus PLACED
      set previous_net $latch_net
      incr lockups
    }
    $si connect $previous_net
    puts $record "$chain\t$position\t[$inst getName]\t[$clock getName]\t$lockup"

    set previous_net [[$inst findITerm QN] getNet]
    set previous_clock $clock
    set previous_inst $inst
    incr position
  }

  # scan_out through a port buffer in place of the RTL's tie
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$port_net getITerms] {
    if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  set tail [odb::dbInst_create $block $buffer "scan_out_buf_$chain"]
  [$tail findITerm A] connect $previous_net
  [$tail findITerm Y] connect $port_net
  lassign [scan_xy $previous_inst] x y
  $tail setLocation $x $y
  $tail setPlacementStatus PLACED
}
close $record
puts "scan chains: $chain_count, flops: $total, lockup latches: $lockups"
