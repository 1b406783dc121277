Shift-mode ECO, 151.2 um outline and port buffers
=================================================

This record covers commit e4cf077 and the ``make signoff`` run of its
clean clone. It starts from the misses of the run at 9f19a96 (run record
*Clock plan and outline*): the top's shift hold on the status copy, two APB
ports without a buffer, the partition 0.4 point under its utilization band,
the scan shift script stopping on a clock inverter, the top's core
insertion, and flat timing.

Parasitics read back before timing
----------------------------------

A probe that timed the routed top in the session that had just extracted
it put ``u_clkgen/up_phase``'s clock pin at 443 ps at SS; with the SPEF
written and read back the same pin was at 730 ps, and with sign-off's SS
parasitics at 735 ps. The router keeps an extraction from timing until it
is read back (``tools/README.rst``, Layout). The flow's stages already
wrote and read the SPEF, so their figures were right; the probes of the
first hour of this work were not, and their figures are not used here.
Every stage now extracts through one procedure, ``extract_both``.

Top: shift hold after routing
-----------------------------

Read back correctly, the routed top of 9f19a96 missed shift hold by
35.6 ps at SS on ``held[236]`` to ``copy_lost[44]``, against 30.2 ps in
sign-off. The divided registers reach scan_clk through the scan leg of
their mux, the pclk registers through the pclk mux's leg, and both legs are
padded at the tree stage on placement parasitics. After routing they came
out about 130 ps apart at the status copy, and the clock trim then moves
the core root and the partition pins later in both modes (106 ps on the
core root at the new outline) while the legs stay put. In the first run at
151.2 um this left the top 33 ps short of shift hold at SS on many paths
(``scan_in[32]`` to ``u_stage0/read_slot``, ``link_valid`` to a staging
memory, receive inputs to ``u_chan2``).

A new stage after the clock trim, ``flow/shift_eco.tcl``, reads the routed
layout with the shift-mode constraints and:

1. pads each scan leg again on extracted parasitics: the div2 leg to the
   mean of the core registers, the pclk leg to the mean of the others less
   the 40 ps lead of the tree stage (``div2 leg, 2305 registers at 621.0 ps
   against 713.0``, routed at 719.5 ps; ``pclk leg, 508 registers at
   609.2 ps against 688.4``, routed at 696.0 ps);
2. delays the held status and configuration words and the handshake flops
   of the two transfers at their source, a buffer at a time and measured
   after each, until each has 20 ps of shift hold at both corners. Their
   functional paths are bounded by one div2 period with no hold check, so
   the delay costs nothing there. A first version counted buffers by the
   tree stage's 30 ps step and left 1.5 ps (sign-off read -5.6 ps on
   ``held[4]``);
3. delays the APB and scan outputs before their output buffers, counted on
   flat figures (below).

It then routes, fills and extracts again. On the development layout of
e4cf077 the stage ended at ``worst shift hold at slow 20.2 ps`` and
``at fast 15.9 ps``, and ``signoff run signoff/nrb_top.toml --only
slack,electrical`` passed both (setup +9.7 ps, hold +8.7 ps).

Top: port buffers
-----------------

``apb_paddr[6]`` and ``[8]`` had a buffer after placement, and timing
repair after the tree moved an OR4 onto the port nets beside it
(``4_cts.v``: ``OR4x2 _10883_ (.A(apb_paddr[6])``). The nets between the
ports and their buffers are now held after ``buffer_ports`` (486 nets at
the top); sign-off's electrical check passed on the development layout.

Outline at 151.2 um
-------------------

The 152.28 um outline and the next two on the grid were run to routing
with the flow of this work as it stood before the threshold recovery (port
nets held, the shift-mode stage in its first form), in development builds:

===========  ===========  ====================  ==========
Outline      Core         Routed utilization    SLVT
===========  ===========  ====================  ==========
152.28 um    150.12 um    60.99 %               29.11 %
151.2 um     149.04 um    62.17 %               32.28 %
150.12 um    147.96 um    63.21 %               not read
===========  ===========  ====================  ==========

The partition is built at 151.2 um (die 22,861 um2; top 660.96 by
249.48 um, 164,896 um2). Its SLVT share came out over the 32 % limit, and
repair's own power recovery (``repair_timing -recover_power``) swapped
nothing. The clock trim stage therefore moves SLVT cells with more than
30 ps of setup slack back to LVT, most slack first, in batches of 400 that
may not lower the worst slack by more than 1 ps: ``eco: 1708 cells from
SLVT to LVT, SLVT 32.28 % to 30.00 % of 74927 cells, worst setup 14.2 ps
to 14.2 ps``. The footprints are the same, so no wire moves.

Flat timing
-----------

The flat timing script read the constraints before the parasitics, so the
port budgets' reference pins were chosen on arrivals without wires. Sign-off
reads the parasitics first; the script now does too. On the layouts of
9f19a96 that moved the worst func setup from -89.4 to -84.2 ps. That path
is ``up_phase``: launched from the top's late core tree (735 ps) through
three hold buffers (110 ps) against a reference register in a partition.

On the development layouts of e4cf077 the top's core tree is at 665.9 ps
and ``up_phase`` passes setup. Flat timing still fails there:

* func setup -19.5 ps at SS on ``ch0_rx_data[20]`` into
  ``u_chan0/u_portreg/rx_data_q[20]``: the input passes 15 hold buffers at
  the top and 5 in the partition (about 620 ps at SS). The top's own
  timing at FF alone reads +198 ps of hold at the partition pin on the
  final layout, so the input is padded far beyond need. The likely cause,
  read from the logs and not tested: the receive inputs' budgets count
  from the mean arrival of the top's div2 registers, and the clock trim
  moves the top's divided tree 157 ps later (``count 157.1`` in round 1)
  after the tree stage has repaired hold against the earlier tree (10 of
  the 15 top-side buffers are in ``4_cts.v``, the other 5 in
  ``5_2_route.v``, all before the trim). The
  hold buffers stay, and the input loses that much setup. The trim stage
  removes no hold buffers; a fix would set the top's divided tree near its
  target at the tree stage, or take back hold buffers after the trim.
* func hold -3.9 ps at FF and shift hold -1.6 ps at FF on ``up_phase``,
  whose launch register sits early in the top's core tree at FF and late
  at SS relative to the reference register.

The APB outputs missed flat shift hold at FF by up to 44.8 ps before the
shift-mode stage, because their budget counts from the mean of every
register, which the partitions' registers hold and only a flat reading
shows. ``flow/flat_ports.tcl`` writes the flat hold of each output at both
corners from the trimmed layout, and the shift-mode stage delays the listed
outputs by that figure, with the move of the launch clock that the leg
padding made added in.

Clock report
------------

On the development layouts of e4cf077 every insertion and skew figure
passes (top core 665.9 ps, partition core 658.3 to 666.6 ps, divided 747.2
to 763.6 ps, core skew across levels 63.8 ps), and the crossing spreads
fail: top 91.0 ps, partitions 81.5 ps, against 80. The top's core tree came
out of the tree builder at 564 ps on this layout (flat, before the trim),
not 712 as at 9f19a96, and the trim lengthened it to the target. The
crossing spreads follow from the trim: the partition's core crossing flops
are padded at the tree stage, 30 ps after the core mean, and the divided
trees are trimmed after routing to the core mean plus 90 ps.

One try, not kept: crossing lag 34 ps and divided lead 87 ps in the
partition, divided lag 90 ps at the top. The partitions' spread fell to
78.9 ps, but two partitions' div4 insertion fell to 738 ps (under 740),
the top's spread stayed at 90.4 ps and its div2 skew across levels rose to
136.4 ps (limit 120).

The clock report now also fails on a register that no clock reaches.
``make clock-report-bad-input`` copies the routed top's netlist with the
clock pin of ``u_apb/copy_lost[44]`` tied low, and passes only if the
report fails and names it: ``clock report on the bad input: exit 1, names
u_apb/copy_lost[44]$_DFF_P_``.

Scan shift
----------

The script follows clock-type inverters (``CKINVDC``) as it follows other
inverters. On the development layouts of e4cf077 all 36 chains shift at
both levels (``scan_shift nrb_top: PASS (36 chains``).

Sign-off at e4cf077
-------------------

``make signoff`` ran from a clean clone of e4cf077 with ``THREADS=8
SIGNOFF_JOBS=8``, from 16:00 to about 18:06 (126 minutes). Its figures are
in ``runs/signoff.csv``.

* ``nrb_chan``: **SIGNOFF PASS**, 27 passed (lock, frozen, antenna,
  rebuilt, levels, faults and record not applicable; the clone has no
  locked limits beside it, so lock compared nothing there). Setup +22.1 ps
  and hold +11.8 ps, IR drop 0.33 %, 84.4 mW, die 22,861 um2 at 62.17 %,
  SLVT 30.00 %, mutants 29 of 30 and 20 of 20, coverage 99.45 % lines and
  97.93 % branches, 0 DRC.
* ``nrb_top``: **SIGNOFF PASS**, 28 passed (lock, frozen, antenna,
  rebuilt, faults and record not applicable). Setup +9.7 ps at SS, hold
  +8.7 ps (shift, SS), IR drop 1.77 %, 378.7 mW, die 164,896 um2, mutants
  28 of 30 and 20 of 20, coverage 99.78 % lines and 98.35 % branches,
  0 DRC.
* Own checks that pass: the hand-off view check (0 findings at both
  levels), ``check_floorplan``, ``check_route``, ``scan_shift`` (8 chains
  in the partition, 36 at the top), ``reset_xcheck`` on the RTL and the
  netlist, ``equiv`` at both levels, ``layout_metrics`` (62.17 %, SLVT
  30.00 %).
* Own checks that fail, each in ``signoff/pending``:

  .. code-block:: text

     flat_timing func slow: 49 clock pairs, 1 negative slacks, worst setup -18.4 ps, worst hold 22.9 ps
     flat_timing func fast: 49 clock pairs, 1 negative slacks, worst setup 144.9 ps, worst hold -5.1 ps
     flat_timing shift slow: 1 clock pairs, 0 negative slacks, worst setup 2842.9 ps, worst hold 13.6 ps
     flat_timing shift fast: 1 clock pairs, 1 negative slacks, worst setup 3859.5 ps, worst hold -2.9 ps
     PASS nrb_top core_clk: 537 sinks, mean 661.9 ps against 650 +/- 25
     PASS all levels core: skew 63.9 ps over 39117 sinks
     PASS all levels div2: skew 101.5 ps over 3265 sinks
     FAIL nrb_top crossing flops: 1508, spread 96.0 ps (653.9 to 749.9)
     FAIL u_chan0 crossing flops: 601, spread 80.2 ps (676.1 to 756.2)
     clock_report: 37 figures, 5 above target

  (abridged from the clone's ``signoff.log``). The worst flat setup is
  the receive input ``ch0_rx_data[20]``, and both hold misses are on
  ``up_phase``, as on the development layouts above.
