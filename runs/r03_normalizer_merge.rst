r03: normalizer stages merged for the stage balance
===================================================

The requirements want every multiply, reduction and normalization stage of
the hit pipeline within 180 ps of the slowest. We wrote the per-stage report
(``make stage-report``, the worst setup slack of each stage's capture
registers) and ran it on the placed database of r02. Two normalizer stages
were far too short:

.. list-table:: r02, placement parasitics
   :header-rows: 1

   * - Stage
     - Worst slack (ps)
     - Faster than the slowest by (ps)
   * - group sums (four sums of four weights)
     - 279.6
     - 287.7
   * - confidence and threshold (reciprocal table and compare)
     - 549.3
     - 557.5

Both only add or look up a few bits. We merged the sum of all 16 weights, the
reciprocal table and the threshold compare into one stage (stage 22) and
turned stages 23 and 24 into plain transport registers toward the east, so
the latency stays exactly 28 cycles. The bench passes all ten runs, and the
mutation check with the same draw still catches 29 of 30 and 19 of 20.

Commit d06cb60, ``make place
check-floorplan`` into a separate build folder, 4 threads:

.. list-table::
   :header-rows: 1

   * - Figure
     - r02
     - r03
   * - WNS at SS (ps)
     - -8.2
     - -16.3
   * - TNS at SS (ps)
     - -166.2
     - -181.5
   * - Cells
     - 53,064
     - 53,346
   * - SLVT share
     - 0.9%
     - 1.2%
   * - Stages outside the 180 ps band
     - 2 of 16
     - 1 of 14

The merged stage is now the worst path of the block (-16.3 ps, 27 stages
from a weight register to ``under22``), which is where a merged stage
should sit. The table-weight stage is left 190.5 ps faster than the slowest,
10 ps outside the band. The report from r03::

    
    stage                        registers   slack ps to slowest  worst path end
    embedding products                 256       -5.0       11.3  u_embed.product[0][79]_reg/D pass
    embedding sums                      72       -6.4        9.9  u_embed.row_sum[2][17]_reg/D pass
    embedding rounding                  56      103.5      119.8  u_embed.embedding_low[0]_reg/D pass
    key products                       480       -6.2       10.1  u_key.product[1][179]_reg/D pass
    key partial sums                   140       -2.6       13.8  u_key.low_sum[2][17]_reg/D pass
    key totals                          76       53.0       69.3  u_key.total[3][17]_reg/D pass
    key rounding                        64      149.0      165.3  u_key.key_low[18]_reg/D pass
    score products                     512       -8.9        7.4  u_score.g_two.product[0][127]_reg/D pass
    score accumulation                 304        0.1       16.5  u_score.sum[0][37]_reg/D pass
    score rounding                     128      115.2      131.6  u_score.stage18_scores[33]_reg/D pass
    group maxima                        40       25.6       41.9  u_normalizer.group_max[24]_reg/D pass
    maximum and winner                  12       53.9       70.3  u_normalizer.winner[0]_reg/D pass
    table weights                      128      174.1      190.5  u_normalizer.weight[1][45]_reg/D FAIL
    total, confidence, threshold        13      -16.3        0.0  u_normalizer.under22_reg/D pass
    
    1 of 14 stages more than 180.0 ps faster than the slowest

Still open: the band is judged at routed sign-off, with extracted parasitics
and a built clock tree, so this placement figure is an estimate. The table
weight stage is the one to watch.
