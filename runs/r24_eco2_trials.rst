r24: ECO 2 trials on the derivative's database
===============================================

ECO 2 makes hits with energy zero leave the accumulator at stage 26 (release
2.1), by metal only, with the spare cells of the compact derivative. The
trials ran the scripts in ``eco/`` on run r23's ``final.odb`` of the
derivative, which equals run r22's byte for byte. Every trial started from
the same database and kept every cell where it was.

Spare choice
------------

The change needs a NAND of the 16 ``energy_25`` bits in front of
``valid_26``. Its registers stand in one column at x = 154.5 um between the
accumulator banks, and ``valid_26`` at (155.3, 78.6) um. Only cluster 33
(154.6 to 160.0 um at y = 86.9 um) lies within 20 um of all of them. One
cluster holds 12 gates with 11 usable inputs for the tree, so the tree needs
a second cluster whatever its shape.

The first version took every bit at its register's QN pin and used an AOI21
with B on the tie net as a 2-input NAND at the first level. The spare of
each gate was the nearest free one of its kind, in the order of the tree, so
the first-level AOI21 took cluster 33's only AOI21 and the AOI21 at
``valid_26`` went to cluster 40, 20 um away. Choosing the two gates at the
register first, and taking bits 6 and 8 true behind their inverters into one
NOR2, left 14 gates in three clusters:

.. code-block:: text

   eco2_any_0     NAND3x1  spare_33_NAND3x1_0   14.40 um from the mean of 3 joined cells
   eco2_any_1     NAND3x1  spare_40_NAND3x1_0   20.75 um
   eco2_any_2     NAND2x1  spare_33_NAND2x1_0    2.65 um
   eco2_any_3     NAND2x1  spare_40_NAND2x1_0   21.11 um
   eco2_any_4     OAI21x1  spare_33_OAI21x1_0    5.70 um
   eco2_any_5     OAI21x1  spare_37_OAI21x1_0   25.81 um
   eco2_none_3    NOR2x1   spare_33_NOR2x1_1    13.15 um
   eco2_none_0    NOR2x1   spare_40_NOR2x1_0     7.26 um
   eco2_none_1    NOR2x1   spare_33_NOR2x1_0     8.37 um
   eco2_none_2    NOR2x1   spare_37_NOR2x1_0    13.31 um
   eco2_zero_low  AND2x2   spare_33_AND2x2_0     5.80 um
   eco2_zero_high AND2x2   spare_40_AND2x2_0    17.80 um
   eco2_valid_n   INVx1    spare_33_INVx1_1      9.33 um
   eco2_valid_nonzero AOI21x1 spare_33_AOI21x1_0  6.75 um
   nets to route: 34 (20 with changed pins, 14 new)

The 34 nets are the 14 spare outputs, the 14 QN nets and 2 true nets of
``energy_25`` that gain a spare input, the old D net of ``valid_26``, and the
tie nets of clusters 33, 37 and 40.

Layers
------

The change was planned on M1 to M4. Four ways to hold the route there were
tried, and none did:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Trial
     - Result
   * - incremental global route after ``set_routing_layers -signal M2-M4``, detailed route up to M7
     - guides up to M6 on some changed nets, and wires and vias on V4 to M6 in 14 nets, one of them the neighbour ``net14302``
   * - no global-route capacity above M4 (layer adjustment 1.0), detailed route up to M7
     - every guide on M4 or below, but the detailed router still put 10 nets on V4 and M5 and 6 on V5 and M6
   * - detailed route with M4 as its top layer
     - stops at once, ``[ERROR DRT-0415] Net asg_data[0] already has routes.``, on the ports whose pins lie above M4
   * - the same, with those ports held as special nets, and the other nets' guides above M4 removed or all their guides removed
     - stops on ``DRT-0155`` (a guide of ``_00003_`` on M5) or ``DRT-0218`` (``asg_data[62]``'s remaining guides no longer connected), and with every guide removed on ``[ERROR DRT-0255] Maze Route cannot find path of net clknet_0_u_cluster_stream.stage_30_clk``, a clock net that it had ripped up beside cluster 33 and could not put back below M5
   * - (kept) the second row
     - 36 nets changed, on M1 to M6 and V1 to V5: the 34 of the change, the neighbour ``net14302`` and the clock leaf net ``clknet_leaf_33_clk_regs``; nothing on V6 and above

.. code-block:: text

   cells: 231326 before, 231326 after, 0 differ
   nets whose wiring differs: 36
   layers with differing wires or vias (nets): M1 (35), V1 (35), M2 (36), V2 (35), M3 (35), V3 (31), M4 (31), V4 (10), M5 (10), V5 (6), M6 (6)

So the change touches eleven masks, M1 to M6 and V1 to V5, and leaves V6 to
M9 as they were. The frozen table holds those upper layers.

Timing
------

**Superseded.** The figures of this section were read without parasitics:
the stage extracted them and never read them, and in the shift mode it left
the registers behind clock gates untimed (design review finding 44). Run
record r26 gives the corrected stage's figures on the same databases, which
equal the sign-off's, and replaces the table and the conclusions below. They
stay here as the stage printed them.

``eco/eco2_timing.tcl`` times the derivative and the ECO database with the
same method, one corner and mode a session, on OpenROAD's extraction: the
worst slack over the design and the worst path through each of the 36
changed nets (for the clock leaf net, the paths from and to its 20
registers; the tie nets carry constants).

.. list-table:: Worst slack through the changed nets (ps)
   :header-rows: 1

   * - Mode and check
     - Before, SS
     - After, SS
     - Before, FF
     - After, FF
   * - func setup
     - 110.1
     - 110.1
     - 459.4
     - 459.4
   * - func hold
     - 17.0
     - 22.2
     - 2.3
     - 5.1
   * - shift setup
     - 9,362.8
     - 9,362.8
     - 9,613.6
     - 9,613.6
   * - shift hold
     - 28.2
     - 40.5
     - 7.4
     - 15.6

The hold through the ``energy_25`` nets rose by 2.8 ps at FF, since each
gained a spare input. The worst path through the change itself, from
``energy_25[6]`` through the NOR2 to ``valid_26``, has 8.3 ps of hold at FF.
The worst slack over the design is the same before and after at every
corner and mode (setup +42.3 ps at SS, hold -22.1 ps at FF on
``u_normalizer.hit[22]_reg/SI``). That hold figure is this method's and not
the sign-off's, which gave +7.7 ps on the same database in run r22.

Sign-off
--------

``make VARIANT=compact eco2-signoff SIGNOFF_ARGS=--record`` on the kept
trial, with run r23's derivative as the frozen start. A first run failed the
frozen check on every layer from M1 to M6, because the configuration listed
the layers that the change may touch, while the ``layers`` key names the
layers that the check holds unchanged. The configuration now lists V6 to
Pad, and the second run passed and recorded its figures in
``runs/signoff.csv``.

.. code-block:: text

   PASS  frozen       15 of 15 items passed, 167 s
   PASS  goals        10 of 10 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kingcup_clu_compact_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: Release 2.0 (run r22) and 2.1 (run r24), sign-off figures
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - setup at SS, func
     - +8.807 ps
     - +8.807 ps
   * - hold at FF, func and shift
     - +7.725 ps
     - +7.037 ps
   * - hold at SS
     - +17.9 ps
     - +17.9 ps
   * - cells added, removed, resized, moved
     - (start)
     - 0, 0, 0, 0
   * - nets rerouted
     - (start)
     - 36 (goal at most 38)
   * - wire length
     - 294,098 um
     - 294,504 um
   * - synthesized cells
     - 49,574
     - 49,698 (the patched RTL)
   * - power at TT, IR drop
     - 48.3 mW, 1.09%
     - 48.3 mW, 1.09%

The worst hold path at FF is now ``u_accumulator.cluster_27[3]_reg`` to
``u_accum_mem0.u_ram/addr_in[3]`` (+7.0 ps), where release 2.0's was
``u_score.g_two.product[6][5]_reg`` to ``u_score.key_operand[6]_reg_clone1``
(+7.7 ps). None of the new path's nets was routed again, so the project's
timing script, which follows the changed nets, did not see it; the cause of
its change was not traced.

Own checks
----------

``make VARIANT=compact eco2-checks`` ran the ten checks of the ECO
database: memory enable on the patched RTL and bench (12 of 12 runs),
per-stage report (0 of 14 stages over), clock report (insertion 287.2 ps,
skew 39.8 ps at SS), Vt (SLVT 5.0%), fanout (largest 24), scan_en timing at
SS and FF (7,748 endpoints), scan shift, four-state and the clone report
(269 drivers, worst signed-off slack 34.5 ps) passed. The floorplan check
failed on the reach of the spare kinds that the change used up:

.. code-block:: text

   pass  49 spare clusters complete, fixed, tied and open, 14 spares used
   pass  0 of 58794 cells beyond 20 um of a spare cluster (worst 18.5 um, x plus y)
   FAIL  987 of 58794 cells beyond 20 um of a cluster with a free NAND2x1 (worst 34.0 um; none left in cluster 33, 40)
   FAIL  500 of 58794 cells beyond 20 um of a cluster with a free NOR2x1 (worst 27.0 um; none left in cluster 33)
   FAIL  987 of 58794 cells beyond 20 um of a cluster with a free AND2x2 (worst 34.0 um; none left in cluster 33, 40)
   FAIL  987 of 58794 cells beyond 20 um of a cluster with a free NAND3x1 (worst 34.0 um; none left in cluster 33, 40)
   FAIL  500 of 58794 cells beyond 20 um of a cluster with a free AOI21x1 (worst 27.0 um; none left in cluster 33)
   FAIL  880 of 58794 cells beyond 20 um of a cluster with a free OAI21x1 (worst 30.0 um; none left in cluster 33, 37)

Cluster 33 is the only cluster within 20 um of the stage-25 registers, and
it holds one spare of each of those kinds (two NOR2), so no tree that uses
them there can keep them in reach. The miss stands in the pending list
(``eco2_spare_reach``). On the derivative's own database, with no spare
used, the check gives the same lines as before the change to the script.
The check was seen to fail on a copy of the ECO database in which the unused
``spare_10_NAND2x1_0`` had its input A taken off the tie net:

.. code-block:: text

   FAIL  49 spare clusters complete, fixed, tied and open, 14 spares used, 1 problems, first {spare_10_NAND2x1_0/A not on its tie cell}

The views were written, renamed ``kingcup_clu_compact`` and read back at SS,
TT and FF with no failure (``views rename: 18 views of kingcup_clu renamed
kingcup_clu_compact and read back``). The abstract LEF equals release 2.0's
byte for byte; the netlist, Liberty, SPEF, GDS and SDC differ.

A choice that keeps every kind in reach
---------------------------------------

The edit was run once more with a rule that passes over every spare whose
use would leave a cell beyond 20 um of a cluster with that kind free. Only
clusters at the edges of the core, whose neighbours overlap, could then give
a NAND2, NAND3, AND2, OAI21 or AOI21, and the tree went to clusters 38, 41,
42, 43 and 46:

.. code-block:: text

   eco2_any_1         NAND3x1  spare_38_NAND3x1_0   at 173.37 19.04 um, 87.28 um (x plus y) from the mean of 3 joined cells at 155.47 88.42, 18 nearer passed over
   eco2_any_5         OAI21x1  spare_38_OAI21x1_0   at 174.31 19.04 um, 95.90 um (x plus y) from the mean of 2 joined cells at 155.22 95.85, 19 nearer passed over
   eco2_valid_nonzero AOI21x1  spare_43_AOI21x1_0   at 201.85 87.08 um, 50.60 um (x plus y) from the mean of 2 joined cells at 155.44 82.89, 9 nearer passed over
   nets to route: 38 (24 with changed pins, 14 new)

Nets of 50 to 96 um across the core for a change next to one register
column would cost more than the reach that they save, so that rule was
dropped and the trial was not routed. The nearest-spare choice stands, and
the reach miss stays open.
