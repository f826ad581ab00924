R9: both row registers copied, and release 2.3's setup loss
============================================================

Release 2.4 clears the current-row read register (``u_cur.rd_data_q``) with the ``clk`` domain's synchronised reset, in the form that ``u_ref.row_q`` has: the clear in D and the reset term in the read register's clock gate enable. With that, a copy of a current-row register holds its original's value from the first reset edge, and the copy stage takes both rows (``REGISTER_COPY_CELLS``). Every layout below was built by the flow at 8 threads from one global placement of commit ec1a77a, whose stages up to global placement are those of release 2.4 (the RTL of commit 271a68e), so the differences come from the copies alone. Timing is the flow's, at SS with OCV and uncertainty, on the open extractor's parasitics of ``11_final`` (before the ECO); the stages are measured by the stage-balance check and the buffer depth by ``make row-depth`` on those files.

Slack of the candidates
-----------------------

The RTL change moves the placement, so the copy stage's histogram of the 304 row registers' worst setup slack at SS was read again. The registers lie between 54.4 and 440.4 ps. In 10 ps bins:

=================  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
Slack from (ps)     50   60   70   80   90  100  110  120  130  140  150  160  170  180  190
Registers            2    6    4   12   14    9   14   17   20   18   13   15   17   14    9
=================  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===

From 200 to 260 ps the bins hold 7 to 11 registers, and 67 registers lie above 260 ps. The shape is not R8's: the count reaches 12 to 14 a bin by 80 ps and then stays between 9 and 20 up to 200 ps, with a broad peak at 120 to 150 ps, so no bin ends a rising tail. The limit lies in the flat band. 140 ps, the end of the peak, takes 98 registers and copies 86 of them, and the layout reads 55.04% at ``11_final``, over the utilisation check's 55.0% (layout G17 below). 120 ps takes 61 registers, 16 of the current row and 45 of the reference row. 8 reference-row registers among them drive sinks within one span, so 53 are copied. The limit stays at 120 ps (commit ec1a77a).

Figures
-------

====================================================  ==============  ==============  ==============  ==============
Figure                                                Off (G15)       Reference       Both rows,      Both rows,
                                                                      row, 120 ps     120 ps          140 ps
                                                                      (G16)           (G14)           (G17)
====================================================  ==============  ==============  ==============  ==============
Registers copied, copies, inverters added             .               37, 113, 116    53, 141, 145    86, 216, 228
Of them current-row registers                         .               0               16              33
Drivers on SDFHx4                                     .               142 of 150      175 of 194      261 of 302
Sinks a copied register, mean (max)                   .               10.8 (15)       10.2 (15)       9.6 (16)
Sinks a driver after copying, mean                    .               2.67            2.79            2.74
Repeater depth, 53 registers of G14, mean (deepest)   1.05 (3)        0.74 (3)        0.55 (1)        0.56 (2)
Repeater depth, current row, mean (deepest)           1.19 (4)        1.15 (4)        1.07 (4)        0.97 (4)
Repeater depth, reference row, mean (deepest)         0.93 (3)        0.81 (3)        0.82 (4)        0.76 (3)
Lane-input stage, worst delay at placement (ps)       731.3           731.4           674.1           667.4
Worst setup slack at placement (ps)                   -27.4           +10.0           -25.3           +10.0
Lane-input stage, worst delay after the tree (ps)     697.4           680.2           672.4           678.9
Align stage, worst delay after the tree (ps)          698.8           700.7           713.5           706.2
Design's worst setup slack, ``11_final`` (ps)         +24.4           +21.2           +22.8           +26.9
Worst hold slack at FF, ``11_final`` (ps)             +8.1            +5.9            +8.5            +8.6
Stage spread after the tree (ps, limit 166.6)         89.2            81.5            88.1            87.7
Skew among ``clk`` flip-flops at SS (ps)              28.2            29.3            37.1            19.1
Standard-cell area (um2)                              6,750.4         6,807.6         6,833.8         6,900.7
Utilisation placed / final (%)                        52.28 / 54.44   52.51 / 54.67   52.56 / 54.77   52.71 / 55.04
====================================================  ==============  ==============  ==============  ==============

- Repeater depth counts the buffers and inverters from a register's output to each real sink, the next flip-flop of its scan chain left out; the copy's own inverter counts as one. For the 53 registers that G14 copies, the deepest sink of a register lies behind 1.62 repeaters on average with copies off, and behind exactly the copy's inverter (one) with them on.
- The lane-input stage's worst path starts at a current-row register in every layout without current-row copies (``u_cur.rd_data_q[82]`` at placement, ``[88]`` after the tree). Copying the reference row alone leaves it where it was at placement (731.4 ps) and gains 17.2 ps after the tree. With both rows it gains 57.2 ps at placement and 25.0 ps after the tree, where R8 saw no gain.
- The align stage does not gain. Its worst path starts at a bank's read register (``u_bg0``, ``u_bg2``) or at a reference-row register within one span, and ends at the half-pel registers.
- The design's worst path stays in the adder tree (``diff_q`` to ``low_sum_q`` or ``high_sum_q``) or in the cost unit in all four layouts; its slack moves with the placement and the tree, not with the copies. The worst setup slack at placement of G14 (-25.3 ps, the adder tree of lane 5) lies within 5% of the period.
- The skew among the flip-flops follows the tree's top, which each layout rebuilds. On G14 the latest flip-flops are the 256 pixel-bank registers (``u_pxin.bank_data_q``) behind ``u_pxin.u_bank_icg``, one level deeper than the free branches, and the earliest are candidate-builder registers on a four-level branch. The tree builder reports 25.2 ps of skew before routing against its limit of 30 ps. Sign-off's port skew (11.8 ps at SS, limit 41.7 ps) and timing pass.

Both rows under 120 ps (G14) follow the placed slack, shorten the lane-input stage after the tree, keep the design within the utilisation check at 54.77% and pass every limit, so they are release 2.4's setting.

Release 2.3's setup loss
------------------------

Release 2.3 (S27) read +24.0 ps of setup at SS against release 2.2's +39.7 ps (S25). Timing with sign-off's own files and constraints reproduces both figures. Synthesis, floorplan, scan and global placement are byte-identical in the two runs, and the copy stage is the first stage whose output differs. Same start and end registers, in ps:

======================================================  =======  =======  ======  ======  ======
Path, S25 to S27                                        Launch   Capture  CRPR    Data    Slack
======================================================  =======  =======  ======  ======  ======
``g_lane[6]`` ``diff_q[5][1]`` to ``low_sum_q[9]``      +11.1    +9.8     -14.6   +11.9   -27.6
``u_ref.row_q[80]`` to ``g_lane[0]`` ``diff_q[10][4]``  +15.4    +9.2     +0.5    +1.0    -14.3
``u_ref.row_q[56]`` to ``u_ref.half_q[0][54]``          +14.2    +7.2     +0.5    +17.8   -24.2
All 572 end registers within 80 ps in either run        +8.9     +7.1     +1.2    +17.8   -18.9
======================================================  =======  =======  ======  ======  ======

- Clock, common part: every register's clock arrives about 9 ps later, since the tree's root buffer moved from (130.0, 21.1) to (139.5, 53.2) um. Launch, capture and CRPR cancel it: -0.1 ps over all 8,704 end registers.
- Capture and CRPR on the worst path: all four second-level buffers of the tree moved. The worst path's registers, 7 um apart in lane 6, share the tree down to the fourth level in S25 and part at the root in S27, which takes 14.6 ps of CRPR credit. In the adder tree the pairs that part at the root rose from 26 to 62 of 127.
- Data, over the near-critical paths: +17.8 ps on average. Repair after the new tree starts 6.7 ps further from the limit and resizes 15,928 cells against 13,752; the share of RVT cells on those paths rose from 6.9% to 10.0%, while the design-wide Vt mix did not move.
- Reference-row launch: the copies hang on their original's gated clock, whose subtree grew from 176 to 225 sinks, so every ``u_ref.row_q`` register launches about 7 ps later. That costs the align and lane-input stages alone.

The tree builder alone, run in scratch on each run's ``6_place`` database, rebuilds both trees exactly, and gives a third top for S27 with its copies taken off the clock net and a fourth with data paths ignored. The copy stage therefore triggers the loss by changing the tree builder's input, the copies as sinks and the cells legalised around them, but the loss lies in the tree's top and in the repair that follows it, not in the copy stage or the copied paths, which gained (``row_q[41]`` to ``half_q[0][46]``: +66.9 to +154.2 ps). R8's layouts point the same way, 49 copies losing 13.9 ps and 553 losing 11.7 ps. The copy stage is not changed. A top of the tree placed by script, with each lane's registers on one branch below the root, would keep the CRPR from one layout to the next, and copies on copies of their original's clock gate would take back the 7 ps of launch; neither is part of release 2.4.

Proof
-----

The flow's two-job proof took ``6_place.v`` of G14, with both rows' 141 copies: job 1 (each copy folded into its original, against the RTL) and job 2 (the copied netlist against the folded one, copies and originals mapped onto the original) both gave EQUIVALENT, exit 0, in 21 s together with the jobs' writing. ``make flow-equiv-fault``, the same jobs on a copy of that netlist whose first copy takes another copied register's data, gave no answer (exit 2) after 3.0 minutes, so the bad copy does not pass.

Sign-off
--------

``make signoff`` on G14 (run S28, commit 28213c6) passed every check but ``record``, ``equiv`` (6 of 6) and ``rtl`` (7 of 7, 177 adder-tree sums resting on 64 random runs of 20,000 cycles with no difference) judging the netlist with both rows' copies. ``record`` failed on one figure: the functional reset exception ``set_max_delay 833 -ignore_clock_latency -from [get_ports rst_n]`` and its hold twin cover 6,991 end points each in ``func`` at SS against 3,213 in S27, so the recorded sum over every exception of both modes is 15,162 against 7,606. The exception is unchanged. Synthesis merges ``bru_reset_sync``'s test-mode bypass into the reset's fan-out, and in release 2.4 the merged gate (an OA222 with ``test_mode`` on one input) also drives the reset of the lanes' registers, which S27 took from the synchroniser's flip-flop alone. The timer cannot see that ``test_mode`` at 0 blocks ``rst_n`` in that gate, so it finds paths from the port to those registers too. They end at D pins under the exception's 833 ps bound with at least 127 ps of slack at SS. The release run records the new figure.

The own measurements passed 7 of 7, the scan shift test traced 16 chains (558 and 559 ``clk`` flip-flops on chains 0 to 14, 230 ``hclk`` flip-flops on chain 15), and the checks of the views passed.

S29: the release
----------------

``make release SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` from a clean checkout of commit 28213c6 with an empty build folder took 89.1 minutes beside CI's run and rebuilt G14 (its final DEF equals the working build's byte for byte, and every figure of its sign-off run equals S28's). It gave:

- sign-off run, ``--record``: ``SIGNOFF PASS bru_1200_lp: 29 passed; not applicable: frozen, antenna, levels, faults, record``, with ``equiv`` (6 of 6) and ``rtl`` (7 of 7, 177 sums resting on the random runs) judging the netlist with both rows' copies;
- own measurements 7 of 7, the scan shift test through 16 chains, and the checks of the views 6 of 6, the netlist view proved in two steps and the LEF equal to release 2.0's;
- release run: ``SIGNOFF PASS bru_1200_lp: 31 passed; not applicable: frozen, antenna, levels``, with the faults 6 of 6 (each view's check failing on its bad copy, and the LEF against release 2.0's) and the record 20 of 20.

Against releases 2.3 (S27) and 2.2 (S25), from the path reports of S29's layout (``runs/paths``) and the sign-off figures:

=======================================  ===============  ===============  ==========================
Figure                                   Release 2.2,     Release 2.3,     Release 2.4, S29
                                         S25              S27
=======================================  ===============  ===============  ==========================
Align stage, worst setup slack at SS     +66.9 ps         +52.0 ps         +55.5 ps, from ``u_bg0``
Lane-input stage, worst setup slack      +78.9 ps         +63.7 ps         +84.2 ps, from ``row_q``
Adder tree, worst setup slack            +42.4 ps         +24.0 ps         +29.5 ps
Design's worst setup slack at SS         +39.7 ps         +24.0 ps         +18.9 ps, ``res_ready``
Worst hold slack at FF                   +6.2 ps          +9.2 ps          +8.1 ps
Stage spread                             73.9 ps          74.7 ps          88.1 ps
Skew among ``clk`` flip-flops at SS      19.4 ps          21.9 ps          37.1 ps
Power at TT on the workload              63.21 mW         63.34 mW         63.40 mW
IR drop, VDD and VSS                     1.30%, 1.78%     1.36%, 1.81%     1.32%, 1.80%
Utilisation                              54.45%           54.55%           54.77%
SLVT share of cells                      6.50% of 44,855  6.42% of 45,025  6.21% of 45,134
=======================================  ===============  ===============  ==========================

The picture of the copies (``doc/images/bru_copies.png``, ``make doc-picture``) shows the 53 copied registers and their 141 copies alone over the macros: they spread over the lane array south of the banks and west of ``u_cur``. The lane-input stage's worst path now starts at a reference-row register that takes no copy (``u_ref.row_q[114]``), 20.5 ps better than release 2.3's. The design's worst path is the ``res_ready`` input into ``u_seq.outstanding_q[2]``, at +18.9 ps with the specification's 420 ps input delay; the adder tree follows at +29.5 ps.

Left open
---------

- The second proof job holds for copies that power up like their originals, which the reset gives from its first edge. A bad copy reads no answer, not a counterexample.
- The skew among the ``clk`` flip-flops, 37.1 ps at SS, lies over the tree builder's 30 ps and over release 2.2's 19.4 ps; the tree's top follows small changes of its input. The tree builder alone, run in scratch on G14's ``6_place`` database with a limit of 20 ps, reported 18.7 ps before routing against 25.2 ps, at about 25 ps more insertion delay (212.0 to 230.7 ps against 184.3 to 209.5 ps) and one level more. That layout was not routed, and release 2.4 keeps the limit of 30 ps.
