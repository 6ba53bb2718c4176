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
