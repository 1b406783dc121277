Bellbird-NRB interface
======================

This is what a user of the block sees at its ports and registers: the
top level ``nrb_top``, and the channel partition ``nrb_chan`` for
integration of the hardened level. Functional rules (code, decode, frame
format, drops, resets) are in *Bellbird-NRB specification*. Where these
notes describe an outcome that the specification does not state, the
outcome is the one the RTL gives, and the notes say so.

Top-level ports
---------------

``c`` is the channel, 0 to 3, so ``chc_rx_data`` stands for
``ch0_rx_data`` to ``ch3_rx_data``. Every functional output is launched
by a register. Every channel input and ``up_ready`` is sampled by a
register next to its pin, and ``up_ready`` also drives the enable of the
upstream output registers' clock gate through one gate. The APB inputs
pass through the address decode to their pclk registers. The last
column gives the output while the reset of its domain is applied (see
*Resets and transfers* below).

=====================  ====  ========  ===========================================  ====================
Port                   Dir   Clock     Function                                     In reset
=====================  ====  ========  ===========================================  ====================
core_clk               in              1.41 GHz core clock (709.22 ps)
pclk                   in              100 MHz APB clock, asynchronous to core_clk
scan_clk               in              100 MHz scan shift clock
rst_n                  in    async     core-family reset, active low
presetn                in    async     APB reset, active low
scan_mode              in    static    1 in scan: selects scan_clk, bypasses the
                                       dividers, blocks both reset pins
scan_en                in    scan_clk  scan shift enable
scan_in[35:0]          in    scan_clk  chain inputs (8 per channel, 4 for the top)
scan_out[35:0]         out   scan_clk  chain outputs                                last flop of each
                                                                                    chain
chc_rx_data[31:0]      in    div2      receive beat
chc_rx_sof             in    div2      first beat of a codeword
chc_rx_tag[1:0]        in    div2      low two bits of the command's sequence
                                       number, valid with chc_rx_sof
chc_rx_valid           in    div2      beat valid                                   ignored
chc_cmd_data[7:0]      out   div4      command byte                                 undefined
chc_cmd_sof            out   div4      first byte of a command                      0 from the third
                                                                                    div4 edge after
                                                                                    rst_n falls
chc_cmd_valid          out   div4      byte valid                                   0
chc_phase[1:0]         out   core      channel c's divider count                    keeps counting
up_data[127:0]         out   div2      frame beat                                   undefined
up_chan[1:0]           out   div2      channel of the beat                          undefined
up_sof                 out   div2      header beat                                  0
up_eof                 out   div2      trailer beat                                 0
up_valid               out   div2      beat valid                                   0
up_ready               in    div2      upstream accepts the beat                    ignored
up_phase               out   core      div2 phase of the top's divider              keeps counting
apb_psel               in    pclk      APB select
apb_penable            in    pclk      APB enable
apb_pwrite             in    pclk      APB write
apb_paddr[11:0]        in    pclk      APB byte address
apb_pwdata[31:0]       in    pclk      APB write data (bits 31:11 are never read)
apb_prdata[31:0]       out   pclk      APB read data                                0
apb_pready             out   pclk      APB ready                                    0
apb_pslverr            out   pclk      APB error                                    0
apb_irq                out   pclk      interrupt, active high                       0
=====================  ====  ========  ===========================================  ====================

``scan_out`` is tied to 0 in the RTL. The chains exist only in the layout,
where each ``scan_out`` pin is driven by the last flop of its chain and
therefore toggles with functional data when ``scan_en`` is low. The
outputs marked undefined carry no reset and hold whatever was last
loaded, while their valid signal is low.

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

All five counts are equal at all times after the first reset. The
exception is the restart inside each core reset. Counting the first core
edge that samples ``rst_n`` high as edge 1, the count is held at 0 in the
cycles that begin at edges 13 to 16 and steps by one from edge 17.
``up_phase`` is 1 in the cycles that begin at edges 13 to 16 and follows
the definition above from edge 16. ``chc_phase`` is 0 in the cycles that
begin at edges 14 to 17 and equals the count from edge 18 on, because the
partition's phase register, which runs one cycle ahead, loads 0 while the
divider is held. At edge 17 it therefore reads 0 where the count is 1.
A divided clock can rise at edge 13 after a shorter low phase than usual
(div4 after one core cycle). Both then stay high until div2 falls at edge
17 and div4 at edge 18. Every port
register is held in reset through this window (see *Resets and
transfers*), so no transfer is affected, but a neighbour must take its
alignment from the phase outputs only after edge 18. If ``rst_n`` falls
again before edge 18, the phase outputs are not specified until edge 18
after the next release. All five counts stay equal.

Port budgets count from the mean clock arrival of the level's registers
on the port's clock. *Bellbird-NRB constraints*, Port budgets, gives the
shares and delays, and *Bellbird-NRB integration notes*, Port budgets,
gives them as a neighbour sees them.

Channel receive lane
~~~~~~~~~~~~~~~~~~~~

A beat is taken on each div2 rising edge at which ``chc_rx_valid`` is
high. A codeword is 512 beats, the first with ``chc_rx_sof`` high and its
tag on ``chc_rx_tag``. There is no ready signal: the sequencer asks for a
codeword only when a buffer is reserved for it. Beats may have gaps.
Beats outside a codeword and codewords that break the rules are dropped
and counted as the specification says. ``chc_rx_data``, ``chc_rx_sof``
and ``chc_rx_tag`` are read only in beats with ``chc_rx_valid`` high.

Command lane
~~~~~~~~~~~~

Each command is four bytes on four consecutive div4 cycles, with
``chc_cmd_valid`` high on all four and ``chc_cmd_sof`` on the first. There
is no ready signal. At least one div4 cycle with ``chc_cmd_valid`` low
separates commands. ``chc_cmd_sof`` and ``chc_cmd_data`` are read only
while ``chc_cmd_valid`` is high.

=====  ==========================================================
Byte   Content
=====  ==========================================================
0      opcode 0x30 (read codeword)
1      die, 0 to 3
2      sequence number, 0 after a core reset, incremented per
       command and wrapping from 255 to 0
3      0x00 (spare)
=====  ==========================================================

A channel sends a command while its enable bit is set, its die mask is
not zero and one of its three receive buffers is free. The die is the
next enabled die after that of the previous command. After a core reset
the first command goes to the lowest enabled die. ``chc_cmd_data`` changes
only where ``chc_cmd_valid`` may, on the div4 edge that begins count 0.

Upstream port
~~~~~~~~~~~~~

A beat moves on each div2 rising edge at which both ``up_valid`` and
``up_ready`` are high. While ``up_valid`` is high and ``up_ready`` low,
the beat and its flags are held. ``up_valid`` may rise without waiting for
``up_ready``. Frames of different channels interleave beat by beat, and
``up_chan`` names the channel of every beat. The frame format is in the
specification.

APB
~~~

APB3 with zero wait states. A transfer is a setup cycle (``apb_psel``
high, ``apb_penable`` low) and an access cycle (both high). Once the APB
side is out of reset, ``apb_pready`` is high in every cycle, so every
access cycle completes at its first pclk edge. Read data and
``apb_pslverr`` are loaded at the end of the setup cycle and are valid
throughout the access cycle. A read therefore returns the register's
value as it stood before the edge that ends the setup cycle. A write takes
effect at the edge that ends the access cycle.

An access to an address that is not in the register map, or not word
aligned, gets ``apb_pslverr`` high, reads 0 and writes nothing. All 12
address bits are decoded, so the map is not repeated. A write to a
read-only register is ignored without an error. ``apb_prdata`` is valid
only in the access cycle of a read, and is 0 in the access cycle of a
write.

Registers
---------

All registers are 32 bits. Unused bits read 0 and ignore writes.

Register map
~~~~~~~~~~~~

=============  ==============  ======  ==========
Address        Name            Access  Reset
=============  ==============  ======  ==========
0x000          ID              RO      0x4E524201
0x004          CTRL            RW      0x00000000
0x008          IRQ_STATUS      W1C     0x00000000
0x00C          IRQ_ENABLE      RW      0x00000000
0x010 + 4c     CHc_CFG         RW      0x0000030F
0x040 + 0x20c  CHc_STRAY       RO      0x00000000
0x044 + 0x20c  CHc_SHORT       RO      0x00000000
0x048 + 0x20c  CHc_UNRES       RO      0x00000000
0x04C + 0x20c  CHc_LOST        RO      0x00000000
0x050 + 0x20c  CHc_FRAMES      RO      0x00000000
0x054 + 0x20c  CHc_FAILED      RO      0x00000000
0x058 + 0x20c  CHc_CORRECTED   RO      0x00000000
=============  ==============  ======  ==========

Every other address is unmapped: 0x020 to 0x03C, 0x05C + 0x20c and
0x0C0 to 0xFFC. The reset values are those after ``presetn``. A core
reset changes no register except the counters, which read 0 once the
copy after the reset arrives.

Fields
~~~~~~

=============  =====  =========  ======  ==========  ==========================================
Register       Bits   Field      Access  Reset       Meaning
=============  =====  =========  ======  ==========  ==========================================
ID             31:0   id         RO      0x4E524201  block identifier
CTRL           3:0    enable     RW      0           bit c enables channel c's command lane
IRQ_STATUS     3:0    failed     W1C     0           bit c: a frame of channel c left with
                                                     status failed
IRQ_STATUS     7:4    drop       W1C     0           bit 4+c: channel c counted a stray beat,
                                                     a short or unreserved codeword or a lost
                                                     reservation
IRQ_ENABLE     7:0    enable     RW      0           bit n enables IRQ_STATUS bit n onto
                                                     apb_irq
CHc_CFG        3:0    die_mask   RW      0xF         bit d enables die d
CHc_CFG        10:8   threshold  RW      3           flip threshold; 0 acts as 1, 5 to 7 flip
                                                     nothing
CHc_STRAY      15:0   count      RO      0           stray beats
CHc_SHORT      15:0   count      RO      0           short codewords
CHc_UNRES      15:0   count      RO      0           unreserved codewords
CHc_LOST       15:0   count      RO      0           lost reservations (a first beat that
                                                     retires two adds 2)
CHc_FRAMES     15:0   count      RO      0           frames whose trailer left the upstream
                                                     port
CHc_FAILED     15:0   count      RO      0           those of them with status failed
CHc_CORRECTED  15:0   count      RO      0           those of them with status corrected
=============  =====  =========  ======  ==========  ==========================================

Writing 1 to an IRQ_STATUS bit clears it, and writing 0 leaves it.
``apb_irq`` is a register loaded with the OR of ``IRQ_STATUS &
IRQ_ENABLE`` as both will be after each pclk edge, so it is high exactly
while that AND is nonzero, with no further delay.

A status bit is set when the copy of the channel's failed-frame counter,
or of any of its four drop counters, takes a new nonzero value. The
frames and corrected counters set nothing. The first copy after ``presetn`` and the
zeros that follow a core reset set nothing, because no event lies behind
them. Several events between two copies set the bit once.

The counters count on the core side and saturate at 0xFFFF. A counter
that has saturated no longer changes, so its events set no further
interrupt. A core reset clears them. The registers show copies that the
crossing refreshes round after round. All 28 counters travel in one
448-bit word, taken on one div2 edge and loaded into the registers on one
pclk edge, but two reads can fall into different rounds. A round takes
about three pclk cycles (two synchronizer stages and the acknowledge in
each domain), and a counter's register reaches its value within 32 pclk
cycles after the change.

Configuration (CTRL and the four CHc_CFG registers) lives in pclk
registers and reaches the core side the same way, in one 32-bit word per
round and within 16 pclk cycles of the write. Reads return the pclk
registers, not the copy in use.

Where requests meet
-------------------

Register accesses
~~~~~~~~~~~~~~~~~

=============================================  =====================================================
Case                                           Outcome
=============================================  =====================================================
IRQ_STATUS write of 1 in the pclk cycle in     the bit stays set: the new value is the old one less
which a new event sets the same bit            the cleared bits, OR the events of that edge
IRQ_STATUS write of 1 to a bit that has no     the bit is cleared, and the event sets it at the
event, with an event on another bit            same edge
IRQ_STATUS read whose setup cycle ends on      returns the value before the event, which the next
the edge that sets a bit                       read shows
IRQ_ENABLE write in the cycle of an event      ``apb_irq`` follows both new values at that edge
Counter register read while its copy is        returns the copy before the edge that ends the setup
refreshed                                      cycle
Write to a counter register                    ignored, no error, the count goes on. No counter is
                                               cleared by software, only by a core reset
CTRL or CHc_CFG write on the edge that         that round carries the old value, and the next round
launches a configuration round                 carries the new one
Two configuration writes in consecutive        the core side may take them in one round or in two,
transfers                                      so a channel can start with the first alone. Write
                                               CHc_CFG before setting the channel's enable bit
=============================================  =====================================================

Channel and upstream port
~~~~~~~~~~~~~~~~~~~~~~~~~

=============================================  =====================================================
Case                                           Outcome
=============================================  =====================================================
A configuration write during a decode          the codeword in the engine keeps the threshold taken
                                               when it was dispatched to the engine. The next load
                                               takes the new one
A die mask change                              takes effect at the next command, once the new mask
                                               has been stable for one core cycle
Channel enable cleared, or die mask set to 0   no new command is sent. A command already started
                                               sends all four bytes, and codewords already
                                               commanded are received, decoded and framed
Two engines of a channel end in one core       the older codeword (lower sequence order) is framed
cycle                                          first
A link beat and an arbiter read of one         both are served in the same div2 cycle: the write on
staging buffer                                 the core edge to odd phase, the read on the next one
Beats of several channels ready                round-robin from the channel after the last one
                                               served, channel 0 first after a core reset. A due
                                               trailer competes like a beat. The order of beats of
                                               one channel is kept
A codeword arrives with no buffer reserved     dropped, counted as unreserved (no reservation can
                                               match its tag)
A first beat while a codeword is received      the codeword is counted short. If the tag matches
into a reserved buffer and its tag matches no  nothing, the new codeword also counts as
reservation                                    unreserved, both in the same update
A first beat in the cycle in which a           the timeout waits until no first beat is between
reservation times out                          lookup and apply, so a first beat that matches the
                                               expired reservation still takes it and the timeout
                                               is not counted
=============================================  =====================================================

Resets and transfers
~~~~~~~~~~~~~~~~~~~~

Edges after a release are counted from the first core edge that samples
``rst_n`` high (edge 1), as in the specification.

=============================================  =====================================================
Case                                           Outcome
=============================================  =====================================================
``rst_n`` falls while the upstream port        ``up_valid``, ``up_sof`` and ``up_eof`` are loaded low
shows a beat                                   at the second div2 edge after the fall, whatever
                                               ``up_ready`` is. A beat shown before that edge can
                                               still move on it. The frame in progress is cut, is
                                               not counted, and no trailer follows it
``rst_n`` falls during a command               ``chc_cmd_valid`` is loaded low at the second div4
                                               edge after the fall, so a command can end after one
                                               to three bytes. Sequence numbers restart at 0
``rst_n`` falls during a codeword              beats taken after the fall are ignored and not
                                               counted. Buffers, reservations and engines are
                                               cleared
``rst_n`` during a configuration or status     the core side's copies return to their reset values,
copy                                           and the handshake resumes by itself after the
                                               reset. The configuration in the pclk registers
                                               reaches the core side in the first rounds after
                                               edge 65. The counter registers keep their last copy
                                               during the reset and then read 0
Release of ``rst_n``                           the top's divided registers (upstream port, staging,
                                               arbiter, framer, the div2 side of the APB crossings)
                                               leave reset at edge 65, the partitions' port
                                               registers at edge 67. The first receive beat can be
                                               taken at the div2 edge at edge 68
``presetn`` falls during an APB access cycle   ``apb_pready`` stays high until the next pclk edge,
                                               so the manager completes the transfer there, but the
                                               registers are reset on that same edge and a write is
                                               lost. Read data was loaded before the reset and is
                                               valid
``presetn`` low                                ``apb_pready``, ``apb_pslverr``, ``apb_prdata`` and
                                               ``apb_irq`` are 0 from the first pclk edge after the
                                               fall. A transfer waits in its access cycle. No
                                               configuration round is launched, so the core side
                                               keeps the configuration it had and every enabled
                                               channel goes on sending commands. The core side keeps
                                               decoding and framing
Release of ``presetn``                         ``apb_pready`` rises at the third pclk edge after the
                                               release, and a transfer held in its access cycle
                                               completes then. A read held in its access cycle
                                               returns the register's value after the reset. The
                                               reset configuration (every channel disabled) reaches
                                               the core side in the first round after the second
                                               edge, and the first status copy sets no interrupt
Both resets together or in any order           each domain behaves as above. Neither reset needs the
                                               other
=============================================  =====================================================

The specification states that no port accepts a transfer while its
domain is in reset. The RTL meets that from the register edges given
above. The first one or two edges after the assertion can still complete
a transfer.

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
                                       registers it once more); 0 while div_run is low
lnk_data[127:0]        out   div2      link beat
lnk_sof                out   div2      descriptor beat (not connected at the top)
lnk_eof                out   div2      last payload beat (not connected at the top)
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

The partition's ``rst_n`` and ``div_run`` are registered once at the pin.
Its divided port registers take the reset one register later, on a core
edge at which the count becomes odd, so that it never moves on a divided
edge.

``rst_n`` and ``div_run`` follow the sequence that ``nrb_top`` drives, and
no other is specified. With edges counted from the release of the top's
``rst_n``, the partition's ``rst_n`` falls at the first core edge after
the top's ``rst_n`` falls and rises at edge 64. ``div_run`` is low in the
four core cycles that begin at edges 11 to 14, so it rises 49 core cycles
before ``rst_n``.

Link
~~~~

A codeword goes over the link as 113 beats: the descriptor (``lnk_sof``)
and 112 payload beats, the last with ``lnk_eof``. The top takes every beat
on which ``lnk_valid`` is high; there is no beat-level handshake.
``lnk_ready`` is an early stop. The partition launches a beat on a div2
edge only if its registered copy of ``lnk_ready`` is high at that edge, so
that at most four beats arrive after the top lowers ``lnk_ready``. The
top lowers it while fewer than eight staging entries are free. The top's
arbiter counts 113 beats per codeword itself, which is why ``lnk_sof``
and ``lnk_eof`` are left open there.

Descriptor beat fields are those of the frame header in the
specification, with bits 127:64 zero.
