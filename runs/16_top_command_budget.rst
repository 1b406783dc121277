Top command-lane budget and divider skew
========================================

The first ``make signoff`` run left the top with one open item in the
constraints check and a 1.5 ps setup miss. This record covers the two
changes that followed and the builds that judged them. Each build was made
from the committed files in a fresh build area, and each judged by the
sign-off command's ``slack``, ``sdc``, ``clocks`` and ``electrical`` checks
alone (``--only``).

Command-lane hold
-----------------

The ``ch*_cmd_*`` outputs leave the partitions' div4 registers. At the top
the partitions are read as timing views, so no register of the top is on
``div4_clk``, and ``at_mean_arrival div4_clk`` gives no reference pin. The
delay then counts from the clock's source at the top divider's output,
while sign-off restates it against the mean arrival of the core registers:

.. code-block:: text

   OPEN  sdc     fail output_delay/func: ch0_cmd_data[0], ... and 37 more: [0.3149, 1.591] ns
                 against the mean clock arrival at SS (min at most 0, max at least 1.2766)

Two earlier fixes changed the constraints that synthesis reads, and both
builds then missed setup by 73 to 77 ps at the staging memories. The SDC
now measures the lead of the divider output on the core registers' mean at
every loaded corner once the tree is built, and moves the minimum delay back
by the largest lead and 2 ps. Before the tree, and flat with the
partitions' registers present, the lead is 0. Synthesis therefore read the
same constraints and wrote the same netlist, byte for byte. The lead was
361.4 ps at SS in sign-off's session on the first such build (``top_cmd_lead``).

The first attempt read the report text through ``with_output_to_variable``
with a braced body. In sign-off's timer that body is evaluated outside the
procedure, so the text came back empty and the SDC stopped with its own
error. The call now passes a prepared command list.

We also found that the placement, tree and routing stages did not depend on
the functional SDC, which each of them reads. A constraint change that left
the floorplan unchanged reused the old tree. The Makefile now lists it.

Divider skew
------------

The same build missed setup by 2.3 ps on a path that the flow had read at
+14.6 ps:

.. code-block:: text

   fail setup/func/SS: -0.002274 ns (at least 0), u_clkgen/div_run$_DFF_P_/QN
        to u_clkgen/u_divider/count[0]$_DFF_P_/D; 1 of 7486 endpoints miss

The count registers sit on the first net after the root mux (about 210 ps
of insertion), and ``div_run`` on a leaf, one level up, at 762 ps. Sign-off's
extraction read that launch branch 27 ps later than the flow. ``div_run``
now moves two levels up the tree (``early_clock_levels``), which the next
build shows:

==========================  =================  =================
Item                        ``top_cmd_lead``   ``top_div_run_2``
==========================  =================  =================
setup, worst, func SS       -2.3 ps            +22.9 ps
hold, func SS               +44.1 ps           +44.2 ps
hold, worst (shift FF)      +6.2 ps            +7.1 ps
``sdc`` output_delay/func   passes             passes
``clocks``, ``electrical``  not run            pass
flow's own setup at route   13.7 ps            12.1 ps
top cells                   22,955             22,768
==========================  =================  =================

GDS files
---------

The GDS writer stamped each structure with the time, so two builds of the
same layout gave different files, and a partition's pass did not carry over
to another build area. It now writes no timestamps, and two writes of the
partition gave identical files.

Not checked here
----------------

Only the four checks named above were run on these builds. The full
sign-off of the ``top_div_run_2`` layout is in the record of
``make signoff``.
