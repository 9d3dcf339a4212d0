Scan chains of the top
======================

The first placement of the top stitched its own flops into the plan's four
chains: 6,907 flops, 1,727 a chain, against the plan's about 1,000. The
flops are function (quarter accumulators 1,920, write queue 1,290, plane
addresses 816, W path 771, configuration 780). Unneeded ones were removed
(6,711 after), which does not close the gap, so the top has eight chains of
its own and 24 chain ports (review finding R6). The next placement stitched
838 or 839 flops a chain.
