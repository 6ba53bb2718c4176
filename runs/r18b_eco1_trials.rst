r18b: ECO 1 trials on the r18 database
=======================================

ECO 1 adds the link-error clear to the signed-off database of run r18 by
script (``eco/eco1_edit.tcl``, ``eco/eco1_route.tcl``,
``eco/eco1_timing.tcl``). Two trials ran on r18's ``final.odb`` before the
scripts were committed, each with the edit, the route of the touched nets
only, and timing on OpenROAD's own extraction at SS and FF. The first trial
also went through fill, GDS and the sign-off's frozen check.

First trial: decode next to the word gate enable
------------------------------------------------

Five gates: a NOR3 of the QN outputs of ``rx_type[1]``, ``rx_data[41]`` and
``rx_data[42]``, an AND3 with ``rx_accept`` and the QN of ``rx_type[0]``, an
inverter, and the two masks. Each gate started at the mean of the cells that
it connects to, which put the AND3 at x = 74 um, between the port registers
(x 3 to 49 um) and the word gate's clock gates (x 48 to 121 um).

The detailed route of the 12 touched nets over the kept wiring passed on the
first attempt, with no DRT-1231 stop: 44, 1 and 0 violations in three
iterations, 17 minutes on 4 threads, most of it pin access over the whole
design. The frozen check passed with 5 cells added, 0 removed, 0 resized, 0
moved and 12 nets rerouted, so the fillers taken out under the new gates do
not count, and the router left every other net's wiring as it was.

Timing failed: setup at SS was -7.4 ps, against +9.6 ps in r18.

.. code-block:: text

   Startpoint: u_link_rx.rx_type[0]_reg
   Endpoint: u_config.threshold[1][5]_reg
    116.59  408.31 v u_link_rx.rx_type[0]_reg/QN (SDFHx1_ASAP7_75t_L)
     61.96  470.28 v place14408/Y (BUFx3_ASAP7_75t_L)
   ...
             -7.45   slack (VIOLATED)

The QN pin of ``rx_type[0]`` starts the region register write decode, whose
worst path had 58.3 ps at SS without OCV in r18. Its new 72 um branch to the
AND3 took 65.7 ps of it. The paths through the other three QN nets and
``rx_accept`` lost 12 to 53 ps each, though with 170 ps or more left.

Second trial: decode at the port registers
------------------------------------------

The gates now start at named anchor cells. A NOR2 of ``rx_type[1]`` and
``rx_data[42]`` sits between those two registers, an AND2 with the QN of
``rx_type[0]`` right beside that register (3.8 um away), and a NAND3 adds
``rx_accept`` and ``rx_data[41]``, taken behind the inverter that its QN
already drives, beside that inverter. An INVx2 and the drop mask sit at
``drop_seen``'s next-state gate, and the cut mask at ``cut_error``'s. Six
gates, 13 touched nets. The route passed on its first attempt again (52, 3,
1 and 0 violations, 9 minutes on 8 threads).

.. list-table:: Timing on OpenROAD's extraction, no OCV (ps)
   :header-rows: 1

   * - Check
     - r18
     - First trial
     - Second trial
   * - func setup at SS, worst
     - 9.6
     - -7.4
     - 9.7
   * - func setup at SS through the ECO gates
     - n/a
     - 282.4
     - 253.8
   * - func hold at FF, worst
     - 6.6
     - 6.6
     - 6.6
   * - func hold at FF through the ECO gates
     - n/a
     - 49.3
     - 49.3
   * - shift hold at FF, worst
     - n/a
     - not run
     - 8.7

The second trial's scripts are the committed ones. No repair was needed, and
none is scripted: sizing or a hold buffer would move placed cells or add
cells beyond the ECO's goals, so the timing stage stops the ECO on any
violation instead.
