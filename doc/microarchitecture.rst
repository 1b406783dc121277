Bellbird-NRB microarchitecture
==============================

These notes give the units of each level, the clock each one runs on and
the interfaces between them. The functional rules are in *Bellbird-NRB
specification* and the ports in *Bellbird-NRB interface*.

Clocks and phase inside a level
-------------------------------

Each level (the top and every partition) has its own divider
(``nrb_divider``): a two-bit count ``phase`` on ``core_clk``, held at 0
while ``div_run`` is low and incremented every core cycle otherwise. The
divided clocks are ``div2 = ~phase[0]`` and ``div4 = ~phase[1]``, each
taken through an inverter after the count register and then a clock mux
(``nrb_clk_mux``) that selects the undivided clock when ``scan_mode`` is
high. Both divided clocks therefore rise on the core edge at which
``phase`` becomes 0, and div2 rises again when it becomes 2.

All logic of a level runs on the core clock, apart from the port
registers on div2 and div4 and, at the top, the arbiter, framer, upstream
port and the div2 side of the APB crossings. Every divided register is
clocked by the divided clock itself. Core-side
logic that talks to div2 or div4 registers uses ``phase`` to know where it
stands. A core register that a divided register reads may change only on
a core edge at which that divided clock does not rise: for div2 the edges
at which ``phase`` becomes 1 or 3, for div4 those at which it becomes 1, 2
or 3. Its value is then stable across the divided edge in silicon and in
zero-delay simulation alike, where a clock made from a register output
rises one evaluation step after the core registers have updated. In the
other direction a core register may read a divided register on any core
edge; it sees the value launched at the previous divided edge. Such
crossings are timed as ordinary single-cycle paths between the synchronous
clocks, with no exception.

==================  ==============================================
``phase`` now       meaning for the core cycle that has just begun
==================  ==============================================
0                   div2 and div4 rose at its start
1                   div2 fell
2                   div2 rose, div4 fell
3                   div2 fell
==================  ==============================================

Channel partition (``nrb_chan``)
--------------------------------

==========  ===========  ====================================================
Instance    Clock        Function
==========  ===========  ====================================================
u_divider   core         divider, phase output register
u_portreg   div2, div4   port registers of rx, cmd, link, cfg, sts
u_rx        div2, core   beat framing, tag check, word assembly, drop counts
u_bufctl    core         buffer states, reservations, timeouts, dispatch,
                         buffer port arbitration, completion queue
u_seq       div4, core   command lane
u_buf0-2    core         receive buffers (``nrb_ram_sp`` on fakeram_256x64)
u_bfe0-1    core         bit-flip engines (``NUM_ENGINES`` of them)
u_unload    core, div2   descriptor and payload beats on the link
==========  ===========  ====================================================

Receive path
  The rx port registers sample ``rx_valid``, ``rx_sof``, ``rx_tag`` and
  ``rx_data`` on div2. ``u_rx`` counts beats, applies the drop rules of the
  specification with ``u_bufctl`` (tag lookup, lost and short codewords),
  and packs two beats into a 64-bit word. All of this runs on the core
  clock: a beat held in the div2 port registers is taken once, in the core
  cycle in which ``phase`` is 0 or 2. A completed word is written into
  the codeword's buffer in the core cycle in which ``phase`` is 1 after
  the div2 edge that completed it (the *write slot*). At most one word is
  written every four core cycles. ``u_bufctl`` keeps, for the buffer being
  received, the count of words written (0 to 256).

Buffer states
  Each buffer is FREE, RESERVED (command sent, tag and die and sequence
  number held), RECEIVING, FULL, or UNLOADING (a failed codeword whose raw
  copy is being sent). A buffer returns to FREE when its decode succeeds,
  when its raw copy has been sent, or when it is dropped (lost, short, or
  timed out). The sequencer reserves the lowest-numbered FREE buffer.

Dispatch
  A RECEIVING buffer with at least 171 words written, or a FULL one, is
  waiting. The oldest waiting codeword (by sequence order) goes to the
  engine that can load it first, because an engine loads a buffer word
  only once the unload has read that slice of its previous working copy.
  That is a free engine whose previous copy the unload has read (no copy
  pending), engine 0 when both qualify. When no such engine is free, it
  is the free engine whose copy the unload reads first: the copy with
  more slices read, on equal counts the one already taken from the
  completion queue, and of two queued copies the one at the head.
  ``u_bufctl`` takes ``ul_pending`` and ``ul_read`` from ``u_unload`` and
  makes this choice from their values and the completion queue in the
  dispatch cycle itself, so that a copy queued at the edge before counts.
  It pulses ``start`` with the buffer number and the threshold.

Buffer ports
  A buffer has one port. In its write slot the port belongs to ``u_rx``;
  otherwise to the engine loading it, or to ``u_unload`` for a raw copy.
  Only one reader uses a buffer at a time. Read data is registered once in
  ``u_bufctl`` and reaches the reader two core cycles after the grant.

Bit-flip engine (``nrb_bfe``)
  See below.

Completion and unload
  An engine pulses ``done`` with its results. ``u_bufctl`` appends an entry
  (buffer, engine, die, sequence number, status, iterations, weights) to a
  completion queue of three, oldest codeword first when two engines end
  in the same cycle. A clean or corrected buffer is freed at once. ``u_unload``
  takes the queue head, sends the descriptor beat, then 112 payload beats
  read from the engine's working copy (clean, corrected) or from the buffer
  (failed, which frees the buffer at the end). Beats are launched on div2
  while the registered ``lnk_ready`` is high, through a four-entry fetch
  queue so that reading runs ahead of the link.

Command lane
  ``u_seq`` sends a command when the channel is enabled, the die mask is
  not zero and a buffer is FREE. The reservation is made in the core cycle
  in which the first byte is launched. Bytes go out on div4, one per div4
  cycle, with ``cmd_valid`` high over all four and ``cmd_sof`` on the
  first. The die is the next enabled die after the previous command's die.
  After the fourth byte at least one idle div4 cycle follows.

Bit-flip engine
---------------

The engine keeps the working copy in two register files (``nrb_rf_1r1w``
on fakeregfile_128x64), slice ``j`` at word ``j``, low half in one and high
half in the other, and the syndrome in 16 row registers of 128 bits. The
code's ROM (``nrb_code_rom``) gives each column's four row offsets and
shifts.

Load
  After ``start`` the engine reads the buffer's words 0 to 255 in order
  through the buffer port of ``u_bufctl``. It never reads a word that has
  not been written (``wr_count``), and never writes slice ``j`` of the
  working copy before the unload of its previous codeword has read it.
  Each assembled slice is written to the working copy and sent through the
  rotate-back and merge path into the syndrome.

Syndrome loop
  One block column starts every core cycle. The ROM output for the column
  is registered ahead, with the row offsets decoded one-hot. Stage 1
  selects the four rows, rotates each to the column's alignment, forms for
  every bit the levels of the count (any, at least two, at least three,
  all four) and keeps only the level that the threshold names, in 512
  flip-flops. Applying the threshold mask in stage 1 keeps its fan-out to
  512 bits off stage 2. Stage 2 ORs the four levels into the flip vector,
  flips the slice read from the working copy, writes it back, rotates the
  flip vector back for each of the four rows and merges it. The working
  copy is read for column ``j`` one cycle before stage 1 so that its data
  is registered in time for stage 2. During the load the assembled slice
  enters the "any" level register, so it reaches the rows through the same
  rotate-back and merge path.

Stop
  A registered OR tree flags a zero syndrome. Columns that start before
  the flag is seen find a zero syndrome and flip nothing, so the result is
  that of the serial description. The iteration count reported is that of
  the column update that zeroed the syndrome. Syndrome weights come from a
  pipelined population count of the 2,048 row bits, sampled after the load
  and at the end.

Unload reads
  While the engine is idle or loading, its working copy's read port serves
  ``u_unload``: a slice request returns 128 bits two core cycles later.

Engine interface
~~~~~~~~~~~~~~~~

All signals are on ``core_clk``; the engine's reset is synchronous.

==================  ====  ==========================================================
Signal              Dir   Meaning
==================  ====  ==========================================================
start               in    one-cycle pulse, begin a load (engine must be idle)
threshold[2:0]      in    taken with ``start``
abort               in    one-cycle pulse, stop a load in progress and go idle
idle                out   ready for ``start``
rd_req              out   request to read buffer word ``rd_addr``
rd_addr[7:0]        out   word address
rd_gnt              in    request granted this cycle
rd_data[63:0]       in    data of the grant two cycles earlier
rd_valid            in    ``rd_data`` valid (grant two cycles earlier)
wr_count[8:0]       in    words written so far into the buffer being loaded
done                out   one-cycle pulse, decode ended
status[1:0]         out   with ``done``: 0 clean, 1 corrected, 2 failed
iterations[4:0]     out   with ``done``
weight_before[11:0] out   with ``done``
weight_after[11:0]  out   with ``done``
ul_req              in    unload read of slice ``ul_slice``
ul_slice[6:0]       in    slice number
ul_data[127:0]      out   slice data, two cycles after ``ul_req``
ul_pending          in    an unload of this engine's working copy is queued or
                          running; the load may write slice ``j`` only if the
                          unload has already read it
ul_read[7:0]        in    number of slices the unload has read so far (0 to 112)
==================  ====  ==========================================================

Top (``nrb_top``)
-----------------

============  ===========  ================================================
Instance      Clock        Function
============  ===========  ================================================
u_clkgen      core         root clock mux, top divider, reset synchronizer
                           and sequence, ``div_run`` and reset to levels,
                           pclk mux, phase outputs
u_chan0-3     (partition)  channel partitions
u_stage0-3    core, div2   staging buffer per channel (``nrb_ram_sp`` on
                           fakeram_256x128), link input registers, credit
u_arb         div2         round-robin beat arbiter
u_frame       div2         header, CRC-32 per channel, trailer
u_upport      div2         upstream port with two-entry skid buffer
u_apb         pclk, div2   registers, configuration and status crossings,
                           interrupt
============  ===========  ================================================

Staging
  The link input registers take every beat with ``lnk_valid`` high. The
  staging buffer samples the write on a core edge at which ``phase``
  becomes odd, and the arbiter's read on the next edge, where ``phase``
  becomes even. A core register takes the read data on the following odd
  edge, so that a value read by div2 registers never changes on a div2
  edge, and the framer registers it on the next div2 edge. The macro's
  output changes on every access, which is why it is never read by a div2
  register directly. ``lnk_ready`` is an early stop: it is low while fewer
  than 8 entries are free, counting beats that may still be in flight.

Arbiter, framer, port
  In each div2 cycle the arbiter picks, round-robin from the channel after
  the last one served, a channel with a beat ready (a staged beat or a
  pending trailer), as long as the port's credit allows. The framer turns
  the descriptor into the header, keeps one CRC state per channel and
  inserts the trailer after the 112th payload beat. A beat moves on the
  same edge at which the neighbour sees ``up_valid`` and ``up_ready``
  high, so the output registers must know on that edge whether it left.
  ``up_ready`` therefore drives, through one gate, the enable of the
  output registers' clock gate, besides its own register. Every ``up_*``
  output comes straight from a register. From a grant to the return of its
  credit takes six div2 cycles, so the port holds the output register and
  a queue of five beats, which keeps one beat per div2 cycle.
  A queue entry has 134 bits: the beat's 128 data bits, the channel,
  ``sof``, ``eof`` and the failed and corrected flags that the framer
  takes from the status field of the frame's header. The flags travel
  with every beat, so the trailer that leaves the port still carries its
  frame's status. The framer counts frames, failed frames and corrected
  frames per channel on the div2 edge after a trailer leaves.

APB and crossings
  Configuration lives in pclk registers. A request and acknowledge
  handshake (two-flop synchronizers, ``nrb_sync``) copies it to div2
  registers whenever it differs from the last copy, and again after either
  reset. Status counters (div2) are copied to pclk the same way, in the
  other direction, and every change of a channel's failed-frame or drop
  counters sets its interrupt status bit. The status word has 448 bits,
  seven 16-bit counters for each channel (stray, short, unreserved, lost,
  frames, failed, corrected), all taken on one div2 edge.
