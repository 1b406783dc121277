Functional ECO: the corrected-frame counter
===========================================

This record covers the ECO of release 1.2 (``CHc_CORRECTED``, ECO plan
*Functional ECO: the corrected-frame counter*) on release 1.1's routed top,
from the first trials of the ECO stage to the sign-off runs on commit
82e56d3, and then the second pass on commit 86648d7 (section *Second
pass*), which mends the shift-mode hold miss and whose layout went into
the final sign-off runs, and then the third pass on commits 167a441 and
6335484 (section *Third pass*), which puts the released clock wires back
and holds the core insertion. All runs were made on a development build that
``make`` rebuilt from the committed files of release 1.1 (the flow
reproduced the release: the own checks on the rebuilt top gave the
release's figures to the tenth of a picosecond). A clean ``make signoff``
of the new commits was not run.

The changed cone
----------------

The patch step compared release 1.1's routed netlist with the synthesis of
the patched RTL (9,232 cells against 8,655 at release):

========================================  =====================
Item                                      Count
========================================  =====================
Compare points, routed and patched        4,392 and 4,592
Unchanged points proved equal by SAT      4,371 of 4,373
Changed points                            18 (2 found only by
                                          the proof)
New registers                             203
Cone cells of logic                       652
Cut points (nets, pins, ports)            46, 416, 13
Released points missing from the patch    0
========================================  =====================

The changed points are the 16 read data registers ``apb_prdata[15:0]``,
``apb_pslverr`` and the enable of the control register's clock gate.

Trials of the ECO stage
-----------------------

Each trial ran the layout step alone on the patch above, with 8 threads.

* The first placement overlapped released cells 586 times: registers were
  sized as the plain flop though they are made as the wider scan flop, and
  the split rows beside the staging RAMs kept separate occupancy. Both were
  mended (review finding ECO-11).
* With a clean placement the detailed router stopped with 1,654 and then
  1,166 violations, nearly all shorts on M6 over ``u_stage1``'s RAM and in
  the 3.8 um channel between it and ``u_chan1``. New cells had been packed
  into every free site of the dense logic beside the RAM, and cells whose
  near side was full were moved across it, so 161 new nets crossed the
  RAM. A density limit (40 % of a 5.4 um bin with new cells), a 5 um
  macro halo, the global router's capacity in the channels cut to a third,
  new registers aimed at their released twins, a net weight shared among
  its pins, and a rule that keeps a cell on its target's side of a macro
  brought the route to 0 violations in the first call.
* The first clean route left 337 slew misses, a status copy path 847 ps
  short and 143 setup endpoints for repair. The constraints had been read
  before the new cells existed, so the status word's exceptions missed the
  new hold bits; they are read again after the edit. Released nets with up
  to 77 new loads could not be repaired, being dont_touch; such a net now
  drives its new loads through one new buffer (22 of them), and repair may
  buffer the released signal nets that took fewer.
* Routed slews came out up to 12 % over their estimates, and the staging
  RAM's write data (``u_stage1/link_data[5]``) lost 30 ps to a detour of
  its released net round new wires (-1.9 ps). A post-route round repairs
  slew, capacitance and setup on the extracted wires and routes the
  changed nets again.
* Sign-off's frozen check on that layout counted 4 moved cells, each one
  site: repair legalizes near its own buffers, so released cells are now
  locked through repair as well, and the stage checks every released
  cell's place after each step. It also counted 3,402 rerouted nets
  against the first goal of 2,500 (see the ECO plan).

The stage that went into sign-off (``make eco``, logs
``build/eco/build/nrb_top/logs/7_1_function_eco.log``):

.. code-block:: text

   eco: after placement, 0 released cells moved
   eco: 877 cells added, 22 of them fanout buffers, 838 fill cells under them removed
   eco: 203 flops stitched into the chains
   eco: repair added 203 cells
   eco: round 1, detailed route call 1 left 0 violations
   eco: 6 slew and capacitance misses after routing, worst setup slack 15.332946777343752 ps
   eco: post-route repair added 96 cells
   eco: round 2, detailed route call 1 left 0 violations
   eco: 0 slew and capacitance misses after routing, worst setup slack 15.408050537109375 ps
   eco: after the last round, 0 released cells moved

Bench, model and mutants
------------------------

The patch's bench checks ``CHc_CORRECTED`` in the shared counter check, so
every run that reads counters covers it, against the headers with status
corrected that left the upstream port. ``apb`` reads 0x058 + 0x20c without
error and still expects ``apb_pslverr`` at 0x05C + 0x20c. Two runs are
chained onto existing ones, since the bench list holds twelve:
``counter_reset`` (after ``reset_core``: a core reset with beats queued,
reads of the three frame counters of every channel from the first pclk
cycle after it, a write to ``CHc_CORRECTED`` while frames leave) and
``corrected_stream`` (after ``scanclock``: corrected codewords on all four
channels, read during the stream). The model gives the three frame counts
of a channel, saturating, with four new tests (46 pass).

Saturation at 0xFFFF needs 65,536 corrected frames on a channel, about 67
million core cycles, so the listed run stops at 40 frames a channel and
prints that it did not reach the limit. A run with
``+corrected_frames=65600`` was made once in the simulator on the patched
RTL (412 s): 280 reads after the limit all gave 0xFFFF, and a core reset
cleared the counter. The same run with the saturating compare removed
failed with 282 errors. That run is not in the bench list, so sign-off and
CI don't repeat it. Each new check was seen to fail on a broken copy of
the RTL (release 1.1's RTL, 0x05C mapped, counters without their reset,
the wrong queue bit or status field, clean frames counted).

On the patched design, mutants and coverage (``--only mutants,coverage``)
gave 28 of 30 mutants caught and 20 of 20 in control logic, 99.79 % of
lines and 98.37 % of branches. The two survivors are mutants 22 and 24,
the same as in release 1.1 (run record *Mutant and weakness tests*); none
fell in the new logic.

Before and after
----------------

The stage's own report (``reports/final.txt``, both corners in one
session) of the released and the ECO'd top:

========================  ============  ============
Figure                    Release 1.1   ECO'd top
========================  ============  ============
Cells                     23,292        24,468
Cell area                 3,224.5 um2   3,392.0 um2
Setup, core_clk           +26.2 ps      +15.4 ps
Setup, div2_clk           +87.7 ps      +81.5 ps
Hold, worst               +17.6 ps      +17.3 ps
========================  ============  ============

The worst core path is in both the staging RAM's write data (``u_stage3``
in the release, ``u_stage1`` after the ECO), whose released nets the
router moved round new wires.

The clock report (own check, ``make clock-report`` in the ECO's copy, on
the flow's extraction) before and after:

=================================  ============  ============  =========
Figure                             Release 1.1   ECO'd top     Window
=================================  ============  ============  =========
Top core insertion mean            674.0 ps      678.0 ps      650 +/- 25
Top div2 insertion mean            752.8 ps      759.3 ps      765 +/- 25
Crossing spread, top               71.3 ps       78.4 ps       80
Crossing spread, each partition    78.9 ps       79.1 ps       80
Core skew in a partition           57.5 ps       58.8 ps       60
Core skew across levels            61.8 ps       60.2 ps       120
=================================  ============  ============  =========

The top's core insertion moved by 4.0 ps and fails its window, which the
change request forbids. No cell, sink or buffer of the core tree changed,
but the detailed router moved released core-tree wires beside new ones:
``trunk_net5996`` grew from 52.5 to 55.2 um, ``clknet_leaf_1__04653_``
from 76.5 to 80.1 um, ``clknet_12_0__f__04653_`` from 59.0 to 61.1 um,
and 98 clock nets in all changed length. Marking wires FIXED or nets
dont_touch does not stop the router from moving them. The fix, not made,
is to route the changed nets in a scratch session from the DEF in which
the core-tree nets are special nets with their shapes as special wires,
and to splice that wiring into the ECO'd DEF. The new div2 sinks moved the
div2 mean by 6.5 ps and the top's crossing spread by 7.1 ps, both within
their windows.

Flat timing (own check, ``make flat-timing`` in the ECO's copy) before
and after:

==========================  ===============  ===============
Mode and corner             Release 1.1      ECO'd top
==========================  ===============  ===============
func SS, setup and hold     +23.2, +32.3 ps  +15.4, +32.8 ps
func FF, setup and hold     +135.1, +2.5 ps  +133.6, +3.6 ps
shift SS, hold              +25.1 ps         -0.1 ps
shift FF, hold              +5.5 ps          +6.1 ps
==========================  ===============  ===============

The shift-mode hold miss at SS is on the status word's crossing, from
``u_apb/u_status_xfer/held[415]`` (div2 tree) to ``copy_corrected[31]``
(pclk tree), both on ``scan_clk`` in shift mode. The stage repairs hold
with the functional constraints only (review finding ECO-3 foresaw this
for the chain links; the miss is on the data path instead), and the new
copies hang on pclk leaves whose shift-mode arrival is later than the
released copies'. The fix, not made, is a hold round with the shift
constraints on new nets only, as the release's shift ECO stage does.
Sign-off's own timing passed shift hold on the same layout, since it reads
the top with the partitions' views and its own extraction.

Second pass (commit 86648d7)
----------------------------

Two misses of the first pass were worked on: flat shift hold at SS
(-0.1 ps) and the top's core insertion mean (678.0 ps against 675).

Shift hold. After the first route the stage now reads the shift-mode hold
of the 64 new bits of the status word's hold register on the extracted
layout, in a session of its own for each corner with the shift-mode
constraints (``flow/function_shift_hold.tcl``). Read on placement
estimates with both corners in one session, the same bits showed +49 ps
at SS where flat timing read -0.1 ps: the estimates put the scan legs of
the div2 and pclk trees closer than routing did. On the extracted layout
12 bits were under the release's 20 ps shift-hold margin (``held[415]``
at +0.3 ps, ``held[435]`` at +2.3 ps at SS), and 19 BUFx2 delay buffers
after those registers, routed, brought every new bit to at least +20.1 ps
at SS and +22.5 ps at FF (``reports/final_shift_hold.tsv``). A BUFx2 gave
10.6 to 18.1 ps there, so the stage counts 10 ps a buffer; the release's
30 ps step for placement under-counted and needed a second round in a
trial.

The core tree. Three ways of keeping the router off the released clock
wires were tried, each with every released clock net that the ECO leaves
unchanged made special through the detailed route, its wire taken off the
net and its shapes copied as special wires, and the wire put back after
(the stage compared every such net's shapes afterwards, and all came back
equal):

==========================================  ================================
Trial                                       Result
==========================================  ================================
Copies alone                                0 violations; core mean 687.6
                                            ps, partitions' core means up to
                                            680.3 ps (failed): the router
                                            keeps only the layer's spacing
                                            to a special wire, not the
                                            trees' doubled spacing, so new
                                            wires ran beside the trees
                                            (``clknet_0__04678_`` from 25 to
                                            42 fF)
Copies widened across by the extra spacing  5,765 violations left after the
(M3 and above)                              first call, against released
                                            wires and the trees' own vias
Copies, and the routed nets given twice     1,450 left; with the trees' own
the spacing on M4 and above                 rule on every layer, 98,261
==========================================  ================================

None closed with the core mean held, so the stage routes as in the first
pass, and now counts the released clock nets whose wires the router
changed: 58 of the 739 that the ECO did not touch, among them core-tree
nets (``clknet_leaf_1__04653_``, ``clknet_12_0__f__04653_``).

The stage on commit 86648d7 (``make eco``, 8 threads; the layout step,
GDS and views took 5 minutes, the patch step about 8 more when it runs):

.. code-block:: text

   eco: 877 cells added, 22 of them fanout buffers, 838 fill cells under them removed
   eco: 203 flops stitched into the chains
   eco: repair added 203 cells
   eco: round 1, detailed route call 1 left 0 violations
   eco: 19 shift delay buffers in all
   eco: post-route repair added 96 cells
   eco: 0 slew and capacitance misses after routing, worst setup slack 9.38787841796875 ps
   eco: post-route repair added 6 cells
   eco: round 3, detailed route call 1 left 0 violations
   eco: the router changed the wires of 58 of 739 released clock nets that the ECO did not touch
   eco: after the last round, 0 released cells moved

Before and after, with the stage's report, the clock report and flat
timing (own checks in the ECO's copy):

==================================  ===============  ===============  ===============
Figure                              Release 1.1      82e56d3          86648d7
==================================  ===============  ===============  ===============
Cells                               23,292           24,468           24,493
Cell area                           3,224.5 um2      3,392.0 um2      3,394.0 um2
Setup, core_clk (stage)             +26.2 ps         +15.4 ps         +15.6 ps
Setup, div2_clk (stage)             +87.7 ps         +81.5 ps         +74.8 ps
Hold, worst (stage)                 +17.6 ps         +17.3 ps         +17.3 ps
Top core insertion mean (675 edge)  674.0 ps         678.0 ps         679.9 ps
Partitions' core insertion means    664.8-669.1 ps   not read         666.2-670.5 ps
Top div2 insertion mean             752.8 ps         759.3 ps         759.4 ps
Crossing spread, top                71.3 ps          78.4 ps          78.4 ps
Crossing spread, each partition     78.9 ps          79.1 ps          79.1 ps
Core skew in a partition            57.5 ps          58.8 ps          58.8 ps
Core skew across levels             61.8 ps          60.2 ps          63.1 ps
Flat func SS setup, hold            +23.2, +32.3 ps  +15.4, +32.8 ps  +15.6, +32.8 ps
Flat func FF hold                   +2.5 ps          +3.6 ps          +3.2 ps
Flat shift SS hold                  +25.1 ps         -0.1 ps          +7.9 ps
Flat shift FF hold                  +5.5 ps          +6.1 ps          +5.4 ps
==================================  ===============  ===============  ===============

The cells added are 877 of the patch (22 fanout buffers among them), 19
shift delay buffers, 203 of repair and 102 of the post-route rounds. The
worst core path is again the staging RAM's write data (``u_stage3``).
Every own check on the ECO'd top passed except the clock report: scan
shift (all 36 chains), reset checks on RTL and routed netlist, layout
metrics, equivalence and flat timing. The clock report fails on the top's
core insertion mean alone (679.9 ps), which the change request forbids to
move.

Sign-off
--------

On the development build, ``signoff run --record`` ran on the partition
(SIGNOFF PASS, 28 checks passed, the release's figures), then on the
released top (``-j 7``) and the ECO'd top (``-j 7``) side by side. Neither
top run had ended when this record was committed, and both were stopped
with the session. What they had printed:

.. code-block:: text

   nrb_top:     PASS lock size structure design placement parasitics electrical
                slack corners equiv crossings lvs grid power rtl clocks constrained
                exceptions sdc routing coverage bench macros gatesim ir
   nrb_top_eco: PASS lock size structure design parasitics electrical slack corners
                placement frozen lvs crossings grid exceptions constrained clocks
                sdc bench rtl

No check failed. ``frozen`` passed its 5 items (ports, pins, pin order,
outline, placement), so no released cell moved. The ECO'd top's
``equiv`` had run for 90 minutes without a verdict. The goals
(``cells_moved``, ``cells_added``, ``nets_rerouted``), ``drc``,
``gatesim``, ``mutants``, ``power`` and ``ir`` had not ended, so the
figures of cells added, nets rerouted and power after the ECO are not
known from sign-off. The stage itself added 1,176 cells (877 of the patch
and fanout buffers, 203 of repair, 96 of post-route repair).

Worst slacks in the sign-off timing reports (``timing/MODE/CORNER``):

=================  =============  =============
Mode, corner       Release 1.1    ECO'd top
=================  =============  =============
func SS, setup     +26.1 ps       +21.6 ps
func SS, hold      +52.2 ps       +48.0 ps
func FF, hold      +16.6 ps       +13.2 ps
shift SS, hold     +21.1 ps       +1.9 ps
shift FF, hold     +16.6 ps       +13.2 ps
=================  =============  =============

Sign-off of the second pass
---------------------------

On the development build of commit 86648d7:

* The released top, ``signoff run signoff/nrb_top.toml -j 6 --record``:
  SIGNOFF PASS, 29 checks passed, with release 1.1's figures (setup
  +26.1 ps, hold +16.6 ps, 378.37 mW); the recorded figures did not
  change.
* The ECO'd top's figures, ``signoff run signoff/nrb_top_eco.toml
  --record --only`` with the checks that give them (lock, design, size,
  placement, routing, slack, corners, parasitics, exceptions, constrained,
  sdc, bench, power): 13 passed, and the rows of ``nrb_top_eco`` in
  ``runs/signoff.csv`` were written. A run can't both record and apply
  the release bars, so this run came first.
* The ECO'd top, ``signoff run signoff/nrb_top_eco.toml --release -j 9``,
  beside it: SIGNOFF PASS, 31 checks passed, the record compared and the release
  bars applied; it took 7,296 s.

.. code-block:: text

   nrb_top_eco, signoff run --release -j 9 (86648d7):
   PASS  frozen       5 of 5 items passed, 210 s
   PASS  equiv        6 of 6 items passed
   PASS  slack        39 of 39 items passed
   PASS  bench        17 of 17 items passed
   PASS  gatesim      24 of 24 items passed, 4682 s
   PASS  mutants      2 of 2 items passed, 6255 s
   PASS  drc          3 of 3 items passed, 7296 s
           note: the deck ran on 335 of the die's 1675 windows; --seed draws others
   PASS  goals        8 of 8 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS nrb_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

   nrb_top, signoff run --record -j 6 (same build):
   SIGNOFF PASS nrb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Figures of the ECO'd top against the released one, from those runs:

=====================  ============  ============
Figure                 Release 1.1   ECO'd top
=====================  ============  ============
Setup, func SS         +26.1 ps      +21.8 ps
Hold, worst            +16.6 ps      +13.2 ps
Hold, shift SS         +21.1 ps      +15.2 ps
Power, workload at TT  378.37 mW     378.41 mW
Cell area              3,021.8 um2   3,191.3 um2
Wire length            333,785 um    380,138 um
Synthesis cells        8,647         9,224
Timed endpoints        15,480        16,292
=====================  ============  ============

The goals (``goals``, 8 of 8 passed): cells moved 0, removed 0, resized
0, cells added 1,201 (at most 1,400), rerouted nets 3,379 (at most
4,000). Mutants on the ECO'd design: 28 of 30 caught and 20 of 20 in
control logic (survivors 22 and 24, as in release 1.1); coverage 99.79 %
of lines and 98.37 % of branches. DRC ran on 335 of the die's 1,675
windows, as sign-off draws them.

The first start of these runs judged a wrong layout: drawing the picture
with the copy's own rule for it (``make build/nrb_top/final_900.png`` in
the ECO's copy) laid the patched design out again from synthesis through
the release flow and wrote its ``final`` files over the ECO's. The
``frozen`` check of that start failed (270 pins moved, 23,288 cells
changed), and it was stopped. The ECO's build folder was removed and
``make eco`` run again from nothing; the stage gave the same figures
(24,493 cells, setup +15.6 ps, 19 shift delay buffers, 58 clock nets
changed), and the own checks, the picture and the sign-off runs above were
made on that layout. ``make eco-image`` now draws the picture without that
rule.

Third pass (commit 167a441 and after)
-------------------------------------

The comparison. The clock report reads sign-off's extraction of a level
where a sign-off run has left one (``build/signoff/LEVEL``), else the
flow's. In the release's build it read sign-off's, and in the ECO's copy,
which has no sign-off folder, the flow's, so the before and after columns
of the tables above mix two extractions. Run in the release's build on the
flow's extraction (``TOP_STAGE=final``), the release gives:

==================================  ============  ============  ============
Figure (clock report)               Release,      Release,      86648d7,
                                    sign-off's    flow's        flow's
                                    extraction    extraction    extraction
==================================  ============  ============  ============
Top core insertion mean             674.0 ps      671.9 ps      679.9 ps
Top div2 insertion mean             752.8 ps      752.0 ps      759.4 ps
Div2 skew across levels (120)       101.1 ps      105.4 ps      119.3 ps
Crossing spread, top (80)           71.3 ps       72.1 ps       78.4 ps
Partitions' core insertion means    664.8-669.1   658.5-663.5   666.2-670.5
==================================  ============  ============  ============

On one extraction, 86648d7's layout moved the top's core mean by 8.0 ps,
not 5.9, and the partitions' by up to 12 ps.

The cause. Per-pin clock arrivals of the two layouts at SS (flow's
extraction, the partitions' final views) put the added delay above every
top core sink: 0.5 ps on ``clknet_2_0__f__04653_`` and 3.2 ps on the buffer
that it drives (``clkbuf_leaf_0__04653_``), then 2.2 and 5.5 ps on
``trunk_net5996`` and ``trunk_net5997``. The router had rerouted 6 of the
core tree's 66 nets (``clknet_2_0__f__04653_`` with a detour of four vias
round a new via on its M6 wire, ``trunk_net5996`` 2.0 um longer). Putting
the 58 changed clock wires back from the release, and routing again with
the clock nets held as special nets, left the core mean at 679.1 ps: the
wires were the release's, but the router, which keeps only a layer's own
spacing to a special wire, laid new wires on the next track. On
``clknet_2_0__f__04653_``'s M6 wire the release has neighbours three
tracks away or more, save 3 um two tracks away; that layout had 20 um of
wire on the next track and 49 um two tracks away, and the net's
capacitance went from 20.1 to 22.6 fF.

The restore. After its last route the stage now puts the released clock
wires back (ECO plan, section *Method*): copies of the wires of the 739
released clock nets that the ECO does not touch are kept from the start
(``flow/wire_ops.tcl``), the changed ones are written back, every one of
them is held as a special net for one more detailed route, and blockages
cover the two tracks on either side of chosen trees' wires on M4 and
above, so that the router moves the signal wires there out to the third
track, as in the release. Trials on the development build, each the whole
layout step, with the clock report on the flow's extraction:

==========================================  ===================================
Blockages beside                            Result
==========================================  ===================================
None (wires put back only)                  core mean 679.1 ps, failed
The core tree (212 wires)                   core 672.4 ps; div2 skew across
                                            levels 125.2 ps and top crossing
                                            spread 80.7 ps, failed; setup
                                            +7.6 ps (``u_stage1/link_data``,
                                            launched on the div2 tree, which
                                            kept the ECO's 9 ps)
Every released clock wire (679 wires)       1,679 violations after the first
                                            call, 172 after the third;
                                            stopped
The core tree and the div2 trunk            core 672.3 ps, spread 74.9 ps;
                                            div2 skew 125.9 ps, failed
                                            (``held[398]``, whose branch kept
                                            22 ps: ``clknet_0__04679_`` from
                                            25.7 to 32.7 fF)
The core tree, the div2 trunk and the       core 672.1 ps, div2 skew 117.2
status hold register's branch (360 wires)   ps, spread 74.9 ps, setup +15.8
                                            ps; flat shift hold at SS -10.5
                                            ps, failed (below)
The same and the pclk tree, or the pclk     1,288 and 1,115 violations after
tree's nets above its leaves                the first call, 149 and 203 after
                                            the third, in the status word's
                                            region on M6; stopped
==========================================  ===================================

The shift-hold miss was on released bits of the status word
(``held[85]`` to ``copy_short[21]``, 17 endpoints under 0 and 224 under
the release's 20 ps). With the hold register's branch back at the
release's delay, the launch was the release's (621.4 ps against 620.7
ps), but the capture on the pclk tree came 26 ps later (733.8 against
759.9 ps): its new sinks load its leaves, and its root and clock gate
read 4.6 and 7.5 ps later. The stage now reads the shift hold of every
held word and handshake register again after the restore, and puts delay
buffers after those under 5 ps, as the release's shift stage does, and
the clock wires back after each round's route. Its first try stopped on
released cells moved: the buffer insertion legalizes round its buffer,
and it moved three released cells beside released bits by a site before
they were locked. They are now locked before the insertion.

The stage on commit 6335484 (development build, 8 threads; the layout step
took 14 minutes):

.. code-block:: text

   eco: 19 shift delay buffers in all                      (new bits, as before)
   eco: restore, the router changed the wires of 58 of 739 released clock nets that the ECO did not touch
   eco: restore, 720 blockages beside 234 released nets of the core tree, the div2 trunk and the hold register's branch
   eco: round restore, detailed route call 1 left 0 violations (119 between blockages and special nets alone not counted)
   eco: round restore_checked, detailed route call 1 left 0 violations (all counted)
   eco: 484 held word and handshake registers get their shift hold read again
   eco: round shiftword2_checked, detailed route call 1 left 0 violations (all counted)
   eco: 87 shift delay buffers in all
   eco: after the restore, 0 of 739 released clock nets that the ECO did not touch differ from the release
   eco: after the last round, 0 released cells moved

Figures on the flow's extraction, before and after (clock report and flat
timing run in the release's build with ``TOP_STAGE=final`` and in the
ECO's copy; stage figures from its report; the frozen table's counts from
``signoff run --only frozen`` on the same layout):

==================================  ===============  ===============  ===============
Figure                              Release 1.1      86648d7          6335484
==================================  ===============  ===============  ===============
Top core insertion mean (675 edge)  671.9 ps         679.9 ps         672.1 ps
Partitions' core insertion means    658.5-663.5 ps   666.2-670.5 ps   658.4-663.1 ps
Top div2 insertion mean             752.0 ps         759.4 ps         754.6 ps
Div2 skew across levels (120)       105.4 ps         119.3 ps         117.2 ps
Crossing spread, top (80)           72.1 ps          78.4 ps          74.9 ps
Crossing spread, partitions (80)    79.1 ps          79.1 ps          79.1 ps
Core skew across levels (120)       63.8 ps          63.1 ps          63.4 ps
Setup, core_clk (stage)             +26.2 ps         +15.6 ps         +15.8 ps
Flat func SS setup, hold            +23.2, +32.3 ps  +15.6, +32.8 ps  +15.8, +32.8 ps
Flat func FF hold                   +2.5 ps          +3.2 ps          +5.1 ps
Flat shift SS hold                  +25.1 ps         +7.9 ps          +5.2 ps
Flat shift FF hold                  +5.5 ps          +5.4 ps          +6.8 ps
Cells (added)                       23,292           24,493 (1,201)   24,561 (1,269)
Nets rerouted (goal 4,000)          -                3,379            3,849
==================================  ===============  ===============  ===============

The release's flat timing figures are from its sign-off extraction (run
record *Clean sign-off of the scan-port buffer*); the ECO's are on the
flow's. The cells added are those of 86648d7 and 68 more delay buffers
after released bits of the status word.

Own checks of the ECO'd top in the ECO's copy (``make eco-checks`` with
3 threads, on 6335484's layout): scan_shift PASS (36 chains at the top, 8
in the partition), reset_xcheck RTL and netlist PASS, equiv PASS at both
levels, layout_metrics 0 above target at both levels, flat timing 0
negative slacks in every mode and corner, clock_report 37 figures, 0
above target. ``make eco`` in the development build gave a layout whose
DEF, netlist and SPEF are byte-identical to the trial build's.

A clean clone of 26fe028 (``build/`` a link to an empty folder under
``/var/cache``) ran ``THREADS=8 make gds handoff`` and then ``make eco``
from 08:19 to 08:51 of the same session (32 minutes, beside the sign-off
run below): both levels of release 1.1 (DEF, netlist, GDS, SPEF) and the
ECO'd top (DEF, netlist, GDS, SPEF, LEF, Liberty at three corners) came
out byte-identical to the development build's.

``signoff run signoff/nrb_top_eco.toml --record -j 12`` on this layout
(development build) started at 07:55 of the session and was stopped at
about 3,900 s, before its verdict, with exit status 137: a dry run,
``make -n signoff``, ran the recipe line that holds the sign-off commands,
since make runs a line that names MAKE even under -n. That started a
partition sign-off, which emptied the partition's sign-off folder of the
development build, and a recording run of the ECO'd top; both were
stopped too, and neither wrote ``runs/signoff.csv``. The recipe now
reaches its sub-makes through ``SUBMAKE`` and a dry run only prints it
(checked in a scratch clone). Checks that had passed in the stopped run:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 81 s
   PASS  structure    7 of 7 items passed, 85 s
   PASS  placement    4 of 4 items passed, 90 s
   PASS  crossings    9 of 9 items passed, 147 s
   PASS  parasitics   3 of 3 items passed, 155 s
   PASS  electrical   13 of 13 items passed, 156 s
   PASS  slack        39 of 39 items passed, 159 s
   PASS  corners      11 of 11 items passed, 187 s
   PASS  frozen       5 of 5 items passed, 244 s
   PASS  design       14 of 14 items passed, 266 s
   PASS  clocks       16 of 16 items passed, 411 s
   PASS  constrained  19 of 19 items passed, 411 s
   PASS  exceptions   3 of 3 items passed, 411 s
   PASS  sdc          22 of 22 items passed, 413 s
   PASS  lvs          7 of 7 items passed, 1460 s
   PASS  grid         7 of 7 items passed, 1910 s
   PASS  equiv        6 of 6 items passed, 2020 s
   PASS  rtl          7 of 7 items passed, 3487 s
   PASS  bench        17 of 17 items passed, 3735 s
   PASS  macros       11 of 11 items passed, 3832 s

Not finished: gatesim, mutants, coverage, drc, power, ir, routing,
levels, goals and faults; no verdict and no figures were written. No
``--release`` run has been made on this layout, and the tag ``v1.2``
stays on 86648d7's signed-off layout.

A partial run on the same layout, ``signoff run
signoff/nrb_top_eco.toml --only frozen,goals,routing,power,ir -j 14``
(09:27 to 10:11), gave SIGNOFF FAIL with 4 passed:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 90 s
   PASS  routing      6 of 6 items passed, 505 s
   PASS  power        4 of 4 items passed, 1642 s
   PASS  ir           2 of 2 items passed, 2276 s
   ERROR goals        5 of 8 items passed, 0 s

The five ECO goals passed (cells moved, removed and resized 0, cells
added, nets rerouted); the three items in error are the limits' goals on
bench figures and die area, whose checks (``bench``, ``size``) were left
out of this run, so the error belongs to the partial run, and those
checks passed in the stopped run above. Its power figure (41.0 mW) was
not compared with the recorded 378.41 mW, since the activity of a run
without the bench differs. drc, gatesim, mutants, coverage and levels
have not been run on this layout.

What failed or went unchecked
-----------------------------

* The top's core insertion mean: 679.9 ps on commit 86648d7's layout
  (678.0 ps on 82e56d3's) against 675 ps, failed, and 8.0 ps over the
  release on the same extraction. Mended on 6335484's layout (672.1 ps
  against the release's 671.9 on the flow's extraction, section *Third
  pass*), which has not had a ``--release`` run.
* The comparisons before the third pass mixed sign-off's extraction (the
  release) with the flow's (the ECO); the tables of the first and second
  passes are left as they were run.
* Blockages beside the pclk tree's wires could not be routed in the
  status word's region; its new sinks' delay (26 ps on the status copies'
  clock) is made up by delay buffers on the data side instead.
* Flat shift hold at SS, -0.1 ps on 82e56d3's layout: mended on
  86648d7's (+7.9 ps).
* The first pass's top sign-off runs were stopped before their verdicts.
  A clean ``make signoff`` of the committed ECO from one clone was not
  run; its steps were run one by one on the development build (above).
  The restructured ``make signoff`` of 167a441 (the ECO's figures recorded
  beside the partition's run, its release run beside the released top's)
  was started from a clean clone and stopped after its flow step, when
  the shift-hold miss of 167a441's layout was found; it has not been run
  to the end.
* The saturation at 0xFFFF rests on one long simulation outside the bench
  list.
* CI: the landing of c7afc2a took 8,546 s with the parallel steps, bound
  by the testbench's compile (README, *Building and testing*); with the
  bench runs on 4 cores each and the flow on 3, the landing of 4f6947f
  took 5,184 s, still above the aim of 30 minutes.
* The patch step's reuse of released nets rests on signatures, not a proof
  (review finding ECO-9); the equivalence checks of the ECO'd netlist
  cover it after the layout.
