P1: first placement
===================

The first synthesis of the whole RTL was placed on the designed floorplan: 33,466 cells (8,272 flip-flops, 75 clock gates), 53.96% utilisation at the floorplan on a core of 215.46 x 106.65 um.

Cause
-----

With synthesis timed at the constraints' own late derate of 1.05, placed WNS on ``clk`` at SS was -114 ps and -65 ps on two placement seeds. The worst paths ran through the lanes' adder trees, whose cells synthesis had sized for ideal wires. The first and second pass-through stages were placed mid-die (mean x of 26 um and 46 um), so the 296 nets between them could not span the block as the plan intends.

Fix
---

- Synthesis derate: a late cell derate of 1.10 in synthesis, 5% over the constraints, as margin for placement and wires; 0.2% more area.
- Pass-through: placement regions hold R1 to x 1 to 15 um and R2 to x 191 to 197 um.

=========================  ==============  ==============
Figure                     Derate 1.05     Derate 1.10
=========================  ==============  ==============
WNS clk, SS, seed 1        -114 ps         -11 ps
WNS clk, SS, seed 2        -65 ps          -7 ps
TNS clk, SS                .               -19.2 ps
WNS hclk, SS               .               +774.7 ps
=========================  ==============  ==============

The ten worst paths after the fix start at ``mv_tuser`` (a port-to-port path into ``mv_tready`` with 183 ps left of the period after both port budgets) or inside the lanes (``diff_q`` to ``low_sum_q``/``high_sum_q``, 14 to 17 cells). Clock-tree and routing effects were not in this run.
