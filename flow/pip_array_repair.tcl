# The top's changes to legalizing and timing repair, in the clock tree and global route stages.

# Hold buffers between tile 7 and the egress registers crowd the east zone, which stands at 60%
# after placement: with the legalizer's default reach (500 sites and 100 rows), 38 cells found no
# place there. They may go further along the zone.
rename detailed_placement stock_detailed_placement
proc detailed_placement {args} {
  stock_detailed_placement -max_displacement $::env(CTS_PLACE_DISPLACEMENT) {*}$args
}

# Hold repair is off at the top in this pass (REPAIR_HOLD = 0). Every input port of the top, and
# every path from a tile to the egress and engine request registers, needs about 50 ps at FF: the
# port budgets count from the mean clock arrival of about 350 ps, with derates of 5% either way. The
# egress delay stages, each behind a clock gate of its own, share little of their clock paths, and
# need as much between them. The repair put 10,861 hold cells in (run A4), 1,904 of them in the east
# zone and 1,722 in the bands of tile 7, and global routing there did not converge. With 5 ps kept
# instead of 15 it still put 9,448 in, 1,934 in the east zone, 1,450 of those on the egress delay
# stages. The sign-off run shows the hold misses that this leaves.
rename repair_timing stock_repair_timing
proc repair_timing {args} {
  if {$::env(REPAIR_HOLD)} {
    stock_repair_timing {*}$args
  } elseif {"-hold" ni $args} {
    stock_repair_timing -setup {*}$args
  }
}
