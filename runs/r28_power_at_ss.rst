r28: make signoff for four designs with power and static drop at SS
===================================================================

The requirements set the static drop of 3% per rail among the targets at SS
(0.63 V, 100 C), and until this run the sign-off measured power and drop at
its default, the typical corner (design review finding 45). Commit 165d36f
brought the specification's limits with ``corner = "SS"`` in their power
table, which every sign-off configuration includes. The power figures of
``runs/signoff.csv`` were TT's, and the record check allows 2%, so the run
had to renew them.

Run r28 is one ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit 101b942, in one process, with an empty build folder, started at 03:12
and ended at 05:46 (2 h 34 min; CI ran beside it at nice 19 for its first
29 minutes). It rebuilt the base and ECO 1 in one chain and the compact
derivative and ECO 2 in the other, as runs r25 and r27 did. Commit 101b942
differs from 165d36f in documents and in one comment of
``flow/global_place.tcl``.

Results
-------

.. list-table:: Run r28, sign-off at SS on the workload
   :header-rows: 1

   * - Design
     - Sign-off
     - Power
     - VDD drop, worst place
     - VSS drop, worst place
     - Setup at SS, hold at FF
   * - base (release 1.1's database)
     - SIGNOFF PASS, 28 checks, record written
     - 46.874 mW, 28.797 mW of it in the SRAMs
     - 1.3983%, 8.81 mV, ``clkbal_16575`` (166.617, 112.59)
     - 1.3086%, 8.24 mV, ``clkbuf_sram_2`` (112.86, 112.86)
     - +9.614 ps, +6.575 ps
   * - ECO 1 (release 1.2)
     - SIGNOFF PASS, 29 checks, frozen table passes, record written
     - 46.875 mW
     - 1.3983%, 8.81 mV, ``clkbal_16575``
     - 1.3089%, 8.25 mV, ``clkbuf_sram_2``
     - +9.741 ps, +6.575 ps
   * - compact derivative (release 2.0)
     - SIGNOFF PASS, 28 checks, die-area goal met, record written
     - 46.851 mW, 28.807 mW of it in the SRAMs
     - 1.1946%, 7.53 mV, ``clkbal_15172`` (154.737, 103.41)
     - 1.2367%, 7.79 mV, ``clkbuf_sram_0`` (155.142, 103.14)
     - +8.807 ps, +7.725 ps
   * - ECO 2 (release 2.1)
     - SIGNOFF PASS, 29 checks, frozen table passes, record written
     - 46.853 mW
     - 1.1949%, 7.53 mV, ``clkbal_15172``
     - 1.2370%, 7.79 mV, ``clkbuf_sram_0``
     - +8.807 ps, +7.037 ps

The limit is 3% on each rail, so every design meets it with more than half
of it to spare, and the power grid was left as it is. Each net is fed over
its M9 pin straps (VDD 10, VSS 11). The worst places lie in the top row of
the core beside the pin edges of the first accumulator bank (x 164.3 um in
the base) and of the query memory (x 110.1 um). At TT the same designs read
48.3 mW and at most 1.22% (run r18 and after). Of the base's 46.874 mW at
SS, 23.897 mW are internal, 4.954 mW switching and 2.023 mW leakage power
besides the SRAMs' figure, and the workload runs 6,564.7 ns.

With ``--record`` the record check renews the figures instead of comparing
them (not applicable in all four runs). In ``runs/signoff.csv`` only the four
power figures changed (48.345 to 46.874 mW for the base, 48.318 to 46.851 for
the derivative, 48.346 to 46.875 for ECO 1, 48.320 to 46.853 for ECO 2). The
other fourteen figures of each design, among them the slacks, cell area,
wire length and timed endpoints, equal the recorded ones.

The previous databases were not on this machine, so they were not compared
byte for byte. These outputs of run r28 equal the committed ones:

- the routed pictures of ECO 1 and of the derivative equal
  ``doc/images/routed.png`` (run r19) and ``doc/images/routed_compact.png``
  (run r22) byte for byte;
- the base's per-stage report equals ``runs/r18_stage_report.rpt`` and its
  clone report ``runs/r18_clone_report.rpt``, but for their first lines;
- ECO 2's edit report equals ``runs/r24_eco2_edit.rpt``, and its change
  report equals ``runs/r24_eco2_changes.rpt`` in every count, with the
  column of each net's role that commit f6f57a7 added;
- the lines of ECO 2's timing stage equal those of run r27.

Every own check passed on each database except ECO 2's floorplan check,
which failed on the spare reach as in runs r24 to r27 (the pending row
``eco2_spare_reach``), so ``make signoff`` ended with exit status 2:

.. code-block:: text

   check_floorplan: 6 failures, see build/eco2/reports/check_floorplan.rpt
   eco2 own check check-floorplan failed
   eco2-checks failed

The hand-off views of all four designs were written and read back at SS,
TT and FF with no failure. The lock check passed in all four sign-off runs.

Earlier attempt
---------------

A first ``make signoff`` without ``--record``, in a clone of 165d36f, was
stopped after the base's detailed route, since its record check would have
failed on the moved power figures. A sign-off run of the power and ir checks
alone on its routed database (before the timing ECO and fill), with its own
``--out``, read 46.85 mW, 1.3979% on VDD and 1.3084% on VSS.

Own estimates and grid trials
-----------------------------

The finish stage's own estimate (``final_ir.rpt``, OpenROAD at SS with the
tool's default activity and its own layer resistances) read 163 mW, 5.04% on
VDD and 4.91% on VSS on the base, as in run r18. Its drop per milliwatt,
0.195 mV, is close to the sign-off's 0.188 mV, so the two differ mainly in
power: the tool's default activity gives 3.5 times the workload's.

Before the sign-off figure was known, ``runs/r28_grid_trials.sh`` rebuilt the
grid on the base's placed database with denser straps and estimated the drop
in the same way, with a flat input activity of 0.2 (171 mW) and 4 mW for each
SRAM. The figures are only for comparing the grids with one another:

.. list-table:: Grid trials, worst drop at SS (own estimate, base's placed database of run r28)
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - present: M5 5.4 um, M7 10.8 um, M8 and M9 21.6 um pitch
     - 34.2 mV
     - 33.3 mV
   * - M5 at 2.7 um
     - 23.7 mV
     - 23.5 mV
   * - M8 and M9 at 10.8 um
     - 26.8 mV
     - 28.0 mV
   * - both
     - 15.2 mV
     - 15.1 mV

An M7 pitch of 5.4 um, tried by hand in the same way on the first attempt's
placed database (which gave the present grid's figures above too), read
27.6 and 29.8 mV. The densest M5 straps do most, but they take twice the M5 tracks
and twice the via stacks through M3 and M4, and M8 and M9 carry no signals.
None of these grids was used, since the present one meets the target.

Not done
--------

No run measured the drop above the workload's activity with the sign-off
method, and the chip grid's own drop above the M9 pins is outside the block.
The faulty inputs of run r26 are not part of ``make signoff`` and were not
run again.
