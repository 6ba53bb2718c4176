r26: ECO timing against sign-off (release 2.1's databases)
==========================================================

Run r26 compares ECO 2's own timing stage with the sign-off's timing on the
databases of run r25, which are byte for byte run r24's: the compact
derivative's ``final.odb`` (release 2.0) and ECO 2's routed and final
databases (release 2.1). It was run in a clone of commit 8907a99 whose
build folder links run r25's databases, Liberty copies and sign-off output,
and it has three parts:

- the trials (``runs/r26_trials.sh``, by ``runs/r26_trials.tcl``), which
  time the derivative with each difference between the stage of run r25
  and the sign-off's method taken away in turn;
- ECO 2's corrected timing stage before and after the change
  (``build/eco2/timing.done`` of ``make VARIANT=compact``), and ECO 1's on
  run r25's ECO 1 database;
- the stage's faulty inputs (``make VARIANT=compact eco2-timing-faults``).

The trials ran at two threads each, four side by side, the stage's sessions
at two threads each, four side by side, and the faulty copy's route at four
threads (``ROUTE_THREADS=4``), beside run r27.

No database, RTL, constraint or flow stage changed. The timing stages
changed (``eco/eco2_timing.tcl``, ``eco/eco1_timing.tcl``,
``eco/eco2_changes.py``, the new ``eco/eco2_timing_libs.py`` and the make
rules in ``eco/eco1.mk`` and ``eco/eco2.mk``), and they are build inputs of
the ECO chains, since each ECO's final database waits for its timing stage.
Run r27 rebuilt and signed off all four designs with them: SIGNOFF PASS for
each, with every database byte for byte run r25's (run record r27).

The sign-off's method
---------------------

Its scripts and logs under ``build/signoff/<design>/`` were read, not
copied. For each mode and corner it starts a session of its own, reads the
corner's Liberty files only (with the SEQ libraries from its own copies),
reads ``layout/final.odb`` and its own extraction (``parasitics/<corner>.spef``,
OpenROAD's extraction with the kit's rules and cut resistances set on the
technology's cut layers), sources the mode's SDC, sets every clock
propagated, chooses on-chip variation and enables recovery, removal and
clock-gating checks. Its SEQ copies differ from the kit's in one line per
clock-gate cell: the ``when`` condition of the gate's delay arc to GCLK that
holds while the gate is open is gone.

The stage of run r25 sourced the flow's session setup (SS libraries, and for
FF the FF libraries added as a scene of their own), ran
``extract_parasitics`` and read the SDC. The constraints set the clocks
propagated once the tree is built.

Trials
------

.. list-table:: Worst slack of the derivative's ``final.odb`` in the trials, func mode (ps)
   :header-rows: 1

   * - Trial
     - Setup at SS
     - Hold at SS
     - Setup at FF
     - Hold at FF
   * - t0: the stage as in run r25
     - 42.253
     - -28.814
     - 333.192
     - -22.062
   * - t1: t0, clocks set propagated after the SDC
     - 42.253
     - -28.814
     - 333.192
     - -22.062
   * - t2: t0, the extraction written as SPEF and read back
     - 8.807
     - 17.902
     - 235.657
     - 7.725
   * - t3: t2, cut resistances set before extraction
     - 8.807
     - 17.902
     - 235.657
     - 7.725
   * - t4: every difference taken away (one corner's libraries, the clock-gate copies, SPEF read back, clocks propagated, the extra checks)
     - 8.807
     - 17.902
     - 235.657
     - 7.725
   * - t5: t4 on the sign-off's SPEF
     - 8.807
     - 17.902
     - 235.657
     - 7.725
   * - t9: t4 at FF with the SS libraries loaded too
     -
     -
     - 235.657
     - 7.725
   * - sign-off, run r25
     - 8.807
     - 17.902
     - 235.657
     - 7.725

.. list-table:: Worst slack of the derivative in the trials, shift mode (ps)
   :header-rows: 1

   * - Trial
     - Setup at SS
     - Hold at SS
     - Setup at FF
     - Hold at FF
   * - t6: SPEF read back, the kit's libraries
     - 5590.772
     - 24.648
     - 5742.089
     - 9.193
   * - t7: t6 with the clock-gate copies
     - 5587.896
     - 17.902
     - 5744.657
     - 7.725
   * - t8: t7 without the extra checks
     - 5587.896
     - 17.902
     - 5744.657
     - 7.725
   * - sign-off, run r25
     - 5587.896
     - 17.902
     - 5744.657
     - 7.725

The SPEF that t2 writes equals t3's but for its date line at both corners,
and t4's equals the sign-off's ``SS.spef`` and ``FF.spef`` but for the date
line (the script compares them). Every func-mode trial finds a hold path to
16,004 endpoints; t6 finds one to 3,581, t7 and t8 to 16,004.

The two paths that the comparison started from, term by term, in t0 (the
stage of run r25) and t2 (parasitics read back, every figure the
sign-off's), from the trials' path reports:

.. list-table:: Two paths of the derivative, t0 against t2 (ps)
   :header-rows: 1

   * - Term
     - Sign-off's worst setup path at SS, ``u_link_rx.rx_type[0]_reg`` to ``u_config.threshold[6][2]_reg/D``: t0 / t2
     - Hold path at FF, ``spare_27_flop`` to ``u_normalizer.hit[22]_reg/SI``: t0 / t2
   * - launch clock arrival at the register
     - 201.672 / 285.224
     - 99.696 / 160.313
   * - data path
     - 459.064 / 786.029
     - 25.577 / 50.176
   * - capture clock arrival (after the edge)
     - 165.038 / 239.213
     - 142.502 / 185.442
   * - common-path pessimism removed
     - 0 / 0
     - 7.757 / 9.575
   * - uncertainty
     - 27 / 27
     - 8 / 8
   * - library setup or hold time
     - 23.326 / 23.153
     - 4.589 / 4.388
   * - slack
     - +344.976 / +8.807
     - -22.062 / +22.235

Libraries, derates, uncertainty, case analysis and clock propagation are
the same in both; only the delays that the wires set differ. The stage's
worst setup path of run r25 (+42.253 ps) was another path, which its
missing wires made the worst.

Two causes, and nothing else, made the difference:

- **Parasitics not read.** ``extract_parasitics`` leaves the extracted
  network in the database, and the timer does not take it from there: in t0,
  ``report_parasitic_annotation`` finds 60,326 of 60,326 drivers
  unannotated, and every net is its pins' capacitance alone (the clock port
  net reads 4.68 fF, the sign-off 11.75 fF). Setup at SS read 33.4 ps too
  good and hold at FF 29.8 ps too bad. Written as SPEF and read back (t2),
  the figures equal the sign-off's, and the SPEF equals the sign-off's file
  but for its date line. The cut resistances make no difference to it (t3),
  nor does setting the clocks propagated (t1), which the constraints already
  do.
- **Clock gates in the shift mode.** With scan_en held at 1, the kit's
  condition on the open gate's delay arc passes no clock edge through the
  gate, and the registers behind it are untimed: t6 finds hold paths to
  3,581 endpoints, the copies (t7) to 16,004, as many as the func mode.
  The sign-off's worst shift hold path, ``u_cluster_stream.end_line[22]_reg``
  to ``u_score.g_lane[0].lane_data[28]_reg/SI`` (+17.902 ps at SS), is
  behind ``u_score.g_lane[0].u_gate.u_icg`` and has no path at all in t6.
  The func mode holds scan_en at 0 and the gates' enables are not constant,
  so it does not depend on the condition.

Loading both corners' libraries (t9), the on-chip variation and common-path
settings, the uncertainties and the extra checks (t8) changed no worst
figure of this design. ECO 1's routed database, timed at SS alone in the
shift mode (t10), reads 5535.189 ps of setup, the sign-off's figure; see
below for ECO 1's stage.

The fix
-------

``eco/eco2_timing.tcl`` writes the extraction to
``build/eco2/eco2_timing_<label>_<mode>_<corner>.spef`` and reads it back (a
SPEF named by ``ECO2_TIMING_SPEF`` is read instead). It then lists the
unannotated drivers and fails on any whose net has a load; the 956 before
and 942 after are all without a load (spare gate outputs, dummy clock loads,
unread SRAM outputs). It fails on an ideal clock. Both ECO stages read
their libraries from run-time copies in ``build/eco<n>/timing_lib/``,
written by ``eco/eco2_timing_libs.py``, which drops only the condition of
each clock gate's open delay arc (10 per SEQ library) and links the other
libraries unchanged. Its output equals the sign-off's SEQ copies but for
the blank lines left where the condition stood. The touched nets are now
marked as of the change (new, or with other pins) or as neighbours (pins
kept, wiring moved) by ``eco/eco2_changes.py``, and the stage reports each
group.

Agreement with the sign-off
---------------------------

.. list-table:: Worst slack, ECO 2's stage of run r26 against the sign-off of run r25 (ps)
   :header-rows: 1

   * - Database, mode
     - Setup at SS
     - Hold at SS
     - Setup at FF
     - Hold at FF
   * - derivative, func: stage / sign-off
     - 8.807 / 8.807
     - 17.902 / 17.902
     - 235.657 / 235.657
     - 7.725 / 7.725
   * - derivative, shift: stage / sign-off
     - 5587.896 / 5587.896
     - 17.902 / 17.902
     - 5744.657 / 5744.657
     - 7.725 / 7.725
   * - ECO 2, func: stage / sign-off
     - 8.807 / 8.807
     - 17.902 / 17.902
     - 235.927 / 235.927
     - 7.037 / 7.037
   * - ECO 2, shift: stage / sign-off
     - 5590.593 / 5590.593
     - 17.902 / 17.902
     - 5744.927 / 5744.927
     - 7.037 / 7.037

Every figure of ECO 2's stage equals the sign-off's to the femtosecond. It
uses its own extraction of the database that it times, which is the
sign-off's SPEF but for the date line on the derivative; on ECO 2 the stage
times the routed database and the sign-off the final one, which the
finish step writes from it (its fill finds no gap, since no cell moved).

ECO 1's stage on run r25's routed ECO 1 database:

.. code-block:: text

   eco1 timing: func   setup at SS  worst     9.741 ps, worst through the ECO gates   253.829 ps
   eco1 timing: func   hold at FF   worst     6.575 ps, worst through the ECO gates    49.256 ps
   eco1 timing: func   hold at SS   worst    20.370 ps, worst through the ECO gates   102.647 ps
   eco1 timing: shift  setup at SS  worst  5534.675 ps, worst through the ECO gates  9362.829 ps
   eco1 timing: shift  hold at FF   worst     6.575 ps, worst through the ECO gates    49.256 ps
   eco1 timing: shift  hold at SS   worst    20.370 ps, worst through the ECO gates   102.647 ps

The sign-off of ECO 1 reads 9.741, 6.575 and 20.370 ps in the func mode
and 5535.189, 6.575 and 20.370 ps in the shift mode. Every figure agrees
but the shift setup at SS, which is 0.514 ps low: ECO 1's stage holds the
SS and FF scenes in one session, and the shift constraints' port budgets
take the mean clock arrival at the registers over both, 284.930 ps against
284.413 ps at SS alone (the input delay of ``rst_n`` on the worst path).
Timed at SS alone (t10) the figure is the sign-off's. The difference is
within 1 ps and ECO 1's stage was left with its two scenes.

Before and after the change
---------------------------

These figures replace those of run record r24, which were read without
parasitics. Each cell gives the worst slack before (the derivative's
database) and after (ECO 2's routed database), in ps. "Changed nets" are
the 36 whose wiring differs (22 of them exist before); "the change" the 34
that are new or have other pins (20 before), whose paths include the
``energy_25`` registers' other loads; "new gates" the 14 output nets of the
used spares (after only); the neighbours are ``clknet_leaf_33_clk_regs``,
timed by the paths from and to its 20 registers, and ``net14302``.

.. list-table:: Worst slack before / after, ECO 2's stage in run r26 (ps)
   :header-rows: 1

   * - Mode, check, corner
     - Worst over the design
     - Changed nets
     - The change
     - New gates (after)
     - ``clknet_leaf_33_clk_regs``
     - ``net14302``
   * - func setup at SS
     - 8.807 / 8.807
     - 14.339 / 13.352
     - 602.199 / 506.598
     - 506.598
     - 14.339 / 13.352
     - 312.446 / 311.310
   * - func setup at FF
     - 235.657 / 235.927
     - 410.269 / 409.786
     - 717.011 / 684.596
     - 684.596
     - 410.269 / 409.786
     - 562.937 / 562.397
   * - func hold at SS
     - 17.902 / 17.902
     - 34.015 / 44.995
     - 34.015 / 45.359
     - 54.145
     - 45.118 / 44.995
     - 161.117 / 161.669
   * - func hold at FF
     - 7.725 / 7.037
     - 9.845 / 14.988
     - 9.845 / 14.988
     - 16.598
     - 17.781 / 17.756
     - 66.766 / 66.952
   * - shift setup at SS
     - 5587.896 / 5590.593
     - 9123.340 / 9122.353
     - 9711.199 / 9615.599
     - 9615.599
     - 9123.340 / 9122.353
     - 9421.446 / 9420.310
   * - shift setup at FF
     - 5744.657 / 5744.927
     - 9519.269 / 9518.786
     - 9826.011 / 9793.597
     - 9793.597
     - 9519.269 / 9518.786
     - 9671.938 / 9671.397
   * - shift hold at SS
     - 17.902 / 17.902
     - 34.015 / 44.995
     - 34.015 / 45.359
     - 54.145
     - 45.118 / 44.995
     - 161.117 / 161.669
   * - shift hold at FF
     - 7.725 / 7.037
     - 9.845 / 14.988
     - 9.845 / 14.988
     - 16.598
     - 17.781 / 17.756
     - 66.766 / 66.952

The table is printed by ``runs/r26_table.py`` from the stage's reports.

What changes from run r24's conclusions:

- r24 found the worst slack over the design the same before and after at
  every corner and mode. That held only for its pin-capacitance figures:
  with parasitics the worst hold at FF falls from +7.725 to +7.037 ps in
  both modes (traced below), as the sign-off showed, and setup at FF and
  shift setup at SS move by +0.3 and +2.7 ps.
- r24 gave the worst path through the new gates 8.3 ps of hold at FF. It
  has +16.598 ps (``energy_25[10]`` through the detector to
  ``valid_26``).
- r24 found the hold through the ``energy_25`` nets risen at FF, from +2.3
  to +5.1 ps. It rises from +9.845 to +14.988 ps (``energy_25[12]`` to
  ``energy_26[12]``), for the same reason: each net gained a spare input.
- Setup through the change at SS falls from +602.199 to
  +506.598 ps, since ``valid_26`` now waits for the detector; r24
  read 110.1 ps before and after, through a neighbour. The clock leaf
  neighbour costs 1.0 ps of setup at SS (14.339 to 13.352 ps, the path
  ``u_cluster_stream.pending[209]_reg`` to ``shift_30[0]_reg``) and
  0.025 ps of hold at FF.
- No figure through the changed nets is negative, and the worst slack over
  the design stays positive, so the pass rule passes, as in run r24.

The hold change at FF
---------------------

The sign-off's worst hold at FF (func and shift) moves from the path
``u_score.g_two.product[6][5]_reg`` to ``key_operand[6]_reg_clone1/SI``
(+7.725 ps, unchanged by the ECO) to the path from
``u_accumulator.cluster_27[3]_reg`` to ``u_accum_mem0.u_ram/addr_in[3]``,
which falls from +7.817 to +7.037 ps (-0.780 ps). None of its nets or clock
pins was routed again: it differs only in parasitics that the rerouted
nets changed around it. The data arrive 0.031 ps later; the capture clock
at the SRAM's ``clk`` pin arrives 0.810 ps later:

.. list-table:: Capture clock of the SRAM at FF, derivative and ECO 2 (trials h1 and h2)
   :header-rows: 1

   * - Stage of the clock path
     - Change
     - Cause
   * - ``clknet_2_3_0_clk_regs``
     - +0.25 fF, +0.09 ps of wire delay to ``clkbuf_3_6__f_clk_regs``, +0.04 ps in that buffer
     - coupling to the rerouted ``_06983_`` and ``eco2_zero_high`` (0.28 fF and 0.11 fF in the ECO's SPEF)
   * - ``clknet_3_6__leaf_clk_regs``
     - +0.06 fF
     - coupling to ``eco2_any_4`` and ``eco2_none_2``
   * - ``clkbuf_sram_0`` (BUFx16f, 25.2 fF load)
     - +0.634 ps of cell delay, +1.22 ps of output slew
     - delay calculation, below
   * - ``clknet_sram_0`` to the SRAM's ``clk``
     - +0.025 ps of wire delay
     - the slower slew

``eco2_any_4``, a new net of the detector, now runs beside the SRAM's clock
pin: in the ECO's SPEF ``clknet_sram_0`` has 0.029 fF of coupling to it and
0.008 fF less ground capacitance at its far node. Its pi model changed from
C2 = 0.02595 fF, Rpi = 0.102 kohm, C1 = 25.221 fF to C2 = 0.02425 fF,
C1 = 25.237 fF. OpenSTA's effective-capacitance delay calculator (DMP)
takes its full pi algorithm only while C2 is at least a thousandth of C1,
and a model without C2 below that: C2/C1 fell from 1.029e-3 to 0.961e-3,
so the effective capacitance of ``clkbuf_sram_0`` went from 19.81 fF to the
whole 25.24 fF (``report_dcalc``, trials h1 and h2), and its table delay
from 14.04 to 15.01 ps. With the new coupling taken out of the ECO's SPEF
(trial h3) the worst hold is +7.045 ps, so the coupling itself is not the
cause; the small change of the far node's capacitance moved the ratio
across the calculator's threshold. The rerouted clock leaf net
``clknet_leaf_33_clk_regs`` is not on this path.

Faulty inputs
-------------

``make VARIANT=compact eco2-timing-faults`` (run r26, at ``ROUTE_THREADS=4``
beside run r27) gives the stage two faulty inputs and fails unless the
stage fails on both:

- **Three detector gates wired from far spares.** ``eco/eco2_fault.tcl``
  moves, by their connections only, the AOI21 at ``valid_26``'s D pin
  (``eco2_valid_nonzero``) to ``spare_0_AOI21x1_0``, 237.06 um away, the
  AND2 before it (``eco2_zero_high``) to ``spare_48_AND2x2_0``, 297.32 um
  from there, and the NOR2 of ``energy_25[6]`` and ``[8]``
  (``eco2_none_3``) to ``spare_0_NOR2x1_0``, 299.27 um from there. The ECO's
  route stage routed the 10 changed nets with 0 violations. The stage reads
  -708.944 ps of setup at SS from ``energy_25[8]_reg`` through the three
  gates to ``valid_26_reg``, and stops with ``eco2 timing: func at SS
  violated``.
- **A SPEF without one net.** ``eco/eco2_spef_drop.py`` removes the
  parasitics of ``eco2_valid_nonzero`` from the func SS session's SPEF of
  the routed ECO database, and the stage, given it, stops with ``eco2
  timing: 1 drivers with loads and 0 partly without parasitics, first
  spare_33_AOI21x1_0/Y``.

.. code-block:: text

   eco2 fault: moved eco2_valid_nonzero from spare_33_AOI21x1_0 at 158.00 87.08 to spare_0_AOI21x1_0 at 5.72 2.29 um, 237.06 um (x plus y) from 158.00 87.08
   eco2 fault: moved eco2_zero_high from spare_40_AND2x2_0 at 174.10 87.08 to spare_48_AND2x2_0 at 201.80 103.55 um, 297.32 um (x plus y) from 5.72 2.29
   eco2 fault: moved eco2_none_3 from spare_33_NOR2x1_1 at 156.38 87.08 to spare_0_NOR2x1_0 at 3.78 2.29 um, 299.27 um (x plus y) from 201.80 103.55
   eco2 route: 0 violations
   eco2 timing: after func setup at SS: worst -708.944 ps, worst through 38 touched nets -708.944 ps (36 of the change -708.944 ps, 2 neighbours 13.680 ps)
   Error: eco2_timing.tcl, 190 eco2 timing: func at SS violated, see build/eco2/fault/reports
   spef drop: 101 lines of eco2_valid_nonzero dropped
   Error: eco2_timing.tcl, 73 eco2 timing: 1 drivers with loads and 0 partly without parasitics, first spare_33_AOI21x1_0/Y
   eco2 timing faults: the stage failed on both faulty inputs, as it must

The target took 15 min 51 s, most of it the route.

The stage's two other new guards were seen failing by hand in the same
clone, each in one func SS session on the routed ECO database with its own
SPEF of that session: with a copy of the func SDC that ends in
``unset_propagated_clock [all_clocks]`` it stopped with ``eco2 timing:
clock clk is ideal``, and with run r25's list of touched nets, which has no
roles, with ``eco2 timing: net _06972_ has no role``.

Before the committed case, two weaker faults were tried in a scratch clone
with the same scripts and a shorter ``ECO2_FAULT_NETS``. With only the AOI21
moved (237 um), setup through the change at SS fell from +506.598 to
+3.216 ps, the worst over the design to +3.216 ps, and the pass rule
passed. With the AOI21 and the NOR2 moved, through the change read
+16.320 ps and the rule passed again. Both changes meet timing, so the rule
rightly passes them; a far spare that still meets timing is the floorplan
check's to judge (its spare reach), not the timing stage's.

``make VARIANT=compact eco2-timing-libs-test``, which ``make ci`` runs,
checks the Liberty copies (each of the six SEQ libraries loses 10 lines,
each the open arc's condition of one of its 10 clock gates, and gains none)
and runs the script again on its own output, which it refuses: "no
conditioned clock arc in ICGx1_ASAP7_75t_L, ..."

Not done
--------

ECO 2's stage was not run on the final database (after fill), which the
sign-off times. ECO 1's stage keeps its two scenes in one session. The
shift-mode views of ``flow/views.tcl`` and their read-back read the kit's
libraries too and were not checked for registers left untimed behind clock
gates (``flow/scan_en_timing.tcl`` holds no case on scan_en).
