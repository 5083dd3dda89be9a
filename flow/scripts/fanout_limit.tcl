# repair buffers of the sixth run drove 111 and 150 pins over 80 um of M2 and M3, whose vias the estimate
# undercounts, and those two nets held 76 of the 147 slew misses at sign-off. the platform sets no fanout
# limit, so repair_design gets one
set_max_fanout 64 [current_design]
