Routed partition and its sign-off runs
======================================

The partition routes on M2 to M6 with no overflow after global routing and
no violation left by the router. Global routing starts with 2,500 tracks
of overflow on 570 gcell edges, all of it gone after the router's own
rounds. The tightest place is the west edge of engine 1's register files
at 115 % of what detailed routing can fill. The router's repair on
extracted wires runs after detailed routing, before fill.

We ran the whole sign-off three times on this partition. Each run found
layout faults that the flow's own reports did not show, and each was
mended in the flow before the next.

First run
---------

.. code-block:: text

   FAIL  ir     fail drop/VDD: 1.3256 % (at most 0.5), 9.28 mV at g_bfe1.u_bfe1/u_rf_high/u_mem
   FAIL  slack  fail hold/shift/SS: -0.031285 ns (at least 0), scan_in[5] to u_rx/short_count[3]$_DFFE_PP_/SI
   FAIL  clocks fail slew/func/TT: 133.16 ps (at most 60), g_bfe1.u_bfe1/shift_1[7]$_DFF_P_/CLK; 56 of 9902 pins over
   FAIL  electrical  fail slew/func/SS: 8 pins over; worst rebuffer395/A 0.3254 ns (at most 0.32)

* The register files draw 4 mW each through M4 pins that the core's M5
  straps (5.4 um pitch) crossed only once or twice. The memories' own grid
  now has M5 straps at 1.08 um over each memory.
* Shift mode was never timed by the flow, and a scan input reaches its
  first SI pin straight from the port. A hold repair under the shift
  constraints now follows the clock tree.
* The 56 slow clock pins shared a leaf with a register file's clock pins.
  The memories now get a buffer of their own (see the clock tree record).
* Eight pins on one buffer tree were 5 ps over the slew limit. The repair
  after global routing now keeps a 10 % margin on slew and capacitance.

Second run
----------

The run was stopped after the IR-drop check, once the remaining faults
were known. Slack passed in both modes at all three corners.

.. code-block:: text

   FAIL  ir          fail drop/VDD: 0.71857 % (at most 0.5), 5.03 mV at memory_clock_buffer16099
   FAIL  electrical  fail slew/func/SS: 21 pins over; worst rebuffer16132/A 0.377 ns (at most 0.32)

* The drop halved but stayed over the partition's share. The core's M5
  and M6 straps now run at 2.7 um, half the top's pitch.
* The slew fault was the scan_en tree: an INVx1 from the port drove eight
  buffers across the partition. scan_en and scan_mode are held constant in
  both modes, so no repair looks at their slew, while sign-off does. The
  route stage now gives the flow's buffers and inverters on both trees
  four times drive.

Third run
---------

Every check passed:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       16 of 16 items passed
   figures: ... cell_area_um2=10617 wire_length_um=4.4596e+05 power_mw=84.381 period_ns=0.70922
            setup_slack_ns=0.024062 hold_slack_ns=0.010268 ...
   SIGNOFF PASS nrb_chan: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The run wrote its figures to ``runs/signoff.csv`` (``--record``). The same
partition came out of ``make handoff ci-flow`` from a clean export of the
repository with an identical DEF, and the flow check found nothing on it.

Figures
-------

=======================  =========  ========  =========  =========  ============
Run                      Cells      WNS (ps)  Hold (ps)  SLVT       IR drop VDD
=======================  =========  ========  =========  =========  ============
First                    75,137     17.4      -31.3      29.90 %    1.33 %
Second                   75,383     24.8      11.0       31.17 %    0.72 %
Third                    75,909     24.1      10.3       19.89 %    0.31 %
=======================  =========  ========  =========  =========  ============

Slacks are the sign-off's worst over modes and corners. SLVT is counted
by the flow on the routed partition, fill left out.

In the first run the mutant check could not run, because the bench failed
on the RTL as Yosys reads it, and in the second the bench failed while it
was being changed. Neither was a layout fault, and both passed in the third
run.

The partition is routed at 56.9 % utilization against the 62 % that the
outline was sized for, so the outline has about 5 points to spare.
