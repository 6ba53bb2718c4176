r20: base database rebuilt after the flow gained variant settings
=================================================================

The compact derivative added settings to the flow (``VARIANT``, a spare-cell
stage, a pin table, the floorplan check's limits as variables), each with the
base's value as its default. Run r20 checks that the base's database comes out
as before: ``make build/kingcup_clu/9_grt.odb`` in a fresh clone of commit
9710ca6, with an empty build folder and the default thread counts (4 for the
stages, 8 for routing), compared file by file with run r19's build.

.. code-block:: text

   1_synth.v identical        6_clone.odb identical
   2_floorplan.odb identical  7_place.odb identical
   3_pdn.odb identical        7_place.def identical
   4_scan.odb identical       8_cts.odb identical
   5_gpl.odb identical        9_grt.odb identical
   9_grt.odb: md5 490933c947c9fc0d1891067e4d7173e2 in both builds

Every stage database through global route is byte for byte r19's, so the
later stages, whose scripts did not change, start from the same database.
The routed stages, the sign-off figures (58,946 placed cells, 283,789 um of
wire, setup +9.614 ps at SS, hold +6.575 ps at FF) and the own checks were
not rerun here. They come again in the combined ``make signoff``, whose
record check compares them with r19's row. The commits after 9710ca6 change
the pin placement only where a pin table is set, which the base does not do.
