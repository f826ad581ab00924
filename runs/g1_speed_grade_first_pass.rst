G1: the speed grade's first synthesis, placement and clock tree at 833 ps
=========================================================================

Release 1.1's RTL, merged into the main line at commit 21dd97b, was synthesized for ``clk`` at 833 ps and taken through placement and the clock tree on release 1.0's floorplan (407 rows, 224.10 x 112.05 um) at 8 threads. The flow's settings were release 1.0's, apart from the period in the constraints.

Question
--------

The plan for the speed grade re-cuts every stage from the SRAM output registers to select, with one stage more in each chain (search latency 6 to 7), because release 1.0's stage reports at 943 ps, with 110 ps taken off every slack, left each stage between 0.6 and 78.4 ps short at 833 ps. That estimate keeps release 1.0's netlist, which synthesis had sized for 943 ps. This run measures the stages of a netlist synthesized for 833 ps.

Result
------

Synthesis gave 34,405 cells, 8,373 of them registers, with about 8% of the placed cells SLVT (a count of the placed netlist's cell names). Its own estimate of the layout missed the period by 164 ps on control paths into the pixel input buffer (``u_seq.reads_done_q`` to ``u_pxin.buffer_q``, fanout by count only). Placement and its repair took every path but five within the period. Stage report at placement, SS, ideal clocks, with scan flip-flops, clock gates, OCV and uncertainty (``reports/6_place_stages.rpt``). The report of this run measured each delay from the start register's output, so its delays leave out clock-to-output (about 80 to 150 ps); the slacks are whole::

  stage        delay_ps slack_ps  worst path
  align           688.6     15.8  u_bg2.rd_data_q[57] -> u_ref.half_q[0][101]
  absolute        703.1      7.2  u_ref.row_q[128] -> g_lane[2].u_lane.diff_q[14][7]
  tree            739.2    -28.4  g_lane[6].u_lane.diff_q[3][1] -> g_lane[6].u_lane.low_sum_q[9]
  accumulate      659.2     54.1  g_lane[0].u_lane.high_sum_q[1] -> g_lane[0].u_lane.sad_q[15]
  mv_error        695.4     16.0  u_cost.int_best_q[7] -> u_cost.err_x_q[6][9]
  mv_distance     650.9     39.1  u_cost.err_y_q[2][9] -> u_cost.diff_q[2][8]
  penalty         707.7     -3.0  u_cost.diff_q[0][5] -> u_cost.product_high_q[0][12]
  cost            670.8     34.6  u_cost.sad_q[3][2][2] -> u_cost.position_q[2][23]
  compare         685.3     21.7  u_cost.position_q[0][11] -> u_cost.pair_q[0][22]
  select          675.9     34.4  u_cost.pair_q[0][21] -> u_cost.half_best_q[17]
  spread 88.3 ps (mv_distance to tree)

No port path failed at placement: the stream and result ports that the plan lists (``mv_tvalid`` -55.5 ps, ``px_tvalid`` -5.7 ps, ``res_ready`` -12.8 ps, each estimated from release 1.0) all met.

==================================  ==================  ==================
Figure, ``clk``                     Placement           After the tree
==================================  ==================  ==================
Setup WNS at SS                     -28.4 ps            +21.3 ps
Setup TNS at SS                     -88.0 ps            0.0 ps
Hold WNS at FF                      -12.2 ps (no tree)  +10.0 ps
Instances                           41,487              45,102
Utilisation                         52.94%              54.38%
==================================  ==================  ==================

Decision
--------

The worst placed slack, -28.4 ps, lies within 5% of the period (-41.7 ps), and the stages spread by 88.3 ps against the limit of 166.6 ps. The plan's failing case for the present cut does not arise in a netlist synthesized for the period, so the pipeline is not re-cut: the search latency stays 6 cycles, the search chain keeps four stages after the SRAM output registers and the cost chain six, and the throughput stays 382 cycles a macroblock. Each added stage would have cost a cycle of latency, a row of pipeline registers in every lane and in the cost unit, and new sequencer taps with their assertion. The register copies of the row registers stay off, and the stream slices and result FIFO stay as they are, since no path through them fails. The same RTL was then routed (run G2).

Not checked in this run: extracted parasitics, the fast corner after routing, IR drop and the outline's utilisation target.
