set corner $::env(CLOCK_CORNER)
set signoff $::env(CLOCK_SIGNOFF)
set spef $signoff/parasitics/$corner.spef
set out [open $::env(CLOCK_FIGURES) w]
puts $out "corner\t$corner"
puts $out "database\t$::env(CLOCK_ODB)"
puts $out "constraints\t$::env(CLOCK_SDC)"
puts $out "parasitics\t$spef"

# the figures mean nothing on estimated wires or on another layout's, so the check stops here without sign-off's
# extraction of this database
if {![file exists $spef]} {
  set problem "no parasitics, $spef is missing"
} elseif {[file mtime $spef] < [file mtime $::env(CLOCK_ODB)]} {
  set problem "no parasitics, $spef is older than the database"
}
if {[info exists problem]} {
  puts $out "failure\t$problem"
  close $out
  puts "clock_tree: $problem"
  exit 1
}

# libraries as sign-off reads them
# sign-off times with its own copies of some views (the condition on the clock gates' CLK to GCLK arcs taken out),
# kept under its liberty folder by their original path. a copy found there is read in place of the kit's file
set nldm $::env(CLOCK_PLATFORM)/lib/NLDM
set libraries {}
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach flavour {RVT LVT SLVT} {
    set path [lindex [glob $nldm/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*] 0]
    foreach copy [list $signoff/liberty$path $signoff/liberty[file rootname $path]] {
      if {[string match *.lib $copy] && [file exists $copy]} {
        set path $copy
        break
      }
    }
    lappend libraries $path
  }
}
foreach sram {fakeram7_256x256 fakeram7_64x256 fakeram7_128x64} {
  lappend libraries $nldm/$sram.lib
}
suppress_message STA 1212
foreach path $libraries {
  read_liberty $path
  puts $out "liberty\t$path"
}

read_db $::env(CLOCK_ODB)
set block [ord::get_db_block]
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macros
  }
}
puts $out "macros\t$macros"

# pins opened on purpose, to show that the check sees an unclocked sink
if {[info exists ::env(CLOCK_OPEN)]} {
  set opened {}
  foreach name $::env(CLOCK_OPEN) {
    dict set opened [file dirname $name] [file tail $name]
  }
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $opened $name]} {
      [$inst findITerm [dict get $opened $name]] disconnect
      puts $out "opened\t$name/[dict get $opened $name]"
      dict unset opened $name
    }
  }
  dict for {name pin} $opened {
    puts $out "failure\tno pin $name/$pin to open"
  }
}

read_sdc $::env(CLOCK_SDC)
read_spef $spef

# nominal tree delays: the SDC's OCV derates would widen every figure by 5% each way
unset_timing_derate
sta::worst_slack_cmd max

# the edge that clocks a sink, from its clock-to-output arc
proc active_edge {vertex} {
  set edges [$vertex out_edge_iterator]
  set active ""
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  return $active
}

# latest arrival of each clock at the pin, less the time of the clock edge it started from
# only the path's tag names that edge. should the tag's format change, no clock is found at any sink, and every
# sink is reported unclocked rather than passed
proc latencies {vertex edge} {
  set found {}
  set paths [$vertex path_iterator $edge max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ [v^]max (\S+) ([v^]) \(clock (\S+)\)} [$path tag] -> clock mark kind]} continue
    set start [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
    set latency [expr {([$path arrival] - $start) * 1e12}]
    if {![dict exists $found $clock] || $latency > [lindex [dict get $found $clock] 0]} {
      dict set found $clock [list $latency $kind $path]
    }
  }
  $paths finish
  return $found
}

# sinks
set tree_drivers {}
set sram_paths {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set inst [sta::sta_to_db_inst [$pin instance]]
  set kind [expr {[[$inst getMaster] isBlock] ? "sram" : "register"}]
  set vertex [lindex [$pin vertices] 0]
  set edge [active_edge $vertex]
  if {$edge eq ""} {
    puts $out "unclocked\t$kind\t$name\tno clock-to-output arc"
    continue
  }
  set found [latencies $vertex $edge]
  if {![dict size $found]} {
    puts $out "unclocked\t$kind\t$name\tno clock arrives"
    continue
  }
  dict for {clock entry} $found {
    lassign $entry latency propagation path
    if {$propagation ne "prop"} {
      puts $out "unclocked\t$kind\t$name\t$clock is ideal here"
      continue
    }
    set slew [expr {[$vertex slew $edge max] * 1e12}]
    puts $out [format "sink\t%s\t%s\t%s\t%s\t%.2f\t%.2f" $clock $kind $name $edge $latency $slew]
    set steps [lreverse [$path pins]]
    foreach step $steps {
      if {[$step is_driver]} {
        dict set tree_drivers [get_full_name $step] 1
      }
    }
    if {$kind eq "sram"} {
      dict set sram_paths $name [list $clock $steps]
    }
  }
}

# every driver on the tree must carry extracted wires
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  puts $out "failure\tcannot read report_parasitic_annotation"
} else {
  set missing 0
  foreach line [split $annotation \n] {
    set driver [string map {\\ {}} [string trim $line]]
    if {[dict exists $tree_drivers $driver]} {
      puts $out "unannotated\t$driver"
      incr missing
    }
  }
  puts $out "annotation\t[dict size $tree_drivers] tree drivers\t$missing unannotated\t$unannotated unannotated in the design"
}

# each SRAM clock buffer and the leaf it hangs on
# the leaf is the driver ahead of the buffer on the sink's clock path. its distance is taken to the SRAM clock pin, as
# the flow took it when it chose the leaf
set dbu [$block getDbUnitsPerMicron]
dict for {name entry} $sram_paths {
  lassign $entry clock steps
  set buffer [[lindex $steps end-1] instance]
  set leaf [lindex $steps end-3]
  if {[llength $steps] < 4 || [[lindex $steps end-2] instance] ne $buffer} {
    puts $out "sram_feed\t$name\tno buffer of its own"
    continue
  }
  lassign [[sta::sta_to_db_pin $leaf] getAvgXY] found leaf_x leaf_y
  lassign [[sta::sta_to_db_pin [lindex $steps end]] getAvgXY] found pin_x pin_y
  set distance [expr {(abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)) / double($dbu)}]
  set vertex [lindex [$leaf vertices] end]
  set leaf_latency [lindex [dict get [latencies $vertex rise] $clock] 0]
  puts $out [format "sram_feed\t%s\t%s\t%s\t%.1f\t%.2f" $name [get_full_name $buffer] [get_full_name $leaf] $distance \
    $leaf_latency]
}

puts $out "end"
close $out
puts "clock_tree: $corner figures written"
