r16: make signoff on commit b231ee2 (products with their carry tree, trunk move)
===============================================================================

Run r16 is a ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit b231ee2, started at 16:55 UTC. It is NOT a clean one-process run:
at 17:28 UTC, right after detailed routing, its ECO session was stopped by
a ``pkill -f flow/eco.tcl`` that was meant for a test session of the ECO in
another build folder. The same ``make signoff SIGNOFF_ARGS=--record`` was
started again in the same clone at 17:29 UTC, and make went on from the ECO
stage with the databases up to ``10_route.odb`` of the first process. The
clean run of the same build inputs is r18.

Stages
------

.. code-block:: text

   cts 346.6 s, global_route 245.4 s, detailed_route 1053.5 s, eco round 1 1085.4 s
   tree stage    clkbuf_3_6_0_clk_regs moved 43 um east, clkbuf_3_0_0_clk_regs 52 um west
                 latest branch 305.0 ps before balancing (r15: 320.9 ps), 312.7 ps after
                 setup WNS at SS -0.2 ps, TNS -0.2 ps, hold WNS at FF 8.0 ps, hold buffers 1168
   global route  setup WNS at SS -0.8 ps, TNS -1.3 ps, hold WNS at FF 4.5 ps
   route         setup WNS at SS 9.8 ps, TNS 0.0 ps, hold WNS at FF -0.4 ps, 0 violations
   eco r1 before   setup WNS at SS 9.8 ps, hold WNS at FF -0.4 ps
   eco r1 repaired setup WNS at SS 0.6 ps, hold WNS at FF 9.0 ps
   eco r1 after    setup WNS at SS 9.6 ps, hold WNS at FF 6.6 ps
   eco: 185 cells new or resized, 370 nets touched, 59048 nets routed again, 0 violations

The ECO had no setup miss to mend, so RSZ-0074 did not arise.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL kingcup_clu (not signed off): 27 passed; failed: slack
   setup at SS +9.6 ps, hold at FF +6.6 ps (func and shift)
   fail pending/setup/func/SS, pending/hold/func/FF, pending/hold/shift/FF:
        nothing fails under the pending row

Every timing item passes; slack fails only on the three pending rows that
nothing fails under any more. They were removed in commit ae69e88, and the
run r17 started on b231ee2 was stopped in its detailed route to make room
for the clean run r18 on that commit.

Own checks
----------

.. code-block:: text

   clock-report      PASS: insertion 283.9 ps, skew 39.4 / 28.9 / 27.6 ps at SS / TT / FF
   vt-report         SLVT 5.6%: PASS
   fanout-report     registers 1864, largest 24, over 24 sinks 0: PASS
   hold-report       1489 hold buffers (tree 1168, global route 136, ECO 185); placed cells 58,946
   scan-en-timing    PASS at SS and FF, 7701 endpoints
   scan-shift        SCAN PASS
   four-state        PASS
   views-check       0 failed at SS, TT and FF
