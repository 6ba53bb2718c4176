Kingcup-CLU runs
================

One row per flow run that decided something. Slack figures are at the SS
corner with the functional constraints, 5% OCV and 27 ps of setup
uncertainty, and with placement-estimated parasitics unless the stage says
otherwise. Each run has a short record beside this table.

.. list-table::
   :header-rows: 1
   :widths: 10 12 14 10 10 10 10 10 12 12

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Cells
   * - r01
     - 851a75c
     - synthesis, ``KEY_DIMS`` 2 and 4
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 6,833 and 8,756
     - 49,370 and 62,371
   * - r02
     - 7cbc83b
     - placement
     - -8.2
     - -166.2
     - -7.6 (ideal clock, before hold repair)
     - not run
     - not run
     - 7,826
     - 53,064
   * - r03
     - d06cb60
     - placement
     - -16.3
     - -181.5
     - -7.6 (ideal clock, before hold repair)
     - not run
     - not run
     - 7,843
     - 53,346
   * - r04
     - dc06bd2
     - routed, GDS, sign-off by groups
     - -58.5 (sign-off, extracted)
     - see record
     - +6.8 at FF (sign-off)
     - 0
     - 0 router violations; deck DRC see record
     - 9,082
     - 66,629
   * - r05
     - 5cd56d5
     - global route (stopped in detailed route)
     - -6.4 at placement, -92.1 at global route (no setup repair there)
     - -145.7 at placement
     - -32.5 at FF after the tree, before the global-route pass
     - 0
     - not run
     - 7,943 at placement
     - 54,532 at placement
   * - r06
     - 2333ddf, ECO from 70db1a1
     - routed, ECO, GDS, sign-off in full
     - +11.8 (sign-off, extracted)
     - 0
     - +6.0 at FF (sign-off)
     - 0
     - 0 router violations; deck DRC passes
     - 9,106
     - 66,674
   * - r07
     - e18ac33, from stage 6 at 63a4779
     - ``make signoff`` from a clean checkout
     - +7.9 (sign-off, extracted)
     - 0
     - +3.9 at FF (sign-off)
     - 0
     - 0 router violations; deck DRC passes
     - 9,039
     - 66,211
   * - r08 (a to j)
     - cb9104d and its working tree; g from stage 5
     - clock tree stage, variants on the r07 placement (a to f) and a new one (g to j)
     - -9.2 after the tree stage (g)
     - -45.1 (g)
     - +5.6 at FF (g), 1,575 hold buffers against 9,594
     - not run
     - not run
     - see record
     - 60,647 (g)
   * - r09
     - 10aae8b
     - ``make signoff`` from a clean checkout, one process (release 1.0)
     - -15.1 (sign-off, extracted)
     - -318.9 (sign-off)
     - -8.7 at FF (sign-off), 1,937 hold buffers
     - 0
     - 0 router violations; deck DRC passes
     - 8,705
     - 61,099
   * - r10
     - 10aae8b with an incremental ECO route (not committed)
     - ECO stage on the r09 routed database, failed with 283 router violations
     - -21.3 (ECO check, extracted)
     - -659.4
     - -7.0 at FF
     - 0
     - 283 router violations
     - n/a
     - n/a
   * - r11 (a to c)
     - working tree after 5ef5a48
     - a: through the ECO's first round; b: tree stage; c: synthesis (record r11)
     - -13.5 after the ECO round (a); -44.4 after the tree (b)
     - -241.9 (a)
     - -3.3 at FF (a); 2,209 hold buffers (b)
     - 0
     - 0 router violations (a)
     - 6,812.9 synthesized (c, as r12)
     - 49,036 synthesized (c)
   * - r12
     - 93402ee
     - ``make signoff``, stopped in the ECO stage (RSZ-0074)
     - -17.0 (ECO input, extracted)
     - -101.0
     - -8.8 at FF, 1,590 hold buffers after the tree
     - 0
     - 0 router violations
     - n/a
     - 60,651 after the tree
   * - r13
     - 72ba38f
     - ``make signoff``, stopped in the ECO stage (RSZ-0074)
     - -19.6 (ECO input, extracted)
     - -115.9
     - -8.7 at FF
     - 0
     - 0 router violations
     - n/a
     - n/a
   * - r14
     - e1fe606
     - ``make signoff``: ECO round 2 crashed; sign-off continued by hand from round 1 (record r14)
     - -19.6 (sign-off, extracted)
     - -126 (sign-off)
     - -0.3 at FF (sign-off), 1,794 hold buffers
     - 0
     - 0 router violations; deck DRC passes
     - 8,695.3
     - 60,947
   * - r15a
     - 2d6fcc0 and working tree
     - synthesis variants; tree stage up to balancing
     - n/a (netlists timed without wires, record r15a)
     - n/a
     - n/a
     - n/a
     - n/a
     - 6,812.9 to 6,885.1
     - 49,032 to 49,654
   * - r15
     - 20204dd
     - ``make signoff``: SIGNOFF FAIL (setup at SS)
     - -1.6 (sign-off, extracted)
     - -1.6 (sign-off)
     - +6.4 at FF (sign-off), 1,620 hold buffers
     - 0
     - 0 router violations; deck DRC passes
     - 8,679.6
     - 60,602
   * - r16
     - b231ee2
     - ``make signoff``, its ECO stage started again after a stray kill (record r16): SIGNOFF FAIL on stale pending rows only
     - +9.6 (sign-off, extracted)
     - 0
     - +6.6 at FF (sign-off), 1,489 hold buffers
     - 0
     - 0 router violations; deck DRC passes
     - 8,547.0
     - 58,946
   * - r17
     - b231ee2
     - ``make signoff``, stopped in detailed route for r18
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - r18
     - ae69e88
     - ``make signoff``, one process: SIGNOFF PASS, every own check passes
     - +9.6 (sign-off, extracted)
     - 0
     - +6.6 at FF (sign-off), 1,489 hold buffers
     - 0
     - 0 router violations; deck DRC passes
     - 8,547.0
     - 58,946
   * - r18a
     - 1d70e5b (r18's build)
     - ``signoff run --only drc,mutants --seed 1..4`` on r18's build: no DRC marker, nine new survivors, six caught by new cases
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 in 4 x 56 windows
     - n/a
     - n/a
   * - r18b
     - scripts of 229ac02, on r18's database
     - ECO 1 trials: first trial -7.4 ps setup from a long stub on a port register; second, with the decode at the port registers, met
     - +9.7 (OpenROAD extraction)
     - 0
     - +6.6 at FF
     - n/a
     - 0 router violations
     - 8,547.6
     - 58,952
   * - r19
     - 229ac02
     - ``make signoff``, one process: SIGNOFF PASS for the base and for ECO 1, every own check passes on both (release 1.2)
     - +9.6 base, +9.7 ECO 1 (sign-off)
     - 0
     - +6.6 at FF, both (sign-off)
     - 0
     - 0 router violations; deck DRC passes, both
     - 8,547.0 base, 8,547.6 ECO 1
     - 58,946 base, 58,952 ECO 1
   * - r20
     - 9710ca6
     - base through global route in a fresh clone after the flow gained variant settings: every stage database byte for byte r19's
     - as r19
     - as r19
     - as r19
     - 0
     - not routed
     - as r19
     - as r19
   * - r21
     - 9710ca6
     - compact derivative, first trial: placement, tree, global route and route judged against the base; logic checks pass on the routed trial
     - -9.3 placed, -1.0 GRT, +9.0 after the ECO
     - -72.0 placed
     - -0.2 at FF after the ECO (one scan path)
     - 0
     - 0 router violations
     - 8,045.0 placed
     - 55,584 placed
   * - r22
     - 08919bb
     - compact derivative: SIGNOFF PASS, every own check passes, views renamed and read back
     - +8.8 (sign-off)
     - 0
     - +7.7 at FF (sign-off)
     - 0
     - 0 router violations; deck DRC passes
     - 8,628.9
     - 59,480
   * - r23
     - 0f7edfc
     - ``make signoff``, one process: SIGNOFF PASS for the base, ECO 1 and the compact derivative, every own check passes on all three (release 2.0)
     - +9.6 base, +9.7 ECO 1, +8.8 compact (sign-off)
     - 0
     - +6.6 base and ECO 1, +7.7 compact, at FF (sign-off)
     - 0
     - 0 router violations; deck DRC passes, all three
     - 8,547.0, 8,547.6, 8,628.9
     - 58,946, 58,952, 59,480
   * - r24
     - 8600430
     - ECO 2 on run r23's derivative by metal only: 14 spares wired, 36 nets rerouted, SIGNOFF PASS recorded; the floorplan check fails on the reach of used spare kinds (release 2.1)
     - +8.8 (sign-off)
     - 0
     - +7.0 at FF (sign-off)
     - 0
     - 0 router violations; deck DRC passes
     - 8,628.9
     - 59,480
   * - r25
     - 8600430
     - ``make signoff``, one process, four designs: SIGNOFF PASS for the base, ECO 1, the compact derivative and ECO 2; every own check passes except ECO 2's floorplan check (spare reach, pending); make fails on it (release 2.1)
     - +9.6 base, +9.7 ECO 1, +8.8 compact and ECO 2 (sign-off)
     - 0
     - +6.6 base and ECO 1, +7.7 compact, +7.0 ECO 2, at FF (sign-off)
     - 0
     - 0 router violations; deck DRC passes, all four
     - 8,547.0, 8,547.6, 8,628.9, 8,628.9
     - 58,946, 58,952, 59,480, 59,480
   * - r26
     - 8907a99
     - ECO timing against sign-off on run r25's databases: trials, ECO 2's corrected stage before and after, ECO 1's stage, the stage's faulty inputs (two faulty copies of the ECO database); no release database built
     - +8.807 derivative and ECO 2 (ECO 2's stage, equal to sign-off)
     - 0
     - +7.725 derivative, +7.037 ECO 2, at FF (ECO 2's stage, equal to sign-off)
     - n/a
     - n/a
     - n/a
     - n/a
   * - r27
     - f6f57a7
     - ``make signoff``, one process, four designs, with the corrected ECO timing stages: SIGNOFF PASS for all four, every database byte for byte run r25's; every own check passes except ECO 2's floorplan check (spare reach, pending); make fails on it
     - +9.6 base, +9.7 ECO 1, +8.8 compact and ECO 2 (sign-off)
     - 0
     - +6.6 base and ECO 1, +7.7 compact, +7.0 ECO 2, at FF (sign-off)
     - 0
     - 0 router violations; deck DRC passes, all four
     - 8,547.0, 8,547.6, 8,628.9, 8,628.9
     - 58,946, 58,952, 59,480, 59,480
   * - r28
     - 101b942
     - ``make signoff SIGNOFF_ARGS=--record``, one process, four designs, power and static drop at SS: SIGNOFF PASS for all four; drop 1.40% VDD and 1.31% VSS (base, ECO 1), 1.19% and 1.24% (compact, ECO 2) at 46.9 mW; only the power figures of the record moved; every own check passes except ECO 2's floorplan check (spare reach, pending); make fails on it
     - +9.6 base, +9.7 ECO 1, +8.8 compact and ECO 2 (sign-off)
     - 0
     - +6.6 base and ECO 1, +7.7 compact, +7.0 ECO 2, at FF (sign-off)
     - 0
     - 0 router violations; deck DRC passes, all four
     - 8,547.0, 8,547.6, 8,628.9, 8,628.9
     - 58,946, 58,952, 59,480, 59,480
