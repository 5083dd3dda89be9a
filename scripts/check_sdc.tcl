source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECKED_ODB)

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which leaves every gated register unclocked in
# shift mode. that mode is checked with scan_en free, as the flow sees it
if {$::env(CHECK_MODE) ne "shift"} {
  set ::env(SIGNOFF_MODE) $::env(CHECK_MODE)
}

# every name in the mode's constraints must match
set sdc constraints/$::env(CHECK_MODE).sdc
if {[info exists ::env(CHECK_SDC)]} {
  set sdc $::env(CHECK_SDC)
}
utl::redirectStringBegin
set broken [catch {read_sdc $sdc} message]
set log [utl::redirectStringEnd]
puts $log
if {$broken} {
  puts "FAIL $sdc: $message"
  exit 1
}
set warnings [regexp -all -line {^\[WARNING STA-\d+\].*$} $log]
if {$warnings} {
  puts "FAIL $sdc: $warnings warnings"
  exit 1
}

# every endpoint constrained, every register clocked
utl::redirectStringBegin
check_setup -verbose
set report [utl::redirectStringEnd]
puts $report
if {[string trim $report] ne ""} {
  puts "FAIL $sdc: check_setup"
  exit 1
}
puts "check_sdc: $sdc clean"
