r19: release 1.2, base design and ECO 1 signed off in one run
=============================================================

Run r19 is one ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit 229ac02, in one process, with an empty build folder, 8 sign-off cores
and 8 routing threads. It rebuilt the release 1.1 database, signed it off,
ran the own checks and wrote the views, and then made ECO 1 (the link-error
clear) on that database and did the same for it. make ended with no error.

.. code-block:: text

   SIGNOFF PASS kingcup_clu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kingcup_clu_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Base design
-----------

The base database is the same as run r18's: setup +9.6 ps at SS, hold
+6.6 ps at FF, 49,650 synthesised and 58,946 placed cells, 48.3 mW and
1.22% drop, and the same stage times within a few seconds. The bench now has
the longer ``reset_mid`` and ``saturation`` runs of record r18a. The default
mutant draw is unchanged (29 of 30, 19 of 20, the two survivors that
``make memory-enable`` catches). Every own check passed, and the new clone
report gives 272 drivers with their worst load at 28.9 ps, as for r18.

ECO 1
-----

The edit found its nets by query and added six gates with no cell moved:

.. code-block:: text

   rx_accept: net net13052
   drop_seen feedback: _89449_/A1 on u_link_rx.drop_seen, state
   cut_error feedback: _89390_/B on _03116_, inverted state
   fillers taken out under the new gates: 20
   eco1_type2_target_high_and     AND2x2_ASAP7_75t_L   at    6.534  104.490 um,  3.83 um from its start
   eco1_cut_error_kept_or         OR2x2_ASAP7_75t_L    at  216.108   88.560 um,  0.32 um from its start
   cells of the database moved by legalization: 0
   nets to route: 13

The router took the 13 nets on its first attempt, with no DRT-1231 stop
(52, 3, 1 and 0 violations by iteration, about 9 minutes on 8 threads). The
frozen check then counted one more rerouted net than the edit touched: the
router also moved ``net14429``, a decode net of ``rx_data`` beside the port
registers, whose pins did not change.

.. list-table:: Frozen figures against the release 1.1 database (goals from the ECO's configuration)
   :header-rows: 1

   * - Figure
     - Value
     - Goal
   * - cells added
     - 6
     - at most 7
   * - cells removed
     - 0
     - 0
   * - cells resized
     - 0
     - none set
   * - cells moved
     - 0
     - 0
   * - nets rerouted
     - 14
     - at most 14

ports, pins, pin order, outline, clock tree and placement all showed 0
changes.

.. list-table:: Sign-off slack before and after the ECO (ns, run r19)
   :header-rows: 1

   * - Check
     - Base
     - ECO 1
   * - func setup at SS
     - 0.0096
     - 0.0097
   * - func hold at FF
     - 0.0066
     - 0.0066
   * - func setup at TT
     - 0.1526
     - 0.1516
   * - func hold at TT
     - 0.0139
     - 0.0139
   * - func setup at FF
     - 0.2210
     - 0.2199
   * - func hold at SS
     - 0.0204
     - 0.0204
   * - shift setup at SS
     - 5.5351
     - 5.5352
   * - shift hold at FF
     - 0.0066
     - 0.0066

The ECO's own timing stage, on OpenROAD's extraction without OCV, gave
+253.8 ps of setup at SS and +49.3 ps of hold at FF through the new gates.
No repair ran. Equivalence with the resynthesised patched RTL and the
register match with the patched RTL passed (542 of 23,097 register-match
points rest on random cycles, against 540 for the base). The patched bench
(12 runs) passed, with 29 of 30 and 19 of 20 mutants, on both netlists in
gate simulation too. DRC found no judged marker in 56 windows.

Own checks on the ECO database, all passed: memory enable (12 of 12 runs),
floorplan and scan check, per-stage report (0 of 14 stages over), clock at
SS (insertion 283.9 ps, skew 39.4 ps, worst port register 17.7 ps from the
mean), Vt (SLVT 5.6%), fanout (largest 24), scan_en timing at SS and FF
(7,701 endpoints), scan trace (958 bits through each of the 8 chains, none
wrong) and the four-state run. The views were written from the ECO database
and read back at SS, TT and FF with no failure.

Not checked
-----------

As for the base: SRAM paths rest on typical-only views, equivalence and the
register match compare with scan_en = 0 only, and DRC saw 56 of 276
windows. The ECO's views are not compared with a chip-level analysis.
