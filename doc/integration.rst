Integration notes
=================

Baradero-BRU is delivered as one flat hard block with its own power grid up to M9. These notes give what chip integration needs beyond the interface description. Their figures are release 1.0's, from sign-off runs S3 and S6, unless a section names another release.

Views
-----

``make flow-views`` builds the views from the committed sources under ``build/flow/views/``, and the GDS as ``build/flow/bru.gds``. ``make views-check`` then checks them against the final layout and a sign-off run.

==========  ======================  ==================================================================
View        File                    Contents
==========  ======================  ==================================================================
GDS         ``bru.gds``             the final DEF with the platform's cell layouts; the SRAMs are empty cells of the platform's names, placed as in the layout
LEF         ``bru.lef``             the abstract: outline, pins as placed, obstructions over the whole block on M1 to M9, VDD and VSS pins on M9
Netlist     ``bru.v``               the final netlist with scan chains, clock trees, hold and port buffers; taps and fillers are left out
Liberty     ``bru_SS.lib``,         the timing model of the ``func`` mode at one corner, written in a session with that corner's libraries alone
            ``bru_FF.lib``
SPEF        ``bru_SS.spef``,        the parasitics of the final layout, extracted from the final DEF as sign-off extracts them
            ``bru_FF.spef``
SDC         ``bru_func_SS.sdc``,    each mode's constraints at one corner as the block was closed, with every port budget tied to the clock pin of one register
            ``bru_func_FF.sdc``,
            ``bru_shift_SS.sdc``,
            ``bru_shift_FF.sdc``
==========  ======================  ==================================================================

- SPEF: the platform's extraction rules hold one model, so both files carry the same values, as sign-off's do.
- SDC: each budget counts from the register whose clock arrival lies nearest the mean of all registers at the file's corner (``-reference_pin``), as sign-off picks it, one corner to a session. The driving cells name no library. Release 1.0 and 1.1 wrote one file for each mode, tied to a register near the mean of both corners together.
- SRAMs: the platform has no layout for them and a typical view only, so every figure through an SRAM is an estimate.

Corners
-------

=======  ================  ================  ===========================================
Corner   Supply            Temperature       Use
=======  ================  ================  ===========================================
SS       0.63 V            100 C             setup, and the Liberty and SPEF named SS
FF       0.77 V            0 C               hold, and the Liberty and SPEF named FF
=======  ================  ================  ===========================================

The Liberty models were written from the ``func`` constraints without ``set_driving_cell``, so no outside driver is counted in their arcs. They are timed as sign-off times the block: the inputs of one gate that carry one signal are taken one at a time, not as switching together. The ``shift`` mode has no model: at the top it is timed flat, with ``bru.v``, the SPEF and ``bru_shift.sdc``.

- Arcs: every arc counts from the ``clk`` or ``hclk`` pin and holds the block's clock tree. The clock tree path arcs give the insertion delay, for the top's tree.
- Derates: the delay arcs are nominal and the check arcs hold the block's own derates. The top applies the 5% early and late derates of the block's constraints to the block's cell.
- Clocks: the top is timed with propagated clocks. On an ideal clock the timer takes the model's clock tree delay off the capture a second time.
- Budgets: the port budgets count from the mean clock arrival at the block's registers. With the block as its Liberty cell, an input's maximum delay is its budget plus the late arrival of the reference register, and its minimum delay its minimum budget plus the early arrival. An output's maximum delay is its budget less the late arrival, and its minimum delay its minimum budget less the early arrival.
- Reset arcs: ``hresetn`` reaches ``ahb_hrdata`` and ``ahb_hreadyout`` through the asynchronous clear of its synchronisers, so the model has arcs from ``hresetn`` to these outputs. The ``func`` constraints bound them to 2.5 ns. No other input has an arc to an output.

Arrival of the reference register in S3's views, without a driving cell on the clock ports:

=====  ======  ==========  =========
Clock  Corner  Early (ps)  Late (ps)
=====  ======  ==========  =========
clk    SS      152.3       179.7
clk    FF      93.3        109.5
hclk   SS      50.9        61.1
hclk   FF      33.9        40.0
=====  ======  ==========  =========

Checks of the views
-------------------

``make views-check`` runs each check, prints a PASS or FAIL line for it and fails on any failure or on a file that it can't read. It reads the views and the final DEF under ``FLOW_BUILD`` and the sign-off figures from ``VIEWS_SIGNOFF_DIR`` (default ``build/signoff/bru_1200``, the speed grade's sign-off run).

=======  =====  ==========================================================================================
Check    Limit  Comparison
=======  =====  ==========================================================================================
Liberty  5 ps   each port group's worst setup slack at SS and hold slack at FF, with the block as its Liberty cell in a small top and the budgets as external delays, against flat timing of ``bru.v`` and the SPEF under the same constraints; a setup or hold arc on every input and a clock-to-output arc on every output that flat timing reaches; no input-to-output arc but from the resets
LEF      exact  pins, layers and shapes against the final DEF; obstructions over the whole block on M1 to M7; VDD and VSS pins on M9 alone
Netlist  proof  ``bru.v`` proved equal to the RTL by the flow's equivalence job
SDC      2 ps   worst setup and hold slack of each mode at SS and FF, timed with ``bru.v``, the SPEF and the written SDC, against sign-off's figures
GDS      exact  one top cell ``bru``; instances of each master, pin shapes, pin labels and routed layers against the final DEF; each SRAM at its place and orientation
=======  =====  ==========================================================================================

The port groups are ``pt_``, ``mv_``, ``px_``, ``res_``, ``ahb_`` and ``scan_``. Each check must fail on a bad copy of its view: a moved LEF pin, a dropped Liberty arc, a changed netlist cell, a shifted SRAM in the GDS and a changed SDC budget. ``checks/views/bad_copy.sh`` makes each copy. The release run (``make release``) plants each one as a fault and requires its check to pass on the views and to fail with the planted reason on the copy, and ``checks/views/bad_copies.sh`` does the same beside a build folder.

Results on S3's layout in run S6, from a clean checkout by ``make release``, the same as in the working build:

=======  ======  ====================================================================================================================================================================================================================================================================================================================
Check    Result  Figures
=======  ======  ====================================================================================================================================================================================================================================================================================================================
Liberty  PASS    every group within 0.6 ps of flat timing, setup at SS and hold at FF (``mv_`` at SS: model 69.8 ps, flat 69.7 ps); every timed port with its arcs; no input-to-output arc but from ``hresetn``
LEF      PASS    984 signal pins as in the DEF; obstructions over M1 to M7; VDD and VSS on M9
Netlist  PASS    ``bru.v`` proved equal to the RTL
SDC      PASS    setup and hold of both modes at SS and FF within 0.22 ps of sign-off
GDS      PASS    406,522 instances of 198 masters, pins, labels and routed layers as in the DEF, 9 SRAMs in place
=======  ======  ====================================================================================================================================================================================================================================================================================================================

Placement at the top
--------------------

Every signal pin is 24 nm wide and 84 nm deep, on the edge of the outline, which is 224.10 x 112.05 um.

============  =====  =================================================  =======  ==============================================================
Edge          Layer  Ports                                              Pins     Span in S3 (um)
============  =====  =================================================  =======  ==============================================================
West          M4     ``pt_in_data``, ``pt_in_strb``, ``pt_in_ctrl``     296      y 1.26 to 110.80
East          M4     ``pt_out_data`` below ``u_cur``                    70       y 1.26 to 26.89
East          M6     ``pt_out_data``, ``pt_out_strb``, ``pt_out_ctrl``  226      y 27.28 to 110.80, over ``u_cur``
North         M5     ``mv_*``                                           68       x 16.67 to 96.44
North         M5     ``px_*``                                           133      x 111.56 to 191.92
South         M5     ``ahb_*``                                          87       x 1.64 to 101.58
South         M5     clocks, resets, ``scan_en``, ``test_mode``         6        x 102.73 to 145.74
South         M5     ``scan_in``, ``scan_out``                          32       x 107.39 to 143.44
South         M5     ``res_*``                                          66       x 146.89 to 222.44
Over the die  M9     ``VDD``, ``VSS``                                   41 each  stripes 1.6 um wide, 5.4 um pitch a net, the nets 2.7 um apart
============  =====  =================================================  =======  ==============================================================

- Routing: the block uses M1 to M7 for signals. M8 and M9 carry its grid, with pins on M9 for VDD and VSS. Top-level signals must not cross the block on M1 to M7.
- Supply: the chip feeds each rail on the block's M9 stripes at points no more than 43.2 um apart in both directions, each a via array of at least 1.6 x 1.6 um on a stripe of that rail. With such points the block's own static drop at TT on the workload is 2.55% on VDD and 1.79% on VSS (S3); with points at 21.6 um it was 1.48% and 0.93% in trial T2 of run R4. The drops of the levels add, so the chip's own drop up to these points must stay within 0.45% of the supply on VDD at 43.2 um.

Clocks and resets
-----------------

- ``clk``: the block's tree starts at the ``clk`` pin. The mean arrival at the registers is 184.5 ps at SS and 109.6 ps at FF (S3), with 25.4 ps of skew at SS. The port budgets count from that mean arrival, so a top-level tree balances to it.
- ``hclk``: asynchronous to ``clk``; mean arrival 75.9 ps at SS and 45.5 ps at FF (S3).
- Resets: each reset is asserted asynchronously and must be held low for at least 8 ``hclk`` cycles and 24 ``clk`` cycles with both clocks running. The block synchronises the release in each domain. The resets may be asserted and released in either order and together; at power-up both are held low together for that length.
- ``hresetn``: as AMBA requires, the bus is idle while it is low and in the cycle in which it rises. The register slave takes a transfer from the first cycle after the rise and holds its data phase until its own reset has ended.

Test
----

- Scan: 16 chains, ``scan_in[i]`` to ``scan_out[i]``; chains 0 to 14 are clocked by ``clk`` and chain 15 by ``hclk``. ASAP7's scan flip-flops have only an inverted output, so a chain inverts data when its length is odd. The shift test on S3's netlist gave these lengths:

===================================  =====  ==========  ====================
Chains                               Clock  Flip-flops  Data at ``scan_out``
===================================  =====  ==========  ====================
0, 3, 7, 11                          clk    540         as shifted in
1, 2, 4, 5, 6, 8, 9, 10, 12, 13, 14  clk    541         inverted
15                                   hclk   175         inverted
===================================  =====  ==========  ====================

- ``scan_en``: also drives the test enable of every clock gate but the SRAM clock gates of release 2.2, and disables the SRAMs.
- ``test_mode``: passes both reset ports straight to the logic, so the tester controls the resets directly.

Software
--------

A driver writes CHANNEL, FRAME_COLS, FRAME_ROWS, RATIO_X, RATIO_Y and LAMBDA, then START, and waits for the DONE or ERROR interrupt before the next START. A START written while BUSY is 1 is refused and counted as an error. The sources must send each frame starting with its marker beat; after an error or abort the block drops the rest of the ended frame by itself.

Release 2.6
-----------

Release 2.6 is a new layout of the speed grade, in release 2.0's outline with its pins, macro places and abstract (the LEF equals release 2.0's), with release 2.5's planned ``clk`` tree at the places that section Release 2.5 gives. Its RTL keeps ``hresetn`` from the crossings (specification, section Release 2.6). The figures of this section are those of run S34, ``make release`` from a clean checkout of commit 2a710ed.

- ``hresetn``: it no longer reaches the ``clk`` domain. A START that the slave accepted before ``hresetn`` fell still starts its frame, which the slave then ends with an ABORT, so the block sends that frame's terminating word and drops the rest of its beats. After the release BUSY reads 1 until that word has been taken, and no count records the frame. A driver that resets the fabric waits for BUSY 0 and then configures and starts the next frame as usual.
- Reset order: with ``hresetn`` released before ``rst_n``, STATUS reads COMPUTE_RESET 1 from the slave's first data phase, and a write of CTRL waits with ``ahb_hreadyout`` 0 until COMPUTE_RESET reads 0, four ``hclk`` edges after ``rst_n`` rises, or five where the release meets an edge (its synchroniser into ``hclk``, then COMPUTE_RESET's own). A bus that does not tolerate long wait states polls COMPUTE_RESET before it writes CTRL.
- Netlist: 175 register copies of 78 registers (34 of ``u_cur.rd_data_q``, 44 of ``u_ref.row_q``), named after their originals as in release 2.4. Hold repair uses the kit's RVT delay cells HB1xp67 to HB4xp67 beside BUFx2 and BUFx4; the netlist holds 5,368 of them.

======  ==========================  ==========================
Corner  Mean ``clk`` arrival (ps)   Skew among flip-flops (ps)
======  ==========================  ==========================
SS      273.5, from 263.5 to 286.1  22.6
TT      206.6                       21.0
FF      168.3                       20.3
======  ==========================  ==========================

The SRAM clock pins arrive at 274.5 to 285.0 ps at SS. The tree builder holds each subtree to 10 ps, so the tree has 715 cells against release 2.5's 550, and the mean rises by 40.6 ps at SS from release 2.5; the port budgets count from it.

Release 2.5
-----------

Release 2.5 is a new layout of the speed grade with release 2.4's RTL, function and register copies, in release 2.0's outline with its pins and macro places. The root, trunk buffers and taps of its ``clk`` tree stand at places that the flow derives from the floorplan alone (specification, section Release 2.5: the clock tree planned), the same in every layout on this floorplan. The table gives each cell's lower left corner from the die's origin. The lane buffers and their taps stand 1.080 um apart in y, lane 0 southmost, and balance pads (``clkpad_*``) may stand between a cell and its driver.

================================================  =======  ====================  ================  ============================  ===========
Cells                                             Master   Driven by             x (um)            y (um)                        Orientation
================================================  =======  ====================  ================  ============================  ===========
``clktrunk_root``                                 BUFx16f  ``clk`` pin           145.368           1.620                         N
``clktrunk_west``                                 BUFx16f  ``clktrunk_root``     63.180            34.830                        FS
``clktrunk_east``                                 BUFx16f  ``clktrunk_root``     154.872           34.830                        FS
``clktrunk_lanes``                                BUFx16f  ``clktrunk_east``     149.796           28.080                        N
``clktrunk_lane0`` to ``clktrunk_lane6``          BUFx12f  ``clktrunk_lanes``    151.362           24.840 to 31.320              N
``clktap_lane<k>``, ``clktap_lane<k>_gates``      BUFx12f  ``clktrunk_lane<k>``  152.874, 154.386  that of ``clktrunk_lane<k>``  N
``clktap_pass_west``, ``clktap_pass_west_gates``  BUFx12f  ``clktrunk_west``     17.604, 19.116    34.830                        FS
``clktap_vector``, ``clktap_vector_gates``        BUFx12f  ``clktrunk_west``     57.834, 59.346    51.840                        N
``clktap_control``, ``clktap_control_gates``      BUFx12f  ``clktrunk_west``     105.354, 106.866  17.820                        N
``clktap_vector_macros``                          BUFx12f  ``clktrunk_west``     57.834            68.580                        N
``clktap_pixel``, ``clktap_pixel_gates``          BUFx12f  ``clktrunk_east``     152.874, 154.386  60.210                        FS
``clktap_east``, ``clktap_east_gates``            BUFx12f  ``clktrunk_east``     196.884, 198.396  34.830                        FS
``clktap_pixel_macros``                           BUFx12f  ``clktrunk_east``     152.874           68.580                        N
================================================  =======  ====================  ================  ============================  ===========

The ``clk`` insertion delay to the flip-flops below is that of the release layout, from the project's clock check on sign-off run S31's extraction.

======  ==========================  =====================  ======================
Corner  Mean arrival (ps)           Skew (ps)              Release 2.4, mean (ps)
======  ==========================  =====================  ======================
SS      232.9, from 219.5 to 245.5  26.0                   182.5
TT      177.1                       23.0                   134.6
FF      145.4                       22.7                   107.9
======  ==========================  =====================  ======================

- Budgets: the port budgets count from the mean arrival at the registers, so a top that balances its tree to the block's mean arrival keeps every budget. The mean rises by 50.4 ps at SS from release 2.4.
- SRAMs: the SRAM clock pins arrive at 225.8 to 248.0 ps at SS, within 2.5 ps of the flip-flops' range.
- ECO cells: an ECO does not move, resize or rebuild ``clktrunk_*``, ``clktap_*``, ``clkpad_*`` or the tree builder's buffers (``clkbuf_*``), which carry ``dont_touch``. The trunk, tap and pad nets route on M4 and M5.
- ECO sinks: a new register joins the nearest leaf of its branch, that is, of its lane, of its clock gate or of its region's free-running tap.
- ECO check: after the change, ``make tree-report`` on the sign-off run's folder must print ``TREE PASS``. It fails where a planned cell is missing, moved or driven otherwise, or where the skew among the ``clk`` flip-flops exceeds 30 ps at SS.
- Clock gates: the RTL's clock gates are ICGx5 in the netlist, against ICGx1 in release 2.4; the views' netlist and the scan shift test's models carry that size.

Release 2.4
-----------

Release 2.4 is a new layout of the speed grade in release 2.0's outline, with release 2.2's function and one RTL change that no port shows: ``u_cur``'s read register is cleared by the ``clk`` domain's reset. Both row registers, the current row and the reference row, are copied from placed timing. Its abstract equals release 2.0's, so a top that holds release 2.0 to 2.3 takes release 2.4's views in their place, and its floorplan does not change. ``make flow-views`` builds them under ``build/flow/views``, and the GDS as ``build/flow/bru.gds``. The figures of this section are those of run S29, ``make release`` from a clean checkout of commit 28213c6.

- Netlist: it holds 141 more registers than the RTL, copies of 16 registers of ``u_cur.rd_data_q`` and 37 of ``u_ref.row_q``, named after their originals (``u_cur.rd_data_q[18]_copy1$_SDFF_PP0_`` for ``u_cur.rd_data_q[18]$_SDFF_PP0_``), each with its own inverter where its sinks read the complement. Every copy is reset with its original. A tool that pairs registers one to one must be told of the copies: the flow proves the netlist view in two steps, and the copy stage's pairs are in ``build/flow/reports/4_clone_registers.pairs``.
- Reset: ``u_cur``'s read register holds 0 from the first ``clk`` edge with ``rst_n`` asserted until the first read of ``u_cur`` after the release. Nothing at the ports changes.
- Scan: 16 chains, 558 and 559 ``clk`` flip-flops on chains 0 to 14 and 230 ``hclk`` flip-flops on chain 15. The copies are ordinary scan flip-flops on the ``clk`` chains.
- Timing: the worst setup slack is +18.9 ps at SS and the worst hold slack +8.1 ps at FF. At the ``clk`` pin nothing changes for the top; the port budgets count from the mean arrival at the registers, 182.5 ps at SS and 107.9 ps at FF.
- Power: 63.40 mW at TT on the workload at 833 ps, an estimate for the reasons of section Release 2.2. Supply: the block's own drop is 1.32% on VDD and 1.80% on VSS with feed points at 43.2 um.
- Spare cells: 48 groups of the new layout, none used (``make spare-table``).
- Software: as release 2.1; ID reads 0x42525503.

Release 2.3
-----------

Release 2.3 is a new layout of the speed grade with release 2.2's RTL and function, in release 2.0's outline, with its reference-row registers copied from placed timing. Its abstract equals release 2.0's, so a top that holds release 2.0, 2.1 or 2.2 takes release 2.3's views in their place, and its floorplan does not change. ``make flow-views`` builds them under ``build/flow/views``, and the GDS as ``build/flow/bru.gds``. The figures of this section are those of run S27, ``make release`` from a clean checkout of commit 54aabb3.

- Netlist: it holds 49 more registers than the RTL. Each is a copy of a register of ``u_ref.row_q``, named after it, ``u_ref.row_q[41]_copy1$_SDFF_PP0_`` for ``u_ref.row_q[41]$_SDFF_PP0_``, with its own inverter where its sinks read the complement. A copy is reset with its original. A tool that pairs registers one to one must be told of the copies: the flow proves the netlist view in two steps (section Release 2.3 of the specification), and the copy stage's pairs are in ``build/flow/reports/4_clone_registers.pairs``.
- Scan: 16 chains, 552 and 553 ``clk`` flip-flops on chains 0 to 14 and 230 ``hclk`` flip-flops on chain 15. The copies are ordinary scan flip-flops on the ``clk`` chains.
- Timing: the worst setup slack is +24.0 ps at SS and the worst hold slack +9.2 ps at FF. At the ``clk`` pin nothing changes for the top; the port budgets count from the mean arrival at the registers, 199.3 ps at SS and 118.8 ps at FF.
- Power: 63.34 mW at TT on the workload at 833 ps, an estimate for the reasons of section Release 2.2. Supply: the block's own drop is 1.36% on VDD and 1.81% on VSS with feed points at 43.2 um.
- Spare cells: 48 groups of the new layout, none used (``make spare-table``).
- Software: as release 2.1; ID reads 0x42525503.

Release 2.2
-----------

Release 2.2 is a new layout of the speed grade with release 2.1's function, in release 2.0's outline. Its abstract equals release 2.0's, so a top that holds release 2.0 or 2.1 takes release 2.2's views in place of theirs, and its floorplan does not change. ``make flow-views`` builds them under ``build/flow/views``, and the GDS as ``build/flow/bru.gds``. The figures of this section are those of run S25, ``make release`` from a clean checkout of commit ef7458d.

- LEF: equal to release 2.0's (``views/bru_release_2_0.lef``), checked by ``make lef-check``; the release run plants a moved pin in a copy to see the check fail.
- Liberty, SPEF, netlist, SDC and GDS: those of the new layout. The checks of the views pass: Liberty at SS and FF within 5 ps of flat timing, the LEF against the DEF, the netlist proved equal to the RTL, the SDC of both modes at SS and FF within 2 ps of sign-off, and the GDS.
- SRAM clock gates: eight ICGx8DC cells, one beside each SRAM but ``u_cur``, in the block's own tree. They add no port and no pin load. At the ``clk`` pin nothing changes for the top, and the port budgets still count from the mean arrival at the registers, 190.2 ps at SS and 113.2 ps at FF.
- Timing: the worst setup slack is +39.7 ps at SS and the worst hold slack +6.2 ps at FF; the port groups keep their budgets, port skew 9.2 ps at SS.
- Power: 63.21 mW at TT on the workload at 833 ps, 42.28 mW of it in the SRAMs, against 85.7 mW in releases 2.0 and 2.1. The SRAM models are typical-only and abstract, and the workload's activity has no glitches, so the figures are estimates. The limits' fixed SRAM power (each macro reading every cycle) is unchanged, so the IR-drop budget is counted as before.
- Supply: the block's own drop at TT on the workload is 1.30% on VDD and 1.78% on VSS with feed points at 43.2 um, so the chip has 1.70% of the 3% left on VDD and 1.22% on VSS.
- Scan: 16 chains, 548 and 14 x 549 ``clk`` flip-flops and 230 ``hclk`` flip-flops; chain 15 holds release 2.1's three new register-slave flip-flops as ordinary scan flip-flops. The SRAM gates' test enable is tied low, so the eight gated macros take no clock while ``scan_en`` is 1; ``u_cur`` is clocked and disabled, as before.
- Spare cells: 48 groups of the new layout on the same grid as release 2.0's, none used. The table is written from the final layout by ``flow/spare_table.tcl`` (``make spare-table``); a place counts the flip-flops from ``scan_in``, the first being 1.
- Software: as release 2.1; ID reads 0x42525503.

.. include:: spare_cells.rst

Release 2.1
-----------

Release 2.1 is release 2.0's layout with the motion interrupt, made by a metal-only change: every cell, pin, the outline and the clock tree are release 2.0's, so a top that holds release 2.0 takes release 2.1's views in place of 2.0's without other change. At commit e1dc130, ``make eco21-views`` builds them under ``build/eco21/flow/views``, and the GDS as ``build/eco21/flow/bru.gds``. The figures of this section are those of sign-off run S17, which the release run S18 repeated from a clean checkout to the last digit.

- LEF: equal to release 2.0's, checked by ``make eco21-lef-check`` at that commit (the release run plants a moved pin in a copy to see the check fail).
- Liberty, SPEF, netlist, SDC and GDS: those of the ECO's layout. The checks of the views pass, every Liberty port group within 5 ps of flat timing and the SDC of both modes within 0.01 ps of sign-off at SS and FF. The netlist view is proved equal to release 2.1's RTL.
- Masks: V1 to V4 and M2 to M5 change; V0, M1, V5 to V8 and M6 to M9 are release 2.0's, as ``make eco21-mask-check`` at that commit shows on the merged layers of both GDS files. The new V1 vias' M1 pads lie inside the cells' pins.
- Timing: as release 2.0 at 833 ps. The worst setup slack is +29.7 ps at SS, on ``res_ready`` into the result FIFO, and the worst hold slack +8.4 ps at FF, on release 2.0's scan path from a spare flip-flop. The new paths of ``ahb_hwdata[2]``, ``ahb_hrdata[0]``, ``ahb_hrdata[2]`` and ``ahb_irq`` keep at least +630 ps of setup at SS and +24 ps of hold at FF within the ``ahb_`` budgets of 1.0 ns.
- Supply: the drop is release 2.0's, 1.81% on VDD and 2.61% on VSS, and power 85.7 mW at TT on the workload.
- Scan: the chains are release 2.0's, 548, 14 x 549 and 227 flip-flops. The three used spare flip-flops keep their places 226, 192 and 191 of chain 15.
- Software: ID reads 0x42525503. A driver that sets IRQ_EN[2] gets an interrupt one ``hclk`` cycle after DONE for each frame that ends with MOTION_COUNT above 0, and clears it by writing 1 to IRQ_STATUS[2]. Nothing else changes.

Spare cells used
~~~~~~~~~~~~~~~~

The change takes 29 spares of 11 groups: the ``hclk`` flip-flops ``spare_r0_c3_flop1`` (IRQ_EN[2]), ``spare_r0_c4_flop0`` (IRQ_STATUS[2]) and ``spare_r0_c4_flop1`` (the frame-end event one cycle late), and 26 gates. ``spare_r0_c3_flop0``, which drives ``scan_out[15]``, stays spare, and so do 262 gates and 93 flip-flops for later changes. At commit e1dc130, ``make eco21-spare-table`` writes the table of the used spares from the ECO's final layout and the patch's record, with each one's function (``doc/spare_cells_2_1.rst`` there). Release 2.2 is a new layout with spare groups of its own, so release 2.1's table does not apply to it.

Release 2.0
-----------

Release 2.0 is the 1.2 GHz speed grade: release 1.1's function with ``clk`` at 833 ps at SS. ``make flow-views`` builds its views as above, and the figures of this section are those of the release run S15, which rebuilt the layout of sign-off run S13 byte for byte.

- Abstract: it differs from release 1.0's in size only. The pins are the same, on the same edges, in the same order and on the same layers, on an outline sized for the speed grade's own cells: 226.26 x 113.13 um (25,596.8 um2), against release 1.0's 224.10 x 112.05 um. The east pins ``pt_out_data[70]`` and ``[71]`` lie just south of ``u_cur`` on this outline and keep release 1.0's M6. Along each edge the pins follow the outline and the macros, as the table below gives.
- Timing views: Liberty at SS and FF, each written at 833 ps in a session with that corner's libraries alone from the ``func`` constraints; SPEF at SS and FF of the final layout; the SDC of each mode at each corner. The checks of the views pass on S15's files, every Liberty port group within 5 ps of flat timing and every SDC within 0.00 ps of sign-off.
- Constraints: the port budgets are release 1.0's in picoseconds, and ``hclk``, ``shift``, the uncertainty and the derates are unchanged. The crossings are bounded to one ``clk`` period, 0.833 ns.
- Supply: the feed points stay at 43.2 um on the M9 stripes, which are 1.15 um wide at a 4.32 um pitch a net, the nets 2.16 um apart. The block's own drop with the SRAMs counted at 1.2 GHz is 1.81% on VDD and 2.61% on VSS, so the chip has 1.19% of the 3% left on VDD and 0.39% on VSS.
- Clocks: the mean ``clk`` arrival at the registers is 198.6 ps at SS and 118.5 ps at FF, with 30.1 ps of skew at SS, flip-flops and SRAM clock pins together; ``hclk`` arrives at 75.4 ps at SS and 45.2 ps at FF.
- Software: as release 1.1. ID reads 0x42525502, and the chip's part number tells the grades apart.

==============  =====  ===========  ===================================
Edge            Layer  Pins         Span in S15 (um)
==============  =====  ===========  ===================================
West            M4     296          y 1.26 to 111.85
East            M4     70           y 1.26 to 27.13
East            M6     226          y 27.54 to 111.89, over ``u_cur``
North, mv_*     M5     68           x 18.16 to 98.51
North, px_*     M5     133          x 112.91 to 193.84
South, ahb_*    M5     87           x 1.64 to 102.59
South, others   M5     6 and 32     x 103.74 to 147.13
South, res_*    M5     66           x 148.33 to 224.60
==============  =====  ===========  ===================================

Arrival of the reference register in S15's SDC views, without a driving cell on the clock ports:

=====  ======  ==========  =========
Clock  Corner  Early (ps)  Late (ps)
=====  ======  ==========  =========
clk    SS      160.6       188.8
clk    FF      100.7       116.9
hclk   SS      52.6        63.4
hclk   FF      34.3        40.5
=====  ======  ==========  =========

Scan
~~~~

The chains hold the 96 spare flip-flops with the rest. ASAP7's scan flip-flops have only an inverted output, so a chain inverts data when its length is odd. The scan shift test of S15 gave these lengths:

===================================  =====  ==========  ====================
Chains                               Clock  Flip-flops  Data at ``scan_out``
===================================  =====  ==========  ====================
0                                    clk    548         as shifted in
1 to 14                              clk    549         inverted
15                                   hclk   227         inverted
===================================  =====  ==========  ====================

Spare cells
~~~~~~~~~~~

A metal-only change takes its gates and flip-flops from 48 spare groups on a 15.99 um grid over the core, outside the macros' keep-outs and the pass-through strips. Each group is one row tall and holds a TIELOx1, whose output ties every gate input and flip-flop D of the group, and an INVx2, BUFx2, NAND2x1, NOR2x1, AO21x1, OA21x2 and two SDFHx1. The gates' outputs are open. Each flip-flop is clocked from the tree as an ordinary sink and stitched into its clock's chain, so a change reconnects its D and Q only and keeps its place in the chain. The two groups nearest the register slave are on ``hclk``. At commit 34f2a95, ``make spare-table`` writes release 2.0's table from its final layout; the table of section Release 2.2 is that of the current layout.

Release 1.1
-----------

Release 1.1 is release 1.0's layout with the motion-statistics ECO. Its pins, outline, abstract and constraints are release 1.0's, so a top that holds release 1.0 takes release 1.1's views in place of 1.0's without other change. At commit b9e2310, ``make eco1-views`` builds them under ``build/eco1/flow/views``, and the GDS as ``build/eco1/flow/bru.gds``.

- LEF: equal to release 1.0's, checked by ``make eco1-lef-check`` at that commit (the release run plants a moved pin in a copy to see the check fail).
- Liberty, SPEF, netlist and GDS: those of the ECO's layout. The checks of the views on sign-off run S7's files pass, with every port group within 5 ps of flat timing (``mv_`` at SS: model 69.71 ps, flat 69.67 ps) and the SDC within 2 ps of sign-off.
- Scan: chains 1, 2 and 4 hold 557, 543 and 554 flip-flops and chain 15 holds 223. Chains 1, 2 and 15 invert data and chain 4 does not.
- Hold: the least hold slack at FF is +6.8 ps, inside the block on a new scan link into ``u_cdc.motion_count_q[11]``; the ECO's repair lifted the ``px_tdata`` paths of release 1.0 above that.
- Software: ID reads 0x42525502. A driver that also writes MOTION_LEVEL before START reads MOTION_COUNT after the DONE interrupt; the value is the count of the frame that raised it.

Known limits
------------

- SRAMs: the platform gives a typical view and no layout, so every figure through an SRAM is an estimate and the GDS holds each SRAM as an empty cell of the platform's name.
- DRC: the deck ran on the sign-off command's sample of the die's windows.
- Simultaneous switching: neither sign-off nor the models slow a gate whose inputs carry one signal and switch together. The largest such delay seen is 5.2 ps, on an AO331x1 of ``mv_tvalid``'s path into the vector input register at SS, where the path has 69.7 ps of slack.
- Hold: the least hold slack is +5.5 ps at FF, from ``px_tdata`` into the pixel input register with the specification's minimum input delay of 0 ps. Without a driving cell on the inputs, as in the views' constraints, the ``px_`` group's hold slack at FF is +2.5 ps.
- Register copies: the 141 copies of release 2.4 agree with their originals from the reset on; the second step of the proof assumes that they power up alike, which the reset gives.

