Partition outline from the first synthesis
==========================================

The partition is sized so that cells, taps and macros take 62 % of the
core after routing. The synthesized netlist is smaller than the routed
one, so the outline allows for the scan swap and for the growth from the
scan netlist to routing, which runs from 8 to 24 % on this kit.

Synthesis of the full partition gave 61,681 cells (estimate 70,000), of
which 9,897 are flops, and 8,634.6 um2 of standard cells. The top gave
8,671 cells (estimate 25,000) and 1,518.9 um2, with the four partitions
as black boxes.

=======================================  ============
Item                                     Area (um2)
=======================================  ============
Synthesized standard cells               8,634.6
Scan swap, 9,897 x 0.0729                721.5
Growth to routing, 24 %                  2,245.5
Taps, 3,322 x 0.0292                     96.9
Receive buffers, 3 x 16.72 x 42          2,106.7
Register files, 4 x 8.36 x 33.6          1,123.6
Total                                    14,928.8
Core at 62 %                             24,079
=======================================  ============

A square core of 155.2 um would do. We round up to 156.6 um, which is a
whole number of sites (2,900) and rows (580), and add 1.08 um on each side
for the die: 158.76 um square. At 24 % growth the routed partition would
then be at 60.9 %. At placement it is at 55.7 %, with the cells 10.5 %
above the scan netlist after setup repair.

The first synthesis gave 63,363 cells before the RTL engineers shortened
the counter and buffer-state paths. The outline was set from it and holds
for the smaller netlist. The growth that the clock tree and routing add
is not known yet and has to be checked on the first routed partition.
