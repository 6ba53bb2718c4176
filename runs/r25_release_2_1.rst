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
for byte run r24's, so its change report, its timing before and after and
its spare choice are those of the r24 record:

.. code-block:: text

   eco2 route: 0 violations
   eco2 timing: after func setup at SS: worst 42.3 ps, worst through 36 touched nets 110.1 ps
   eco2 timing: after func hold at FF: worst -22.1 ps, worst through 36 touched nets 5.1 ps
   eco2 timing: before func hold at FF: worst -22.1 ps, worst through 22 touched nets 2.3 ps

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
