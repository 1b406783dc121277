Port ECO and crossing windows
=============================

This record covers commit edf18dd and the ``make signoff`` run of its
clean clone. It starts from the two own checks that failed in the run at
e4cf077 (run record *Shift-mode ECO, 151.2 um outline and port buffers*):
flat timing (func setup -18.4 ps at SS on ``ch0_rx_data[20]``, func hold
-5.1 ps and shift hold -2.9 ps at FF on ``up_phase``) and the clock
report's crossing spreads (96.0 ps at the top, 80.2 ps in each partition,
against 80).

The trials below were judged on the routed layouts with the flow's own
extraction (``build/<level>/final.spef``), which is what the own checks
read when no sign-off output is present. On e4cf077's layouts that reading
gave the top's spread as 91.1 ps and the partitions' as 81.5 ps, against
96.0 and 80.2 ps on sign-off's parasitics, so a trial's figures are close
to, not equal to, what the clean run gives.

Flat timing: the receive inputs
-------------------------------

The failing path in the run at e4cf077 (``build/flat/paths_setup_func_slow.rpt``
of its clone) launches at the top's div2 reference register at 801.8 ps,
adds the 567.4 ps input budget, and then passes the top's port buffer,
15 hold buffers at the top and 5 in the partition (about 700 ps) before
``u_chan0/u_portreg/rx_data_q[20]``, whose clock arrives at 696.3 ps. Its
flat hold at FF was 198.7 ps (the worst of that clock pair 127.9 ps). The
top's hold repair had added those buffers against the top's div2 tree
before the clock trim moved it 157 ps later, and no stage takes a hold
buffer back. The top's own timing, which reads the partitions as views,
passed the path; only a flat reading shows it.

A new stage after the trim, ``flow/port_eco.tcl``, reads both corners'
flat figures of every port (``flow/flat_ports.tcl``, now writing hold and
setup for inputs and outputs in either mode) and takes hold buffers out of
the line of an input that is short of setup, nearest the port first, as
far as its flat hold keeps 15 ps at both corners, counting a buffer at
25 ps of setup gained at SS and 35 ps (SS) or 20 ps (FF) of hold lost.
On e4cf077's layouts it took 2 of 15 buffers out of ``ch0_rx_data[20]``
and 1 of 15 out of ``ch0_rx_data[24]``, and the flat func setup at SS went
from -19.5 to +12.5 ps (trial A below).

Flat timing: up_phase
---------------------

``up_phase`` leaves the register at the early edge of the top's core tree
(646.9 ps at SS on sign-off's parasitics), and its output budget counts
from the mean of every core register, most of them in the partitions
(the reference pin sat at 418.8 ps at FF against the launch at 354.1 ps).
Its hold window is narrow: 23.4 ps of hold at SS and -3.9 ps at FF, with
53.1 ps of setup at SS. The port ECO puts delay buffers beside the port
buffer of a port short of hold, as far as its flat setup keeps 15 ps; for
``up_phase`` that allows one buffer of the two or three wanted, and the
stage says so in its log (``left short, no room on the other side:
up_phase``). Flat hold at FF then read +10.9 ps (trial A) and +5.5 ps
(trial C).

In shift mode ``scan_in[0]`` then read +1.9 ps of hold at FF flat
(trial A). The shift-mode stage, which already delayed the APB and scan
outputs on flat figures, now also delays the scan inputs behind their
port buffers; their capture registers are the partitions' chain heads,
which that stage does not move.

Crossing spreads
----------------

A probe of the clock report on e4cf077's layouts listed each level's
crossing flops with their arrivals (flow's extraction, SS, midpoint of
early and late):

==========  ==============  =====  ===========================
Level       Clock           Flops  Arrival (min / median / max)
==========  ==============  =====  ===========================
top         core_clk        513    658.5 / 664.8 / 671.6 ps
top         div2_clk        995    708.2 / 733.0 / 749.5 ps
partition   core_clk        351    679.0 / 684.9 / 695.4 ps
partition   div2 and div4   250    744.2 / 746.0 / 760.5 ps
==========  ==============  =====  ===========================

At the top the spread is the distance from the earliest core crossing flop
to the latest divided one. The divided crossing flops already sit about
25 ps under the div2 mean, because the divided flops that are not crossing
flops are padded 70 ps late, and the core crossing flops are nearly all the
core flops. Three changes, each measured:

* the top's core leaves under the core mean are padded up to it at the
  tree stage (the partition's crossing-lag step, with a lag of 0): the
  top's core skew went from 54.0 to 45.2 ps (trial B);
* the top's core mean is aimed at 672 ps flat (670 before); trial B's
  676 ps gave 675.1 ps, over the window of 650 +/- 25 ps;
* the top's div2 mean is held at 753 ps (765 before; the window is 740 to
  790 ps), which moves its divided crossing flops as much earlier.

In the partition the core crossing flops go 33 ps after the core mean
(30 before). A leaf is padded by its mean, so its earliest flops stay up
to 8 ps under the target; a lag of 33 ps took the partition's core skew
from 54.2 to 58.8 ps (limit 60), so it cannot rise much further, and the
earlier try with a smaller divided lead (run record *Shift-mode ECO,
151.2 um outline and port buffers*) took two partitions' div4 trees under
740 ps.

Trials
------

All on the flow's extraction, at 4 threads, in the order run:

=====  ==========================================  ================================  ===============================
Trial  Change on e4cf077                           Clock report                      Flat timing (worst)
=====  ==========================================  ================================  ===============================
A      port ECO only                               5 over: top 91.1, partitions      func SS setup +12.5, func FF
                                                   81.5 ps                           hold +10.9, shift FF hold +1.9
B      A, partition lag 33, top lag 0, top core    1 over: top core mean 675.1 ps;   func SS setup +18.7, func FF
       676 ps, top div2 757 ps                     spreads top 74.7, partitions      hold +5.4, shift FF hold +5.8
                                                   79.1 ps
C      B, top core 672 ps, top div2 753 ps, scan   none over: top core 671.9, top    func SS setup +18.7, func FF
       inputs in the shift stage (edf18dd)         div2 752.0, spreads top 72.0,     hold +5.5, shift FF hold +7.5
                                                   partitions 79.1, partition core
                                                   skew 58.8 ps
=====  ==========================================  ================================  ===============================

In trial C the port ECO took no hold buffers out: with the top's div2
tree 12 ps earlier the receive inputs met setup flat (``port eco: 0 hold
buffers taken out, 1 delay buffers added``).

make signoff at edf18dd
-----------------------

From a clean clone of edf18dd (the layouts came out identical to trial C's,
``final.odb`` of the top with the same MD5), ``THREADS=8 SIGNOFF_JOBS=8
make signoff``, 21:24 to 23:05, with the release runs of release 1.0 and
then the partition's release run beside it:

* ``nrb_chan``: SIGNOFF PASS, 28 checks passed (lock compared): setup
  +23.2 ps, hold +11.9 ps, IR drop 0.35 %, 84.4 mW.
* ``nrb_top``: SIGNOFF FAIL, 28 checks passed and ``electrical`` failed
  on one pin: ``fail slew/func/SS: 1 pins over; worst
  u_clkgen/u_apb_mux/u_mux/B2 0.3418 ns (at most 0.32)``, the same pin in
  shift mode. Setup +26.1 ps, hold +16.6 ps, IR drop 1.77 %.
* Own checks, all passing on sign-off's parasitics: flat timing (func
  setup +23.2 ps at SS, func hold +2.8 ps at FF, shift hold +5.0 ps at
  FF), the clock report with 37 figures and none over target (crossing
  spreads 71.3 ps at the top and 78.9 ps in each partition, top core mean
  674.0 ps, partition core skew 57.5 ps), scan shift, the reset checks on
  RTL and netlist, equivalence, layout metrics, floorplan and route checks.

The pin is the select of the top's pclk root mux. ``scan_mode`` is held by
case analysis in both modes, so placement gives its port no buffer, and its
net has been held since placement; the port's driving cell in the
constraints (BUFx4) drives seven loads on it, the mux 234 um from the pin
(39 fF of wire). In the run at e4cf077 the same net passed. The clock
trim's test-control step, which sized the drivers on the scan_en and
scan_mode trees, skipped the port itself, which has no driver cell. It now
gives the loads farther than 100 um from either port a BUFx12 of their
own, placed a tenth of the way from the port to their centroid so that it
drives the long wire, and the stage routes again. A first try put a BUFx8
at the loads' centroid; the port's own driver then still drove the long
wire to it, and the pin read 370.6 ps at SS on the development build.

Fix at f643d52, development build
---------------------------------

The flow of f643d52 was run in the development build area (6 threads; the
partition's layout and GDS came out with the same MD5 as in the clean run
of edf18dd, so its SIGNOFF PASS from that run stands for the same files).
``signoff run signoff/nrb_top.toml --only electrical,slack,corners``
then passed (13 of 13 electrical items), and the full ``signoff run
signoff/nrb_top.toml -j 8`` passed 29 checks and failed one, ``record``:
``fail setup_slack_ns: 0.026066, recorded as 0.009659``, because the
committed ``runs/signoff.csv`` still held the figures of e4cf077. The file
now holds those of the clean run of edf18dd (the top's setup and hold
figures are the same, +26.1 and +16.6 ps); the record check was not run
again on it. Every own check passed on that layout with sign-off's
parasitics: flat timing (func setup +23.2 ps at SS, func hold +2.5 ps and
shift hold +5.5 ps at FF), the clock report (37 figures, none over
target; crossing spreads 78.9 ps in the partitions), scan shift (8 and 36
chains), the reset checks on RTL and netlist, equivalence, layout
metrics, and the floorplan and route checks.

Not run: ``make signoff`` from a clean clone of f643d52, and the release
runs of that commit; the session's time ran out. The worst flat hold,
+2.5 ps at FF on ``up_phase``, is positive but small: the port's window
between FF hold and SS setup leaves room for one delay buffer only.
