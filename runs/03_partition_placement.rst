Partition placement and threshold swaps
=======================================

The first placement met timing at the slow corner, but setup repair got
there mostly by moving cells to faster thresholds: 21,904 of 25,631 cell
changes were threshold swaps, and SLVT rose from 15 % to 28.4 % of the
cells. That leaves under 4 points for the repairs after the clock tree
and routing, against a limit of 32 %.

Before repair the worst paths were in the syndrome loop and the weight
count of both engines (``count_any``, ``count_two``, ``count_three``
from ``pick_1``, and ``u_weight/sum_a`` from the syndrome rows), missing
by up to 107 ps over 1,320 to 3,215 endpoints. After repair the closest
ends are the same, with about 65 um between the ``pick_1`` registers and
the count registers of stage 1:

.. code-block:: text

   end                                 slack  logic  wire  buffer  distance
   u_bfe1/u_weight/sum_a[73]/D          13.0  510.1  31.5     0.0     5.7 um
   u_bfe1/count_three[74]/D             14.6  484.4  41.7    47.7    66.8 um
   u_bfe0/count_two[95]/D               14.8  472.8  39.6    64.1    63.6 um

We tried two other repairs on the same floorplan.

=========================  ======  ========  ========  =======  ======
Setup repair               Cells   WNS (ps)  Hold      Util     SLVT
=========================  ======  ========  ========  =======  ======
Threshold swaps allowed    66,404  22.8      15.9      53.05 %  28.44 %
SLVT barred                72,060  -11.3     20.4      55.17 %  0.31 %
No threshold swaps (kept)  73,492  13.0      10.2      55.71 %  16.41 %
=========================  ======  ========  ========  =======  ======

Barring SLVT took the synthesized SLVT cells out too and missed the
clock. Without threshold swaps the repair sized and buffered instead:
2.7 points more utilization and 7,000 more cells, with 13 ps of slack
and SLVT where synthesis left it. We keep that, and leave threshold
swaps to the stages after the clock tree.

Placed timing of the partition (ideal clocks, estimated wires):

==========  ==========
Clock       WNS (ps)
==========  ==========
core_clk    13.0
div2_clk    224.1
div4_clk    376.4
==========  ==========

The repair also rebuilt cones of logic, which makes the equivalence proof
of the placed netlist slower. Hold and the effect of the clock tree were
not judged at this stage. The stage-1 and weight paths are the ones with
the least margin, and the first to look at if the clock tree costs more
than the 13 ps left.
