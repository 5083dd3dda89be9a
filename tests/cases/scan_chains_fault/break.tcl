# chain 3 cut at the input of its first lockup latch, and the first lockup latch of chain 7 bypassed
proc first_lockup {block chain} {
  set first {}
  foreach inst [$block getInsts] {
    if {[regexp "^scan_lockup_${chain}_(\\d+)\$" [$inst getName] -> position]
        && ($first eq {} || $position < [lindex $first 0])} {
      set first [list $position $inst]
    }
  }
  return [lindex $first 1]
}

[[first_lockup $block 3] findITerm D] disconnect

set latch [first_lockup $block 7]
set launch_net [[$latch findITerm D] getNet]
[$latch findITerm D] disconnect
foreach iterm [[[$latch findITerm Q] getNet] getITerms] {
  if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
    $iterm disconnect
    $iterm connect $launch_net
  }
}
