source $::env(SCRIPTS_DIR)/load.tcl
load_design ../base/6_final.odb ../base/6_final.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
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

# placement and connectivity before repair
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [[$inst getMaster] getName]
}
set pin_counts [dict create]
foreach net [$block getNets] {
  dict set pin_counts [$net getName] [llength [$net getITerms]]
}

remove_fillers
source_step_tcl PRE GLOBAL_ROUTE
global_route -start_incremental

# nets that repair changes get placement estimates, the others keep the extracted values. the global-route
# source fails here (RSZ-0074), since the routed block holds no global routes for the nets left alone
est::set_parasitics_src placement

# slew, capacitance and hold
# capacitance takes the slew margin, as the flow sets none of its own
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# repair_timing can leave hold misses at the fast corner (RSZ-0064), each of which gets a buffer at its pin
for {set round 1} {$round <= 3} {incr round} {
  set misses [find_timing_paths -path_delay min -scenes fast -slack_max 0 -group_path_count 1000 -endpoint_path_count 1]
  if {![llength $misses]} break
  foreach end $misses {
    set pin [$end pin]
    if {[$pin is_top_level_port]} continue
    set name [get_full_name $pin]
    lassign [[$block findITerm $name] getAvgXY] found x y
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
clear_wires [dict keys $touched]
puts "nets rerouted: [dict size $touched]"
global_route -end_incremental -verbose

# nets that keep their wires are special for the route and regular again after it. the router's first pass
# otherwise reroutes every regular net of the block, and was on course for over three hours at four threads.
# their guides go too, since the router stops on a special net's guide (DRT-0218)
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched $net]} continue
  $net setSpecial
  $net clearGuides
  lappend held $net
}
puts "nets held: [llength $held]"

# detailed route on four threads, since runs repeat exactly only at a fixed thread count
# DRT-1231 (a pin without access point) can stop it on nets that repair did not touch. their wires are cleared
# too and the route is run again, with new guides from a reconnected pin of each
set_thread_count 4
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1 -drc_report_iter_step 5]
for {set attempt 1} {1} {incr attempt} {
  set route_log $::env(LOG_DIR)/eco_route_$attempt.log
  utl::teeFileBegin $route_log
  set failed [catch {detailed_route {*}$route_args} message]
  utl::teeFileEnd
  if {!$failed} break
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
  if {$attempt == 3 || ![dict size $stranded]} { error "detailed route failed: $message" }
  puts "DRT-1231 on [dict size $stranded] nets: [lmap net [dict keys $stranded] { $net getName }]"
  global_route -start_incremental
  foreach net [dict keys $stranded] {
    $net clearSpecial
    set term [lindex [$net getITerms] 0]
    $term disconnect
    $term connect $net
  }
  clear_wires [dict keys $stranded]
  global_route -end_incremental
}
set bare 0
foreach net $held {
  $net clearSpecial
  if {[$net getWire] eq "NULL"} { incr bare }
}
if {$bare} { error "$bare held nets lost their wires in the route" }
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} { error "nets left unrouted" }

# fill, supplies and results
filler_placement $::env(FILL_CELLS)
check_placement
source flow/scripts/global_connect.tcl
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/../base/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/../base/6_final.sdc $::env(RESULTS_DIR)/6_final.sdc
