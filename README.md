# Kingcup-CLU

Kingcup-CLU is the hit clusterer of the endcap calorimeter trigger: a small
attention network that gives every calorimeter hit of one detector sector one
of the 16 learned cluster slots of its region, answers each hit on the east
edge exactly 28 cycles after it entered on the west edge, and streams the
energy sums of every touched cluster when an event ends. It is one flat ASAP7
hard macro, `kingcup_clu`, at 891 ps (1.122 GHz), with about 50,000 cells and
four SRAM macros. The chip carries 24 copies.

![Routed compact derivative, run r22 (release 2.0)](doc/images/routed_compact.png)

The picture is the routed compact derivative of run r22, which release 2.0
hands over (signal and supply wiring on M2 to M7 by colour over the cell
outlines): the weight and query memories (left) and the two accumulator
banks (right) stand against the north edge of a 207.36 x 105.84 um outline,
hits enter on the west edge and results leave on the east edge. Release 1.2,
the same function in the 225.72 x 115.02 um outline of release 1.1, is
pictured in `doc/images/routed.png` (run r19).

**Status: release 2.1, signed off by the sign-off command with one own check
open.** Run r28 is one `make signoff SIGNOFF_ARGS=--record` in a fresh clone
of commit 101b942, in one process, with power and static drop measured at SS
(0.63 V, 100 C), where the requirements set their targets. It rebuilt and
signed off the base (release 1.1's database), ECO 1 on it (release 1.2), the
compact derivative (release 2.0) and ECO 2 on the derivative's routed
database (release 2.1), and gave SIGNOFF PASS for all four. On the workload
at SS each draws 46.9 mW, and the static drop is 1.40% on VDD and 1.31% on
VSS for the base and ECO 1, and 1.19% and 1.24% for the derivative and
ECO 2, against 3% per rail, so the power grid is unchanged. Of the recorded
sign-off figures only the power moved; every other one equals its recorded
value (run record r28). Every own check passed on each database except
one: ECO 2's floorplan check fails on the reach of the spare kinds that the
change used up, which stands in `signoff/pending` (`eco2_spare_reach`), so
that `make signoff` ends with a failure. Release 2.0 came from run r23
(commit 0f7edfc), release 1.2 from run r19 (commit 229ac02).

Run r18 is one `make signoff SIGNOFF_ARGS=--record`
in a fresh clone of commit ae69e88, in one process, and the sign-off command
gives SIGNOFF PASS with an empty pending list: setup +9.6 ps at SS, hold
+6.6 ps at FF, clocks, electrical, DRC, LVS, IR drop (then at TT), equivalence, the
register match, gate-level simulation and mutants among its checks. Every
own check passes on the same database: clock insertion 283.9 ps and skew
39.4 ps at SS, fanout (no register over 24 sinks), per-stage balance, Vt
share, scan-enable timing, the scan chain trace, the four-state run, the
floorplan and scan check, the memory-enable check and the hand-off views'
read-back at every corner. The design carries 1,489 hold buffers in 58,946
placed cells (run record r18).

## Release 2.1 (ECO 2 on the compact derivative)

Release 2.1 changes one rule of release 2.0 by metal only: a hit whose energy
field is zero adds nothing and touches no cluster, so a masked cell's hit
still gets its assignment word but no longer streams a cluster word with zero
sums (*Kingcup-CLU interface*, "Accumulation"). Releases 1.1, 1.2 and 2.0
keep the old rule. The derivative's sources and scripts are unchanged, so
`make VARIANT=compact` still rebuilds release 2.0. The RTL, model and
testbench changes are patches in `eco/` (`eco2_*.patch`) that make applies
after ECO 1's to a copy under `build/eco2/src`, and `eco/eco2_edit.tcl` wires
14 of the derivative's spare gates (clusters 33, 40 and 37) into a zero
detector in front of `valid_26` on `build/kingcup_clu_compact/final.odb`. No
cell is added, removed, moved or resized. The changed nets are routed over
the kept wiring, and every net whose wiring changed is timed before and
after at SS and FF in both modes. The ECO has its own sign-off configuration,
`signoff/kingcup_clu_compact_eco2.toml`, with the same limits, the
derivative's die-area goal and a frozen table that holds the ports, pins,
pin order, outline, clock tree, placement, base layers and every layer from
V6 up.

Release 2.1 is commit c23a8bd (tag `v2.1`), which records run r25. Its build
inputs are those of commit 8600430, on which runs r24 and r25 ran; the
commits after it add the run records, the documents, the picture of the
change with its script, and a corrected comment in `eco/eco2_edit.tcl`.
Commit f6f57a7 changed the ECO timing stages only, and run r27 rebuilt every
database of release 2.1, byte for byte, from it; the records of runs r26 and
r27 are in commit 14be90a. Run r28 (commit 101b942) signed it off again with
power and static drop at SS. The
hand-off views are those of `make VARIANT=compact eco2-views`, in `build/eco2/views/`, under the name
`kingcup_clu_compact`.

| Target | Release 2.0, run r22 | Release 2.1, run r24, repeated by runs r25 (commit 8600430) and r27 (commit f6f57a7) |
|---|---|---|
| Sign-off | SIGNOFF PASS, 29 checks | SIGNOFF PASS, frozen table passes; 29 checks in r24, 30 with the record check in r25 and r27 |
| Setup at SS, 891 ps | +8.8 ps | +8.8 ps |
| Hold at FF | +7.7 ps | +7.0 ps |
| Cells added, removed, moved, resized | n/a | 0, 0, 0, 0 (goals: at most 0 each) |
| Nets routed again | n/a | 36: the 34 that the change needs and 2 neighbours the router moved (goal: at most 38) |
| Layers changed | n/a | M1 to M6 and V1 to V5; V6 to M9 unchanged |
| Placed cells, wire length | 59,480, 294,098 um | 59,480, 294,504 um |
| Power on the workload at SS, static drop on VDD and VSS (run r28) | 46.9 mW, 1.19% and 1.24% | 46.9 mW, 1.19% and 1.24% |
| Clock insertion and skew at SS | 287.2 ps, 39.8 ps | 287.2 ps, 39.8 ps |
| Equivalence | with release 1.2's RTL, resynthesised | with the RTL patched by ECO 1 and ECO 2, resynthesised |
| Bench, mutants | 12 runs; 29 of 30, 19 of 20 | 12 runs (`eco2/zero_energy` and `eco2/saturation` new); 29 of 30, 19 of 20 |
| Own checks | all pass | 9 of 10 pass; the floorplan check fails on the reach of the spare kinds that the ECO used up (pending list, `eco2_spare_reach`) |
| Views read back at SS, TT, FF | no failure | no failure; LEF equal to release 2.0's |

![ECO 2's changed wiring between the accumulator banks, run r25](doc/images/eco2_change.png)

The picture (`make VARIANT=compact eco2-picture`, run r25) shows only the
wires and vias that ECO 2 changed, in colour by layer, over the kept wiring
in grey, in the 34 x 42 um window between the accumulator banks that holds
the `energy_25` registers (left column) and the three spare clusters used.

ECO 2's own timing stage (`eco/eco2_timing.tcl`) times the derivative and
the routed ECO database at SS and FF in both modes, one corner and mode a
session, on its own extraction read back as SPEF and on Liberty copies whose
clock gates pass the clock while scan_en holds them open. Run r26 (commit
8907a99) ran it on run r25's databases, and every worst figure equals the
sign-off's. Its pass rule fails on a negative slack through a changed net or
on a negative worst slack below the derivative's, and was seen failing on a
copy with three detector gates wired from far spares (run record r26).

| Worst slack, ps (ECO 2's stage, run r26) | Derivative | ECO 2 |
|---|---|---|
| func setup at SS: design, through the change, clock leaf neighbour | 8.807, 602.199, 14.339 | 8.807, 506.598, 13.352 |
| func hold at FF: design, through the change, through the new gates | 7.725, 9.845, n/a | 7.037, 14.988, 16.598 |
| shift setup at SS, shift hold at FF: design | 5587.896, 7.725 | 5590.593, 7.037 |

These replace the figures of run r24, which the stage then read without
parasitics (+42.3 ps of setup at SS and -22.1 ps of hold at FF on the
derivative; design review finding 44).

The floorplan check counts each spare kind's reach from the clusters that
still hold it free. ECO 2 used the only NAND2, NAND3 and AND2 of clusters 33
and 40, the only OAI21 of clusters 33 and 37 and the only AOI21 and both NOR2
of cluster 33, and cluster 33 is the only cluster within 20 um of the
accumulator's stage-25 registers. So 987 of 58,794 cells are now beyond
20 um of a cluster with a free NAND2, NAND3 or AND2 (worst 34.0 um). That
stays open in `signoff/pending` (design review finding 43). The hold report
and the hold step judge the flow's stage databases, which an ECO has none
of, so they apply to the derivative alone.

## Release 2.0 (compact derivative)

Release 2.0 is a second tape-out variant beside release 1.2: its function
(the base RTL with ECO 1's patches, resynthesised, and no other RTL change) in
an outline derived from 65% starting utilization instead of 54%, with 49
clusters of spare cells for later fixes by metal only (*Kingcup-CLU
specification*, "Compact derivative"). Its settings are in
`flow/variants/compact.mk` and its sign-off configuration is
`signoff/kingcup_clu_compact.toml`, which includes the locked limits
unchanged and adds a die-area goal of 21,947.0 um2, the derived outline. `make
VARIANT=compact gds` builds it into `build/kingcup_clu_compact/`, and `make
VARIANT=compact signoff-variant` signs it off and runs every own check on
it. Its views are renamed `kingcup_clu_compact` by script, so that a library
can hold both macros (*Kingcup-CLU integration notes*, "Release 2.0").

Release 2.0 is commit 2478d24 (tag `v2.0`), which records run r23. Its build
inputs are those of commit 0f7edfc; the commits after it add the run's records, the documents, CI's floorplan check of the
derivative, which now names its database, and the congestion maps. The hand-off views are those of `make VARIANT=compact
views`, in `build/kingcup_clu_compact/views/`. The figures below are those of
runs r19 and r22, which run r23 repeated exactly.

| Target | Specification | Release 1.1 and 1.2, run r19 (commit 229ac02) | Release 2.0, run r22 (commit 08919bb) |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS, both | PASS, 28 checks |
| Setup at SS, 891 ps | >= 0 | +9.6 ps, +9.7 ps | +8.8 ps |
| Hold at FF | >= 0 | +6.6 ps | +7.7 ps |
| Die | locked goal at most 25,962.4 um2; derivative's goal at most 21,947.0 um2 | 225.72 x 115.02 um, 25,962.3 um2 | 207.36 x 105.84 um, 21,947.0 um2 (15.5% less) |
| Starting utilization | 54% (base), 65% (derivative) | 54.4% planned, 54.8% at placement start | 65.0% planned, 65.5% at placement start |
| Placed cells, cell area | about 50,000 cells | 58,946, 8,547.0 um2 | 59,480, 8,628.9 um2 |
| Wire length | | 283,789 um | 294,098 um |
| Clock insertion and skew at SS | 300 ps, 40 ps | 283.9 ps, 39.4 ps | 287.2 ps, 39.8 ps |
| Hold buffers | | 1,489 | 1,609 |
| Power on the workload at SS, static drop on VDD and VSS (run r28) | 3% per rail at SS | 46.9 mW, 1.40% and 1.31%, both | 46.9 mW, 1.19% and 1.24% |
| SLVT share | at most 32% | 5.6% | 5.0% |
| Fanout of score and normalizer registers | at most 24 | largest 24 | largest 24 |
| Per-stage balance | within 180 ps of the slowest | 0 of 14 over | 0 of 14 over |
| Latency, hit interval | 28 cycles, 4 cycles | 28, 4.0 | 28, 4.0 (patched bench, 12 runs) |
| Scan shift, scan_en timing, four-state | every chain flushes | 958 bits, none wrong; passes | 964 bits, none wrong; 7,748 endpoints; passes |
| Spare cells | within about 20 um of every cell | none | 49 clusters, 686 cells, 72.2 um2; worst cell 18.5 um from one |
| Views read back at SS, TT, FF | no failure | `kingcup_clu`, no failure | `kingcup_clu_compact`, no failure |

## Release 1.2 (ECO 1)

Release 1.2 adds one function as an ECO on the signed-off database of
release 1.1: an accepted configuration word with target 3 clears the sticky
link-error flag, so the chip can clear it at the start of a run without a
reset (*Kingcup-CLU interface*, "Link-error flag"). The frozen design's
sources and scripts are unchanged, so `make` still rebuilds the release 1.1
database. The RTL, model and testbench changes are patches in `eco/` that
make applies to a copy under `build/eco1/src`, and `eco/eco1_edit.tcl` adds
six gates to `build/kingcup_clu/final.odb` in free sites beside the logic
that they join, moving no cell. Only the touched nets are routed again, over
the kept wiring. The ECO has its own sign-off configuration,
`signoff/kingcup_clu_eco1.toml`, with the same limits, a frozen table
against the release 1.1 database and its own goals.

Release 1.2 is commit db290bb (tag `v1.2`). Its build inputs are those of
commit 229ac02, on which run r19
ran (one `make signoff SIGNOFF_ARGS=--record` in a fresh clone, in one
process, which builds and signs off both the base design and the ECO). The
release commit adds only run r19's records and sign-off figures, the
documents, the routed picture and a comment in the ECO's configuration. The hand-off views are those of `make eco1-views`, built from
the ECO database in `build/eco1/views/`. The pins, the outline, the clock tree
and every placed cell are those of release 1.1, so a chip floorplan made for
release 1.1 takes release 1.2 as it is; only the netlist, the timing models,
the SPEF and the GDS change.

| Target | Base design (release 1.1 database), run r19 | ECO 1 (release 1.2), run r19 |
|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, frozen table passes |
| Setup at SS, 891 ps | +9.6 ps | +9.7 ps |
| Hold at FF | +6.6 ps | +6.6 ps |
| Cells added, removed, resized, moved | n/a | 6, 0, 0, 0 (goals: at most 7, 0, any, 0) |
| Nets routed again | n/a | 14: the 13 that the gates need and one neighbour the router moved (goal: at most 14) |
| Placed cells, cell area | 58,946, 8,547.0 um2 | 58,952, 8,547.6 um2 |
| Power on the workload at SS, static drop on VDD and VSS (run r28) | 46.9 mW, 1.40% and 1.31% | 46.9 mW, 1.40% and 1.31% |
| Clock insertion and skew at SS | 283.9 ps, 39.4 ps | 283.9 ps, 39.4 ps |
| Equivalence | with the release 1.1 RTL | with the patched RTL, resynthesised |
| Bench, mutants | 11 runs; 29 of 30, 19 of 20 | 12 runs (4 from `tests/cases/eco1/`); 29 of 30, 19 of 20 |
| Own checks | all pass | all pass: scan trace, four-state, clock and port skew, fanout, per-stage report, Vt, scan_en timing, memory enable, floorplan, views read back at SS, TT and FF |

## Release 1.1

Release 1.1 is commit 1d70e5b, the first signed-off hand-off. Its build
inputs are those of commit ae69e88, on which run r18 ran; the release commit
adds only the run's records, the documents and the routed picture. The tag
`v1.1` marks the same commit, but a clone does not carry tags, so the
commits are what identify the release. It hands over what release 1.0 did,
built and read back the same way, now with SIGNOFF PASS and an empty pending
list: a hard macro of 225.72 x 115.02 um with 58,946 placed cells, the views
of `make views` at SS, TT and FF, and the integration notes (*Kingcup-CLU
integration notes*), whose figures are those of run r18.

## Release 1.0

Release 1.0, superseded by release 1.1, is commit 4d770d9 (tag `v1.0`).
Its build inputs are those of commit 10aae8b, on which run r09 ran; the
release commit adds only the run's records, the documents and the pending
list. What it hands over:

- a routed, DRC- and LVS-clean hard macro of 225.72 x 115.02 um with 61,099
  placed cells, built by `make gds` from this repository alone;
- the views of `make views` (GDS, abstract LEF, netlist, Liberty, SDC of
  both modes and SPEF at SS, TT and FF, and the mean register clock arrival
  per corner), read back by `make views-check`, which passed at every
  corner in run r09;
- the integration notes (*Kingcup-CLU integration notes*).

It is not signed off. Setup at SS (-15.1 ps), hold at FF (-8.7 ps), the
clock insertion delay and the register fanout stay open in
`signoff/pending`, each with its cause in the run record of r09.

## RTL freeze

The RTL is frozen at commit 5cd56d5. From there on an RTL change needs a
reason from a report, a review or a failing test. The outline that 54% of
the frozen netlist gives (flops counted at scan-flop size) is committed to
the floorplan:

| | Width (um) | Height (um) |
|---|---|---|
| die | 225.72 | 115.02 |
| core | 221.40 | 110.70 |

## Targets and results

Base figures are from run r18 (commit ae69e88), which run r19 repeated, unless
the row names another run (record r09 for release 1.0). The compact
derivative's are from run r22 (commit 08919bb), its signed-off run, and
release 2.1's from run r24, the ECO's signed-off run on run r23's database of
the derivative.

| Target | Specification | Base, run r18 (commit ae69e88) | Compact derivative, run r22 (commit 08919bb) | Release 2.1 (ECO 2 on the derivative), run r24 (commit 8600430) |
|---|---|---|---|---|
| Clock at SS, 5% OCV, 27 ps uncertainty | 891 ps, WNS >= 0 | +9.6 ps setup at SS (sign-off); r14: -19.6 ps, r09: -15.1 ps | +8.8 ps setup at SS (sign-off) | +8.8 ps setup at SS (sign-off) |
| Hold, 8 ps uncertainty | >= 0 | +6.6 ps at FF (sign-off); r14: -0.3 ps, r09: -8.7 ps | +7.7 ps at FF (sign-off) | +7.0 ps at FF (sign-off) |
| Shift mode at 10 ns | met | setup +5,535 ps at SS, hold as in func | setup +5,588 ps at SS, hold as in func | setup +5,591 ps at SS, hold as in func |
| Latency, hit to assignment word | exactly 28 cycles | 28 minimum, 28 maximum (bench workload) | 28 minimum, 28 maximum (patched bench workload) | 28 minimum, 28 maximum (ECO 2 bench workload) |
| Hit interval, sustained | one hit every 4 cycles | 4.0 cycles (bench workload) | 4.0 cycles (patched bench workload) | 4.0 cycles (ECO 2 bench workload) |
| Size | about 50,000 cells | 49,650 synthesized, 58,946 placed with 1,489 hold buffers; r14: 60,947 with 1,794; r07: 66,211 with 10,025 | 49,574 synthesized, 59,480 placed with 1,609 hold buffers and 686 spare cells | 49,698 synthesized from the patched RTL; 59,480 placed, none added |
| Starting utilization | 54% | 54.1% planned | 65% for the derivative: 65.0% planned, 65.5% at placement start | as the derivative |
| Outline | 2:1 rectangle, die at most 25,962.4 um2 | die 225.72 x 115.02 um, core 221.40 x 110.70 um | die 207.36 x 105.84 um (21,947.0 um2, at most 21,947.0), core 203.04 x 101.52 um | as the derivative, die-area goal met |
| SLVT share | at most 32% of cells | 5.6% (own report) | 5.0% (own report) | 5.0% (own report) |
| Sinks of score and normalizer registers | at most 24, through buffers and inverters | largest 24, none over (own report); r09: 7 over, largest 40 | largest 24, none over (own report) | largest 24, none over (own report) |
| Per-stage balance | every stage within 180 ps of the slowest | 0 of 14 stages over (own report) | 0 of 14 stages over (own report) | 0 of 14 stages over (own report) |
| Clock insertion and skew at SS | 300 ps, 40 ps | 283.9 ps, 39.4 ps (own report, sign-off parasitics); r14: 314.9 and 36.2 | 287.2 ps, 39.8 ps (own report, sign-off parasitics) | 287.2 ps, 39.8 ps (own report, sign-off parasitics) |
| Clock slew, port skew | Liberty limits; within 44.55 ps of the mean | sign-off clocks check passes; worst port register 17.7 ps from the mean at SS (own report) | sign-off clocks check passes; worst port register 16.9 ps from the mean at SS (own report) | sign-off clocks check passes; worst port register 16.9 ps from the mean at SS |
| Slew, capacitance | Liberty limits | sign-off electrical check passes | sign-off electrical check passes | sign-off electrical check passes |
| Static drop on the workload at SS | 3% per rail at SS | 1.40% VDD, 1.31% VSS at 46.9 mW (sign-off ir check, run r28) | 1.19% VDD, 1.24% VSS at 46.9 mW (sign-off ir check, run r28) | 1.19% VDD, 1.24% VSS at 46.9 mW (sign-off ir check, run r28) |
| DRC, LVS | clean | 0 router violations; deck DRC and LVS pass | 0 router violations; deck DRC and LVS pass | 0 router violations; deck DRC and LVS pass |
| RTL against the final netlist | proved | register match and equivalence pass | register match and equivalence pass, spares in place | register match and equivalence pass against the patched RTL |
| Scan shift, scan enable timing, four-state run | every chain flushes, scan_en met at SS and FF, no unknown control output | all 8 chains flush 958 bits with none wrong; scan_en met on 7,701 endpoints; four-state passes | all 8 chains flush 964 bits with none wrong; scan_en met on 7,748 endpoints; four-state passes | all 8 chains flush with none wrong; scan_en met on 7,748 endpoints; four-state passes |
| Mutants (bench) | 26 of 30, 14 of 20 | 29 of 30, 19 of 20; both survivors fail `make memory-enable` | 29 of 30, 19 of 20; the same two survivors | 29 of 30, 19 of 20; the same two survivors |
| Coverage (bench) | 90% lines and branches | 100% lines, 100% branches | 100% lines, 100% branches | 100% lines, 100% branches |

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test and generated-file check, the sign-off command's lock, design, bench, coverage and mutants checks, the memory enable monitor, the flow through placement, the floorplan and scan check, the early sign-off run on the placed database, ECO 1's cases and bench, the compact derivative through global placement with its floorplan check and early sign-off run, ECO 2's cases and bench, and the check of the ECO timing stages' Liberty copies; run it as the only goal |
| `make signoff` | from a clean checkout, the base with ECO 1 and, beside them, the compact derivative with ECO 2: each flow to GDS, each ECO on its routed database, the sign-off command in full, every own check below on each final database, the hand-off views with their read-back, and the routed pictures, with a log of each chain in `build/logs/`; it fails if any step fails; run it as the only goal |
| `make VARIANT=compact TARGET` | any flow, check or view target below for the compact derivative, in `build/kingcup_clu_compact/`; `signoff-variant` signs off one design with its own checks and views |
| `make congestion-map` | global-route demand against usable track length in 10 um bins, from the routing guides |
| `make bench`, `make mutants`, `make memory-enable` | function checks alone; the last runs every bench case with a monitor on the accumulator memory pins, which the sign-off testbench may not reach |
| `make place`, `make gds` | the flow through placement, and on through clock tree, global and detailed route, the timing ECO on extracted parasitics, fill and GDS, into `build/kingcup_clu/` |
| `make check-floorplan`, `make stage-report`, `make clock-report`, `make vt-report`, `make fanout-report`, `make hold-report`, `make hold-step`, `make scan-en-timing`, `make scan-shift`, `make four-state` | the project's own checks and reports for what the sign-off command does not measure |
| `make views`, `make views-check`, `make layout-picture` | abstract LEF, a timing model, the SDC of both modes, SPEF and the mean register clock arrival for SS, TT and FF (each corner in a session of its own), netlist and GDS in `build/kingcup_clu/views/`; their read-back as an integrator would; the routed picture |
| `make eco1-src`, `make eco1-cases`, `make eco1-bench` | ECO 1's patched sources in `build/eco1/src`, its model self-test and case check, and its bench on the patched RTL |
| `make eco1`, `make eco1-gds`, `make eco1-signoff`, `make eco1-checks`, `make eco1-views` | ECO 1 on the routed database (edit, route of the touched nets, timing, fill) into `build/eco1/`, its GDS, its sign-off, the own checks and the hand-off views on it |
| `make VARIANT=compact eco2-src`, `eco2-cases`, `eco2-bench` | ECO 2's patched sources in `build/eco2/src` (ECO 1's patches, then ECO 2's), its model self-test and case check, and its bench on the patched RTL |
| `make VARIANT=compact eco2`, `eco2-signoff`, `eco2-checks`, `eco2-views`, `eco2-picture` | ECO 2 on the derivative's routed database (spares wired by query, route of the changed nets, change report, timing before and after, fill) into `build/eco2/`, its sign-off, the own checks and the hand-off views on it, and the picture of its changed wiring |
| `make VARIANT=compact eco2-timing-faults`, `eco2-timing-libs-test` | ECO 2's timing stage on two faulty inputs (detector gates wired from far spares and routed; a SPEF without one net), on which it must fail; the check of the Liberty copies that both ECO timing stages read |
| `make clone-report` | each cloned register's loads at SS with the sign-off parasitics, beside the clone stage's own figures |
| `make synth-sizes` | cell counts at `KEY_DIMS` 2 and 4 |
| `make tables`, `make cases` | regenerate the ROM package and the bench cases from the model |

The tools needed are the installed ones: the sign-off command `signoff`,
Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and `flock`.
`build/` is created by the flow and never committed. The top-level make
takes a lock on the build folder, so a second make in the same folder stops
at once.

## Layout

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file; `kingcup_tables_pkg.sv` is generated |
| `model/` | Python reference model, table and case generators |
| `tb/` | self-checking testbench and the SRAM behavioural models |
| `tests/cases/` | bench stimulus and expected words, generated by the model; `eco1/` holds those of the patched model that differ |
| `constraints/` | SDC for the functional and shift modes, and the flow's own |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and their make rules; `variants/` holds the compact derivative's settings and release 1.1's pin table |
| `eco/` | ECO 1: its patches, scripts, make rules and design file |
| `signoff/` | sign-off configurations of the base design, of ECO 1 and of the compact derivative, and the locked limits |
| `runs/` | table of runs, a record of each, and the sign-off figures |

## Open items

One row is on the pending list: `eco2_spare_reach`, ECO 2's floorplan check
(release 2.1). After the change, 987 of 58,794 cells are beyond 20 um of a
cluster with a free NAND2, NAND3 or AND2 (worst 34.0 um), 880 for OAI21 and
500 for NOR2 and AOI21. Cluster 33 is the only one in reach of the
accumulator's stage-25 registers and holds one spare of most kinds. A choice
that kept every kind in reach took spares 50 to 96 um away and was dropped
(run record r24, design review finding 43). Every other own check passes on
all four databases in runs r25, r27 and r28.

What is still weak or unmeasured in every design:

- The static drop is measured on the workload's activity only, with the
  SRAMs' typical Liberty power and 4 mW counted for each. The flow's own
  estimate at SS with the tool's default activity (163 mW, 3.5 times the
  workload's) reads 5.04% on VDD (run record r28), and no run has measured
  a heavier workload with the sign-off method. The chip grid's drop above
  the M9 pins comes on top.

What is still weak or unmeasured in release 2.1:

- The change touches eleven masks, M1 to M6 and V1 to V5. Its global routes
  stay on M4, but the detailed router takes 10 nets to M5 and 6 to M6 beside
  cluster 33, and every way of holding it to M4 stopped the router (run
  record r24). V6 to M9 are unchanged.
- It rerouted two nets that it did not need: the neighbour `net14302` and the
  clock leaf net `clknet_leaf_33_clk_regs` (20 registers). Both were timed
  before and after (run r26): the clock leaf's registers lost 1.0 ps of
  setup at SS (+14.339 to +13.352 ps) and 0.025 ps of hold at FF.
- Hold at FF fell from +7.725 to +7.037 ps (sign-off, func and shift) on the
  path from `u_accumulator.cluster_27[3]_reg` to the address of
  `u_accum_mem0`, whose nets were not routed again. The new detector net
  `eco2_any_4` runs beside the SRAM's clock pin, and the changed
  capacitance moved the pi model of `clknet_sram_0` across a threshold of
  OpenSTA's delay calculator (C2/C1 from 1.03e-3 to 0.96e-3, against
  1e-3): `clkbuf_sram_0` is then timed with its whole 25.2 fF load instead
  of an effective 19.8 fF, +0.63 ps, and the SRAM's clock arrives 0.81 ps
  later (run record r26). The sign-off uses the same calculator.
- Until run r26 ECO 2's timing stage timed without parasitics: it read
  +42.3 ps of setup at SS and -22.1 ps of hold at FF on the derivative,
  where the sign-off reads +8.807 and +7.725 ps, and run r24's
  before-and-after table rested on that (design review finding 44). Its
  figures now equal the sign-off's, and run r26 replaced the table.
- ECO 1's timing stage holds both corners in one session, and in the shift
  mode at SS its setup is 0.514 ps below the sign-off's, because the port
  budgets then take the mean clock arrival over both corners (run record
  r26). Every other figure of both stages equals the sign-off's.
- A timing stage passes a change whose timing is met, wherever its gates
  are: the detector's last gate wired from a spare 237 um away cost 503 ps
  of setup at SS and still passed (+3.216 ps), as did two gates moved (run
  record r26). The floorplan check's spare reach is what judges the choice.
- The shift-mode views of `make views` and their read-back by `make
  views-check` read the kit's clock gates, which with scan_en held at 1
  leave the registers behind an open gate untimed (12,423 of 16,004 hold
  endpoints in run r26's trial t6). Those views were not rechecked.
  (`make scan-en-timing` holds no case on scan_en.)
- The bench has no free run place, so `eco2/zero_energy` replays
  `short_events` before its own sections (design review finding 41), and the
  testbench's own flag and stream-length checks still count hits with energy
  zero (finding 42).

What is still weak or unmeasured in the compact derivative:

- Its clock skew at SS is 39.8 ps against the 40 ps limit, and its earliest
  register is a spare flop (`spare_21_flop`, 247.4 ps). Setup keeps 8.8 ps
  at SS and hold 7.7 ps at FF.
- Its ECO reroute took 9.2 ps of hold from one scan path in trial run r21
  (to -0.2 ps), more than the 9 ps margin that the base's runs set. Run r22
  lost 1.3 ps.
- Its spare flops sit on the ungated clock, so a fix of a gated register
  needs an enable mux from spare gates. No spare flop has been used yet.
- The band under the first accumulator bank carries 216 nets and 112 cross
  it on M6 (base: 154 and 79), counted by `flow/bank_crossings.py` on run
  r22's routed DEF. The global route had no overflow.
- In run r22 `make signoff-variant` held the placed database to the floorplan
  check, which passed on the final one by hand. From commit 0f7edfc `make
  signoff` checks the final database of every design, and run r23 passed on
  all three.
- The deck DRC ran on 47 of its 231 windows (the default draw), and its
  figures beside the base's rest on the same typical-only SRAM views.

What is still weak or unmeasured in the base and ECO 1:

- ECO 1 used its whole margin of routed nets: 14 against a goal of 14, one
  of them a neighbour (net14429) that the router moved although the edit did
  not touch it. The first trial on run r18's database rerouted exactly the 12
  nets that its gates needed (record r18b).
- ECO 1 has no scripted timing repair. Its timing stage stops on any
  violation, since sizing or a hold buffer would move cells or pass the
  cell goal. No path needed one (setup +253.8 ps and hold +49.3 ps through
  the new gates on OpenROAD's extraction).
- The assignment words of hits that arrive before a clear word keep the drop
  part of the flag but lose the cut part from three cycles after it. This is
  the smallest rule that the two existing flag registers allow, and the
  interface states it, but a run control must wait 34 cycles after the last
  event end for a clean start.
- The memory enable check names each run's log after its plusargs, so the
  ECO's own checks make a folder `run.test=eco1` for the runs of the
  `tests/cases/eco1/` cases.

- Margins are thin. Setup at SS keeps 9.6 ps and hold at FF 6.6 ps; the
  clock skew at SS is 39.4 ps against its 40 ps limit. A change of placement
  moves these by several ps (run r15, on an earlier commit, missed setup by
  1.6 ps).
- The ECO's setup repair stops on RSZ-0074 (a net whose global route reaches
  only some of its pins; runs r12, r13, r15) and then only swaps Vt and
  sizes. Run r18 needed no setup repair. Reading placement estimates before
  the extraction did not avoid it (record r15a).
  The ECO runs one round, since its second round crashed in OpenROAD's
  UnbufferMove in run r14.
- The ECO reroutes the whole design, which moved hold at FF by up to 8.3 ps
  from the repaired figure (runs r11a, r14); its hold margin is 9 ps for
  that reason, and in run r18 the reroute took 2.4 ps (9.0 to 6.6 ps).
- The cluster stream's pick (u_cluster_stream.pending to shift_30) is a
  chain of 12 AND cells from ABC; mapped with the carry-tree script it was
  138 ps shorter without wires (record r15a), but it is not in the flow.
- What the sign-off proves is bounded by its own notes in run r18: paths
  through the SRAMs rest on typical-only timing views, the deck DRC ran on
  56 of the die's 276 windows (four more draws of 56 found nothing either,
  record r18a), equivalence and the register match compare
  with scan_en = 0 only, and 540 of 23,097 register-match points rest on
  20,000 random cycles rather than a proof.
- The lock check is not applicable in a checkout without the locked copy
  beside it, as in the r06 and r07 checkouts; it passed in r09, r15, r16
  and r18.
- Two mutants survive the sign-off mutants check: the stream's memory read
  enable stuck at 1 while the stream is idle, and the reset of the
  accumulator's read flag at stage 27. Each only adds accumulator memory
  reads whose data are never used, so no port shows them, and the sign-off
  testbench may not reach inside the design. Both break the memory enable
  rule of the specification ("Accumulation and streaming"). The own check
  `make memory-enable` runs every bench case with a monitor on the memory
  pins and fails on each mutant (all 11 runs with the first, `reset_mid`
  with the second). The design is left as it is (design review, finding 18).
- Four more mutant draws (seeds 1 to 4, record r18a) left nine survivors.
  New sections in the `reset_mid` and `saturation` cases catch six of them.
  Three remain, and no bench that keeps to the interface can catch them:
  the reset of `u_accumulator.valid_26` (the second reset edge clears what
  the first let through), the hit meta buffer writing entry 3 while its
  pointer rests there (the entry is read before the pointer can return),
  and an out-of-range EXP table index, which Verilator reads as the right
  byte.
