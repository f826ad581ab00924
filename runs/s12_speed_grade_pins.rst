G4 and S12: release 1.0's pin layers, and the speed grade's recorded sign-off
=============================================================================

The layout of commit 21e9250 (run G4), built by ``make signoff SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` at 8 threads: G3's design with the east pass-through pins on release 1.0's layers. The whole make took 37 minutes, while CI ran beside it for 12 of them.

Cause
-----

The floorplan put an east pin on M6 where it lay over ``u_cur`` and on M4 elsewhere. On the 411-row core ``pt_out_data[70]`` and ``[71]`` lie 0.1 to 0.5 um south of ``u_cur``, so G3 had them on M4 where release 1.0 has M6, and its abstract differed from release 1.0's in more than size.

Fix
---

The setting ``PASS_EAST_PINS_LOW`` keeps release 1.0's 70 southmost east pins on M4 and the other 226 on M6, and the floorplan stops if an M4 pin would lie over ``u_cur``. The pins are otherwise where G3 had them.

Figures
-------

===============================  ==========================  ==========================
Figure                           G3 and S11                  G4 and S12
===============================  ==========================  ==========================
East pins on M6                  224                         226, as release 1.0
Placed WNS at SS, ideal clocks   +1.4 ps                     -55.1 ps
Setup after the tree, flow       +18.7 ps                    +24.5 ps
Setup at SS, sign-off            +26.3 ps                    +28.0 ps
Hold at FF, sign-off             +5.1 ps                     +8.2 ps
IR drop VDD / VSS                2.17% / 2.97%               2.05% / 2.92%
Stage balance, final             79.3 ps                     86.3 ps
SLVT                             7.80%                       6.63%
Utilisation                      54.06%                      54.03%
Placed cells (sign-off)          43,699                      43,444
===============================  ==========================  ==========================

The two pins moved the placement, and with it the placed worst path: -55.1 ps at SS before any setup repair, into the accumulator ``g_lane[4].u_lane.g_acc[6].value_q[14]`` through a ripple chain of full adders, against +1.4 ps in G3 with the same netlist. Repair after the tree met it (+24.5 ps), and global routing kept +19.5 ps. The placed stage report (``reports/6_place_stages.rpt``, delays from the launch edge, clock-to-output included)::

  stage        delay_ps slack_ps  worst path
  align           735.6     40.3  u_bg0.rd_data_q[56] -> u_ref.half_q[2][126]
  absolute        727.2     49.2  u_ref.row_q[128] -> g_lane[1].u_lane.diff_q[15][7]
  tree            753.1     28.8  g_lane[2].u_lane.diff_q[13][1] -> g_lane[2].u_lane.high_sum_q[10]
  accumulate      821.9    -55.1  g_lane[4].u_lane.low_sum_q[2] -> g_lane[4].u_lane.g_acc[6].value_q[14]
  mv_error        759.5     21.2  u_cost.int_best_q[6] -> u_cost.err_x_q[4][9]
  mv_distance     795.7    -19.1  u_cost.err_y_q[3][9] -> u_cost.diff_q[3][8]
  penalty         767.2     14.6  u_cost.diff_q[4][5] -> u_cost.product_high_q[4][12]
  cost            727.2     54.4  u_cost.sad_q[3][4][2] -> u_cost.position_q[4][24]
  compare         782.6     -0.1  u_cost.position_q[5][22] -> u_cost.pair_q[1][1]
  select          754.5     26.6  u_cost.pair_q[0][1] -> u_cost.int_best_q[3]
  spread 94.7 ps (absolute to accumulate)

Sign-off
--------

``SIGNOFF PASS bru_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record``, its figures written to ``runs/signoff.csv``. Lines of the report::

  slack   setup/func/SS 0.027958 ns, u_cdc.frame_ratio_y_q[2] to u_mvin.r2_low_q[1][16]
          hold/func/FF  0.00824 ns, g_lane[4].u_lane.g_acc[1].value_q[11] to g_lane[4].u_lane.g_acc[4].value_q[11]/SI
  clocks  port_skew/func/SS/clk 0.011736 ns (at most 0.04165); slew/func/TT 41.839 ps (at most 60)
  ir      drop/VDD 2.053 % (at most 3), 14.4 mV at clkbuf_macro_u_vec2_u_ram (74.898, 112.05)
          drop/VSS 2.923 % (at most 3), 20.5 mV at rebuffer1304 (110.97, 111.24)
  power   total 85.23 mW on the run test=workload, mode func, corner TT (62.1 mW in the SRAMs)
  mutants 90 % (at least 85), 27 of 30 caught; control 95 %, 19 of 20 caught
  coverage lines 99.462 %, branches 98.047 %
  drc     the deck ran on 56 of the die's 276 windows; 0 judged markers

The own measurements passed 7 of 7 (utilisation 54.03%, balance 86.3 ps at SS from accumulate 665.3 ps to tree 751.5 ps, SLVT 6.63% of 43,444 cells, worst data net 32 sinks, both latencies, no input reaching an output in ``func``). The scan shift test passed through the 16 chains of G3, and the five checks of the views passed, every timing model within 1.1 ps of flat timing. The worst path at SS is the rescale's multiplier input, ``u_cdc.frame_ratio_y_q`` into ``u_mvin.r2_low_q``, with +28.0 ps.

Rebuilt with the stage-list scripts of commit 48d822f, the flow gave this layout's DEF and netlist byte for byte.

Not checked: DRC on the other 220 windows; the drop on VSS leaves 0.08% of the 3% to the chip.
