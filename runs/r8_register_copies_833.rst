R8: copies of the row registers at 833 ps, and their proof
==========================================================

Release 2.3 turns on the stage ``4_clone_registers`` that record R5 left off at 943 ps. The stage reads setup slack at SS after global placement, follows each current-row register (``u_cur.rd_data_q``) and reference-row register (``u_ref.row_q``) through its buffers and inverters to its real sinks, splits the sinks into clusters of at most 20 um half-perimeter, and gives each cluster but the original's nearest a copy at its centroid, on the same D, gated clock and scan-enable nets. Every layout below was built by the flow at 8 threads from one global placement of commit d63029e (G13 at commit 54aabb3, whose stages up to global placement are unchanged), so the differences come from the copies alone. Timing is the flow's, at SS with OCV and uncertainty on the flow's own extraction of ``11_final`` (before the ECO); stages are measured by the stage-balance check on those files.

Slack of the candidates
-----------------------

The stage writes each candidate's worst setup slack through its repeaters (``runs/paths/r8_copy_candidates.tsv``, every candidate, before any copy). At 833 ps the 304 registers lie between 56.7 and 459 ps, so none limits the placed design (+9.5 ps, set in the adder tree). In 10 ps bins:

=================  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
Slack from (ps)     50   60   70   80   90  100  110  120  130  140  150  160  170
Registers            1    1    5   13   15   17   18   16   16   14   19   19   12
=================  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===

From 180 to 260 ps the bins hold 7 to 12 registers, and 56 registers lie above 260 ps. The count rises bin by bin up to 120 ps and stays flat after it, so the limit is set at 120 ps (``REGISTER_COPY_SLACK``), not R5's 150 ps. That takes 70 registers, 26 of the current row and 44 of the reference row. 18 reference-row registers among them drive sinks within one span and take no copy, so 52 are copied, 26 of each group. Release 2.3 copies the reference row alone (section Sign-off below): 26 registers, 49 copies, 64 inverters.

Drive
-----

The stage sizes each copied register and each copy among SDFHx1 to SDFHx4 (LVT), taking the smallest whose slack at placement on its cluster's load lies within 10 ps of the best (``runs/paths/g11_copy_sizes.tsv`` for both groups, ``runs/paths/g13_copy_sizes.tsv`` for the reference row alone). On these loads SDFHx2 gives 3.1 ps more slack than SDFHx1 on average and SDFHx3 5.3 ps less, while SDFHx4 gives 26.0 ps more (7.6 to 99.3 ps), so 127 of the 154 drivers take SDFHx4 and 27 keep SDFHx1. With the reference row alone 69 of 75 drivers take SDFHx4. Repair sizes no flip-flop, since the layout's dont-use list is unchanged.

Figures
-------

==========================================================  ==============  ==================  ==================  ==============
Figure                                                      Off (G10)       Both rows, 120 ps   Reference row,      Every register
                                                                            (G11)               120 ps (G13)        (G12)
==========================================================  ==============  ==================  ==================  ==============
Registers copied, copies, inverters added                   .               52, 102, 124        26, 49, 64          250, 553, 608
Sinks a register, mean (max), of those the setting copies   .               9.4 (14)            9.8 (13)            8.3 (18)
Sinks a driver after copying, mean                          .               3.2                 3.4                 2.6
Copied drivers on SDFHx4                                    .               127 of 154          69 of 75            705 of 803
Worst setup slack after placement (ps)                      +9.5            +9.5                -10.5               -0.6
Lane-input stage, worst delay after the tree (ps)           686.6           694.8               687.6               680.2
Align stage, worst delay after the tree (ps)                693.2           701.1               699.4               706.6
Design's worst setup slack, ``11_final`` (ps)               +32.0           +23.2               +18.1               +20.3
Worst hold slack at FF, ``11_final`` (ps)                   +8.7            +6.4                +9.6                +7.3
Stage spread after the tree (ps, limit 166.6)               73.9            82.1                74.7                76.9
Standard-cell area (um2)                                    6,752.0         6,765.6             6,778.3             7,024.8
Utilisation placed / final (%)                              52.26 / 54.45   52.46 / 54.50       52.37 / 54.55       53.36 / 55.54
==========================================================  ==============  ==================  ==================  ==============

- At placement the copies take each copied register's worst path 45.6 to 236.7 ps further from the limit (107.9 ps on average over the 52): ``u_ref.row_q[74]`` goes from +56.7 ps to +206.8 to +323.4 ps on its three drivers, ``u_cur.rd_data_q[1]`` from +68.3 ps to +189.1 and +244.0 ps on its two.
- After the tree and repair the lane-input and align stages do not gain: repair buffers the uncopied nets as before, and each stage's worst path then starts at a register that took no copy or lies in the half-pel registers of ``u_ref``. The design's worst path stays in the adder tree (``diff_q`` to ``high_sum_q``) in all three layouts; its slack moves with the placement around the copies, not through them.
- Every register copied costs 1.09 points of final utilisation, which fails the utilisation check (55.54% against 55.0%), and 1.1 points placed, outside the flow's placed band (51.1 to 53.1%). Copies under 120 ps cost 0.05 point.
- Buffer depth to the lanes was not measured on these layouts.

Copies under 120 ps (layout G11) follow the placed slack as the requirements ask, cost 0.05 point and keep every limit, though at 833 ps they gain nothing on the stages after the tree. Sign-off then took the current-row copies out (section Sign-off); the reference-row copies under 120 ps (layout G13) take each copied register's worst path 51.6 to 199.7 ps further from the limit at placement, 104.3 ps on average.

Equivalence
-----------

The flow's own proof compares the reference, read from the RTL, with a netlist whose registers it pairs one to one, guided by the synthesis stages. With copies the guide breaks at its last step: the lanes that read a copy read a register that no stage holds, and about 500 registers that only the guide pairs are left without a partner. Three forms of one job were tried first, on every netlist below, each with the job's budget:

============================================================================  ==================================================
Job                                                                           Result
============================================================================  ==================================================
every register copied, the flow's job                                         no answer after 121 s
the same, both resets held 6 cycles                                           no answer after 754 s
the same, reset mode, copies taken to power up like their originals           no answer after 762 s
the same, copies taken as alike after a few cycles                            no answer after 162 s
the netlist with each copy folded into its original, the flow's job           proved in 16 s
every register copied, the folded netlist added to the guide                  no answer after 103 s, and after 813 s with reset
the folded netlist against the copied one, reset mode, copies alike           no answer after 553 s
copies under 120 ps: the flow's job; the guide with the folded netlist        no answer; no answer after 727 s
copies under 120 ps: folded against copied, with reset; with ``hclk`` held     no answer after 648 s; after 578 s
============================================================================  ==================================================

A hand-made netlist of three registers explains part of it. A copy of a register with a synchronous reset is proved in every form that names the reset. A copy of a register that has no reset and a gated clock, as ``u_cur.rd_data_q`` has, differs at the outputs from power-up until its first load, so no form without an assumption on power-up can pass it.

The synthesis tool's manual gives a form for copies in two jobs, with a hint file that maps each copy and each original onto the original's stored value. The flow's job writer (in ``tools/``) now takes the copy stage's pairs and writes both jobs, which ``flow-equiv`` runs in turn:

1. the reference against the netlist with each copy folded into its original, as before;
2. the netlist with its copies against the folded netlist, with the maps as hints. This holds for copies that power up like their originals.

================================================  ==========================================================
Netlist                                           Result
================================================  ==========================================================
every register copied (553 copies)                job 1 proved in 16 s, job 2 in 5 s
copies under 120 ps, ``6_place.v`` of G11         both proved, 46 s with the job's writing
G11's netlist, the first copy taking the data of  job 1 proved (the copy is folded away), job 2 gave no answer
another copied register (``flow-equiv-fault``)    after 168 s: the proof fails, but does not read not equivalent
================================================  ==========================================================

The bad copy is caught only as a proof that does not pass. No counterexample was found, since a difference shows only after a read of ``u_cur``, deep in the sequencer.

Sign-off
--------

``make signoff`` on G11 (run S26, commit d63029e) passed every check of the layout, ``equiv`` with the copies among them, but failed ``rtl``: "112 differences from the RTL in 64 random runs of 20000 cycles: g_lane[0].u_lane.diff_q[0][0] in cycle 1" and more of the lanes' difference registers. The check proved every register's next state but the 179 adder-tree sums, as in release 2.2, and its random runs start each register as its RTL twin. A current-row register has no reset, so its copy starts with a value of its own and the lanes that read the copy differ in the first cycle. The record check failed too, on release 2.2's recorded wire length, as any new layout does before ``--record``.

The copies were renamed as the synthesis tool names its own (``u_ref.row_q[41]_copy1$_SDFF_PP0_``), and ``rtl`` alone on that layout gave the same 112 differences. On R8's placement with the reference-row copies alone (26 registers, 49 copies) ``rtl`` passed, with 178 sums resting on the random runs. Release 2.3 therefore copies ``u_ref.row_q`` alone (``REGISTER_COPY_CELLS``, commit 54aabb3, layout G13). A reference-row copy is reset with its original, since the reset lies in its D and in its clock gate's enable.

S27: the release
----------------

``make release SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` from a clean checkout of commit 54aabb3 with an empty build folder rebuilt G13 (the same DEF as the working build's) and gave:

- sign-off run: ``SIGNOFF PASS bru_1200_lp: 29 passed; not applicable: frozen, antenna, levels, faults, record``, with ``equiv`` (6 of 6) and ``rtl`` (7 of 7, 179 sums resting on the random runs as in release 2.2) judging the netlist with its copies;
- own measurements 7 of 7, the scan shift test through 16 chains (552 and 553 ``clk`` flip-flops, 230 on ``hclk``), and the checks of the views, the netlist view proved in two steps;
- release run: ``SIGNOFF PASS bru_1200_lp: 31 passed; not applicable: frozen, antenna, levels``, with the faults 6 of 6 (each view's check failing on its bad copy, the netlist view's through the two-step proof, and the LEF against release 2.0's) and the record 20 of 20.

Against release 2.2 (S25), from the path reports of both layouts (``runs/paths``) and the sign-off figures:

=======================================  ==============================  ==============================
Figure                                   Release 2.2, S25                Release 2.3, S27
=======================================  ==============================  ==============================
Align stage, worst setup slack at SS     +66.9 ps, from ``row_q[41]``    +52.0 ps, from ``row_q[56]``
Lane-input stage, worst setup slack      +78.9 ps, from ``row_q[80]``    +63.7 ps, from ``row_q[80]``
Design's worst setup slack at SS         +39.7 ps                        +24.0 ps (adder tree)
Worst hold slack at FF                   +6.2 ps                         +9.2 ps
Stage spread                             73.9 ps                         74.7 ps
Power at TT on the workload              63.21 mW                        63.34 mW
IR drop, VDD and VSS                     1.30%, 1.78%                    1.36%, 1.81%
Utilisation                              54.45%                          54.55%
SLVT share of cells                      6.50% of 44,855                 6.42% of 45,025
=======================================  ==============================  ==============================

``row_q[56]`` (+90.2 ps placed) and ``row_q[80]`` (+77.2 ps) lie under the limit, but their sinks spread over 15.2 and 14.9 um, within one span, so they take no copy; the stages' worst paths after the tree start there. Every slack of the table falls by 15 to 18 ps against S25 with the placement around the copies, not on the copied paths.

Left open
---------

- The second job assumes that copies power up like their originals. The reference-row copies that release 2.3 keeps are reset with their originals, so the assumption holds from the reset on. The current-row registers, which reach all seven lanes too, take no copy, and repair buffers their nets as before.
- The bad copy reads no answer rather than not equivalent.
