Scan shift simulation
=====================

``scripts/scan_shift.py`` traces every chain of a level back from its
``scan_out`` pin through the SI pins of the scan flops, the D pins of the
lockup latches, and any buffers and inverters, into the partitions where
the top's chains enter them. From the trace it takes the length and the
polarity of each chain. It then simulates the netlist in four states in
shift mode (``scan_mode`` and ``scan_en`` high, the scan clock on
``core_clk`` of the partition or on ``scan_clk`` of the top), shifts a
pseudo-random pattern of twice the longest chain plus 32 bits into every
chain, and compares every ``scan_out`` with the pattern delayed by the
chain length and inverted where the chain inverts. An unknown output
counts as a failure.

The kit models only the RVT cells, so the script writes LVT and SLVT
copies under ``build/``. Flop and latch outputs get 10 ps of delay in
those copies, because the clock reaches the flops through zero-delay
buffers, clock gates and muxes, and a zero-delay flop output would race
the later edges of the same tree.

Results
-------

Both levels pass on the routed partition and on the top after its clock
tree. The partition's chains run through the routed netlist inside each
of the four instances at the top.

=============================  ======================  =================
Chains                         Flops (lockup latches)  Result
=============================  ======================  =================
``nrb_chan`` 0                 1,236 (0)               pass
``nrb_chan`` 1 to 7            1,237 each (0 to 2)     pass
top 0 to 31 (through           as the partition        pass
the partitions)
top 32 to 34                   946 each (1)            pass
top 35 (APB clock family)      504 (0)                 pass
=============================  ======================  =================

The placed partition had chains of 1,237 and one of 1,238 flops, and the
placed top 946, 947, 947 and 504. The routed partition has 9,895 scan
flops against 9,897 placed. Every chain carries an odd or even number of
inverters from repair on top of the inverting SDFHx1 flops, and the
traced polarity matched the simulation on every chain. The partition
takes about 3 s and the top with four partitions about 5 s.

.. code-block:: text

   chain 4: scan_in[4] to scan_out[4], 1237 flops, 1272 compared, 0 wrong, 0 unknown
   chain 35: scan_in[35] to scan_out[35], 504 flops, 2005 compared, 0 wrong, 0 unknown
   scan shift: all 36 chains pass

Check on a damaged netlist
--------------------------

In a copy of the partition netlist after the clock tree we tied the SE
pin of one scan flop (``div_run_q``) to 0, as a missing branch of the
``scan_en`` tree would. The trace still found all eight chains, and the
simulation failed chain 4 with 668 wrong bits of 1,272 and exited with 1.

Not checked
-----------

The simulation has no timing, so shift hold is left to the shift-mode
timing at sign-off. Capture with ``scan_en`` low and the test-mode clock
gates are not exercised.
