set_thread_count [expr {[info exists ::env(HOLD_THREADS)] ? $::env(HOLD_THREADS) : 4}]

if {[[ord::get_db] getChip] eq "NULL"} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) { read_liberty -corner $corner $lib }
  }
  read_db $::env(HOLD_ODB)
  read_sdc $::env(HOLD_SDC)
  source $::env(LAYER_PARASITICS_FILE)
  source $::env(PRE_GLOBAL_ROUTE_TCL)
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
}

proc clock_name {clock} { expr {$clock in {NULL {}} ? "-" : [get_name $clock]} }

set out [open $::env(HOLD_SLACKS) w]
foreach corner $::env(CORNERS) {
  set ends [find_timing_paths -path_delay min -corner $corner -group_path_count 10000000 -endpoint_path_count 1]
  if {[llength $ends] == 0} { error "no hold endpoints at corner $corner" }
  foreach end $ends {
    puts $out [join [list $corner [format %.3f [expr {[$end slack] * 1e12}]] \
      [get_full_name [$end pin]] [get_full_name [get_property $end startpoint]] \
      [clock_name [get_property $end startpoint_clock]] [clock_name [$end target_clk]]] \t]
  }
}
close $out
puts "hold slacks written to $::env(HOLD_SLACKS)"
