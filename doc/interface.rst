Bellbird-NRB interface
======================

This is what a user of the block sees at its ports and registers: the
top level ``nrb_top``, and the channel partition ``nrb_chan`` for
integration of the hardened level. Functional rules (code, decode, frame
format, drops, resets) are in *Bellbird-NRB specification*.

Top-level ports
---------------

``c`` is the channel, 0 to 3. Every input is sampled and every output
launched by a register next to its pin.

=====================  ====  ========  ================================================
Port                   Dir   Clock     Function
=====================  ====  ========  ================================================
core_clk               in              1.41 GHz core clock
pclk                   in              100 MHz APB clock, asynchronous to core_clk
scan_clk               in              100 MHz scan shift clock
rst_n                  in    async     core-family reset, active low
presetn                in    async     APB reset, active low
scan_mode              in    static    1 in scan, selects scan_clk and bypasses dividers
scan_en                in    scan_clk  scan shift enable
scan_in[35:0]          in    scan_clk  chain inputs (8 per channel, 4 for the top)
scan_out[35:0]         out   scan_clk  chain outputs
chc_rx_data[31:0]      in    div2      receive beat
chc_rx_sof             in    div2      first beat of a codeword
chc_rx_tag[1:0]        in    div2      low two bits of the command's sequence
                                       number, valid with chc_rx_sof
chc_rx_valid           in    div2      beat valid
chc_cmd_data[7:0]      out   div4      command byte
chc_cmd_sof            out   div4      first byte of a command
chc_cmd_valid          out   div4      byte valid
chc_phase[1:0]         out   core      channel c's divider count
up_data[127:0]         out   div2      frame beat
up_chan[1:0]           out   div2      channel of the beat
up_sof                 out   div2      header beat
up_eof                 out   div2      trailer beat
up_valid               out   div2      beat valid
up_ready               in    div2      upstream accepts the beat
up_phase               out   core      div2 phase of the top's divider
apb_psel               in    pclk      APB select
apb_penable            in    pclk      APB enable
apb_pwrite             in    pclk      APB write
apb_paddr[11:0]        in    pclk      APB byte address
apb_pwdata[31:0]       in    pclk      APB write data
apb_prdata[31:0]       out   pclk      APB read data
apb_pready             out   pclk      APB ready
apb_pslverr            out   pclk      APB error
apb_irq                out   pclk      interrupt, active high
=====================  ====  ========  ================================================

Clock phase at the ports
~~~~~~~~~~~~~~~~~~~~~~~~

div2 and div4 are not pins. They are ``core_clk`` divided by 2 and 4 in
every level, all started together, so that div2 and div4 rise on the same
core edge. A neighbour runs its own divider from the same clock and
aligns it with ours from the phase outputs:

* ``chc_phase`` is channel ``c``'s divider count in the current core
  cycle. It is 0 in the core cycle that begins with a common rising edge
  of div2 and div4, then 1, 2 and 3. div2 rises at the start of the core
  cycles in which it is 0 or 2.
* ``up_phase`` is 1 in the core cycles that begin with a rising edge of
  the top's div2, and 0 in the others.

All five counts are equal at all times after the first reset. Port
budgets count from the mean clock arrival at the port registers (65 % of
div2 on ``up_*``, 40 % of div2 on ``chc_rx_*``, 45 % of div4 on
``chc_cmd_*``, 50 % of pclk on ``apb_*``, 40 % of core on the phase
outputs).

Channel receive lane
~~~~~~~~~~~~~~~~~~~~

A beat is taken on each div2 rising edge at which ``chc_rx_valid`` is
high. A codeword is 512 beats, the first with ``chc_rx_sof`` high and its
tag on ``chc_rx_tag``. There is no ready signal: the sequencer asks for a
codeword only when a buffer is reserved for it. Beats may have gaps.
Beats outside a codeword and codewords that break the rules are dropped
and counted as the specification says.

Command lane
~~~~~~~~~~~~

Each command is four bytes on four consecutive div4 cycles, with
``chc_cmd_valid`` high on all four and ``chc_cmd_sof`` on the first. There
is no ready signal.

=====  ==========================================================
Byte   Content
=====  ==========================================================
0      opcode 0x30 (read codeword)
1      die, 0 to 3
2      sequence number, 0 after reset, incremented per command
3      0x00 (spare)
=====  ==========================================================

At least one div4 cycle with ``chc_cmd_valid`` low separates commands.

Upstream port
~~~~~~~~~~~~~

A beat moves on each div2 rising edge at which both ``up_valid`` and
``up_ready`` are high. While ``up_valid`` is high and ``up_ready`` low,
the beat and its flags are held. ``up_valid`` may rise without waiting for
``up_ready``. The frame format is in the specification.

APB
~~~

APB3 with zero wait states. A transfer is a setup cycle (``apb_psel``
high, ``apb_penable`` low) and an access cycle (both high).
``apb_pready`` is high in every access cycle once the APB side is out of
reset. Read data and ``apb_pslverr`` are valid in the access cycle. An
access to an address that is not in the register map, or not word
aligned, gets ``apb_pslverr`` high, reads 0 and writes nothing. A write to
a read-only register is ignored without an error.

Registers
---------

All registers are 32 bits. Unused bits read 0.

=============  ============  =====  ========  ====================================
Address        Name          Type   Reset     Fields
=============  ============  =====  ========  ====================================
0x000          ID            RO     0x4E524201
0x004          CTRL          RW     0         [3:0] channel enable
0x008          IRQ_STATUS    W1C    0         [3:0] failed frame on channel c,
                                              [7:4] drop on channel c
0x00C          IRQ_ENABLE    RW     0         [7:0] as IRQ_STATUS
0x010 + 4c     CHc_CFG       RW     0x30F     [3:0] die mask, [10:8] threshold
0x040 + 0x20c  CHc_STRAY     RO     0         [15:0] stray beats
0x044 + 0x20c  CHc_SHORT     RO     0         [15:0] short codewords
0x048 + 0x20c  CHc_UNRES     RO     0         [15:0] unreserved codewords
0x04C + 0x20c  CHc_LOST      RO     0         [15:0] lost reservations
0x050 + 0x20c  CHc_FRAMES    RO     0         [15:0] frames sent upstream
0x054 + 0x20c  CHc_FAILED    RO     0         [15:0] frames with status failed
=============  ============  =====  ========  ====================================

``apb_irq`` is high while any bit of ``IRQ_STATUS & IRQ_ENABLE`` is set.
A status bit is set when the copy of the channel's failed-frame counter,
or of any of its four drop counters, takes a new nonzero value. The first
copy after ``presetn`` and the zeros that follow a core reset set nothing,
because no event lies behind them.

The counters count on the core side and saturate at 0xFFFF. A core reset
clears them. The registers show copies that the crossing refreshes
continuously; a counter's register reaches its value within 32 pclk
cycles after the change.

Where requests meet
-------------------

=============================================  =====================================================
Case                                           Outcome
=============================================  =====================================================
IRQ_STATUS write of 1 in the pclk cycle in     the bit stays set (the event wins)
which a new event sets the same bit
A configuration write during a decode          the codeword in the engine keeps the threshold taken
                                               at its load start; the next load takes the new one.
                                               A die mask change takes effect at the next command
Channel enable cleared                         no new command is sent; codewords already commanded
                                               are received, decoded and framed
Two engines of a channel end in one core       the older codeword (lower sequence order) is framed
cycle                                          first
A link beat and an arbiter read of one         both are served in the same div2 cycle: the write on
staging buffer                                 the core edge to odd phase, the read on the next one
Beats of several channels ready                round-robin from the channel after the last one
                                               served; the order of beats of one channel is kept
A codeword arrives with no buffer reserved     dropped, counted as unreserved (no reservation can
                                               match its tag)
``rst_n`` during a transfer between clocks     the transfer is lost on the core side; the
(configuration or status copy)                 handshake starts again after the reset and the copy
                                               completes
``presetn`` during such a transfer             the same, from the pclk side; the core side takes
                                               the reset configuration
=============================================  =====================================================

Channel partition ports (``nrb_chan``)
--------------------------------------

Every functional port is registered inside the partition next to its
pin. ``scan_mode`` and ``scan_en`` are the exception: they go through
buffer trees to the scan-enable pins, clock-gate test pins, bypass-mux
selects and reset overrides, and are never in a chain.

=====================  ====  ========  ==============================================
Port                   Dir   Clock     Function
=====================  ====  ========  ==============================================
core_clk               in              core clock (scan_clk in shift mode)
rst_n                  in    core      core-family reset, synchronous, active low
div_run                in    core      divider run, synchronous; low clears the count
scan_mode              in    static    scan mode
scan_en                in    scan      scan shift enable
scan_in[7:0]           in    scan      chain inputs
scan_out[7:0]          out   scan      chain outputs
rx_data[31:0]          in    div2      as chc_rx_data
rx_sof                 in    div2      as chc_rx_sof
rx_tag[1:0]            in    div2      as chc_rx_tag
rx_valid               in    div2      as chc_rx_valid
cmd_data[7:0]          out   div4      as chc_cmd_data
cmd_sof                out   div4      as chc_cmd_sof
cmd_valid              out   div4      as chc_cmd_valid
phase[1:0]             out   core      divider count, one core cycle ahead (the top
                                       registers it once more)
lnk_data[127:0]        out   div2      link beat
lnk_sof                out   div2      descriptor beat
lnk_eof                out   div2      last payload beat
lnk_valid              out   div2      beat valid
lnk_ready              in    div2      early stop from the top
cfg_enable             in    div2      channel enable
cfg_die_mask[3:0]      in    div2      enabled dies
cfg_threshold[2:0]     in    div2      flip threshold
sts_stray[15:0]        out   div2      stray beat counter
sts_short[15:0]        out   div2      short codeword counter
sts_unres[15:0]        out   div2      unreserved codeword counter
sts_lost[15:0]         out   div2      lost reservation counter
=====================  ====  ========  ==============================================

Link
~~~~

A codeword goes over the link as 113 beats: the descriptor (``lnk_sof``)
and 112 payload beats, the last with ``lnk_eof``. The top takes every beat
on which ``lnk_valid`` is high; there is no beat-level handshake.
``lnk_ready`` is an early stop. The partition launches a beat on a div2
edge only if its registered copy of ``lnk_ready`` is high at that edge, so
that at most four beats arrive after the top lowers ``lnk_ready``. The
top lowers it while fewer than eight staging entries are free.

Descriptor beat fields are those of the frame header in the
specification, with bits 127:64 zero.
