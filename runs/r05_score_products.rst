r05 and r06: score products, stage balance and the fanout count
================================================================

Run r04 missed setup by 58.5 ps in the score products, had the table-weight
stage 242 ps faster than the slowest, and failed the register match against
the RTL. Three changes went in at commit 5cd56d5, and r05 took them through
placement, the clock tree and global route.

* The key operand register now holds radix-4 Booth digits, formed on the
  way in from the key unit. The product stage keeps only the digit select
  and the adder tree, so the encoder leaves the path from the query word
  register. In a stand-alone synthesis of the score array the worst path
  from the query word register fell from 838.7 to 766.5 ps (zero wire
  load, SS). The digit product was checked against plain multiplication
  for all 65,536 operand pairs in a scratch simulation.
* The table-weight stage adds its weights in groups of four, and the next
  stage adds the four group sums.
* Synthesis maps each word of a register array to its own flops before the
  generic passes. Left to them, the words of an array were packed into a
  few wide ones (``u_embed.product[0][0..127]``), and the flop names no
  longer matched the RTL. The register match then passed on the r06 placed
  netlist (7 of 8 items, the eighth being the stale pending row).

Run r06 (commit 2333ddf) restarted r05 at stage 6 with the clone stage that
counts sinks through buffers and inverters. By that count, on the r04
netlist placed again at the start of this round (commit 8e1f84d), 31
registers of the score array and normalizer were over 24 sinks after global
placement, up to 616 (``u_score.score_shift15[0]``), and 26 were still over
after the old clone stage, whose own report said none.
The new stage made 199 clones of 36 registers and kept the polarity of all
43,731 register sinks.

.. list-table:: Setup at SS
   :header-rows: 1

   * - Point
     - r03 netlist (old RTL)
     - r05
     - r06
   * - synthesis cells
     - 49,423
     - 49,036
     - 49,036
   * - placement (estimated)
     - -16.3 ps
     - -6.4 ps
     - -6.5 ps
   * - clock tree and repair
     - -44.0 ps (r04)
     - -8.5 ps
     - -7.1 ps
   * - global route
     - -69.9 ps (r04)
     - -92.1 ps, no setup repair
     - -3.2 ps after setup repair
   * - routed, extracted, one SPEF read per corner
     - -58.5 ps (r04 sign-off)
     - not routed
     - +11.5 ps, hold at FF +3.3 ps

At placement the worst paths of r05 were spread over the score products,
the weight group sums and the key products, all within 7 ps of each other.
r05 was stopped in detailed routing once r06 had superseded it.

The first ECO stage on r06 routed its changes over the old wiring, and the
router reported 1.7 million violations after its first pass. The stage now
removes every signal wire and routes the design again from the updated
guides when any cell changed.

Clock tree: on r05 the link receiver's word registers saw 105 ps of clock
slew at TT, because the tree builder had placed their leaf buffer 60 um
away. From commit d8d11de such leaf nets are split by position between the
buffer and a twin on the same input net. Five tree-builder settings tried on
the r03 placement (cluster size 10 to 30, diameter 30 to 60 um, two
clustering levels, buffer distance 60 um) all left the register latencies
76 to 87 ps apart, and buffering the early leaf nets did not converge, so
the clock skew stays open.

Sign-off of r06
---------------

The sign-off command ran in full on the r06 database (``signoff run
signoff/kingcup_clu.toml -D build=build/kingcup_clu_r06``), from a checkout
of commit 2333ddf with the pending list of the time. The ECO stage's own
timing, with the extraction read once for each corner, agreed with sign-off
to the tenth of a picosecond.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO stage
     - Sign-off
   * - setup slack, func, SS
     - +11.8 ps
     - +11.8 ps
   * - hold slack, func, FF
     - +6.0 ps
     - +6.0 ps
   * - clock slew at TT
     - not measured
     - 54.6 ps (limit 60)
   * - port skew at SS
     - not measured
     - 45.0 ps against 44.55 (u_asg_out.word_26[43], 45 ps ahead of the
       mean)

Every check passed but four. slack and electrical failed only on pending
rows under which nothing failed any longer (setup at SS, scan enable slew,
port buffers), clocks on two such rows and on the port skew above, and
record because ``runs/signoff.csv`` had no row yet. lock was not applicable
in that checkout, which had no locked copy beside it.
