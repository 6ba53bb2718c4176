# Kingcup-CLU

Kingcup-CLU is the hit clusterer of the endcap calorimeter trigger: a small
attention network that gives every calorimeter hit of one detector sector one
of the 16 learned cluster slots of its region, answers each hit on the east
edge exactly 28 cycles after it entered on the west edge, and streams the
energy sums of every touched cluster when an event ends. It is one flat ASAP7
hard macro, `kingcup_clu`, at 891 ps (1.122 GHz), with about 50,000 cells and
four SRAM macros. The chip carries 24 copies.

![Routed design, run r07](doc/images/routed.png)

The picture is the routed design of run r07 (signal and supply wiring on
M2 to M7 by colour over the cell outlines): the weight and query memories (left) and the
two accumulator banks (right) stand against the north edge, hits enter on
the west edge and results leave on the east edge.

**Status: not signed off.** The whole `make signoff` run from a clean checkout (run
r07, checks at commit 55080d3) reaches GDS, and the sign-off command passes
25 checks, among them setup and hold in both modes at SS, TT and FF, DRC,
LVS, IR drop, the register match against the RTL, equivalence, gate-level
simulation, coverage and mutants. It fails two: electrical, on the slew of
one control net in the score array (25 to 33 pins at 351 to 382 ps against
320), and clocks, on the port skew at SS (48.1 ps against 44.55). Of the
own checks only the clock skew fails (72.2 ps at SS against the plan's 40).
Every open item is listed in `signoff/pending` with its figure.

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

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Clock at SS, 5% OCV, 27 ps uncertainty | 891 ps, WNS >= 0 | +7.9 ps setup at SS, +174.9 at TT, +239.2 at FF (sign-off, extracted) | r07, 55080d3 |
| Hold, 8 ps uncertainty | >= 0 | +19.4, +13.3, +3.9 ps at SS, TT, FF (sign-off) | r07, 55080d3 |
| Shift mode at 10 ns | met | +5,560 ps setup at SS, hold as in func | r07, 55080d3 |
| Latency, hit to assignment word | exactly 28 cycles | 28 minimum, 28 maximum (bench workload) | r07, 55080d3 |
| Hit interval, sustained | one hit every 4 cycles | 4.0 cycles (bench workload) | r07, 55080d3 |
| Size | about 50,000 cells | 49,032 synthesized, 66,211 placed with 9,594 hold buffers | r07, 55080d3 |
| Starting utilization | 54% | 54.1% planned, 61.5% final (sign-off) | r07, 55080d3 |
| Outline | 2:1 rectangle | die 225.72 x 115.02 um, core 221.40 x 110.70 um | r07, 55080d3 |
| SLVT share | at most 32% of cells | 4.2% (own report) | r07, 55080d3 |
| Sinks of score and normalizer registers | at most 24, through buffers and inverters | largest 24 of 1,839 registers (own report) | r07, 55080d3 |
| Per-stage balance | every stage within 180 ps of the slowest | all 14 within 124 ps at routed SS, sign-off parasitics (own report) | r07, 55080d3 |
| Clock insertion and skew at SS | 300 ps, 40 ps | 199.4 ps, 72.2 ps (own report); sign-off skew 95 ps | r07, 55080d3 |
| Clock slew at TT | at most 60 ps | 46.4 ps | r07, 55080d3 |
| Port skew at SS | within 44.55 ps of the mean | 48.1 ps, 8 of 220 port registers over | r07, 55080d3 |
| Slew, capacitance | Liberty limits | slew over 320 ps on 25 to 33 pins of one net | r07, 55080d3 |
| Static IR drop | 3% per rail | 1.22% (8.6 mV) at 45.7 mW on the workload | r07, 55080d3 |
| DRC, LVS | clean | 0 router violations; deck DRC and LVS pass | r07, 55080d3 |
| RTL against the final netlist | proved | register match passes (1,121 of 23,022 points by 20,000 random cycles) | r07, 55080d3 |
| Scan shift, scan enable timing, four-state run | every chain flushes, scan_en met at SS and FF, no unknown control output | 8 chains, 0 of 958 bits wrong; 7,428 endpoints met; see run record | r07, 55080d3 |
| Mutants (bench) | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | r07, 55080d3 |
| Coverage (bench) | 90% lines and branches | 100% lines, 100% branches | r07, 55080d3 |

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test and generated-file check, the sign-off command's lock, design, bench, coverage and mutants checks, the flow through placement, the floorplan and scan check, and the early sign-off run on the placed database |
| `make signoff` | the whole flow from a clean checkout to GDS, the sign-off command in full, every own check below, the hand-off views and the routed picture; it fails if any step fails |
| `make bench`, `make mutants` | function checks alone |
| `make place`, `make gds` | the flow through placement, and on through clock tree, global and detailed route, the timing ECO on extracted parasitics, fill and GDS, into `build/kingcup_clu/` |
| `make check-floorplan`, `make stage-report`, `make clock-report`, `make vt-report`, `make fanout-report`, `make scan-en-timing`, `make scan-shift`, `make four-state` | the project's own checks for what the sign-off command does not measure |
| `make views`, `make layout-picture` | abstract LEF, a timing model, SDC and SPEF for SS, TT and FF (each corner in a session of its own), netlist and GDS in `build/kingcup_clu/views/`; the routed picture |
| `make synth-sizes` | cell counts at `KEY_DIMS` 2 and 4 |
| `make tables`, `make cases` | regenerate the ROM package and the bench cases from the model |

The tools needed are the installed ones: the sign-off command `signoff`,
Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3. `build/` is
created by the flow and never committed.

## Layout

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file; `kingcup_tables_pkg.sv` is generated |
| `model/` | Python reference model, table and case generators |
| `tb/` | self-checking testbench and the SRAM behavioural models |
| `tests/cases/` | bench stimulus and expected words, generated by the model |
| `constraints/` | SDC for the functional and shift modes, and the flow's own |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and their make rules |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | table of runs, a record of each, and the sign-off figures |

## Open items

- Slew on one score-array control net (a NAND2 buffered by placement
  repair into a BUFx10 with 66 loads): 351 ps at SS and 382 ps at FF
  against 320. The ECO stage repairs slew on the routed parasitics before
  it routes again, but saw only 3 other nets; the next step is a repair at
  each corner on the parasitics of the final routing.
- Port skew at SS: 8 of 220 port registers more than 44.55 ps from the mean
  clock arrival, the worst an assignment output register 48 ps early.
- Clock skew 72.2 ps at SS against the plan's 40 ps (own report). Tree
  builder settings moved the spread only between 76 and 87 ps on the
  placement, and buffering the early leaf nets did not converge (run r05).
- The first `make signoff` of r07 ran twice side by side in one checkout
  from stage 6, by mistake. The flow repeats exactly at a fixed thread
  count and both passes finished, and the sign-off command and own checks
  were run again alone on the result; the run record says which figures
  come from where.
- The lock check is not applicable in a checkout without the locked copy
  beside it, as in the r06 and r07 checkouts.
- Two mutants survive the bench because nothing at the ports can show them:
  the stream's memory read enable stuck at 1 while the stream is idle (the
  extra read's data are never used), and the reset of the accumulator's
  read-in-flight flag (the read it starts is discarded in the same reset).
- The scan trace now counts a register clone as its register; since that
  change it has not been shown failing on a broken netlist again (the shift
  simulation behind it was, in run r04).
