Kingcup-CLU runs
================

One row per flow run that decided something. Slack figures are at the SS
corner with the functional constraints, 5% OCV and 27 ps of setup
uncertainty, and with placement-estimated parasitics unless the stage says
otherwise. Each run has a short record beside this table.

.. list-table::
   :header-rows: 1
   :widths: 10 12 14 10 10 10 10 10 12 12

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Cells
   * - r01
     - 851a75c
     - synthesis, ``KEY_DIMS`` 2 and 4
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 6,833 and 8,756
     - 49,370 and 62,371
   * - r02
     - 7cbc83b
     - placement
     - -8.2
     - -166.2
     - -7.6 (ideal clock, before hold repair)
     - not run
     - not run
     - 7,826
     - 53,064
   * - r03
     - d06cb60
     - placement
     - -16.3
     - -181.5
     - -7.6 (ideal clock, before hold repair)
     - not run
     - not run
     - 7,843
     - 53,346
   * - r04
     - dc06bd2
     - routed, GDS, sign-off by groups
     - -58.5 (sign-off, extracted)
     - see record
     - +6.8 at FF (sign-off)
     - 0
     - 0 router violations; deck DRC see record
     - 9,082
     - 66,629
