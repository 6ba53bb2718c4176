r21: first placement and routed trial of the compact derivative
===============================================================

Run r21 is the first build of the compact derivative, ``make VARIANT=compact
gds`` on the scripts of commit 9710ca6 in a development build folder: 4
threads for the stages and 6 for routing. It judged the outline at placement
and global route before routing, and gave the routed trial on which the
sign-off command's logic checks ran. Its pins came from the first version of
the pin placement from the table, which put two east pins out of order (see
below), so it is a trial and not a candidate.

Floorplan and spares
--------------------

The core is 203.04 x 101.52 um, with 64.6% planned utilization before the
spares and 65.0% with them. The spare stage placed 49 clusters of 14 cells:

.. code-block:: text

   spares: 49 clusters of 14 cells (TIELOx1 INVx1 INVx1 BUFx2 BUFx2 NAND2x1 NOR2x1 NOR2x1
     AND2x2 OR2x2 NAND3x1 AOI21x1 OAI21x1 SDFHx1), 686 cells, 72.2 um2 (0.35 % of the core),
     free core within 16.0 um of a cluster (plan 17.0 um)
   scan: 8 chains of 899 to 900 flops

A first plan from a square grid of the reach gave 52 clusters. The lattice of
the final script, whose points cover twice the area each, still gives 49,
because points inside the four macro halos move out and the free core beside
the macros needs points of its own.

Placement
---------

.. code-block:: text

   Setup at SS, func constraints, placement parasitics
     WNS -9.3 ps                          (base, run r19: -6.0 ps)
     TNS -72.0 ps                         (base: -58.2 ps)
   core 20612.6 um2, cells 8045.0, taps 99.9, macros 5921.2
   utilization 68.2 % (cells, taps and macros over the core)
   region                               free um2    use %
   embed column (under u_weight_mem)      1963.8     64.3   (base 48.8)
   key column (under u_query_mem)         1963.8     61.6   (base 50.3)
   accumulator channel                    1989.0     62.5   (base 53.6)
   band under the accumulators            1002.1     45.8   (base 16.5)
   whole core                            13413.2     60.7   (base 46.6)

The worst paths are the score products and sums, the same as in the base.
The density map is even at 0.6 to 0.8 of the free area in every column, with
no bin full, and the band under the banks holds normalizer and assignment
cells at 46% (picture ``placed.png`` of the build).

Clock tree and global route
---------------------------

.. code-block:: text

                         compact (r21)   base (r19)
   setup WNS at SS, tree     -0.5 ps       -0.2 ps
   hold WNS at FF, tree      +6.1 ps       +8.0 ps
   hold buffers, tree        1197          1168
   setup WNS at SS, GRT      -1.0 ps       -0.8 ps
   hold WNS at FF, GRT       +5.2 ps       +4.5 ps
   overflow                  0             0

The tree's latest branch before balancing was the link receiver's word gate
clone at the west edge (309.7 ps), 100 um from the clock pin. ``make
congestion-map`` (guide length against usable track length in 10 um bins)
gives the worst bin at 66% on the horizontal layers and 60% on the vertical
ones, against 66% and 56% in the base (``runs/r21_congestion_map.rpt`` and
``runs/r19_congestion_map.rpt``). The compact map is even over the
columns, with the highest bins beside the query memory's pin edge and in the
channel, and no bin above 0.7.

Routing and the timing ECO
--------------------------

.. code-block:: text

   route: 0 violations, 294,612 um of wire (base 285,082 um)
   eco r1 before   setup WNS at SS    10.2 ps, hold WNS at FF    -0.5 ps
   eco r1 repaired setup WNS at SS    10.2 ps, hold WNS at FF     9.0 ps
   eco r1 after    setup WNS at SS     9.0 ps, hold WNS at FF    -0.2 ps
   eco check hold WNS at FF     -0.2 ps, margin 9 ps, VIOLATED

Routing and setup track the base within a picosecond. The ECO's 255 hold
buffers gave +9.0 ps at FF, and the reroute that follows them took 9.2 ps
from one scan path (``u_accumulator.touched[217]_reg/SI``, -0.2 ps). Every
other hold endpoint kept at least 5.5 ps. The base lost up to 8.3 ps in the
same step, which the ECO's hold margin of 9 ps was set for.

Pin order
---------

The floorplan check found the east pins out of the table's order at one
place: ``asg_data[25]`` on M4 and ``asg_data[54]`` on M6 stood 0.1 um apart
in release 1.1, and after scaling each snapped to its own layer's track in the
other order. From commit 08919bb each pin goes to the nearest track of its
layer, or to the first track above the edge's previous pin, and the check
passes on all 205 data pins.

Logic checks
------------

``signoff run signoff/kingcup_clu_compact.toml --only structure,equiv,rtl``
on the routed trial, with the spares in place and no entry for them:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 22 s
   PASS  equiv        6 of 6 items passed, 34 s
           note: compared only with scan_en = 0
   PASS  rtl          7 of 7 items passed, 412 s
           note: not a full proof: 536 of 23132 compare points rest on 20000 random cycles
                 (u_accumulator.x_energy_29[10], ... and 533 more)
   SIGNOFF PARTIAL kingcup_clu_compact (not signed off): 3 passed

The spare gates, with open outputs and tied inputs, and the 49 spare flops,
which the RTL does not have, pass all three checks. The spare flops feed only
scan paths, which the functional comparison with ``scan_en = 0`` does not
see. The rest of the sign-off was not run on this trial.
