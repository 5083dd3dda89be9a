# chain 5 cut at the input of its first lockup latch
set first {}
foreach inst [$block getInsts] {
  if {[regexp {^scan_lockup_5_(\d+)$} [$inst getName] -> position]
      && ($first eq {} || $position < [lindex $first 0])} {
    set first [list $position $inst]
  }
}
[[lindex $first 1] findITerm D] disconnect
