G3 and S11: synthesis at the period, a legal mesh, and the speed grade's sign-off
=================================================================================

The layout of commit c931e9f (run G3): release 1.1's RTL at 833 ps on run R7's 411-row outline with its spare cells, built by ``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` at 8 threads. Sign-off run S11 judged it with every check, followed by the project's own measurements, the scan shift test and the checks of the views. The whole make took 28 minutes.

Causes
------

- Synthesis aimed past the period. Its estimate read the clock out of reach by 177 ps (FLOW-042) on ``hresetn`` to ``u_cdc.u_hrst_sync.stage_q[0]``: the reset ports' bound in the constraints counts without the clock tree, and the estimate added the tree's depth to it. Synthesis then aimed every path 177 ps past 833 ps and built the adders as ripple chains of full adders. Placement read -55.9 ps on R7's layout (``u_mvin.r2_high_q[1][7]`` to ``r3_size_q[1][5]``, eleven RVT full adders) and -28.4 ps in run G1; both figures moved by tens of picoseconds with any small change of the netlist. A trial that split the rescale's round and clamp over two stages moved the placed worst path to the lanes' adder tree at -61.8 ps, so the cause was not in that stage, and the RTL change was withdrawn.
- The mesh broke the technology's spacing. R7's 4.32 um pitch kept M8 and M9 stripes 1.6 um wide, 0.56 um apart, where the technology LEF asks 1.0 um beside a stripe over 1 um wide. The flow's detailed routing stayed on M2 to M7 and did not see it; the ECO's routing did::

      violation type: Metal Spacing
        srcs: net:VDD net:VSS
        bbox = (4.6000, 2.3930) - (222.2000, 2.9530) on Layer M8
      eco: detailed route call 3, 153 violations left

- Hold at the scan inputs: with no hold margin in the ECO, ``scan_in[4]`` into the first flip-flop of its chain read +1.6 ps at FF on sign-off's parasitics.

Fixes
-----

- Synthesis leaves the resets' asynchronous assertion to layout (``SYNTH_ASYNC_RESETS``, a false path in the synthesis script only); layout and sign-off still time the bound. The estimate then missed the period by 12 ps (FLOW-044), with 35,239 cells against 34,801.
- M8 and M9 stripes are 1.15 um wide, leaving 1.01 um between the nets at the 4.32 um pitch.
- The ECO keeps 6 ps of hold in hand, as release 1.1's ECO did.

Figures
-------

===============================  ==========================  ==========================
Figure                           R7                          G3 and S11
===============================  ==========================  ==========================
Synthesis estimate               177 ps out of reach         12 ps short (FLOW-044)
Placed WNS at SS, ideal clocks   -55.9 ps                    +1.4 ps
Placed stage spread, from the     76.2 ps                     45.8 ps
start registers' outputs
Setup after the tree, flow       +25.5 ps                    +18.7 ps
Setup at SS, sign-off            +25.1 ps                    +26.3 ps
Hold at FF, sign-off             +2.6 ps                     +5.1 ps
IR drop VDD / VSS                1.66% / 1.93%               2.17% / 2.97%
Utilisation                      54.04%                      54.06%
Placed cells (sign-off)          43,170                      43,699
Router violations                0 (flow), 153 in M8, M9     0
===============================  ==========================  ==========================

Sign-off
--------

``SIGNOFF PASS bru_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record`` (the record check writes the run's figures to ``runs/signoff.csv`` under ``--record``). Lines of the report::

  slack   setup/func/SS 0.026332 ns, g_lane[5].u_lane.diff_q[10][2] to g_lane[5].u_lane.high_sum_q[9]
          hold/func/FF  0.005103 ns, scan_in[4] to g_lane[4].u_lane.diff_q[4][0]/SI
  clocks  port_skew/func/SS/clk 0.016772 ns (at most 0.04165); slew/func/TT 50.849 ps (at most 60)
  ir      drop/VDD 2.172 % (at most 3), 15.2 mV at clkbuf_macro_u_bg1_u_ram (134.46, 112.05)
          drop/VSS 2.9679 % (at most 3), 20.8 mV at clkbuf_macro_u_vec0_u_ram (34.506, 111.78)
  power   total: 85.13 mW on the run test=workload, mode func, corner TT
  mutants 90 % (at least 85), 27 of 30 caught; control 95 %, 19 of 20 caught
  coverage lines 99.462 %, branches 98.047 %
  drc     the deck ran on 56 of the die's 276 windows; 0 judged markers
  equiv   8454 of 8454 registers' next states proved equal to the synthesised netlist

The own measurements passed 7 of 7: utilisation 54.06%, stage balance 79.3 ps at SS (tree 751.8 ps, accumulate 672.5 ps; limit 166.6 ps), SLVT 7.80% of 43,699 cells, worst data net 32 sinks, 296 of 296 pass-through bits in exactly two stages and a search latency of 6 cycles, no input reaching an output in ``func``. The scan shift test passed through 16 chains of 548 to 549 ``clk`` flip-flops and one of 227 ``hclk`` flip-flops, 8,461 with the 96 spare flip-flops. The five checks of the views passed: Liberty within 1.3 ps of flat timing in every port group, the SDC views within 1.3 ps of sign-off.

What stays open
---------------

- The drop on VSS, 2.97%, leaves 0.03% of the 3% to the chip. It peaks at the top of the ``u_vec0``/``u_vec1`` channel, 34 um from the nearest feed point. A trial of three other legal meshes on this layout with sign-off's power map (all straps at 5.4 um with 1.7 um stripes; straps at 4.32 um and the mesh at 5.4 um with 1.7 um stripes; straps at 4.32 um and the mesh at 6.48 um with 2.0 um stripes) gave no lower peak, so the grid stays as it is. The trials fed the rails through 1.6 um boxes where sign-off's feed points are as wide as the stripe, and read 2.06% and 2.46% for the present grid.
- DRC ran on sign-off's draw of 56 windows, and the deck did not flag the M8 and M9 spacing of R7's mesh, which the router found.
- The SRAM views are typical-only, so SRAM timing and power are estimates.
