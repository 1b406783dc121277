Layout metrics, clock tree and flat timing
==========================================

These figures come from the first routed partition and the first routed
top, each with its own extracted SPEF from the flow. The flat runs read
the top's netlist and the partition's netlist four times, with the
partition SPEF read under each of ``u_chan0`` to ``u_chan3``. The dividers
of the partitions get their own generated clocks (``div2_clk_u_chan0``
and so on) with the uncertainty of div2 and div4. The macros of the
partitions carry the 10 % derate there, as they do in the partition's own
constraints. No figure here rests on estimated wires.

Layout metrics
--------------

================================  ===========  ========  ======
Figure                            Measured     Target    Result
================================  ===========  ========  ======
SLVT share, partition             29.90 %      32 %      pass
SLVT share, top                   1.15 %       32 %      pass
Utilization, routed partition     56.12 %      62 %      pass
Channel u_chan0 to u_chan1        10.78 um     12 um     pass
Channel u_chan1 to u_chan2        10.82 um     12 um     pass
Channel u_chan2 to u_chan3        10.78 um     12 um     pass
================================  ===========  ========  ======

To see the script fail we moved ``u_chan2`` 5 um east in a copy of the
top's DEF. The channel west of it read 15.82 um and the script exited
with 1.

Clock tree at SS
----------------

Insertion is counted from the top's ``core_clk`` pin to each register
clock pin, midway between early and late arrival. Memories and the
divider count registers are left out.

=================  ==========  ==========  ==========  ==========  ==========
Clock              Top         u_chan0     u_chan1     u_chan2     u_chan3
=================  ==========  ==========  ==========  ==========  ==========
core mean (650)    628.8       635.0       644.2       655.1       657.6
core skew (60)     37.1        85.2        85.2        85.2        85.2
div2 mean (765)    631.0       634.6       643.8       654.7       657.2
div2 skew (60)     23.8        7.3         7.3         7.3         7.3
div4 mean (765)    no flops    635.1       644.3       655.2       657.7
crossing spread    29.3        19.6        19.6        19.6        19.6
=================  ==========  ==========  ==========  ==========  ==========

Across all levels the core skew is 124.3 ps against 120, div2 49.9 ps and
div4 23.0 ps. The script exits with 1 on 14 figures:

* The divided sinks sit at the same insertion as the core sinks, about
  115 ps early against the divided target at every level. The crossing
  spread (20 to 29 ps) is small for the same reason.
* The partition's core skew of 85.2 ps runs from ``u_rx/take_tag`` (the
  earliest sinks) to ``g_bfe1.u_bfe1/shift_1`` (the latest).
* Skew across levels follows the spread of the partition pins, 22.6 ps
  from ``u_chan0`` to ``u_chan3``.

Flat timing
-----------

=======  ======  ==============  =============  ===========
Mode     Corner  Worst setup     Worst hold     Failing pairs
=======  ======  ==============  =============  ===========
func     SS      3.4 ps          -27.1 ps       4
func     FF      168.1 ps        -31.7 ps       5
shift    SS      2727.1 ps       -267.0 ps      1
shift    FF      3842.4 ps       -163.9 ps      1
=======  ======  ==============  =============  ===========

Setup is met in every pair. The hold misses have three causes:

* ``div2_clk`` to ``div2_clk_u_chanN`` (-3.1 to -27.1 ps at SS, -11.6 to
  -31.7 at FF): the channel receive inputs (``chN_rx_valid`` and the
  rest) have a minimum input delay of 0 against the mean div2 arrival of
  the top's own flops, but they are taken by the port registers of the
  partition, whose div2 arrives later (mean 657.2 ps in ``u_chan3``
  against 631.0 ps at the top). The view of the partition hides this at
  the top.
* ``core_clk`` to ``core_clk`` at FF (-29.4 ps): from
  ``u_clkgen/u_divider/count[0]``, which is clocked 97 ps from the pin,
  to ``u_clkgen/rst_div``, clocked from the leaves of the tree.
* Shift mode (-267.0 ps at SS): the ``apb_prdata`` outputs against
  ``scan_clk`` with a minimum output delay of 0.

.. code-block:: text

   Startpoint: ch3_rx_valid (input port clocked by div2_clk)
   Endpoint: u_chan3/u_portreg/rx_valid_q$_DFF_P_
            691.01   data arrival time
            718.14   data required time
            -27.14   slack (VIOLATED)

Not checked
-----------

The tables above use the flow's own extraction at one RC corner. The
scripts take the sign-off netlist and extraction of each corner once they
exist. With the partition's sign-off files (SS and FF) and the top's own,
the figures moved by under 3 ps: worst hold -24.4 ps at SS and -32.7 ps
at FF, and 14 clock figures above target as before.
The partition's own clock targets (300 ps from its pin) are not judged
separately, only the insertion from the block pin.

Final builds
------------

We ran both scripts again on the builds that went to sign-off (partition
of the third sign-off run, top of ``top_route_clean_checkout``), with the
sign-off extraction where it exists.

.. code-block:: text

   clock_report: 37 figures, 23 above target
   flat_timing func slow: 49 clock pairs, 1 negative slacks, worst setup -39.7 ps, worst hold 1.5 ps
   flat_timing func fast: 49 clock pairs, 1 negative slacks, worst setup 73.4 ps, worst hold -9.4 ps
   flat_timing shift slow: 1 clock pairs, 1 negative slacks, worst setup 2580.5 ps, worst hold -356.9 ps
   flat_timing shift fast: 1 clock pairs, 1 negative slacks, worst setup 3717.5 ps, worst hold -213.3 ps

The partition's own sign-off passes setup and hold, so the flat setup
miss between core registers comes from the top's tree, which reaches its
registers later than the partition's (mean 704.7 ps against 572 to 606
ps). The receive-input hold miss and the shift hold miss are the ones
described above. Both scripts exit with 1, and their rows in
``signoff/pending`` carry these figures.
