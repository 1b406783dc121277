Bellbird-NRB specification
==========================

Bellbird-NRB is the read path of a four-channel NAND bridge. Each channel
receives 16,384-bit quasi-cyclic LDPC codewords from its PHY, 32 bits per
div2 cycle, corrects them with bit-flip engines running at 1.41 GHz and
hands them to the top, which frames the four streams onto one 128-bit
upstream port. The block is built in ASAP7 as four copies of one hardened
channel partition (``nrb_chan``) and a top level (``nrb_top``).

This document is the functional specification. Ports, registers and the
transfer rules seen from outside are in *Bellbird-NRB interface*; the units
and their internal interfaces are in *Bellbird-NRB microarchitecture*; the
floorplan, clocking and budgets are in *Bellbird-NRB physical plan*.

Normal operation
----------------

After reset the control software programs each channel's die mask and
threshold and sets its enable bit. The channel's sequencer then sends one
read command per codeword on the command lane, taking the enabled dies in
turn, as long as one of its three receive buffers is free. The PHY returns
the codewords in command order. Each codeword is written into the receive
buffer reserved for it, loaded into a free bit-flip engine while its
last third arrives, and decoded. The information part of the codeword
(block columns 0 to 111) then goes to the top over the channel's link,
after a descriptor beat, and leaves the upstream port as a frame of 114
beats: header, 112 payload beats and a CRC trailer.

An engine whose working copy the link has not yet taken gets a codeword
only when no engine without such a copy is idle, and of two such engines
the one whose copy the link takes first gets it. Its load then follows
that unload, so a newer codeword on the other engine can end first and
leave first. A buffer stays held while the link is stopped, so the rate in
*Throughput* assumes an upstream port that keeps up.

The code
--------

A codeword has 128 block columns of 128 bits (``j`` = 0 to 127, bit ``b``
= 0 to 127) and the parity-check matrix has 16 block rows of 128 checks
(``R`` = 0 to 15, check ``i`` = 0 to 127). Block rows fall into four groups
``g`` = R / 4. Every block column has exactly one circulant in each group,
so column weight is 4. For column ``j`` and group ``g`` the base matrix
gives the row offset ``r[g][j]`` (0 to 3, so that ``R = 4g + r[g][j]``) and
the shift ``s[g][j]`` (0 to 127). The circulant is defined by::

    H[128*R + i][128*j + b] = 1   exactly when   b = (i + s[g][j]) mod 128

Two properties hold and the RTL depends on them:

* Every block column has one circulant in each group of four rows, so each
  of the engine's four lanes selects among four rows, and each row is
  written back from one lane only.
* Adjacent block columns, including 127 and 0, share no block row
  (``r[g][j] != r[g][(j+1) mod 128]`` for every group). The syndrome
  update can therefore take two core cycles while the engine starts one
  block column per cycle.

Columns 112 to 127 are the parity part. Because every column has one
circulant in each group, the four block rows of any group add up to the
all-ones row, so the matrix has rank 2,045 at most. The base matrix
reaches that bound: the parity part has rank 2,045, three parity bits are
set to zero, and the code is encodable with the information in columns 0
to 111. The base matrix is generated once by the reference model from a
fixed seed, and the table is in *Base matrix* below. The RTL's ROM is
generated from the same table.

Bit order
---------

Codeword bit ``n`` is bit ``b = n mod 128`` of block column ``j = n / 128``.

============================  ============================================
Carrier                       Codeword bits
============================  ============================================
receive beat ``k`` (0-511)    ``rx_data[i]`` is bit ``32k + i``
receive buffer word ``w``     data bit ``i`` is bit ``64w + i``
working-copy slice ``j``      word ``j`` of the low register file holds
                              bits ``128j`` to ``128j + 63``, the high one
                              ``128j + 64`` to ``128j + 127``
link and frame payload        beat ``1 + j`` carries block column ``j``
                              (``data[b]`` is bit ``128j + b``)
============================  ============================================

The decode
----------

The syndrome is held as 16 row registers ``S[R]`` of 128 bits.

Load
  ``S`` starts at zero. For each block column ``j`` in order, with slice
  ``x[j]`` as received, each of the four rows ``R`` of the column takes
  ``S[R][i] ^= x[j][(i + s) mod 128]``. The slice is also written to the
  working copy. At the end ``S`` is the syndrome of the received word.

Column update
  For block column ``j`` and each group, the row ``R`` is rotated to the
  column's alignment, ``u[g][b] = S[R][(b - s) mod 128]``. The count of
  unsatisfied checks of bit ``b`` is ``u[0][b] + u[1][b] + u[2][b] +
  u[3][b]`` (0 to 4). A bit flips when its count is at least the
  threshold ``T``: ``x[j][b] ^= flip[b]``, and every row of the column
  takes ``S[R][i] ^= flip[(i + s) mod 128]``.

Iterations
  An iteration updates block columns 0 to 127 in order. The decode stops
  on the column update after which ``S`` is zero, and the iteration count
  is that iteration's number (1 to 24). A syndrome that is zero after the
  load needs no iteration (count 0). If ``S`` is still nonzero after 24
  iterations the codeword has failed.

Threshold
  ``T`` is the channel's programmed threshold, taken when the load starts
  and held for that codeword. A threshold of 0 acts as 1, so a zero
  syndrome never flips a bit. Values 5 to 7 flip nothing, and every
  codeword with errors then fails.

Results
  The status is *clean* (count 0), *corrected* (1 to 24 with a zero
  syndrome) or *failed*. A failed codeword reports 24 iterations. The
  syndrome weight before decoding is the number of ones in ``S`` after the
  load, and after decoding the number at the end (zero unless failed). The
  payload of a clean or corrected codeword is the working copy's block
  columns 0 to 111 after the decode; that of a failed codeword is block
  columns 0 to 111 as received.

Because the column updates of adjacent columns touch different rows, the
RTL's two-cycle loop gives exactly the result of this serial description.
The decoder's trajectory depends only on the error pattern, never on the
codeword itself.

Frames
------

Each codeword leaves the upstream port as a frame of 114 beats of 128
bits, all carrying the channel number on ``up_chan``: a header beat
(``up_sof``), 112 payload beats and a trailer beat (``up_eof``). Beats of
different channels interleave, one channel per beat.

======== ==========  ==================================================
Beat     Bits        Field
======== ==========  ==================================================
header   7:0         sequence number of the codeword's command
header   15:8        die (0 to 3)
header   23:16       status: 0 clean, 1 corrected, 2 failed
header   31:24       iterations (0 to 24)
header   47:32       syndrome weight before decoding (0 to 2,048)
header   63:48       syndrome weight after decoding
header   71:64       channel (0 to 3)
header   127:72      zero
trailer  31:0        CRC-32 of the header and the 112 payload beats
trailer  127:32      zero
======== ==========  ==================================================

The CRC is the CRC-32 of IEEE 802.3 (reflected polynomial 0xEDB88320,
initial value 0xFFFFFFFF, final XOR 0xFFFFFFFF) over 113 x 16 bytes. Byte
``k`` of a beat is ``data[8k+7:8k]``, taken from byte 0 upwards, which is
the order of Python's ``zlib.crc32`` over the beat written little-endian.

The link from a partition carries the same header fields, less the
channel, in a descriptor beat ahead of the 112 payload beats.

Each channel counts its frames, its frames with status failed and its
frames with status corrected. A frame counts once its trailer has left
the upstream port, with the status of its header, so a frame cut by a
core reset is not counted. The registers that show these counts are
listed with the drop counters in *Bellbird-NRB interface*.

Frames of one channel leave in the order in which their decodes end. Two
engines that end in the same core cycle send the older codeword first.
The sequence number in the header lets the controller restore command
order.

Drops and the receive tag
-------------------------

The PHY returns with each codeword's first beat the low two bits of the
sequence number of the command that asked for it (``rx_tag``, valid with
``rx_sof``). At most three commands are outstanding, so the tag names one
reservation without doubt. The receiver keeps these rules, and counts each
drop in the channel's status registers:

* A first beat whose tag matches a reservation that is waiting for data
  takes that reservation. Every older reservation still waiting is
  retired, its buffer is freed, and each counts as *lost*.
* A first beat whose tag matches no waiting reservation starts a codeword
  that is dropped whole. The first beat counts as *unreserved* and the
  others as stray beats.
* A first beat that arrives before the 512th beat of a codeword being
  received into a reserved buffer ends that codeword, which is dropped and
  counts as *short*. Its buffer is freed and an engine that had started to
  load it is stopped. A codeword that is already being dropped and is
  ended this way counts nothing more. The new first beat is then handled
  by the rules above.
* Beats with ``rx_valid`` high that belong to no codeword (before any
  first beat, after the 512th beat, or in a dropped codeword) are
  dropped and each counts as a *stray* beat. A codeword that runs past
  512 beats is therefore decoded from its first 512 beats, and the rest
  count as stray.
* A reservation that has waited 8,192 core cycles from its command's
  first byte without a first beat is retired, its buffer is freed, and it
  counts as *lost*. At the pins, a command's reservation can be taken by
  a first beat sampled from four core cycles before the div4 edge that
  shows the command's first byte. A first beat sampled up to 8,188 core
  cycles after that edge takes the reservation, and one sampled later
  finds it retired and counted lost.

A retired reservation keeps its sequence number: the sequence numbers in
the headers then show the gap.

Throughput
----------

Each channel accepts one codeword per 1,024 core cycles (512 div2 beats)
under the condition below. The binding resources are the three receive
buffers and the two engines.

A buffer is held from its first beat until its decode succeeds, or until
its raw copy has been sent after a failure. Reception takes 1,024 core
cycles. The load starts once 171 of the 256 words are in, which is when a
load that reads three words in four cycles ends together with the
reception, so it adds no time. A decode of ``N`` iterations then holds the
buffer for about ``1,040 + 128N`` cycles after its last word. An engine is
busy for about ``341 + 128N + 16`` cycles per codeword, and two engines
give 2,048 cycles per codeword pair.

With one buffer always receiving, each buffer has 3 x 1,024 cycles per
codeword, less the command and PHY latency. The cycle model in the
reference model (``model/throughput.py``) gives the condition that we
state and test:

* The PHY starts each codeword within 200 core cycles of the end of its
  command, or right after the previous codeword, whichever is later.
* Every decode takes at most 14 iterations, and codewords ``k`` and
  ``k + 2`` of a channel take at most 26 iterations together. Codeword
  ``k + 2`` nearly always loads into the engine that codeword ``k`` used,
  because ``k + 1`` still holds the other one.

The model checked every repeating order of six codewords at 10 to 14
iterations with a PHY latency of 200, and none that meets the condition
falls below one codeword per 1,024 cycles. The margin is thin: an order
with a decode of 14 holds only up to a latency of about 220.

With one engine per channel (``NUM_ENGINES`` = 1) the rate holds while
every decode takes at most 5 iterations, with the same PHY latency. The
engine is then busy for about 997 of every 1,024 cycles.

The workload test runs a mix of 10 to 14 iterations with a mean of 12
under this condition. A decode beyond it (a failure holds its buffer for
about 4,400 cycles) costs input time that three buffers cannot win back.
The channel then sends its next command late and the rate falls. A second
test measures and reports that rate.

Resets
------

The block has two reset domains.

``rst_n`` (core family)
  Asserted asynchronously, low for at least 4 core cycles. It clears
  every register on the core, div2 and div4 clocks in the top and in all
  four partitions: engines, buffers, reservations, sequence numbers, drop
  counters, link, staging, arbiter, framer, upstream port and the div2
  side of the APB crossings. The dividers keep running in their old phase
  while ``rst_n`` is low, so every divided register is cleared on its own
  clock. After ``rst_n`` rises, an internal sequence drops ``div_run`` for
  four core cycles so that all five dividers restart together, then holds
  the reset for the rest of 64 core cycles. The reset reaches the port
  registers of the partitions through two more registers, so the block
  takes its first receive beat, sends its first command and its first
  upstream beat from the first div2 or div4 edge that comes 68 core cycles
  or more after ``rst_n`` rises. The first command goes to the lowest
  enabled die. Counting the first core edge that samples ``rst_n`` high as
  edge 1, every divider's count is 0 in the core cycle that begins at edge
  16 and steps by one in every cycle after it, so ``chc_phase`` and
  ``up_phase`` follow a fixed pattern from that edge on. The APB side is not
  touched, and the configuration is copied again to the core side after
  the reset.

``presetn`` (APB)
  Asserted asynchronously, low for at least 2 pclk cycles. It returns the
  APB registers to their reset values and restarts the crossings on the
  pclk side. The core side keeps decoding and framing, and takes the reset
  configuration when the copy reaches it (within 16 pclk cycles), so a
  channel stops sending commands. The APB port accepts accesses from the
  third rising edge of pclk after ``presetn`` rises; ``apb_pready`` stays
  low until then.

Both resets may be asserted together or in any order. While a domain is
in reset, its ports accept no transfer: receive beats are ignored (and not
counted), ``cmd_valid``, ``up_valid`` and ``apb_pready`` are low, and
``up_ready`` is ignored.

Base matrix
-----------

.. include:: base_matrix.rst
