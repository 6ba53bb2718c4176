r01: first synthesis at two and four key dimensions
===================================================

The plan leaves ``KEY_DIMS`` open between 2 and 4 until the first synthesis
counts cells at both settings, and then takes the one nearer the 50,000-cell
estimate. We synthesized the full RTL at commit 851a75c with the project flow
(``make synth-sizes``: Yosys, flattened, LVT SS libraries, 891 ps target,
flip-flops mapped to ``DFFHQNx1``). Macros are not in the area column.

.. list-table::
   :header-rows: 1

   * - ``KEY_DIMS``
     - Cells
     - Flip-flops
     - Cell area (um2)
   * - 2
     - 49,370
     - 7,260
     - 6,833
   * - 4
     - 62,371
     - 8,588
     - 8,756

Four dimensions doubles the score multipliers (64 instead of 32) and adds
the 512-bit query staging, for 13,000 more cells. Two dimensions is 630 cells
from the estimate, so ``KEY_DIMS`` stays at 2, its default in the RTL. Both
settings hold the block at one hit every 4 cycles, since the link and the
weight memory set that rate.

From ``build/kingcup_clu/reports/synth_sizes.rpt``::

    report                                                          cells    flops  macros   area_um2
    build/kingcup_clu/key_dims_2/reports/synth_stat.rpt             49370     7260       4     6832.8
    build/kingcup_clu/key_dims_4/reports/synth_stat.rpt             62371     8588       4     8756.4

Not checked here: timing of the ``KEY_DIMS`` = 4 netlist, which was not
placed.
