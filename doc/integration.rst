Kingcup-CLU integration notes
=============================

These notes are for the chip integrator who places the 24 copies of
``kingcup_clu``. The block is one flat hard macro with a single clock and a
synchronous reset. Its port behaviour is in *Kingcup-CLU interface*, and its
construction in *Kingcup-CLU specification*.

Outline and pins
----------------

The core is a 2:1 rectangle, long east-west, fixed at RTL freeze. The placed
run r02 gives a core of 221.94 x 110.97 um inside a 2.16 um margin. The hit
link pins are on the west edge and the assignment and cluster pins on the
east edge, on M4 and M6. Clock, reset and scan pins are on the south edge on
M5. Signals use M1 to M7 only, so the integrator owns M8 and M9 above the
block apart from its supply straps.

.. list-table:: Pin sides
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
   * - west
     - ``hit_valid``, ``hit_type[1:0]``, ``hit_data[63:0]``
     - M4, M6
   * - east
     - ``asg_valid``, ``asg_data[63:0]``, ``clu_valid``, ``clu_data[71:0]``
     - M4, M6
   * - south
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - M5

Power
-----

The block's supply pins are its M9 straps, VDD and VSS. The static drop
limit of 3% per rail applies to the block alone, so the chip grid above it
must keep its own share within the chip's budget, since the two drops add.
Each SRAM is counted at 4 mW for the drop analysis.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Functional mode (891 ps)
     - Shift mode (10 ns)
   * - ``hit_*``
     - arrive at most 400 ps after the clock, driven by a ``BUFx4``
     - 4 ns
   * - ``asg_*``, ``clu_*``
     - 360 ps of output delay into 4 fF
     - 4 ns
   * - ``rst_n``
     - 400 ps
     - 4 ns
   * - ``scan_in``, ``scan_out``
     - 200 ps and 360 ps (no function in this mode)
     - 4 ns

Delays count from the mean clock arrival at the block's registers, so the
chip's clock tree must deliver ``clk`` to the block pin with the insertion
delay given in the block's timing views. ``scan_en`` must be held low in
functional mode.

Reset and configuration
-----------------------

``rst_n`` must be held low for at least 2 cycles. Reset returns the region
registers to zero and keeps the memories, so the run control must reload the
16 region registers after every reset, and must leave 24 cycles between the
last lane 7 configuration word and a reset when it relies on the memories
afterwards.

Hand-off views
--------------

The hand-off set is GDS, LEF, the final netlist, Liberty views at SS and FF
(each written in a session with only that corner loaded), SPEF and the SDC of
each mode. None of them has been produced yet, because the block has not been
routed.
