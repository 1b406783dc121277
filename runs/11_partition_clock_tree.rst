Partition clock tree
====================

The partition has one clock pin. The tree of core_clk reaches 9,652
registers and 11 memory clock pins, and the two divided clocks leave the divider
through the clock muxes to 241 registers (div2_clk) and 10 (div4_clk).
The tree builder balances the divided registers against the core ones by
clocking the count registers of the divider early, about 250 ps ahead of
the core leaves, so that the divider, inverter, mux and the divided tree
end close to the core leaves.

The first tree met setup after repair but missed hold by 207 ps:

.. code-block:: text

   Startpoint: u_divider/count[0]$_DFF_P_
   Endpoint: u_bufctl/entry_0[40]$_DFF_P_
     79.01 ^ u_divider/count[0]$_DFF_P_/CLK
    191.27 v u_bufctl/entry_0[40]$_DFF_P_/SI
    390.87 ^ u_bufctl/entry_0[40]$_DFF_P_/CLK
   -207.54   slack (VIOLATED)

The count registers were scan flops in chain 3, so the early clock of the
divider reached the SI pin of an ordinary register. We now keep the count
registers out of the chains at both levels. In shift mode the divider is
bypassed, so nothing is lost.

Three more changes followed, each judged on the tree and its repair:

* The memories' clock pins are taken off before the tree is built. Left on
  a register leaf, each register file pin (25 fF, about fifty register
  pins) slowed its leaf to 475 ps against 390 ps for the registers, and a
  leaf reached 133 ps of clock slew at the typical corner in the first
  sign-off run. Each memory now gets a BUFx12 of its own just outside its
  pin edge, fed from the net above the leaf of the nearest register. Its
  pins then land within 30 ps of the registers, with at most 52 ps of slew
  at the slow corner.
* Listing the divided nets for the tree builder (``-clk_nets``) made it
  build every gated net as a tree of its own, with no balance between
  them (161 to 590 ps). We keep the builder's own choice of nets.
* Hold repair won back the setup that its buffers cost by swapping 41,000
  cells to other thresholds, which took SLVT from 21 % to 38 %. The
  partition now repairs hold without threshold swaps.

Shift mode is repaired for hold in a session of its own after the tree,
because its scan inputs reach the first SI pin of each chain with no logic
between. The first routed partition missed shift hold by 31 ps at
``scan_in[5]``. The repair added 86 buffers and left 11.0 ps.

Figures at the slow corner with estimated wires, after repair:

=============================  ========  =========  ========  ========  =======
Tree                           Cells     WNS (ps)   Hold      SLVT      Util
=============================  ========  =========  ========  ========  =======
First tree                     77,566    0.1        -207.5    34.05 %   57.21 %
Listed clock nets              83,749    -173.2     -43.0     13.77 %   59.32 %
Count out of chains            73,951    0.8        1.0       30.52 %   55.49 %
Memory buffers, hold no swaps  74,315    6.4        -2.2      20.01 %   56.24 %
Straps at 2.7 um (signed off)  74,127    4.3        15.0      20.05 %   55.98 %
=============================  ========  =========  ========  ========  =======

Clock figures of the routed partition as signed off, from the late
arrivals at the slow corner, measured from the partition pin:

==================================  =============  ===============
Item                                Target         Routed
==================================  =============  ===============
core_clk registers                  300 ps         256 to 288 ps
core_clk memory pins                300 ps         295 to 307 ps
div2_clk registers                  415 ps         386 to 405 ps
div4_clk registers                  415 ps         276 ps
Skew of core_clk registers          60 ps          32 ps
Spread at core and div2 crossings   80 ps          149 ps
Spread at core and div4 crossings   80 ps          5 ps
==================================  =============  ===============

The skew of core_clk leaves out the two count registers, which the
builder clocks early on purpose (65 ps), and the memories, which bring it
to 51 ps. The tree builder decides by itself how far the divided trees
trail the core tree. In an earlier build of the same flow, before the
partition's strap pitch was halved, div2_clk landed at 301 to 312 ps and
the spread at the div2 crossings was 16 ps. In the build above div2_clk
lands on its target, but the core registers that talk to it were not
moved to the late edge of the core window, so the spread is 149 ps. The
crossings are timed with that skew and meet at every corner. Pulling the
two families together needs skew on purpose at the crossing flops
(``insert_buffer -load_pins`` on their leaves), which is not in the flow
yet.
