r22: compact derivative signed off
==================================

Run r22 is ``make VARIANT=compact gds`` and then ``make VARIANT=compact
signoff-variant SIGNOFF_ARGS=--record`` in a fresh clone of commit 08919bb,
with an empty build folder and the default thread counts (4 for the stages, 8
for routing, 8 sign-off cores). Its scripts differ from run r21's only in the
pin placement from the table, which now keeps release 1.1's order on every
edge. It is the derivative's closing run, and ``--record`` wrote its figures
to ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS kingcup_clu_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  goals        5 of 5 items passed     (die area 21,946.98 um2, goal at most 21,947.0)
   PASS  slack        36 of 36 items passed   (setup +8.8 ps at SS, hold +7.7 ps at FF)

Every own check passed on the derivative's database, with the sign-off
parasitics where a check reads them: the memory enable check (12 of 12 bench
runs of the patched RTL), the floorplan and scan check (65.5% at placement
start, band 15.5 um, channel 23.1 um, pins in release 1.1's order, 49 spare
clusters complete, no cell beyond 20 um of one, 8 chains of 899 and 900
flops), the per-stage report (0 of 14 stages over), the clock report
(insertion 287.2 ps and skew 39.8 ps at SS, worst port register 16.9 ps from
the mean), SLVT 5.0%, fanout (largest 24), the hold report, the hold step,
scan_en timing (7,748 endpoints at SS and FF), the scan shift (964 bits
through each chain, none wrong), the four-state run and the clone report
(269 drivers, worst load +34.5 ps). The views were written, renamed
``kingcup_clu_compact`` by script and read back at SS, TT and FF with no
failure.

The floorplan check in this run held the placed database. It was run again
by hand on the final database and passed (56 items), and from commit 0f7edfc
``make signoff`` holds the final database of every design to it.

Closure
-------

No step needed a second attempt. The stages track the base within a few
picoseconds:

.. code-block:: text

                              compact (r22)   base (r19)
   placed WNS at SS              -5.7 ps        -6.0 ps
   tree: setup, hold at FF       -0.2, +5.7     -0.2, +8.0 ps
   global route: overflow        0              0
   routed setup at SS            +8.6 ps        +9.8 ps
   ECO: hold at FF before         +0.8 ps        -0.4 ps
   ECO: after reroute            +8.8, +7.7     +9.6, +6.6 ps

The ECO stage added 165 hold buffers and lost 1.3 ps of hold in its reroute,
where run r21 lost 9.2 ps on one scan path. The hold margin of the ECO (9 ps)
stays as in the base. The clock skew at SS is 39.8 ps against the own limit
of 40 ps; its earliest register is a spare flop (``spare_21_flop``, 247.4 ps),
and its latest a weight fetch register behind the field gate clone at
287.2 ps.

Under the accumulator banks, ``flow/bank_crossings.py`` on the routed DEF
counts 216 nets under ``u_accum_mem0`` and 112 over it on M6 (base, run r19:
154 and 79), and 22 under ``u_accum_mem1`` and 219 over it (base: 10 and
165). The band's 15.5 um give 323 M4 tracks, of which 129 segments cross the
first bank's centre line.

Base and derivative
-------------------

.. list-table:: Release 1.1 (run r19) against the compact derivative (run r22), sign-off figures unless named
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base
     - Compact
   * - die
     - 225.72 x 115.02 um, 25,962.3 um2
     - 207.36 x 105.84 um, 21,947.0 um2 (15.5% less)
   * - core
     - 221.40 x 110.70 um, 24,509.0 um2
     - 203.04 x 101.52 um, 20,612.6 um2
   * - utilization planned, at placement start (floorplan check)
     - 54.4%, 54.8%
     - 65.0%, 65.5%
   * - utilization placed (cells and macros over the core)
     - 59.5%
     - 71.1%
   * - placed cells, cell area
     - 58,946, 8,547.0 um2
     - 59,480, 8,628.9 um2
   * - wire length
     - 283,789 um
     - 294,098 um
   * - setup at SS, hold at FF
     - +9.6 ps, +6.6 ps
     - +8.8 ps, +7.7 ps
   * - clock insertion and skew at SS (own report)
     - 283.9 ps, 39.4 ps
     - 287.2 ps, 39.8 ps
   * - hold buffers (own report)
     - 1,489
     - 1,609
   * - power at TT on the workload, IR drop VDD and VSS
     - 48.3 mW, 1.22% and 1.12%
     - 48.3 mW, 1.06% and 1.09%
   * - SLVT share
     - 5.6%
     - 5.0%
   * - spare cells
     - none
     - 49 clusters, 686 cells (49 flops), 72.2 um2
   * - deck DRC windows
     - 56 of 276
     - 47 of 231

New checks seen failing
-----------------------

Each check that the derivative added was seen to fail on a bad input:

.. code-block:: text

   pin order (run r21's database, two east pins swapped by track snapping)
     FAIL  138 of 138 east data pins in the order of the pin table, first difference at
           position 121: asg_data[25] where the table has asg_data[54]
   spare clusters (copy of r22's final database, spare_3_NOR2x1_0/A moved to another net,
   spare_7_OAI21x1_0 set PLACED)
     FAIL  49 spare clusters complete, fixed, tied and open, 2 problems, first
           {spare_3_NOR2x1_0/A not on its tie cell} {spare_7_OAI21x1_0 not fixed}
   views read-back (run r19's views renamed, against the derivative's database)
     FAIL  lef size                    225.720 x 115.020 um, die 207.360 x 105.840 um

The views rename's own read-back failed on its first version too, whose
pattern for a leftover library name also matched the new name.

Not run or not judged here: the combined ``make signoff`` of all three
designs (run r23); antenna rules (the kit has none); deck DRC beyond the 47
windows that the default draw takes; the SRAM timing beyond its typical-only
views; equivalence and the register match in shift mode.
