set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# macros fixed, inside the core and apart
read_db $::env(RESULTS_DIR)/2_floorplan.odb
set block [ord::get_db_block]
if {[info exists ::env(FLOW_CASE)]} {
  source $::env(FLOW_CASE)
}
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "[$inst getName] is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "[$inst getName] is outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMax] > [$other_box xMin] && [$box xMin] < [$other_box xMax]
        && [$box yMax] > [$other_box yMin] && [$box yMin] < [$other_box yMax]} {
      fail "[$inst getName] overlaps [$other getName]"
    }
  }
}

# supply grid reaches every macro and tap
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "$net grid: $message"
  }
}

# every supply pin connected after global placement
set placed [odb::dbDatabase_create]
odb::read_db $placed $::env(RESULTS_DIR)/3_3_place_gp.odb
foreach inst [[[$placed getChip] getBlock] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}

if {$failures} {
  puts "check_flow: $failures failures"
  exit 1
}
puts "check_flow: macros and supplies clean"
