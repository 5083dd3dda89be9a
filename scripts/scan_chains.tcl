read_db $::env(SCAN_ODB)
set block [ord::get_db_block]
if {[info exists ::env(SCAN_CASE)]} {
  source $::env(SCAN_CASE)
}
set chain_count 16
set trace [open $::env(SCAN_TRACE) w]
puts $trace "database\t$::env(SCAN_ODB)"

proc cell_kind {master} {
  switch -glob [$master getName] {
    BUF* - HB* {return buffer}
    INV* {return inverter}
    SDF* {return scan_flop}
    DFF* {return flop}
    DLL* - DHL* {return latch}
    ICG* {return clock_gate}
    TIEHI* {return tie_high}
    TIELO* {return tie_low}
  }
  return other
}

proc pin_direction {iterm} {
  return [[$iterm getMTerm] getIoType]
}

proc pin {inst name} {
  return [$inst findITerm $name]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[pin_direction $iterm] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {[pin_direction $iterm] eq "INPUT" && $type ne "POWER" && $type ne "GROUND"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# source of a net through buffers and inverters: a port, a clock gate, a tie or a cell output,
# with the number of inversions on the way
array set source_memo {}
proc net_source {net} {
  global source_memo
  if {$net eq "NULL"} {
    return [list unconnected 0 none]
  }
  if {[info exists source_memo($net)]} {
    return $source_memo($net)
  }
  set result [list "[$net getName] (no driver)" 0 none]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set result [list [$bterm getName] 0 port]
    }
  }
  foreach iterm [$net getITerms] {
    if {[pin_direction $iterm] ne "OUTPUT"} continue
    set inst [$iterm getInst]
    set kind [cell_kind [$inst getMaster]]
    if {$kind eq "buffer" || $kind eq "inverter"} {
      lassign [net_source [input_net $inst]] name inversions origin
      set result [list $name [expr {$inversions + ($kind eq "inverter")}] $origin]
    } else {
      set result [list "[$inst getName]/[[$iterm getMTerm] getName]" 0 $kind]
    }
  }
  set source_memo($net) $result
  return $result
}

# clock branch: the clock gate or port behind a clock pin, with its phase
proc clock_branch {inst} {
  lassign [net_source [[pin $inst CLK] getNet]] name inversions
  if {$inversions % 2} {
    return "~$name"
  }
  return $name
}

# clock port behind a branch, through its clock gates
proc clock_root {inst} {
  set iterm [pin $inst CLK]
  for {set depth 0} {$depth < 8} {incr depth} {
    lassign [net_source [$iterm getNet]] name inversions origin
    if {$origin ne "clock_gate"} {
      return $name
    }
    set iterm [pin [source_instance $name] CLK]
  }
  return $name
}

# the instance of a source as net_source names it, INSTANCE/PIN
proc source_instance {source} {
  return [[ord::get_db_block] findInst [lindex [split $source /] 0]]
}

proc second_stage {inst} {
  if {$inst eq "NULL"} {
    return 0
  }
  return [string match "*synchronizer, second stage" [flop_role $inst]]
}

# the role that keeps a flop off the chains. a flop met again while its own role is being found, as in
# a loop of flops, reads as none
proc flop_role {inst} {
  global role_memo
  if {![info exists role_memo($inst)]} {
    set role_memo($inst) -
    set role_memo($inst) [find_flop_role $inst]
  }
  return $role_memo($inst)
}

proc find_flop_role {inst} {
  set asynchronous {}
  foreach name {RESETN SETN} {
    set iterm [pin $inst $name]
    if {$iterm ne "NULL"} {
      lassign [net_source [$iterm getNet]] source inversions origin
      if {$origin eq "port"} {
        lappend asynchronous $source
      }
    }
  }
  lassign [net_source [[pin $inst D] getNet]] data inversions origin
  set driver [source_instance $data]
  set leaf [lindex [split [$inst getName] .] end]
  if {$leaf eq "u_first"} {
    return "synchronizer, first stage"
  }
  if {$leaf eq "u_second"} {
    return "synchronizer, second stage"
  }
  if {[clock_root $inst] eq "tck" && [lsearch $asynchronous trst_n] >= 0} {
    return "TAP on tck with asynchronous trst_n"
  }
  # the third stage of a reset synchronizer, and its copies beside the handshake gates, whose
  # input mux takes the second stage in function mode
  if {$origin eq "flop" && [second_stage $driver]} {
    return "synchronizer, third stage"
  }
  if {$origin eq "other" && $driver ne "NULL"} {
    foreach iterm [$driver getITerms] {
      if {[pin_direction $iterm] ne "INPUT"} continue
      lassign [net_source [$iterm getNet]] feed feed_inversions feed_origin
      if {$feed_origin eq "flop" && [second_stage [source_instance $feed]]} {
        return "copy of a synchronizer's third stage"
      }
    }
  }
  return -
}

# chain inputs behind a net: scan inputs of flops, lockup latches and scan_out ports, each with
# the buffers and inverters on the way
proc chain_targets {net} {
  set found {}
  set queue [list [list $net {}]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net passed
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $passed]
      }
    }
    foreach iterm [$net getITerms] {
      if {[pin_direction $iterm] ne "INPUT"} continue
      set inst [$iterm getInst]
      set pin_name [[$iterm getMTerm] getName]
      switch [cell_kind [$inst getMaster]] {
        buffer - inverter {
          lappend queue [list [output_net $inst] [concat $passed [list $inst]]]
        }
        scan_flop {
          if {$pin_name eq "SI"} {
            lappend found [list flop $inst $passed]
          }
        }
        latch {
          if {$pin_name eq "D"} {
            lappend found [list lockup $inst $passed]
          }
        }
      }
    }
  }
  return $found
}

proc element {chain kind inst {clock -} {class -}} {
  global trace
  puts $trace [join [list element $chain $kind [$inst getName] [[$inst getMaster] getName] $clock $class] \t]
}

# trace every chain from its scan_in port
set on_chain [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    puts $trace "end\t$chain\tbroken\tscan_in\[$chain\] is missing or unconnected"
    continue
  }
  set net [$port getNet]
  set here "scan_in\[$chain\]"
  while {1} {
    set targets [chain_targets $net]
    if {[llength $targets] != 1} {
      set names {}
      foreach target $targets {
        lappend names [expr {[lindex $target 0] eq "port" ? [lindex $target 1] : [[lindex $target 1] getName]}]
      }
      set what [expr {[llength $targets] ? "forks to [join $names {, }]" : "reaches no scan input"}]
      puts $trace "end\t$chain\tbroken\tthe net after $here $what"
      break
    }
    lassign [lindex $targets 0] kind target passed
    foreach inst $passed {
      element $chain [cell_kind [$inst getMaster]] $inst
    }
    if {$kind eq "port"} {
      if {$target eq "scan_out\[$chain\]"} {
        puts $trace "end\t$chain\tcomplete\t$target"
      } else {
        puts $trace "end\t$chain\tbroken\tthe chain ends on $target"
      }
      break
    }
    if {[dict exists $on_chain $target]} {
      puts $trace "end\t$chain\tbroken\t[$target getName] is reached twice"
      break
    }
    dict set on_chain $target $chain
    if {$kind eq "lockup"} {
      element $chain lockup $target [clock_branch $target]
      set net [[pin $target Q] getNet]
    } else {
      element $chain flop $target [clock_branch $target] [flop_role $target]
      lassign [net_source [[pin $target SE] getNet]] enable inversions
      if {$enable ne "scan_en" || $inversions % 2} {
        puts $trace "error\t$chain\tSE of [$target getName] comes from $enable, not from scan_en"
      }
      set net [[pin $target QN] getNet]
    }
    set here [$target getName]
  }
}

# clock gates with the same clock and enable, as left by cloning
set gates [dict create]
foreach inst [$block getInsts] {
  if {[cell_kind [$inst getMaster]] eq "clock_gate"} {
    set key [list [net_source [[pin $inst CLK] getNet]] [net_source [[pin $inst ENA] getNet]]]
    dict lappend gates $key [$inst getName]
  }
}
dict for {key names} $gates {
  set names [lsort $names]
  foreach name [lrange $names 1 end] {
    puts $trace "twin\t$name/GCLK\t[lindex $names 0]/GCLK"
  }
}

# flops off the chains
foreach inst [$block getInsts] {
  set kind [cell_kind [$inst getMaster]]
  if {($kind eq "flop" || $kind eq "scan_flop") && ![dict exists $on_chain $inst]} {
    set reason [expr {$kind eq "scan_flop" ? "scan flop off the chains" : [flop_role $inst]}]
    puts $trace [join [list nonscan [$inst getName] [[$inst getMaster] getName] [clock_root $inst] $reason] \t]
  }
}
close $trace
puts "scan_chains: traced $chain_count chains into $::env(SCAN_TRACE)"
