Bellbird-NRB constraints
========================

Each level has one SDC file per mode in ``constraints/``:
``nrb_chan.func.sdc``, ``nrb_chan.shift.sdc``, ``nrb_top.func.sdc`` and
``nrb_top.shift.sdc``. Times are in ps and loads in fF, the units of the
ASAP7 Liberty files. The same files are read by synthesis, by the layout
flow before and after the clock tree, and by sign-off. Before the tree
the clocks are ideal. Once ``::clock_tree_built`` is 1 the files set every
clock propagated and the port delays take a reference pin.

Clocks
------

The core clock enters at ``core_clk``. Every level divides it with its own
``nrb_divider``, so div2 and div4 are generated clocks declared on the
outputs of the divider's inverters (``u_divider/u_div2_inv/Y`` and
``u_div4_inv/Y``, under ``u_clkgen`` at the top). They are declared on
the inverters, not on the count register, because the tree builder
cannot start a clock at a register output.

==========  ===============================  ===========  ==========  ====
Clock       Source                           Period (ps)  Setup (ps)  Hold
==========  ===============================  ===========  ==========  ====
core_clk    port ``core_clk``                709.22       25          8
div2_clk    ``core_clk`` divided by 2        1418.44      40          8
div4_clk    ``core_clk`` divided by 4        2836.88      70          8
pclk        port ``pclk`` (top only)         10000        70          8
scan_clk    port ``scan_clk`` (shift only)   10000        70          8
==========  ===============================  ===========  ==========  ====

Both divided clocks rise on the core edge at which the count wraps to 0,
and div2 rises again two core cycles later (*Bellbird-NRB interface*,
Clock phase at the ports). The default waveforms of ``-divide_by 2`` and
``-divide_by 4`` are exactly these edges: div2 rises at 0 and falls at
709.22 ps, div4 rises at 0 and falls at 1418.44 ps. Paths among core,
div2 and div4 are timed as ordinary synchronous paths.

In shift mode the root mux at the top selects ``scan_clk`` for the core
and APB trees, and every divider is bypassed. ``scan_clk`` is then the
only clock. A partition sees it on its ``core_clk`` pin, where its shift
SDC declares it.

Modes
-----

=====  =============  ===========  ==================================
Mode   ``scan_mode``  ``scan_en``  Clocks
=====  =============  ===========  ==================================
func   0              0            core_clk, div2_clk, div4_clk, pclk
shift  1              1            scan_clk
=====  =============  ===========  ==================================

Both test inputs are held by case analysis in each mode. ``scan_en`` only
reaches scan enables and clock-gate test pins, so holding it at 1 in shift
times every chain. Note that the timer still checks the data pins of
scan flops in shift mode, because their Liberty keeps an unconditional
setup arc next to the conditional ones. Every functional pin therefore
keeps a delay in shift mode too.

Port budgets
------------

Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs carry 5 fF, on every
port and in both modes. Every budget counts from the mean clock arrival at
the port registers (``at_mean_arrival``), since the neighbours' trees are
matched to ours. The minimum delay is 0, so every clocked port keeps its
hold check.

The command lanes at the top are the exception. They leave the partitions'
div4 registers, and their hold counts from the mean arrival of div4 at
those registers. Where the partitions are read as timing views, the top has
no register on ``div4_clk``, and a delay on it counts from the clock's
source, the top divider's output. The SDC then moves each channel's minimum
delay back by the lead of its partition's div4 registers over that output:
the core clock's arrival at the partition's clock pin plus the partition's
own mean div4 insertion. The flow writes that insertion beside each
corner's timing view (``nrb_chan_slow.div4`` and so on), the hand-off
carries it, and the SDC stops if it is missing. With several corners
loaded the largest lead is taken, and before the tree the lead is 0. In
the development build of commit 3c36028 the partition's mean div4
insertion was 343.7 ps at SS (191.2 ps at FF), and the four channels'
leads 285.6 to 309.7 ps in the flow's final stage, with both flow corners
loaded. Flat
timing declares each partition's divided clocks and sets the lanes' delays
again on its own ``div4_clk``, with the reference pin at its mean arrival,
so the minimum there is 0 as at every other port.

Top level, func mode:

==================  ========  =====  ==========
Ports               Clock     Share  Delay (ps)
==================  ========  =====  ==========
``up_*`` but phase  div2_clk  65 %   921.99
``up_phase``        core_clk  65 %   460.99
``ch*_rx_*``        div2_clk  40 %   567.38
``ch*_cmd_*``       div4_clk  45 %   1276.60
``apb_*``           pclk      50 %   5000
``ch*_phase``       core_clk  40 %   283.69
``scan_in/out``     core_clk  50 %   354.61
==================  ========  =====  ==========

The first five are the specification's. The phase outputs are registered
next to their pins, like every functional port, so we give them the same
40 % as the channel lanes. The scan pins carry no data in func mode. They
get half a core period only so that every port has a delay, and their paths
are bounded instead of timed (see Exceptions).

Partition, func mode:

===========================================  ========  =====  ==========
Ports                                        Clock     Share  Delay (ps)
===========================================  ========  =====  ==========
``rx_*``, ``lnk_*``, ``cfg_*``, ``sts_*``    div2_clk  50 %   709.22
``cmd_*``                                    div4_clk  50 %   1418.44
``rst_n``, ``div_run``, ``phase``            core_clk  50 %   354.61
``scan_in/out``                              core_clk  50 %   354.61
===========================================  ========  =====  ==========

The partition budgets are our own. Every functional partition pin meets a
register on both sides, so each cycle is shared in half. For the channel
lanes, which pass from a top port through one port buffer to a partition
pin, the two levels must agree:

* ``rx_*`` is given 40 % of div2 at the top port and 50 % at the partition
  pin, which leaves 10 % (142 ps) for the top's wire from the south edge
  to the partition's south pins.
* ``cmd_*`` is given 45 % of div4 at the top port and 50 % at the partition
  pin, which leaves 5 % (142 ps) for the wire the other way.

In shift mode every data pin of either level is timed on ``scan_clk`` at
5000 ps, half its period.

Derates
-------

Cells and nets are derated by 5 % early and late. The three memories
(``fakeram_256x64``, ``fakeregfile_128x64`` and ``fakeram_256x128``) have a
typical view only, so their cell delays are derated by 10 % each way.
Figures that depend on them are estimates.

Exceptions
----------

The SDC files contain no other exceptions than those below, and each has
its reason written beside it.

Case analysis
  ``scan_mode`` and ``scan_en`` per mode, as in the table above.

Scan pins (both levels, func)
  The first timing of the placed top showed why the scan pins cannot be
  timed on a clock in func mode. A chain head or tail may sit on any clock,
  and a pclk chain ending at ``scan_out[35]`` was timed as a pclk to
  core_clk path with 0.02 ps between edges (slack -694 ps). The partitions'
  ``scan_out`` pins, which reach the west edge across the die, missed half a
  core period by up to 310 ps. Their paths are therefore bounded to one
  scan_clk period (10000 ps) with ``-ignore_clock_latency`` and have no
  hold check. The shift SDC times them properly.

Reset inputs (top, func)
  ``rst_n`` and ``presetn`` assert asynchronously and reach only the clear
  pins of their two-flop reset synchronizers in ``u_clkgen``. Each is
  bounded with ``set_max_delay -ignore_clock_latency`` to one period of its
  own clock (709.22 ps and 10000 ps), and its removal check is cut with
  ``set_false_path -hold``. In shift mode ``scan_mode`` blocks both clears,
  so neither pin reaches a timed pin. The partition's ``rst_n`` is
  synchronous to ``core_clk`` and is timed like the other core pins.

APB crossings (top, func)
  pclk and div2_clk are asynchronous, and every path between them belongs
  to one of the two toggle handshakes in ``u_apb``. The request and the
  acknowledge enter the first stage of an ``nrb_sync``. The held word is
  loaded on the same edge that toggles the request and is taken only after
  the request has passed both synchronizer stages, which is at least one
  full period of the target clock later. All these paths are bounded to
  one div2 period (1418.44 ps) with ``-ignore_clock_latency`` and have no
  hold check. The bounds name the launching registers and the first-stage
  D pins, or the held registers and the target clock, so the scan paths
  through the same flops stay timed.

Partition views (top, func)
  At the top each partition is read as its timing view, which has a single
  clock pin. Its div2 and div4 pins then appear to be launched and captured
  on ``core_clk``, which takes one core period from every link, receive and
  configuration path and made the command lane 817 ps short in a trial.
  Inside the partition those pins are registered on its own divided
  clocks, which rise together with the top's because one release restarts
  every divider. Multicycle paths restore two core periods on the div2
  pins and four on ``cmd_*``, with the hold check on the common edge. They
  apply only when a Liberty cell ``nrb_chan`` is loaded. Flat timing, in
  which the partitions' own generated clocks are declared, must not take
  them. They rest on the divider-phase simulation of the testbench, which
  checks after every reset that all five dividers agree.

Clock edge check
----------------

``constraints/check_clock_edges.tcl`` reads a synthesized netlist with a
level's func SDC and compares the periods, edges and source pins of the
three synchronous clocks with the divider::

    NETLIST=build/nrb_chan/synth.v TOP=nrb_chan SDC=constraints/nrb_chan.func.sdc \
        sta -no_init -exit constraints/check_clock_edges.tcl

It prints ``CLOCK EDGES PASS`` or each mismatch, then ``CLOCK EDGES FAIL``
with exit status 1. It failed as expected on a copy of the SDC with div4
declared by ``-edges {3 7 11}`` (rising on div2's falling edge) and on one
with div2 moved to the count register.

Sign-off configuration
----------------------

``signoff/nrb_chan.toml`` and ``signoff/nrb_top.toml`` name both modes,
the memories with the project's simulation models, and the scan ports
that layout adds (``scan_en`` and ``scan_mode`` held at 0 for the
functional comparisons). The partition's port budgets are given there as
its own limits. At the top the partition is a hardened macro with a view
per corner, and the crossings are listed by scheme: the four handshake
registers as synchronizers, the two held words as qualified data, and the
two reset pins as resets in func mode. The scan pins, which are bounded
rather than timed in func mode, are listed as ``other`` in that mode.

Two kinds of cell and pin are allowed in the final netlists, each with its
reason: the lockup latches (``scan_lockup_*``) that layout puts where a
chain passes from one clock tree to another, and at the top the APB write
data bits 11 to 31, which no register field takes.

Supply enters the top through the bump array above the block. VDD bumps
stand every 50 um in both directions starting 25 um from the die corner,
and VSS bumps on the same pitch 25 um further in both directions. Only
bumps whose 16 um pad lies on the die count. Each pad lands on every M9
strap of its net that passes under it, over the pad's whole height, so the
feed points stand one strap width apart along that stretch of strap.
``signoff/power_sources.tcl`` computes these points from a layout's die
and straps::

    tclsh signoff/power_sources.tcl build/nrb_top/final.def > signoff/nrb_top.power.toml

It must be run again whenever the die or the top grid changes.

Status
------

``signoff run --early`` passes (SIGNOFF PARTIAL, no failing check) on the
placed layouts of both levels and on trial netlists, with the views of the
partition at the top. The crossings and structure checks pass on both
placed layouts, with their scan chains stitched. Slack, clock latencies and the
reference pins, the scan chains in shift mode and the IR drop at the bump
points have not yet been judged, because no level has been routed.
