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

So release 1.0 had no release verdict when it was tagged.

Release runs repeated
---------------------

Both runs were started again on the same layouts, in the same clone, at
20:00 the next evening, with the same commands but ``-j 6`` for the
partition and ``-j 5`` for the top (the flow and sign-off of commit
edf18dd ran beside them from 21:24).

``nrb_chan`` ended at 4,251 s (71 minutes) with ``SIGNOFF PASS nrb_chan:
28 passed; not applicable: lock, frozen, antenna, rebuilt, levels,
faults``. Its figures (setup +22.1 ps, hold +11.8 ps, 84.4 mW, die
22,861 um2) are those of the ``make signoff`` run. Notes of the run that
bear on what was checked:

* ``lock`` is not applicable because the clone stands outside the work
  area that holds the locked limits; the limits files in ``signoff/`` are
  the ones that ``make signoff`` compared in the working copy.
* The release DRC ran on 52 of the die's 256 windows (``the deck ran on
  52 of the die's 256 windows; --seed draws others``), and 33,455 markers
  in 11 rules that stock blocks break too were not judged.
* Equivalence is not a full proof: 1,026 of 30,708 compare points rest
  on 20,000 random cycles, and it compared with ``scan_en`` and
  ``scan_mode`` at 0 only.
* ASAP7 has no LVS deck: the GDS's metal and vias were traced to the
  cells' pins, and no device was extracted.
* Paths through the partition's memories are estimates (typical-only
  views).

``nrb_top`` ended at 6,185 s (103 minutes; DRC was the last check) with
``SIGNOFF PASS nrb_top: 29 passed; not applicable: lock, frozen, antenna,
rebuilt, faults``. Its figures (setup +9.7 ps, hold +8.7 ps, 378.7 mW,
die 164,896 um2) are those of the ``make signoff`` run. Its ``levels``
check, which needs the partition's own pass on the same GDS, passed. Notes
of the run that bear on what was checked:

* ``lock`` is not applicable, as for the partition.
* The release DRC ran on 335 of the die's 1,675 windows, and 491,269
  markers in 16 rules that stock blocks break too were not judged.
* Equivalence is not a full proof: 128 of 11,059 compare points (the
  frame CRC registers among them) rest on 20,000 random cycles.
* Mutants: 97 controls were set aside by rule, without proof, as changing
  only a memory's idle pins, unused reads or word order, or scan mode.
* The run lists the six multicycle and same-clock false paths of the
  top's functional constraints as needing the project's own proof or
  assertion; the constraints note (*Partition views*) names the
  testbench's divider-phase check after every reset that they rest on.

So release 1.0 (tag ``v1.0``, the layouts of e4cf077) has SIGNOFF PASS
under the release bars at both levels. The two own checks that its
``make signoff`` run failed (flat timing and the clock report's crossing
spreads) are not part of that verdict and stayed open in release 1.0.
