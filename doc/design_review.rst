Design review of the plan
=========================

Each row is a fault found in the plan before design work, shown with a
concrete case, the fix that went into the specification, and the test or
run that covers it. Run names are the
testbench's ``+test=`` values; scripts are under ``scripts/`` and
``constraints/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A buffer is held from its first beat to decode end. Mixes that
       average 12 iterations (8 and 16 alternating, one failure in 20)
       gave 1,042 to 1,200 cycles per codeword.
     - serious
     - The load runs in the last third of reception, a buffer is freed
       when its decode succeeds, the oldest codeword goes to the engine
       that can load it first, and the specification states the rate
       condition.
     - ``workload`` (FIGURE channel_interval_cycles against the goal of
       1,024), ``failures`` (rate reported), ``model/throughput.py``,
       ``dispatch`` (link stopped while one engine's copy waits),
       ``copyorder`` (both engines' copies queued and unread),
       ``copysweep`` (the dispatch at each cycle around the end of the
       other engine's decode, both copies queued)
   * - DR-2
     - Engines taken in turn line up with the die rotation, so engine 0
       always gets dies 0 and 2 (1,412 cycles per codeword at 20 and 4
       iterations).
     - serious
     - The engine that can load it first takes the oldest waiting
       codeword: a free engine with no working copy left to send, engine
       0 when both have none; with both copies waiting, the engine whose
       copy the unload reads first.
     - ``dieskew`` (dies at 20 and 4 iterations), ``diemix``,
       ``copyorder`` (both copies waiting, in either queue order),
       ``copysweep`` (a copy queued at the edge before the dispatch)
   * - DR-3
     - Neighbours' dividers are not told our phase, so an upstream beat
       can be due 211 ps before it leaves.
     - serious
     - Phase outputs ``chc_phase`` and ``up_phase``.
     - Divider-phase checks after every reset in every run, port timing
       in ``func``
   * - DR-4
     - An up-counter gives div4 rising on div2's falling edge, which the
       timer sees as twice the real time.
     - serious
     - div2 and div4 are decoded to rise on the same core edge and the
       generated clocks are declared to match.
     - Divider-phase checks, ``constraints/check_clock_edges.tcl``
   * - DR-5
     - Dividers held through reset froze ``up_valid`` high, and the
       neighbour took the same beat again and again.
     - serious
     - The dividers run through reset and restart together in a short
       window after ``rst_n`` rises. The minimum reset length is stated.
     - ``reset_core`` (reset mid-frame with ``up_ready`` high),
       ``reset_rules`` (each core cycle of an upstream beat)
   * - DR-6
     - A reset at beat 200 of 512 made ``rx`` count the rest as a new
       codeword, so every later codeword split across two buffers.
     - serious
     - First-beat and first-byte flags, drop rules and counters, PHYs
       reset with ``rst_n``.
     - ``drops``, ``reset_core``
   * - DR-7
     - Registered ``scan_en`` and ``scan_mode`` sat in the chains and
       corrupted every shift.
     - serious
     - Test pins are exempt from the registered-port rule and kept out
       of chains.
     - Scan shift simulation of every chain of every level
   * - DR-8
     - Stage 2 of the syndrome loop was 13 cells deep (728 ps in RVT).
     - serious
     - The first two levels of the count move into stage 1.
     - Placed timing of both stages at SS (``runs/``)
   * - DR-9
     - A 140 um partition fitted only the synthesized netlist. Scan and
       routing growth took it to 68 to 75 %.
     - serious
     - 62 % is the routed utilization and the outline is sized for it.
     - ``scripts/check_floorplan.tcl`` on the routed partition
   * - DR-10
     - Closing the 115 ps between the core and divided insertion
       targets on the core side alone gave 95 ps of core skew.
     - serious
     - Core crossing flops at the late edge of the core window, divided
       crossing flops at the early edge of theirs.
     - Clock script (insertion, skew and crossing spread at SS)
   * - DR-11
     - The framer needs header fields that only the partition knows.
     - minor
     - A descriptor beat ahead of the payload on the link.
     - Every frame's header compared with the model in every run
   * - DR-12
     - An insertion split of 400 + 250 ps does not fit the partition's
       own tree.
     - minor
     - Split 350 + 300 ps.
     - Clock script's insertion figures
   * - DR-13
     - The IR-drop split gave the partition the larger share, but the
       top's path from the bumps dominates.
     - minor
     - 0.5 % in the partition and 2.0 % at the top.
     - Sign-off IR check at each level

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - A codeword lost without its first beat let the next codeword take
       its reservation, so it went upstream with the wrong die and
       sequence number, and three losses hung the channel.
     - serious
     - The PHY returns the low two sequence bits with the first beat
       (``rx_tag``). A first beat retires older waiting reservations as
       lost, a short codeword frees its own buffer, and a timeout
       retires a reservation that never gets data.
     - ``drops`` (missing first beat, wrong tag, missing codeword, three
       drops in a row)
   * - R2-2
     - A registered ``lnk_ready`` used as a beat handshake lost one beat
       and repeated another under a valid CRC.
     - serious
     - ``lnk_ready`` is an early stop. The top takes every valid beat
       and lowers ``lnk_ready`` while fewer than eight staging entries
       are free.
     - ``backpressure`` (every frame compared whole)
   * - R2-3
     - At 14 iterations an engine needs 2,149 cycles against 2,048 for
       two engines, so the order 14, 10, 14 misses the rate.
     - serious
     - Engine occupancy is part of the rate condition, derived from the
       cycle model.
     - ``worstorder``, ``model/throughput.py``
   * - R2-4
     - Restarting the dividers at the start of reset froze ``up_valid``
       and then dropped it out of phase with the neighbour.
     - serious
     - The core reset is asserted first with the dividers running in
       their old phase. ``div_run`` drops only after ``rst_n`` rises,
       inside the internal reset sequence.
     - ``reset_core`` (neighbour on its own divider), ``reset_rules``

Interface against the RTL
-------------------------

While the interface notes were completed, every collision they list was
read from the RTL. Each row below is a place where the RTL does not do
what *Bellbird-NRB specification* or *Bellbird-NRB microarchitecture*
says. Neither the RTL nor those documents was changed. *Bellbird-NRB
interface* gives the RTL's behaviour.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - IF-1
     - The specification (Resets) has every count at 0 in the cycle that
       begins at edge 16 after the release and stepping by one from
       there, so that ``chc_phase`` follows a fixed pattern from that
       edge. The partition's phase register loads 0 while ``div_run`` is
       low and the top registers it once more, so ``chc_phase`` reads 0
       at edge 17, where the count is 1, and equals the count from edge
       18 (read in ``nrb_chan`` and ``nrb_top``, and seen in a simulation
       of the RTL that is not kept). ``up_phase`` follows from edge 16.
     - minor
     - None in the RTL. The interface notes state the window, and a
       neighbour aligns from edge 18. Every port register is held in
       reset until edge 65.
     - Not covered. The bench checks the phase outputs from 56 edges
       after the release.
   * - IF-2
     - The specification (Resets, ``presetn``) has the core side take the
       reset configuration within 16 pclk cycles, so that a channel stops
       sending commands. The configuration handshake launches no round
       while its pclk side is in reset (read in ``nrb_apb_xfer``), so the
       core side keeps the old configuration, and enabled channels keep
       sending commands, for as long as ``presetn`` is low. The reset
       configuration arrives in the first round after the APB side leaves
       reset. Counted from the assertion, the 16 cycles are missed
       whenever ``presetn`` is held longer.
     - minor
     - None. The interface notes give the behaviour, counted from the
       release.
     - ``reset_apb``, whose expected enable counts from the release
   * - IF-3
     - The microarchitecture (APB and crossings) copies the configuration
       "whenever it differs from the last copy, and again after either
       reset". Both handshakes run round after round whatever the data
       (read in ``nrb_apb_xfer`` and ``nrb_apb``), about one round every
       three pclk cycles. The result is the same, and the crossing
       toggles all the time.
     - minor
     - None. The interface notes describe continuous rounds.
     - ``apb``, ``reset_apb`` (configuration reaches the core side)
   * - IF-4
     - The specification (Resets) says that no port of a domain accepts
       a transfer while the domain is in reset. The port registers move
       at register edges after the assertion (read in ``nrb_clkgen``,
       ``nrb_upport``, ``nrb_chan_portreg`` and ``nrb_apb``). ``up_valid``
       is loaded low at the second div2 edge after ``rst_n`` falls and
       ``chc_cmd_valid`` at the second div4 edge, so a beat or a command
       byte can still move. ``apb_pready`` is high at the first pclk edge
       after ``presetn`` falls, so the manager completes an access there,
       while the registers reset on that edge and a write is lost.
     - minor
     - None. The interface notes give the edges.
     - Not covered. The four-state reset check judges the outputs from
       the end of each reset only.

Reset rules
-----------

Each reset rule of the specification (section *Resets*) and of the
interface (section *Where requests meet*) is covered by these runs. The
``reset_rules`` run is repeated from two random start states, seed 1 at
the top and seed 2 at the partition, each followed by ``corners`` in the
same run.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Rule
     - Covered by
   * - ``rst_n`` alone, in mid-traffic, at its minimum of 4 core cycles
     - ``reset_core`` (4 core cycles and a fraction), ``reset_rules``
       (exactly 4 core cycles at three phases)
   * - Every core, div2 and div4 register cleared; behaviour after reset
       as from a clean start
     - ``reset_rules`` (cycle-exact output trace after the first reset
       from a random start, after a long and after a minimum-length reset
       of both domains), counter checks of every reset run
   * - Dividers run through the reset and restart together, count 0 from
       edge 16
     - Divider-phase and restart checks of every run
   * - First receive beat, command and upstream beat from edge 68
     - ``reset_rules`` (exact stray count around each reset, first
       ``cmd_valid`` and ``up_valid`` after every reset)
   * - First command to the lowest enabled die, sequence number 0
     - Command checks of every run after each core reset
   * - Configuration copied again after ``rst_n``, APB side untouched
     - ``reset_core``, ``reset_rules`` (a write in the access cycle of
       the rise, ``rst_n`` in each div2 cycle of a copy)
   * - ``presetn`` alone, at its minimum of 2 pclk cycles, core side
       taking the reset configuration
     - ``reset_apb``, ``reset_rules`` (exactly 2 pclk cycles at four
       phases, ``presetn`` across a copy)
   * - APB port from the third pclk edge after ``presetn``, first access
     - APB monitor of every run, ``reset_apb`` (read), ``reset_rules``
       (write)
   * - Both resets together and in any order
     - ``reset_both`` (orders and nesting), ``reset_rules`` (both at their
       minimum lengths, four overlaps)
   * - Ports in reset: receive beats ignored, ``cmd_valid``, ``up_valid``
       and ``apb_pready`` low, ``up_ready`` ignored
     - Port checks of every run, ``reset_core``, ``reset_rules``
       (``apb_irq`` low in ``presetn``)
   * - No interrupt from the first status copy after ``presetn`` or from
       the zeros after ``rst_n``
     - ``reset_apb``, ``reset_rules`` (each reset across a status copy)
   * - ``rst_n`` or ``presetn`` during a copy between clocks, and in each
       cycle of the core, div2 and div4 lanes
     - ``reset_core`` (each core cycle of a command, configuration copy),
       ``reset_apb``, ``reset_rules`` (sweeps over the configuration and
       status copies, an upstream beat, a first receive beat and a
       command)

Clock distribution review
-------------------------

The clock distribution of *Bellbird-NRB physical plan* (Clocking,
Distribution) was checked after it was written and before its runs are
relied on, against the targets of the plan: core insertion 650 ps and
divided insertion 765 ps from the block pin at SS, each mean within
25 ps, skew 60 ps in a partition and 120 ps across levels, and 80 ps of
spread at the crossing flops.

We read the Clocking section, the tree stage and the clock plan
(``flow/cts.tcl``, ``flow/clock_plan.tcl``), the clock settings of both
levels, ``flow/shift_hold.tcl``, the functional and shift constraints of
both levels, ``scripts/clock_report.tcl``, the clock RTL (divider, clock
mux, clock gate, ``nrb_clkgen``, and the clock and reset parts of
``nrb_chan`` and ``nrb_top``), the Makefile rules of the tree stage and
the partition views, and the sign-off command's description of its clock
checks. The build outputs that exist are of the partition only: its
routed run of 23 December that ended at 07:26 (``4_cts_clock_plan.txt``,
``final_clock_plan.txt``, ``final_setup.rpt``, ``5_route.log``) and the
log and reports of its tree stage that ended at 07:32. No top level has
been built with the clock plan, and the flat timing in ``build/flat``
predates it, so every case at the top below is worked from the scripts
and is not measured.

One timing query was run, read-only, on copies of the routed partition of
the 07:26 run (its database and SPEF) under the functional constraints, in
two sessions of the layout tool with the SS and the FF libraries. It
gave, per group of sinks, the midpoint of early and late arrival and the
late arrival over 1.05:

=======================  ==========  =============  ==========
Sinks (routed, 07:26)    SS midpt    SS late/1.05   FF midpt
=======================  ==========  =============  ==========
Core, 9,645              317.6       323.9          181.3
div2, 240                416.8       425.5          234.4
div4, 10                 405.8       411.7          226.6
Divider count, 2         58.7        59.4           32.5
``rst_div_q``            337.3       343.8          190.1
=======================  ==========  =============  ==========

No top run, flat timing, clock report or sign-off was run for this
review. The shift-mode cases and the cases at the top are not measured.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 22 26 8

   * - Id
     - Failing case
     - Severity
     - Consequence
     - Fix, or run that shows it
     - Status
   * - CK-1
     - The divider count sits on the tap (58.7 ps at SS) and its core
       readers on ordinary leaves (``rst_div_q`` 337.3 ps), so each
       reader needs about 250 ps of hold delay at SS. In the partition
       these buffers sit on div2-to-core paths, which already lose the
       divided lead. In the routed 07:26 run the worst setup path runs
       from ``u_portreg/lnk_ready_q`` (div2, clock at 444 ps late) to
       ``u_unload/fill[1]`` (core, 314 ps late) through 12 hold buffers
       put there for the count, and misses by 15.6 ps. In the tree stage
       of 07:32, hold repair left ``rst_div_q/D`` at -169.9 ps and ended
       at -104.3 ps after 3,215 hold buffers ("Unable to repair all hold
       checks within margin").
     - serious
     - The partition meets neither setup nor hold at the tree stage, and
       every further move of the divided trees later widens the same
       conflict.
     - Move the count readers off the core leaves: early registers for
       the readers, as the top does for ``div_run``, or a leaf of their
       own between the count and the core mean, in the partition too.
       The partition's ``4_cts_hold.rpt`` and ``final_setup.rpt`` show
       it.
     - open
   * - CK-2
     - The nets kept from repair are found by ``get_fanin -flat`` from
       the divided muxes' inputs, which passes through the count
       registers. The tree stage of 07:32 printed "224 nets between the
       divider and the divided clock muxes kept from repair", where the
       plan means four (``count[0]``, ``count[1]`` and the two inverter
       outputs). The walk takes the count's own next-state and
       ``div_run_q`` nets and the select nets of the muxes with it (by
       reading).
     - serious
     - Repair can neither buffer the count's output nets for its readers
       nor mend the ``div_run_q`` path or the select nets, which is part
       of CK-1.
     - Walk forward from the count outputs to the mux pins, stop at the
       mux, and print the nets. The printed count shows it.
     - open
   * - CK-3
     - Crossing flops are the start and end of the worst path to each
       endpoint (``-endpoint_path_count 1``), picked once before repair,
       in the plan and in both clock reports alike. A core flop that
       launches into a divided endpoint on any other path is never
       moved or counted. The partition's ``4_cts_clocks.txt`` gives
       spreads of 83.3 ps (div2) and 103.3 ps (div4) late in the 07:32
       run, and 109.2 and 93.0 ps in the 07:26 run, with the earliest
       core crossing flop at 315.9 ps late, the core mean.
     - serious
     - The 80 ps spread is missed in both partition runs at hand, and
       the project's checks measure an incomplete set.
     - Collect every register in the fan-in and fan-out of each divided
       register across the clock boundary (all paths), and measure the
       spread after routing on that set. The count of crossing flops
       before and after shows it.
     - open
   * - CK-4
     - The plan steers by late arrival over 1.05, the clock report by the
       midpoint of early and late, and the sign-off command by the
       midpoint at each corner. On the routed partition at SS these
       differ by 6.3 ps (core), 8.7 ps (div2) and 5.9 ps (div4). The
       partition's core latency *C* also contains the delay of the
       driving cell that its constraints put on ``core_clk`` (15.74 ps
       at ``core_clk (in)`` in ``final_setup.rpt``), while
       ``final_clock_plan.txt`` reads ``port_driver_ps 0.0``. At the top
       the trunk's own last buffer takes that place.
     - serious
     - The trunk is padded to 660 - 323.9 ps, while the partition adds
       about 317.6 - 15 ps from its pin. The partition's core sinks then
       land near 636 ps, not 660, which leaves 11 ps of the 25 ps
       window (arithmetic, not a flat run).
     - Measure every latency as the midpoint, with the same procedure
       as the clock report, and take *C* from the partition root
       buffer's input, not from the port. A flat clock report of the
       first top built with the plan shows it.
     - open
   * - CK-5
     - The balance is set at SS and judged at SS only
       (``clock_report.tcl`` runs the slow corner alone). In the
       partition the divided lead over the core mean is 99.2 ps at SS
       and 53.1 ps at FF, and the core crossing flops lie 24.8 and
       12.4 ps behind the core mean. At the top, the trunks (a BUFx12
       every 60 um over up to 560 um, wire-heavy) and the partition's
       trees (BUFx4 chains, cell-heavy) scale differently, and no FF
       figure exists. The only common path of a crossing between levels
       ends at the tap. In the partition the credit for reconvergence
       on the failing path of CK-1 is 7.0 ps.
     - serious
     - Every crossing between levels (``chan_rst_n``, ``chan_div_run``,
       the phase registers, the link, configuration and status) carries
       5 % on both sides of about 600 ps, about 60 ps at SS, half of
       the 120 ps skew budget, and only flat timing sees it.
     - Run ``clock_report.tcl`` and flat timing at both corners and
       judge the skew across levels at FF as well. Count the pad and
       trunk delay that is not common in the plan's margins.
     - open
   * - CK-6
     - The plan is set at the tree stage on placement estimates (clock
       wires as M5). Timing repair, hold repair, legalization and
       routing follow, and nothing measures or pads again. In the
       07:26 run the partition's core mean went from 340.0 ps after the
       tree stage to 323.9 ps routed, and div2 from 438.6 to 425.5 ps.
       The route stage prices clock trunks by their routed layers, not
       by the tree stage's estimate.
     - moderate
     - The top's trunks, padded once on estimates, can leave the window
       after routing with no step to see it before sign-off.
     - Measure again after detailed routing, and fail the flow when a
       mean leaves its window. Compare ``4_cts_clock_plan.txt`` with
       ``final_clock_plan.txt`` at the top.
     - open
   * - CK-7
     - At the top, the core root chain is padded first, then each
       partition's trunk is joined to the tap net and padded in turn,
       and the scan leg joins last. The tap is the output of the root
       mux (an AO22x2), and each later trunk adds up to 60 um of wire
       and a BUFx12 input to it (by reading).
     - moderate
     - Every load joined after a pad slows what was padded before it:
       the top's core sinks and the earlier partitions' pins end later
       than measured, and ``u_chan0`` to ``u_chan3`` differ.
     - Join every trunk head and scan leg to the tap first, or buffer
       the tap, and then pad. The top's clock plan figures after the
       tree stage show it.
     - open
   * - CK-8
     - div2 and div4 are padded apart, each to within half a buffer
       step (about 25 ps) of the same target. The 07:32 tree stage put
       div2 at 378.4 ps and div4 at 399.0 ps, 20.6 ps apart. The
       routed 07:26 run has them 11.0 ps apart the other way.
     - minor
     - The two divided clocks, which must rise together, differ by up
       to one step, on div2 to div4 paths and in the spread.
     - Pad the two roots together to one measured mean, or finish with
       a smaller cell. The partition's ``4_cts_clock_plan.txt`` shows
       it.
     - open
   * - CK-9
     - In shift mode the scan legs take the tap clock straight into the
       divided trees, past the count's clock-to-output and the two
       inverters (162 ps at SS from the count's clock pin to the mux
       output in ``final_setup.rpt``, 20 ps of it in the mux). The
       divided sinks then come about 140 ps earlier, about 40 ps before
       the core mean instead of 99 ps after it, and the skew on every
       crossing changes sign. Shift hold
       in the partition is mended by 334 plain repair buffers in the
       07:26 run, which the functional repair at the route stage may
       remove (it removed 216 buffers in that run). The pclk leg at the
       top is aimed 40 ps ahead of the mean of all other top registers,
       not of the div2 registers that its paths meet.
     - moderate
     - Shift hold rests on buffers that nothing protects after the tree
       stage, and the shift balance at the top is not measured.
     - Keep the shift hold buffers from later repair, aim the pclk leg
       at the div2 mean, and time shift mode at FF on the routed
       levels, flat. Not run.
     - open

What the review changed
~~~~~~~~~~~~~~~~~~~~~~~

The rows above stay as found. What was done about each, with its result
in the run record *Clock plan and outline* (``make signoff`` at 9f19a96):

* CK-1: the count now sits on a delay chain, as late as the divided trees
  allow, which shortens the hold from the count to its readers. The
  partition met setup (+19.7 ps) and hold (+9.6 ps) at sign-off.
* CK-2: the nets kept from repair are found by walking back from the
  mux's functional input to the count registers (8 nets in the
  partition, 4 at the top).
* CK-3: crossing flops are taken over up to 100 paths to each endpoint,
  in the plan and in the clock report alike (601 in each partition, 1,508
  at the top, from 1,123).
* CK-4: the trim after routing aims the top's groups and the partition
  pins at the flat midpoint figures that the clock report measures. The
  partition's own lead is still steered by late arrival over 1.05.
* CK-5: not changed. The targets are at SS; hold at FF is judged by flat
  timing (+9.6 ps functional, +1.1 ps shift).
* CK-6: the clock trim stage measures the routed, extracted layout and
  pads again. It can add delay only, which leaves the top's core mean at
  715.5 ps.
* CK-7: every trunk and scan leg joins the tap before anything is
  measured.
* CK-8: each divided root and the count are trimmed after routing; the
  partition's div2 and div4 means lie within 0.5 ps of each other.
* CK-9: each scan leg is delayed so that in shift mode its divided tree
  lands at the core mean. The shift hold buffers are not protected, and
  the top fails shift hold by 30.2 ps at sign-off on a status copy path.

ECO review
----------

The ECO plan for release 1.2 (*Functional ECO: the corrected-frame
counter*) was checked before its first complete layout against the
requirements, the change request, the RTL patch, the ECO scripts and the
ECO's sign-off configuration. The released bench and two directed benches
were run on the patched RTL, two hold paths of the released top were timed
in OpenSTA, the released chains and clock leaves were traced from its
netlist and DEF, and the 46 routed nets that the patch reuses were proved. No ECO'd top existed then,
so the hold figures in ECO-2 and ECO-3 are predictions from the release's
own paths. The review found no fault in the 448-bit status word and its
crossing, the APB decode and read mux (all 4,096 addresses simulated),
saturation and the resets, or in how fill removal is judged.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ECO-1
     - The patch held only RTL. The released bench on the patched RTL
       fails ``apb`` (0x058 and 0x0B8 are on its list of unmapped
       addresses), no test reads ``CHc_CORRECTED``, and the interface
       notes still list 0x058 + 0x20c as unmapped.
     - serious
     - Bench, model and document changes go into the same patch: counter
       loops to index 6, the sink's expected corrected count, the
       unmapped list with 0x05C + 0x20c, the register map.
     - ECO sign-off ``bench`` and ``mutants`` on the patched copy
   * - ECO-2
     - Every released counter-to-hold-register path carries hold buffers
       (305 on the failed group, about five a bit); the new
       ``corrections`` to ``held[384..447]`` paths had none, about 37 ps
       short at FF. The only repair was the route hook, over the whole
       design with nothing protected.
     - serious
     - The ECO stage repairs slew, setup and hold on new cells and nets
       only, with every released cell and net dont_touch and every
       released cell locked while the new ones are legalized. The route
       hook is not run.
     - ECO sign-off ``slack`` at FF, ``frozen`` figures
   * - ECO-3
     - A new flop went ahead of the nearest chain flop by distance only;
       ``corrections[7]`` ahead of a synchronizer stage whose clock is
       46.6 ps later at FF is expected to miss shift hold by 10 to 20 ps.
     - serious
     - A new flop goes ahead of the register whose clock leaf it shares,
       so the new link has no clock skew to cover. The first layout still
       missed flat shift hold at SS by 0.1 ps on the status word's data
       path (``held[415]`` to ``copy_corrected[31]``), since repair reads
       the functional constraints only. The stage now reads the new status
       bits' shift hold on the routed layout with the shift constraints,
       one corner a session, and adds delay buffers after the registers to
       the release's 20 ps margin (19 buffers).
     - Flat timing in shift mode: +7.9 ps at SS, +5.4 ps at FF on commit
       86648d7's layout; ``scan_shift`` (all 36 chains pass); ECO
       sign-off ``slack`` in shift mode (run record *Functional ECO: the
       corrected-frame counter*)
   * - ECO-4
     - New sinks joined the nearest leaf without limit: a BUFx4 leaf went
       from 8 to 24 sinks, a pclk leaf from 22 to 40 with 66 um of new
       span.
     - moderate
     - Each released leaf takes at most a fifth more sinks (at least
       three), or the share its clock source needs where it has few
       leaves (the counter gates).
     - ``clock_report`` on the ECO'd top
   * - ECO-5
     - Nothing held the core tree (674.0 ps against the 675 ps edge). The
       router listed violations on core tree nets that the ECO never
       touched.
     - moderate
     - The clock report's core window is a gate of the ECO's own checks.
       Holding the trees' wires as special wires through the ECO's own
       routes was tried three ways and dropped (core mean 687.6 ps, or
       5,765 and 1,450 violations left). The stage now puts the released
       clock wires back after its last route from copies kept at the
       start, and routes once more with every released clock net held as
       a special net and blockages over the two tracks beside the core
       tree, the div2 trunk and the status hold register's branch; the
       shift hold of the whole status word is read again after it, since
       the pclk tree keeps its new sinks' delay.
     - ``clock_report`` on the ECO'd top, compared on the flow's
       extraction of both layouts: core mean 671.9 ps in the release,
       679.9 on commit 86648d7's layout (failed), 672.1 on 6335484's
       (passed; div2 skew across levels 117.2, top crossing spread 74.9);
       flat timing passes on 6335484's layout (shift hold +5.2 ps at SS);
       mended on the development build, sign-off's release run of that
       layout not yet made
   * - ECO-6
     - 37 new inputs hung on 13 APB input port nets, each of which had
       one load (its buffer), which moves the port's load and wire.
     - moderate
     - A new load of an input port joins the output of the port's own
       buffer.
     - Port budgets in ECO sign-off ``slack``, hand-off view check
   * - ECO-7
     - ``cells_added`` at most 1,100 is below the hold repair that the
       release's counts imply, and no goal held resized or removed
       cells.
     - moderate
     - ``cells_added`` at most 1,400 (855 patch cells, about 330 repair
       cells, margin), ``cells_resized`` and ``cells_removed`` 0.
     - ECO sign-off ``goals``
   * - ECO-8
     - New flops enter the chains where their clock leaves are, so the
       top's chains lose their balance and a chain with an odd count of
       new inverting stages changes polarity.
     - minor
     - Not changed: shift time is set by the partitions' longer chains.
       The integration notes give the ECO'd chains from the trace.
     - ``scan_shift`` on the ECO'd top
   * - ECO-9
     - Reused nets are matched on signatures only; a function that
       differs on one pattern in 32,768 would pass. The check for
       released registers missing from the patched netlist cannot see
       scan flops. The 46 nets of this patch were proved equal.
     - minor
     - Not changed: the equivalence check of the ECO'd netlist against
       the patched synthesis catches a wrong reuse, after the layout.
     - ECO sign-off ``equiv``, own ``equiv``
   * - ECO-10
     - The ECO plan stated repair, wire and patch properties that the
       scripts did not have, and one wrong clock count.
     - minor
     - Plan text brought in line with the scripts.
     - This review's rows
   * - ECO-11
     - The legalizer sized registers as the plain flop and kept split
       rows apart: 586 overlaps in check_placement.
     - serious
     - Registers are sized as the scan flop and rows share one site grid.
     - check_placement in every ECO run
   * - ECO-12
     - The ID register reads the same in 1.1 and 1.2, so software finds
       the new register only by probing 0x058.
     - minor
     - Not changed, since the change request leaves the ID as it is. The
       interface notes say how software tells the releases apart.
     - Interface notes
