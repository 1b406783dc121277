Bench run on the scan clock
===========================

Every bench run held ``scan_mode`` and ``scan_en`` at 0 and never moved
``scan_clk``, so the top's mutant check left one survivor on the scan leg
of the root clock muxes:

.. code-block:: text

   note: survivor 17 (all): rtl/nrb_clk_mux.v:17: u_clkgen.u_apb_mux.clk_scan stuck at 0
         at pin B1 of u_clkgen.u_core_mux.u_mux

The new run ``test=scanclock`` enters scan mode (``scan_en`` at 0) with
both resets held low, where the root muxes pass ``scan_clk`` to the core and
APB trees, every divider passes its clock straight through and the reset
synchronizers read released. It then checks, at a 10 ns scan clock:

* the phase outputs, ``up_phase``, the command lanes and the APB bus stand
  still over 600 and 150 core cycles with ``scan_clk`` still and ``pclk``
  running;
* each of the first eight ``scan_clk`` edges steps every ``ch*_phase`` by
  one and toggles ``up_phase``, and from the divider restart on the
  outputs follow the restarted count;
* an ID read completes on the first ``scan_clk`` edge with 0x4E524201, and
  a CTRL write reads back;
* each channel sends exactly three commands (bytes 30 00 00 00,
  30 01 01 00 and 30 02 02 00), the first ``cmd_sof`` on edge 104 as
  worked out from the configuration handshake and the command pipeline,
  and a lane changes only on the edge where the count becomes 2.

The design description now gives ``scan_clk`` its 10 ns period, which the
bench check asks for once a run moves that clock.

==========================  ======================  ======================
Check (``--only``)          Before (bdddadb)        After (e2ad62e)
==========================  ======================  ======================
``bench``, top              15 of 15 items          16 of 16 items
``mutants``, top, all       26 of 30 (86.7 %)       27 of 30 (90 %)
``mutants``, top, control   20 of 20                20 of 20
``gatesim``, top            not run                 22 of 22 items
``gatesim``, partition      not run                 20 of 20 items
==========================  ======================  ======================

On a scratch copy of the RTL with the core mux's ``clk_scan`` tied to 0 the
run fails at its first step:

.. code-block:: text

   ERROR at core cycle 851: ch0_phase is 1 after scan_clk edge 1, expected 2
   test scanclock ended at core cycle 5548 with 5995 errors
   BENCH FAIL

Scratch copies with the APB mux's scan input tied to 0, the div2 or div4
bypass input tied to 0 in any divider, the mux selects forced either way,
or ``| scan_mode`` removed from ``core_released`` or ``rst_apb`` fail too.

Not caught
----------

These faults were put into scratch copies of the RTL and pass the new run:

* A partition's div2 mux stuck on its functional input in scan mode. Every
  input of those registers changes on odd edges and is read on even ones,
  so the pins show no difference without a shift.
* ``| scan_mode`` on the asynchronous clears alone (``core_clear_n``,
  ``apb_clear_n``), which the same term on the released signals hides.

Two more passed every run of the bench with an earlier draft of this test,
and were not tried against the one committed:

* the top's div2 mux with its scan leg inverted, which shows only as
  crossing latency without upstream frames under ``scan_clk``;
* in functional mode, a partition's div2 functional leg inverted, one core
  cycle out of phase.

The run does not shift the chains, which exist only in the layout. The scan
shift simulation on each level's final netlist covers shifting. Its exact
edges follow the RTL's pipeline depths and must be worked out again if the
handshake or the command registers are retimed.

Survivors
---------

After this run the mutant checks of ``make signoff`` (commit e2ad62e) leave
three survivors at the top and two in the partition. None of them is
proved equivalent:

* Partition 108 (control), ``u_unload.beat_valid`` inverted. From the
  mutated netlist: the register holds on odd counts through its own
  output, so the inversion puts the right value back on every even count,
  and ``lnk_valid`` takes it only on the div2 edge, where the count has
  just become even. We take it as equivalent at the pins by that reasoning.
* Partition 4 and top 14, the clock input of one clock gate inverted
  (``u_bufctl.u_gate_entry2`` in the partition, ``u_bfe0.row[2].u_gate``
  of ``u_chan2`` at the top), so that its registers clock on the falling
  edge. No run showed a
  difference, and we have not worked out why.
* Top 22, a register file's read enable stuck at 1, and top 24, one
  row-select bit of the code ROM inverted. Neither changed any frame or
  counter in any run, and we have not shown that no input can tell them
  apart.
