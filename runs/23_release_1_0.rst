Release 1.0
===========

Release 1.0 is the block as built by commit e4cf077, whose ``make signoff``
from a clean clone gave SIGNOFF PASS at both levels (run record
*Shift-mode ECO, 151.2 um outline and port buffers*). The tag ``v1.0``
marks the commit whose README gives that run's figures.

Release runs
------------

In the same clone, on the layouts of that run, each level was run with the
release bars, each into a folder of its own so that the run's sign-off
output stayed in place:

.. code-block:: text

   signoff run signoff/nrb_chan.toml --release --out .../release_nrb_chan -j 4   (started 17:12)
   signoff run signoff/nrb_top.toml --release --out .../release_nrb_top -j 8     (started 18:06)

Neither run had ended when this work was landed (19:05). The release bars
make the runs much longer than the ``make signoff`` ones (the partition's
crossings check took 1,756 s against 162 s). Their state at 19:04, from
their logs:

* ``nrb_chan`` (112 minutes in): 19 checks passed (placement, size, grid,
  structure, design, lvs, equiv, crossings, electrical, parasitics, slack,
  corners, power, rtl, ir, bench, macros, routing, coverage), none failed;
  still running: constrained, clocks, exceptions, sdc, drc, gatesim,
  mutants and goals. No verdict.
* ``nrb_top`` (58 minutes in): 24 checks passed (size, structure, design,
  parasitics, electrical, slack, corners, equiv, placement, crossings,
  grid, constrained, clocks, exceptions, sdc, lvs, rtl, power, macros,
  bench, coverage, gatesim, routing, ir), none failed; still running:
  drc, mutants, levels and goals. No verdict.

So release 1.0 has no release verdict yet. The runs are to be repeated to
their end and recorded here.
