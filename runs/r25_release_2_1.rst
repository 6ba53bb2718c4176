r25: make signoff for four designs (release 2.1)
================================================

Run r25 is one ``make signoff`` in a fresh clone of commit 8600430, in one
process, with an empty build folder. It rebuilt the base (release 1.1's
database) and ECO 1 on it (release 1.2) in one chain, and beside them the
compact derivative (release 2.0) and ECO 2 on its routed database (release
2.1) in the other. No ``--record`` was given: ECO 2's figures were recorded
by run r24, the derivative's by run r22 and the base's by run r19, and the
record check compared this run with them.

Results
-------

.. list-table:: Run r25, sign-off and own checks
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
     - SIGNOFF PASS, 30 checks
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


Every stage database of the base and of the derivative, from the
synthesised netlist through ``final.odb``, ``final.def`` and ``final.v``, is
byte for byte run r23's. ECO 2's edit, routed and final databases are byte
for byte run r24's, so its change report and its spare choice are those of
the r24 record. Its timing stage then timed without parasitics (design
review finding 44) and printed, as in run r24, a worst func setup of
+42.3 ps at SS and a worst func hold of -22.1 ps at FF before and after.
Those figures are replaced by run r26's, which ran the corrected stage on
this run's databases; every worst figure below equals the sign-off's:

.. code-block:: text

   eco2 route: 0 violations
   eco2 timing: before func setup at SS: worst 8.807 ps, worst through 22 touched nets 14.339 ps (20 of the change 602.199 ps, 2 neighbours 14.339 ps)
   eco2 timing: after func setup at SS: worst 8.807 ps, worst through 36 touched nets 13.352 ps (34 of the change 506.598 ps, 2 neighbours 13.352 ps)
   eco2 timing: before func hold at FF: worst 7.725 ps, worst through 22 touched nets 9.845 ps (20 of the change 9.845 ps, 2 neighbours 17.781 ps)
   eco2 timing: after func hold at FF: worst 7.037 ps, worst through 36 touched nets 14.988 ps (34 of the change 14.988 ps, 2 neighbours 17.756 ps)
   eco2 timing: before shift setup at SS: worst 5587.896 ps, worst through 22 touched nets 9123.340 ps (20 of the change 9711.199 ps, 2 neighbours 9123.340 ps)
   eco2 timing: after shift setup at SS: worst 5590.593 ps, worst through 36 touched nets 9122.353 ps (34 of the change 9615.599 ps, 2 neighbours 9122.353 ps)

The first line is this run's; the others are run r26's (its record has all
sixteen and the table by net group). Run r27 printed the same sixteen.

The floorplan check of the ECO 2 database failed with the six lines of the
r24 record, so ``make signoff`` failed after 2 h 1 min (exit status 2, the
sub-make's failure passed up through the build lock):

.. code-block:: text

   check_floorplan: 6 failures, see build/eco2/reports/check_floorplan.rpt
   eco2 own check check-floorplan failed
   eco2-checks failed

That miss is the ``eco2_spare_reach`` row of the pending list. Every other
step of both chains passed: the sign-off command on all four designs, every
other own check, the hand-off views and their read-back at SS, TT and FF,
and the routed pictures. The test bench equals the locked copy (the lock
check passed in all four sign-off runs).

Not done
--------

The GDS files were not compared with run r24's beyond their size, since
KLayout writes time stamps into them. No metal-only fix has been made on
release 2.1, and the spare reach that it leaves is the open item above.
