R7: outline, spare cells and power grid of the 1.2 GHz grade
=============================================================

The layout of commit ccb2625: release 1.1's RTL at 833 ps, spare-cell groups after global placement, an outline of 411 rows and a grid at a 4.32 um pitch, built by ``make -f flow/Makefile flow-final`` from an empty build folder. Sign-off judged it with ``--only parasitics,slack,clocks,electrical,placement,grid,ir,routing``.

Cause
-----

- Utilisation: on release 1.0's 407 rows the final layout read 54.93%, and the spares add about 0.25 point more, over the project's 53 to 55% band.
- Spares: the design had none, so a metal-only ECO had no gate or flip-flop to take.
- IR drop: with the SRAMs counted at 1.2 GHz, the grid of R4 read 3.35% on VDD, over the 3% a rail. The drop peaks at the top of the ``u_vec0``/``u_vec1`` channel, where the tree put four leaf buffers (``clkbuf_leaf_17_clk`` to ``_20_clk``) and both SRAM clock buffers among the channel's registers and repair buffers: 0.63 mW in the channel's top 7 x 10 um, 0.14 mW of it in those clock buffers::

      fail drop/VDD: 3.3477 % (at most 3), 23.4 mV at rebuffer3194 (38.394, 109.89)

  Setting one layer's resistance to nothing at a time took VDD to 1.82% without M9, 1.76% without M5, M6 and V5, 2.13% without M7 and V6 to V8, 2.28% without M1 to M4, and 2.81% without M8: the mesh above the channel and the straps in it share the drop.

Fix
---

- Spares: ``flow/4_spares.tcl`` lays 48 groups on a square grid of 15.99 um over the core outside the macros, their halos and both pass-through strips. A group is a TIELOx1, INVx2, BUFx2, NAND2x1, NOR2x1, AO21x1 and OA21x2 with every input on the tie cell and outputs open, all kept by dont_touch, and two SDFHx1 flip-flops with D on the tie cell and CLK on the port's clock net, which the tree takes as sinks. The two groups nearest the hclk flip-flops (the register slave, at 68.1, 14.3 um) take hclk. The chains stitch the 96 flip-flops by location, and the chain record counts them per chain.
- Outline: 411 rows, derived in the settings from the final figures at 407 rows and the spares' area: 224.10 x 110.97 um of core, a die of 226.26 x 113.13 um (25,596.8 um2). Macros, pins and the pass-through regions are placed from the core's edges, so release 1.0's arrangement scales with it. Every edge keeps the pin order and layers that the flow gives at 407 rows, with each pin within 0.5% of the edge's length of its scaled place. The pins ``pt_out_data[70]`` and ``[71]`` now lie just south of ``u_cur`` (27.52 and 27.90 um, against its edge at 28.03 um) and go on M4 by the rule for east pins, where 407 rows had them on M6.
- Grid: strap and mesh pitch from 5.4 to 4.32 um a net, a tenth of the 43.2 um feed pitch, with widths and cut pitches unchanged. Trials on a first 411-row layout with the 5.4 um grid, with sign-off's power map and feed points taken afresh from each grid: 5.4 um read 3.35% and 1.99% (VDD and VSS), 4.86 um 1.99% and 2.49%, 4.32 um 1.74% and 2.17%.

Figures
-------

The first column is the flow on release 1.0's outline and grid at 833 ps, with no spares; its drop is that of the 411-row layout with the 5.4 um grid (sign-off's ir check).

===============================  ========================  ==============================
Figure                           407 rows, 5.4 um grid     R7
===============================  ========================  ==============================
Die                              224.10 x 112.05 um        226.26 x 113.13 um
Utilisation, final               54.93%                    54.04%
Cell area                        6,609.1 um2               6,650.5 um2
Placed cells (no taps or fill)   43,202                    43,170 (sign-off)
Spare cells                      0                         432 in 48 groups, 96 flip-flops
Setup WNS clk, SS                +10.9 ps (flow)           +20.6 ps (flow), +25.1 ps (sign-off)
Hold WNS, FF                     +5.5 ps (flow)            +2.5 ps (flow), +2.6 ps (sign-off)
Setup and hold after the tree    +21.3 ps, +10.0 ps        +25.5 ps, +9.7 ps
IR drop VDD / VSS, TT            3.35% / 1.99%             1.66% / 1.93%
Clock skew, slew                 .                         27 ps, 46.2 ps (sign-off)
Overflow, router violations      0, 0                      0, 0
===============================  ========================  ==============================

The worst hold path at sign-off is the same kind as at 407 rows, ``scan_in[15]`` through its port buffer to the first flip-flop of the hclk chain (``u_ahb.data_addr_q[5]``), whose clock arrives 7.5 ps after the mean arrival; every other hold path has +8.2 ps or more. The worst setup path is ``u_cand.c1_left_q`` to ``u_cand.c1_x_q[0]``. At placement, before timing repair, the worst setup slack is -55.9 ps on a carry chain of RVT full adders in ``u_mvin`` (``r2_high_q[1][7]`` to ``r3_size_q[1][5]``); repair after the tree closes it.

Continuous integration's flow steps pass on the layout (``make -f flow/Makefile flow-ci``): both modes' design checks, the targets (utilisation 52.19% placed, 432 spare cells, 16 chains with 8,461 scan flops), the input-to-output check and eqcheck's proof of the placed netlist, which needs no declaration of the spares. The scan shift test passes on the final netlist: 15 clk chains of 548 and 549 flip-flops, one hclk chain of 227. Sign-off's structure, equiv, rtl and crossings checks pass on the final netlist with the spares and no entry for them, and ``make early`` passes on the placed DEF.

DRC passes on the command's draw of 56 of the die's 276 windows with no judged marker (73,826 markers in 15 rules that stock blocks also break), and LVS passes.

Global routing has 3.5% less M6 capacity than at 407 rows (553,267 against 573,235 tracks) with the denser straps, and uses 25.0% of it.

Not checked: DRC on the other 220 windows, the hand-off views, gate-level simulation, and the drop at 4.86 um on a layout routed with that grid.
