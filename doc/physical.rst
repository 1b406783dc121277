Bellbird-NRB physical plan
==========================

The block is built in ASAP7 as one hardened channel partition
(``nrb_chan``), placed four times in the same orientation, and a top
level (``nrb_top``) that holds the partitions, four staging buffers and
the shared logic. The figures below come from the runs named in
``runs/``. Timing views of the fakeram and fakeregfile macros are typical
only, so every figure that depends on them is an estimate.

Floorplan
---------

Partition
~~~~~~~~~

The partition is 152.28 um square (core 150.12 um, 556 rows, 1.08 um
margin). The outline is sized for 62 % utilization of the routed
partition: cells with scan flip-flops, clock and repair buffers, taps and
macros over the core, as the layout metrics script counts them.

We size it from the routed partition, not from the synthesized netlist.
The first outline (158.76 um) came from an estimate that allowed 24 %
growth from the scan netlist to routing, which did not happen: the routed
partition of ``make signoff`` at e2ad62e was 56.9 % full.

===========================================  ============
Item (routed partition at e2ad62e)           Area (um2)
===========================================  ============
Cells, taps and macros                       13,944
Core needed at 62 %                          22,490
Square core                                  149.97 um
Core on the row grid (556 rows of 0.27 um)   150.12 um
Die with 1.08 um margins                     152.28 um
Die area (the goal is at most 23,200)        23,189
===========================================  ============

The layout metrics script holds the routed partition at 62 % within one
point either side. The first outline from this derivation, 152.28 um
square, moved the cell area more than expected: with shorter wires repair
needed fewer buffers, and the routed partition of commit 9f19a96 held
13,658 um2, 60.61 % of the core, 0.4 point under the band. Two outlines on
the grid were then run to routing with the same flow:

=================  ===========  ====================  ===========
Outline (um)       Core (um)    Routed utilization    Die (um2)
=================  ===========  ====================  ===========
152.28             150.12       60.99 %               23,189
151.2              149.04       62.17 %               22,861
150.12             147.96       63.21 %               22,536
=================  ===========  ====================  ===========

The partition was built at 151.2 um from commit e4cf077 to release 1.2.
The dispatch change of commit c70823a drew a different synthesized netlist
(63,509 cells against 61,503, 21.4 % SLVT against 13.6 %), which routed
at 63.4 % at that outline, so the partition is built at 152.28 um again
(61.3 % in the development build of commit 0a268ea; run record *Dispatch
and command-lane hold*).

The tree stage's threshold swaps can take SLVT over the 32 % limit, so the
clock trim stage moves cells with more than 30 ps of setup slack back to
LVT, most slack first and in batches that may not cost worst slack, until
SLVT is at 30 %. LVT and SLVT cells share footprint and pins, so no wire
moves. In the partition the second setup repair on global routes changes
only the failing paths' cells: sizing every cell together there swapped
15,792 thresholds and took SLVT from 27 % to 37 %. The figures in this
table are the flow's own reports; the signed-off figures are in the README
and ``runs/``.

The data flow sets the macro places:

* The three receive buffers sit side by side in the middle of the south
  edge, next to the receive logic and the PHY pins (``rx_*``, ``cmd_*``).
  Their pins face west, and the channel west of each buffer carries that
  buffer's pins only.
* Engine 0 takes the west half and engine 1 the east half. Each engine's
  two register files sit on the partition's outer edge, mirrored so that
  their pins face the engine.
* The syndrome registers and the datapath lie between the register files
  and the centre. The unload logic sits near the north edge, where the
  link, configuration, status, clock, reset and scan pins are.

Signals route on M2 to M6. The supply pins are on M6.

Top
~~~

The die is 660.96 um by 249.48 um (164,896 um2, against the goal of at
most 168,000 um2). The four partitions sit in a row along
the south edge, ``u_chan0`` at the west, with 9.72 um channels between
them and west of each one, and 10.8 um east of the last (at most 12 um is
allowed). Each partition's PHY
pins lie on the die's south edge directly under its own pins. A band of
rows 4.32 um high under the partitions holds the buffers of these ports,
which sign-off requires at every switching port, and the hold delay of the
receive inputs. The
phase pins of channel ``c`` lie in the channel west of its partition. The
top's strip along the north edge is 90.72 um high, which fits the 84 um
staging buffers with their halos. Each staging buffer sits directly north
of its partition. The arbiter, framer and upstream port are placed in the
middle, with ``up_*`` on the north edge between channels 1 and 2. The APB
registers, clock muxes and reset logic sit at the west end, next to the
``apb_*``, clock, reset and scan pins on the west edge. The top routes
signals on M2 to M7.

Clocking
--------

============================  ==========  ==================================
Quantity                      Target      We aim at
============================  ==========  ==================================
Core insertion from the pin   650 ps      665 ps in a partition (672 ps
                                          at the top)
Divided insertion             765 ps      765 ps, mean of each tree
                                          (750 ps at the top)
Skew in a partition           60 ps       about 45 ps
Skew across levels            120 ps      about 70 ps (core)
Spread at crossing flops      80 ps       about 75 ps
============================  ==========  ==================================

Each mean must lie within 25 ps of its target. The crossing flops are the
registers at either end of any core-to-divided or divided-to-core path
(up to 100 paths to each endpoint), which makes two cases:

* In a partition every divided flop (the port registers) is a crossing
  flop, and 351 of the 9,645 core flops are. The divided trees sit 86 ps
  after the core tree, and the core crossing flops are moved 33 ps late.
  A leaf is padded by its mean, so its earliest flops stay some 8 ps
  under it, and the spread is set by the earliest core crossing flops and
  the divided port registers. At a lead of 90 ps it came out at 82.4 ps
  in the layout of the dispatch change (77.7 ps at 86 ps); a larger
  crossing lag raises the partition's core skew, and at 87 ps on the
  layout of e4cf077 two partitions' div4 trees fell under 740 ps.
* The partition's core window runs from its earliest register to the
  crossing flops at its late edge. After routing, the clock trim gives
  each leaf whose registers sit more than 54 ps under the latest core
  register one delay buffer, where the leaf's own latest register stays
  clear of that edge (29 leaves, the window from 67.4 to 53.4 ps in the
  trim's own reading, in the development build of commit 0a268ea).
* At the top 513 of the 537 core flops are crossing flops, so the core
  tree as a whole sits at the late edge (672 ps), its leaves under the
  core mean are padded to it (a crossing lag of 0), and the divided flops
  that are not crossing flops are moved 70 ps late instead. The divided
  crossing flops then sit 15 to 25 ps under the div2 mean, at the early
  edge of the divided window, so the top's div2 mean is held at 750 ps,
  15 ps under the plan's 765 ps, to bring them within 80 ps of the core
  crossing flops.

Distribution
~~~~~~~~~~~~

The tree builder balances each tree at its own natural latency. A
scripted clock plan in the tree stage then sets the latencies with delay
chains, and a clock trim after routing (the ECO stage) corrects them on
extracted parasitics, since placement parasitics read long trunks up to
60 ps slow and the top's trees up to 74 ps fast. Two kinds of pin are
taken off the tree before it is built and joined again by the plan:

* the scan legs of the divided clocks' muxes, through which the builder
  balances the core sinks against the divided tree behind the mux, and
* at the top, the partitions' ``core_clk`` pins, through which it balances
  the top's sinks against the partition's latency in its timing model.

At e2ad62e these two put the top's core sinks at 716 ps. The plan runs in
this order:

#. The top's root mux, which placement puts beside the ``core_clk`` pin,
   is sized to AO22x2 and held there. The tree builder had moved it to the
   middle of its loads and sized it down to 416 ps of slew.
#. The tree builder builds every tree, with no copies of the clock muxes,
   which would split a divided tree.
#. The divider count goes on the tap, the first branching net below the
   level's root. The nets from the count to the divided clock muxes are
   kept from repair, so that hold repair for the count's readers never
   moves the divided clocks.
#. At the top each partition's ``core_clk`` pin gets a trunk of its own
   from the tap, an SLVT BUFx12 every 60 um (with LVT the trunk to
   ``u_chan3``, the longest, came out 19 ps late), and the scan legs rejoin the tap,
   so that the tap carries all of its loads before anything is measured.
#. The core tree keeps its natural latency, *C* in a partition. At the
   top the trim after routing pads it towards 672 ps where it comes
   early.
#. The count's clock is delayed until the latest divided tree reaches its
   target (*C* + 86 ps in a partition, the trim's 750 ps mean at the
   top). Keeping the count as late as the
   trees allow shortens both the setup into it and the hold from it to
   its readers. The other divided trees are padded after their muxes.
#. The crossing flops are moved a leaf at a time (see above).
#. The partition pins are padded near the pin to 668 ps - *C*, with *C*
   read from the routed partition's own report. The trim after routing
   then aims each partition's flat core mean at 665 ps. A partition's
   divided means sit 88.7 ps above its core mean, so the core mean must
   lie between 651.3 and 675 ps, and after the trim the four partitions'
   means scatter by 12 to 15 ps though each pin is trimmed to within 1 ps
   of its own goal; 665 ps is the middle of that range.
#. Each scan leg is delayed until, in shift mode, its divided tree would
   land at the core mean, as the functional leg lands it at the divided
   mean.

Every chain is built one buffer at a time until the measured mean lies
within half a step of its target, and its last buffer is then resized to
the cell that comes nearest. A buffer that moves its sinks by less than
8 ps stops the stage, since the chain then reaches only part of them.

The clock trim after routing measures the extracted layout. At the top it
first reads each level's means from a flat run of the routed top with the
finished partition, at the midpoint of early and late as the clock report
measures them, and moves each target by what that run found missing. It
then lengthens or resizes the chains of the partition pins, the core root
and the count, routes again, repairs timing on extracted parasitics, and
repeats until every group lies within 3 ps of its target (three rounds
at most). In a partition it holds the divided trees 86 ps after the core
tree and pads the early leaves (above). Setup is then repaired once more,
since the trim delays roots and leaves after the route stage's repair, and
the launch registers of any path still short go to their SLVT twins,
which repair leaves alone.

At commit 9f19a96 the top's core tree came out of the tree stage about
40 ps later than the 670 ps aimed at, and no step after it can take delay
out of a tree; three ways round it failed (run record *Clock plan and
outline*). At the 151.2 um outline (commit e4cf077) the same flow gave a
core tree of 564 ps at the flat reading before the trim, which the trim
lengthened to about 666 ps. The builder's result thus moves with placement
by more than the window, and nothing in the flow bounds it from above.

The top's core registers are balanced by the builder against the div2
registers behind the divider, 22 levels deep, so the core tree's natural
latency is the divided tree's. With LVT buffers it came out at 722 to
756 ps in the tree stage of commit 3c36028's parent (a flat core mean of
688.1 ps at sign-off, against 675 at most), with SLVT buffers at 564 to
618 ps, which the trim padded to 662.1 ps at sign-off. The top's tree is
built of SLVT buffers since then (2.2 % SLVT at the top).

The trim moves the core root, the count and the partition pins in both
modes, and the scan legs stay where the tree stage put them. A shift-mode
stage after the trim therefore pads the legs again on the extracted
layout (below).

The plan's first split (350 ps to the partition pin, 300 ps inside) is not
kept. The partition's natural core latency decides it, about 290 ps from
its pin.

In shift mode ``scan_clk`` enters the pclk root mux and the core root
mux together. The scan leg of the top's pclk mux gets a chain of buffers
after the tree is built, which brings the pclk registers to 40 ps ahead of
the mean of the others. Functional mode never uses that leg. What shift
hold is left between pclk and div2 is mended at the source of the held
configuration word, whose delay costs nothing in functional mode, and in
front of the scan outputs and command lanes. Those buffers are kept from
later repair, which would see them on no path it checks.

After the clock trim, the top's port ECO (``flow/port_eco.tcl``) mends
its ports on flat figures. A flat run of the trimmed layout, both netlists
at both corners with the functional constraints (``flow/flat_ports.tcl``),
writes each port's worst hold and setup. An input whose flat setup is
under 15 ps loses hold buffers that the top's repair put in its line,
nearest the port first, as far as its flat hold at both corners keeps
15 ps; a port whose flat hold is under 15 ps gets delay buffers beside its
port buffer, as far as its flat setup keeps 15 ps. Each buffer is counted
at the least it gives on the side to be mended and the most it costs on
the other (25 and 35 ps at SS, 10 and 20 ps at FF). On e4cf077's layouts
the receive inputs carried up to 16 hold buffers, repaired against the
top's div2 tree before the trim moved it 157 ps later, and
``ch0_rx_data[20]`` missed setup by 18.4 ps flat at SS with 128 ps of hold
to spare at FF; ``up_phase`` missed hold by 5.1 ps at FF, and its setup
at SS leaves room for one delay buffer only.

After the port ECO, the shift-mode stage (``flow/shift_eco.tcl``) reads
the routed layout with the shift-mode constraints. It pads the div2 leg to
the mean of the core registers and the pclk leg to 40 ps ahead of the mean
of the others, on extracted parasitics; delays the held status and
configuration words and the handshake flops of both transfers at their
source, a buffer at a time, until each has 20 ps of shift hold at both
corners; and delays the APB and upstream outputs in front of their output
buffers, and the APB and scan inputs behind theirs, by their flat hold at
both corners, which a flat run of the port ECO's layout writes in shift
mode, since the port budgets count from the mean of every register in the
block. An output's figure is moved by what its launch register's arrival
moved when the legs were padded (up to 148 ps with the SLVT tree). It then
routes and extracts again.

Every level runs its own divider from ``core_clk``. ``div_run`` and the
core-family reset reach all five dividers through two registers, one in
the top and one at the partition pin, so all divided edges align.

Timing budget of the syndrome loop
----------------------------------

Each stage of the loop has one core period. At SS the budget is:

=================================  ==========
Item                               ps
=================================  ==========
Period                             709.2
Setup uncertainty                  -25.0
Clock-to-output and setup          -75
Derate of 5 % on the path          -30
Left for logic and wire            about 580
=================================  ==========

That is about 11 LVT cells in series with some wire to spare. Stage 1
(select, rotate, first two levels of the count, threshold mask) is the
longest path of the partition after placement.

Power
-----

* Partitions: M1 and M2 follow-pins, M5 and M6 straps, supply pins on M6.
* Top: M7, M8 and M9 straps over the whole die at a 5.4 um pitch, VDD and
  VSS alternating, joined to the partitions' M6 pins through V6. The strip
  uses the partitions' lower grid. At a 12.5 um pitch the first routed top
  dropped 7.3 % over the partitions, each of which draws 84 mW.
* Supply enters through a bump array above the block, one VDD and one VSS
  bump every 50 um in each direction, offset by 25 um. Each 16 um pad feeds
  the M9 straps of its net under it over its whole height. These are the
  top's sign-off sources.
* The static IR-drop budget of 2.5 % per rail is split 0.5 % inside a
  partition and 2.0 % from the bumps to the partition pins, because the
  path through the thin M9 dominates. Macros count 3, 4 and 5 mW
  (fakeram_256x64, fakeregfile_128x64, fakeram_256x128). In the run of
  ``make signoff`` at e2ad62e the partition dropped 0.31 % and the top
  1.58 % on VDD and 1.45 % on VSS, at 84.4 mW a partition and 378 mW in all.

Scan
----

Flip-flops are swapped to ``SDFHx1`` after the floorplan and stitched by
location after a first global placement: eight chains per partition and
four at the top. ASAP7's scan flip-flop has only an inverted output, so
chains invert. A lockup latch is inserted where a chain passes from one
clock tree to another. At the top the APB registers (pclk) get a chain of
their own, since pclk and the core family have no timed paths between
them. ``scan_en`` and ``scan_mode`` go through buffer trees and are never
in a chain, and no chain ends on a synchronizer's first stage.
