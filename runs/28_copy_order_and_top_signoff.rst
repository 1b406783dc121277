Copy order test and the top's sign-off
======================================

This record covers a bench run for the dispatch's copy order, a new
layout of the top (commit 3c36028), and the sign-off of both levels with
the new run in both levels' benches. The RTL, the constraints and the
partition's layout are those of commit 0a268ea (run record *Dispatch and
command-lane hold*).

Copy order
----------

The top's last mutant run left two control mutants alive in the
dispatch's copy order in ``u_bufctl`` (``in_queue``):
``queue_count > 2'd1`` stuck at 0 in ``in_queue[1]`` (in ``u_chan3``) and
``!entry_1[41]`` inverted in ``in_queue[0]`` (in ``u_chan1``). Both change
only the case in which both engines are free, both engines' copies wait
unread in the completion queue (equal slice counts of 0), and a codeword
is dispatched. The unload leaves a queued entry there only while it is
busy with a frame that reads no engine copy, which is a failed frame
(its raw buffer words), and each mutant needs its own engine order in the
queue.

The copyorder set (``model/gen_vectors.py``) gives every channel two
rounds of seven codewords at threshold 3: 0, 0, a failure, 20, 1, 1, 1
iterations, then 0, 6, a failure, 20, 1, 1, 1. The run ``copyorder``
(chained after ``worstorder`` at both levels) holds ``up_ready`` low from
each round's start. The staging buffer stops the link inside the failed
frame of codeword 2; codeword 4 waits for the failing engine and ends
before the 20-iteration codeword 3 on the other engine, so both copies
are queued, codeword 4's at the head, when codeword 5 is dispatched. By
the dispatch rule codeword 5 goes to codeword 4's engine, whose copy the
unload reads first, and codeword 6 to the other engine once ``up_ready``
rises, so codeword 5 leaves ahead of codeword 6, which decodes as fast.
In the first round the failure and codeword 4 run on engine 0 (queue
order engine 0, engine 1); in the second round the six iterations of
codeword 1 keep engine 0 busy, so they run on engine 1 (queue order
engine 1, engine 0). The run disables the channels before it raises
``up_ready``, while no buffer is free, so each round sends exactly seven
commands; it checks that count, the order of codewords 5 and 6 of each
round on every channel, and the counters.

Results in the simulator (test alone, RTL with the mutant in the module,
so in every channel):

.. list-table::
   :header-rows: 1

   * - RTL
     - Result
     - Frames of channel 0
   * - f2e0e67
     - BENCH PASS
     - 0 1 2 4 3 5 6, then 7 8 9 11 10 12 13
   * - ``queue_count > 2'd1`` stuck at 0 in ``in_queue[1]``
     - BENCH FAIL, round 0
     - 0 1 2 4 3 6 5
   * - ``!entry_1[41]`` inverted in ``in_queue[0]``
     - BENCH FAIL, round 1
     - 0 1 2 4 3 5 6, then 7 8 9 11 10 13 12

The first mutant sends codeword 5 to engine 1, whose copy (codeword 3) is
read second, so codeword 6 goes to engine 0 behind codeword 4's copy and
ends first; the bench's own order check reports it too ("frame 6 left
before frame 5, whose decode ends first"). The second mutant does the
same in the second round. Each round runs on all four channels, so a
mutant planted in one channel's logic fails that channel.

The top's layout
----------------

The development build held two layouts of the top at once. Its GDS was the
one signed off in the run record *Dispatch and command-lane hold* (built at
00:05 on the day of commit 0a268ea), while its database, DEF, netlist and
SPEF had been rebuilt at 02:20 by the flow of commit 344089a, whose flow
scripts changed (commit 6c4a4d4's make include and 344089a's
``common.tcl``), and the stage stamps therefore redid every stage up to
the routed database; the GDS target was not asked for. A whole sign-off of
the top on that build was started and stopped once its own checks read
the new extraction:

.. code-block:: text

   FAIL nrb_top core_clk: 537 sinks, mean 688.1 ps against 650 +/- 25
   FAIL u_chan0 div2_clk_u_chan0: 240 sinks, mean 735.9 ps against 765 +/- 25
   clock_report: 37 figures, 7 above target
   flat_timing shift slow: 1 clock pairs, 1 negative slacks, worst setup 3039.3 ps, worst hold -24.7 ps

The committed flow does not give the signed-off top again. Rebuilt with
the flow scripts of 0a268ea itself, and at HEAD with 4, 7 and 8 threads,
the top came out the same each time (equal DEF at 8 threads with both
flow versions; equal trim readings at 4 and 7), and the partition's GDS
came out byte-identical to the signed-off one. Against the signed-off
GDS the rebuilt top has 27,640 cells against 25,117, 2,496 more BUFx2_R,
fewer BUFx8 and BUFx12 clock buffers, and 2.13 % SLVT against 0.64 %. The
signed-off top was thus built from a state of the tree that no commit
holds; it was not found which.

On the rebuilt top the trim read the core root 28.3 ps late (``eco:
round 1, off by ... core_root -28.3``): the tree builder balances the
top's 537 core registers against the 2,444 div2 registers behind the
divider (2,994 sinks, 22 levels, latency 721.9 to 755.7 ps in the tree
stage), and the trim only adds delay. The partitions' pins were trimmed
to within 2.2 ps of their target on the flow's extraction, which reads
them 6 to 10 ps later than sign-off's. Three runs of the top from the
tree stage, each with the two other changes below:

============================  ======================  =================
Top tree                      Tree stage latency      Trim, core root
============================  ======================  =================
LVT buffers, max skew 80 ps   687.1 to 716.3 ps       -10.0 ps (late)
SLVT buffers, max skew 45 ps  564.0 to 618.1 ps       +9.6 ps (early)
SLVT buffers, max skew 80 ps  564.0 to 618.1 ps       +9.6 ps
============================  ======================  =================

The SLVT tree was kept (commit 3c36028), the partition pins' target moved
from 660 to 668 ps, and every APB port and the upstream outputs joined
the ports whose shift hold the shift-mode stage mends on flat figures.
With the SLVT tree that stage pads the div2 and pclk legs by up to 148 ps,
and it added up to 10 delay buffers in front of ``up_data[100]``, whose
functional setup then failed by 19.5 ps at SS in flat timing. The stage
adds the move of a port's launch register to the flat figure only when
the path's startpoint was an input pin, but a register's startpoint is
its output pin, so the move was never added; any cell pin now counts,
and the port got 2 buffers. The partition's layout is unaffected (its
list of such ports is empty, and its DEF and GDS came out identical).

Own checks on this top and the partition's sign-off extraction, before
the top's sign-off: clock report 37 of 37 (top core mean 661.4 ps), flat
setup +6.6 ps at SS, hold +4.0 ps at FF, shift hold +18.0 ps at SS and
+10.3 ps at FF; layout metrics pass (top SLVT 2.23 %).

Sign-off
--------

Both levels were judged on the development build, one run at a time with
no other sign-off run beside it: ``signoff run signoff/nrb_chan.toml -j 8
--record`` from 03:40 to 05:16 on the partition of 0a268ea (with the
bench of commit f2e0e67), then ``signoff run signoff/nrb_top.toml -j 8
--record`` from 06:32 to 08:34 on the top of commit 3c36028. Excerpts of
the two reports:

.. code-block:: text

   SIGNOFF PASS nrb_chan: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   bench run/test=worstorder,then=copyorder BENCH PASS
   slack setup/func/SS 0.006993 ns (at least 0), u_bfe0/pick_1[6]$_DFF_P_/QN to u_bfe0/count_any[65]$_DFF_P_/D
   slack hold/shift/FF 0.010967 ns (at least 0), scan_in[1] to u_rx/short_plus[15]$_DFF_P_/SI
   ir drop/VSS 0.42243 % (at most 0.5), 2.96 mV at memory_clock_buffer23680 (140.022, 110.16)
   power total 84.17 mW on the run test=workload, mode func, corner TT
   coverage lines 99.459 % (at least 90), 1103 of 1109 covered
   mutants all 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
   mutants control 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

   SIGNOFF PASS nrb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   levels nrb_chan build/signoff/nrb_chan/report.json says PASS
   slack setup/func/SS 0.02161 ns (at least 0), u_stage3/link_data[123]$_DFF_P_/QN to u_stage3/u_ram/g_wide.u_mem/wd_in[123]
   slack hold/func/FF 0.00555 ns (at least 0), u_chan1/sts_stray[11] to u_apb/u_status_xfer/held[27]$_DFF_P_/D
   slack hold/shift/FF 0.015831 ns (at least 0), scan_in[32] to u_stage0/read_slot$_DFF_P_/SI
   ir drop/VSS 1.7343 % (at most 2), 12.1 mV at u_chan3 (572.94, 81.243)
   power total 378 mW on the run test=workload, mode func, corner TT
   coverage lines 99.788 % (at least 90), 1410 of 1413 covered
   coverage branches 98.401 % (at least 90), 554 of 563 covered
   mutants all 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
   mutants control 100 % (at least 70), 20 of 20 caught (1 others proved equivalent, 1 set aside)
   93,control,caught,"test=worstorder,then=copyorder","rtl/nrb_bufctl.v:375: 'queue_count > 2'd1' stuck at 0, in the logic of u_chan3.u_bufctl.in_queue"
   101,control,caught,"test=worstorder,then=copyorder","rtl/nrb_bufctl.v:373: '!entry_1[41]' inverted, in the logic of u_chan1.u_bufctl.in_queue"
   survivor 22 (all): rtl/nrb_rf_1r1w.v:13: u_chan2.g_bfe1.u_bfe1.u_rf_high.ren stuck at 1 at pin ren_in of u_chan2.g_bfe1.u_bfe1.u_rf_high.u_mem
   survivor 24 (all): rtl/nrb_code_rom.v:11: u_chan0.u_bfe0.u_rom.row_sel[3] inverted (Yosys's $memrd_v2, pin DATA, bit 3 of 36)

The two copy-order mutants were drawn again and caught by the new run.
The top's power now counts the four partitions with their own run's
power (378.0 mW); the earlier record's 41.3 mW came from the run whose
``levels`` check found no partition run. The partition's figures equal
those of its earlier record (same GDS).

Own checks on the sign-off extraction (started once the top's run had
written its netlist and parasitics):

.. code-block:: text

   flat_timing func slow: 45 clock pairs, 0 negative slacks, worst setup 6.6 ps, worst hold 32.3 ps
   flat_timing func fast: 45 clock pairs, 0 negative slacks, worst setup 126.4 ps, worst hold 4.8 ps
   flat_timing shift slow: 1 clock pairs, 0 negative slacks, worst setup 3048.1 ps, worst hold 15.1 ps
   flat_timing shift fast: 1 clock pairs, 0 negative slacks, worst setup 3960.9 ps, worst hold 9.7 ps
   command lanes ch*_cmd_*: worst hold 218.1 ps          (FF; 434.3 ps at SS)
   PASS nrb_top core_clk: 537 sinks, mean 662.1 ps against 650 +/- 25
   PASS nrb_top div2_clk: 2444 sinks, mean 751.4 ps against 765 +/- 25
   PASS u_chan3 div2_clk_u_chan3: 240 sinks, mean 743.4 ps against 765 +/- 25
   PASS all levels core: skew 62.7 ps over 39121 sinks
   PASS nrb_top crossing flops: 1578, spread 75.0 ps (652.5 to 727.5)
   PASS u_chan0 crossing flops: 601, spread 78.7 ps (675.6 to 754.2)
   clock_report: 37 figures, 0 above target
   PASS utilization: 61.32 % against 62.0 +/- 1.0 %
   PASS slvt_share: 2.23 % against at most 32.0 %
   scan_shift nrb_top: PASS (36 chains, log build/scan_shift/nrb_top/simulation.log)
   reset_xcheck netlist: PASS (log build/reset_xcheck/netlist/simulation.log)
   equiv nrb_top: PASS in 4 s
   check_floorplan nrb_top 3_place: 10 checks, 0 failed
   check_route nrb_top: 0 findings

``make early`` passed on both levels (5 checks each), and ``make
handoff`` found no findings in either level's views.

What was not run or not met
---------------------------

* No clean ``make signoff`` from a clean clone, and no release run at
  either level, for this layout.
* The top signed off in the earlier record came from a tree state that no
  commit holds; it is replaced, not reproduced.
* The top's two surviving mutants (22 and 24) are those of earlier runs;
  no test was written for them.
* Thin margins: flat hold at FF +4.8 ps, the top's hold at FF +5.6 ps at
  sign-off, the partition's setup +7.0 ps, the partitions' crossing spread
  78.7 ps of 80.
* The thread-count runs at 4 and 7 threads were compared through the
  trim's first reading only, and stopped there.
