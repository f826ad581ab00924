R10: the clock tree planned
===========================

Release 2.5 places the top of the ``clk`` tree by script from the floorplan (``flow/clock_plan.tcl``) and balances the branches below it in the tree stage (``flow/7_cts.tcl``). Every layout below was built by the flow at 8 threads from release 2.4's RTL (commit 271a68e). Synthesis, floorplan, scan, copies and placement are those of release 2.4: the placed DEF and netlist (``6_place``) equal S29's byte for byte, so every difference comes from the tree stage on. Timing is the flow's at SS with OCV and uncertainty, before routing on the layout tool's placement estimate and after it on the open extractor's parasitics of ``12_eco``, unless a line names sign-off's extraction. Skew and insertion are the nominal arrivals (midway between early and late) of the 8,379 ``clk`` flip-flops at SS, from the project's clock check on sign-off's extraction.

Release 2.4's tree
------------------

S29's tree reads 37.1 ps of skew among the flip-flops at SS. Its latest sinks are the 256 pixel-bank registers behind ``u_pxin.u_bank_icg``, its earliest candidate-builder registers on a four-level branch. Its SRAM clock pins arrive 10.8 to 43.1 ps after the flip-flops' mean. The tree builder draws the top from each placement, so the top moved 33 um between releases 2.2 and 2.4 (record R9). The parting report on S29's files finds every one of the 20,272 adder-tree and accumulate pairs of the seven lanes parting above any lane's own branch: 7,854 at the root with 6.7 ps of CRPR at SS, the rest at the tree builder's second and third levels and at leaves. The tree report fails on S29's layout: the 37 planned cells are missing and the skew is 37.1 ps.

Unbalanced top
--------------

The first builds of the planned top (not routed) read each branch's late arrival at SS after the tree builder had built the subtrees, before any pad:

- A tap under each region and lane with one net for its gates and registers together, the RTL's ICGx1 gates at their placed sites: 213.2 to 351.5 ps, 138.3 ps of skew. ``u_cur``'s read-data gate stood 115 um from its registers, and the pixel gates 44 to 92 um from theirs, so those subtrees started late. The tree builder put a BUFx16f of its own under every net it was given, one level on each of the 56 lane gates of 16 registers.
- Gates moved to their registers' middle, a free-running tap and a gate tap for each branch, and the root at the pin: 180.6 to 326.2 ps. The latest were still gated branches, with two levels of the tree builder's below the gate tap and two below the ICGx1.
- Gates at ICGx5, driving up to 32 registers alone, gate taps driving the gates without a tree, and the SRAM gates on two taps of their own under the macro rows, away from the region gate taps' wires: 178.5 to 266.3 ps.
- The lane taps one trunk buffer lower (``clktrunk_lanes``), since the lanes' subtrees are the smallest: 178.5 to 249.5 ps, 71.0 ps of skew. This is release 2.5's top before the balance.

Balance
-------

Pads are BUFx2 cells of about 20 to 30 ps at SS, and the first balance steps made things worse. Pads after a gate of 16 registers drove them alone and made those branches the latest. Pads counted at 15 ps overshot by half. A round that rounded each branch's deficit to the nearest pad moved the latest branch up each time, from 265 to 313 ps in six rounds. The balance now counts a pad at 27 ps and takes a pad only for most of a pad's deficit, puts a pad in front of a small gate's clock pin rather than after it, takes back the pads that leave a branch more than half a pad past the latest arrival before the round, and keeps the round of least skew. On release 2.5's layout the balance stops after three rounds at 27.0 ps of late skew at SS (239.7 to 266.7 ps) with 84 pads. The tree stage now fails above 30 ps.

Layouts
-------

=======================================  ============  ============  ============  ============  ============  ============
Figure                                   Release 2.4   G18           G19           G20           G21           G22
                                         (S29)         subtrees      subtrees      per-branch    lane          G21, copies
                                                       10 ps         20 ps         take-back     buffers       off
=======================================  ============  ============  ============  ============  ============  ============
Commit of the flow                       28213c6       before        before        3896d93       65b1b63       65b1b63
                                                       3896d93       3896d93
Late skew at SS after the balance (ps)   .             22.6          28.8          26.3          27.0          26.7
Setup at SS, ``12_eco`` (ps)             +20.9         +37.4         +20.0         +24.0         +24.4         +20.0 (11_final)
Hold at FF, ``12_eco`` (ps)              +8.3          +9.1          +9.7          +8.5          +9.3          +8.4 (11_final)
Setup at SS, sign-off's extraction       +18.9         .             +27.8         +31.1         +27.9         .
Hold at FF, sign-off's extraction        +8.1          .             +9.3          +9.0          +9.1          .
Flip-flop skew at SS, extracted (ps)     37.1          .             29.6          26.3          26.0          .
Mean insertion at SS, extracted (ps)     182.5         .             222.8         234.8         232.9         .
Hold buffers at ``12_eco``               5,590         5,988         .             .             5,266         .
Clock cells (buffers and pads)           387           620           .             .             561           .
Utilisation at ``12_eco``                54.77%        55.23%        54.74%        54.82%        54.77%        54.73% (11_final)
=======================================  ============  ============  ============  ============  ============  ============

- G18 held each subtree to 10 ps. It reached the best setup, but its tree builder put 190 BUFx12f leaves where S29 has 47, and hold repair added 5,988 hold buffers: 55.23%, over the utilisation check's 55.0%. G19 holds each subtree to 20 ps, with 28 BUFx16f roots against S29's 72.
- G19's balance took back a whole round when it widened the skew, and ended at 28.8 ps; G20 takes back only the overshooting pads and keeps the best round.
- On the layouts without lane buffers (G19, G20 and G20's flow with copies off) the parting report found every adder-tree pair parting within its lane's branch, and all 13,552 accumulate pairs (the sums to the lane's gated accumulators) parting at ``clktrunk_lanes``, since each lane's free-running tap and gate tap hung on it apart. G21 gives each lane a buffer of its own over its two taps, and all 20,272 pairs then part within their lane's branch.
- Sign-off's slack and electrical checks (``signoff run --only slack,electrical``) ran on G19, G20 and G21, and its clock check on G19 (clock skew 29.6 ps, port skew 17.3 ps at SS). The project's clock check ran on all three.
- With the tree balanced, the flow's hold repair adds 324 fewer hold buffers than S29's (5,266 against 5,590), and those save about 33 um2, more than the tree adds (below).

Stability
---------

G21 and G22 differ only in the copy stage (on and off), so their placements differ. Their 37 planned cells stand on the same sites in the same orientations, line for line in the DEF. Each balance pads its own layout: G21 takes 84 pads, G22 57. The parting report on both, with parasitics estimated from ``11_final``'s placement, mode ``func``:

.. list-table::
   :header-rows: 1

   * - Pairs
     - G21, copies on
     - G22, copies off
   * - Adder tree, ``diff_q`` to the sums
     - 6,720 within the lane: 3,526 at level 7, 2,583 at level 8, 611 at leaves; CRPR at SS 27.9 to 38.9 ps
     - 6,720 within the lane: 5,359 at level 8, 1,361 at leaves; CRPR at SS 30.9 to 37.6 ps
   * - Accumulate, sums to accumulators
     - 13,552 at the lane's buffer (level 5), CRPR 21.9 ps at SS, 12.7 ps at FF
     - 13,552 at the lane's buffer (level 6), CRPR 24.5 ps at SS, 14.0 ps at FF
   * - Pairs parting above their lane's branch
     - 0
     - 0

On the same estimated parasitics, G21's 100 worst setup paths at SS part at the trunk (17, CRPR 10.9 to 11.3 ps), at a tap (9, 19.3 ps) and within the taps' subtrees (73, 26.5 to 38.4 ps), and G22's at the trunk (36), at a tap (11) and within the subtrees (50) with the same CRPR by level. Their 100 worst hold paths at FF, before the ECO stage, are mostly port paths in G21 (59) and paths within a subtree or lane branch in G22 (74, 15.5 to 17.9 ps), with 4 and 18 parting at the root or trunk (2.3 to 9.1 ps).

RT-3's pair (lane 6, ``diff_q[5][1]`` to ``low_sum_q[9]``) parts at the root in S29 with 6.7 ps of CRPR, and within lane 6's branch on the planned top. On G21 with sign-off's extraction the report passes as well, and the 100 worst setup paths at SS part at the trunk (27, CRPR 10.3 to 10.9 ps), at a tap (9, 18.3 ps) and lower in the tree (61, 25.3 to 36.9 ps); the 100 worst hold paths at FF part mostly within a lane's branch (67) with 13.9 to 16.3 ps of CRPR, and at the trunk or a tap (6) with 9.1 to 10.4 ps.

Area
----

Against S29 at ``12_eco``, from the DEFs:

.. list-table::
   :header-rows: 1

   * - Cells
     - S29
     - G21
     - Change
   * - BUFx16f, BUFx12f and BUFx8 of the tree, the 37 trunk, tap and lane buffers among G21's
     - 387, 83.1 um2
     - 477, 96.3 um2
     - +13.2 um2
   * - Balance pads (BUFx2)
     - none
     - 84, 6.1 um2
     - +6.1 um2
   * - The RTL's clock gates
     - 75 ICGx1
     - 75 ICGx5
     - +4.4 um2
   * - Hold buffers
     - 5,590
     - 5,266
     - -32.8 um2

The tree report counts the same 550 clock cells, 100.40 um2, on the tree stage's layout and on S31's sign-off layout: with the trunk, pads and subtrees' buffers held, repair, routing and the ECO stage change nothing below the taps. The tree adds 23.7 um2 and hold repair saves 32.8 um2, so the final utilisation stays at 54.77%, within RT-5's 57 um2. No cell is over the budget, and none of release 2.4's cells was taken out by hand.

Sign-off
--------

S31 is ``make release SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` from a clean checkout of commit 50aed1c with an empty build folder, the same flow as G21: its ``12_eco`` DEF equals the working build's byte for byte, and its sign-off figures equal S30's, G21's sign-off run of commit 91f5e98. S30 passed sign-off, but ``make signoff`` stopped there: the scan shift test had no simulation model of ICGx5, and the views check of the timing model read the ``ahb_`` group 5.54 ps over flat timing, since flat timing's worst ``ahb_`` output path had become the one from ``hresetn`` through the synchroniser's clear, which the model does not carry. Commits 3dd0e8c and 42fbeb4 mended both. Lines of S31's reports:

::

    PASS  slack        39 of 39 items passed
      setup/func/SS   0.027932 ns, u_cand.c1_left_q$_SDFFE_PP0P_/QN to u_cand.c1_y_q[2]$_SDFFE_PP0P_/D
      hold/func/FF    0.009057 ns, g_lane[0].u_lane.g_acc[0].value_q[14]$_SDFF_PP0_/QN to g_lane[0].u_lane.g_acc[6].value_q[14]$_SDFF_PP0_/SI
      setup/shift/SS  0.6121 ns
    PASS  power        4 of 4 items passed
      total           64.46 mW on the run test=workload, mode func, corner TT
    PASS  ir           2 of 2 items passed
      drop/VDD        1.3454 % (at most 3), 9.42 mV at rebuffer1268 (106.974, 111.51)
      drop/VSS        1.8214 % (at most 3), 12.8 mV at clkbuf_macro_u_cur_u_ram (199.044, 111.78)
    PASS  clocks       16 of 16 items passed
      port_skew/func/SS/clk  0.012904 ns (at most 0.04165), mean 0.2329; 0 of 1287 port registers over
    SIGNOFF PASS bru_1200_lp: 29 passed; not applicable: frozen, antenna, levels, faults, record
    TREE PASS: top as planned (37 cells), skew 26.0 ps within 30 ps over 8379 clk flip-flops, 550 cells added (100.40 um2)

- The worst setup path at SS runs within the candidate builder, under the vector tap. Launch and capture part at the tap's first subtree buffer (``clkbuf_0_clktap_vector_net``), with 25.3 ps of CRPR. In S29 the worst path was ``res_ready`` into ``u_seq.outstanding_q[2]`` at +18.9 ps; the worst port path is now ``res_ready`` into the result FIFO at +49.9 ps (full path reports of S31 in the folder of paths).
- The worst hold path at FF in both modes is a scan hop between two accumulators of lane 0, with 14.2 ps of CRPR from the lane's gate tap. S29's was a scan hop from the candidate builder into ``u_prev``'s read register, +8.1 ps with 10.5 ps of CRPR.
- The worst adder-tree path (lane 2, ``diff_q[0][1]`` to ``low_sum_q[10]``) keeps +34.5 ps at SS with 27.7 ps of CRPR, against +29.5 ps in S29.
- The clock network takes 4.78 mW at TT against S29's 3.65 mW; the total is 64.46 mW against 63.40 mW.

Not done
--------

- No clock gate was copied. The flow's two-job proof pairs register copies, not gates, and no copy of a gate was proved, so the far gates were moved to their registers instead (review row RT-1).
- The tree report's own placement estimate reads 32.0 ps on G21's tree stage, against 27.0 ps late by the layout tool's estimate and 26.0 ps on sign-off's extraction. The report judges the limit only on extracted parasitics and says so; the tree stage judges it before routing on the layout tool's estimate.
- Release 2.2's 19.4 ps, the aim, is not reached: the pads come in steps of 20 to 30 ps, so the branches end within about one pad.
- The insertion rises by about 50 ps at SS, which the port budgets, counted from the registers' mean, do not see. Paths between regions part at the trunk, 3 levels from the port.
