Synthesis Vt mix of the partition
=================================

The specification allows at most 32 % SLVT cells. Synthesis reads the LVT,
RVT and SLVT libraries together and is free to pick any threshold for
each cell, so the share has to be steered.

With no price on leakage the partition came out at 43.5 % SLVT, well over
the limit before any repair. Synthesis then met the clock by its estimate
with 4 ps to spare, so the SLVT cells were not needed for timing.

We put a leakage price on the faster twins of each cell. Timing repair
after placement, after the clock tree and after routing will move more
cells to faster thresholds, so synthesis has to leave a good part of the
32 % unused.

==============  ======  ========  =============  ======
Leakage price   Cells   SLVT (%)  Area (um2)     Slack
==============  ======  ========  =============  ======
0               62,508  43.5      8,614.6        4 ps
0.12 (kept)     61,681  15.0      8,634.6        1 ps
0.3             63,471  3.3       8,787.7        1 ps
==============  ======  ========  =============  ======

The price of 0.12 costs 0.2 % of cell area and leaves 17 points of SLVT
for repair. At 0.3 area grows by 1.8 % with no gain in slack. The top
comes out at 0.2 % SLVT with the same price.

The slacks are synthesis estimates and were not confirmed by placing the
other two netlists.
