R5: copies of the row registers from placed timing
==================================================

The current-row registers (``u_cur.rd_data_q``) and the reference-row registers (``u_ref.row_q``) reach all seven lanes. The stage ``4_clone_registers`` reads timing at SS after global placement, follows each register's output through buffers and inverters to its real sinks, splits the sinks into clusters by location (halving along the longer side until each fits 20 um), and gives each cluster a copy of the register at its centroid, with the same D, clock and scan-enable nets. The chains are stitched after it, so copies are on them. The half-pel registers (``half_q``, ``newer_left_q``, ``older_right_q``) have 2 to 3 sinks each, in one lane, and took no copy in any trial.

Figures
-------

All three layouts share one global placement, so the differences come from the step alone (SS, ``func``, placement parasitics; stage figures as the stage-balance check measures them).

============================================================================  ==================  ======================  =================
Figure                                                                        Off                 Copies, slack < 150 ps  Every register
============================================================================  ==================  ======================  =================
Registers copied, copies, inverters added                                     .                   40, 91, 93              245, 546, 525
Sinks a register, mean (max): current row, reference row                      8.9 (15), 8.2 (16)  6.4 (15), 7.2 (16)      3.4 (8), 3.9 (13)
Buffer depth to the lanes after repair, mean/max: current row, reference row  1.60/3, 1.03/3      1.13/2, 0.98/3          0.60/1, 0.73/1
Worst slack of these registers after placement (ps)                           67.2, 66.3          107.3, 73.3             118.0, 71.5
Worst slack of these registers after the tree (ps)                            36.3, 38.1          125.1, 109.2            106.0, 49.1
Lane-input stage, worst delay after the tree (ps)                             762.1               660.0                   704.1
Design's worst slack after the tree (ps)                                      27.2                33.7                    22.8
Stage spread after the tree (ps, limit 188.6)                                 98.7                115.6                   103.7
Utilisation placed / after the tree (%)                                       52.59 / 54.03       52.73 / 54.28           53.45 / 54.84
============================================================================  ==================  ======================  =================

- Fanout: synthesis shares the subtractors, so each register drives 8 to 16 sinks, and repair never buffered these nets for fanout. The cost is wire: the seven lanes stand about 47 um tall.
- Gain: copies of the registers with less than 150 ps of slack take the lane-input stage 102 ps faster after the tree. The design's worst path lies in the adder tree and gains 6.5 ps; the stage spread grows, because the lane-input stage becomes the shortest. Copying every register costs 0.86 point of placed utilisation, outside the placed band.

Equivalence
-----------

The proof of the flow compares free registers (``mode: replace``), where one RTL register may stand for several netlist registers. With copies it finds no relation between the registers, and registers far from the copies lose their partners too:

======================================================================  ==============================
Job                                                                     Result
======================================================================  ==============================
every register copied, the flow's job                                   no answer (exit 2)
every register copied, both resets held 24 cycles                       no answer at the 1,800 s budget
every register copied, mode reset, registers coupled, golden x free     no answer at the 1,800 s budget
copies below 150 ps, the flow's job                                     no answer after 137 s
copies below 150 ps, both resets held 24 cycles                         no answer at the 600 s budget
copies below 150 ps, mode settled (registers may be copied)             no answer after 135 s
======================================================================  ==============================

The same netlist without copies is proved in 13 s. No simulation of a netlist with copies was run, so the failed proofs are not told apart from a netlist fault.

Decision
--------

The step stays in the flow and is off (``REGISTER_COPIES`` 0): it gains 102 ps on the lane-input stage but 6.5 ps on the design's worst path, and the netlist with copies is not proved equal to the RTL. The requirement stands open with these figures.
