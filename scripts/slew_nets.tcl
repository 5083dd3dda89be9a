if {[[ord::get_db] getChip] eq "NULL"} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) { read_liberty -corner $corner $lib }
  }
  read_db $::env(SLEW_ODB)
  read_sdc $::env(SLEW_SDC)
  set_propagated_clock [all_clocks]

  # the routed database is timed from its extraction, the global route from the flow's estimate
  if {[info exists ::env(SLEW_SPEF)]} {
    foreach corner $::env(CORNERS) { read_spef -corner $corner $::env(SLEW_SPEF) }
  } else {
    source $::env(LAYER_PARASITICS_FILE)
    source $::env(PRE_GLOBAL_ROUTE_TCL)
    estimate_parasitics -global_routing
  }
}
set block [ord::get_db_block]
set_cmd_units -time ns -capacitance fF

# failing pins, by sign-off corner
set failing {}
foreach {label report} $::env(SLEW_REPORTS) {
  set file [open $report]
  set seen {}
  foreach line [split [read $file] \n] {
    if {![string match *VIOLATED* $line]} continue
    if {[llength $line] != 5} { error "unparsed line in $report: $line" }
    lassign $line pin limit slew
    if {[dict exists $seen $pin]} continue
    dict set seen $pin 1
    lappend failing [list $label $pin $limit $slew]
  }
  close $file
  if {![dict size $seen]} { puts "no violators in $report" }
}

proc worst_slew {pin corner} {
  sta::redirect_string_begin
  report_slews -corner $corner -digits 6 $pin
  set text [sta::redirect_string_end]
  set worst 0.0
  foreach {- value} [regexp -all -inline {[0-9.]+:([0-9.]+)} $text] { set worst [expr {max($worst, $value)}] }
  return $worst
}

proc kind {net driver} {
  set kinds {}
  if {[$net getSigType] eq "CLOCK" || [sta::is_clock [sta::get_port_pin_error pin [driver_name $driver]]]} { lappend kinds clock }
  if {$driver ne "" && [is_instance_pin $driver]} {
    set master [[$driver getInst] getMaster]
    set name [[$driver getInst] getName]
    if {[$master isBlock]} { lappend kinds macro_output }
    if {[regexp {^TIE} [$master getName]]} { lappend kinds tie }
    if {[regexp {^(place|rebuffer|split|wire|clone|hold|input|output|max_length|load_slew)[0-9]} $name -> prefix]} { lappend kinds repair_$prefix }
    if {[regexp {^(BUF|INV|HB)} [$master getName]]} { lappend kinds buffer }
  } elseif {$driver ne ""} {
    lappend kinds port
  }
  foreach load [$net getITerms] {
    if {$load eq $driver} continue
    if {[[[$load getInst] getMaster] isBlock]} { lappend kinds macro_input }
    if {[$load getMTerm] ne "NULL" && [[$load getMTerm] getName] in {SI SE}} { lappend kinds scan_[[$load getMTerm] getName] }
  }
  join [lsort -unique $kinds] ,
}

proc is_instance_pin {term} { string match *dbITerm* $term }

proc driver_name {driver} {
  if {[is_instance_pin $driver]} { return [[$driver getInst] getName]/[[$driver getMTerm] getName] }
  return [$driver getName]
}

set out [open $::env(SLEW_NETS) w]
puts $out [join [concat {corner pin limit signoff_slew net driver driver_cell fanout kinds} \
  [lmap corner $::env(CORNERS) { string cat slew_ $corner }]] \t]
foreach entry $failing {
  lassign $entry label pin limit slew
  set found [sta::get_port_pin_error pin $pin]
  set net [[sta::sta_to_db_pin $found] getNet]
  set driver ""
  foreach term [$net getITerms] { if {[$term isOutputSignal]} { set driver $term } }
  foreach term [$net getBTerms] { if {[$term getIoType] eq "INPUT"} { set driver $term } }
  if {$driver eq ""} { error "no driver on [$net getName]" }
  set cell [expr {[is_instance_pin $driver] ? [[[$driver getInst] getMaster] getName] : "port"}]
  set fanout [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
  set slews [lmap corner $::env(CORNERS) { format %.1f [expr {[worst_slew $pin $corner] * 1000}] }]
  puts $out [join [concat [list $label $pin [expr {$limit * 1000}] [expr {$slew * 1000}] [$net getName] \
    [driver_name $driver] $cell $fanout [kind $net $driver]] $slews] \t]
}
close $out

# per failing net: driver input and output slew, pin and wire load
proc capacitance {net corner} {
  sta::redirect_string_begin
  report_net -corner $corner -digits 3 $net
  set text [sta::redirect_string_end]
  set found {}
  foreach kind {Pin Wire Total} {
    if {![regexp "$kind capacitance: (\\S+)" $text -> value]} { error "cannot read report_net for $net: $text" }
    lappend found [lindex [split $value -] end]
  }
  return $found
}

set out [open $::env(SLEW_NETS).nets w]
puts $out [join {net corner driver_cell input_slew output_slew pin_cap wire_cap total_cap} \t]
foreach net [lsort -unique [lmap entry $failing { [[sta::sta_to_db_pin [sta::get_port_pin_error pin [lindex $entry 1]]] getNet] getName }]] {
  set driver ""
  set db_net [$block findNet $net]
  foreach term [$db_net getITerms] { if {[$term isOutputSignal]} { set driver $term } }
  foreach corner $::env(CORNERS) {
    set input_slew -
    set cell port
    if {$driver ne ""} {
      set cell [[[$driver getInst] getMaster] getName]
      set input_slew 0.0
      foreach term [[$driver getInst] getITerms] {
        if {![$term isInputSignal]} continue
        set input_slew [expr {max($input_slew, [worst_slew [driver_name $term] $corner] * 1000)}]
      }
      set input_slew [format %.1f $input_slew]
    }
    set output_slew [expr {$driver eq "" ? "-" : [format %.1f [expr {[worst_slew [driver_name $driver] $corner] * 1000}]]}]
    puts $out [join [concat [list $net $corner $cell $input_slew $output_slew] [capacitance $net $corner]] \t]
  }
}
close $out

# pins over the Liberty limit and over each repair target, per loaded corner
proc over_limit {corner} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -corner $corner -max_count 10000000 -no_line_splits
  regexp -all {VIOLATED} [sta::redirect_string_end]
}
foreach corner $::env(CORNERS) { puts "slew over the Liberty limit at $corner: [over_limit $corner] pins" }
if {[info exists ::env(SLEW_TARGETS)]} {
  foreach target $::env(SLEW_TARGETS) {
    set_max_transition [expr {$target / 1000.0}] [current_design]
    foreach corner $::env(CORNERS) { puts "slew over $target ps at $corner: [over_limit $corner] pins" }
  }
}

# signal nets over each fanout, as a repair_design max_fanout would see them
if {[info exists ::env(SLEW_FANOUTS)]} {
  set fanouts {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    lappend fanouts [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
  }
  foreach limit $::env(SLEW_FANOUTS) {
    puts "signal nets with fanout over $limit: [llength [lmap count $fanouts { if {$count <= $limit} continue; set count }]]"
  }
}
