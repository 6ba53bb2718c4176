r02: first placement on the designed floorplan
==============================================

Commit 7cbc83b, ``make place`` from a clean build folder with 4 threads:
synthesis, floorplan, power grid, scan swap, global placement with scan
stitching, operand cloning, and placement repair. The whole run took 9.5
minutes, and a second run from a fresh synthesis gave the same slack and the
same paths.

Slack at SS with the functional constraints and placement parasitics, ideal
clock:

.. list-table::
   :header-rows: 1

   * - Point in the run
     - WNS (ps)
     - TNS (ps)
   * - after global placement
     - -320.1
     - -19,269
   * - after cloning and repair in LVT only
     - -216
     - not recorded
   * - after repair with SLVT allowed (464 cells, 0.9%)
     - -2.4
     - not recorded
   * - after detailed placement
     - -8.2
     - -166.2

Cloning found 28 registers of the score array and normalizer with more than
24 sinks and split their loads by position into 154 clones. The key operand
registers, which drive all 16 slot multipliers, gained the most: the worst
load slack of ``u_score.key_operand[0]`` went from -268 ps to +131 ps. No
register of the two units drives more than 24 sinks afterwards.

The five worst paths all end in a product or sum register, within 2 ps of
each other::

    u_embed.product[1][1]_reg        u_embed.row_sum[2][17]_reg/D            -8.2   26 stages
    u_weight_fetch.key_weight[209]   u_key.product[1][164]_reg/D             -7.4   24
    u_score.query_word[144]_reg      u_score.g_two.product[1][47]_reg/D      -7.0   22
    u_score.query_word[59]_reg       u_score.g_two.product[0][126]_reg/D     -6.9   24
    u_score.query_word[131]_reg      u_score.g_two.product[1][15]_reg/D      -6.6   23

The embedding sum is mapped as a ripple of ``MAJx2`` cells (17 carry stages
on the worst path), and the products are 8x8 multiplies at about 600 ps. Both
kinds of stage sit at the same length, which is what the stage balance wants.
The slack left is for the clock tree and routing stages to absorb.

Placement density, from ``place_summary.rpt`` (tenths of the free area used
per 10 um bin, X for macros and halos)::

    0XXX0000XXX0110X0000X00
    2XXX2011XXX5662X6541X31
    5XXX7663XXX6654X6553X41
    5XXX7665XXX6664X5552X30
    5XXX6665XXX6565X5552X30
    500165654246664X5552X10
    524665665555654X7552X00
    366666555556654X6644X41
    266656565566654X5653X51
    16666655566655553410011
    03666553255555550000000
    00341000000034210000000

.. list-table:: Use of the free area by floorplan region
   :header-rows: 1

   * - Region
     - Use
   * - embedding column (under the weight memory)
     - 50.9%
   * - key column (under the query memory)
     - 46.9%
   * - accumulator channel
     - 55.3%
   * - band under the accumulator memories
     - 12.3%
   * - whole core
     - 45.6%

The two columns that the plan review found overfull (findings 7 and 8) are at
47 to 55% here, so the widened channel and the recomputed columns hold. The
band under the accumulators is nearly empty, since the assignment path needs
few cells. Utilization was 54.4% at placement start and 56.3% after repair.

The floorplan and scan check passed all 50 items, including 8 chains of 907
or 908 flops. The early sign-off run on ``7_place.odb`` passed lock, taps,
sdc, constrained and exceptions in both modes once the south-edge ports and
the shift mode had port entries in the sign-off configuration.

Not done in this run: hold repair (hold WNS -7.6 ps with an ideal clock),
clock tree, routing. The hold buffers at the SRAM pin edges (finding 10) can
only be counted after the clock tree.
