make signoff
============

``make signoff`` was run from clean clones of the repository, each in a
fresh build area. It rebuilds both levels to GDS and the hand-off views,
runs the floorplan and routing checks, the sign-off command on the
partition and then on the top (both with ``--record``), and the project's
own checks.

First run (commit 2af8885)
--------------------------

The partition came out with the same DEF, netlist, LEF and Liberty as the
third partition sign-off run and passed again:

.. code-block:: text

   SIGNOFF PASS nrb_chan: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

The top passed every check but two. IR drop, DRC, LVS, the levels check
(on the partition's pass of the same GDS) and shift hold now pass:

.. code-block:: text

   FAIL  slack   fail setup/func/SS: -0.001496 ns (at least 0), u_stage0/read_slot$_DFF_P_/QN
                 to u_stage0/u_ram/g_wide.u_mem/addr_in[6]; 4 of 7486 endpoints miss
   OPEN  sdc     fail output_delay/func: ch0_cmd_data[0], ... and 37 more: [0.3149, 1.591] ns
                 against the mean clock arrival at SS (min at most 0, max at least 1.2766)
   PASS  ir      2 of 2 items passed        (1.58 % VDD, 1.45 % VSS at 378 mW)
   PASS  drc     3 of 3 items passed
   PASS  levels  1 of 1 items passed
   SIGNOFF FAIL nrb_top (not signed off): 26 passed; failed: slack; open: sdc

The memory address path carries eight hold buffers, which sign-off reads
about 6 ps slower than the flow's extraction (flow: +4.8 ps). The top's
routed-timing repair now aims at 12 ps instead of 2 ps; on a copy of the
build the flow read +12.0 ps and sign-off's slack check alone passed with
+3.5 ps setup and +3.7 ps hold.

The project's own checks on that run:

======================  ======  ================================================
Check                   Result  Figures
======================  ======  ================================================
check_floorplan         pass    both levels, 184 PHY pins on their partition pins
check_route             pass    0 findings at both levels
scan_shift              pass    8 chains in the partition, 36 at the top
reset_xcheck (RTL)      pass    10,569 core samples, 48 command edges
reset_xcheck (netlist)  pass    same
equiv                   pass    both levels' routed netlists against the RTL
layout_metrics          pass    SLVT 19.89 %, utilization 56.86 %, channels
                                10.78 to 10.82 um
flat_timing             fail    func setup -51.3 ps (up_phase), shift hold
                                -20.5 ps SS, -29.6 ps FF (scan_in[32])
clock_report            fail    19 of 37 figures over target
======================  ======  ================================================

Both flat misses are port budgets. The flat run reads the top's
constraints, whose budgets count from the mean arrival of all registers,
and flat that mean takes in the partitions' registers, about 100 ps
earlier than the top's own. Every register-to-register pair meets setup
and hold at both corners, and functional hold is met everywhere.

The clock report now counts a register behind a divided clock's mux only
under that clock, and the partition's core skew reads 29.2 ps against 60.
The misses are the plan's absolute insertion targets (partition core
598 to 618 ps and top core 715 ps against 650, divided 604 to 730 ps
against 765), the core skew across levels (158.6 ps against 120) and the
core-to-divided spread in each partition (130.1 ps against 80).

Runs that did not finish
------------------------

The second run (commit 344cdf6) was cut off by a restart of the machine
before either sign-off reported. The third, on the same commit, rebuilt
both levels to the same layouts as the second and passed the partition's
checks as far as ``mutants`` before we stopped it. By then the top's next
layout (see the record on the command-lane budget) had closed the
constraint item that this one leaves open, so its top run would have
judged a layout that was about to be replaced.

Final run (commit e2ad62e)
--------------------------

The fourth run rebuilt both levels from a clean clone in 111 minutes on 8
threads, with 6 sign-off jobs. Both levels are signed off:

.. code-block:: text

   SIGNOFF PASS nrb_chan: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   PASS  slack        39 of 39 items passed        (nrb_top: setup +22.9 ps, hold +7.1 ps)
   PASS  sdc          22 of 22 items passed
   PASS  ir           2 of 2 items passed          (1.58 % VDD, 1.45 % VSS at 378 mW)
   PASS  mutants      2 of 2 items passed          (27 of 30, control 20 of 20)
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS nrb_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lock check had nothing to compare in the clone and was not applicable
there. The same layouts passed it in the working copy's build area.

======================  ======  ================================================
Check                   Result  Figures
======================  ======  ================================================
check_floorplan         pass    9 checks in the partition, 10 at the top
check_route             pass    0 findings at both levels
scan_shift              pass    8 chains in the partition, 36 at the top
reset_xcheck (RTL)      pass    10,569 core samples, 48 command edges
reset_xcheck (netlist)  pass    same
equiv                   pass    both levels' routed netlists against the RTL
layout_metrics          pass    SLVT 19.89 % and 1.03 %, utilization 56.86 %,
                                channels 10.78 to 10.82 um
flat_timing             fail    func setup -33.6 ps (``up_phase``), shift hold
                                -25.6 ps SS, -28.7 ps FF (``scan_in[32]``)
clock_report            fail    19 of 37 figures over target
======================  ======  ================================================

The flat misses are the same port budgets as in the first run, and every
register-to-register pair meets setup and hold at both corners. The clock
report's misses are the plan's absolute insertion targets (partition core
598 to 616 ps and top core 716 ps against 650, divided 604 to 727 ps in the
partitions and 719 ps at the top against 765), the core skew across levels
(161.4 ps against 120) and the core-to-divided spread in each partition
(130.1 ps against 80). The partition's core skew is 29.2 ps, and the top's
crossing spread 37.4 ps.

What these checks leave out, as their notes say: the equivalence and RTL
checks compare with ``scan_en`` and ``scan_mode`` at 0, and rest 1,026
compare points of the partition and 128 of the top on 20,000 random cycles
instead of a proof. DRC ran on 52 of the partition's 256 windows and 364 of
the top's 1,820. LVS traces metal and vias to the cells' pins, since the kit
has no LVS deck. Power and IR drop count the memories at their stated
power, from activity without cell delays.
