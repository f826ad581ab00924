R8: copies of the row registers at 833 ps, and their proof
==========================================================

Release 2.3 turns on the stage ``4_clone_registers`` that record R5 left off at 943 ps. The stage reads setup slack at SS after global placement, follows each current-row register (``u_cur.rd_data_q``) and reference-row register (``u_ref.row_q``) through its buffers and inverters to its real sinks, splits the sinks into clusters of at most 20 um half-perimeter, and gives each cluster but the original's nearest a copy at its centroid, on the same D, gated clock and scan-enable nets. Every layout below was built by the flow at 8 threads from one global placement of commit d63029e, so the differences come from the copies alone. Timing is the flow's, at SS with OCV and uncertainty on the flow's own extraction of ``11_final`` (before the ECO); stages are measured by the stage-balance check on those files.

Slack of the candidates
-----------------------

The stage writes each candidate's worst setup slack through its repeaters (``runs/paths/r8_copy_candidates.tsv``, every candidate, before any copy). At 833 ps the 304 registers lie between 56.7 and 459 ps, so none limits the placed design (+9.5 ps, set in the adder tree). In 10 ps bins:

=================  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
Slack from (ps)     50   60   70   80   90  100  110  120  130  140  150  160  170
Registers            1    1    5   13   15   17   18   16   16   14   19   19   12
=================  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===

From 180 to 260 ps the bins hold 7 to 12 registers, and 56 registers lie above 260 ps. The count rises bin by bin up to 120 ps and stays flat after it, so the limit is set at 120 ps (``REGISTER_COPY_SLACK``), not R5's 150 ps. That takes 70 registers, 26 of the current row and 44 of the reference row. 18 reference-row registers among them drive sinks within one span and take no copy.

Drive
-----

The stage sizes each copied register and each copy among SDFHx1 to SDFHx4 (LVT), taking the smallest whose slack at placement on its cluster's load lies within 10 ps of the best (``runs/paths/g11_copy_sizes.tsv``). On these loads SDFHx2 gives 3.1 ps more slack than SDFHx1 on average and SDFHx3 5.3 ps less, while SDFHx4 gives 26.0 ps more (7.6 to 99.3 ps), so 127 of the 154 drivers take SDFHx4 and 27 keep SDFHx1. Repair sizes no flip-flop, since the layout's dont-use list is unchanged.

Figures
-------

==========================================================  ================  ========================  ========================
Figure                                                      Off               Copies under 120 ps       Every register
==========================================================  ================  ========================  ========================
Registers copied, copies, inverters added                   .                 52, 102, 124              250, 553, 608
Sinks a driver, mean (max), of the copied registers         9.8 (16)          3.2                       2.6
Copied drivers on SDFHx4                                    .                 127 of 154                705 of 803
Worst setup slack after placement (ps)                      +9.5              +9.5                      -0.6
Lane-input stage, worst delay after the tree (ps)           686.6             694.8                     680.2
Align stage, worst delay after the tree (ps)                693.2             701.1                     706.6
Design's worst setup slack, ``11_final`` (ps)               +32.0             +23.2                     +20.3
Worst hold slack at FF, ``11_final`` (ps)                   +8.7              +6.4                      +7.3
Stage spread after the tree (ps, limit 166.6)               73.9              82.1                      76.9
Standard-cell area (um2)                                    6,752.0           6,765.6                   7,024.8
Utilisation placed / final (%)                              52.26 / 54.45     52.46 / 54.50             53.36 / 55.54
==========================================================  ================  ========================  ========================

- At placement the copies take each copied register's worst path 45.6 to 236.7 ps further from the limit (107.9 ps on average over the 52): ``u_ref.row_q[74]`` goes from +56.7 ps to +206.8 to +323.4 ps on its three drivers, ``u_cur.rd_data_q[1]`` from +68.3 ps to +189.1 and +244.0 ps on its two.
- After the tree and repair the lane-input and align stages do not gain: repair buffers the uncopied nets as before, and each stage's worst path then starts at a register that took no copy or lies in the half-pel registers of ``u_ref``. The design's worst path stays in the adder tree (``diff_q`` to ``high_sum_q``) in all three layouts; its slack moves with the placement around the copies, not through them.
- Every register copied costs 1.09 points of final utilisation, which fails the utilisation check (55.54% against 55.0%), and 1.1 points placed, outside the flow's placed band (51.1 to 53.1%). Copies under 120 ps cost 0.05 point.
- Buffer depth to the lanes was not measured on these layouts.

The copies under 120 ps are the setting of release 2.3 (layout G11): it follows the placed slack as the requirements ask, costs 0.05 point and keeps every limit, though at 833 ps it gains nothing on the stages after the tree.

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

Left open
---------

- The second job assumes that copies power up like their originals. The reference-row copies are reset with their originals. A current-row copy holds its own power-up value until ``u_cur``'s first read. The lanes read it, but nothing is accumulated before the read's tag arrives. That argument is not proved. It is exercised by sign-off's gate simulation from random starts.
- The bad copy reads no answer rather than not equivalent.
