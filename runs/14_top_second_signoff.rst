Top grid, shift hold and port buffers
=====================================

This record covers the top's second sign-off run and the builds between
it and the sign-off run of ``make signoff``. The partition did not change:
every rebuild gave the same DEF, netlist, LEF and Liberty as the third
partition sign-off run, byte for byte (only its GDS header differs).

Power grid
----------

The first top run dropped 7.30 % on VDD and 5.37 % on VSS, worst at the
partitions, which draw 84 mW each. Two things were wrong:

* The top's M7 to M9 straps stood 12.5 um apart, so a partition's current
  reached the bumps through few thin straps. They now stand 5.4 um apart
  on all three layers, VDD and VSS alternating.
* Each bump fed its M9 strap at one point, a square of the strap's width,
  under a 16 um pad. A pad lands on every strap of its net under it over
  its whole height, so the feed points now run along that stretch of
  strap, one strap width apart (2,050 points for VDD, 1,520 for VSS).

In the second run the partitions were counted at 0 mW, because their GDS
had been written again since their own pass (see *Levels* below), so its
0.53 % says nothing. An IR-only run on the next build, with each partition
set to its own run's 84.38 mW in a scratch configuration, gave:

.. code-block:: text

   Total power      : 3.78e-01 W
   Percentage drop  : 1.58 %        (VDD)
   Percentage drop  : 1.45 %        (VSS)
   PASS  ir           2 of 2 items passed

The denser grid passed DRC in the second run (drc: 3 of 3 items).

Shift hold
----------

In the first run shift hold missed by 359 ps from the pclk-held
configuration word into the div2 configuration registers. In shift mode
``scan_clk`` enters both root muxes, and the pclk tree reached its
registers about 450 ps before the div2 tree. The hold buffers that shift
repair put in were taken out again by the functional repair at global
routing, where those paths have no hold check. We changed, in turn:

* A chain of buffers on the scan leg of the pclk root mux now brings the
  pclk registers to 40 ps ahead of the mean of the others (9 to 16
  buffers). The second run was built with this and missed by 36 ps only
  on the receive inputs, which ran straight to partition pins and so had
  no buffer to mend.
* Keeping all shift hold buffers from later repair was tried and
  rejected: those at the configuration registers' D pins sat on the
  functional path from ``rst_div`` and setup missed by 146 ps.
* The held configuration word now gets its hold delay at its source, and
  the scan outputs and command lanes in front of their ports. These
  buffers are kept from later repair, and sit on no functional path that
  needs the time.

Port buffers
------------

The second run failed ``electrical`` on a new item: 195 ports met logic
with no buffer between (the PHY lanes, which ran straight to partition
pins). The partitions stood on the core's bottom edge, so no row was free
under them. A band of rows 4.32 um high now lies under the partitions,
the die grows to 257.04 um, and the port buffers and the receive inputs'
hold delay stand there.

div_run
-------

With the port band the top's worst setup path was again from ``div_run``
into the early divider count (-2.9 ps after routing, skew alone). Moving
``div_run`` onto the early net was tried once more and missed by 50 ps
on the paths into it. It now moves one level up the tree, onto the net
that drives its leaf buffer, and the build met setup by 4.8 ps.

Command lane budget
-------------------

The ``ch*_cmd_*`` budget is counted on div4_clk, which has no register at
the top, so the check restates it against the top's core registers, whose
mean lies 315 ps after div4's origin. Two ways out were tried:

* Counting the lanes from core_clk. Any change to the top's constraints
  changes its synthesized netlist, and on the new netlist hold repair at
  the staging memories' write data cost setup: the build missed by 77 ps
  there (73 ps with the port band).
* A minimum delay set 330 ps back on div4_clk. Same synthesis effect, and
  the build missed by 73 ps at the staging memories.

Neither went to sign-off. The item stays in ``signoff/pending``.

Levels and record
-----------------

The second run also failed ``levels``, because the partition's GDS had
been written again since the partition's own pass, and ``record``, because
``runs/signoff.csv`` had no row for the top. ``make signoff`` now runs the
partition's sign-off before the top's, and both with ``--record``.

Builds
------

==============================================  =======  ========  =========  =======
Top build (flow's own extraction, SS)           Cells    WNS (ps)  Hold (ps)  Shift
==============================================  =======  ========  =========  =======
Second sign-off run (grid, shift clock chain)   22,246   3.0       4.5        -36 ps
Port band                                       22,157   -2.6      16.6       -27 ps
Held word delayed at its source                 22,150   -4.2      16.6       -19 ps
div_run one level up                            n/a      2.1       16.8       -11 ps
Scan outputs and command lanes padded           22,427   4.8       16.5       met
==============================================  =======  ========  =========  =======

Shift is the worst shift-mode hold of the flow's own extraction over both
corners, except in the first row, where it is the sign-off's. The cell
count of the fourth build was not kept.
