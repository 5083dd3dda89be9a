source $::env(SCRIPTS_DIR)/load.tcl
load_design ../base/6_final.odb ../base/6_final.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set db [ord::get_db]
set block [ord::get_db_block]

# sign-off's extraction, each corner's file to its own scene
read_spef -corner slow $::env(ECO_PARASITICS)/SS.spef
read_spef -corner fast $::env(ECO_PARASITICS)/FF.spef

# slack and electrical figures
proc violators {check scene} {
  sta::redirect_string_begin
  report_check_types $check -violators -scenes $scene
  return [regexp -all -line {\(VIOLATED\)$} [sta::redirect_string_end]]
}
proc worst_slack {side scene} {
  set worst {}
  foreach end [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq {} || [$end slack] < $worst} { set worst [$end slack] }
  }
  return [sta::format_time $worst 1]
}
proc eco_report {stage} {
  set report $::env(REPORTS_DIR)/eco_$stage.rpt
  set summary [open $report w]
  foreach scene {slow fast} {
    set line [format "eco %s %s: setup %s ps, hold %s ps, slew over the limit at %d pins, capacitance at %d" \
      $stage $scene [worst_slack max $scene] [worst_slack min $scene] \
      [violators -max_slew $scene] [violators -max_capacitance $scene]]
    puts $line
    puts $summary $line
  }
  close $summary
  report_checks -path_delay max -scenes slow -group_path_count 5 -format end >> $report
  report_checks -path_delay min -scenes fast -group_path_count 5 -format end >> $report
  report_check_types -max_slew -max_capacitance -violators >> $report
}
eco_report before

# misses by scene, kind and pin, slack in ps
proc check_misses {check scene} {
  sta::redirect_string_begin
  report_check_types $check -violators -scenes $scene
  set misses [dict create]
  foreach {line pin slack} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+(-[0-9.]+) \(VIOLATED\)$} \
    [sta::redirect_string_end]] {
    dict set misses $pin $slack
  }
  return $misses
}
proc path_misses {side scene} {
  set misses [dict create]
  foreach end [find_timing_paths -path_delay $side -scenes $scene -slack_max 0 -group_path_count 100000 \
    -endpoint_path_count 1] {
    set pin [get_full_name [$end pin]]
    set slack [expr {[$end slack] * 1e12}]
    if {![dict exists $misses $pin] || $slack < [dict get $misses $pin]} { dict set misses $pin $slack }
  }
  return $misses
}
proc all_misses {} {
  set misses [dict create]
  foreach scene {slow fast} {
    dict set misses $scene setup [path_misses max $scene]
    dict set misses $scene hold [path_misses min $scene]
    dict set misses $scene slew [check_misses -max_slew $scene]
    dict set misses $scene capacitance [check_misses -max_capacitance $scene]
  }
  return $misses
}

# a swap must leave every miss of every kind at both scenes as it was or better, so that nothing is traded
# between corners. 0.02 ps covers the rounding of the check reports
proc no_worse {before after} {
  dict for {scene kinds} $after {
    dict for {kind misses} $kinds {
      set old [dict get $before $scene $kind]
      dict for {pin slack} $misses {
        if {![dict exists $old $pin] || $slack < [dict get $old $pin] - 0.02} { return 0 }
      }
    }
  }
  return 1
}
proc miss_count {misses kinds} {
  set count 0
  foreach scene {slow fast} {
    foreach kind $kinds { incr count [dict size [dict get $misses $scene $kind]] }
  }
  return $count
}

# threshold flavours, slowest first. the kit draws every flavour of a cell with the same size and pins, and
# only the implant layers differ, so a swap keeps every wire. the stage checks the pair before each swap
set flavours {R L SL}
proc footprint {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach term [$master getMTerms] {
    lappend shapes [$term getName] [$term getSigType] [$term getIoType]
    foreach pin [$term getMPins] {
      foreach box [$pin getGeometry] {
        set layer [$box getTechLayer]
        lappend shapes [expr {$layer eq "NULL" ? "via" : [$layer getName]}] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ni {ROUTING CUT}} continue
    lappend shapes [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  return $shapes
}
set footprints [dict create]
proc same_footprint {first second} {
  global footprints
  foreach master [list $first $second] {
    if {![dict exists $footprints [$master getName]]} { dict set footprints [$master getName] [footprint $master] }
  }
  return [expr {[dict get $footprints [$first getName]] eq [dict get $footprints [$second getName]]}]
}

# the flavour one step faster (1) or slower (-1), if the kit has it with the same footprint. dont_use is not
# asked, since it bars sizes and kinds of cell, and a swap keeps both
proc flavour_step {inst step} {
  global db flavours
  set master [$inst getMaster]
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [$master getName] -> base flavour]} { return NULL }
  set index [expr {[lsearch $flavours $flavour] + $step}]
  if {$index < 0 || $index >= [llength $flavours]} { return NULL }
  set other [$db findMaster $base[lindex $flavours $index]]
  if {$other eq "NULL" || ![same_footprint $master $other]} { return NULL }
  return $other
}

# one trial, of one or more swaps, timed again at both scenes and kept only if the miss it aims at improves
set misses [all_misses]
set swaps {}
proc try_swap {pairs scene kind pin} {
  global misses swaps
  set was [dict get $misses $scene $kind $pin]
  set olds {}
  foreach {inst master} $pairs {
    lappend olds $inst [$inst getMaster]
    $inst swapMaster $master
  }
  set after [all_misses]
  set now [expr {[dict exists $after $scene $kind $pin] ? [dict get $after $scene $kind $pin] : 0.0}]
  if {$now > $was + 0.02 && [no_worse $misses $after]} {
    set misses $after
    foreach {inst old} $olds {
      set master [[$inst getMaster] getName]
      lappend swaps [list [$inst getName] [$old getName] $master $kind $scene $pin $was $now]
      puts [format "swap %s %s to %s for %s at %s on %s, %.2f to %.2f ps" [$inst getName] [$old getName] $master \
        $kind $scene $pin $was $now]
    }
    return 1
  }
  foreach {inst old} $olds { $inst swapMaster $old }
  puts [format "swap of %d cells for %s at %s on %s not kept, %.2f to %.2f ps%s" [expr {[llength $pairs] / 2}] \
    $kind $scene $pin $was $now [expr {[no_worse $misses $after] ? "" : ", other misses worse"}]]
  return 0
}

# the reports give pins by their sta names, in which odb's escaped brackets are bare, so findITerm misses
# every pin of a bused register. a pin that sta can't find either stops the stage
proc db_term {name} {
  set pin [sta::find_pin $name]
  if {$pin in {"" NULL}} { error "eco: no pin $name in the block" }
  return [sta::sta_to_db_pin $pin]
}

proc signal_driver {net} {
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { return NULL }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return [$term getInst] }
  }
  return NULL
}
proc setup_spare {pins} {
  set spare 1e6
  if {![llength $pins]} { return $spare }
  foreach scene {slow fast} {
    foreach end [find_timing_paths -through $pins -path_delay max -scenes $scene -group_path_count 1 \
      -endpoint_path_count 1] {
      set spare [expr {min($spare, [$end slack] * 1e12)}]
    }
  }
  return $spare
}
proc output_pins {inst} {
  set pins {}
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} { lappend pins [sta::find_pin [$term getName]] }
  }
  return $pins
}

# wires before the swaps, to show that they write none
proc wire_figures {} {
  set figures {0 0}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { set figures [list [expr {[lindex $figures 0] + [$wire count]}] \
      [expr {[lindex $figures 1] + [$wire length]}]] }
  }
  return $figures
}
set wires [wire_figures]

# slew by a faster driver, then by faster cells ahead of its inputs, then by slower loads. hold by slower cells
# of the path, those with the most setup slack first. a miss that the swaps improve is taken up again in the
# next round
for {set round 1} {$round <= 4} {incr round} {
  set kept 0
  foreach scene {slow fast} {
    set tried [dict create]
    foreach pin [dict keys [dict get $misses $scene slew]] {
      if {![dict exists $misses $scene slew $pin]} continue
      set term [db_term $pin]
      if {$term eq "NULL"} continue
      set driver [expr {[$term isOutputSignal] ? [$term getInst] : [signal_driver [$term getNet]]}]
      if {$driver eq "NULL" || [dict exists $tried [$driver getName]]} continue
      dict set tried [$driver getName] 1
      set candidates [list $driver]
      foreach input [$driver getITerms] {
        if {[$input isInputSignal]} { lappend candidates [signal_driver [$input getNet]] }
      }
      foreach inst $candidates {
        if {$inst eq "NULL"} continue
        set faster [flavour_step $inst 1]
        if {$faster ne "NULL" && [try_swap [list $inst $faster] $scene slew $pin]} { incr kept }
        if {![dict exists $misses $scene slew $pin]} break
      }

      # on a wide net the wire, not the driver, sets the slew at the far pins. slower flavours of the loads
      # have less input capacitance, and those with setup slack to spare are swapped together
      if {![dict exists $misses $scene slew $pin]} continue
      set loads {}
      foreach load [[$term getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        set slower [flavour_step $inst -1]
        if {$slower eq "NULL"} continue
        lappend loads [list $inst $slower [setup_spare [output_pins $inst]]]
      }
      puts "[llength $loads] loads of [[$term getNet] getName] have a slower flavour"
      foreach spare {10 30} {
        set pairs {}
        foreach load $loads {
          if {[lindex $load 2] > $spare} { lappend pairs [lindex $load 0] [lindex $load 1] }
        }
        if {[llength $pairs] && [try_swap $pairs $scene slew $pin]} { incr kept; break }
      }
    }
    foreach pin [dict keys [dict get $misses $scene hold]] {
      if {![dict exists $misses $scene hold $pin]} continue
      set endpoint [sta::find_pin $pin]
      if {$endpoint in {"" NULL}} continue
      set ends [find_timing_paths -to $endpoint -path_delay min -scenes $scene -group_path_count 1 \
        -endpoint_path_count 1]
      if {![llength $ends]} continue
      set candidates {}
      foreach path_pin [[[lindex $ends 0] path] pins] {
        if {[$path_pin is_top_level_port] || ![$path_pin is_driver]} continue
        set term [sta::sta_to_db_pin $path_pin]
        if {$term eq "NULL" || [signal_driver [$term getNet]] eq "NULL"} continue
        set inst [$term getInst]
        if {[flavour_step $inst -1] eq "NULL"} continue
        set spare [setup_spare [list $path_pin]]
        if {$spare > 5} { lappend candidates [list $inst $spare] }
      }
      foreach candidate [lsort -real -decreasing -index 1 $candidates] {
        set inst [lindex $candidate 0]
        if {[try_swap [list $inst [flavour_step $inst -1]] $scene hold $pin]} { incr kept }
        if {![dict exists $misses $scene hold $pin]} break
      }
    }
  }
  puts "swap round $round: [llength $swaps] swaps kept in all, [miss_count $misses {slew capacitance hold}] misses left"
  if {!$kept} break
}
set report [open $::env(REPORTS_DIR)/eco_swaps.rpt w]
foreach swap $swaps { puts $report $swap }
close $report
eco_report swapped
if {[wire_figures] ne $wires} { error "flavour swaps changed the wires" }

# the constraints are copied by content, since the routed block's may be a link to a run kept read-only
proc write_results {} {
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  set source [open $::env(RESULTS_DIR)/../base/6_final.sdc]
  set constraints [read $source]
  close $source
  foreach name {6_1_fill.sdc 6_final.sdc} {
    set copy [open $::env(RESULTS_DIR)/$name w]
    puts -nonewline $copy $constraints
    close $copy
  }
}

# placement and connectivity before repair
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [[$inst getMaster] getName]
}
set pin_counts [dict create]
foreach net [$block getNets] {
  dict set pin_counts [$net getName] [llength [$net getITerms]]
}

# registers on a branch net of a clock tree
# the tree stage moves them before routing, and this covers a block routed without that. both nets are routed
# again, so the move waits for ECO_REROUTE: on the seventh run's block the router's first pass over the whole
# block took 1 h 43 min, and the route was stopped in its second pass
source flow/scripts/clock_branch.tcl
set clock_moves {}
foreach entry [branch_registers $block] {
  lassign $entry term net sink current distance
  set name [get_full_name [sta::find_pin [string map {\\ {}} "[[$term getInst] getName]/[[$term getMTerm] getName]"]]]
  set before [format %.1f [get_property [get_pins $name] slew_max]]
  if {!$::env(ECO_REROUTE)} {
    puts [format "clock %s left on %s, %.1f um from its driver, slew %s ps: a move to %s needs ECO_REROUTE=1" \
      $name [$net getName] [expr {$current / 1000.0}] $before [$sink getName]]
    continue
  }
  $term disconnect
  $term connect $sink
  lappend clock_moves $net $sink
  puts [format "clock %s moved from %s, %.1f um from its driver, to %s, %.1f um, slew %s ps before" $name \
    [$net getName] [expr {$current / 1000.0}] [$sink getName] [expr {$distance / 1000.0}] $before]
}
if {[llength $clock_moves]} {
  set misses [all_misses]
  eco_report moved
}

# metal-free result, when the swaps leave nothing or new metal is not wanted, and no clock pin moved
set leftovers [miss_count $misses {slew capacitance hold}]
if {![llength $clock_moves] && (!$leftovers || !$::env(ECO_REROUTE))} {
  puts "eco without new metal: [llength $swaps] swaps, $leftovers misses left"
  foreach scene {slow fast} {
    foreach kind {slew capacitance hold} {
      dict for {pin slack} [dict get $misses $scene $kind] {
        puts [format "left %s %s %s %.2f" $scene $kind $pin $slack]
      }
    }
  }
  write_results
  exit
}

remove_fillers

# routing markers of the checker as {type|nets|box} keys. those of the block as read are accepted
proc route_markers {name} {
  set file $::env(REPORTS_DIR)/eco_$name.rpt
  drt::check_drc -output_file $file
  set markers [dict create]
  set report [open $file]
  foreach {- type sources box} [regexp -all -inline -line {violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = (.*)$} \
    [read $report]] {
    dict set markers "$type|$sources|$box" $sources
  }
  close $report
  return $markers
}
set accepted [route_markers drc_before]

source_step_tcl PRE GLOBAL_ROUTE
global_route -start_incremental

# nets that repair changes get placement estimates, the others keep the extracted values. the global-route
# source fails here (RSZ-0074), since the routed block holds no global routes for the nets left alone
est::set_parasitics_src placement

# slew, capacitance and hold
# capacitance takes the slew margin, as the flow sets none of its own
if {[miss_count $misses {slew capacitance}]} {
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN) -verbose
}
if {[miss_count $misses hold]} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
}

# repair_timing can leave hold misses at the fast corner (RSZ-0064), each of which gets a buffer at its pin
for {set round 1} {$round <= 3} {incr round} {
  set ends [find_timing_paths -path_delay min -scenes fast -slack_max 0 -group_path_count 1000 -endpoint_path_count 1]
  if {![llength $ends]} break
  foreach end $ends {
    set pin [$end pin]
    if {[$pin is_top_level_port]} continue
    set name [get_full_name $pin]
    lassign [[db_term $name] getAvgXY] found x y
    set buffer eco_hold_[llength [$block getInsts]]
    insert_buffer -buffer_cell $::env(HOLD_BUF_CELL) -load_pins $name -buffer_name $buffer -net_name ${buffer}_net \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    puts "hold buffer $buffer at $name, [sta::format_time [$end slack] 1] ps before"
  }
}
eco_report repaired

# legalize new and resized cells only
# every unchanged cell is locked for the legalizer and set back to PLACED after it, so that the routed cells stay
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [dict get $placed $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
puts "new or resized cells: [llength $changed]"
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires of every net whose pins changed or moved
proc clear_wires {nets} {
  foreach net $nets {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}
set touched [dict create]
foreach inst $changed {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL"} { dict set touched $net 1 }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $pin_counts $name] || [dict get $pin_counts $name] != [llength [$net getITerms]]} {
    dict set touched $net 1
  }
}

# a wire of another net on M1 or M2 over a new or moved cell can block its pins, so that net is rerouted too
set bin [expr {5 * [$block getDbUnitsPerMicron]}]
set cell_bins [dict create]
foreach inst $changed {
  set box [$inst getBBox]
  for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
    for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
      dict lappend cell_bins $x,$y [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
proc over_changed {level left bottom right top} {
  global bin cell_bins
  if {$level > 2} { return 0 }
  for {set x [expr {$left / $bin}]} {$x <= $right / $bin} {incr x} {
    for {set y [expr {$bottom / $bin}]} {$y <= $top / $bin} {incr y} {
      if {![dict exists $cell_bins $x,$y]} continue
      foreach box [dict get $cell_bins $x,$y] {
        lassign $box xl yl xh yh
        if {$left < $xh && $right > $xl && $bottom < $yh && $top > $yl} { return 1 }
      }
    }
  }
  return 0
}

# shapes of a wire as {kind layer-or-via routing-level x y left bottom right top}. the iterator hands out one
# shape object that each step overwrites, so the figures are copied at once
proc wire_shapes {wire} {
  set shapes {}
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        lappend shapes [list via $via [[$via getBottomLayer] getRoutingLevel] {*}[$shape getViaXY] {*}$box]
      } else {
        set layer [$shape getTechLayer]
        lappend shapes [list wire $layer [$layer getRoutingLevel] 0 0 {*}$box]
      }
    }
  }
  return $shapes
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched $net] || [$net getWire] eq "NULL"} continue
  foreach shape [wire_shapes [$net getWire]] {
    lassign $shape kind object level x y left bottom right top
    if {[over_changed $level $left $bottom $right $top]} {
      dict set touched $net 1
      break
    }
  }
}

# the incremental global route takes a net as changed once a pin of it is connected again
proc mark_changed {nets} {
  foreach net $nets {
    set term [lindex [$net getITerms] 0]
    if {$term eq ""} continue
    $term disconnect
    $term connect $net
  }
}
clear_wires [dict keys $touched]
mark_changed [dict keys $touched]
puts "nets rerouted: [dict size $touched]"
global_route -end_incremental -verbose

# every other net is held for the route: special, with its shapes copied as special wires, so that the router
# keeps clear of them, and its own wire detached until the route is done. the router drops the regular wires of
# special nets, and without the copies it routed through them. the stored access points of the held pins
# are cleared, since pin access leaves special nets out and the write-back then crashed on the old ones
proc hold_net {net} {
  set wire [$net getWire]
  $net setSpecial
  $net clearGuides
  foreach term [$net getITerms] { $term clearPrefAccessPoints }
  if {$wire eq "NULL"} { return $wire }
  set copy [odb::dbSWire_create $net ROUTED]
  foreach shape [wire_shapes $wire] {
    lassign $shape kind object level x y left bottom right top
    if {$kind eq "via"} {
      odb::dbSBox_create $copy $object $x $y NONE
    } else {
      odb::dbSBox_create $copy $object $left $bottom $right $top NONE
    }
  }
  $wire detach
  return $wire
}
proc release_net {net wire} {
  foreach copy [$net getSWires] { odb::dbSWire_destroy $copy }
  $net clearSpecial
  set routed [$net getWire]
  if {$routed ne "NULL"} { odb::dbWire_destroy $routed }
  if {$wire ne "NULL"} { $wire attach $net }
}
# detailed route on four threads, since runs repeat exactly only at a fixed thread count
# a new marker in the checker's report after the route, or DRT-1231 (a pin without access point), sends every
# net named in it to the next route with new guides. the router does not see every rule against a held net's
# copied shapes (corner spacing), and it marks some of those shapes against their own net. the route stops after
# its first passes, since later ones only work on such markers
set_thread_count 4
for {set attempt 1} {1} {incr attempt} {
  set held [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched $net]} continue
    dict set held $net [hold_net $net]
  }
  puts "route $attempt: [dict size $touched] nets routed, [dict size $held] held"
  set route_log $::env(LOG_DIR)/eco_route_$attempt.log
  utl::teeFileBegin $route_log
  set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc_$attempt.rpt \
    -droute_end_iter 4 -verbose 1} message]
  utl::teeFileEnd
  dict for {net wire} $held {
    release_net $net $wire
  }

  set stranded [dict create]
  set log [open $route_log]
  foreach line [split [read $log] \n] {
    if {![string match *DRT-1231* $line]} continue
    foreach word [split $line] {
      set word [string trim $word ".,:;()"]
      set term [$block findITerm $word]
      if {$term ne "NULL" && [$term getNet] ne "NULL"} { dict set stranded [$term getNet] 1 }
      set net [$block findNet $word]
      if {$net ne "NULL"} { dict set stranded $net 1 }
    }
  }
  close $log
  set marked 0
  if {!$failed} {
    dict for {marker sources} [route_markers drc_$attempt] {
      if {[dict exists $accepted $marker]} continue
      incr marked
      foreach source $sources {
        if {![string match net:* $source]} continue
        set net [$block findNet [string range $source 4 end]]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set stranded $net 1 }
      }
    }
  }
  if {!$failed && !$marked} break
  if {$attempt == 3 || ![dict size $stranded]} {
    error "detailed route left [expr {$failed ? $message : "$marked new markers"}]"
  }
  puts "route $attempt: [expr {$failed ? $message : "$marked new markers"}], [dict size $stranded] nets to route again"
  global_route -start_incremental
  foreach net [dict keys $stranded] {
    dict set touched $net 1
  }
  clear_wires [dict keys $stranded]
  mark_changed [dict keys $stranded]
  global_route -end_incremental
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} { error "nets left unrouted" }

# fill, supplies and results
filler_placement $::env(FILL_CELLS)
check_placement
source flow/scripts/global_connect.tcl
write_results
