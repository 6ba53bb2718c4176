r15: make signoff on commit 20204dd (write data mapped with its carry tree)
=========================================================================

Run r15 is one ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit 20204dd, in one process, started at 16:28 UTC. It is the first run
with the accumulator's write data mapped apart from the rest of synthesis
(record r15a) and with the ECO's hold margin at 9 ps. It ran to the end:
GDS, the sign-off command, every own check and the hand-off views.

Stages
------

.. code-block:: text

   cts 452.0 s, global_route 274.8 s, detailed_route 918.2 s, eco round 1 1171.3 s
   tree stage    setup WNS at SS -9.8 ps, TNS -19.1 ps, hold WNS at FF 4.5 ps, hold buffers 1279
   global route  setup WNS at SS -10.9 ps, TNS -52.9 ps, hold WNS at FF 7.8 ps
   route         setup WNS at SS -1.7 ps, TNS -2.1 ps, hold WNS at FF 1.5 ps, 0 violations
   eco r1 before   setup WNS at SS -1.7 ps, TNS -2.1 ps, hold WNS at FF 1.5 ps
   eco: setup repair stopped (RSZ-0074), repeated with vt_swap and sizeup only
   eco r1 repaired setup WNS at SS -1.9 ps, TNS -2.4 ps, hold WNS at FF 9.0 ps
   eco r1 after    setup WNS at SS -1.6 ps, TNS -1.6 ps, hold WNS at FF 6.4 ps
   eco: 235 cells new or resized, 480 nets touched, 60548 nets routed again, 0 violations

The accumulator memories' write data, the setup limit of runs r09 to r14,
are no longer among the worst paths at any stage. The worst paths are now
the stage-29 products (u_accumulator.y_energy_29[21]_reg/D, -9.8 ps at the
tree stage) and the cluster stream's pick (u_cluster_stream.shift_30,
-10.0 ps at global route). The ECO's setup repair stopped on RSZ-0074 again,
on u_accumulator.energy_28[3]_reg/QN (net _01821_, "found route to 1 pins,
expected 3"), and Vt swaps and sizing did not mend the product path.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL kingcup_clu (not signed off): 27 passed; failed: slack; not applicable:
   frozen, antenna, rebuilt, levels, faults, record
   fail setup/func/SS: -0.001644 ns, u_accumulator.energy_28[3]_reg/QN to
        u_accumulator.y_energy_29[21]_reg/D; 1 of 15770 endpoints miss
   fail pending/hold/func/FF, pending/hold/shift/FF: nothing fails under the pending row

Hold passes at every corner (the pending rows for it were stale). All other
checks pass, clocks and electrical among them.

Own checks
----------

.. code-block:: text

   stage-report      0 of 14 stages more than 180.0 ps faster than the slowest
   clock-report      PASS: insertion 295.9 ps, skew 27.2 ps at SS (limits 300 and 40 ps)
   vt-report         SLVT 8.8% against a limit of 32%: PASS
   fanout-report     registers 1842, largest 24, over 24 sinks 0: PASS
   hold-report       1620 hold buffers (tree 1279); placed cells 60,602
   scan-en-timing    PASS at SS and FF, 7678 endpoints
   scan-shift        SCAN PASS
   four-state        PASS
   views-check       0 failed at SS, TT and FF

The scan chain trace passes: the regrouping of commit 2d6fcc0 hangs a moved
scan input on the predecessor register, and the trace finds the listed
chains. The clock insertion is inside the plan's 300 ps on this placement
without the trunk move of commit b231ee2; the tree builder's latest branch
was 320.9 ps here against 342.9 ps in run r14.

The stage-29 products were mapped apart too in commit b231ee2 (record r15a).
