Equivalence of the stitched netlists
====================================

``make equiv`` proves the newest stitched netlist of each level equal to
its RTL in functional mode, with ``scan_en`` and ``scan_mode`` held at 0.
The scan outputs are taken off both sides, since the RTL ties them low.
The top is compared with ``nrb_chan`` as a box at its pins, and so are
the memories at both levels. The job is described in the tools folder.

Results
-------

=============  ========================  ==========  ==========
Level          Netlist                   Result      Wall time
=============  ========================  ==========  ==========
``nrb_chan``   after the clock tree      equivalent  16 s
``nrb_chan``   routed (sign-off copy)    equivalent  14 s
``nrb_top``    placed                    equivalent  3 s
``nrb_top``    routed                    equivalent  2 s
=============  ========================  ==========  ==========

Four threads were used. The proof holds with the registers free, the
reference powering up in any state, and glitches on clocks and resets
not looked for, because the levels have several clocks. The taps (3,322
in the partition, 6,809 at the top) are dropped from the netlist side.

Check on a damaged netlist
--------------------------

In a copy of the partition netlist after the clock tree we changed one
``NAND2x1`` into a ``NOR2x1``. The equivalence checker found no relation
between the registers and gave no answer (exit 2) after 514 s. The job
counts every exit other than 0 as a failure, so this one failed. Note
that a single faulty gate costs the full search time, far more than a
proof.
