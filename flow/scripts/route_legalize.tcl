# repair_design after global routing buffers a long net along its route, and the buffer can land over the
# north row of SRAMs, which is 46.8 um tall and, over weight banks 3 and 4, 66.5 um wide without a channel.
# the legalizer's default reach of 500 sites and 100 rows (27 um each way) cannot bring such a buffer to a
# row: the ninth run stopped on wire22636 at (158.8, 209.5) um. legalization in this stage may therefore
# move a cell up to 60 um, which reaches a row from any point over the macros. the ECO stage sources
# this file with the layer settings and legalizes the same way
if {[info commands detailed_placement_default] eq ""} {
  rename detailed_placement detailed_placement_default
}

proc detailed_placement {args} {
  if {[lsearch -exact $args -max_displacement] < 0} {
    lappend args -max_displacement {60 60}
  }
  detailed_placement_default {*}$args
}
