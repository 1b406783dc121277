Dispatch and command-lane hold
==============================

This record covers one pass over both levels: a change of the channel's
engine dispatch (RTL), a change of the top's constraints for the command
lanes, and the layout that both need. Release 1.2's corrected-frame
counter, made as an ECO on release 1.1's top, is built from the RTL in
this pass, so the partition and the top are laid out again from
synthesis.

Dispatch
--------

``u_bufctl`` took engine 0 whenever it was idle, also while the unload was
still reading engine 0's previous working copy. Such an engine loads a
buffer word only once the unload has read that slice of its copy, so
behind a stopped link the codeword waited there while engine 1 was idle.
The new rule (commit c70823a) sends the codeword to the engine that can
load it first: a free engine with no copy pending, engine 0 when both have
none, and with both copies pending the engine whose copy the unload reads
first (more slices read, else the copy already taken from the completion
queue, else the one at the head). The choice of the last case is
registered (``first_read``).

The bench run ``dispatch`` (commit 3e45d6b, chained after ``reset_both``
in both levels' lists) holds ``up_ready`` low on channel 0 at threshold 2,
with codeword 3 corrected in the first iteration and codeword 4 in the
tenth. Frames 0 and 1 fill the staging buffer and the link stops inside
frame 2 while engine 0's copy of codeword 2 is still being read
(``idle`` = 11, ``ul_pending`` = 01, ``ul_read[0]`` = 34 when codeword 3
is dispatched). The run checks that the seventh command starts within
1,188 core cycles of codeword 3's last beat (the buffer hold after a
one-iteration decode in *Throughput*, 1,040 + 128 cycles, and one command
slot) with ``up_ready`` still low, and that frame 3 leaves ahead of frame
4. Results in the simulator, with the test alone and chained:

============================================  ===============  ===============
                                              RTL of 7244a99   RTL of c70823a
============================================  ===============  ===============
Result                                        BENCH FAIL, 3    BENCH PASS
                                              errors
Seventh command after codeword 3's last beat  2,221 cycles     113 cycles
Order in which the frames left                0 1 2 4 3 5 6 7  0 1 2 3 5 4 6 7
============================================  ===============  ===============

The errors of the run on 7244a99::

   ERROR at core cycle 6644: dispatch: seventh command 2221 core cycles after codeword 3, expected 1188 at most
   ERROR at core cycle 7329: channel 0: frame 4 left before frame 3, whose decode ends first
   ERROR at core cycle 11279: dispatch: frames left in the order 0 1 2 4 3 5 6 7, frame 3 must leave ahead of frame 4

The second comes from the bench's existing order check. After the mend
frame 5 leaves ahead of frame 4, since codeword 5 is clean and its decode
ends first. ``signoff run --only design,bench`` passed at both levels on
the mended RTL (17 of 17 bench items at the top, 15 of 15 in the
partition), the new run included.

Command-lane hold
-----------------

The top's SDC measured the command lanes' lead against the mean arrival
of the core registers, and flat timing read that SDC before it declared
the partitions' divided clocks, so it computed the same lead. Hold at
``ch*_cmd_*`` was then counted from about 674 ps at SS in release 1.1,
while the lanes' div4 registers were clocked at 751.5 to 761.6 ps.

Now (commit 3346978) the flow writes the
partition's mean div4 insertion beside each corner's timing view, the
top's SDC moves each channel's minimum delay back by the core clock's
arrival at the partition's clock pin plus that insertion, and flat timing
sets the lanes' delays again on each partition's own div4 clock with the
reference pin at its mean arrival. Two bad inputs were tried once each:

* The SDC read at the top with ``nrb_chan_slow.div4`` moved away stops::

     Error: nrb_top.func.sdc, 135 partition_div4_insertion: no div4 insertion beside the view nrb_chan_slow (build/nrb_chan/nrb_chan_slow.div4)

* Flat timing at FF with the lanes' minimum delay set to -2,000 ps (a hold
  requirement 2 ns late) fails and names the lanes::

     command lanes ch*_cmd_*: worst hold -1785.4 ps
     flat_timing func fast: 45 clock pairs, 5 negative slacks, worst setup 137.8 ps, worst hold -1785.4 ps

Sign-off reads the insertion files beside the views it is given; its SDC
log shows the leads at each corner (FF 252.6 ps, TT 313.1 ps, SS 418.4 ps
for ``u_chan0`` on a development layout).

The layout
----------

Synthesis of the partition drew a different netlist from the changed RTL:
63,509 cells and 21.4 % SLVT, against 61,503 cells and 13.6 % SLVT for
the RTL of 7244a99 with the same settings (the tool's own note: any
change of the text draws the cells anew, by some 2 % either way). Three
other synthesis settings, each tried once (``tools/README.rst``), gave the
same netlist or a larger one, and a higher leakage price cut SLVT but
added cells. At the 151.2 um outline the partition routed at 63.4 %
utilization (band 62 +/- 1 %), and the route stage's sizing of every cell
took SLVT to 36.6 %.

Runs on the development build, each from the stage that changed:

========================================  ======  =====  =====  ======  =======  ======================
Partition run                             Util    SLVT   WNS    Window  Spread   Top clock report
                                          (%)     (%)    (ps)   (ps)    (ps)
========================================  ======  =====  =====  ======  =======  ======================
151.2 um, as release 1.2's flow           63.42   34.56  20.7                    top core 704.6
151.2 um, failing-path sizing on routes       63.44   26.45  4.6    65.7    78.2     top core 704.6
152.28 um                                 62.71   27.80  14.8   64.3             partition skew misses
152.28 um, early leaves to 54 ps          62.89   27.69         53.8    82.4     crossing spreads miss
152.28 um, divided lead 86 ps             61.31   30.00  2.3    53.4    77.7     top core 690.6,
                                                                                 u_chan3 679.1
Same, SLVT trunks at the top (0a268ea)    61.32   30.00  2.3    53.4    78.7     all 37 figures pass
========================================  ======  =====  =====  ======  =======  ======================

Util, SLVT and WNS are the partition's own reports, the window is the
trim's reading of the partition's core window, and the spread and the top
figures are the clock report's, flat. Two more tries were not kept: an
early-leaf goal of 46 ps raised the partition's core mean, which took
``u_chan3`` to 677.0 ps, and holding the crossing flops' leaves within
14 ps of the latest register widened the window to 65.7 ps.

At the top the tree builder's natural core latency and the trunk to
``u_chan3`` came out late: the clock trim reads the core root 18.5 ps and
``u_chan3``'s pin 19.0 ps past their targets, and it can only add delay.
Scratch runs of the top on the same partition:

==========================================  ==========  ============
Top tree settings                           Core root   u_chan3 pin
==========================================  ==========  ============
max skew 45, LVT trunk (as built before)    -18.5       -19.0
max skew 45, SLVT trunk                     -16.8       -5.9
max skew 80, LVT trunk                      +1.4        -54.2
max skew 60 or 80, SLVT trunk               -10.4       -28.5
==========================================  ==========  ============

Negative is late. The SLVT trunk is kept. The core root's lateness moves
by 20 ps with settings that do not touch it, so no setting was kept for
it. On the partition of commit 8e03723 the trim closed every group at the
top within 2.2 ps (``eco: round 3, off by u_chan0_core_clk -1.3,
u_chan1_core_clk -1.3, u_chan2_core_clk 0.6, u_chan3_core_clk 1.1,
core_root 2.2, count -0.8``), which shows how far the top's natural
latency moves with the partition's views.

The partition's first sign-off of this layout (commit c84ccb5) failed
``electrical`` (15 pins over the 320 ps slew limit, 396 ps at
``rebuffer462/A``) and ``slack`` (shift hold at FF -3.9 ps from
``scan_in[5]`` into ``u_rx/lost_plus_one[2]/SI``, whose leaf the trim had
padded). The slew was on the ``scan_en`` tree, behind an INVx4 with 14
loads, an INVx11 among them, which the trim's rule of more than 16 loads
left alone; a buffer or inverter load now counts half its drive (commit
8e03723). A scan data pin short of 10 ps of shift hold in the partition
now gets delay buffers in the shift-mode stage (5 here). A trial that
freed ``scan_en`` and ``scan_mode`` from case analysis for a
``repair_design`` took the partition's worst setup to -119 ps and was
dropped.

Own checks on the development build of 0a268ea, before sign-off:

.. code-block:: text

   flat_timing func slow: 45 clock pairs, 0 negative slacks, worst setup 6.6 ps, worst hold 35.4 ps
   flat_timing func fast: 45 clock pairs, 0 negative slacks, worst setup 130.6 ps, worst hold 6.9 ps
   flat_timing shift slow: 1 clock pairs, 0 negative slacks, worst setup 2992.2 ps, worst hold 17.7 ps
   flat_timing shift fast: 1 clock pairs, 0 negative slacks, worst setup 3939.4 ps, worst hold 8.5 ps
   command lanes ch*_cmd_*: worst hold 192.3 ps          (FF; 388.3 ps at SS)
   PASS nrb_top core_clk: 537 sinks, mean 669.2 ps against 650 +/- 25
   PASS u_chan3 core_clk: 9646 sinks, mean 655.6 ps against 650 +/- 25
   PASS u_chan0 crossing flops: 601, spread 78.7 ps (665.7 to 744.3)
   clock_report: 37 figures, 0 above target
   PASS utilization: 61.32 % against 62.0 +/- 1.0 %
   PASS slvt_share: 30.00 % against at most 32.0 %

Sign-off
--------

Both levels were judged on the development build of commit 0a268ea's
layout (the commits after it change documents and records only):
``signoff run signoff/nrb_chan.toml -j 8 --record`` from 00:04 to 01:27
(SIGNOFF PASS), and ``signoff run signoff/nrb_top.toml -j 7 --record``
from 00:29 to 02:10, beside it. At 01:28 a release run of the partition
(``--release --out build/signoff/nrb_chan.release``) was started beside
the top's. The top's run passed 28 checks and failed ``levels``, which
ran last; that check found no run of the partition that had judged its
GDS, although the partition's record run had passed on the same GDS
(same hash in its report) at 01:27. With the release run stopped,
``signoff run --only levels`` passed. The likely cause is the release
run in progress; it was not tested further. The own checks then ran on
the sign-off extraction.

.. code-block:: text

   SIGNOFF PASS nrb_chan: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   slack setup/func/SS: 0.006993 ns (at least 0), u_bfe0/pick_1[6]$_DFF_P_/QN to u_bfe0/count_any[65]$_DFF_P_/D
   slack hold/shift/FF: 0.010967 ns (at least 0), scan_in[1] to u_rx/short_plus[15]$_DFF_P_/SI
   ir drop/VSS: 0.42243 % (at most 0.5), 2.96 mV at memory_clock_buffer23680 (140.022, 110.16)
   coverage lines: 99.459 % (at least 90), 1103 of 1109 covered
   coverage branches: 97.978 % (at least 90), 436 of 445 covered
   mutants all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
   mutants control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
SIGNOFF FAIL nrb_top (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record
   FAIL  levels       0 of 1 items passed, 0 s
           fail nrb_chan: no run of its own has judged this GDS; see 'signoff help levels'
   slack setup/func/SS: 0.015812 ns (at least 0), u_stage3/link_data[89]$_DFF_P_/QN to u_stage3/u_ram/g_wide.u_mem/wd_in[89]
   slack output_setup/func/SS: 0.027663 ns (at least 0), u_chan1/cmd_data[3] to ch1_cmd_data[3]
   slack hold/func/FF: 0.016417 ns (at least 0), u_apb/copy_lost[51]$_DFF_P_/QN to u_apb/u_config_xfer/held[15]$_DFF_P_/SI
   ir drop/VSS: 0.65043 % (at most 2), 4.55 mV at rebuffer687 (399.87, 241.92)
   coverage lines: 99.788 % (at least 90), 1410 of 1413 covered
   coverage branches: 98.401 % (at least 90), 554 of 563 covered
   mutants all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
   mutants control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent, 1 set aside)
   survivor 93 (control): rtl/nrb_bufctl.v:375: 'queue_count > 2'd1' stuck at 0, in the logic of u_chan3.u_bufctl.in_queue
   survivor 101 (control): rtl/nrb_bufctl.v:373: '!entry_1[41]' inverted, in the logic of u_chan1.u_bufctl.in_queue

Afterwards, with the partition's release run stopped:

.. code-block:: text

   PASS  levels       1 of 1 items passed, 6 s
   SIGNOFF PARTIAL nrb_top (not signed off): 1 passed; not run: lock, design, ...

The partition's surviving mutant is the clock gate's inverted clock, as
in release 1.1. The partition's uncovered lines and branches lie in the
completion queue, the receive counters' saturation and the die rotation,
as before; the new dispatch lines are covered.

Own checks on the sign-off extraction:

.. code-block:: text

   flat_timing func slow: 45 clock pairs, 0 negative slacks, worst setup 6.6 ps, worst hold 35.4 ps
   flat_timing func fast: 45 clock pairs, 0 negative slacks, worst setup 131.8 ps, worst hold 5.8 ps
   flat_timing shift slow: 1 clock pairs, 0 negative slacks, worst setup 3024.3 ps, worst hold 15.3 ps
   flat_timing shift fast: 1 clock pairs, 0 negative slacks, worst setup 3950.2 ps, worst hold 7.2 ps
   command lanes ch*_cmd_*: worst hold 191.9 ps          (FF; 387.2 ps at SS)
   PASS nrb_top core_clk: 537 sinks, mean 669.2 ps against 650 +/- 25
   PASS u_chan2 core_clk: 9646 sinks, mean 663.3 ps against 650 +/- 25
   PASS u_chan3 div2_clk_u_chan3: 240 sinks, mean 741.6 ps against 765 +/- 25
   PASS all levels core: skew 58.7 ps over 39121 sinks
   PASS u_chan0 crossing flops: 601, spread 78.7 ps (666.0 to 744.7)
   clock_report: 37 figures, 0 above target
   PASS utilization: 61.32 % against 62.0 +/- 1.0 %
   PASS slvt_share: 30.00 % against at most 32.0 %

``scan_shift``, ``reset_xcheck`` on the RTL and on the routed netlists,
and ``equiv`` passed. The command lanes' hold at FF, counted from each
partition's div4 mean arrival, is +191.9 ps flat; the lanes carry the
shift-mode delay buffers that the tree stage puts in front of them.

What was not run or not met
---------------------------

* No clean ``make signoff`` from a clean clone of this layout; the steps
  were run one by one on the development build.
* The top is not signed off: its only whole run failed ``levels`` (above),
  and no second whole run was made. No release run of either level was
  completed (the partition's was stopped after 40 minutes).
* The top's run reported 41.3 mW of power, which leaves the partitions
  out; release 1.1's run reported 378.4 mW with them. It was not
  established whether the failed ``levels`` check caused that.
* Two control mutants survive at the top, both in the dispatch's copy
  order (``in_queue``): the bench never dispatches while both engines'
  copies are pending with equal slice counts. A test for that case has not
  been written. The top's other survivors (22 and 24) are those of
  earlier runs.
* The layout's figures pass by little in places: the partition's setup
  at SS (+7.0 ps), flat hold at FF (+5.8 ps), the partitions' crossing
  spread (78.7 ps of 80) and divided insertion (741.6 ps, 740 at least).
* The top's natural core latency moved by some 20 ps between runs whose
  settings did not touch it; the kept settings met the window in this
  layout, and nothing in the flow bounds it from above.
