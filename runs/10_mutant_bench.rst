Bench on the partition as the mutant check reads it
===================================================

The first mutant check of ``nrb_chan`` stopped before drawing any mutant,
because the bench failed with no mutant on:

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 75 s
        error run: with no mutant on, run test=workload of nrb_tb does not pass
        on the RTL as Yosys reads it: BENCH FAIL, after: ERROR at core cycle
        3895: channel 3: frame with sequence number 3 was not expected

The same bench passed on the RTL as written. We rebuilt the bench with
one unit at a time replaced by its copy from that reading. Only the buffer
control failed, and a per-cycle print of its outputs diverged first in
``wr_count`` right after a dispatch to engine 1: the write count of the new
buffer read 256 instead of 171. The cause is the engine's buffer number,
written with a part select indexed by a signal
(``load_buffer[2*target +: 2] <= candidate``). That reading turns it into
a shift with a negative base, which the simulator then evaluates wrongly.
The APB channel fields were written the same way.

Both are now plain per-field enables, with the same logic. We also made
the syndrome rows clear independently of the rotate-back input in the
first load cycle, which does not depend on the start state any more.

==========================  ====================  ======================
Run                         Before                After (commit cd470ce)
==========================  ====================  ======================
``nrb_chan`` bench, no      workload fails,       all ten runs pass
mutant                      2,172 cycles          
``nrb_chan`` mutants        not drawn             pass, 5 survivors
``nrb_top`` mutants         not drawn             23 of 30 (fails, 85 %)
==========================  ====================  ======================

The survivors of both levels were listed and went to
the bench as new runs.
