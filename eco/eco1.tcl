source $::env(SCRIPTS_DIR)/load.tcl
load_design ../eco/6_final.odb ../eco/6_final.sdc
set_propagated_clock [all_clocks]
set db [ord::get_db]
set block [ord::get_db_block]
set summary [open $::env(REPORTS_DIR)/eco1_summary.rpt w]
proc note {line} {
  global summary
  puts $line
  puts $summary $line
  flush $summary
}

# the start: each net's pin count, to find the nets that the change touches
set pin_counts [dict create]
foreach net [$block getNets] {
  dict set pin_counts [$net getName] [llength [$net getITerms]]
}
set start_insts [llength [$block getInsts]]

# fill is taken out for the route, as in the flow, and put back as it was after it, but where a new cell stands
proc is_fill {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
}
set fills {}
foreach inst [$block getInsts] {
  if {[is_fill $inst]} {
    lappend fills [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
}
remove_fillers

source flow/scripts/route_layers.tcl
global_route -start_incremental

# edits
proc master {name} {
  global db
  set found [$db findMaster $name]
  if {$found eq "NULL"} { error "eco1: no cell $name" }
  return $found
}
proc inst {name} {
  set found [[ord::get_db_block] findInst $name]
  if {$found eq "NULL"} { error "eco1: no instance $name" }
  return $found
}
proc pin {inst_name pin_name} {
  set term [[inst $inst_name] findITerm $pin_name]
  if {$term eq "NULL"} { error "eco1: no pin $pin_name on $inst_name" }
  return $term
}
proc net_of {inst_name pin_name} {
  set net [[pin $inst_name $pin_name] getNet]
  if {$net eq "NULL"} { error "eco1: $inst_name/$pin_name is not connected" }
  return $net
}
proc new_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} { error "eco1: net $name exists" }
  return [odb::dbNet_create $block $name]
}
set added {}
proc new_cell {master_name name near} {
  global added
  set cell [odb::dbInst_create [ord::get_db_block] [master $master_name] $name]
  if {$cell eq "NULL"} { error "eco1: instance $name exists" }
  lappend added [list $cell $near]
  return $cell
}
proc hook {cell pin_name net} {
  set term [$cell findITerm $pin_name]
  if {$term eq "NULL"} { error "eco1: no pin $pin_name on [$cell getName]" }
  $term connect $net
}
proc move {term net} {
  $term disconnect
  $term connect $net
}
# the only sink of a register output before the change
proc single_sink {net} {
  set sinks {}
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} { lappend sinks $term }
  }
  if {[llength $sinks] != 1} { error "eco1: [$net getName] has [llength $sinks] sinks" }
  return [lindex $sinks 0]
}
proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return [$term getInst] }
  }
  error "eco1: [$net getName] has no driver"
}

# third stage of a synchronizer, the root of its domain's reset tree. the scan-mode mux that took the second
# stage takes the third. a second mux on the second stage, with the same select and pin terms, feeds the copies
proc third_stage {sync domain} {
  set second $sync.u_second
  set second_qn [net_of $second QN]
  set mux_term [single_sink $second_qn]
  set mux [$mux_term getInst]
  if {[[$mux getMaster] getName] ne "AOI21x1_ASAP7_75t_R"} { error "eco1: $sync mux is [[$mux getMaster] getName]" }

  set inverted [new_net $sync.third_d]
  set invert [new_cell INVx1_ASAP7_75t_R eco1_${domain}_third_d $second]
  hook $invert A $second_qn
  hook $invert Y $inverted

  set third [new_cell DFFASRHQNx1_ASAP7_75t_R $sync.u_third $second]
  hook $third CLK [net_of $second CLK]
  hook $third D $inverted
  foreach tie_pin {RESETN SETN} {
    set tie_net [new_net $sync.u_third_[string tolower $tie_pin]]
    set tie [new_cell TIEHIx1_ASAP7_75t_L $sync.u_third_[string tolower $tie_pin]_tie $second]
    hook $tie H $tie_net
    hook $third $tie_pin $tie_net
  }
  set third_qn [new_net $sync.third_qn]
  hook $third QN $third_qn
  move $mux_term $third_qn

  set settled_n [new_net ${domain}_rst_settled_mux_n]
  set settled [new_net ${domain}_rst_settled_n]
  set select [new_cell AOI21x1_ASAP7_75t_R eco1_${domain}_settled_mux $second]
  foreach term [$mux getITerms] {
    set name [[$term getMTerm] getName]
    if {$name in {VDD VSS}} continue
    if {$term eq $mux_term} {
      hook $select $name $second_qn
    } elseif {$name eq "Y"} {
      hook $select Y $settled_n
    } else {
      hook $select $name [$term getNet]
    }
  }
  set restore [new_cell INVx1_ASAP7_75t_R eco1_${domain}_settled_inv $second]
  hook $restore A $settled_n
  hook $restore Y $settled
  return $settled
}

# copy of the third stage beside a group of gates: a plain flop at the handshake register's drive on its clock net,
# beside it, and an inverter of the handshake branch's kind beside the branch's own, driving the gates' reset pin.
# the flavours match the branch's delay on placement estimates with the derates out. the core's and bvalid's
# handshake registers carry more load than a copy, and copies of their flavour were 25 to 30 ps early at SS
proc reset_copy {copy domain settled gates flop_master inverter} {
  set first_gate [lindex $gates 0].u_and
  set branch [driver_of [net_of $first_gate A]]
  set register [driver_of [[$branch findITerm A] getNet]]
  set flop [new_cell $flop_master $copy.u_flop [$register getName]]
  hook $flop CLK [[$register findITerm CLK] getNet]
  hook $flop D $settled
  set qn [new_net $copy.qn]
  hook $flop QN $qn
  set rst_n [new_net ${domain}_rst_[string range $copy [string last _ $copy]+1 end]_n]
  set restore [new_cell $inverter eco1_[string range $copy 2 end]_inv [$branch getName]]
  hook $restore A $qn
  hook $restore Y $rst_n
  foreach gate $gates {
    move [pin $gate.u_and B] $rst_n
  }
  note "eco1 $copy: clock [[[$register findITerm CLK] getNet] getName] of [$register getName],\
    [llength $gates] gates, $flop_master and $inverter"
}

set core_settled [third_stage u_core_reset_sync core]
set cfg_settled [third_stage u_cfg_reset_sync cfg]
reset_copy u_core_reset_west core $core_settled u_gate_s_axis_tready DFFHQNx1_ASAP7_75t_R INVx1_ASAP7_75t_SL
reset_copy u_core_reset_east core $core_settled u_gate_m_axis_tvalid DFFHQNx1_ASAP7_75t_R INVx1_ASAP7_75t_R
reset_copy u_cfg_reset_north cfg $cfg_settled \
  {u_gate_s_axil_awready u_gate_s_axil_wready u_gate_s_axil_arready u_gate_s_axil_rvalid} \
  DFFHQNx1_ASAP7_75t_L INVx2_ASAP7_75t_R
reset_copy u_cfg_reset_bvalid cfg $cfg_settled u_gate_s_axil_bvalid DFFHQNx1_ASAP7_75t_R INVx1_ASAP7_75t_R
source flow/scripts/global_connect.tcl

# placement
# each new cell starts on the cell that it stands beside, and the legalizer takes it to the nearest free sites
# with every other cell locked. the fill is out, so every site that it held is free
foreach entry $added {
  lassign $entry cell near
  $cell setLocation {*}[[inst $near] getLocation]
  $cell setPlacementStatus PLACED
}
note "eco1 cells added: [llength $added]"
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact -index 0 $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach entry $added {
  lassign $entry cell near
  lassign [$cell getLocation] x y
  lassign [[inst $near] getLocation] near_x near_y
  note [format "eco1 placed %s %s at %.3f %.3f, %.2f um from %s" [$cell getName] [[$cell getMaster] getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [ord::dbu_to_microns [expr {abs($x - $near_x) + abs($y - $near_y)}]] $near]
}
check_placement -verbose

# the new registers' slack, and the arrivals at each gated output through the handshake register (A) and through the
# copy (B), late and early, on placement estimates with the derates left out
estimate_parasitics -placement
foreach scene {slow fast} {
  foreach flop {u_core_reset_sync.u_third u_cfg_reset_sync.u_third u_core_reset_west.u_flop u_core_reset_east.u_flop
      u_cfg_reset_north.u_flop u_cfg_reset_bvalid.u_flop} {
    set line [format "eco1 %s %s/D:" $scene $flop]
    foreach {side check} {max setup min hold} {
      set path [lindex [find_timing_paths -to [get_pins $flop/D] -path_delay $side -scenes $scene] 0]
      append line [format " %s %s ps" $check [sta::format_time [$path slack] 1]]
    }
    note $line
  }
}
unset_timing_derate
foreach scene {slow fast} {
  foreach port {s_axis_tready m_axis_tvalid s_axil_awready s_axil_wready s_axil_bvalid s_axil_arready s_axil_rvalid} {
    foreach edge {rise fall} {
      set line [format "eco1 %s %s %s:" $scene $port $edge]
      foreach input {A B} {
        foreach side {max min} {
          set path [lindex [find_timing_paths -${edge}_to [get_ports $port] -through [get_pins u_gate_$port.u_and/$input] \
            -path_delay $side -scenes $scene] 0]
          append line [format " %s %s %s" $input $side [sta::format_time [$path data_arrival_time] 1]]
        }
      }
      note $line
    }
  }
}

# nets to route: every net of a new cell and every net whose pins changed
set touched [dict create]
foreach entry $added {
  foreach term [[lindex $entry 0] getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched $net 1 }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} continue
  if {![dict exists $pin_counts $name] || [dict get $pin_counts $name] != [llength [$net getITerms]]} {
    dict set touched $net 1
  }
}
foreach net [dict keys $touched] {
  note "eco1 net changed: [$net getName], [llength [$net getITerms]] pins"
}
note "eco1 nets changed: [dict size $touched]"
global_route -end_incremental -verbose

# every signal net is routed again from its guide: release 1.0's kept guides, and the new guides of the changed nets.
# the router's own check reads 946 markers in 1.0's final block as read back, and an incremental route of the
# changed nets worked on them over the whole block without an end (two trials in the ECO's record)
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr rerouted
}
note "eco1 nets rerouted: $rerouted, all signal nets"

# the route of release 1.0's flow, with its arguments and its antenna repair
set_thread_count $::env(NUM_CORES)
set route_args [concat [list -output_drc $::env(REPORTS_DIR)/eco1_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/eco1_maze.log] $::env(DETAILED_ROUTE_ARGS)]
set started [clock seconds]
detailed_route {*}$route_args
note "eco1 route: [expr {[clock seconds] - $started}] s on $::env(NUM_CORES) threads"
if {!$::env(SKIP_ANTENNA_REPAIR_POST_DRT)} {
  set rounds 1
  if {[repair_antennas]} {
    detailed_route {*}$route_args
  }
  while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$route_args
    incr rounds
  }
  note "eco1 antenna repair: $rounds rounds, [expr {[clock seconds] - $started}] s with the route"
}
check_antennas -report_file $::env(REPORTS_DIR)/eco1_antennas.log
if {![design_is_routed]} { error "eco1: nets left unrouted" }

# fill as it was, but under the new cells, and the kit's fill cells, widest first, in the gaps left beside
# them. filler_placement would take out and replace all the fill of the block
proc restore_fill {} {
  global fills added block
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict set rows [$box yMin] [list $row [$box xMin] [$box xMax] [$box yMax]]
  }
  set new_boxes [dict create]
  foreach entry $added {
    set box [[lindex $entry 0] getBBox]
    dict lappend new_boxes [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set left_out {}
  foreach fill $fills {
    lassign $fill name master_name x y orient status
    set master [master $master_name]
    set right [expr {$x + [$master getWidth]}]
    set under 0
    if {[dict exists $new_boxes $y]} {
      foreach span [dict get $new_boxes $y] {
        if {$x < [lindex $span 1] && $right > [lindex $span 0]} { set under 1 }
      }
    }
    if {$under} {
      lappend left_out $name
      continue
    }
    set cell [odb::dbInst_create $block $master $name]
    $cell setOrient $orient
    $cell setLocation $x $y
    $cell setPlacementStatus $status
  }
  note "eco1 fill cells left out under the new cells: [llength $left_out], [join $left_out {, }]"

  set spans [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict for {y boxes} $new_boxes {
      if {$y < [$box yMax] && [lindex [dict get $rows $y] 3] > [$box yMin]} {
        dict lappend spans $y [list [$box xMin] [$box xMax]]
      }
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    dict for {y boxes} $new_boxes {
      if {$y < [$box yMax] && [lindex [dict get $rows $y] 3] > [$box yMin]} {
        dict lappend spans $y [list [$box xMin] [$box xMax]]
      }
    }
  }
  set masters {}
  foreach name $::env(FILL_CELLS) {
    if {[string match *_R $name]} { lappend masters [list [master $name] [[master $name] getWidth]] }
  }
  set masters [lsort -integer -decreasing -index 1 $masters]
  set count 0
  dict for {y taken} $spans {
    lassign [dict get $rows $y] row left right
    set start $left
    foreach span [concat [lsort -integer -index 0 $taken] [list [list $right $right]]] {
      lassign $span span_left span_right
      # a gap narrower than a site, such as at the keep-out's edge, stays empty as in the flow
      while {$span_left - $start > 0} {
        set placed 0
        foreach pair $masters {
          lassign $pair master width
          if {$width <= $span_left - $start} {
            set cell [odb::dbInst_create $block $master ECO1_FILLER_$count]
            incr count
            $cell setOrient [$row getOrient]
            $cell setLocation $start $y
            $cell setPlacementStatus PLACED
            set start [expr {$start + $width}]
            set placed 1
            break
          }
        }
        if {!$placed} break
      }
      set start [expr {max($start, $span_right)}]
    }
  }
  note "eco1 fill cells added beside the new cells: $count"
}
restore_fill
check_placement
source flow/scripts/global_connect.tcl
note "eco1 instances: $start_insts before, [llength [$block getInsts]] after"
close $summary
write_db $::env(RESULTS_DIR)/6_1_fill.odb
foreach name {6_1_fill.sdc 6_final.sdc} {
  file copy -force $::env(RESULTS_DIR)/../eco/6_final.sdc $::env(RESULTS_DIR)/$name
}
