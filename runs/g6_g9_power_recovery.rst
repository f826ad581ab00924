G6 to G9, S19 to S25: the SRAM clock gates and the cost unit's stage gates
==========================================================================

Release 2.2's layouts, each built by the flow at 8 threads on release 2.0's outline, pins, macro places and grid. The power figures are sign-off's, at TT on the locked workload (``+test=workload``) with ``clk`` at 833 ps, and rest on the SRAMs' typical-only abstract models, so they are estimates. Release 2.0's figures are those of run S15 (record P2).

G6 and S19: the SRAM clock gates
--------------------------------

The layout of commit 7b8db9a's flow with the gated wrappers of commit dda2cb0: each macro but ``u_cur`` behind an ICGx8DC enabled with its ``ce_in`` term, the gate placed beside the macro's clock pin after global placement, and the gated macro pins taken off the tree while it is built and put back on their gates after. The flow reached ``12_eco`` in 5.6 minutes. Before the ECO, on sign-off's parasitics, setup read +25.9 ps at SS and hold +6.3 ps at FF, so the ECO changed nothing. ``make signoff SIGNOFF_JOBS=8`` then ran sign-off (S19) on that layout: 29 checks passed and ``record`` failed, since ``runs/signoff.csv`` held no row for ``bru_1200_lp`` yet. The RTL of the cost unit was changed in the working copy while S19 ran, and the make rebuilt the flow with it after the sign-off run, so only S19's layout figures are used here: its scan test and checks of the views ran on another layout.

The SRAMs' clock power fell as the plan estimated:

.. list-table::
   :header-rows: 1

   * - Macro
     - S15 (mW)
     - S19 (mW)
   * - each bank
     - 3.39
     - 1.63
   * - ``u_cur``
     - 3.40
     - 3.46
   * - each vector
     - 3.36
     - 0.16
   * - ``u_prev``
     - 3.36
     - 0.15

The own clock check failed in ``shift``: ``clk: the tree reaches 8239 of 8247 register clock pins``. The eight missing pins are the gated macros. Scan insertion (``flow/3_scan.tcl``) puts the test enable of every clock gate that synthesis tied low on ``scan_en``, and the SRAM gates tie it low on purpose, so the macros took an edge in every shift cycle, and the timer passes no edge through a gate whose test enable is held at 1. Sign-off's equivalence and gate simulation hold ``scan_en`` at 0 and could not see it (review row R22-1).

S20: the cost unit's stage gates
--------------------------------

Record P2 traced the cost unit's 2.1 mW to its five stages from vector error to the first compare levels, 955 flip-flops that load in every cycle while a group passes in 5.8% of cycles. Commit f29ccf7 clocks each stage through a ``bru_icg`` opened by the previous stage's group valid or reset. The flow rebuilt with it reached ``12_eco`` at +26.1 ps setup at SS and +5.9 ps hold at FF before the ECO, whose one resize took hold to +8.5 ps. ``signoff run --only power,ir`` on that layout (S20):

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - S15
     - S19
     - S20
   * - Power
     - 85.69
     - 65.29
     - 63.27
   * - SRAMs
     - 62.12
     - 42.32
     - 42.30
   * - Sequential
     - 11.65
     - 11.71
     - 10.20
   * - Clock tree and gates
     - 4.62
     - 4.04
     - 3.62
   * - Combinational
     - 7.30
     - 7.22
     - 7.15
   * - Leakage
     - 1.22
     - 1.22
     - 1.22

The stage gates took 2.02 mW off S19: 1.52 mW of the flip-flops' own clock pins, 0.42 mW of the tree's leaves, and 0.07 mW of logic that the stage registers no longer drive between groups. The SRAM gates' test enables were still on ``scan_en`` in this layout (row R22-1), which changes no figure of ``func``.

G7 and S21: the test enables tied low
-------------------------------------

Commit 54ce690 keeps the SRAM gates' test enable on its tie cell through scan insertion, and the scan stage stops on an SRAM gate whose test enable is anywhere else (``scan: 8 SRAM clock gates keep their test enable tied low``). The clock check accepts in a mode exactly the SRAM clock pins whose gate case analysis holds off, with enable and test enable both 0, and still fails on any other register that the tree misses. G7 reached ``12_eco`` at +26.4 ps setup at SS and +8.3 ps hold at FF on sign-off's parasitics, with nothing to repair, and 54.45% utilisation. A clean clone of commit 985996e rebuilt it with the same DEF. Its sign-off run S21 had passed the 25 checks that had ended, equiv among them, when it was stopped for the fault below; rtl, ir and mutants had not ended.

Mutant draws on the gated cost unit found sign-off's prover stopped: ``Cannot find the model for subcircuit $mem_v2``. The stage-indexed arrays ``sad_q[1:3]`` and ``lambda_q[1:2]``, written on several gated clocks, became memories in the prover's reading, so no survivor was proved equal or set aside, and seed 2 caught 13 of 20 control mutants. Commit bffb484 gives each stage's copy its own register name.

G8 and S22: the stage registers named apart
-------------------------------------------

G8 is G7's layout with the cost unit's registers renamed: the flow gave the same figures, +26.4 ps setup at SS and +8.3 ps hold at FF before the ECO, and -6.7 ps at SS at placement, before the tree and repair. ``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` from a clean clone of commit bffb484 took 46 minutes and gave ``SIGNOFF PASS bru_1200_lp: 29 passed`` (S22), with its figures recorded:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0, S15
     - G8, S22
   * - Power at TT
     - 85.69 mW
     - 63.20 mW
   * - Setup at SS
     - +28.8 ps, ``res_ready``
     - +27.9 ps, ``u_cand.c0_count_q``
   * - Hold at FF
     - +8.4 ps
     - +8.3 ps
   * - IR drop, VDD and VSS
     - 1.81%, 2.61%
     - 1.46%, 1.88%
   * - Utilisation
     - 54.40%
     - 54.45%
   * - Placed cells
     - 44,497
     - 45,077
   * - SLVT
     - 6.65%
     - 6.78%
   * - Coverage, lines, branches
     - 99.46%, 98.05%
     - 99.47%, 98.06%
   * - Mutants
     - 27/30, 19/20
     - 27/30, 19/20

The own measurements passed but the stage balance, whose list still named the arrays and matched nothing (``BALANCE FAIL: no register matches u_cost.sad_q[1]*``); with the list corrected (commit ede9038) it read a spread of 72.5 ps at SS on S22's files. The scan shift test passed on 16 chains (548, 14 x 549 and 230 flip-flops), and the six checks of the views passed, the LEF equal to release 2.0's.

The SRAM gates' places were read from the final DEF. Seven stood 1 to 5 um from their macro's clock pin, but ``u_bg2``'s was 26.2 um away, east of ``u_bg3``: placed after global placement into the channel that ``u_bg2`` shares with ``u_bg3``, it overlapped ``u_bg3``'s gate, and legalisation found its nearest free sites past the macro. Its pin's slew read 48.6 ps at SS, against 33.0 to 36.7 ps at the others, within the tree's 50 ps but not the plan's "within a few microns". S22 is therefore not the release.

G9, S24 and S25: the gates fixed before placement
-------------------------------------------------

Commit ef7458d sets each gate on a legal site at the end of its macro's pin-channel row, before global placement, and holds it firm; where the facing macro's gate took those sites, the gate goes one row down, and a gate that would start more than 5 um from its macro's edge also goes one row down. The placer then fills the channel around the gates.

The eight gates then stand 2.6 to 2.9 um from their pins, in the top two rows of their channels, and each gated pin's slew reads 32.4 to 33.2 ps at SS. G9 reached ``12_eco`` at +39.7 ps setup at SS and +7.2 ps hold at FF on sign-off's parasitics, with nothing to repair, and 54.45% utilisation. Placed timing before the tree read +9.5 ps at SS, +29.3 ps after the tree and repair and +27.0 ps at global route, by the flow's estimates.

``make release SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` from a clean clone of commit ef7458d first ran out of disk in its checks of the views (S24, ``error writing "file3": no space left on device``), after its sign-off run had passed 29 checks; the builds of earlier runs were removed, and the same command from a fresh clone and an empty build folder is run S25:

SIGNOFF PASS bru_1200_lp: 29 passed in its sign-off run and SIGNOFF PASS bru_1200_lp: 31 passed; not applicable: frozen, antenna, levels (faults 6 of 6: the five views and the LEF against release 2.0's; record 20 of 20) in its release run. The own measurements (7 of 7), the scan shift test and the checks of the views passed between them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0, S15
     - G8, S22
     - G9, S25
   * - Power at TT
     - 85.69 mW
     - 63.20 mW
     - 63.21 mW
   * - SRAMs
     - 62.12 mW
     - 42.31 mW
     - 42.28 mW
   * - Sequential
     - 11.65 mW
     - 10.26 mW
     - 10.28 mW
   * - Combinational
     - 7.30 mW
     - 7.03 mW
     - 6.82 mW
   * - Clock tree and gates
     - 4.62 mW
     - 3.59 mW
     - 3.84 mW
   * - Leakage
     - 1.22 mW
     - 1.22 mW
     - 1.22 mW
   * - Setup at SS
     - +28.8 ps
     - +27.9 ps
     - +39.7 ps
   * - Hold at FF
     - +8.4 ps
     - +8.3 ps
     - +6.2 ps
   * - IR drop, VDD and VSS
     - 1.81%, 2.61%
     - 1.46%, 1.88%
     - 1.30%, 1.78%
   * - Utilisation
     - 54.40%
     - 54.45%
     - 54.45%
   * - Placed cells
     - 44,497
     - 45,077
     - 44,855
   * - LVT, RVT, SLVT
     - 39.91, 53.44, 6.65%
     - 39.35, 53.87, 6.78%
     - 39.87, 53.63, 6.50%
   * - Stage spread at SS
     - 73.7 ps
     - 72.5 ps
     - 73.9 ps
   * - ``clk`` insertion, flip-flops
     - 198.6 ps
     - 189.1 ps
     - 190.2 ps

The worst setup path of S25 is u_cand.c0_count_q[0]$_SDFFE_PP0P_/QN to u_vec2.u_ram/addr_in[6], and the worst hold path mv_tdata[3] to u_mv_slice.spare_data_q[3]$_DFFE_PP_/D, an input port path at the specification's minimum input delay of 0 ps. The gated macros take their clock 42.1 ps after the flip-flops' mean at SS, ``u_cur`` 9.9 ps after (review row R22-L1). The gates' enable paths keep at least +221.0 ps of setup at SS and +100.3 ps of hold at FF (``runs/paths``, focus reports).

Lines of S25's sign-off and release reports::

    slack setup/func/SS: 0.039705 ns (at least 0), u_cand.c0_count_q[0]$_SDFFE_PP0P_/QN to u_vec2.u_ram/addr_in[6]
    slack hold/func/FF: 0.006192 ns (at least 0), mv_tdata[3] to u_mv_slice.spare_data_q[3]$_DFFE_PP_/D
    slack setup/shift/SS: 0.61079 ns (at least 0), u_ahb.cfg_cols_q[1]$_SDFFE_PP0P_/QN to u_cdc.frame_cols_q[1]$_SDFFE_PP0P_/D
    power total: 63.21 mW on the run test=workload, mode func, corner TT
    ir drop/VDD: 1.3034 % (at most 3), 9.12 mV at _38637_ (198.963, 111.51)
    ir drop/VSS: 1.782 % (at most 3), 12.5 mV at clkbuf_macro_u_cur_u_ram (199.044, 111.78)
    clocks port_skew/func/SS/clk: 0.0092487 ns (at most 0.04165), u_pt.r1_data_q[179]$_DFF_P_/CLK at 0.1809, mean 0.1902; 0 of 1286 port registers over
    clocks slew/func/TT: 33.352 ps (at most 60), u_px_slice.spare_data_q[89]$_DFFE_PP_/CLK; 0 of 8472 pins over
    goals power_mw: 63.215 (at most 70)
    SIGNOFF PASS bru_1200_lp: 29 passed; not applicable: frozen, antenna, levels, faults, record
    faults lef_differs_from_release_2_0: the command exited with 2 and printed "LEF FAIL: bru.lef differs from release 2.0's"
    faults views_lef_moved_pin: the command exited with 2 and printed 'views lef: pin mv_tvalid: shapes'
    faults views_gds_moved_sram: the command exited with 2 and printed 'views gds: u_cur.u_ram:'
    faults views_netlist_changed_cell: the command exited with 2 and printed 'Verdict: NOT-EQUIVALENT'
    faults views_sdc_changed_budget: the command exited with 2 and printed 'VIEWS SDC FUNC SS FAIL: setup'
    faults views_liberty_dropped_arc: the command exited with 2 and printed 'res_ready: no setup_rising arc'
    SIGNOFF PASS bru_1200_lp: 31 passed; not applicable: frozen, antenna, levels

Not checked
-----------

- The SRAM figures rest on the kit's typical-only abstract models, and the workload's activity comes from a simulation without delays, so glitch power is not counted.
- The DRC deck ran on sign-off's sample of 56 of the die's 276 windows.

