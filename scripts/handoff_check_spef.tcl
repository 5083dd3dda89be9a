set failures {}
proc failure {text} {
  global failures
  lappend failures $text
  puts "failure $text"
}

# the slow corner's libraries, enough to link the netlist
source [file join [file dirname [info script]] handoff_libraries.tcl]
read_signoff_libraries $::env(CHECK_STA)

read_verilog $::env(CHECK_NETLIST)
link_design dethead
set unmapped 0
foreach inst [get_cells *] {
  if {[get_property $inst liberty_cell] eq ""} {
    if {[incr unmapped] == 1} {
      failure "instance [get_full_name $inst] has no timing view"
    }
  }
}
puts "netlist: [llength [get_cells *]] instances, [llength [get_nets *]] nets, $unmapped without a timing view"

# each extraction corner in turn, replacing the one before
foreach spef $::env(CHECK_SPEFS) {
  if {[catch {read_spef $spef} message]} {
    failure "$spef cannot be read: $message"
    continue
  }
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers\.(.*)$} $report \
          -> count listed partial partly]} {
    failure "$spef: no annotation report"
    continue
  }

  # a driver without a load, such as a tree's dummy load or an unread input, has no parasitics to annotate
  set unannotated {}
  foreach name [concat $listed $partly] {
    set pin [get_pins -quiet $name]
    set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      lappend unannotated $name
    }
  }
  puts "spef $spef: $count unannotated and $partial partially annotated drivers,\
    [llength $unannotated] of them with a load"
  if {[llength $unannotated] > 0} {
    failure "$spef leaves [llength $unannotated] loaded drivers without parasitics, [lindex $unannotated 0] first"
  }
}

if {[llength $failures] > 0} {
  puts "handoff_check_spef FAIL [lindex $failures 0] ([llength $failures] failures)"
  exit 1
}
puts "handoff_check_spef PASS"
