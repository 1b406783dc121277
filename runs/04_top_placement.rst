Top placement and its scan chains
=================================

The first placement of the top missed every clock but div4_clk, by up to
690 ps. None of the failing paths was functional. All ran through the
scan chains in functional mode:

* ``u_chan3/scan_out[7]`` to ``scan_out[31]`` on the west edge, 600 um of
  wire timed at half a core period (-318 ps).
* ``scan_in[35]`` into the SI pin of a pclk register, timed as a
  core_clk to pclk path (-690 ps).
* a lockup latch on pclk into an SI pin on div2_clk (-149 ps), because a
  chain ran from APB registers into the upstream port.

We stitch the chains by clock family now. pclk and the core family have
no timed paths between them, so the APB registers get a chain of their
own (504 flops) and the core-family flops share the other three. Lockup
latches remain only between core_clk, div2_clk and div4_clk, which are
timed against each other. The constraints now bound the scan ports in
functional mode by one scan_clk period, since the chains carry data only
in shift.

=========================  ========  =========  =========  ========
Run                        core_clk  div2_clk   pclk       div4_clk
=========================  ========  =========  =========  ========
Mixed chains               -318.4    -149.3     -690.6     1054.2
Chains by clock family     -694.1    57.6       -567.8     1045.5
Scan ports bounded         117.5     153.0      3203.3     1303.8
=========================  ========  =========  =========  ========

Slacks are in ps, at the slow corner with ideal clocks. The top is timed
against the partition's slow view written from its placement, so paths
inside the partitions are estimates and the clock latencies of the
partitions are not yet in the views. The closest functional ends are
``up_phase`` and the ``rst_n`` and ``div_run`` pins of ``u_chan3``, which
run from the clock generator at the west end to the far partition.
