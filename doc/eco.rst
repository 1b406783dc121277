Functional ECO: the corrected-frame counter
===========================================

Release 1.2 adds one read-only counter per channel, ``CHc_CORRECTED`` at
0x058 + 0x20c, to the signed-off release 1.1. The change is made on the
routed top of release 1.1 by a scripted stage, and the four partitions
keep their released GDS, LEF and Liberty views. This plan and its stage
apply at commit 0d8d9cd, where release 1.1's RTL and scripts are the
build's and ``make eco`` patches a copy. Later sources carry the counter
in the RTL and lay both levels out from synthesis.

The register
------------

``CHc_CORRECTED`` counts the frames whose trailer left the upstream port
with header status 1 (corrected), in bits 15:0, and reads 0 in bits 31:16.
It is counted in the framer's per-channel counter group next to
``CHc_FAILED``, on the same trailer event, saturates at 0xFFFF and is
cleared by a core reset. It sets no interrupt. The four counters join the
status word that crosses from div2 to pclk, which grows from 384 to 448
bits, so all 28 counters are still taken on one div2 edge and copied on
one pclk edge. The upstream queue carries the corrected flag with each
beat (entry width 134 bits), as it carries the failed flag.

Address 0x058 + 0x20c becomes mapped. Address 0x05C + 0x20c and every
other unmapped address still answer with ``apb_pslverr``. No port, pin,
clock, mode or partition changes.

The RTL, model, testbench and document changes are one patch,
``eco/corrected_counter.patch``, which ``make eco-src`` applies to a copy
of the sources under ``build/eco/src``. Nothing under ``rtl/``, ``tb/``,
``model/`` or ``constraints/`` changes in the release tree.

Method
------

The ECO is the target ``make eco``. It copies the released top's routed
database, DEF and netlist, synthesises the patched RTL with the release's
synthesis script, and runs two steps on the copy.

**Finding the change** (``flow/eco_patch.py``). Both netlists are cut at
the same points: ports, register and latch outputs, clock gate outputs and
macro pins. Every combinational net gets a signature from 8,192 random
patterns on the cut points, with ``apb_paddr`` enumerated so that the
address decode is exact and with ``scan_en`` and ``scan_mode`` at 0. A
register input, clock gate enable, macro input or output port of the
patched netlist whose signature differs from the routed netlist's is a
changed point. Every point that the signatures call unchanged is then
proved equal by SAT on the two cut netlists, since random patterns can
miss a change. The patch is the patched netlist's fan-in cone of the
changed points and of the new registers, cut at the cut points and at
routed nets that carry the same signature (each value at least 64 times),
so the existing logic is reused where it already computes a signal. The
script writes the new cells, their connections to existing nets and pins,
and the existing pins that must be moved to new nets.

**Inserting it** (``flow/function_eco.tcl`` with ``flow/eco_place.py``):

* New cells are created with the synthesised masters. A new register
  becomes the scan flip-flop of the same drive and threshold voltage, as
  the release's scan step does.
* A new register whose released twin exists (``corrections`` and
  ``failures``, ``held[384+i]`` and ``held[320+i]``, ``copy_corrected``
  and ``copy_failed``, the corrected and failed flags and queue bits) is
  aimed at its twin's place, since the release routed those nets. Every
  other new cell is aimed at the mean position of what it connects to.
* Each new cell then takes the nearest free sites of the existing rows.
  Fill counts as free, macros keep a 5 um halo for their pins' escapes,
  and no 5.4 um bin may be filled past 40 % with new cells, because the
  first trial packed them into the dense logic beside the staging RAM and
  the router was left with over a thousand shorts there.
* A new load of an input port joins the output of that port's buffer, so
  each input port keeps the single load it has in the release.
* A new register's clock pin joins the leaf net of the nearest register
  under the same clock gate or divided root as in the patched netlist.
  A released leaf takes at most a fifth more sinks (at least three), or
  the share that its source needs where the source has few leaves, as the
  counter gates do. The core clock tree gets no sink, buffer or cell.
* Each new register is stitched into the chain just ahead of the register
  whose leaf it shares, so the new link has no clock skew to cover, and
  takes that register's scan enable net. Full scan holds, and the chains'
  lengths and polarities change.
* A released net that takes four or more new loads drives them through
  one new buffer, and the released signal nets that take fewer may be
  buffered by repair, since their drivers can't be sized.
* The constraints are read again once the new cells exist, so that their
  exceptions on groups of registers (the status word's hold register)
  take the new ones too.
* Repair is ``repair_design`` and ``repair_timing`` (setup, and hold with a
  15 ps margin) on placement estimates, with every released cell and every
  other released net ``dont_touch``, and every released cell locked
  through the repair and the legalization of its buffers. The release's
  route hook, which repairs the whole design, is not run.
* Only nets whose pins changed lose their wires. The global router routes
  them incrementally, with the channels south of the staging RAMs at a
  third of their capacity, and the detailed router continues from the
  released wires. The detailed router rips up released wires next to new
  ones, clock wires included, and lays new wires beside the trees; the
  stage puts the released clock wires back after its last route (below).
* Shift-mode hold of the new bits of the status word's hold register
  (``held[384]`` to ``held[447]``) is read after the first route, on the
  extracted wires, in a session of its own for each corner with the
  shift-mode constraints (``flow/function_shift_hold.tcl``), since the
  stage itself reads the functional ones; in the first trial flat shift
  hold was -0.1 ps at SS on ``held[415]``. Where a bit has less than the
  release's 20 ps shift-hold margin, delay buffers go after the register,
  as the release's shift-mode stage does for the released bits (the word
  is held still while pclk takes it, so the delay costs nothing in
  functional mode); they are routed and the figures are read again, for
  at most three rounds.
* After routing, slew, capacitance and setup are judged on the extracted
  wires. Where they miss (routed slews up to 12 % over the estimates, and
  the staging RAM's write data slowed by the router's detours round new
  wires), repair buffers released and new signal nets, sizes new cells
  only, keeps 10 ps of setup margin, and the changed nets are routed
  again, for at most two rounds.
* The released clock wires are put back after the last route. The
  detailed router's changes to them slowed the top's core tree by 8.0 ps
  on commit 86648d7's layout (run record *Functional ECO: the
  corrected-frame counter*, section *Third pass*). At the start the stage
  keeps a copy of the wire of every released clock net that the ECO does
  not touch, as the wire decoder reads it (``flow/wire_ops.tcl``). After
  the last route, the nets whose wires changed get their copies back;
  every such net is held as a special net, its shapes copied as special
  wires; blockages cover the two tracks on either side of the wires on M4
  and above, 2 um or longer, of the core tree, the div2 trunk above its
  clock gates and the status word's hold register branch; and a detailed
  route moves the signal wires there out to the third track, as in the
  release. A second route without the blockages is judged in full, the
  clock nets get their wires back, and the stage stops if any released
  clock wire differs from the release. Three earlier ways of holding the
  trees' wires through the ECO's own routes were dropped (copies alone:
  core mean 687.6 ps; widened copies, or double spacing for the routed
  nets on M4 and above: 5,765 and 1,450 violations left), and blockages
  beside every released clock wire, or beside the pclk tree's too, left
  the router with hundreds of violations after three calls, in the status
  word's region on M6.
* With the clock wires put back, the new pclk sinks still delay the status
  copy's clock, by 26 ps on ``copy_short[21]``, and released bits of the
  status word missed shift hold. So the shift hold of every held word and
  handshake register, released and new, is read again as above, and those
  under 5 ps get delay buffers after the register (a released bit's buffer
  goes ahead of the release's own delay buffers, which keep their cells);
  after each round's route the clock wires are put back again. The last
  figures of every such register are written to the stage's report
  ``final_shift_hold.tsv``.
* The stage checks every released cell's place and orientation after each
  step that can place a cell, and stops if one moved.
* The GDS and the hand-off views (LEF, Liberty at three corners, netlist,
  SPEF) of the ECO'd top are written as for the release.

Expected size
-------------

The first pass of the patch step on the release 1.1 top found 18 changed
points (the 16 read data bits, ``apb_pslverr`` and the enable of the
control register's clock gate), two of them only by the proof, and no
point of the release missing from the patched netlist. It gave 855 new
cells: 203 registers and 652 cells of logic.

=============================  ======================================
Register group                 New flip-flops and clock
=============================  ======================================
Framer counters                64, div2, the four ``g_count`` gates
Framer corrected flags         4, div2 root
Upstream queue and output      5 on the entry gates, 1 on div2, 1 on
                               the output registers' gate
Status crossing hold register  64, div2, the crossing's hold gate
Status copies                  64, pclk, the status copy gate
=============================  ======================================

These give the goals of the ECO's sign-off configuration, set before the
sign-off run. The first goal for rerouted nets, 2,500, left out the
released wires that the detailed router moves, and a sign-off of the
frozen table on the trial layout counted 3,402, so the goal is 4,000. Fill is not counted by the frozen check. The release carries
about five hold buffers on each counter-to-hold-register bit (305 on the
failed group), so the new group may need about 330 repair cells.

===================  =======  ==============================================
Figure               Goal     Reason
===================  =======  ==============================================
``cells_moved``      0        No released cell moves
``cells_removed``    0        No released cell is removed
``cells_resized``    0        Repair sizes new cells only
``cells_added``      at most  855 cells of the patch, about 330 repair
                     1,400    cells, and margin
``nets_rerouted``    at most  About 1,000 new nets, 500 released nets that
                     4,000    the stage reroutes, and released wires that
                              the detailed router moves beside new ones
===================  =======  ==============================================

Frozen table
------------

The sign-off configuration ``signoff/nrb_top_eco.toml`` has the top's
limits, figure for figure, and a ``[frozen]`` table whose start is release
1.1's routed top. It keeps the ports, the pin shapes, the pin order, the
outline and the placement. Netlist and logic are not kept, since the
function changes, and equivalence is then judged against the patched
RTL's synthesis.

Checks
------

* The bench, mutants and coverage on the patched RTL, with
  ``CHc_CORRECTED`` checked in every test that reads counters.
* Equivalence of the ECO'd top's routed netlist with the patched
  synthesis, in sign-off and in the project's own check.
* The scan shift through every chain of the ECO'd top and the released
  partitions, the reset checks, flat timing and the clock report.
* The top's core insertion delay (674.0 ps in release 1.1 on sign-off's
  extraction, 671.9 ps on the flow's) must not move, and the clock report
  fails if it leaves its window. In the ECO's copy the clock report reads
  the flow's extraction, since the copy has no sign-off folder, so the
  figures before and after are compared on the flow's extraction of both
  layouts. The div2 insertion
  (752.8 ps) and the crossing spreads are the figures that the new div2
  sinks can move.

Risks
-----

* The new div2 sinks add load to existing leaf nets, which delays the
  registers already on those nets by a few picoseconds. The clock report
  measures it.
* The counter increment and the 448-bit hold register add paths at div2,
  and the read mux gains one input at pclk. The div2 paths are short
  compared with the 1.42 ns period.
* A new register placed far from its chain neighbour makes a long shift
  path. Hold on shift paths is judged at FF by sign-off and flat timing.
