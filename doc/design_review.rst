Kingcup-CLU design review
=========================

The plan was reviewed before any design work by three independent passes, each
given only the customer's requirements and the plan: ordinary operation,
limits and errors, and budgets. Findings 14 to 17 came from a second reading
of the plan and the requirements after the first routed run, and finding 18
from a mutant that the bench does not catch. Findings 19 to 24 came from an
independent reading of the link-error clear of ECO 1 against the interface
and the patched RTL, with a stand-alone simulation of the changed units.
Findings 25 to 37 came from an independent reading of the compact
derivative's plan (specification, "Compact derivative") against the
requirements. Findings 38 to 43 came from an independent reading of ECO 2's
rule (release 2.1) against the interface, the patched RTL and the
derivative's routed database, with simulations of the patched RTL and of
mutant copies, from the writing of its bench cases and from its first
routed database. Finding 44 came from comparing ECO 2's own timing stage
with the sign-off's timing on the derivative's unchanged database, term by
term, after release 2.1. Finding 45 came from reading the corner that the
requirements give for their targets against the sign-off's power corner.
Every finding below was worked through a
concrete case. The plan, and from it the specification, was changed for each
accepted finding. The last column names the bench run (a ``+test=`` run of the
top-level testbench) or the flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - A full event (126 hits in 126 clusters) ends at cycle 500 and a
       one-hit event ends at 504. The second bank swap comes while the first
       bank still streams, its unsent clusters keep their touched flags, and
       the next event adds onto them.
     - serious
     - Events are 504-cycle frames. The bank travels with each hit from the
       link receiver. An event end that comes during a stream cuts it: only
       g - 1 clusters are sent, a closing word with empty and last set
       follows, the flags are cleared at the swap, and the link-error flag is
       set (Kingcup-CLU interface, "Cut stream").
     - bench run ``back_to_back``
   * - 2
     - An event that is only a type 3 word, or whose hits are all under
       threshold, touches no cluster, so no cluster word carries last. The
       sorter then assigns later clusters to the wrong event.
     - serious
     - The cluster word carries the low 3 bits of the event number and an
       empty bit. Every event ends with exactly one word with last set, and
       an empty event sends one word with empty and last.
     - bench run ``short_events``
   * - 3
     - The type 1 hit of an event arrives 3 cycles after the previous word
       and is dropped with its meaning. The event never ends, and the event
       numbers stay off by one. A dropped configuration lane lets lane 7
       write a stale word.
     - serious
     - A dropped word loses only its payload. A type 1 or type 3 word still
       ends its event. A dropped configuration lane clears the lane masks of
       both memories, so the word is not written. Every drop sets the sticky
       link-error flag carried by later assignment words.
     - bench run ``spacing``
   * - 4
     - At two key dimensions per cycle a query read in the score cycle
       leaves 650 ps after the memory's 240 ps, too little for a
       multiply-accumulate. At four, each score cycle needs two query words
       from a single-port memory.
     - serious
     - Query words are read one cycle ahead and registered (two dimensions),
       or read ahead into 512 bits of staging (four dimensions). Every memory
       output is registered first. Cells are counted at both settings and
       ``KEY_DIMS`` is set to the one nearer 50,000 cells.
     - first synthesis at both settings (runs table), placed timing of the
       query read path
   * - 5
     - A run ends at cycle 500, and the next run's configuration rewrites
       region 15's output shift near cycle 540, while region 15's clusters
       stream near cycle 620. The old event's clusters leave with the new
       shift.
     - serious
     - The cluster stream keeps its own copy of the 16 output shifts,
       written by configuration words at the same pipeline offset as the
       bank swap, and takes a snapshot at each swap.
     - bench run ``shift_swap``
   * - 6
     - The limits allow 100,000 cells, so synthesis could reach 150,000
       against a planned 50,000.
     - serious
     - None. The count is an estimate, and synthesis settings alone move it
       by half. The project tracks its own count against 50,000 in the runs
       table and the README.
     - first synthesis count (runs table)
   * - 7
     - The channel between the two accumulator macros (13 um, 9.6 um after
       halos) cannot hold 512 touched flags, data registers, hold buffers and
       adders.
     - serious
     - Channel widened to about 25 um. Flags and the cluster stream may use
       the band under the macros.
     - placement density at the channel (placement run record), floorplan
       check in CI
   * - 8
     - The embedding and key column (x 43 to 70 um) needs 91 to 112% of its
       area while the band under the weight memory is unused.
     - serious
     - Floorplan recomputed with halos. The embedding unit takes the band
       under the weight memory.
     - placement density map (placement run record), floorplan check in CI
   * - 9
     - The core was sized at 54% before flip-flops became scan flops, so
       placement starts near 56.5%.
     - minor
     - The core is sized from the netlist with every flip-flop counted at
       scan-flop area.
     - floorplan check in CI (utilization)
   * - 10
     - About 800 memory input pins need about 50 ps of hold each, some 3,000
       buffers at the pin edges, in no budget.
     - minor
     - Hold buffers are budgeted in the channels. The flow may clock the
       memories slightly early where their setup paths have room.
     - hold at the fast corner after routing, run r04 (10,897 hold
       buffers after the clock tree, hold slack +6.8 ps at FF in sign-off)
   * - 11
     - Output valids follow the registered reset, so one can be high in the
       first cycle with ``rst_n`` low.
     - minor
     - The port registers at both edges are reset directly by ``rst_n``.
     - bench runs ``reset_mid`` and ``reset_random`` (every output checked
       in every cycle)
   * - 12
     - A reset clears the region registers but keeps the memories, so hits
       after a reset combine old weights with zero shifts.
     - minor
     - Kept and specified. Reset returns the region registers to zero, the
       run control reloads them, and the model does the same.
     - bench run ``reset_mid``
   * - 13
     - The accumulator's hit count feeds no output.
     - minor
     - Removed.
     - none needed
   * - 14
     - A short event's last hit is marked type 1 in an early slot, so its end
       comes 4 cycles after the previous event's. The cut rule then drops
       most of the previous event's clusters.
     - serious
     - The end word always takes the last slot of the event's 504-cycle
       frame, as a type 1 hit or a type 3 word, and earlier hits stay type 0
       (Kingcup-CLU interface, "Events"). The cut rule stays for a sender
       that breaks this.
     - bench run ``frame_ends`` (both the rule kept and broken)
   * - 15
     - Run control loads the memories and resets soon after, and the reset
       cancels the last memory write without any error.
     - minor
     - Already specified: a reset within 24 cycles of a lane 7 word may or
       may not let the word be written, and run control leaves 24 cycles
       when it relies on the contents (Kingcup-CLU interface, "Reset").
     - bench run ``reset_mid`` (resets 6 cycles and exactly 24 cycles after
       a lane 7 word, for both memories)
   * - 16
     - A flip-flop with only a QN output reaches its loads through an
       inverter, so its own net has one sink. The clone stage and the
       fanout check both see the 24-sink limit as met while an operand
       still drives over a hundred multiplier inputs.
     - serious
     - A register's sinks are the logic pins reached through any buffers and
       inverters. The clone stage and the final check count the same way,
       and the clone stage keeps each sink's polarity.
     - own check ``make fanout-report`` (31 registers over 24, up to 616
       sinks, after global placement of the r04 netlist, and 26 after the
       old clone stage)
   * - 17
     - Neither sign-off mode times ``scan_en``, since each holds it
       constant, so a change right after a shift edge can corrupt the loaded
       pattern while both modes pass.
     - minor
     - ``scan_en`` changes only within 1 ns of a falling edge of the 10 ns
       shift clock (Kingcup-CLU interface, "Scan").
     - own check ``make scan-en-timing`` at SS and FF on the routed design
       (run r07, 7,428 endpoints met)
   * - 18
     - A reset starts (``rst_n`` low from cycle r) while a hit that arrived
       in cycle r - 26 sits in stage 26 and its cluster is already touched
       in its event. If the accumulator's read flag at stage 27 lost its
       reset, that hit would still read its cluster at edge r + 2, inside
       the reset.
     - minor
     - None, and the design is left as it is. The read changes no memory
       word, and its data never reach the read register, because the
       register's load flag is held at zero by the reset in the same edge.
       Every later hit or stream access loads the register from its own
       read before using it, so no port differs in any cycle. The extra
       read costs one memory access per reset at most, which no power
       figure resolves (the workload has one reset, at its start). The only
       stated rule it breaks is that both memory enables stay low from edge
       r + 2 (Kingcup-CLU specification, "Accumulation and streaming"),
       and that shows at the memory pins alone, while the testbench drives
       and reads only the ports.
     - own check ``make memory-enable``: the ``reset_mid`` run fails with
       the mutant (memory 1 read at edge r + 2) and passes on the design.
       The sign-off mutants check still counts it as a survivor, because
       its testbench may not reach the memory pins.
   * - 19
     - A clear word in cycle 6, a hit accepted in 10, a hit dropped in 12, ``rst_n`` low in 20 and 21, and a hit in 22. The rule counted drops after the last clear word, so the hit in 22 would carry the flag. The design resets ``drop_seen`` in the reset, and so does the "Reset" section. A closing word before a reset likewise set the cut part for ever.
     - serious
     - Both parts of the rule count only drops and closing words after the last reset (Kingcup-CLU interface, "Link-error flag").
     - bench run ``eco1/link_clear`` (a clear word right after a reset, and a drop after it) and the model's self-test
   * - 20
     - Event ends in 147 and 155 cut a stream whose closing word is in 190. A hit arrives in 180 and a clear word in 200. "Order" says that no word after a hit changes its result, whatever the target, but the clear word removes the cut part of that hit's assignment word in 208.
     - major
     - "Order" names the clear word's effect on the cut part as its one exception.
     - bench run ``eco1/link_clear`` (assignment words of hits in flight around the clear word)
   * - 21
     - Query lanes 0 to 6 in cycles 10 to 34, a dropped target-3 word in 35 and lane 7 in 38. The sentence "a dropped word with target 3 clears nothing" reads as if the lane masks were kept, but the design clears both masks, as "Link timing" says for every dropped configuration word.
     - major
     - The sentence now says that a dropped target-3 word is handled like every dropped configuration word: it sets the flag and cancels the lane collection of both memories.
     - bench runs ``eco1/link_clear`` and ``spacing`` (dropped target-3 words)
   * - 22
     - A closing word in cycle c + 1 and an assignment word in c + 1. The case table said "1 up to cycle c + 2", but the closing word is not yet before that assignment word, so its flag is 0.
     - major
     - The row reads "1 from the cycle after the closing word up to cycle c + 2".
     - bench run ``eco1/link_clear`` (closing words in c, c + 1 and c + 2 with assignment words in c + 1 to c + 3)
   * - 23
     - The advice for a clean start said 28 cycles after the last hit and 36 after the last event end. A closing word comes 35 cycles after the event end that cuts its stream, so a clear word 34 cycles after it already clears it, and the 28 cycles were not a bound of anything.
     - minor
     - The advice gives 34 cycles after the last event end, with the reason.
     - reasoning on the cut timing only, no bench run
   * - 24
     - The flag was said to stay set until a clear word, while an assignment word in cycle c + 24 still shows it. The clear word's lane, address and data bits were not said to be ignored, and the word type table called type 2 "one 32-bit lane".
     - minor
     - The text says that assignment words can still show the flag after a clear word, that the clear word's other bits are ignored, and type 2 is "a configuration word".
     - bench run ``eco1/link_clear`` (clear words with lane, address and data bits set)
   * - 25
     - The requirements fix the outline at 54% starting utilization at RTL freeze, and the derivative starts at 65.0% (13,396.2 um2 in a 20,612.6 um2 core), with the floorplan check's windows moved to 60 to 70% and a band of 9 to 26 um.
     - serious
     - The base keeps its frozen outline and limits, and its databases through global route are byte for byte those of run r19 (run r20). The derivative is a second variant whose outline is derived in the plan. It includes the locked limits unchanged and adds its own die-area goal. The check windows are the variant's settings, and the base's stay 50 to 60% and 16 to 26 um.
     - floorplan check of each variant (runs r20 and r21)
   * - 26
     - After the usual 15% growth 8,585 um2 of cells go into 13,413 um2 of free core (64%, against 49% in the base), and the key and score columns, which lose 20% and 18% of their width, would reach 65 to 67%.
     - major
     - Placement density 0.66 for the variant. The placed trial's density map is judged before routing.
     - run r21 placement (whole core 60.7% of the free area, columns at 0.6 to 0.8 in the density map)
   * - 27
     - Run r19 counted 154 nets under ``u_accum_mem0`` and 79 over it, while the band's floor of 9 um holds 150 M4 tracks, so the floor bounds only the through nets and not the band's local wiring.
     - major
     - The plan now says that the floor covers the 138 through nets only and that cells placed in the band bring their own nets. The 65% outline leaves 15.5 um, and the band's use is measured at global route.
     - run r21 global route (no overflow on any layer); run r22 routed: 216 nets under the first bank and 112 over it on M6
   * - 28
     - The plan's list of bank signals left out the two 128-bit read data buses, and each 64x256 memory has 777 pins on a 46.8 um edge against about 780 usable M4 tracks, facing columns that are now narrower.
     - major
     - The read data are now listed. The pin edges are those of the base, which routed, and the facing columns are judged at global route.
     - run r21 global route (no overflow), routed trial
   * - 29
     - The assignment and accumulate paths get 5 to 11 ps shorter at most, while the base closed with +9.6 ps of setup at SS and the density rises.
     - major
     - No change to the plan. Placed and routed timing are compared with the base.
     - run r21 (placed WNS -9.3 ps against -6.0 ps, global route -1.0 ps against -0.8 ps); sign-off of run r22 (+8.8 ps at SS)
   * - 30
     - The banks' inputs need 40 to 60 ps of added hold delay at FF near their pin edges, and the 49 spare flops add 98 short scan paths whose hold depends on the skew between an ungated and a gated leaf.
     - major
     - No change. Hold buffers are counted by the hold report, and hold is judged at FF in both modes.
     - run r21 global route (hold +5.2 ps at FF, 1,197 hold buffers after the tree); sign-off of run r22 (+7.7 ps at FF, 1,609 hold buffers)
   * - 31
     - The base left 1 ps of skew margin and the spare flops sit alone where ungated sinks are sparse. The plan's "two upper memories" did not say which pair is clocked early.
     - minor
     - The plan names ``u_weight_mem`` and ``u_query_mem``. Skew and insertion are judged by the clock report.
     - clock report of run r22 (insertion 287.2 ps, skew 39.8 ps at SS)
   * - 32
     - The plan gave no IR figure. The same power in 84% of the core raises the current density by about 19% on average and 30% in the densest columns, on a grid with unchanged pitches.
     - major
     - No change to the grid. The limit is the specification's 3% per rail for the block, and the derivative's drop is measured by the sign-off command.
     - sign-off IR check of run r22 (1.06% VDD, 1.09% VSS)
   * - 33
     - The cluster arithmetic (14 cells, 5.454 um, 1.473 um2, 49 clusters, 72.2 um2) and the reach (16.0 um plus half a segment, within 20 um) were recomputed and hold.
     - minor
     - None needed.
     - floorplan check (run r21: 0 of 54,898 placed cells beyond 20 um, worst 18.4 um)
   * - 34
     - Each tie cell drives 24 pins, and a metal-only fix must rewire pins of do-not-touch cells. The cluster has no tie-high.
     - minor
     - The tie nets are marked do-not-touch too, so no repair splits them. The plan now says how a fix clears the mark of the spares that it uses and takes a constant 1 from a spare inverter.
     - sign-off electrical check of run r22 (13 of 13 items)
   * - 35
     - The spare flop is not do-not-touch, so a repair may upsize it into its FIRM neighbour, and the equivalence check sees 49 registers that the RTL does not have.
     - major
     - The floorplan check fails on a spare flop of another size. The logic checks run on the first routed trial.
     - equiv and rtl on the routed trial of run r21, and the floorplan check and sign-off of run r22
   * - 36
     - Two outlines under one module name would give an integrator two macros called ``kingcup_clu`` of two sizes, and the spare cells serve no function.
     - major
     - The derivative keeps the module name through sign-off, because the bench instantiates it, and its hand-off views are renamed ``kingcup_clu_compact`` by script and read back. The spare cells are the derivative's stated purpose, for fixes by metal only.
     - views rename and read-back of run r22
   * - 37
     - The table's 64.6% excluded the spares, the weight memory was given as 46.8 um "with halos", the column losses were quoted as 15 to 26% of the columns between the macros, and the north gap is 0.02 um.
     - minor
     - Corrected in the plan.
     - text only
   * - 38
     - ECO 2's first design file ran the old cases on the patched RTL. The saturation case has 49 hits with energy zero that are not under threshold, 23 of its clusters are reached only by them, and its cluster word at cycle 1761 (cluster 32, SE = 0) is not sent under the new rule. No run had energies with one bit set beyond bits 0 and 2, so a detector that drops bit 15 passed every run.
     - major
     - The model has the rule (ECO 2's model patch), the saturation case is regenerated under ``tests/cases/eco2/``, and the new run ``eco2/zero_energy`` covers the interface's cases and every single-bit energy, with a generator check that zeroing each of those hits changes the stream.
     - ``make VARIANT=compact eco2-cases`` and ``eco2-bench`` (15 of 15 bench items); a scratch bench with each detector input stuck at 0 or 1 failed all 32 on ``eco2/zero_energy``
   * - 39
     - The first routed ECO database changed wires and vias on V4 to M6 (14 nets, one of them the neighbour ``net14302``), although the change was planned on M1 to M4. The incremental global route gave guides on M5 and M6 to some changed nets, and the detailed router left the guides' layers when it was allowed up to M7.
     - major
     - Layers above ``ECO2_TOP_LAYER`` (M4) get no global-route capacity in the edit, and the edit stops on a guide above it. The detailed router still took 10 nets to M5 and 6 to M6, and every way of holding it to M4 (a lower top layer, with the ports held as special nets, with guides removed) stopped it, so the change touches M1 to M6 and V1 to V5, and the frozen table holds V6 to M9.
     - change report and frozen check of runs r24 and r25
   * - 40
     - The specification still said that every hit over threshold adds its energy and makes a read and a write, and the memory enable monitor allowed both for every accepted hit. A copy that keeps ``valid_26 <= valid_25`` and gates only the touched flag gives the same cluster words, so it passed the bench and the monitor while making 49 more writes in the saturation case.
     - minor
     - The specification states the rule under "Function in brief" and "Accumulation and streaming". ECO 2's testbench patch marks no access as due for a hit with energy zero.
     - ``memory-enable`` on ECO 2 (12 of 12 runs); the copy above fails ``eco2/zero_energy`` at cycle 2709 and ``eco2/saturation`` at 1739
   * - 41
     - The bench holds twelve runs at most and ECO 1 used the last place, so ECO 2's new run has no place of its own.
     - minor
     - ``eco2/zero_energy`` replays the ``short_events`` scenario word for word from its seed, with a generator check that its first part equals ``short_events``, and ECO 2's design file names it in place of ``short_events``. A further ECO needs a testbench change for its own run.
     - ``make VARIANT=compact eco2-cases``
   * - 42
     - The testbench's own link-error and stream-length checks count every accepted hit, so for release 2.1 they are looser than the rule. The expected words carry the exact flags and streams, so nothing passes that the rule forbids.
     - minor
     - No change, since the locked testbench serves releases 1.2 and 2.0.
     - ``eco2-bench`` (expected words of every run)
   * - 43
     - A cluster holds one spare of most kinds, and the clusters are planned at a 17 um reach, so a used kind leaves no second cluster in reach. ECO 2 needs 14 gates next to the stage-25 registers, where only cluster 33 lies within 20 um, and after it 987 of 58,794 cells are beyond 20 um of a cluster with a free NAND2, NAND3 or AND2 (worst 34.0 um).
     - major
     - No change to release 2.0, whose layout is frozen. The floorplan check counts each used kind's reach from the clusters that still hold it and fails, and the miss stands in the pending list. A choice of spares that keeps every kind in reach took spares 50 to 96 um from the logic, so it was dropped. A later derivative needs two of each kind per cluster.
     - floorplan check of the ECO 2 database, run r24
   * - 44
     - ECO 2's timing stage, which judges the change by its paths before and after, read the derivative's unchanged database at +42.3 ps of setup at SS and -22.1 ps of hold at FF (``u_normalizer.hit[22]_reg/SI``), where the sign-off reads +8.807 and +7.725 ps. The stage extracted the parasitics in its session and never read them: every driver saw only its pins' capacitance (60,326 of 60,326 drivers unannotated). In the shift mode it also read the kit's clock gates, whose conditioned clock arc passes no edge while scan_en holds the gate open, so 12,423 of 16,004 hold endpoints went untimed; ECO 1's stage shared that second fault. Its before-and-after table of run r24, its figure of +8.3 ps of hold through the change and its pass rule rested on those readings.
     - major
     - The stage writes its extraction as SPEF, reads it back and fails on any driven net without parasitics. Both ECO stages read run-time Liberty copies (``eco/eco2_timing_libs.py``) in which only the open clock gate's arc loses its condition. The stage's figures now equal the sign-off's on the derivative and on ECO 2 in both modes at SS and FF; ECO 1's stage is 0.514 ps off in the shift mode at SS, since its session holds both corners and the constraints' port budgets take the mean clock arrival over both. The pass rule was seen failing on a copy of the ECO database with two detector gates wired from far spares, and the annotation check on a SPEF without one net.
     - run r26 (trials, the stage before and after on run r25's databases, the faulty inputs) and run r27 (``make signoff`` with the corrected stages)
   * - 45
     - The requirements set the static drop of 3% per rail among the targets at SS (0.63 V, 100 C), but the sign-off configurations named no power corner, so power and drop were signed off at TT (0.70 V). The only figure at SS on record was the flow's own estimate with the tool's default activity, 5.04% on VDD, over the limit.
     - major
     - The specification's limits now set the power corner to SS for every design. On the workload at SS the drop is within 3% on both rails of all four designs, so the grid is unchanged.
     - run r28 (``make signoff SIGNOFF_ARGS=--record``, four designs)
