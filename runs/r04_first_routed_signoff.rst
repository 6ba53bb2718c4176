r04: first routed database and sign-off by groups
=================================================

The r03 netlist (commit d06cb60) went through the back end at commit
dc06bd2, with the scan chains now ending on reset registers: clock tree on
M5 with the SRAM clock pins on the register tree, repair at SS and FF, global
route, detailed route on 8 threads, fill, final views and GDS
(``make gds FLOW_BUILD=build/kingcup_clu_r03``). The sign-off command then
ran group by group (timing, layout, decks, logic, function), each with its
own output folder, on that database and GDS.

.. list-table:: Flow figures
   :header-rows: 1

   * - Point in the run
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Other
   * - after clock tree and repair
     - -44.0
     - -46.6
     - 10,897 hold buffers, SLVT 4.8%
   * - after global route and its hold pass
     - -69.9
     - +13.1
     - overflow 0
   * - after detailed route (flow's own report)
     - +15.4
     - -42.1
     - 0 router violations

.. list-table:: Sign-off figures (extracted parasitics, one corner per session)
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS / TT / FF
     - -58.5 / +159.4 / +221.2 ps
   * - hold slack, func, SS / TT / FF
     - +20.3 / +16.0 / +6.8 ps
   * - setup slack, shift, SS
     - +5,532 ps
   * - clock latency, skew (sign-off's figures)
     - 243 ps, 78 ps
   * - port skew
     - 39 ps
   * - clock slew at TT
     - 109 ps at 20 pins (limit 60)
   * - placed cells, utilization
     - 66,629, 61.4%
   * - power on the workload, static drop
     - 46.7 mW, 1.26% (8.8 mV)
   * - wire length, router violations
     - 327,422 um, 0

The flow's post-route report and the sign-off timing disagree by 74 ps on
setup and 49 ps on hold. The flow's report reads both corners in one session
on its own extraction, which is what the sign-off notes warn about. The next
closure round must judge slack on the sign-off parasitics, one corner at a
time, and repair from there as a scripted ECO stage.

Sign-off results by check:

.. list-table::
   :header-rows: 1

   * - Result
     - Checks
   * - pass
     - design, bench, coverage, mutants, gatesim (20 runs on the synthesized
       and final netlists), size, equiv, crossings, placement, macros, grid,
       routing, power, ir, drc (747 s), lvs, corners, parasitics, sdc,
       constrained, exceptions, and structure once the two zero bits were
       listed (rerun on the same database)
   * - fail
     - slack (setup, func, SS), clocks (clock slew at TT, both modes),
       electrical (scan enable slew at FF on 6 pins, port buffers on
       hit_valid and 7 scan outputs), rtl (146 register next states in the
       embedding products and sums, while all 138 outputs are proved equal
       to the RTL), structure in the first run (the two zero bits of the
       assignment word, since listed with their reason)
   * - not applicable
     - antenna (the kit has no antenna rules), frozen

Own scripts on the final netlist: the scan shift simulation passed on all 8
chains (903 and 904 flops, 0 of 968 bits wrong), the four-state Icarus runs
(reset_mid and spacing) passed with no unknown control output after reset,
the SLVT share is within its limit, and the clock report fails on skew
(61.2 ps at SS against 40). The per-stage report on the sign-off SS
parasitics fails on 2 of 14 stages::

    
    stage                        registers   slack ps to slowest  worst path end
    embedding products                 256       -9.1       49.4  u_embed.product[1][31]_reg/D pass
    embedding sums                      72        2.7       61.2  u_embed.row_sum[1][17]_reg/D pass
    embedding rounding                  56       84.3      142.7  u_embed.embedding_high[7]_reg/D pass
    key products                       480       -4.9       53.6  u_key.product[1][44]_reg/D pass
    key partial sums                   140        2.6       61.1  u_key.low_sum[2][17]_reg/D pass
    key totals                          76       56.1      114.6  u_key.total[3][17]_reg/D pass
    key rounding                        64      135.1      193.6  u_key.key_low[18]_reg/D FAIL
    score products                     512      -58.5        0.0  u_score.g_two.product[1][223]_reg/D pass
    score accumulation                 304       12.8       71.2  u_score.sum[0][37]_reg/D pass
    score rounding                     128       31.4       89.9  u_score.stage18_scores[13]_reg/D pass
    group maxima                        40       26.3       84.8  u_normalizer.group_max[25]_reg/D pass
    maximum and winner                  12       30.8       89.3  u_normalizer.winner[0]_reg/D pass
    table weights                      128      183.6      242.0  u_normalizer.weight[1][57]_reg/D FAIL
    total, confidence, threshold        13      -21.9       36.6  u_normalizer.under22_reg/D pass
    
    2 of 14 stages more than 180.0 ps faster than the slowest

Every failing item stands in the pending list with its figure.
