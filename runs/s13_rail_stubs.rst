G5 and S13: rows that end past a power strap
============================================

The layout of commit 53ffcb4 (run G5), built by ``make signoff SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` at 8 threads: G4's design with the macros of the north row moved east by whole sites, so that the rows at their open sides end just past a strap of the power grid. The whole make took 34.5 minutes, while a ``make release`` of commit 0292634 (run S14, G4's layout) ran beside it.

The drop in S12
---------------

S12 peaked on VSS at 20.5 mV (2.92%) at ``rebuffer1304`` (110.97, 111.24), on the top rows of the pocket between ``u_prev`` and ``u_bg0``, 33 um north of the VSS feed point at (111.24, 78.165). The grid's resistor network of S12's sign-off layout was written by the open layout tool's ``write_pg_spice``, with the instance powers and feed points of sign-off's VSS run, and solved outside the project. Its node voltages agree with sign-off's VSS map within 1.5 uV at every cell. The current was then followed from the peak to the feed point, always along the resistor that carries the most current away from a node. The scripts of this reading were not committed.

=================================================================  ============  ==========  =======
Segment, from the peak to the feed point                           Current       Drop (mV)   Share
=================================================================  ============  ==========  =======
M2 rail of the top row, 4.1 um west to the strap at x 106.92        6 to 36 uA    5.12        25%
Via stack M2 to M5 at that strap                                   0.10 mA       0.87        4%
M5 strap down to the M6 row at y 109.59, and the stack to M8       0.42 mA       1.12        6%
M8 row east to the M9 stripe at x 116.07                           0.2 mA        0.40        2%
M9 stripe south, 30 um to y 79.75                                  up to 0.9 mA  4.16        20%
M8 row west to the feed stripe, and the vias to M9 at both ends    up to 3.1 mA  5.49        27%
Last 0.85 um of M9 into the feed point                             14 mA         3.31        16%
=================================================================  ============  ==========  =======

The last two rows are the feed point's own neighbourhood, which every cell fed from that point shares, and the M9 stripe is as wide as the LEF's spacing allows at the 4.32 um pitch (three other meshes gave no lower peak, run S11). The segment that belongs to the peak alone is the rail stub. The rows of the pocket end at x 111.24, at ``u_bg0``'s west edge less the 1.08 um keep-out. That is the centre line of the VSS strap at x 111.24 (111.132 to 111.348 um), so the rail covers half of the strap and takes no via there. Every rail of the pocket's 42 um therefore runs 4.1 um further west for its VSS, and the strap at x 111.24, with no via above y 109.6, stops at the last M6 row, 2.4 um below the top rows. VDD peaked for the same reason. The rows east of ``u_vec2`` began at x 74.446, partway across the VDD strap at x 74.52, and the peak of 14.4 mV sat at ``u_vec2``'s clock buffer there.

A trial on S12's sign-off database added one via stack at every rail end that lies partway across a strap of its net, and extended the strap over the top rows. It read 2.78% on VSS and 1.92% on VDD, with the VSS peak moved to the pocket east of ``u_vec0``, whose rows start 3.9 um short of a VSS strap. The cause is thus every open side of a macro, not one pocket.

Change
------

The floorplan moves each macro east by up to 30 sites (``MACRO_RAIL_STEPS``), to the place where the rows at its open sides end nearest past a strap of either net: a side that faces a channel, the pass-through strip or a pocket, but not the back-to-back gap. A row end counts as joined to a strap when the rail covers the strap and one site more. The nets' straps alternate every 2.16 um, so the longest stub of either rail at an open side falls to about 2.4 um. No strap, width, pitch or feed point changed, and no signal track was taken.

=========  ===========  ===========  ===========================================
Macro      Moved east   Open sides   Longest rail stub, S12 to G5 (VDD / VSS)
=========  ===========  ===========  ===========================================
u_vec0     1.458 um     W, E         W 0.97 / 3.13 to 2.43 / 0.27; E 1.75 / 3.91 to 0.29 / 2.45
u_vec1     1.458 um     W            0.20 / 2.36, from 3.06 / 0.90
u_vec2     2.052 um     E            2.34 / 0.18, from 4.39 / 2.23
u_prev     2.052 um     W, E         W 2.46 / 0.30, E 0.26 / 2.42
u_bg0      0.270 um     W, E         W 2.43 / 0.27, from 2.16 / 4.32; E 0.29 / 2.45
u_bg1      0.270 um     W            0.20 / 2.36, from 4.25 / 2.09
u_bg2      0.864 um     E            2.34 / 0.18, from 3.21 / 1.05
u_bg3      0.864 um     W, E         W 2.46 / 0.30, E 0.26 / 2.42
=========  ===========  ===========  ===========================================

Moves add up along each group, since each macro starts from its western neighbour. The banks end 0.86 um further east and keep 12.2 um to ``u_cur``, of which the pass-through strip takes 8 um. The layout tool's own drop analysis, with S12's instance powers on both layouts, read 2.98% and 2.57% for G4 and 2.54% and 2.16% for G5 before the sign-off run.

Figures
-------

==================================  ===========================  ===========================
Figure                              G4 and S12                   G5 and S13
==================================  ===========================  ===========================
IR drop VDD                         2.05%, 14.4 mV at            1.81%, 12.7 mV at
                                    ``u_vec2``'s clock buffer    ``u_prev.u_ram``
IR drop VSS                         2.92%, 20.5 mV at            2.61%, 18.3 mV at
                                    (110.97, 111.24)             (100.47, 111.78)
Placed WNS at SS, ideal clocks      -55.1 ps                     -4.4 ps
Setup after the tree, flow          +24.5 ps                     +29.6 ps
Setup at global route, flow         +19.5 ps                     +19.7 ps
Setup at SS, sign-off               +28.0 ps                     +28.8 ps
Hold at FF, sign-off                +8.2 ps                      +8.4 ps
Stage balance, final                86.3 ps                      73.7 ps
SLVT                                6.63%                        6.65%
Utilisation                         54.03%                       54.40%
Placed cells (sign-off)             43,444                       44,497
Power at TT                         85.2 mW                      85.7 mW
``clk`` insertion, skew at SS       187.5 ps, 27.7 ps            198.6 ps, 30.1 ps
==================================  ===========================  ===========================

The move took the placed worst path from -55.1 ps to -4.4 ps, within 5% of the period before any setup repair. The placed stage report (``reports/6_place_stages.rpt``)::

  stage        delay_ps slack_ps  worst path
  align           743.0     37.7  u_bg3.rd_data_q[2] -> u_ref.half_q[2][39]
  absolute        713.3     62.8  u_cur.rd_data_q[50] -> g_lane[0].u_lane.diff_q[6][7]
  tree            778.0      2.7  g_lane[3].u_lane.diff_q[3][1] -> g_lane[3].u_lane.low_sum_q[10]
  accumulate      725.2     41.2  g_lane[4].u_lane.high_sum_q[2] -> g_lane[4].u_lane.g_acc[6].value_q[14]
  mv_error        753.6     27.1  u_cost.int_best_q[6] -> u_cost.err_x_q[3][9]
  mv_distance     760.5     21.4  u_cost.err_x_q[3][9] -> u_cost.diff_q[3][8]
  penalty         776.3      5.4  u_cost.diff_q[2][5] -> u_cost.product_high_q[2][12]
  cost            737.7     43.8  u_cost.sad_q[3][1][2] -> u_cost.position_q[1][24]
  compare         773.9      7.0  u_cost.position_q[2][24] -> u_cost.pair_q[0][1]
  select          737.6     43.5  u_cost.pair_q[1][17] -> u_cost.int_best_q[8]
  spread 64.7 ps (absolute to tree)

The layout has 1,053 more placed cells and 92 um2 more cell area than G4's, most of it repair buffers, and utilisation rose from 54.03% to 54.40%, inside the band of 53 to 55%.

Sign-off
--------

``SIGNOFF PASS bru_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record``, its figures written to ``runs/signoff.csv``. Lines of the report::

  slack   setup/func/SS 0.02879 ns, res_ready to u_res.g_entry[2].word_q[39]/D
          hold/func/FF  0.008366 ns, spare_r0_c9_flop0/QN to u_ref.row_q[15]/SI
  clocks  port_skew/func/SS/clk 0.011962 ns (at most 0.04165); slew/func/TT 32.355 ps (at most 60)
  ir      drop/VDD 1.8144 % (at most 3), 12.7 mV at u_prev.u_ram (90.744, 101.232)
          drop/VSS 2.6073 % (at most 3), 18.3 mV at _64373_ (100.467, 111.78)
  power   total 85.69 mW on the run test=workload, mode func, corner TT
  goals   die_area_um2 25597 (at least 25340, at most 25850)
  mutants 90 % (at least 85), 27 of 30 caught; control 95 %, 19 of 20 caught
  coverage lines 99.462 %, branches 98.047 %
  drc     the deck ran on 56 of the die's 276 windows; 0 judged markers

The own measurements passed 7 of 7 (utilisation 54.40%, balance 73.7 ps at SS from accumulate 670.3 ps to tree 744.1 ps, SLVT 6.65% of 44,497 cells, worst data net 32 sinks, both latencies, no input reaching an output in ``func``), and the scan shift test passed through the 16 chains (548, fourteen of 549 and 227 flops).

The make failed on one check of the views: the SDC of ``func`` at SS read 30.81 ps of setup slack against sign-off's 28.79 ps, 0.02 ps over the 2 ps limit. The layout tool had written the constraints in one session with both corners loaded, and tied every ``clk`` budget to ``u_cost.sad_q[2][4][12]``, whose arrival lies nearest the mean of both corners together; sign-off, one corner to a session, ties them to ``g_lane[4].u_lane.g_acc[0].value_q[15]``, 2 ps later at SS. The views now hold the constraints of each mode at each corner (``bru_func_SS.sdc`` and the like), written by the open timer from the final DEF and that corner's SPEF view, one session each (commit 4f31f2a). On G5's layout the checks of the views then passed, the four SDC checks within 0.00 ps of sign-off, and each check failed on its bad copy (``checks/views/bad_copies.sh``).

The new VSS peak, 18.3 mV at (100.47, 111.78), lies at the pocket's other end, east of ``u_prev``, and was read the same way on S13's sign-off layout (node voltages within 1.4 uV of sign-off's map). Its rail stub runs 2.1 um to the strap at x 102.60 and carries 2.5 mV (14%), against 5.1 mV at S12's peak. The M9 stripe south (4.7 mV), the M8 row to the feed stripe (4.7 mV) and the last 0.85 um of M9 into the feed point (3.3 mV) now carry 70% of the peak, all of it in the feed point's neighbourhood and the stripes that the LEF's spacing bounds.

Not checked: DRC on the other 220 windows.
