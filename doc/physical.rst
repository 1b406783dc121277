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

The partition is 158.76 um square (core 156.6 um, 1.08 um margin). The
outline is sized for 62 % utilization of the routed partition: cells with
scan flip-flops, clock and repair buffers, taps and macros over the core.

===========================================  ============
Item (run ``synth_leak_0.12``)               Area (um2)
===========================================  ============
Synthesized standard cells (61,681 cells)    8,634.6
Scan swap, 9,897 flip-flops x 0.0729         721.5
Growth to routing, 24 %                      2,245.5
Taps, 3,322 x 0.0292                         96.9
Receive buffers, 3 x 16.72 x 42              2,106.7
Register files, 4 x 8.36 x 33.6              1,123.6
Total                                        14,928.8
Core needed at 62 %                          24,079
===========================================  ============

A square core of 155.2 um would do. We round up to a whole number of sites
and rows. The growth from the scan netlist to routing is 8 to 24 % on this
kit, the more the further timing is missed, so we take the upper end.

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

The die is 691.2 um by 257.04 um. The four partitions sit in a row along
the south edge, ``u_chan0`` at the west, with 10.8 um channels between
them and west of each one (at most 12 um is allowed). Each partition's PHY
pins lie on the die's south edge directly under its own pins. A band of
rows 4.32 um high under the partitions holds the buffers of these ports,
which sign-off requires at every switching port, and the hold delay of the
receive inputs. The
phase pins of channel ``c`` lie in the channel west of its partition. The
top's strip along the north edge is 91.8 um high, which fits the 84 um
staging buffers with their halos. Each staging buffer sits directly north
of its partition. The arbiter, framer and upstream port are placed in the
middle, with ``up_*`` on the north edge between channels 1 and 2. The APB
registers, clock muxes and reset logic sit at the west end, next to the
``apb_*``, clock, reset and scan pins on the west edge. The top routes
signals on M2 to M7.

Clocking
--------

============================  ==========  ==================================
Quantity                      Target      Derivation
============================  ==========  ==================================
Core insertion from the pin   650 ps      350 ps to the partition pin, 300
                                          ps inside
Divided insertion             765 ps      the divider and its mux add about
                                          115 ps to the core path
Skew in a partition           60 ps       specification
Skew across levels            120 ps      specification
Spread at crossing flops      80 ps       core crossing flops near 680 ps,
                                          divided ones near 735 ps
============================  ==========  ==================================

The 115 ps between the core and divided targets is closed from both
sides. Core flip-flops on core-to-divided paths are placed at the late
edge of the core window and divided crossing flip-flops at the early edge
of theirs, so each tree keeps its own skew within 60 ps while the crossing
flops lie within 80 ps of each other.

In shift mode ``scan_clk`` enters the pclk root mux and the core root
mux together. The core root reaches the div2 registers through the core
tree, the divider and the div2 tree, about 450 ps after the pclk tree
reaches its registers. The scan leg of the top's pclk mux therefore gets a
chain of buffers after the tree is built, which brings the pclk registers
to 40 ps ahead of the mean of the others. Functional mode never uses that
leg. What shift hold is left between pclk and div2 is mended at the source
of the held configuration word, whose delay costs nothing in functional
mode, and in front of the scan outputs and command lanes. Those buffers are
kept from later repair, which would see them on no path it checks.

The divider count registers sit on the earliest net of the core tree. The
register ``div_run``, which feeds their next state, misses setup on skew
alone from an ordinary leaf, so it is moved two levels up the tree, each
time onto the net that drives its buffer. One level was 2 ps short at
sign-off after the routed repair had read 12 ps of slack on it, because the
sign-off extraction read the long launch branch about 27 ps slower (run
``top_cmd_lead``).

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
