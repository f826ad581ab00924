P2: where the power goes before any logic change
================================================

The power of release 2.0 (run S15, ``make release`` of commit 34f2a95) and release 2.1 (run S18, ``make eco21-release`` of commit e1dc130), read from their sign-off folders at TT on the locked workload (``+test=workload``) with ``clk`` at 833 ps. No layout, simulation or sign-off run was made for this record. The tables below come from ``python3 checks/power_by_unit.py FOLDER``, run from the checkout's root with FOLDER the sign-off folder of S15 (``bru_1200``) or S18 (``bru_1200_eco1``). This record sets the two runs side by side and joins the four banks and the three vector RAMs into one row each. The script reads ``report.json``, ``power/instances.tsv``, ``layout/final.v``, ``activity/activity.tcl`` and the ``macro_mw`` of the configuration's limits, and fails when a file is missing, a line can't be read, or its sums miss the report's figures by more than 1%.

The workload is one 80x2 frame of 160 macroblocks at 382 cycles each: 63,084 ``clk`` cycles in 52.5 us, with the pass-through bus carrying new data in every cycle.

Groups
------

S18 is S15's layout with release 2.1's metal-only ECO, so the two agree within 0.006 mW.

==========================  =========  =========
Figure of ``report.json``   S15 (mW)   S18 (mW)
==========================  =========  =========
``power_mw``                85.693     85.699
``internal_power_mw``       43.890     43.890
``switching_power_mw``      8.853      8.859
``leakage_power_mw``        1.220      1.220
``clock_power_mw``          4.620      4.621
``sequential_power_mw``     11.654     11.656
``combinational_power_mw``  7.300      7.302
``macro_power_mw``          62.120     62.120
``pad_power_mw``            0.000      0.000
==========================  =========  =========

``instances.tsv`` sums to 53.963 mW (S15) and 53.969 mW (S18), which equals internal plus switching plus leakage. The limits' fixed macro power is not in ``instances.tsv``. ``power_mw`` less the file's sum is 31.730 mW in both runs, exactly the limits' 7 x 3.40 + 5.66 + 2.27 mW, and ``macro_power_mw`` is the macros' rows plus that figure. The report's groups are the script's cell classes:

==========================  ===============================  ========  ========
Group                       Cell classes                     S15 (mW)  S18 (mW)
==========================  ===============================  ========  ========
``clock_power_mw``          432 clock buffers, 70 ICGx1      4.620     4.621
``sequential_power_mw``     8,469 flip-flops                 11.654    11.656
``combinational_power_mw``  other logic                      7.300     7.302
``macro_power_mw``          9 SRAM macros and ``macro_mw``   62.120    62.120
==========================  ===============================  ========  ========

Standard cells take 23.573 mW (S15) and 23.579 mW (S18).

By unit
-------

A unit is the top-level instance prefix of a cell's name. Synthesis names registers and instantiated cells but not the 26,503 gates between them (``_38365_`` and the like), so each such gate is shared equally among the units whose registers, macros or clock gates its output reaches, through other unnamed gates and hold and repair buffers. The last column gives that share. Hold buffers, repair buffers (``rebuffer*`` and ``load_slew*``), port buffers, the clock tree and the spare cells keep rows of their own. Fill, taps and edge cells carry no power. The macros are left out here.

========================  =====  ========  =========  ========  ========  ========  ========
Unit                      Flops  Internal  Switching  Leakage   S15 (mW)  S18 (mW)  Unnamed
========================  =====  ========  =========  ========  ========  ========  ========
``g_lane[0..6]``           1946     3.460      1.717     0.011     5.189     5.189     2.374
``u_pt``                    592     1.376      0.931     0.002     2.308     2.311     0.587
``u_cost``                 1110     1.867      0.251     0.007     2.125     2.125     0.305
``u_pxin``                  883     0.866      0.124     0.003     0.994     0.994     0.095
``u_seq``                   531     0.837      0.051     0.002     0.890     0.890     0.050
``u_mvin``                  474     0.719      0.009     0.006     0.734     0.734     0.016
``u_cand``                  486     0.682      0.004     0.005     0.690     0.690     0.009
``u_ref``                   816     0.331      0.251     0.007     0.589     0.589     0.370
``u_px_slice``              265     0.437      0.051     0.001     0.489     0.489     0.027
``u_res``                   289     0.429      0.001     0.002     0.431     0.431     0.002
``u_cur``                   129     0.235      0.086     0.000     0.321     0.321     0.008
``u_mv_slice``              135     0.205      0.002     0.000     0.208     0.208     0.003
``u_cdc``                   120     0.166      0.000     0.000     0.166     0.166     0.000
``u_ahb``                   209     0.105      0.000     0.001     0.105     0.105     0.000
``u_bg0`` to ``u_bg3``      260     0.154      0.135     0.000     0.291     0.291     0.116
``u_vec0`` to ``u_vec2``     99     0.006      0.000     0.000     0.009     0.009     0.000
``u_prev``                   21     0.002      0.000     0.000     0.002     0.002     0.000
``u_rst``                     8     0.008      0.000     0.000     0.008     0.008     0.000
clock tree buffers            0     1.618      2.927     0.002     4.547     4.548     .
hold buffers                  0     0.715      0.197     0.001     0.913     0.913     .
repair buffers                0     0.143      1.324     0.008     1.475     1.477     .
port buffers                  0     0.246      0.591     0.000     0.838     0.838     .
logic to output ports         0     0.016      0.094     0.000     0.110     0.110     0.110
spare cells                  96     0.141      0.000     0.001     0.141     0.141     .
standard cells             8469    14.765      8.748     0.060    23.573    23.579     4.074
========================  =====  ========  =========  ========  ========  ========  ========

The columns Internal, Switching, Leakage and Unnamed are S15's, in mW. Two unnamed gates reach no register and carry 0.000 mW. The pass-through bus costs about 4.2 mW (S15) in all: ``u_pt`` 2.308 mW, 1,002 hold buffers in front of R1 (0.559 mW, for the inputs' minimum delay of 0 ps), 335 repair buffers along the wires from R1 to R2 (0.683 mW) and 557 port buffers (0.622 mW). Its 592 flip-flops load random data in every cycle (0.50 transitions a cycle), as the function requires.

SRAM macros
-----------

The plan's split of the 62.1 mW holds, with 0.17 mW that it left out (S15, equal in S18):

==============================================  ========  ==============================================
Part                                            S15 (mW)  Source
==============================================  ========  ==============================================
Fixed macro power of the limits                 31.730    ``macro_mw``: 7 x 3.40, 5.66, 2.27
Clock pin, 2 x 1.345 pJ x 1.2005 GHz, nine      29.063    internal power of the macro rows
Data, address and enable pins, 0.013 pJ each    0.061     internal power of the macro rows
Leakage, 128.9 uW each                          1.160     leakage of the macro rows
Read data nets                                  0.105     switching of the macro rows
Total                                           62.120    ``macro_power_mw``
==============================================  ========  ==============================================

The clock pin costs 3.229 mW at every macro, whether it is enabled or not: ``u_prev`` (3 accesses a macroblock) reads 3.229 mW of internal power and ``u_bg0`` (180 a macroblock) 3.244 mW.

Leakage
-------

``leakage_power_mw`` is 1.220 mW in both runs. The macros take 1.160 mW of it, which leaves 0.060 mW for the 44,497 placed standard cells (S15; 0.060 mW in S18), inside the review's 0.05 to 0.2 mW (LP-L1). No Vt change can move more than this.

Clock tree
----------

The clock costs most of the standard cells' power. The tree's 432 buffers and 70 clock gates take 4.620 mW (S15), and the flip-flops' own clock pins about 8.7 mW more. A flip-flop whose data and output never move (the 92 spares on ``clk``, D tied) reads 1.506 uW of internal power at 1.2005 GHz, and 1.39 to 1.51 uW where its D moves but its Q does not. At 1.45 uW each, the 5,497 flip-flops on the ungated ``clk`` take 7.97 mW of clock-pin power, the 2,741 behind the existing clock gates 0.65 mW and the 231 on ``hclk`` 0.11 mW (S15).

The tree's own share (S15) was split by net, with each sink's clock-pin capacitance from the TT Liberty (0.49 fF a flip-flop, 2.27 fF an ICGx1, 25 fF a macro, 0.88 fF a BUFx8 and 2.44 fF a BUFx12f or BUFx16f) and the rest of each net's switching taken as wire. The split is an estimate.

=========================================================  ========
Part of the clock tree's 4.547 mW (S15)                    mW
=========================================================  ========
Internal power of the buffers                              1.618
Wire                                                       0.749
Buffer inputs inside the tree                              0.230
Clock pins of flip-flops, clock gates and macros           1.947
=========================================================  ========

Each flip-flop on the ungated ``clk`` thus costs 0.55 uW in the tree (0.29 uW its pin, 0.08 uW leaf wire, 0.18 uW leaf buffer) beside its own 1.45 uW. The estimates below count 2.0 uW for each cycle in which a flip-flop is no longer clocked, and 2.0 uW for each new ICGx1 (its internal power with the enable low and its 2.27 fF pin on the leaf net), one for every 32 bits.

Register groups
---------------

Top register groups of S15 by power, with the clock rate at each group's clock pins and its output transitions, both from the workload's activity (S18 is the same within 0.003 mW a group):

=================================  =====  ========  ==========  ===========
Register group                     Flops  S15 (mW)  Clocked     Transitions
                                                    (% cycles)  a cycle
=================================  =====  ========  ==========  ===========
``g_lane[*].u_lane.diff_q``          896     1.969       100.0        0.287
``u_pt.r1_data_q``                   256     0.806       100.0        0.500
``u_pt.r2_data_q``                   256     0.672       100.0        0.500
``u_pxin.buffer_q``                  296     0.503       100.0        0.107
``u_cost.sad_q``                     336     0.484       100.0        0.019
``u_res.g_entry[*].word_q``          256     0.382       100.0        0.000
``g_lane[*].u_lane.g_acc[*]``        784     0.363        12.9        0.044
``u_cost.position_q``                175     0.312       100.0        0.140
``u_cur.rd_data_q``                  128     0.309        89.3        0.319
``u_px_slice.main_data_q``           131     0.274       100.0        0.227
``u_cand.c0_word_q``                 192     0.268       100.0        0.001
``u_mvin.buffer_q``                  160     0.242       100.0        0.003
``u_seq.stage_q``                    124     0.218       100.0        0.126
``g_lane[*].u_lane.low_sum_q``        77     0.197       100.0        0.310
``g_lane[*].u_lane.high_sum_q``       77     0.193       100.0        0.310
``u_px_slice.spare_data_q``          131     0.183       100.0        0.006
``u_ref.row_q``                      176     0.113        21.4        0.072
=================================  =====  ========  ==========  ===========

Of the 5,497 flip-flops on the ungated ``clk``, 2,420 hold their value through a multiplexer in front of D (their names end in ``$_SDFFE_`` or ``$_DFFE_``). They take 3.695 mW and move 0.029 times a cycle (S15). Synthesis's own clock gating, which the synthesis script asks for, made none of them a gate. The S15 build reported that no enable could be taken for a gate (SEQ-011). A synthesis of release 2.1's RTL in scratch, at 2 threads, reported the same, also without the register-keeping settings and with the gating command moved ahead of the sources. With only the two clocks as constraints it weighed 394 bits, all with a late or untimed enable, and gated none. The same settings gate a 32-bit enable register of a small test module with five ICGx1. So these registers get gates only where the RTL instantiates ``bru_icg``, as the accumulators, the SRAM read registers and ``u_ref`` do today.

Causes
------

- ``g_lane`` (5.189 mW, S15): ``diff_q`` and the two sums load in every cycle, but the lanes are used in 93.7% of cycles (lanes 0 to 3) and 85.5% (lanes 4 to 6, idle in half-pel). Lanes 4 to 6 move as much as lanes 0 to 3 (0.29 transitions a cycle), so their datapath runs unused in 8% of cycles. The accumulators and SAD registers are already gated.
- ``u_pt`` and the pass-through's buffers (about 4.2 mW): required by the function. No change.
- ``u_cost`` (2.125 mW): the six stages from ``sad_q`` and ``err_x_q`` to ``pair_q`` load in every cycle, but a group passes in 5.8% of cycles (the duty of ``group_q[*].valid``). Between groups ``group_q[0]`` takes the step record of each cycle, so the vector errors, distances and partial products move in unused cycles (``err_y_q`` 0.233, ``diff_q`` 0.178, ``position_q`` 0.140 transitions a cycle).
- ``u_cand`` (0.690 mW): 484 registers load through multiplexers on counter states that last one to nine cycles a macroblock.
- ``u_mvin`` (0.734 mW): the rescale stages and the write word load on ``advance``, which is 1 in almost every cycle, while a vector is fed in 2.3% of cycles.
- ``u_seq`` (0.890 mW): the context registers and progress counts change once a macroblock. The step pipeline (``stage_q``, ``step_q``) carries a step in 93.3% of cycles.
- ``u_res`` (0.431 mW): the four 64-bit words are enabled through multiplexers, since a pop follows ``res_ready`` in the same cycle. A word is pushed in 160 of 63,084 cycles, and entries 1 to 3 never fill.
- Stream slices (0.697 mW): the enables follow ``px_tvalid`` and ``mv_tvalid`` in the same cycle, with 49.6 ps and 31.5 ps of setup slack at SS on those paths.
- ``u_ref`` and ``u_cur``: already gated (21.4% and 89.3% of cycles).
- Clock tree (4.547 mW): most of it follows the sinks. Gating removes flip-flops from the free-running leaves, and no change of the tree itself is proposed.

Candidate changes
-----------------

Each change puts registers behind a ``bru_icg`` of their own, as the RTL already does for the accumulators, rather than an enable that synthesis would build as a multiplexer in the data path. The enable gets ``| !rst_n`` where the registers have a synchronous reset, and the gate's test enable is ``scan_en``. The savings are estimates on S15's figures, from the 2.0 uW a flip-flop and a gate given above, plus, for registers that move in unused cycles, their data power and that of the logic that feeds only them. Timing figures are the sign-off slacks at SS in the path reports of S15.

.. list-table::
   :header-rows: 1
   :widths: 4 30 10 22 34

   * - Rank
     - Change
     - Saves, S15
     - Results and cycles
     - Timing at 833 ps
   * - 1
     - ``u_cost``: the registers of each stage (1,104 bits: the fields of ``group_q``, ``sad_q``, the errors, distances and partial products, ``position_q``, ``pair_q``, ``lambda_q`` and the bests) clocked only when ``group_q[k-1].valid``, and ``group_q[0]`` when ``p4_step.valid & p4_step.last``. The valid bits and ``final_valid_q`` stay on ``clk``.
     - 2.5 mW (clock 2.0, data 0.2, logic 0.3)
     - Same. A stage's registers are read only in its group's valid cycle.
     - Touches mv_error (+36.4 ps), mv_distance (+49.9 ps), penalty (+35.9 ps), cost (+54.9 ps), compare (+55.2 ps) and select (+59.9 ps). No logic enters a data path. Risk: skew between about 35 new gated subtrees on stages with 36 ps of slack. Each enable is a flip-flop's output with about 590 ps to spare.
   * - 2
     - ``u_cand``: the 484 enabled registers behind gates on their own enables.
     - 0.9 mW
     - Same, every register bit for bit.
     - Low. The enables are compares of ``c0_count_q`` and ``c1_count_q``, the multiplexers leave the D paths, and no search or cost stage is touched.
   * - 3
     - ``u_mvin``: the rescale stages ``r1`` to ``r3``, ``low_vector_q`` and ``wr_data_q`` clocked on ``advance & feed`` and on the previous stage's valid. The valid bits stay on ``advance``.
     - 0.5 mW
     - Same. The vector RAM writes are qualified by the valid bits, which are unchanged.
     - Low. The stages start at ``buffer_q``, a register, and the ``mv_*`` port paths end at ``u_mv_slice``, which is unchanged.
   * - 4
     - ``u_res``: each word behind a gate opened by ``final_valid | term_push | entry_valid_q[e+1]``, all from registers. The multiplexers stay.
     - 0.5 mW
     - Same, every register bit for bit, since the multiplexers keep the exact loads.
     - Medium. ``g_entry[2].word_q`` ends S15's worst path (``res_ready``, +28.8 ps). Its D logic stays, but its capture clock moves behind a gate, and entry 0 drives ``res_data``, so the skew at the port registers moves too.
   * - 5
     - ``u_seq``: the context registers and progress counts (249 bits) behind gates on ``mb_start``, ``frame_start`` and their own events.
     - 0.5 mW
     - Same, every register bit for bit.
     - Medium-low. ``ctx_*`` launch the mv_error stage (+36.4 ps) through the slot select. ``mb_start`` is a product of seven registered terms, one a 12-bit compare, ahead of the gate's 47 ps setup.
   * - 6
     - Lanes: ``diff_q`` and both sums behind a gate per lane, on the step's valid and lane bits at stage 2.
     - 0.4 mW
     - Same. A lane's sums are read only when its lane bit is set.
     - High. Tree stage (+35.1 ps) and absolute stage (+77.4 ps), with about 34 gates on the lanes' leaves.
   * - 7
     - Spare entries of both stream slices behind a gate on a registered superset of their enables. The multiplexers stay.
     - up to 0.4 mW
     - Same, every register bit for bit.
     - Medium. The registered enable (``ready_q`` and ``main_valid_q``) is open for much of the frame. The exact enables follow the ports, with 31.5 ps and 49.6 ps of slack, too little for a gate.

Changes 1 to 5 together save about 4.9 mW (S15). With the plan's 66.1 mW for the macro clock gates alone, that gives about 61 mW against the goal of 70.0 mW. ``u_cdc``'s frame registers (0.15 mW) capture a crossing and are left alone. ``u_pxin.buffer_q`` behind a registered superset saves about 0.16 mW, and the step pipeline of ``u_seq`` about 0.03 mW.

Changes 2, 4, 5 and 7 keep every register's value. Changes 1, 3 and 6 change registers only in cycles in which nothing reads them. Where the multiplexer stays (4 and 7) or the registers are not read (1, 3 and 6), a mutant that holds a new gate open is invisible at the ports, so the mutant count may lose such items.

Check on a bad input
--------------------

The script was run on copies of S15's folder in scratch, whose ``instances.tsv`` was cut (``report.json``, the netlist and the activity linked unchanged), and once with a changed copy of the limits:

- first 400,000 lines: ``POWER BY UNIT FAIL: instances.tsv internal 5.672 mW against 43.890 mW; ...``, exit 1
- cut in the middle of a line: ``POWER BY UNIT FAIL: .../instances.tsv:237329: not 6 tab-separated fields: 'F'``, exit 1
- last line removed: ``POWER BY UNIT FAIL: netlist instance u_vec2.u_rd_data_icg.u_cell is not in instances.tsv``, exit 1
- file removed: ``POWER BY UNIT FAIL: missing file .../power/instances.tsv``, exit 1
- limits with 3.00 mW for a 256x64 macro: ``POWER BY UNIT FAIL: power_mw less instances.tsv is 31.730 mW, the limits' macro_mw give 28.930 mW``, exit 1

On the real folders it ends ``POWER BY UNIT PASS: sums within 1% of report.json`` for S15 and S18.

Not checked
-----------

- No change was built or simulated. Every saving above is an estimate from S15's instance powers and activity, and the SRAM figures rest on the kit's abstract, typical-only models.
- Glitch power: the workload's activity comes from a run without cell delays.
- Why synthesis takes no enable of the full design for a gate (SEQ-011) was not found.
