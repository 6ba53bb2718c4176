Kingcup-CLU specification
=========================

Kingcup-CLU is the hit clusterer of the endcap calorimeter trigger. The chip
carries 24 copies, one per detector sector. Each copy takes the hits of its
sector from the aligner, gives every hit a cluster slot by a small attention
network, and sums the energy of each slot over an event for the sorter. It is
one flat ASAP7 hard macro, ``kingcup_clu``, clocked at 891 ps (1.122 GHz, 28
times the 40.08 MHz bunch clock), with about 50,000 standard cells and four
SRAM macros.

The ports, word formats, arithmetic, ordering rules and reset behaviour are
given in the companion document *Kingcup-CLU interface*, which is the
reference for verification. This document explains how the block is built:
the pipeline, the memories, clocking and reset, the floorplan and the power
grid, and how it is verified.

Function in brief
-----------------

A hit carries four signed 8-bit features, a 16-bit energy, a region number
(0 to 15) and a cell position. For each hit the block computes:

1. an 8-wide embedding from the features with the region's weights, bias,
   ReLU and shift;
2. an 8-wide key from the embedding, again with weights, bias and shift;
3. 16 scores, the dot products of the key with the region's 16 learned query
   slots, shifted to 8 bits;
4. the winning slot (the highest score, lowest index on ties) and an 8-bit
   confidence from an exponent table and a reciprocal table.

The assignment word leaves the east edge exactly 28 cycles after the hit
entered on the west edge, which is one bunch crossing and fixed by the
trigger's latency budget. Hits whose confidence is below the region's
threshold are flagged and not accumulated. The others add their energy and
energy-weighted x and y to the cluster (region, slot) of their event. From
release 2.1 a hit whose energy is zero is not accumulated either, although
its assignment word is sent as before. When an event ends, its touched
clusters stream out on the cluster port, one a cycle.

Rates
~~~~~

The link carries at most one word every 4 cycles, so an event of 504 cycles
(18 bunch crossings) holds at most 126 hits. Each hit needs four reads of the
weight memory, one per cycle, which matches the link rate. The score array
computes ``KEY_DIMS`` key dimensions per cycle for all 16 slots, so the eight
dimensions take 8 / ``KEY_DIMS`` cycles. At the planned two dimensions per
cycle that is 4 cycles, again one hit every 4 cycles, so no unit is the
bottleneck.

Pipeline
--------

Every accepted word owns a 4-cycle slot. A word that arrives in cycle t is in
the stage-n register after rising edge t + n, so stage 0 is the port register
and stage 27 the assignment output register. Each memory is touched at a
fixed offset inside the slot of the word that uses it, so accesses of
different words never collide.

.. list-table:: Units, west to east
   :header-rows: 1
   :widths: 18 52 14 16

   * - Unit
     - Work
     - Counted cycles
     - Stages
   * - ``link_rx``
     - port registers, type decode, 4-cycle spacing check, event number and
       hit index
     - 2
     - 0 to 1
   * - ``config_unit``
     - region registers, lane masks, read of the hit's region registers
     - (within 1)
     - 1
   * - ``weight_fetch``
     - four weight memory reads in the word's slot, memory output
       registered, weight lane collection
     - 1
     - see below
   * - ``embed_unit``
     - 32 multiplies as two passes of 16 (rows 0 to 3, then 4 to 7), sum
       of four plus bias, ReLU, rounding shift to 8 bits
     - 3
     - see below
   * - ``key_unit``
     - 64 multiplies as two passes of 32, sum of eight plus bias, rounding
       shift
     - 4
     - see below
   * - ``score_array``
     - 16 slots times ``KEY_DIMS`` multiplies a cycle, accumulation, score
       shift, query read one cycle ahead
     - 5
     - see below
   * - ``normalizer``
     - max of 16, clamped differences, exponent table, sum, reciprocal
       table, threshold, then two transport registers east
     - 4
     - 19 to 24
   * - ``hit_meta``
     - 8-entry buffer of each hit's fields from stage 1 to the assignment
       stage
     - none
     - 1 to 25
   * - ``asg_out``
     - assignment word, output register at the east edge
     - 2
     - 25 to 27
   * - ``accumulator``
     - read-modify-write of the hit's cluster in its event's bank
     - off the latency path
     - 25 to 28
   * - ``cluster_stream``
     - bank swap, touched-cluster search, rounding shift of the sums, output
       register
     - off the latency path
     - 29 onwards

The counted work takes 21 of the 28 cycles. The other seven are transport
registers that carry data along the 220 um long axis, past the memories.
Every multiply, reduction and normalization stage is sized to a similar
amount of logic, so that the slowest and fastest differ by less than 180 ps
at routed sign-off. Short stages are merged rather than left near empty. The
normalizer looks up the 16 table weights and adds them in groups of four in
one stage, then adds the four group sums, looks up the reciprocal and
compares with the threshold in the next, since each of these alone was 280
to 550 ps shorter than a multiply stage in the first placement (run r03).
The first routed run (r04) still found the table stage 242 ps faster than
the score products, so the first level of the sum moved into it (run r05).

The score products take the key operand in radix-4 Booth digits. The
digits are formed from the key unit's register on the way into the key
operand register, where there is time to spare, so the product stage holds
only the partial-product select and the adder tree. The query byte, which
arrives from the memory read register, is the multiplicand. The first
routed run had this stage as the slowest, 58.5 ps short of the clock.

Accumulation and streaming
--------------------------

The accumulator keeps two banks, one SRAM each, and a touched flag per
cluster and bank in flip-flops. Each hit carries its bank (bit 0 of its event
number) from the link receiver. A hit looks up and sets its cluster's flag at
edge t + 27, reads the cluster at t + 28 and writes it at t + 30, inside its
own slot, so the next hit to the same cluster always reads the new value. The
first write of an event to a cluster skips the read and ignores the memory
data, which is how a cluster is cleared, so memory contents after power-up
never matter. The write sits at t + 30 rather than t + 28 because an event end
can be a dropped word followed one cycle later by an accepted hit of the
event after next, in the same bank as a cut stream whose last read is at
t_n + 29.

When an event-end token reaches edge t + 29, the cluster stream copies the
finished bank's 256 flags into its own pending register and clears the bank's
flags in the same edge. From the next cycle it picks the lowest pending
cluster each cycle, reads it, applies the region's output shift and sends it,
so the first cluster word leaves in cycle t + 36. The stream keeps its own
copy of the 16 output shifts, written by configuration words at the same
offset t + 29 as the swap, and takes a snapshot at each swap. That keeps a
run's new configuration away from the previous event's clusters.

An event end that arrives while the previous stream is still running cuts it.
The cut stream must finish its memory reads before the new event's first hit
can touch the same bank, so it sends g - 1 clusters, where g is the gap
between the two ends, and then a closing word. The interface document gives
the exact rule. With event ends 504 cycles apart a stream (at most 126
clusters) never runs long enough to be cut.

A bank's memory is enabled only for three kinds of access: a hit's read at
t + 28 when its cluster's flag was already set, a hit's write at t + 30, and
the stream's read of each cluster it sends, at edge t_e + 31 + k for the word
that leaves in cycle t_e + 36 + k. In every other cycle the enable is low, so
the memory spends no read energy while the stream is idle, while it sends an
empty or closing word, or between hits. For example, after an event that
touched clusters 3 and 40 and ended in cycle t_e, the stream reads that bank
at edges t_e + 31 and t_e + 32, and the next access to that bank is a hit of
the event after next. A reset keeps to the same rule. When ``rst_n`` is low in
cycle r, the accesses up to edge r + 1 still belong to words from before the
reset, whose results are dropped, and from edge r + 2 both enables stay low
until words that arrived after the reset reach the accumulator. From release
2.1 a hit with energy zero makes neither the read nor the write.

Zero-energy hits
~~~~~~~~~~~~~~~~

The front end sends hits from masked cells with energy zero, so that their
positions still get assignments. Up to release 2.0 such a hit touched its
cluster like any other and the event streamed a word with zero sums for it.
From release 2.1 it leaves the accumulator at stage 26: ``valid_26`` is loaded
with ``valid_25`` and a nonzero ``energy_25``, so the hit makes no flag lookup,
no read and no write, and its cluster is not touched unless a nonzero hit
reaches it. Everything before stage 26 is unchanged. The assignment word, the
hit index and the event end come from other units, and the stage-26
registers still load, because their clock gate is enabled by ``valid_25``.
The rule with its cases is in the interface document ("Accumulation").

The change was made as ECO 2, by metal only, on the signed-off database of
release 2.0, with the derivative's spare cells. Stage 26 was chosen because it
is the stage whose valid sets the touched flag. Gating ``valid_27`` or later
would still set the flag of a zero hit, so its zero word would still stream,
and a later hit to that cluster would read the bank's stale sums, since the
zero hit never wrote them. The zero detector is a NAND of the 16 bits, built
from 14 spare gates of three clusters next to the ``energy_25`` registers:

- two NAND3, two NAND2 and two OAI21 (with A2 left on the tie net, a NAND2)
  take 14 bits at the registers' QN pins, in groups along the register
  column;
- bits 6 and 8 are taken true, behind their inverters, by a NOR2, because
  the QN net of bit 6 runs on M5;
- three NOR2 and two AND2 join the groups into two zero flags;
- an inverter on the old D net of ``valid_26`` and an AOI21 give
  ``valid_25 && nonzero`` as NOT(zero OR NOT valid), with the reset kept in
  the old NOR2.

The shortest path from an ``energy_25`` register to ``valid_26`` passes four
gates, which covers the 38 ps by which ``valid_26`` is clocked after those
registers at FF.

Each gate takes the nearest free spare of its kind to the mean of the cells
that it joins, the two gates at ``valid_26`` first. That gives eight spares of
cluster 33, four of cluster 40 and two of cluster 37 (run r24). The change
adds 14 nets, changes the pins of 17 and frees the tie nets of the three
clusters, 34 nets in all. Their global routes are kept to M4, but the
detailed router takes some of them up to M6 beside cluster 33, where M2 to
M4 are full, and a lower top layer for the router stops it on the ports and
guides above that layer. So the change touches M1 to M6 and V1 to V5, and V6
to M9 keep release 2.0's masks. After the change, cluster 33 holds no free
NAND2, NAND3, AND2, OAI21, AOI21 or NOR2, and for those kinds up to 987
cells near it are beyond the 20 um reach (worst 34.0 um). One spare of a
kind per cluster cannot keep a kind in reach once a fix uses it, so a later
derivative should carry two of each.

Link-error flag
---------------

The flag that assignment words carry in bit 61 comes from two registers that
are set at different points of the pipeline. ``drop_seen`` in the link
receiver is set by every dropped word and copied into each accepted hit at
stage 1, so a hit carries the drops that came before it. ``cut_error`` in the
cluster stream is set by each closing word and read by the assignment output
register, so it reaches every assignment word that leaves after the cut.

From release 1.2 an accepted configuration word with target 3 clears both
registers. The link receiver decodes the word at stage 0, one cycle after it
arrives, and the clear reaches both registers in the same edge. A drop and a
clear cannot meet in one edge, because every word is either accepted or
dropped, and a closing word that is loaded in the clear's edge wins over the
clear. Because the two registers are read at different stages, the clear
acts on the drop part at the hit's arrival and on the cut part at the
assignment word's own cycle. The exact rule, with the cycle offsets that
follow from it, is given in the interface document ("Link-error flag"). A rule
that acted at one point for both parts would need a 26-stage delay line, so
the change adds gates and no register.

The change was made as an ECO on the signed-off database of release 1.1. The
RTL change is kept as a patch beside the ECO script, and the script adds six
gates in free sites next to the logic that they join: a NOR2 and an AND2 at
the port registers for the word type and the high target bit, a NAND3 that
adds ``rx_accept`` and the low target bit, an inverter, and one mask gate in
front of each flag's own state input.

Configuration order
-------------------

Configuration words travel down the pipeline like hits. A configuration word
writes a memory, or a region register, at the same slot offset at which hits
read it, so every hit sees exactly the configuration written by the words
that arrived before it. Region registers are read and written at stage 1.
Weight memory words are written in the weight fetch slot and query memory
words at the score array's read offset, each from a 256-bit lane staging
register beside its memory. The lane masks are kept in ``config_unit``,
which sees every word in order, dropped ones too, and each lane 7 word
carries a commit bit to its memory.

Clocking and reset
------------------

There is one clock, ``clk``, with no generated clocks and no crossings.
Datapath registers have no reset and are clocked through clock gates (an
``ICGx1`` cell in the ``clock_gate`` wrapper) enabled by the valid of their
stage, with ``scan_en`` on the test enable. Registers with a reset are never
gated. Clock nets are routed on M4 to M7 (placement estimates them with M5's
RC), and the SRAM clock pins hang on the register tree rather than on a
separate macro tree. The targets
are 40 ps of skew and 300 ps of insertion delay at the slow corner.

``rst_n`` is synchronous and active low. It resets the input and output port
registers directly, and everything between them through one registered copy,
one cycle later. A word in the first cycle after reset is therefore accepted
and follows the reset wave, and no output is valid in the cycle after
``rst_n`` was sampled low. The minimum reset is 2 cycles: the first clears the
port registers, the second reaches every inner register through the copy.
Only control state is reset, together with the region registers.

Scan
----

After the floorplan every flip-flop is replaced by ``SDFHx1``. Its only output
is QN, so each chain inverts at every flop, which the scan shift simulation
allows for. Eight chains are stitched by placement after global placement,
with ``scan_in`` and ``scan_out`` on the south edge. The flow's own SDC leaves
``scan_en`` free so that hold repair also covers shift paths, and each
sign-off mode holds it by case analysis.

Timing budgets
--------------

The sign-off corner is SS at 0.63 V and 100 C with 5% on-chip variation on
cells and nets, 10% on the SRAM macros whose Liberty is a typical view only,
and 27 ps of setup uncertainty. Hold is checked at FF too, with 8 ps.

The hit link arrives 400 ps after the clock, counted from the mean clock
arrival at the registers, since its aligner is across the die. That leaves
about 460 ps after uncertainty and the flop's setup for the input buffer and
the route to the port register, which does nothing but capture. The outputs
must be valid 360 ps before the next edge at the adjacent sorter, so the
output registers sit at the east pins and drive them through a buffer.

SRAM read data arrive about 218 ps after the edge (240 ps with the 10%
derate), which leaves too little for logic in the same cycle. Every memory
output is registered before any logic uses it.

Floorplan
---------

The core is a 2:1 rectangle, long east-west, sized for 54% utilization,
where utilization is (standard cells + macros) / core area and the standard
cells are counted from the synthesized netlist with every flip-flop at scan
flop area. The four SRAMs stand against the north edge in data-flow order,
each with its pin edge facing the logic that uses it.

.. list-table:: Floorplan bands (x in um, for a core of about 215 x 107.5 um)
   :header-rows: 1
   :widths: 14 43 43

   * - x
     - North band
     - South band
   * - 0 to 8
     - link receiver and configuration at the west pins
     - link receiver and configuration
   * - 8 to 45
     - ``u_weight_mem`` with halos, pins east
     - embedding unit
   * - 45 to 70
     - embedding and key units
     - key unit
   * - 70 to 107
     - ``u_query_mem`` with halos, pins east
     - key bus and score operand registers
   * - 107 to 138
     - score array and normalizer
     - normalizer, hit meta buffer
   * - 138 to 159
     - ``u_accum_mem0`` with halos, pins east
     - assignment transport
   * - 159 to 184
     - accumulator and cluster stream channel
     - touched flags, cluster stream
   * - 184 to 205
     - ``u_accum_mem1`` with halos, pins west
     - assignment transport
   * - 205 to 215
     - output registers
     - output registers

The accumulator macros are 84 um tall, which leaves a band of about 21 um
under them for the assignment path. Macros get a 2 um halo and are placed on
the manufacturing grid. The memory input pins need about 50 ps of hold each
at every corner, so the hold buffers in front of them are budgeted in the
channels beside the pin edges.

The hit link pins are on the west edge and the assignment and cluster pins on
the east edge, on M4 and M6. Clock, reset and scan pins are on the south edge
on M5.

Power grid
----------

The grid uses M1 and M2 rails, M5 and M6 straps, M7 straps to land the upper
vias, and an M8 and M9 mesh. The block's supply pins are the M9 straps, and
each SRAM gets macro straps to its M4 supply pins. Signals route on M1 to M7.
The static drop must stay within 3% of the supply on each rail at SS
(0.63 V, 100 C), on the workload's power with 4 mW for each SRAM.

Threshold voltage
-----------------

LVT is the base flavour of the logic and the flip-flops. The clock tree's
buffers are SLVT and count in the SLVT share. Timing repair may use SLVT on
critical paths, up to 32% of the cells.

Compact derivative
------------------

Release 2.0 is a second variant of the block beside the base: release 1.2's
function in a smaller outline, with spare cells for fixes by metal only. Its
RTL is the base RTL with ECO 1's patches applied to a copy, resynthesised; no
other RTL changes. It keeps the module name ``kingcup_clu``, every limit of
the base, the pin edges and the pin order. Its settings are in one file of
the flow (``flow/variants/compact.mk``, used as ``make VARIANT=compact``), and
its build folder is ``build/kingcup_clu_compact``.

Outline
~~~~~~~

The outline is derived as the base's was: utilization at placement start is
(standard cells + macros) / core area, with the cells counted from the
synthesised netlist and every flip-flop at scan-flop size, and the core is a
2:1 rectangle, long east-west, on the row (0.27 um) and site (0.054 um) grid.
Here the spare cells are counted too.

.. list-table:: Compact outline
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Base (release 1.1)
     - Compact
   * - Standard cells of the synthesised netlist, flops as ``SDFHx1``
     - 7,406.3 um2
     - 7,402.8 um2
   * - Spare cells (49 clusters, see below)
     - none
     - 72.2 um2
   * - Macros
     - 5,921.2 um2
     - 5,921.2 um2
   * - Planned utilization, spare cells counted
     - 54.4%
     - 65.0% (64.6% without them)
   * - Core
     - 221.40 x 110.70 um
     - 203.04 x 101.52 um
   * - Die (2.16 um margin)
     - 225.72 x 115.02 um, 25,962.4 um2
     - 207.36 x 105.84 um, 21,947.0 um2 (15.5% less)

The outline's height has a floor. The accumulator banks are 84 um tall and
stand against the north edge, so the band under them is the core height less
84 um and their 2 um halo (the gap that puts their pins on the M4 tracks is
0.02 um here): 15.5 um, against 24.7 um in the base.

The band carries the paths that pass the banks on the east-west axis. The
assignment word (64 bits and the valid) passes both banks on its way to the
east pins; the cluster word (72 bits and the valid) leaves the stream in the
channel and passes ``u_accum_mem1``; the accumulate request from the hit
meta buffer (valid, slot, under-threshold flag, energy, x, y, region, bank:
39 bits) passes ``u_accum_mem0`` into the channel. The most that pass one bank
is therefore 65 + 73 = 138 nets, at ``u_accum_mem1``. On M4 alone, whose
tracks are 0.048 um apart and of which the global router is given 80%, they
need 138 x 0.048 / 0.8 = 8.3 um of band height. The registers and repeaters
on those paths sit under the M4 wires, on M1 and M2, and M6 crosses the banks
themselves (the macros block M1 to M4 only), so 8.3 um is the band that the
through paths need, taken up to 9 um. Cells that the placer puts in the band
bring their own local nets on top, in proportion to the band's area. The smallest 2:1 outline that leaves 9 um would
be smaller than the 65% outline, so the 65% outline stands; it leaves 15.5 um,
and the floorplan check holds the variant to a band of 9 to 26 um and a
utilization at placement start of 60 to 70% (the base keeps 16 to 26 um and
50 to 60%). In run r19 154 nets crossed under ``u_accum_mem0`` on M2 and M4,
most of them local nets of the normalizer cells placed in the band, and 79
nets crossed over it on M6.

Macro placement
~~~~~~~~~~~~~~~

The four SRAMs stand against the north edge in the base's data-flow order and
orientations, each at the base's fraction of the core width. The macros keep
their size, so the 18.4 um of lost width comes out of the logic columns:
the key, score and channel columns between the macros lose 20%, 18% and 15%,
the east column 26% and the west one 8%.

.. list-table:: Compact floorplan columns (x in um from the core's west edge)
   :header-rows: 1
   :widths: 16 42 42

   * - x
     - North
     - South
   * - 0 to 7.6
     - link receiver and configuration at the west pins
     - link receiver and configuration
   * - 7.6 to 44.9
     - ``u_weight_mem`` (pins east), 46.8 um tall, 48.8 um with its halo
     - embedding unit, in a band 52.7 um tall under the memory
   * - 44.9 to 66.7
     - embedding and key units
     - key unit
   * - 66.7 to 104.0
     - ``u_query_mem`` (pins east) with halos
     - key bus, score operand registers and the first score products
   * - 104.0 to 131.5
     - score array and normalizer, the whole core height
     - score array and normalizer
   * - 131.5 to 152.3
     - ``u_accum_mem0`` (pins east) with halos, 84 um tall
     - band of 15.5 um: assignment transport, accumulate request
   * - 152.3 to 175.4
     - accumulator and cluster stream channel, 23.1 um between halos
       (27.1 um in the base)
     - touched flags, cluster stream
   * - 175.4 to 196.1
     - ``u_accum_mem1`` (pins west) with halos
     - band of 15.5 um: assignment and cluster transport
   * - 196.1 to 203.0
     - output registers at the east pins
     - output registers

The score array and normalizer, the largest units, take the full-height
column between the query memory and the first bank (27.5 um wide, against
33.4 um) and spread south-west into the band under the query memory, which
loses the 9.2 um of core height (52.7 um tall, against 61.9 um). The accumulator logic sits in
the channel between the banks, whose pin edges both face it: the 128-bit
write data, the addresses and the enables run from the channel straight into
each bank's pins and each bank's 128-bit read data comes straight back, and
only the 39-bit accumulate request has to pass a bank,
through the band under ``u_accum_mem0`` or over it on M6.

Pins, power grid and clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The data pins keep release 1.1's edges, layers and order: each is placed at
its position in release 1.1's pin table (``flow/variants/pins_release_1_1.txt``,
written from run r19's routed database by ``flow/pin_table.tcl``), taken as a
fraction of the core height and scaled to the shorter edge. The hit link is on
the west edge and the assignment and cluster ports on the east edge, on M4
and M6; clock, reset and scan are on the south edge on M5, placed from the
core width as in the base. The floorplan check compares the order on each
edge with the table.

The power grid is the base's, with the same layers, widths and pitches; a
smaller core only has fewer straps. The clock tree is built by the base's
script and settings, with the SRAM clock pins on the register tree and the
weight and query memories (``u_weight_mem``, ``u_query_mem``) clocked 90 ps
early. Its sinks are the base's flops, the
clock gates and the 49 spare flops. The targets stay 300 ps of insertion and
40 ps of skew at SS. With the same cells in 15% less area, the tree's wires
are shorter, and hold repair at FF is budgeted as in the base, with the
memory input pins' 50 ps of hold in the channels beside their pin edges.

Spare cells
~~~~~~~~~~~

Spare clusters let a later fix be made on the metal layers only: a fix
rewires spare inputs away from their tie net to the signals it needs, and
their outputs to the loads, without moving or adding a cell. A cluster is one
row segment 5.45 um long with 14 cells:

- one ``TIELOx1``, whose net ties every gate input and the flop's D;
- two ``INVx1``, two ``BUFx2``, a ``NAND2x1``, two ``NOR2x1``, an ``AND2x2``,
  an ``OR2x2``, a ``NAND3x1``, an ``AOI21x1`` and an ``OAI21x1``: the kinds
  that ECO 1 needed (NOR2, AND2, NAND3, INV, OR2) with buffers, AOI and OAI,
  outputs open;
- one ``SDFHx1``, an ordinary scan flop: clocked from the ungated clock net,
  so that the tree builder hangs it on an ungated leaf, scan enable on
  ``scan_en``, D alone tied, and stitched into a chain by the scan stage like
  every other flop.

The cells are named ``spare_<cluster>_<kind>``, inserted after the scan swap
and before global placement (``flow/spares.tcl``), placed FIRM on the row and
site grid clear of taps and halos. The gates, the tie cells and the tie nets
are marked do-not-touch so that no repair sizes, buffers or removes them.
The flop is not marked, since the tree builder stops on a do-not-touch sink.
It counts in the chain balance, the tree's sinks and skew, and the hold
budget, and the floorplan check fails if a repair has resized it.

A metal-only fix uses the spares in place. Its script clears the
do-not-touch mark of the spares that it uses, moves their inputs from the tie
net to the signals of the fix, connects their outputs to the loads, and
routes only the changed nets, as ECO 1's script did with new cells. There is
no tie-high cell, so a constant 1 comes from a spare inverter whose input
stays on the tie net. A spare flop runs on the ungated clock, so a fix that
replaces a gated register builds the enable as a feedback mux from spare
gates. Each tie cell drives 24 pins, inside its own 5.45 um segment.

The count follows from the reach. Every cell of the hit pipeline should have
a cluster within 20 um (x plus y), so the clusters are planned at 17 um,
which leaves 3 um for the segment's position in its row. A lattice of that
reach covers the free core (outside the macro halos) with the fewest points;
points that fall in a halo move to the nearest free point, points are added
where free core beside the macros is still beyond the reach, and then every
point that the others can spare is dropped. That gives 49 clusters, 686 cells
and 72.2 um2, 0.35% of the core; the free core is within 16.0 um of a cluster.
The floorplan check counts the clusters, checks that each holds the planned
kinds, fixed, tied and open, and that no placed cell is beyond 20 um of one.
On a database changed by a metal-only fix it takes the list of spares that
the fix used (``SPARE_USED``), lets those carry signals, holds every other
spare to the same rules, and counts the reach of each kind that a cluster no
longer holds free from the clusters that still do.

Verification
------------

The Python model in ``model/`` works at the word level and defines every
field. It generates the two 64-entry tables and writes the stimulus and the
expected words for every bench run into ``tests/cases/``. The self-checking
testbench in ``tb/`` reads them, compares every output in every cycle, and
measures the latency and the hit interval itself. The testbench drives and
reads only the ports, as the sign-off rules require, so the memory enable rule
under "Accumulation and streaming" is checked outside it (Kingcup-CLU design
review, finding 18).

The monitor in ``tb/memory_enable_monitor.sv`` is compiled beside the
testbench as a second top level and watches the enable and write pins of both
accumulator memories in every bench run. It follows the accepted hits, event
ends and resets on the input ports, and it matches each stream read with the
cluster word that leaves five cycles later. The first access that the rule
does not allow stops the run with a ``MEMORY ENABLE FAIL`` line, and a run
that ends early or sees no access cannot pass. ``make memory-enable`` builds
it with the RTL, the memory models and the testbench under Verilator and runs
every bench run, and ``MEMORY_ENABLE_RTL`` points it at another RTL folder,
such as a mutant copy.

.. list-table:: Bench runs
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Content
   * - ``workload``
     - full configuration, then full events of 126 hits at one hit every 4
       cycles; prints the latency and interval figures and gives the
       activity for power
   * - ``config_order``
     - configuration words between hits of the same region, lanes out of
       order and repeated, incomplete lane masks, target 3
   * - ``spacing``
     - drops of every word type and the link-error flag
   * - ``short_events``
     - empty, one-hit and short events, all-under-threshold events, the
       threshold boundary
   * - ``back_to_back``
     - a full event followed at once by a one-hit and an empty event, and
       ends a few cycles apart (cut streams)
   * - ``shift_swap``
     - output shifts rewritten just after an event end
   * - ``reset_mid``
     - reset in mid-traffic, a word in the first cycle after reset, hits
       before and after the region registers are reloaded, resets inside
       and exactly at the end of the 24 cycles after a lane 7 word, and
       hits in all 16 regions after a reset that must clear every region
       register
   * - ``reset_random``
     - resets of minimum length at random points of random traffic
   * - ``saturation``
     - every rounding and saturation bound, ties and extreme sums, the
       embedding rounding at every shift from 1 to 15 (ties, ties plus and
       minus one, ties plus each lower bit), clipped table weights in every
       slot
   * - ``random``
     - long random mixed traffic
   * - ``frame_ends``
     - a full event of 126 clusters and a one-hit event that keep to the
       frame rule (no cluster lost), then the same pair with the one hit
       marked type 1 (the stream is cut)

From release 1.2 the ECO's bench runs the patched RTL with the patched
testbench and model. Its design file lists the same runs, with three of them
(``random``, ``reset_random`` and ``shift_swap``) taken from
``tests/cases/eco1/``, because their filler words with target 3 now clear the
flag, and one more run:

.. list-table:: ECO 1 bench run
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Content
   * - ``eco1/link_clear``
     - clear words in mid-traffic with hits in flight, a hit in the first
       cycle after the clear word (c + 4), drops 1 to 4 cycles before and
       1 to 3 after a clear word, a clear word while a stream is sent and
       while one is cut, closing words in c, c + 1 and c + 2, a dropped
       target-3 word, and clear words right after a reset

From release 2.1 ECO 2's bench runs the RTL and model with ECO 1's and then
ECO 2's patches. Every case of ECO 1's design file was run through the new
model, and only ``saturation`` changes: 23 of its clusters are reached only by
its 49 hits with energy zero, so its stream loses those 23 words, and the new
copy is ``tests/cases/eco2/saturation``. The bench takes twelve runs at most,
so the new run replays ``short_events`` word for word first and takes its
place in the design file. ECO 2's memory enable monitor marks no access as due
for a hit with energy zero.

.. list-table:: ECO 2 bench runs
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Content
   * - ``eco2/zero_energy``
     - the ``short_events`` scenario, then zero energies mixed with others at
       the full rate, one cluster hit with energy zero before and after a
       nonzero hit over stale sums of an earlier event, events whose only
       hits have energy zero (ended by a type 1 hit with energy zero, and
       under threshold), an early end whose cut the rule decides (the
       interface's example), a reset with zero hits in flight, and the 16
       single-bit energies, each shown to change the stream
   * - ``eco2/saturation``
     - ``saturation`` under the rule
