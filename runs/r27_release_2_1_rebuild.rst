r27: make signoff for four designs with the corrected ECO timing stages
=======================================================================

Commit f6f57a7 changed the ECO timing stages (run record r26): ECO 2's stage
reads its extraction back as SPEF and checks it, both stages read Liberty
copies whose clock gates pass the clock while held open, and the touched
nets are marked as of the change or neighbours. The stages are build inputs
of the ECO chains, since each ECO's final database waits for its timing
stage, so run r27 is one ``make signoff`` in a fresh clone of f6f57a7, in
one process, with an empty build folder and without ``--record``, started
at 18:59 and ended at 20:50 (1 h 49 min). It rebuilt the base and ECO 1 in
one chain and the compact derivative and ECO 2 in the other, as run r25 did,
and the record check compared every design with its recorded figures.

Results
-------

.. list-table:: Run r27, sign-off and own checks
   :header-rows: 1

   * - Design
     - Sign-off
     - Setup at SS, hold at FF
     - Frozen figures
     - Own checks
   * - base (release 1.1's database)
     - SIGNOFF PASS, 29 checks, record passes
     - +9.614 ps, +6.575 ps
     - (none)
     - all twelve pass, views read back
   * - ECO 1 (release 1.2)
     - SIGNOFF PASS, 30 checks, record passes
     - +9.741 ps, +6.575 ps
     - 6 added, 0 removed, 0 moved, 0 resized, 14 nets
     - all nine pass, views read back
   * - compact derivative (release 2.0)
     - SIGNOFF PASS, 29 checks, die-area goal met
     - +8.807 ps, +7.725 ps
     - (none)
     - all twelve pass, views renamed and read back
   * - ECO 2 (release 2.1)
     - SIGNOFF PASS, 30 checks, record passes
     - +8.807 ps, +7.037 ps
     - 0 added, 0 removed, 0 moved, 0 resized, 36 nets
     - nine of ten pass; the floorplan check fails on the spare reach (pending); views renamed and read back

Every stage database of the four designs is byte for byte run r25's: the
base's and the derivative's from the synthesised netlist through
``final.odb``, ``final.def`` and ``final.v``, and ECO 1's and ECO 2's edit,
routed and final databases. So the corrected stages changed no database,
and release 2.1's design data are those of run r25 (and r24).

The timing stages in the chains gave the figures of run r26:

.. code-block:: text

   eco1 timing: func   setup at SS  worst     9.741 ps, worst through the ECO gates   253.829 ps
   eco1 timing: func   hold at FF   worst     6.575 ps, worst through the ECO gates    49.256 ps
   eco1 timing: func   hold at SS   worst    20.370 ps, worst through the ECO gates   102.647 ps
   eco1 timing: shift  setup at SS  worst  5534.675 ps, worst through the ECO gates  9362.829 ps
   eco1 timing: shift  hold at FF   worst     6.575 ps, worst through the ECO gates    49.256 ps
   eco1 timing: shift  hold at SS   worst    20.370 ps, worst through the ECO gates   102.647 ps
   eco2 timing: after func setup at FF: worst 235.927 ps, worst through 36 touched nets 409.786 ps (34 of the change 684.596 ps, 2 neighbours 409.786 ps)
   eco2 timing: after func hold at FF: worst 7.037 ps, worst through 36 touched nets 14.988 ps (34 of the change 14.988 ps, 2 neighbours 17.756 ps)
   eco2 timing: after func setup at SS: worst 8.807 ps, worst through 36 touched nets 13.352 ps (34 of the change 506.598 ps, 2 neighbours 13.352 ps)
   eco2 timing: after func hold at SS: worst 17.902 ps, worst through 36 touched nets 44.995 ps (34 of the change 45.359 ps, 2 neighbours 44.995 ps)
   eco2 timing: before func setup at FF: worst 235.657 ps, worst through 22 touched nets 410.269 ps (20 of the change 717.011 ps, 2 neighbours 410.269 ps)
   eco2 timing: before func hold at FF: worst 7.725 ps, worst through 22 touched nets 9.845 ps (20 of the change 9.845 ps, 2 neighbours 17.781 ps)
   eco2 timing: before func setup at SS: worst 8.807 ps, worst through 22 touched nets 14.339 ps (20 of the change 602.199 ps, 2 neighbours 14.339 ps)
   eco2 timing: before func hold at SS: worst 17.902 ps, worst through 22 touched nets 34.015 ps (20 of the change 34.015 ps, 2 neighbours 45.118 ps)

The shift-mode lines of ECO 2's stage equal run r26's as well (its
before-and-after table). ECO 2's floorplan check failed with the report of
run r25, byte for byte (six failures on the reach of the used spare kinds),
so ``make signoff`` failed (exit status 2):

.. code-block:: text

   check_floorplan: 6 failures, see build/eco2/reports/check_floorplan.rpt
   eco2 own check check-floorplan failed
   eco2-checks failed

That miss is the ``eco2_spare_reach`` row of the pending list. Every other
step of both chains passed: the sign-off command on all four designs, every
other own check, the hand-off views and their read-back at SS, TT and FF
(18 views of ECO 2 renamed ``kingcup_clu_compact``, its LEF byte for byte
run r25's), and the routed pictures. The lock check passed in all four
sign-off runs.

Not done
--------

The GDS files were not compared with run r25's beyond their size, since
KLayout writes time stamps into them. The faulty inputs of run r26 are not
part of ``make signoff`` and were not run again here.
