r07: make signoff from a clean checkout
======================================

``make signoff SIGNOFF_ARGS=--record THREADS=4 ROUTE_THREADS=8`` started on
a fresh clone of commit e18ac33 with an empty build folder. The floorplan
and scan check then failed on chain 3, whose scan output the clone stage
had moved to a clone, so the clone stage was fixed (commit 63a4779) and the
run resumed at stage 6, the first stage whose script changed. Before the
ECO stage the checkout was moved to commit 70db1a1, which changes only the
ECO script and the pending list.

Two ``make signoff`` processes were started in that checkout by mistake and
ran side by side from stage 6 to the end, writing the same files. The flow
repeats exactly at a fixed thread count and neither process failed, but the
sign-off and the own checks were then run once more, alone, on the finished
database at commit 55080d3 (``make signoff`` with every build stage marked
up to date). The figures below are from that second sign-off run. The scan
trace fix of 55080d3 came from the first run of the own checks, where the
trace rejected 14 clones of ``u_score.score_shift15[0]`` whose D came from a
clone of the register that drives it.

.. list-table:: Flow figures
   :header-rows: 1

   * - Point in the run
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Other
   * - placement (estimated)
     - -6.5
     - n/a
     - 199 clones of 36 registers, SLVT 0.6%
   * - clock tree and repair
     - -2.5
     - +9.2
     - 9,594 hold buffers
   * - global route and repair
     - -18.6
     - +8.3
     - overflow 0
   * - detailed route, extracted, before the ECO
     - -10.6
     - +6.1
     - 0 router violations
   * - after the ECO (6 cells new or resized, design routed again)
     - +7.9
     - +3.9
     - 0 router violations

.. list-table:: Sign-off figures (extracted parasitics, one corner per session)
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS / TT / FF
     - +7.9 / +174.9 / +239.2 ps
   * - hold slack, func, SS / TT / FF
     - +19.4 / +13.3 / +3.9 ps
   * - setup slack, shift, SS
     - +5,560 ps
   * - clock latency, skew, slew at TT
     - 238 ps, 95 ps, 46.4 ps
   * - port skew at SS
     - 48.1 ps against 44.55 (8 of 220 port registers over)
   * - placed cells, cell area, utilization
     - 66,211, 9,039 um2, 61.5%
   * - power on the workload, static drop
     - 45.7 mW, 1.22% (8.6 mV)
   * - wire length, router violations, DRC
     - 320,665 um, 0, 0

Verdict: SIGNOFF FAIL, 25 checks passed, clocks and electrical failed, and
lock, frozen, antenna, rebuilt, levels, faults and record not applicable
(record because this run wrote ``runs/signoff.csv`` first). The electrical
failure is the slew of one net at every corner in both modes (351 ps at SS,
382 ps at FF, 320 allowed) and the clocks failure the port skew above. The
run had the pending list of commit 55080d3, with neither item in it; the
rows for both were added while it ran. ``signoff run --only
electrical,clocks`` on the same database with the new rows then gave
SIGNOFF PARTIAL with both checks open, so with the committed pending list
the whole run stands open on those two items. ``make views`` wrote the
abstract LEF, the netlist, the GDS and a timing model, SDC and SPEF for each
of SS, TT and FF, and the make target ended with exit 1 because of the
sign-off verdict and the clock report.

Own checks, all in ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan and scan check
     - pass (8 chains of 893 and 894 flops, 7,150 scan flops)
   * - per-stage report, sign-off SS parasitics
     - pass, all 14 stages within 124 ps of the slowest (key products)
   * - clock report
     - fail: skew 72.2 ps at SS (limit 40), 56.0 at TT; insertion 199.4 ps
       at SS (limit 300)
   * - Vt report
     - pass, SLVT 4.2% (limit 32%)
   * - fanout report
     - pass, 1,839 registers, largest 24 sinks
   * - scan enable timing, SS and FF
     - pass, 7,428 endpoints, worst setup +2,579.5 ps, worst hold
       +3,832.2 ps at SS
   * - scan shift simulation
     - pass, 8 chains, 0 of 958 bits wrong (after the trace fix)
   * - four-state Icarus runs
     - pass, reset_mid and spacing with no unknown control output

Still open, with rows in ``signoff/pending``: the slew of one score-array
control net that placement repair buffered (a BUFx10 driving 66 loads), the
port skew at SS (8 of 220 port registers more than 44.55 ps from the mean,
the worst an assignment output register 48 ps early), and the clock skew of
the own report. The next step for the slew is a repair_design pass with the
sign-off parasitics in the ECO stage before its reroute, judged at every
corner, since the net is worst at FF. The port registers need their leaf
nets moved later by a buffer, which the leaf balancing tried in r05 did not
do in a converging way.
