r18: make signoff on commit ae69e88, signed off
===============================================

Run r18 is one ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit ae69e88, with an empty build folder, in one process, started at
18:27 UTC and ended at 19:47 UTC. Its build inputs are those of run r16
(commit b231ee2); ae69e88 only empties the pending list and adds record
r15a. Every stage database up to global route is byte-identical to run
r16's, and every figure below equals run r16's, so r16's stopped-and-resumed
ECO stage gave the same result as this clean one.

Stages
------

.. code-block:: text

   synth 39.7 s, global_place 132.4 s, place_finish 49.1 s, cts 355.0 s, global_route 229.2 s,
   detailed_route 973.6 s, eco round 1 1046.3 s, finish 145.9 s
   tree stage    two buffers above the leaves moved to their loads (record r16); latest branch
                 305.0 ps before balancing, setup WNS at SS -0.2 ps, hold buffers 1168
   global route  setup WNS at SS -0.8 ps, TNS -1.3 ps, hold WNS at FF 4.5 ps
   route         setup WNS at SS 9.8 ps, hold WNS at FF -0.4 ps, 0 violations
   eco r1 after  setup WNS at SS 9.6 ps, hold WNS at FF 6.6 ps, 185 cells new or resized, 0 violations

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS kingcup_clu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   setup/func/SS  +0.009614 ns, u_weight_fetch.stage3_payload[3]_reg/QN to u_embed.product[0][14]_reg/D
   hold/func/FF   +0.006575 ns (shift mode the same)
   port skew      17.7 ps at SS, 0 of 219 port registers over 44.55 ps; clock slew 39.8 ps at TT (limit 60)
   ir             VDD 1.22 %, VSS 1.12 % (limit 3 %)
   figures: synth_cells=49650 placed_cells=58946 cell_area_um2=8547.0 wire_length_um=283789 power_mw=48.3

The sign-off's notes that limit what it proves, as printed: paths through
the SRAMs rest on their typical-only timing views; the deck DRC ran on 56 of
the die's 276 windows; equivalence and the register match compare with
scan_en = 0 only, and 540 of 23,097 compare points of the register match
rest on 20,000 random cycles rather than a proof; two mutants survive (see
the README). ``record`` wrote the figures to runs/signoff.csv.

Own checks
----------

.. code-block:: text

   memory-enable     11 of 11 runs passed
   check-floorplan   0 failures
   stage-report      0 of 14 stages more than 180.0 ps faster than the slowest
   clock-report      PASS: insertion 283.9 ps, skew 39.4 ps at SS; mean 262.1 ps
   vt-report         SLVT 5.6% against a limit of 32%: PASS
   fanout-report     registers 1864, largest 24, over 24 sinks 0: PASS
   hold-report       1489 hold buffers: SI 386, SRAM input 243, flop D 413, port register path 447
                     (tree 1168, global route 136, ECO 185); placed cells 58,946
   scan-en-timing    PASS at SS and FF, 7701 endpoints
   scan-shift        SCAN PASS, 958 bits through each of the 8 chains, none wrong
   four-state        PASS
   views-check       0 failed at SS, TT and FF

Against run r14 (the last run before the carry trees and the trunk move):
setup at SS -19.6 to +9.6 ps, hold at FF -0.3 to +6.6 ps, insertion 314.9 to
283.9 ps, skew 36.2 to 39.4 ps, hold buffers 1,794 to 1,489, placed cells
60,947 to 58,946.
