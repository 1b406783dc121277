Floorplan check on a damaged partition
======================================

``scripts/check_floorplan.tcl`` holds a placed level to its floorplan and
scan targets. To see it fail, we took the placed partition and changed
three things: the low register file of engine 0 turned to R0 so that its
pins face the partition edge, one cell moved into the keep-out of
``u_buf1``, and the SI pin of one scan flop disconnected.

.. code-block:: text

   PASS utilization: 53.05 % against 62 %
   FAIL keep_outs: 1287 cells within 2.0 um of a memory
   FAIL macros: engine 0 low register file not on the west edge; engine 0 low register file pins face west
   PASS pin_sides: every port on its planned edge
   FAIL chains: 1006 faults: chain 4 does not reach scan_out[4]; ...
   check_floorplan nrb_chan 3_place: 9 checks, 3 failed

The check exited with 1. The turned register file also moved over the
cells beside it, hence the many cells in its keep-out. The cut chain
leaves the rest of chain 4 on no chain. On both placed levels as built,
every check passes.
