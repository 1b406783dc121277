Clean sign-off of the scan-port buffer
======================================

This record covers the ``make signoff`` run of commit 5746ff9, whose flow
and constraints are those of f643d52 (the buffer on the far loads of
``scan_en`` and ``scan_mode``, run record *Port ECO and crossing
windows*); 5746ff9 changed only records and the README. It is the clean
run that the earlier record left open, and it ends the closure work: both
levels give SIGNOFF PASS and every own check passes.

The run
-------

A clean clone of 5746ff9 beside the working copy, with ``build/`` a link
to an empty folder under ``/var/cache``::

    THREADS=8 SIGNOFF_JOBS=8 make signoff

It ran from 03:31 to 05:59 (147 minutes). The flow rebuilt both levels
from synthesis to GDS and the hand-off views by 03:39; the floorplan and
route checks followed, then ``signoff run --record`` on the partition
(3,653 s, its slowest check ``gatesim``) and on the top (4,628 s, its
slowest check ``drc``), then the own checks. The partition's release run
(below) ran beside it from 03:57 at ``-j 6``, and the top's from 05:24.
No step failed, and make ended without an error.

Sign-off
--------

Excerpts of the run's log:

.. code-block:: text

   SIGNOFF PASS nrb_chan: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS nrb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  electrical   13 of 13 items passed, 67 s          (nrb_top)
   PASS  levels       1 of 1 items passed, 0 s            (nrb_top)

``lock`` compared both limits files (2 of 2 items) at both levels.
``record`` is not applicable in a ``--record`` run: it wrote the figures
to ``runs/signoff.csv``, which this commit carries.

==============================  ===========================  ===========================
Figure                          nrb_chan                     nrb_top
==============================  ===========================  ===========================
Setup, func, SS                 +23.2 ps (bit-flip engine    +26.1 ps (staging RAM
                                weight sum)                  address, ``u_stage3``)
Hold, worst mode and corner     +11.9 ps (func and shift,    +16.6 ps (func and shift,
                                FF)                          FF)
Worst slew, SS                  265.6 ps (limit 320)         218.6 ps on the pclk root
                                                             mux's select (limit 320)
Static IR drop                  0.35 % (limit 0.5)           1.77 % (limit 2.0)
Power, workload at TT           84.4 mW                      378.4 mW in all
Die area                        22,861 um2                   164,896 um2
Coverage, lines and branches    99.45 %, 97.93 %             99.78 %, 98.35 %
Mutants, all and control        29 of 30, 20 of 20           28 of 30, 20 of 20
DRC, judged markers             0                            0
==============================  ===========================  ===========================

The pin that failed at edf18dd, ``u_clkgen/u_apb_mux/u_mux/B2`` on the
``scan_mode`` net, read 341.8 ps there and 218.6 ps here, with the buffer
that the clock trim's test-control step now puts near the port. The
partition's figures equal those of the run at edf18dd, whose partition
files were the same. Against the edf18dd run the top's recorded figures
moved in two places, both from that buffer: cell area from 3,020.12 to
3,021.81 um2 and wire length from 333,681 to 333,785 um.

Notes of the run that bound what was checked, as it printed them:

* DRC ran on a share of each die's windows (the partition on 52 of 256,
  the top on 335 of 1,675; ``--seed`` draws others), and markers in rules
  that stock blocks break too were not judged (33,824 in 11 rules in the
  partition, 491,985 in 16 at the top).
* Equivalence is not a full proof: 1,026 of 30,708 compare points in the
  partition and 128 of 11,059 at the top rest on 20,000 random cycles,
  and it compared with ``scan_en`` and ``scan_mode`` at 0 only.
* ASAP7 has no LVS deck: the GDS's metal and vias were traced to the
  cells' pins, and no device was extracted.
* Paths through the memories are estimates (typical-only views), and
  their power is what their views state.
* Mutants: the survivors are partition 4 (a row clock gate's clock
  inverted) and top 22 and 24, as listed in the README; 97 controls at the
  top were set aside by rule, without proof.

Own checks
----------

All passed, on sign-off's layouts and parasitics:

* Floorplan check: 9 checks in the partition, 10 at the top, none failed;
  route check: no findings at either level.
* Scan shift: 8 chains in the partition and 36 at the top.
* Reset checks: four-state simulation on RTL and on the routed netlists
  (10,569 core samples, 761 APB samples, 48 command edges).
* Equivalence of each routed netlist to the RTL: both levels.
* Layout metrics: partition utilization 62.44 % (62 +/- 1 %), SLVT share
  22.18 % in the partition and 0.46 % at the top, channels between
  partitions 10.80 um (at most 12).
* Flat timing, 49 clock pairs in func and one in shift:

  .. code-block:: text

     flat_timing func slow: 49 clock pairs, 0 negative slacks, worst setup 23.2 ps, worst hold 32.3 ps
     flat_timing func fast: 49 clock pairs, 0 negative slacks, worst setup 135.1 ps, worst hold 2.5 ps
     flat_timing shift slow: 1 clock pairs, 0 negative slacks, worst setup 2601.5 ps, worst hold 25.1 ps
     flat_timing shift fast: 1 clock pairs, 0 negative slacks, worst setup 3749.0 ps, worst hold 5.5 ps

* Clock report, 37 figures, none over target: core insertion 674.0 ps at
  the top and 664.8 to 669.1 ps in the partitions (650 +/- 25), divided
  insertion 752.8 ps at the top and 751.5 to 761.6 ps in the partitions
  (765 +/- 25), core skew 57.5 ps in each partition (60) and 61.8 ps
  across levels (120), crossing spreads 71.3 ps at the top and 78.9 ps in
  each partition (80).

Narrow margins
--------------

Every figure passes, and these pass by little; each is a place where a
later change to the trees or the ports would first show:

* flat hold at FF on ``up_phase``, +2.5 ps: the port's window between FF
  hold and SS setup leaves room for one delay buffer;
* the top's core insertion mean, 674.0 ps against the window's 675 ps;
* the partitions' crossing spread, 78.9 ps against 80, and their core
  skew, 57.5 ps against 60.

Release runs
------------

In the same clone, on the layouts of this run, each level was run with the
release bars into a folder of its own:

.. code-block:: text

   signoff run signoff/nrb_chan.toml --release --out .../release_nrb_chan -j 6   (started 03:57)
   signoff run signoff/nrb_top.toml --release --out .../release_nrb_top -j 6     (started 05:24)

``nrb_chan`` ended at 4,923 s with ``SIGNOFF PASS nrb_chan: 29 passed;
not applicable: frozen, antenna, rebuilt, levels, faults``, its ``lock``
comparing both limits files and its ``record`` comparing 20 figures with
those of the ``make signoff`` run. Its notes are those listed above for
the partition.

``nrb_top`` ended at 5,661 s (DRC was the last check) with ``SIGNOFF PASS
nrb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults``:
``lock`` compared both limits files, ``record`` compared 21 figures with
those of the ``make signoff`` run, and ``levels``, which needs the
partition's own pass on the same GDS, passed. Its notes are those listed
above for the top.

Release 1.1 is the commit that carries this record in full, tagged
``v1.1``.
