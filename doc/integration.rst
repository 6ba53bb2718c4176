Kingcup-CLU integration notes
=============================

``kingcup_clu`` is one flat ASAP7 hard macro, and the chip carries 24
instances of it, one per detector sector. Each instance takes the hit words of
its sector from the aligner on its west edge and sends assignment and cluster
words to the sorter beside it from its east edge. Clock, reset and scan pins
are on the south edge. The block has one clock, ``clk``, at 891 ps in
functional mode and 10 ns in scan shift, and a synchronous active-low reset.
Its port behaviour is given in *Kingcup-CLU interface* and its construction in
*Kingcup-CLU specification*.

The figures in these notes come from run r18 (commit ae69e88), the signed-off
run: one ``make signoff`` in a fresh clone, in one process, with SIGNOFF PASS
and every own check passing. Every table names its run. The hand-off views
are those that run wrote and read back.

Release 1.2 adds the link-error clear (*Kingcup-CLU interface*, "Link-error
flag") as an ECO on the signed-off database of release 1.1. The ECO adds six
gates and moves no cell, and the pins, the outline, the clock tree and the
placement are those of release 1.1. Every figure of these notes that comes
from run r18 therefore holds for release 1.2 as well, with the exceptions
that this section gives. Run r19 rebuilt the release 1.1 database with the
same figures as r18 and made and signed off the ECO on it.

.. list-table:: What changes for the chip with release 1.2 (run r19)
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Release 1.2
   * - function
     - a configuration word with target 3 clears the link-error flag
   * - views
     - written by ``make eco1-views`` into ``build/eco1/views/`` from the ECO
       database, with the same files as release 1.1 and read back with no
       failure at SS, TT and FF
   * - timing
     - setup +9.7 ps at SS and hold +6.6 ps at FF (sign-off), against
       +9.6 ps and +6.6 ps for release 1.1
   * - cells
     - 58,952 placed cells, six more than release 1.1
   * - clock
     - insertion 283.9 ps and skew 39.4 ps at SS, as in release 1.1

Release 2.0: the compact derivative
-----------------------------------

Release 2.0 is a second macro beside release 1.2, not a replacement for it:
the same function (release 1.2's, with the link-error clear) in an outline
15.5% smaller, with spare cells for fixes by metal only. Its hand-off views
carry the name ``kingcup_clu_compact``, so that one chip library can hold both
macros. Inside, the design keeps the module name ``kingcup_clu``. The figures
of this section come from run r22, the derivative's signed-off run. The rest
of these notes describes release 1.1 and 1.2, and holds for the derivative
where this section gives no other figure.

.. list-table:: What changes for the chip with the compact derivative (run r22)
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Release 1.2
     - Release 2.0
   * - macro name in LEF, Liberty, netlist, GDS, SPEF and SDC
     - ``kingcup_clu``
     - ``kingcup_clu_compact``
   * - outline (LEF ``SIZE``), core
     - 225.72 x 115.02 um, 221.40 x 110.70 um
     - 207.36 x 105.84 um, 203.04 x 101.52 um
   * - west pins (M6), y span
     - 67, 79.8 to 113.6 um
     - 67, 73.4 to 104.4 um
   * - east pins on M4 and M6, y spans
     - 43 and 95, 65.7 to 114.3 and 3.0 to 113.6 um
     - 43 and 95, 60.4 to 104.9 and 3.0 to 104.4 um
   * - closest pins on one layer
     - 0.528 um (M4), 0.512 um (M6)
     - 0.432 um (M4), 0.448 um (M6)
   * - south pins (M5)
     - ``clk`` at x 112.86 um, span 15.0 to 210.7 um
     - ``clk`` at x 103.69 um, span 13.8 to 193.5 um
   * - mean register clock arrival R at SS, TT, FF
     - 262.1, 202.0, 170.5 ps
     - 264.4, 203.6, 171.7 ps
   * - registers behind ``clk``
     - 7,374
     - 7,421 (49 of them spare flops)
   * - setup at SS, hold at FF (sign-off)
     - +9.7 ps, +6.6 ps
     - +8.8 ps, +7.7 ps
   * - power on the workload at SS, static drop on VDD and VSS (run r28)
     - 46.9 mW, 1.40% and 1.31%
     - 46.9 mW, 1.19% and 1.24%

Every pin keeps its edge, its layer and its place in the order along the
edge. The data pins stand at release 1.1's positions as fractions of the core
height, scaled to the shorter edge and moved to the nearest free track of
their layer, so a bus that the chip routes to release 1.2 in a given order
arrives at the derivative in the same order, over a shorter span. The south
pins are placed from the core width as in release 1.2. The chip router must
reach pins at 0.43 um on M4 and 0.45 um on M6. The port budgets, the SDC of
both modes, the scan chains' port pairs and the supply pins (M9 straps at the
same pitch) are as in release 1.2. The worst port register stands 16.9 ps
from R at SS.

The two macros are told apart by name and by size. The Liberty models of
each corner are ``kingcup_clu_compact_SS.lib`` (library
``kingcup_clu_compact_SS``, cell ``kingcup_clu_compact``) and so on, the LEF
macro is ``kingcup_clu_compact``, the netlist's top module and the GDS top
cell carry the same name, and the SPEF's ``*DESIGN`` and the SDC's
``current_design`` name it too. ``make VARIANT=compact views`` writes the
views under the design's own name first and then renames them by script
(``flow/views_rename.py``), which reads every renamed file back and removes
the first set only when all have passed. ``make VARIANT=compact views-check``
then reads them as an integrator would. In run r22 both found no failure at
any corner. The standard cells inside the two GDS files have the same names
and the same layout, so a chip GDS can merge both.

Spare cells
~~~~~~~~~~~

The derivative carries 49 spare clusters spread over the core, so that every
placed cell has one within 20 um (x plus y, 18.5 um at most in run r22).
Each cluster is a row segment of 14 cells named ``spare_<cluster>_<kind>``:
a ``TIELOx1`` on the net ``spare_<cluster>_tie_lo``, two ``INVx1``, two
``BUFx2``, a ``NAND2x1``, two ``NOR2x1``, an ``AND2x2``, an ``OR2x2``, a
``NAND3x1``, an ``AOI21x1``, an ``OAI21x1`` and an ``SDFHx1``. The gate inputs
and the flop's D are on the tie net, and the gate outputs are open. The
positions are listed in the spare stage's report (``spares.rpt`` of the
build), and the routed database has them as placed, FIRM.

A fix by metal only, at the block or from the chip, leaves every cell where it
is. The fix clears the do-not-touch mark of the spares that it uses, moves
their inputs from the tie net to its signals, connects their outputs, and
routes only the changed nets. A constant 1 comes from a spare inverter whose
input stays on the tie net. The spare flops are ordinary scan flops on the
ungated clock: each is a sink of the tree, part of a scan chain, and counted
in the skew and hold figures above, so a fix that uses one changes neither
the tree nor a chain. A fix that replaces a gated register must build its
enable from spare gates. After a fix the block's views must be written and
read back again, since the netlist, the timing models and the SPEF change.

Release 2.1: zero-energy hits (ECO 2)
-------------------------------------

Release 2.1 replaces release 2.0 with one change of function: a hit whose
energy field is zero adds nothing and touches no cluster, so an event no
longer streams a cluster word with zero sums for a masked cell, and such a
word no longer takes a stream slot or counts towards a cut
(*Kingcup-CLU interface*, "Accumulation" and "Cluster stream"). The hit's
assignment word, its hit index and an event end that it carries are as
before, and an event whose only hits had energy zero sends the empty word.
Releases 1.1, 1.2 and 2.0 keep the old rule, and release 1.2 does not get
the change, since it has no spare cells. The figures of this section come
from run r24, the ECO's signed-off trial on run r23's database of the
derivative.

The change was made by metal only on the signed-off database of release
2.0. No cell was added, removed, moved or resized: 14 spare gates of clusters
33, 40 and 37, beside the accumulator's stage-25 registers at x = 155 to
175 um and y = 87 to 104 um, now form a zero detector on ``energy_25`` and
gate ``valid_26``. The used spares are listed in the ECO's report
``eco2_spares_used.txt`` and named ``spare_<cluster>_<kind>`` as before. Their
do-not-touch marks are set again, and the other 672 spare cells are as they
were, so a later fix can use them the same way. Note that the nearest
clusters no longer hold a free NAND2, NAND3, AND2, OAI21, AOI21 or NOR2 next
to the accumulator: a later fix there reaches up to 34 um for those kinds.

.. list-table:: What changes for the chip from release 2.0 to 2.1 (run r24)
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Release 2.0
     - Release 2.1
   * - function
     - a hit with energy zero that is not under threshold touches its cluster
     - it touches no cluster
   * - LEF (outline, pins, blockages)
     - ``kingcup_clu_compact.lef``
     - the same file, byte for byte
   * - netlist, Liberty, SPEF, GDS
     - release 2.0's
     - new files: 14 spares rewired, and the timing arcs and parasitics that follow
   * - masks of the macro
     - release 2.0's
     - M1 to M6 and V1 to V5 differ; V6 to M9 are release 2.0's
   * - setup at SS, hold at FF (sign-off)
     - +8.8 ps, +7.7 ps
     - +8.8 ps, +7.0 ps
   * - mean register clock arrival R at SS, TT, FF
     - 264.4, 203.6, 171.7 ps
     - 264.5, 203.6, 171.7 ps
   * - clock insertion and skew at SS
     - 287.2 ps, 39.8 ps
     - 287.2 ps, 39.8 ps
   * - power on the workload at SS, static drop on VDD and VSS (run r28)
     - 46.9 mW, 1.19% and 1.24%
     - 46.9 mW, 1.19% and 1.24%

.. figure:: images/eco2_change.png
   :width: 60%

   ECO 2's wiring in run r25 (``make VARIANT=compact eco2-picture``): the
   wires and vias that differ from release 2.0, by layer (M2 blue, M3 green,
   M4 red, M5 yellow, M6 violet), over the kept wiring in grey, between the
   accumulator banks from x = 148 to 182 um and y = 66 to 108 um. The
   ``energy_25`` registers stand in the column on the left, cluster 33 at
   its middle, cluster 40 on the right and cluster 37 at the top.

The figures of the table come from run r24, and run r25 repeated them.
The hold at FF falls on the path from ``u_accumulator.cluster_27[3]_reg``
to the address of ``u_accum_mem0``, which the change did not route again: a
new net of the detector runs beside the SRAM's clock pin, and the clock
buffer in front of it (``clkbuf_sram_0``) is timed 0.63 ps slower, since
its load's model crossed a threshold of the delay calculator (run record
r26). ECO 2's own timing stage gives the same figures as the sign-off on
both databases, in both modes at SS and FF (run r26).
An integrator who has placed release 2.0 changes nothing in the floorplan,
the pin routing, the power connection or the chip clock tree, and takes the
new netlist, Liberty models, SPEF and GDS. The port budgets in the SDC of
both modes are unchanged; their reference register follows the mean clock
arrival, which moved by 0.1 ps at SS because one clock leaf net was routed
again beside the change. ``make VARIANT=compact eco2-views`` writes the views
into ``build/eco2/views/`` under the name ``kingcup_clu_compact``, and reads
them back at SS, TT and FF. In run r24 neither found a failure.

Outline and pins
----------------

The outline is a 2:1 rectangle, long east-west. The block's cells and SRAMs
stay inside the core, 2.16 um in from every edge, and the four SRAMs stand
against the north edge.

.. list-table:: Outline, from the abstract LEF and the sign-off (run r18)
   :header-rows: 1

   * -
     - Width (um)
     - Height (um)
   * - outline (LEF ``SIZE``)
     - 225.72
     - 115.02
   * - core
     - 221.40
     - 110.70

The area in the Liberty models (14,333 um2 in run r18) is the cell and SRAM
area, not the outline, so a chip floorplan must take the size from the LEF.

Every signal pin lies on the outline, on the block's routing track of its
layer. The north edge has no pins.

.. list-table:: Signal pins by edge and layer, from the abstract LEF (run r18)
   :header-rows: 1
   :widths: 10 8 52 8 22

   * - Edge
     - Layer
     - Pins
     - Count
     - Span (um from the south-west corner)
   * - west
     - M6
     - ``hit_valid``, ``hit_type[1:0]``, ``hit_data[63:0]``
     - 67
     - y 79.8 to 113.6
   * - east
     - M4
     - 29 bits of ``asg_data``, ``clu_valid``, ``clu_data[7:0]``,
       ``clu_data[71:67]``
     - 43
     - y 65.7 to 114.3
   * - east
     - M6
     - ``asg_valid``, 35 bits of ``asg_data``, ``clu_data[66:8]``
     - 95
     - y 3.0 to 113.6
   * - south
     - M5
     - ``clk`` (x 112.86), ``rst_n`` (x 114.88), ``scan_en`` (x 110.84),
       ``scan_in[7:0]``, ``scan_out[7:0]``
     - 19
     - x 15.0 to 210.7
   * - north
     -
     - none
     - 0
     -

That makes 224 signal pins. The ``asg_data`` bits are split between M4 and M6
as pin placement found room, and the LEF gives the layer of each bit. The M6
pins are 0.069 x 0.032 um at a pitch of at least 0.512 um, the M4 pins
0.084 x 0.024 um at 0.528 um or more, and the M5 pins 0.024 x 0.240 um. Each
``scan_in[i]`` and ``scan_out[i]`` pair is 2 um apart, in the middle of the
eighth of the width where its chain runs. The supply pins are M9 straps and
are given under "Power".

Placing the instances
---------------------

Orientation
~~~~~~~~~~~

The link from the aligner must stay on the west edge, so only R0 and MX may
be used. MX mirrors north and south, which keeps the west and east pins on
their edges and moves the clock, reset and scan pins to the north edge.

.. list-table:: Orientations (pin spans from the run r18 LEF)
   :header-rows: 1

   * - Orientation
     - Link pins
     - Clock, reset and scan pins
     - Use
   * - R0
     - west, y 79.8 to 113.6 um
     - south
     - allowed
   * - MX
     - west, y 1.4 to 35.2 um
     - north
     - allowed
   * - MY
     - east
     - south
     - not allowed
   * - R180
     - east
     - north
     - not allowed

An R0 instance placed directly above an MX instance faces it with its clock,
reset and scan edge, so the two can share one channel for ``clk``, ``rst_n``
and the scan pins. MX keeps the x positions of the M9 supply straps, so R0 and
MX instances in one column can share the chip's strap columns.

Note that MX costs pin alignment. The pins were placed on the kit's default
routing tracks. An R0 instance keeps every pin on the chip's tracks when its
origin is on a multiple of 0.048 um in x and 0.192 um in y. After an MX flip
the M6 pins need an origin y of 0.020 um plus a multiple of 0.064 um, and the
M4 pins need 0.012 um plus a multiple of 0.048 um, and no origin meets both.
In that case we would keep the 162 M6 pins on track, which leaves the 43
east M4 pins at least 0.008 um off their tracks. This is worked out from the LEF and
the kit's track definitions, and no chip-level route has tried either
orientation yet.

Blockages, halo and spacing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block routes its signals on M1 to M7 only. The sign-off finds no signal
net above M7 and no signal wire on M8 or M9, which carry nothing but the
block's own supply mesh. The abstract LEF obstructs M1 to M9 over the whole
outline up to y = 114.269 um (the top 0.75 um is left open), so the chip
router keeps its signals off the block on every layer without any blockage of
its own. The chip grid connects to the block only at its M9 supply pins.

The block needs no halo for its own sake, because its rows end in tap cells
2.16 um inside the outline. The chip needs a placement halo along every edge
with pins, so that its router can reach pins at a 0.5 um pitch. Its width has
not been measured. The block keeps 2 um around each of its own SRAMs, but
whether 2 um is enough for 67 M6 pins at the chip level has not been checked.

The spacing between instances is not set by the block and has not been
measured. The channel beside an instance must carry its 67 link signals from
the aligner across the die (400 ps of budget, see "Port timing"), its 138
outputs to the sorter, and its clock, reset and scan wiring.

Clock
-----

The block's tree runs from ``clk`` to 7,374 registers and to the clock pins of
the four SRAMs, with no generated clocks. The mean clock arrival at the
registers, R below, is the latency that each instance adds to the chip's
clock tree, and every port budget of the block counts from it.

.. list-table:: Clock at the block's registers, sign-off parasitics (run r18)
   :header-rows: 1

   * - Corner
     - SS
     - TT
     - FF
   * - conditions
     - 0.63 V, 100 C
     - 0.70 V, 25 C
     - 0.77 V, 0 C
   * - ``clk`` pin capacitance (fF)
     - 11.6
     - 12.0
     - 12.6
   * - earliest register (ps)
     - 244.4
     - 191.7
     - 160.6
   * - mean register, R (ps)
     - 262.1
     - 202.0
     - 170.5
   * - latest register (ps)
     - 283.9
     - 220.6
     - 188.2
   * - spread, latest minus earliest (ps)
     - 39.4
     - 28.9
     - 27.6
   * - Liberty clock tree path, min and max (ps)
     - 173.8, 293.2
     - 134.4, 227.4
     - 113.6, 193.8
   * - worst port register from R (ps)
     - 17.7
     - 10.3
     - 9.3

The chip tree should deliver the edge at each instance's ``clk`` pin R
earlier than at the chip registers that talk to the instance (the aligner and
the sorter), so that the block's registers see the edge together with them.
Balance on R and not on the Liberty clock tree paths, which only bound the
earliest and latest path into the block and lie either side of R. R was
measured midway between the early and late arrival at each register, with the
sign-off derates and with the ``BUFx4_ASAP7_75t_L`` that the block SDC puts
on every input, ``clk`` included. The chip's own driver replaces that buffer.
The SRAM clock pins load the tree with the pin capacitance of the typical
SRAM model at every corner, so in that part the SS and FF arrivals are
estimates.

The sign-off command requires every port register to lie within 44.55 ps
(5% of the period) of R. In run r18 all 219 port registers meet it at every
corner, the worst at 17.7 ps from R at SS. The Liberty arcs below contain these
offsets.

The project's own clock report reads the sign-off parasitics too and agrees
with the table. At SS its insertion of 283.9 ps is inside its 300 ps limit,
and its spread of 39.4 ps is inside its 40 ps limit, with little to spare.
The chip should use the sign-off parasitics as well.

Port timing
-----------

The budgets of the block SDC count from R, not from the ``clk`` pin. An input
budget of 400 ps lets the data arrive up to 400 ps after the edge reaches the
block's registers, which is R + 400 ps after the edge at the pin. With the
chip tree balanced on R as above, the budgets read directly against the
chip's clock. Setup uncertainty is 27 ps and hold uncertainty 8 ps in both
modes, with 5% on-chip variation.

.. list-table:: Port budgets of the block SDC, counted from R (ps)
   :header-rows: 1

   * - Ports
     - Functional mode, 891 ps
     - Shift mode, 10 ns
   * - ``hit_valid``, ``hit_type``, ``hit_data``
     - input, max 400, min 0
     - input, max 4000, min 0
   * - ``rst_n``
     - input, max 400, min 0
     - input, max 4000, min 0
   * - ``scan_in``
     - input, max 200, min 0
     - input, max 4000, min 0
   * - ``scan_en``
     - held low
     - held high
   * - ``asg_valid``, ``asg_data``, ``clu_valid``, ``clu_data``
     - output, max 360, min 0, into 4 fF
     - output, max 4000, min 0, into 4 fF
   * - ``scan_out``
     - output, max 360, min 0, into 4 fF
     - output, max 4000, min 0, into 4 fF

Every input is driven by a ``BUFx4_ASAP7_75t_L`` in the SDC. An output budget
of 360 ps means the word must be valid 360 ps before the next edge at the
sorter, so no later than 504 ps after R.

The Liberty models time each port against the ``clk`` pin. The read-back of
the views (see "Hand-off views") adds R back and compares each arc with the
budgets above. It finds the worst bit of each group inside its budget at
every corner. The least slack is 37.4 ps (``rst_n`` hold at FF); ``rst_n``
setup at SS keeps 77.7 ps without the derates, and the sign-off, which
applies them, meets it.

.. list-table:: Worst Liberty arc of each port group, and its slack against the budget (ps, run r18)
   :header-rows: 1

   * - Check
     - SS
     - TT
     - FF
   * - ``hit_*`` setup
     - -54.5, slack 256.4
     - -55.5, slack 317.5
     - -54.1, slack 347.6
   * - ``hit_*`` hold
     - 163.1, slack 91.0
     - 132.9, slack 61.1
     - 121.7, slack 40.8
   * - ``rst_n`` setup
     - 124.2, slack 77.7
     - 71.8, slack 190.2
     - 42.1, slack 251.4
   * - ``rst_n`` hold
     - 174.1, slack 80.0
     - 138.5, slack 55.5
     - 125.1, slack 37.4
   * - ``scan_in`` setup
     - -111.0, slack 512.9
     - -94.7, slack 556.7
     - -87.1, slack 580.6
   * - ``scan_in`` hold
     - 169.9, slack 84.2
     - 139.4, slack 54.6
     - 122.3, slack 40.2
   * - ``asg_*``, ``clu_*`` clock to output at 4 fF
     - 446.8, slack 319.3
     - 332.0, slack 374.0
     - 269.8, slack 404.7
   * - ``scan_out`` clock to output at 4 fF
     - 490.9, slack 275.2
     - 362.5, slack 343.5
     - 294.9, slack 379.6

No port path passes through an SRAM (the netlist trace finds only ``clk``
reaching one), so none of these figures rests on the typical-only SRAM model.
The arcs were written without the sign-off derates and with ideal input
drivers, and their input arcs are scalar, so the chip's input slew is not
modelled. The models have no early clock-to-output arc. Hold at the sorter
must therefore be checked on the netlist and SPEF. The block's own sign-off
checks every output against a minimum output delay of 0 ps from R at all
three corners, and meets it.
``asg_data[63:62]`` are tied low and have no arcs, and ``scan_en`` is held
constant in both modes, so it has none either.

Reset and configuration
-----------------------

``rst_n`` is synchronous and active low, and must be held low for at least
2 cycles. The first low cycle clears the port registers, and the second
reaches the inner registers through one registered copy of the reset. It is
timed like a data input (400 ps from R), so the chip's reset net to the 24
instances must meet that budget at every instance. In run r18 the block's own
paths from ``rst_n`` meet it at every corner with the derates applied.

Reset clears the control state and the 16 region registers but keeps both
memories, whose contents are undefined after power-up. The run control must
therefore follow this order:

.. list-table:: Bring-up order
   :header-rows: 1
   :widths: 6 44 50

   * - Step
     - Action
     - Rule
   * - 1
     - start ``clk`` with ``scan_en`` low
     - ``scan_en`` must stay low in functional mode
   * - 2
     - hold ``rst_n`` low for 2 cycles or more
     - link words are ignored while ``rst_n`` is low
   * - 3
     - load the weight and query memories
     - 64 words per memory, each written by 8 lane words, and lane 7 last
   * - 4
     - load the 16 region registers
     - all fields are zero after every reset
   * - 5
     - send hits
     - a hit uses the configuration of the words accepted before it

A full load is 2 x 64 x 8 + 16 = 1,040 configuration words. At one word every
4 cycles that takes at least 4,160 cycles, about 3.7 us at 891 ps. Steps 3 and
4 may be mixed, and configuration words may also be mixed with hits at the
normal spacing.

After a later reset only the region registers need reloading (16 words, at
least 64 cycles). The memories survive the reset, provided that the run
control leaves 24 cycles between the last lane 7 word and the reset, since a
lane 7 word writes its memory word within 20 cycles after it arrives. A word in
the first cycle with ``rst_n`` high is accepted, so hits that depend on the
region registers must wait until they are reloaded. The details are in
*Kingcup-CLU interface*, "Reset" and "Configuration".

Scan
----

Every flip-flop is a scan flop of the ``SDFH`` family (``SDFHx1`` at the
scan swap, some resized later by timing repair), and the chains run from
``scan_in[i]`` to ``scan_out[i]``. Chain i runs in the i-th vertical strip of the block, so
it starts and ends beside its own pins. The chains shift with ``scan_en`` high
at a 10 ns clock on ``clk``. With ``scan_en`` high every clock gate is open.

These flops have only a QN output, so every flop inverts. A chain of even
length passes a bit from ``scan_in`` to ``scan_out`` unchanged, and a chain
of odd length inverts it. The pattern tool must also take the inversion at
each flop into account when it maps chain positions to register values.

.. list-table:: Scan chains of the final netlist (run r18)
   :header-rows: 1

   * - Chains
     - Flops each
     - ``scan_in`` to ``scan_out``
   * - 0 to 5
     - 894
     - not inverted
   * - 6, 7
     - 893
     - inverted

That is 7,150 chain positions, and 192 chains for the 24 instances unless
the chip joins them. The block has 7,374 scan flops in all (run r18). The
other 224 are copies of chain registers made to share out their loads, which
hold no chain position of their own, and the scan shift check counts each
with its register. In run r18 it flushed 958 bits through every chain with
none wrong. Shift mode meets setup with 5,535 ps of slack at SS (run r18).
Hold in shift mode is the functional hold, which keeps 6.6 ps at FF.

``scan_en`` is not timed by either sign-off mode, since each holds it
constant. It may change only within 1 ns of a falling edge of the shift clock
at the block's ``clk`` pin, which is 4.0 to 6.0 ns after a rising edge. A
change just after a rising edge would reach the flops near the pin before
their clock edge, and they would capture the wrong input. The project's own
scan enable check times this window on the routed block at SS and FF. In run
r18 it met all 7,701 endpoints, with a worst setup slack of 3,029.8 ps and a
worst hold slack of 3,835.4 ps at SS. See *Kingcup-CLU interface*, "Scan".

In functional mode ``scan_out`` carries no information. It is driven by the
last flop of its chain, which has a reset, so it is never unknown after
reset.

Power
-----

The supply pins are the block's M9 straps, VDD and VSS. They run north-south
from y = 2.151 um to y = 112.869 um, 1.6 um wide, with a VSS strap 2.8 um to
the west of each VDD strap and one more VSS strap at the east end.

.. list-table:: Supply pins, from the abstract LEF (run r18)
   :header-rows: 1

   * - Net
     - Straps
     - Left edges of the straps (um)
   * - VDD
     - 10
     - 7.16 + 21.6 k, k = 0 to 9
   * - VSS
     - 11
     - 4.36 + 21.6 k, k = 0 to 10

.. list-table:: Block supply grid (um)
   :header-rows: 1

   * - Layer
     - Width
     - Spacing
     - Pitch
     - Offset
     - Use
   * - M1, M2
     - 0.018
     -
     - 0.54
     - 0
     - rails along the rows
   * - M5
     - 0.12
     - 0.072
     - 5.4
     - 0.3
     - straps, also onto the SRAM M4 supply pins
   * - M6
     - 0.288
     - 0.096
     - 5.4
     - 0.513
     - straps
   * - M7
     - 0.544
     - 0.096
     - 10.8
     - 2.0
     - straps to land the upper vias
   * - M8
     - 1.6
     - 1.2
     - 21.6
     - 3.0
     - east-west straps inside the block, no pins
   * - M9
     - 1.6
     - 1.2
     - 21.6
     - 3.0
     - north-south straps, the block's supply pins

The specification allows a static drop of 3% of the supply on each rail, for
the block alone, at SS (0.63 V, 100 C). The sign-off measures power and drop
there, with the functional workload's activity, each SRAM's Liberty power and
4 mW counted for each SRAM, and feeds each net at the ideal supply over the
full length of every one of its M9 strap pins. The sign-off configuration
names no other power sources, so this is what the block assumes at its pins.

.. list-table:: Power and static drop, sign-off at SS on the workload (run r28, estimates)
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
     - Release 2.0
     - Release 2.1
   * - power of one instance
     - 46.9 mW, of which 28.8 mW in the SRAMs
     - 46.9 mW, of which 28.8 mW in the SRAMs
     - 46.9 mW, of which 28.8 mW in the SRAMs
     - 46.9 mW, of which 28.8 mW in the SRAMs
   * - VDD drop
     - 8.81 mV, 1.40%
     - 8.81 mV, 1.40%
     - 7.53 mV, 1.19%
     - 7.53 mV, 1.19%
   * - VSS drop
     - 8.24 mV, 1.31%
     - 8.25 mV, 1.31%
     - 7.79 mV, 1.24%
     - 7.79 mV, 1.24%

Every figure is an estimate, because the SRAM power is only what the typical
SRAM Liberty and the 4 mW counted for each SRAM give. On every rail the
worst drop lies at a clock buffer in the top row of the core, beside the pin
edge of the query memory or of the first accumulator bank. The 24 instances
draw about 1.13 W on this workload.

The chip grid's own drop, from its supplies down to these straps, adds to the
block's. The chip's share on each rail is what its budget leaves after the
block's drop, and a chip grid that reaches the straps at a few points only
gives the block more drop than the sign-off measured. The 3% also holds only
for the workload's activity. The flow's own estimate in its finish stage,
at SS with the tool's default activity and its own layer resistances, gives
163 mW and a drop of 5.04% on VDD and 4.91% on VSS (run r28). Its drop per
milliwatt, 0.195 mV, is close to the sign-off's 0.188 mV on the base, so the
two differ mainly in the activity: by that ratio the base would reach 3% at
about twice the workload's power. That is an extrapolation; activity above
the workload's has not been analysed with the sign-off method.

Pipeline stages and register cloning
------------------------------------

The hit pipeline has 14 stages with registers, and the per-stage report gives
each stage's worst setup slack at SS on the sign-off parasitics. In run r18 the
slowest stage, the embedding products, has 9.6 ps, and the fastest, the key
rounding, has 114.9 ps, so no stage is more than 180 ps faster than the
slowest. The report of run r18 is kept with the run records as
``runs/r18_stage_report.rpt``, written by ``make stage-report``.

The placement stage clones the 37 registers of the score array and the
normalizer that drive more than 24 sinks, giving 272 drivers. Its own report
gives each driver's worst setup slack over its loads before cloning and right
after it, with placement parasitics and with the new drivers still unsized,
so the second column is worse on most rows (70 drivers negative before, 101
after). ``make clone-report`` adds the same driver's loads on the routed
database at SS with the sign-off parasitics. In run r18 every driver's loads
have positive slack there, the worst 28.9 ps and the median 98.5 ps. For
example, ``u_normalizer.maximum[0]_reg`` has 14.3 ps before cloning, -131.7 ps
right after it and 47.0 ps signed off. The report of run r18 is kept as
``runs/r18_clone_report.rpt``.

Hand-off views
--------------

``make views`` writes the views into ``build/kingcup_clu/views/`` from the
final database, the GDS and the sign-off parasitics, and ``make signoff``
runs it near the end. Each corner, and each mode within a corner, is written
in a session of its own. With several corners loaded the fast model would
get the slow clock-to-output, and a second mode cannot replace the reference
pins that the first mode's budgets carry.

.. list-table:: Views
   :header-rows: 1
   :widths: 35 65

   * - File
     - Contents
   * - ``kingcup_clu.gds``
     - layout with pin shapes on datatype 251, in which the SRAMs are empty
       cells because the kit's memory macros ship no layout
   * - ``kingcup_clu.lef``
     - abstract, with size, pins and obstructions
   * - ``kingcup_clu.v``
     - final netlist, without fill and tap cells
   * - ``kingcup_clu_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing model of each corner, with VDD and VSS as ``pg_pin``
   * - ``kingcup_clu_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - sign-off parasitics of each corner
   * - ``kingcup_clu_func_<corner>.sdc``, ``kingcup_clu_shift_<corner>.sdc``
     - constraints of each mode as read at that corner
   * - ``kingcup_clu_<corner>_clock.txt``
     - register count and the mean, earliest and latest register clock
       arrival at that corner

In run r18 the three SPEF files are identical, so the parasitics do not
change with the corner. The written SDC files name one internal register, the
one whose arrival is nearest R, as the reference pin of every port budget.
They therefore apply to an analysis with the netlist and SPEF, and not to one
with the Liberty models, where the chip's own constraints apply and the arcs
carry the block's part.

``make views-check``, which ``make signoff`` runs next, reads the views back
as the chip team would. One session reads the netlist to find the ports whose
paths reach an SRAM and the outputs that are tied, and then one session for
each corner reads the other views.
In run r18 it found no failure at any corner.

.. list-table:: What the read-back covers
   :header-rows: 1
   :widths: 50 50

   * - Checked
     - Not checked
   * - every view present and not empty
     - output hold, because the models have no early clock-to-output arc
   * - the clock period of the SDC of each mode (891 ps and 10 ns)
     - on-chip variation, which the timing model leaves out
   * - the LEF size against the die
     - the stated clock arrival against the SPEF, which is only bounded by
       the model's clock tree paths
   * - the LEF and Liberty pins against the netlist, and the supplies as
       ``pg_pin``
     - the reference pin of the written SDC, which is the register nearest
       R and not R itself
   * - ``clk`` as a clock pin with both clock tree paths, and the stated
       register arrival inside them
     - input slew, because the arcs are scalar and were written with ideal
       input drivers
   * - every arc a rising-edge check, clock-to-output or clock tree path on
       ``clk``
     - shift-mode timing, which has no model (its SDC is checked for its
       clock only)
   * - input setup, input hold and clock-to-output of every port against
       the functional budgets, counted from R
     - the SPEF and GDS beyond their presence, and the LEF pin layers, edges
       and obstructions
   * - ports reaching an SRAM, and tied outputs
     -

Not measured yet
----------------

Run r18 gives no figure for the following:

* the halo that the chip router needs at the pin edges, and the spacing
  between instances
* a chip-level route to the pins in either orientation
* the block's drop with the chip grid in place, and the drop at activity
  above the workload's
* hold at the sorter, which needs the netlist and SPEF
* the effect of the chip's input slew on the port arcs
* the SRAM layout, which the GDS does not contain
