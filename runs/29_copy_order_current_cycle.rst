Copy order from the dispatch cycle
==================================

This record covers a fault in the dispatch's copy order, its bench run,
the RTL change (commit 005320b), new layouts of both levels, the top's
clock trim targets (commit b621968), and the sign-off of both levels.

The fault
---------

With both engines free and both engines' copies pending, the dispatch
sends the codeword to the engine whose copy the unload reads first
(microarchitecture, *Dispatch*). ``u_bufctl`` took that choice from
``first_read``, a register loaded from the previous cycle's slice counts
(``ul_read``), queue contents and queue head. In the cycle after an
engine's ``done``, its copy has just entered the completion queue and its
``ul_pending`` bit has risen, but ``first_read`` still held the value of
the cycle before, when only the other engine's copy was queued and the
two engines' queue bits differed; it pointed at the finished engine as if
its copy had already been taken from the queue. The codeword then went to
the engine whose copy is read second, and the next codeword to the other
engine, whose load follows the head copy, so the later codeword ended
and left first.

The copysweep run
-----------------

The copysweep set (``model/gen_vectors.py``) gives every channel the same
seven codewords at threshold 2: 0, 0, a failure, 0, 7, 0, 0 iterations,
codeword 4 corrected on its 858th column update. The testbench's PHY can
now hold a codeword's first beat a given number of core cycles after the
one before (``first_beat_gap``). The run ``copysweep`` (chained after
``reset_apb`` at both levels) repeats the seven codewords in eleven
rounds, with ``up_ready`` low from each round's start:

* the failed codeword 2 stops the link inside its raw frame;
* the error-free codeword 3 starts 2,300 core cycles after codeword 2's
  last beat, so its copy waits in the completion queue behind the raw
  copy with no slice read;
* codeword 4 decodes on the other engine;
* codeword 5's first beat comes 1,204 to 1,224 core cycles after codeword
  4's, two more in each round, so that its dispatch falls at each cycle
  around the end of codeword 4's decode.

The run disables the channels before it raises ``up_ready``, while no
buffer is free, so each round sends exactly seven commands. It checks
that count, the planned first-beat offset, that frame 5 of each round
leaves ahead of frame 6 on every channel, and the counters.

In the simulator (RTL, the run alone with its chain):

.. list-table::
   :header-rows: 1

   * - RTL
     - Result
     - Frames of channel 0
   * - b055dd2 (registered copy order)
     - BENCH FAIL at 1,214 and 1,216 cycles, all four channels
     - 35 36 37 38 39 41 40 at 1,214, 42 43 44 45 46 48 47 at 1,216
   * - 005320b (copy order of the dispatch cycle)
     - BENCH PASS, all eleven rounds
     - 0 1 2 3 4 5 6 at 1,204, ... 70 71 72 73 74 75 76 at 1,224

On b055dd2 the bench's own order check reports the same rounds ("frame 41
left before frame 40, whose decode ends first"). A wider sweep, 1,196 to
1,230 cycles, failed at 1,214 and 1,216 only; the committed sweep keeps
five steps on either side. The rest of the bench list passed in the
simulator on 005320b, except ``reset_rules`` with ``corners``, which
fails the same way on the earlier RTL in that simulator (two trace
mismatches after both resets); sign-off runs it on its own simulator, where
it passes.

The change
----------

``first_read`` is now combinational from the same inputs with the same
priority: the copy with more slices read; on equal counts, the one no
longer in the queue; of two queued copies, the one at the head. The
engine choice in ``DISPATCH`` therefore reads the queue and counts of the
dispatch cycle. No other input of the engine choice is registered from an
earlier cycle: ``engine_free`` and ``ul_pending`` are of the current
cycle.

Layouts
-------

The partition was laid out again from synthesis (``make gds-nrb_chan
views``, 4 min 39 s at 8 threads). Its flow figures: 77,279 cells,
setup +2.0 ps and hold +13.8 ps at SS on the flow's extraction, 61.97 %
utilization, SLVT 30.00 %; the worst path is in ``g_bfe1`` (the popcount
into ``count_two``), not in the dispatch.

The top was laid out three times against that partition, each time from
synthesis with ``make gds-nrb_top handoff`` at 4 threads (about 6 min).
The own clock report, read on the partition's sign-off extraction and the
top's flow extraction:

==============================  ===============  ===============  ==========
Top trim targets                Partition cores  Partition div2   Top spread
==============================  ===============  ===============  ==========
core 660, div2 753 (as before)  651.0 to 663.6   739.9 to 752.5   79.4
core 665, div2 753              658.3 to 673.0   747.2 to 762.0   79.9
core 665, div2 750 (b621968)    658.3 to 673.0   747.2 to 762.0   78.9
==============================  ===============  ===============  ==========

At 660 ps ``u_chan0``'s divided means (739.9 and 738.2 ps) missed the
window's 740 ps. The trim aims each partition pin so that the partition's
flat core mean lands on the target on the route stage's reading, but the
four final means scatter by 12 to 15 ps around it (the pins are trimmed to
within 1 ps of their own goals), and a partition's divided means sit
88.7 ps above its core mean, so the core mean must be 651.3 ps at least
and 675 ps at most. 665 ps is the middle of that range. The cause of the
scatter was not found. The top's div2 target moved from 753 to 750 ps to
keep its crossing spread off the 80 ps limit; the trim left the count
2.2 ps late, within its tolerance, so the spread moved by 1.0 ps.

Sign-off
--------

Both levels were judged on the development build, one run at a time:
``signoff run signoff/nrb_chan.toml -j 11 --record`` from 10:54 to 12:12
on the partition of 005320b, with the top's layout runs and own checks
beside it but no other sign-off run, then ``signoff run
signoff/nrb_top.toml -j 12 --record`` from 12:13 to 13:41 on the top of
b621968. Excerpts:

.. code-block:: text

   SIGNOFF PASS nrb_chan: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   bench run/test=reset_apb,then=copysweep BENCH PASS
   slack setup/func/SS 0.007357 ns (at least 0), g_bfe1.u_bfe1/pick_1[9]$_DFF_P_/QN to g_bfe1.u_bfe1/count_any[99]$_DFF_P_/D
   slack hold/func/FF 0.0131 ns (at least 0), u_bfe0/count_four[64]$_DFF_P_/QN to u_bfe0/count_any[119]$_DFF_P_/SI
   ir drop/VSS 0.47057 % (at most 0.5), 3.29 mV at memory_clock_buffer20093 (140.292, 71.82)
   power total 84.93 mW on the run test=workload, mode func, corner TT
   coverage lines 99.456 % (at least 90), 1096 of 1102 covered
   coverage branches 97.982 % (at least 90), 437 of 446 covered
   mutants all 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
   mutants control 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   survivor 4 (all): rtl/nrb_clk_gate.v:9: g_bfe1.u_bfe1.row[0].u_gate.clk inverted at pin CLK of u_bufctl.u_gate_entry2.u_icg

   SIGNOFF PASS nrb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   levels nrb_chan build/signoff/nrb_chan/report.json says PASS
   slack setup/func/SS 0.016497 ns (at least 0), u_stage3/link_data[81]$_DFF_P_/QN to u_stage3/u_ram/g_wide.u_mem/wd_in[81]
   slack hold/func/SS 0.0073 ns (at least 0), u_stage2/beat_data[7]$_DFF_P_/QN to u_frame/beat_data[7]$_DFF_P_/D
   slack hold/func/FF 0.007382 ns (at least 0), u_stage2/beat_data[32]$_DFF_P_/QN to u_frame/beat_data[32]$_DFF_P_/D
   slack hold/shift/FF 0.016344 ns (at least 0), u_upport/up_data[67]$_DFF_P_/QN to u_upport/up_data[108]$_DFF_P_/SI
   ir drop/VSS 1.7496 % (at most 2), 12.2 mV at u_chan3 (572.94, 81.243)
   power total 380.9 mW on the run test=workload, mode func, corner TT
   coverage lines 99.787 % (at least 90), 1403 of 1406 covered
   coverage branches 98.404 % (at least 90), 555 of 564 covered
   mutants all 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
   mutants control 100 % (at least 70), 20 of 20 caught (1 others proved equivalent, 1 set aside)
   survivor 22 (all): rtl/nrb_rf_1r1w.v:13: u_chan2.g_bfe1.u_bfe1.u_rf_high.ren stuck at 1 at pin ren_in of u_chan2.g_bfe1.u_bfe1.u_rf_high.u_mem
   survivor 24 (all): rtl/nrb_code_rom.v:11: u_chan0.u_bfe0.u_rom.row_sel[3] inverted (Yosys's $memrd_v2, pin DATA, bit 3 of 36)

The mutants drawn on ``u_bufctl`` were caught or proved equivalent, the
two copy-order mutants of the earlier record (93 and 101) again by
``copyorder``; none of this run's drawn mutants was caught first by
``copysweep``. The top's two survivors are those of earlier runs.

Own checks on the sign-off extraction (started once the top's run had
written its netlist and parasitics):

.. code-block:: text

   flat_timing func slow: 45 clock pairs, 0 negative slacks, worst setup 7.0 ps, worst hold 8.1 ps
   flat_timing func fast: 45 clock pairs, 0 negative slacks, worst setup 116.2 ps, worst hold 7.6 ps
   flat_timing shift slow: 1 clock pairs, 0 negative slacks, worst setup 2471.2 ps, worst hold 24.1 ps
   flat_timing shift fast: 1 clock pairs, 0 negative slacks, worst setup 3697.3 ps, worst hold 4.3 ps
   command lanes ch*_cmd_*: worst hold 212.0 ps          (FF; 432.5 ps at SS)
   PASS nrb_top core_clk: 537 sinks, mean 666.6 ps against 650 +/- 25
   PASS nrb_top div2_clk: 2444 sinks, mean 746.1 ps against 765 +/- 25
   PASS u_chan2 core_clk: 9645 sinks, mean 655.3 ps against 650 +/- 25
   PASS u_chan1 core_clk: 9645 sinks, mean 667.5 ps against 650 +/- 25
   PASS u_chan2 div4_clk_u_chan2: 10 sinks, mean 742.5 ps against 765 +/- 25
   PASS all levels core: skew 68.0 ps over 39117 sinks
   PASS nrb_top crossing flops: 1578, spread 76.1 ps (654.7 to 730.8)
   PASS u_chan0 crossing flops: 601, spread 72.9 ps (682.8 to 755.7)
   clock_report: 37 figures, 0 above target
   PASS utilization: 61.97 % against 62.0 +/- 1.0 %
   PASS slvt_share: 2.21 % against at most 32.0 %
   scan_shift nrb_top: PASS (36 chains, log build/scan_shift/nrb_top/simulation.log)
   reset_xcheck netlist: PASS (log build/reset_xcheck/netlist/simulation.log)
   equiv nrb_chan: PASS in 17 s
   equiv nrb_top: PASS in 3 s

On the flow's database of the same layouts: ``check_floorplan`` 9 and 10
checks with 0 failed, ``check_route`` 0 findings at both levels, ``make
early`` passed at both levels, and ``make handoff`` found no findings in
either level's views.

Other runs
----------

``make ci`` on a clean clone of commit 9dd7926 with an empty home and an
empty build area passed in 86 min 50 s (model tests, both levels' bench,
mutant and coverage checks, the flow at 3 threads, the floorplan, route,
early and equivalence checks), with the run below beside it.

``signoff run signoff/nrb_chan.toml -j 4 --release`` on the partition of
005320b was started beside that CI run and stopped unfinished after
8,032 s, so that no run was left at the end of the session. Its lock,
placement, size, grid, design, structure, crossings, LVS, equivalence,
macros, parasitics, electrical, slack and corners checks had passed; the bench, mutants,
coverage, gate simulation, power, IR, DRC and routing checks had not
reported, and the run gives no verdict.

What was not run or not met
---------------------------

* No clean ``make signoff`` from a clean clone, and no complete release
  run at either level, for these layouts.
* The cause of the 12 to 15 ps scatter of the partitions' flat core means
  after the top's trim was not found; the target sits in the middle of
  the window instead.
* Thin margins: the partition's setup +7.4 ps and VSS IR drop 0.47 % of
  0.5 %, flat shift hold +4.3 ps at FF, ``u_chan2``'s div4 mean 742.5 ps
  (740 at least).
* The top's two surviving mutants of earlier runs (22 and 24) have no
  test.
* In the simulator used for quick runs, ``reset_rules`` with ``corners``
  fails on this RTL and on the earlier one alike; it was not looked into.
