Top clock tree and routing
==========================

The top is built against the routed partition's LEF and timing views,
written one corner a session from extracted wires. The views carry the
partition's clock tree as one clock tree path from its pin, so the top's
tree builder balances the top's registers against the latest registers of
the partition, not against its pin. The top routes on M2 to
M7 with the supply straps on M8 and M9. Global routing ends with no
overflow and the router leaves no violation.

The divider registers
---------------------

As in the partition, the tree builder clocks the divider's count register
early, about 480 ps ahead of the top's other core registers, so that the
divided tree ends with the core tree. This caused three faults in turn:

* At the top div4_clk has no registers, so only count[0] was clocked
  early and count[1] sat on an ordinary leaf. Hold from count[0] to
  count[1] missed by 358 ps. Every count register now goes on the net of
  the earliest one.
* Registers that read the count (rst_div, which takes its enable from
  phase[0], and the read_slot register of each staging buffer) then need
  about 480 ps of hold padding. Hold repair put it on the D pin of rst_div,
  where it also delayed the data from chan_rst_n, and setup missed by
  139 ps. The clock tree stage now puts the delay on the gate input that
  the count drives, capped by the setup slack through that pin.
* Putting rst_div or div_run on the early net of the count instead was
  tried and rejected. The paths into them from late registers then missed
  setup by 540 ps and 116 ps.

The staging memories stay on the tree with their own buffer, as in the
partition.

Results
-------

=========================================  ========  ========  ========  ======
Top build                                  Cells     WNS (ps)  Hold      SLVT
=========================================  ========  ========  ========  ======
Count registers apart, memories on leaves  15,251    -5.5      -100.2    0.90 %
Divider readers padded at D                20,615    -139.4    4.9       1.13 %
Reader delays at the gate (second views)   21,096    5.9       11.4      1.97 %
Reader delays at the gate (final views)    23,835    -28.7     12.9      1.83 %
Clean checkout, new top RTL (signed off)   21,966    1.3       0.6       1.15 %
=========================================  ========  ========  ========  ======

The last row is ``make handoff ci-flow`` from a clean export of the
repository, which also took in two changes to the top's RTL (the upstream
frame flags and the APB channel fields). Its partition is the same as in
the third partition sign-off run, byte for byte in its DEF.

Slacks are the flow's, at the slow corner for setup and both corners for
hold, after routing with extracted wires, except the first row, which is
after the clock tree. The last two rows differ only in the partition views:
the second views come from the partition of the second sign-off run, the
final ones from the third (strap pitch halved).

With the final views and the earlier top RTL the top's tree was about
100 ps deeper. In that
partition the div2 registers trail the core registers by 115 ps, so the
longest clock tree path of its view is 362 to 425 ps at the slow corner
(249 to 295 ps in the first routed partition), and the top's registers
follow it. The partition
pins are reached at 414 to 427 ps against a target of 350 ps, the top's
core registers at 756 to 829 ps against 650 ps and its div2 registers at
849 to 875 ps against 765 ps. The worst path now runs from div_run, a late
core register, into count[0], which the tree clocks 580 ps earlier:

.. code-block:: text

   Startpoint: u_clkgen/div_run$_DFF_P_
   Endpoint: u_clkgen/u_divider/count[0]$_DFF_P_
    790.58 ^ u_clkgen/div_run$_DFF_P_/CLK
    940.79 ^ u_clkgen/u_divider/count[0]$_DFF_P_/D
    920.27 ^ u_clkgen/u_divider/count[0]$_DFF_P_/CLK
    -28.66   slack (VIOLATED)

The other misses are the writes into the staging memories (up to -22 ps),
which are clocked ahead of the div2 registers that feed them.

In the signed-off top the partition pins are reached at 347 to 371 ps, the
top's core registers at 699 to 789 ps and its div2 registers at 734 to
758 ps, from the top's core_clk pin at the slow corner. The flow check
finds no miss, but it leaves only 1.3 ps of setup and 0.6 ps of hold, so
the div_run path above is still the one to watch.

First sign-off run
------------------

The top's first whole run, on the signed-off partition, passed timing in
func mode at all three corners, routing, LVS, the clock checks and the
bench. It failed four checks:

.. code-block:: text

   FAIL  ir          fail drop/VDD: 7.3023 % (at most 2), 51.1 mV at u_chan0 (91.284, 80.007)
   FAIL  slack       fail hold/shift/SS: -0.35916 ns (at least 0), u_apb/u_config_xfer/held[30]$_DFF_P_/QN
                     to u_apb/cfg_threshold[10]$_DFF_P_/D; 66 of 7452 endpoints miss
   FAIL  electrical  fail slew/func/SS: 2 pins over; worst load_slew11570/A 0.3654 ns (at most 0.32),
                     u_clkgen/u_apb_mux/u_sel_inv/Y 0.3553 ns
   FAIL  sdc         fail output_delay/func: ch0_cmd_data[0], ... and 37 more: [0.3058, 1.582] ns against
                     the mean clock arrival at SS (min at most 0, max at least 1.2766)

* The drop is inside the partitions, which draw 84 mW each through the
  top's M7 straps at 12.5 um. The top grid over the partitions has to be
  denser or wider before the next run.
* In shift the pclk tree reaches its registers about 350 ps before the
  core tree, and the flow's shift hold repair left 66 ends.
* The select inverter of the APB clock mux is an RTL instance on the
  scan_mode tree, which the flow does not resize.
* The command outputs are budgeted on div4_clk, which has no register at
  the top, so their minimum delay has no arrival to count from. This is a
  constraint fault.

The misses stand in ``signoff/pending`` with their figures.

Not done
--------

* The insertion targets of the top were not steered. The tree builder
  decides how deep the top's tree is from the partition's views.
* The divided clocks are not moved to 115 ps after the core clock.
* Flat timing with the final partition was not run here.
