# registers on a branch net of a clock tree
# the tree builder can hang a register on a net between tree levels. in the seventh run one sat on a level-2
# net 99 um from its driver, with 122 ps of clock slew at TT against 60. such a register can move to the sink
# net of its tree whose driver is nearest, if that is under half the distance. sink nets have no buffer among
# their loads, the SRAM feeds among them
proc clock_net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return $term }
  }
  return NULL
}
proc clock_is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}
proc clock_root {net} {
  while {1} {
    set driver [clock_net_driver $net]
    if {$driver eq "NULL" || ![clock_is_buffer [$driver getInst]]} { return $net }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
proc clock_sink_nets {net} {
  set sinks {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && [clock_is_buffer [$term getInst]]} {
      set output [[[$term getInst] findITerm Y] getNet]
      if {$output ne "NULL"} { lappend sinks {*}[clock_sink_nets $output] }
    }
  }
  if {![llength $sinks]} { return [list $net] }
  return $sinks
}
proc clock_distance {net x y} {
  lassign [[clock_net_driver $net] getAvgXY] found driver_x driver_y
  return [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
}

# {register pin, its net, the nearer sink net, distance to each driver in dbu} for every such register
proc branch_registers {block} {
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [clock_net_driver $net] eq "NULL"} continue
    set branches 0
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {[$term isInputSignal] && [string match clkbuf_* [$inst getName]] && [clock_is_buffer $inst]} {
        incr branches
      }
    }
    if {$branches < 2} continue
    foreach term [$net getITerms] {
      if {![$term isInputSignal] || ![regexp {DFF|SDF|DHL|DLL} [[[$term getInst] getMaster] getName]]} continue
      lassign [$term getAvgXY] ok x y
      set current [clock_distance $net $x $y]
      set nearest {}
      foreach sink [clock_sink_nets [clock_root $net]] {
        if {[clock_net_driver $sink] eq "NULL"} continue
        set distance [clock_distance $sink $x $y]
        if {$nearest eq {} || $distance < [lindex $nearest 1]} { set nearest [list $sink $distance] }
      }
      if {$nearest eq {} || [lindex $nearest 1] > $current / 2} continue
      lappend found [list $term $net [lindex $nearest 0] $current [lindex $nearest 1]]
    }
  }
  return $found
}
