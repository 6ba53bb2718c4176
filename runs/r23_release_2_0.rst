r23: release 2.0, base, ECO 1 and compact derivative signed off in one run
==========================================================================

Run r23 is one ``make signoff`` (without ``--record``) in a fresh clone of
commit 0f7edfc, in one process, with an empty build folder and the default
thread counts. It ran the base with ECO 1 and, beside them, the compact
derivative, each chain with a log of its own in ``build/logs``. make ended
with exit status 0 after 1 h 40 min (750% CPU, 11.8 GB at most in one
process).

.. code-block:: text

   == build/logs/signoff_base.log
   SIGNOFF PASS kingcup_clu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   check_floorplan: all checks pass
   Views check at SS: 0 failed  (TT, FF and netlist paths: 0 failed)
   SIGNOFF PASS kingcup_clu_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   check_floorplan: all checks pass
   Views check at SS: 0 failed  (TT, FF and netlist paths: 0 failed)
   == build/logs/signoff_compact.log
   SIGNOFF PASS kingcup_clu_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   check_floorplan: all checks pass
   views rename: 18 views of kingcup_clu renamed kingcup_clu_compact and read back
   Views check at SS: 0 failed  (TT, FF and netlist paths: 0 failed)

No own check of the three designs failed. The record check now compares
each design with its row in ``runs/signoff.csv`` and passed for all three.

Equal to the earlier runs
-------------------------

The figures equal the recorded ones exactly, not just within the record
check's 2%:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - Base (r19 in brackets)
     - ECO 1 (r19)
     - Compact (r22)
   * - setup at SS
     - +9.614 ps (+9.614)
     - +9.741 ps (+9.741)
     - +8.807 ps (+8.807)
   * - hold at FF
     - +6.575 ps (+6.575)
     - +6.575 ps (+6.575)
     - +7.725 ps (+7.725)
   * - placed cells
     - 58,946 (58,946)
     - 58,952 (58,952)
     - 59,480 (59,480)
   * - wire length
     - 283,789 um (283,789)
     - 284,005 um (284,005)
     - 294,098 um (294,098)

The stage databases were also compared file by file. For the base,
``1_synth.v``, ``7_place.odb``, ``8_cts.odb``, ``9_grt.odb``, ``10_route.odb``,
``11_eco.odb``, ``final.odb``, ``final.def`` and ``final.v`` are byte for
byte run r19's, and so is ECO 1's ``final.odb``. For the derivative,
``1_synth.v``, ``7_place.odb``, ``9_grt.odb``, ``10_route.odb``,
``final.odb``, ``final.def`` and ``final.v`` are run r22's. The GDS files have
the same size as before and differ in 918 bytes, where KLayout writes the
time of writing into the library and structure records; they were not
compared further.

ECO 1 kept its frozen table: 6 cells added, 0 removed, 0 moved and 14 nets
rerouted.

Not run here: ``--record`` (the rows are those of runs r19 and r22), deck
DRC beyond the default draw of windows, and CI, which ran on commit 9dcd814
(``.ci/run`` in a clean clone with an empty HOME, exit status 0 after 840 s,
including the derivative through global placement with its floorplan check
and early sign-off).
