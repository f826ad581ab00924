Release notes
=============

Release 2.6
-----------

Release 2.6 is the speed grade with its fabric reset repaired. In release 2.5 ``hresetn`` cleared both ends of every crossing, so a START that the register slave had accepted just before ``hresetn`` was lost, BUSY read 0 after the release and the next START computed on the lost frame's beats; and released before ``rst_n`` it read COMPUTE_RESET 0 and took a START into the compute reset. Release 2.6 keeps ``hresetn`` from the crossings. Its function in normal operation, the ID 0x42525503, every port, register field, result word and cycle count are release 2.5's. It is the layout of commit 2a710ed, released by ``make release SIGNOFF_FLAGS=--record`` from a clean checkout of that commit as run S34 (record R11).

Contents
~~~~~~~~

- Crossings: ``rst_n`` clears both ends of every crossing, ``hresetn`` none. The synchroniser of ``hresetn`` into ``clk`` and the compute domain's abort on ``hresetn`` are gone.
- Register slave: ``hresetn`` hands the frame that the slave started to a reset abort, which the slave sends as an ABORT once no command is crossing, so it follows the frame's START. The data phase sees ``hresetn``'s assertion through one flip-flop, so a data phase that meets it ends on the next edge and every flip-flop that takes a START decides alike. COMPUTE_RESET's synchroniser has no clear. A CTRL write waits while the reset abort is due.
- Tests: the fabric-reset bench (``hresetn`` at 168 points from within a START's data phase to past its crossing), the control unit bench's release-order case and the crossings unit bench's check that every crossing in flight at ``hresetn`` arrives. Each fails on release 2.5's RTL. The case ``window_y`` tests RATIO_Y's bits from 6 up.
- Stage balance: each stage's paths start at every register that feeds it, the sequencer's included.
- Layout: the tree, global-route and ECO stages may take the kit's RVT delay cells for hold, and the tree builder holds each subtree to 10 ps, so the new netlist's layout stays within the utilisation band and the tree's skew limit.
- Interface description: the ingests' limit of 8 ended frames, a cause that arrives after the last macroblock has started, the clock ratios, the ready outputs' third edge after ``rst_n``, and when a START's BUSY or error becomes visible.
- Software: after ``hresetn``, wait for BUSY 0 before the next START (integration notes, section Release 2.6).

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.4, S29
     - Release 2.5, S31
     - Release 2.6, S34
   * - Worst setup slack at SS
     - +18.9 ps
     - +27.9 ps
     - +34.7 ps
   * - Worst hold slack at FF, both modes
     - +8.1 ps
     - +9.1 ps
     - +9.0 ps
   * - Worst port path
     - ``res_ready`` +18.9 ps
     - ``res_ready`` +49.9 ps
     - ``mv_tvalid`` +53.6 ps
   * - Skew among the ``clk`` flip-flops at SS
     - 37.1 ps
     - 26.0 ps
     - 22.6 ps over 8,408 flip-flops
   * - Mean ``clk`` arrival at SS
     - 182.5 ps
     - 232.9 ps
     - 273.5 ps, from 263.5 to 286.1 ps
   * - Power at TT on the workload
     - 63.40 mW
     - 64.46 mW, 4.78 mW in the clock network
     - 64.65 mW, 5.25 mW in the clock network
   * - IR drop, VDD and VSS
     - 1.32%, 1.80%
     - 1.35%, 1.82%
     - 1.34%, 1.83%
   * - SLVT cells
     - 6.21%
     - 8.06%
     - 6.64%
   * - Stage spread at SS
     - 88.1 ps
     - 87.1 ps
     - 81.4 ps, with every register that feeds a stage
   * - Hold buffers
     - 5,590
     - 5,266
     - 5,332, most of them delay cells
   * - Register copies
     - 141 of 53 registers
     - 141 of 53 registers
     - 175 of 78 registers
   * - Utilisation
     - 54.77%
     - 54.77%
     - 54.70%

What was run
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make release SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` from a clean checkout of 2a710ed, S34
     - ``SIGNOFF PASS bru_1200_lp: 29 passed; not applicable: frozen, antenna, levels, faults, record``; own measurements 7 of 7, tree report pass, scan shift test on 16 chains, checks of the views 6 of 6; release run ``SIGNOFF PASS bru_1200_lp: 31 passed; not applicable: frozen, antenna, levels``, faults 6 of 6, record 20 of 20; 79.2 minutes
   * - ``make release`` from a clean checkout of 1a67cd1, S33, before review row RF-1 was mended
     - ``SIGNOFF PASS bru_1200_lp`` with 29 and 31 checks, setup +29.1 ps, hold +9.3 ps, 54.36%
   * - Layouts G23 to G27 (record R11)
     - G23, the first mended RTL on release 2.5's flow, read 55.06%; G24, with delay cells for hold, 54.36%; G25, with the data phase's flip-flop, 32.3 ps of skew; G27, subtrees at 10 ps, 22.6 ps and 54.70%
   * - Mutants at seeds 2 and 3 on 2a710ed's files
     - seed 2 27 of 30 and 17 of 20, seed 3 26 of 30 and 19 of 20
   * - CI
     - ``.ci/run`` in a fresh clone of 2a710ed with an empty HOME: 13 of 13 steps in 20.2 minutes

Known limits
~~~~~~~~~~~~

- The mean ``clk`` arrival at SS rises to 273.5 ps; the port budgets count from it (integration notes, section Release 2.6). The clock network takes 0.47 mW more at TT than in release 2.5.
- The skew, 22.6 ps at SS, is within the tree's limit of 30 ps and over release 2.2's 19.4 ps.
- Hold margin stays thin: +9.0 ps at FF.
- The mutant survivors of the default draw, 7, 19, 26, 97 and 100, are argued unobservable in record R11.
- The SRAM views are typical-only and abstract, so every figure through an SRAM is an estimate.

Release 2.5
-----------

Release 2.5 is the speed grade with the top of its ``clk`` tree placed from the floorplan: release 2.4's RTL of commit 271a68e and its function, bit for bit, with ID 0x42525503, every cycle count and both rows' copies unchanged, on a new layout in release 2.0's outline whose placement equals release 2.4's. Release 2.4 read 37.1 ps of skew among the ``clk`` flip-flops at SS, over the tree's limit of 30 ps, and its tree builder drew the tree's top anew from each placement, so the worst setup slack moved from +39.7 ps in release 2.2 to +18.9 ps in release 2.4 on paths whose logic did not change (record R9). Release 2.5 is built by ``make release`` from commit 50aed1c (run S31).

Contents
~~~~~~~~

- Trunk and taps: a root over the ``clk`` pin, a west, an east and a lanes trunk buffer, a free-running tap and a gate tap for each of five regions, a lane buffer over each lane's two taps, and two taps for the SRAM gates under the macro rows. The flow derives their 37 places from the floorplan alone and holds the cells in place.
- Sinks: each lane's registers and gates go to the lane's branch by name, and every other sink to the nearest region tap by place.
- Clock gates: the RTL's gates move to the middle of their registers and take ICGx5, so that a gate of at most 32 registers drives them directly. No gate is copied, since the flow's proof pairs register copies and no copy of a gate is proved.
- Balance: the tree builder builds a tree within 20 ps on each free-running tap's net and on each gate of more than 32 registers, and the flow pads early branches with BUFx2 cells and keeps the round of least skew: 84 pads. The tree stage fails above 30 ps of skew before routing.
- Held: the trunk nets route on M4 and M5, and the trunk, taps, pads and subtrees' buffers carry ``dont_touch`` through repair, the ECO stage and the views. The ECO stage repairs hold to 9 ps at FF, against 6 ps in release 2.4.
- Checks: the tree report (``make tree-report``, in ``make signoff``) compares the layout's top with the plan and the skew with 30 ps, and ``make tree-report-faults``, a CI step, requires it to fail on a moved tap and on the layout before the tree and to pass on the tree stage's layout. The parting report (``make clock-parting``) fails where a lane's pair parts above its lane's branch. The views check of the timing model compares each port group's register paths, and shows the reset inputs' paths to outputs apart.
- Software: no change.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.3, S27
     - Release 2.4, S29
     - Release 2.5, S31
   * - Worst setup slack at SS
     - +24.0 ps
     - +18.9 ps
     - +27.9 ps
   * - Worst hold slack at FF, both modes
     - +9.2 ps
     - +8.1 ps
     - +9.1 ps
   * - Worst port path
     - ``res_ready`` +31.6 ps
     - ``res_ready`` +18.9 ps
     - ``res_ready`` +49.9 ps
   * - Skew among the ``clk`` flip-flops at SS
     - 21.9 ps
     - 37.1 ps
     - 26.0 ps over 8,379 flip-flops
   * - Mean ``clk`` arrival at SS
     - 199.3 ps
     - 182.5 ps
     - 232.9 ps, from 219.5 to 245.5 ps
   * - SRAM clock pins at SS
     - not reported
     - up to 43.1 ps after the flip-flops' mean
     - 225.8 to 248.0 ps
   * - Port skew at SS
     - 9.6 ps
     - 11.8 ps
     - 12.9 ps
   * - Power at TT on the workload
     - 63.34 mW
     - 63.40 mW, 3.65 mW in the clock network
     - 64.46 mW, 4.78 mW in the clock network
   * - IR drop, VDD and VSS
     - 1.36%, 1.81%
     - 1.32%, 1.80%
     - 1.35%, 1.82%
   * - SLVT cells
     - 6.42%
     - 6.21%
     - 8.06%
   * - Stage spread at SS
     - 74.7 ps
     - 88.1 ps
     - 87.1 ps
   * - Hold buffers
     - not counted
     - 5,590
     - 5,266
   * - Utilisation
     - 54.55%
     - 54.77%
     - 54.77%

What was run
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make release SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` from a clean checkout of 50aed1c, S31
     - ``SIGNOFF PASS bru_1200_lp: 29 passed; not applicable: frozen, antenna, levels, faults, record``; own measurements 7 of 7, tree report pass, scan shift test on 16 chains, checks of the views 6 of 6; release run ``SIGNOFF PASS bru_1200_lp: 31 passed; not applicable: frozen, antenna, levels``, faults 6 of 6, record 20 of 20; 81.6 minutes
   * - Layouts G18 to G22 (record R10)
     - the unbalanced top, three balance steps, the lane buffers and the copies-off layout; sign-off's slack and electrical checks on G19 to G21
   * - Sign-off run S30 of G21's flow (commit 91f5e98)
     - ``SIGNOFF PASS bru_1200_lp: 29 passed``; the scan shift test stopped on the missing model of ICGx5 and the timing model's ``ahb_`` group read 5.54 ps over flat timing, both mended before S31
   * - Parting report on G21 (sign-off's extraction) and G22 (placement estimate)
     - all 20,272 lane pairs part within their lane's branch in both; release 2.4's S29 fails it with all of them above
   * - Tree report on S29
     - fails: the 37 planned cells are missing and the skew is 37.1 ps
   * - CI
     - ``.ci/run`` in a fresh clone of 50aed1c with an empty HOME: 13 of 13 steps in 23.2 minutes, the tree stage and the tree report's fault runs among them

Known limits
~~~~~~~~~~~~

- The mean ``clk`` arrival at SS rises from 182.5 to 232.9 ps. The port budgets count from the mean arrival at the registers, so a top balances its tree to the new mean (integration notes, section Release 2.5).
- The skew, 26.0 ps at SS, is within the tree's limit of 30 ps and over release 2.2's 19.4 ps; the pads come in steps of 20 to 30 ps.
- The clock network takes 1.13 mW more at TT, over the plan's estimate of under 1 mW.
- Hold margin stays thin: +9.1 ps at FF.
- The SRAM views are typical-only and abstract, so every figure through an SRAM is an estimate.

Release 2.4
-----------

Release 2.4 is the speed grade with both row registers copied by placed timing, as the requirements' known risks ask: release 2.2's function, bit for bit, with ID 0x42525503 and every cycle count unchanged, on a new layout in release 2.0's outline with release 2.0's abstract. Its one RTL change clears the current-row read register with the ``clk`` domain's reset, so that copies of it agree with it from the reset on; release 2.3 could not copy that register, since its copies powered up apart from it and sign-off's RTL check read the difference at the lanes in the first cycle (run S26). It is the layout of commit 28213c6 (run G14), released by ``make release SIGNOFF_FLAGS=--record`` from a clean checkout of that commit as run S29, whose sign-off run recorded its figures. The commits after it change records and documents, which the release does not run.

Contents
~~~~~~~~

- Clear: ``u_cur``'s wrapper clears its read register while the synchronised ``rst_n`` is asserted, the clear in D and the reset term in the register's clock gate enable, as ``u_ref.row_q`` has it. The other eight wrappers are unchanged.
- Register copies: after global placement the copy stage reads the placed slack of both rows at SS. On release 2.4's placement the 304 registers lie between 54.4 and 440.4 ps, and the limit stays at 120 ps (record R9). 53 registers, 16 of the current row and 37 of the reference row, take 141 copies at their sink clusters' centroids, with 145 inverters; 175 of the 194 drivers are SDFHx4 and 19 SDFHx1.
- Proof: the flow's equivalence job proves the placed netlist and the netlist view in two steps with both rows' copies. Sign-off's ``equiv`` and ``rtl`` judge the final netlist with them.
- Test: the SRAM wrappers' unit bench checks the clear, and ``make unit-faults`` shows it failing on three bad copies of the wrapper (record V3).
- Scan: the copies are on the ``clk`` chains; chain 15 on ``hclk`` is unchanged.
- Views, built by ``make flow-views``: as release 2.3's, the LEF equal to release 2.0's.
- Software: no change.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2, S25
     - Release 2.3, S27
     - Release 2.4, S29
   * - Worst setup slack at SS
     - +39.7 ps
     - +24.0 ps
     - +18.9 ps
   * - Worst hold slack at FF
     - +6.2 ps
     - +9.2 ps
     - +8.1 ps
   * - Power at TT on the workload
     - 63.21 mW
     - 63.34 mW
     - 63.40 mW
   * - IR drop, VDD and VSS
     - 1.30%, 1.78%
     - 1.36%, 1.81%
     - 1.32%, 1.80%
   * - Utilisation
     - 54.45%
     - 54.55%
     - 54.77%
   * - Cells placed
     - 44,855
     - 45,025
     - 45,134
   * - Register copies
     - none
     - 26 registers, 49 copies
     - 53 registers, 141 copies
   * - Align stage, worst slack at SS
     - +66.9 ps
     - +52.0 ps
     - +55.5 ps
   * - Lane-input stage, worst slack at SS
     - +78.9 ps
     - +63.7 ps
     - +84.2 ps
   * - Stage spread at SS
     - 73.9 ps
     - 74.7 ps
     - 88.1 ps
   * - Skew among ``clk`` flip-flops at SS
     - 19.4 ps
     - 21.9 ps
     - 37.1 ps
   * - SLVT share of cells
     - 6.50%
     - 6.42%
     - 6.21%
   * - Scan chains
     - 548, 14 x 549, 230
     - 552 and 553 on ``clk``, 230 on ``hclk``
     - 558 and 559 on ``clk``, 230 on ``hclk``

What was run
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make release``, S29
     - sign-off run, ``--record``: ``SIGNOFF PASS bru_1200_lp: 29 passed; not applicable: frozen, antenna, levels, faults, record``; release run: ``SIGNOFF PASS bru_1200_lp: 31 passed; not applicable: frozen, antenna, levels``, with the faults 6 of 6 and the record 20 of 20
   * - ``make signoff`` on the working build, S28
     - every check but ``record`` passes; ``record`` reads the wider cover of the ``rst_n`` exception, which S29 recorded (record R9)
   * - Own measurements, scan shift test and checks of the views on S29's files
     - 7 of 7 pass: utilisation 54.77%, clocks (``clk`` skew 37.1 ps among flip-flops at SS, SRAM clock pins at most 40.6 ps of slew), stage balance 88.1 ps, SLVT 6.21% of 45,134 cells, fanout 32, both latencies, no input-to-output path but from ``hresetn``; the scan shift test through 16 chains; the checks of the views 6 of 6, the netlist view proved in two steps and the LEF equal to release 2.0's
   * - Equivalence of the placed netlist (CI) and of the netlist view
     - both steps prove; in CI 16 s and 2 s for ``6_place.v`` with 141 copies
   * - Verification of the RTL (record V3)
     - locked bench 16 of 16, unit benches 9 of 9, bad copies of the clear 3 of 3 caught, mutants 27 of 30 and 19 of 20 (seed 2: 27 and 17; seed 3: 26 and 18), coverage 99.47% and 98.07%, lanes 48 of 48, four-state check, 80 x 45 frame
   * - CI, ``.ci/run`` in a fresh clone of 28213c6 with an empty HOME
     - 12 passed, 0 failed, 19.9 minutes beside the release run; again on 945d24a, 16.7 minutes

Known limits
~~~~~~~~~~~~

- The skew among the ``clk`` flip-flops at SS is 37.1 ps, over the tree builder's limit of 30 ps and release 2.2's 19.4 ps: the pixel-bank registers behind their clock gate come last. Sign-off's port skew and timing pass. The tree's top moves with each placement (record R9).
- Release 2.3's setup loss against release 2.2 lies in the tree's top and the repair after it, which the copy stage's change of the tree's input triggers (record R9). Release 2.4's worst setup slack, +18.9 ps, is lower again for the same reason.
- The proof's second step assumes that copies power up like their originals, which the reset gives them. A copy that takes another register's data makes the proof fail with no answer, not with a counterexample.
- No mutant of the three draws lies in the clear, which only the unit bench can catch (record V3).
- As for release 2.2: typical-only SRAM views, DRC on sign-off's sample of windows, thin hold margin.

Release 2.3
-----------

Release 2.3 is the speed grade with its row registers copied by placed timing, as the requirements' known risks ask: release 2.2's RTL and function, bit for bit, with ID 0x42525503 and every cycle count unchanged, on a new layout in release 2.0's outline with release 2.0's abstract. It is the layout of commit 54aabb3 (run G11), released by ``make release SIGNOFF_FLAGS=--record`` from a clean checkout of that commit as run S27, whose sign-off run recorded its figures. The commits after it change records and documents, which the release does not run.

Contents
~~~~~~~~

- Register copies: after global placement the copy stage reads the placed slack of the row registers at SS. The 26 reference-row registers with less than 120 ps whose sinks spread beyond about two lanes take 49 copies at their sink clusters' centroids, with 64 inverters. Each copied register and copy is an SDFHx1 or SDFHx4, sized by its slack on its cluster's load (record R8). The current-row registers have no reset, so their copies would power up apart from their originals; they take none.
- Proof: the flow's equivalence job proves the placed netlist and the netlist view in two steps, the netlist with each copy folded into its original against the RTL, then the netlist against the folded one with each copy mapped onto its original. Sign-off's ``equiv`` and ``rtl`` judge the final netlist with its copies.
- Scan: the copies are on the ``clk`` chains; chain 15 on ``hclk`` is unchanged.
- Views, built by ``make flow-views``: as release 2.2's, the LEF equal to release 2.0's.
- Software: no change.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2, S25
     - Release 2.3, S27
   * - Worst setup slack at SS
     - +39.7 ps
     - +24.0 ps
   * - Worst hold slack at FF
     - +6.2 ps
     - +9.2 ps
   * - Power at TT on the workload
     - 63.21 mW
     - 63.34 mW
   * - IR drop, VDD and VSS
     - 1.30%, 1.78%
     - 1.36% on VDD and 1.81% on VSS
   * - Utilisation
     - 54.45%
     - 54.55%
   * - Cells placed
     - 44,855
     - 45,025
   * - Stage spread at SS
     - 73.9 ps
     - 74.7 ps
   * - SLVT share of cells
     - 6.50%
     - 6.42%
   * - Scan chains
     - 548, 14 x 549, 230
     - 552 and 553 ``clk`` flip-flops on chains 0 to 14 and 230 ``hclk`` flip-flops on chain 15

What was run
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make release``, S27
     - sign-off run, ``--record``: SIGNOFF PASS bru_1200_lp: 29 passed; not applicable: frozen, antenna, levels, faults, record; release run: ``SIGNOFF PASS bru_1200_lp: 31 passed; not applicable: frozen, antenna, levels``, with the faults 6 of 6 (each view's check failing on its bad copy, the netlist view's through the two-step proof, and the LEF against release 2.0's) and the record 20 of 20
   * - Own measurements on S27's files
     - 7 of 7 pass: utilisation 54.55%, clocks (``clk`` skew 21.9 ps among flip-flops at SS, SRAM clock pins at most 33.2 ps of slew), stage balance 74.7 ps, SLVT 6.42% of 45,025 cells, fanout 32, both latencies, no input-to-output path but from ``hresetn``; the scan shift test through 16 chains; the checks of the views 6 of 6, the netlist view proved in two steps and the LEF equal to release 2.0's
   * - Equivalence of the placed netlist (CI) and of the netlist view
     - both steps prove, 46 s for ``6_place.v`` (record R8)

Known limits
~~~~~~~~~~~~

- The copies gain nothing on the lane-input and align stages after the tree at 833 ps (record R8); they take the copied registers' nets off repair's buffers at placement.
- The proof's second step assumes that copies power up like their originals, which the reset gives them.
- The current-row registers are not copied (review row RV-4), and repair buffers their nets as before.
- A copy that takes another register's data makes the proof fail with no answer, not with a counterexample (record R8).
- As for release 2.2: typical-only SRAM views, DRC on sign-off's sample of windows, thin hold margin.

Release 2.2
-----------

Release 2.2 is the 1.2 GHz speed grade with its power recovered: release 2.1's function, bit for bit, with ID 0x42525503 and every cycle count unchanged, on a new layout in release 2.0's outline with release 2.0's abstract. The workload's power at TT falls from 85.7 mW (release 2.0, run S15) to 63.21 mW, against the specification's ceiling of 70.0 mW. It is the layout of commit ef7458d (run G9), released by ``make release SIGNOFF_FLAGS=--record`` from a clean checkout of that commit as run S25, whose sign-off run recorded its figures. The commits after it change the CI design check, the power-by-unit script, records and documents, none of which the release runs.

Contents
~~~~~~~~

- SRAM clock gates: the four banks, the three vector RAMs and ``u_prev`` take their clock through an ICGx8DC of their own, which opens in exactly the cycles in which the macro is read or written and stays shut while ``scan_en`` is 1. ``u_cur`` keeps its ungated clock.
- Cost unit: the five stages from vector error to the first compare levels, 955 flip-flops, are clocked only in the cycle after their group reaches them.
- Sources: one line again. Release 2.1's RTL, model, cases, bench, unit benches and four-state bench are the committed sources, and release 2.1's patch and ECO stages have left the main line.
- Layout: the whole flow from synthesis to GDS with the ECO stage, on release 2.0's outline, pins, macro places and power grid, with 48 spare groups. The SRAM gates are fixed beside their macros' clock pins before placement.
- Views, built by ``make flow-views``: GDS, LEF (equal to release 2.0's, ``make lef-check``), the final netlist with scan, Liberty and SPEF at SS and FF, and the SDC of ``func`` and ``shift`` at SS and FF.
- Software: no change.

Power by group
~~~~~~~~~~~~~~

At TT on the locked workload with ``clk`` at 833 ps, in mW. The SRAM figures rest on the kit's typical-only abstract models and are estimates.

.. list-table::
   :header-rows: 1

   * - Group
     - Release 2.0, S15
     - Release 2.2, S25
   * - Power
     - 85.69
     - 63.21
   * - SRAMs
     - 62.12
     - 42.28
   * - Sequential
     - 11.65
     - 10.28
   * - Combinational
     - 7.30
     - 6.82
   * - Clock tree and gates
     - 4.62
     - 3.84
   * - Leakage, all cells
     - 1.22
     - 1.22

What was run
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make release``, S25
     - sign-off run, ``--record``: SIGNOFF PASS bru_1200_lp: 29 passed; release run: SIGNOFF PASS bru_1200_lp: 31 passed; not applicable: frozen, antenna, levels (faults 6 of 6: the five views and the LEF against release 2.0's; record 20 of 20)
   * - Own measurements on S25's files
     - 7 of 7 pass: utilisation 54.45%, clocks (the eight gated SRAM pins held off in ``shift``), stage balance 73.9 ps, SLVT 6.50%, fanout 32, both latencies, no input-to-output path but from ``hresetn``
   * - Scan shift test on S25's netlist
     - 16 chains of 548, 14 x 549 and 230 flip-flops, from zeros, ones, random and unknown
   * - Checks of the views, S25
     - Liberty at SS and FF, LEF, netlist proved equal to the RTL, SDC at both corners in both modes, GDS, and the LEF equal to release 2.0's
   * - Sign-off S22, layout G8
     - SIGNOFF PASS bru_1200_lp, 29 checks, 63.20 mW; not released, since one SRAM gate stood 26 um from its macro (record G6 to G9)
   * - Verification of the RTL (record V2)
     - lanes regression 48 of 48 (718 cycles at 4 to 6 lanes, 382 at 7), four-state check, the 80 x 45 frame, 9 unit benches, 99 model tests; mutants at seeds 2 and 3: 27/30 and 17/20, 26/30 and 18/20
   * - CI, ``.ci/run`` on 515d48c
     - 11 of 11 steps in a fresh clone with the lock beside it and an empty HOME, in 19.6 minutes (18.0 minutes on 4c50afd)

Known limits
~~~~~~~~~~~~

- Power and drop are estimates: the SRAM models are typical-only and abstract, and the workload's activity comes from a simulation without delays, so glitch power is not counted.
- A gated macro takes its clock an ICGx8DC after its leaf: the gated macros arrive up to 42.1 ps after the flip-flops' mean at SS, against ``u_cur``'s 9.9 ps (review row R22-L1). Every timing check passes.
- Hold at FF is +6.2 ps, on ``mv_tdata[3]`` into the vector stream's input register with the specification's minimum input delay of 0 ps.
- Six further standard-cell changes traced in record P2 are not made, and synthesis's own clock gating takes no enable while the registers are kept one to one for the equivalence checks.
- The mutant draws at seeds 2 and 3 leave survivors that no port shows (record V2); the case ``overlap``, which kills seed 3's mutant 33, rests on a timing window of about 11 cycles.
- As for release 2.0: the DRC deck ran on the sign-off command's sample of the die's windows, and register copies are off.

Release 2.1
-----------

Release 2.1 adds a motion interrupt to the 1.2 GHz speed grade: IRQ_EN[2] and IRQ_STATUS[2] MOTION, set one ``hclk`` cycle after DONE by each frame that ends without error with MOTION_COUNT above 0, and a third term of ``ahb_irq``. ID reads 0x42525503. It is a metal-only change of release 2.0's routed database on its spare cells, signed off by sign-off run S17 and released by ``make eco21-release`` from a clean checkout (run S18).

Contents
~~~~~~~~

- RTL: release 2.0's RTL with ``eco/motion_irq.patch`` applied by ``make eco21-source`` to a copy, with the patch's model, cases, bench and unit benches. The committed ``rtl/``, ``model/``, ``tb/`` and ``tests/`` stay release 2.0's, so ``make release`` still builds release 2.0 from the same checkout.
- Layout: release 2.0's database, rebuilt by this checkout's flow, with the patch stage ``13_patch`` (26 spare gates and 3 spare flip-flops wired, ``eco/motion_irq.tcl``) and the routing stage ``14_eco`` (66 nets routed on M2 to M5, every other net held). No cell is added, removed, moved, resized or swapped.
- Changed masks: V1, V2, V3, V4, M2, M3, M4 and M5. Unchanged: every base layer, V0, M1, V5 to V8 and M6 to M9.
- Views, built by ``make eco21-views`` under ``build/eco21/flow/views``: GDS, LEF (equal to release 2.0's), the final netlist with scan, Liberty and SPEF at SS and FF, and the SDC of ``func`` and ``shift`` at SS and FF.
- Software: the new ID and the MOTION bits (interface description, section Registers). Drivers of release 2.0 run unchanged, since IRQ_EN[2] resets to 0.

What was run
~~~~~~~~~~~~

====================================  ==========================================================================
Run                                   Result
====================================  ==========================================================================
Sign-off S17, ``--record``            SIGNOFF PASS bru_1200_eco1, 30 checks, both modes at SS, TT and FF: setup +29.7 ps at SS, hold +8.4 ps at FF, IR drop 1.81% on VDD and 2.61% on VSS, 0 cells added, removed, moved or resized, 66 nets rerouted
``make eco21-release``, S18           sign-off run: SIGNOFF PASS bru_1200_eco1, 31 checks, S17's figures to the last digit, the same DEF; release run: SIGNOFF PASS bru_1200_eco1, 32 checks, seven faults caught (the five views', the LEF against release 2.0's and an M1 shape in the GDS); own measurements, scan shift test, checks of the views, LEF and masks pass
Own measurements on S17's files       7 of 7 pass: utilisation 54.40%, clocks, stage balance 73.7 ps, SLVT 6.65%, fanout 32, both latencies, no input-to-output path
Scan shift test on S17's netlist      16 chains of release 2.0's lengths, from zeros, ones, random and unknown
Checks of the views, S17              Liberty at SS and FF, LEF, SDC at both corners in both modes and GDS pass; the netlist passes without synthesis hints (record E2); the LEF equals release 2.0's; the masks differ on V1 to V4 and M2 to M5 alone
Bench and unit benches, 2.1           12 runs in 10.4 s and the extra runs (case clamp, ``test=motion`` at ``+hclk_ns=9.7``); 9 unit benches; 99 model tests; the 80 x 45 frame
Coverage and mutants, S17             99.47% of lines, 98.05% of branches; 27 of 30 and 19 of 20 mutants caught (S18's release run, the bench alone: 99.31% and 97.86%)
CI, ``.ci/run`` on 0a60fbf            18 of 18 steps in a fresh clone with the lock beside it and an empty HOME, in 19.6 minutes
====================================  ==========================================================================

Known limits
~~~~~~~~~~~~

- The late frame-end flip-flop's clear through ``hresetn`` cannot be seen at the ports, since ``hresetn`` also clears MOTION_COUNT, which qualifies the set; a mutant there would survive.
- Sign-off's frozen check counts a V1 via's M1 pad as a change of M1, so its frozen layers are V5 to V8 and M6 to M9, and the project's mask check holds M1 (review row M21-L10).
- The change's wires run up to 45 um, from the slave to spare groups as far as the third row of groups; 262 spare gates and 93 spare flip-flops remain for later changes.
- As for release 2.0: the drop on VSS leaves the chip 0.39% of the 3%, hold at FF is +8.4 ps, the SRAM views are typical-only, DRC ran on sign-off's sample of the die's windows, and register copies are off.

Release 2.0
-----------

Release 2.0 is the 1.2 GHz speed grade: release 1.1's function, bit for bit, with ``clk`` at 833 ps at SS, 0.63 V, 100 C (specification, section Release 2.0). It is the layout of commit 53ffcb4 (run G5), signed off by sign-off run S13 and rebuilt by ``make release`` from a clean checkout of commit 34f2a95 as run S15, which passed the release bars. The commits after 34f2a95 change records and documents only.

Changes from release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~

- Clock: ``clk`` at 833 ps in the design description and both modes, with the crossings and reset paths bounded to 833 ps. The port budgets in picoseconds, ``hclk``, ``shift``, the uncertainty and the derates are unchanged.
- Synthesis: the resets' asynchronous assertion (``rst_n``, ``hresetn``) is left out of synthesis's timing. Synthesis counted the clock tree into the bound that the constraints give from the reset ports, found the clock 177 ps out of reach and then aimed every path past 833 ps. Layout and sign-off still time that bound. Synthesized so, release 1.1's RTL meets 833 ps with L at 6 cycles and no register boundary moved (runs G1, G3 and G5).
- Outline: 411 rows, 226.26 x 113.13 um (25,596.8 um2), sized for 54% utilisation of the speed grade's own cells with the spare cells in. Release 1.0's outline is 224.10 x 112.05 um.
- Floorplan: release 1.0's arrangement scaled to the outline. Each macro of the north row moves east by 0.27 to 2.05 um from its packed place, so that the rows at its open sides end just past a power strap (run S13).
- Power grid: M5 to M9 straps of each net at a 4.32 um pitch with M8 and M9 stripes 1.15 um wide, in place of 5.4 um and 1.6 um. The feed points stay at 43.2 um.
- Spare cells: 48 groups over the core, 432 cells, of which 96 are scan flip-flops clocked from the tree and stitched into their clock's chain, for metal-only changes. ``make spare-table`` lists them from the final layout in the integration notes.
- Views: the SDC of each mode is written at SS and at FF, each tied to the register nearest that corner's mean clock arrival, as sign-off ties it.
- Unchanged: the function, every register and result word, ID 0x42525502, the pins' edges, order and layers, and the scan architecture with 16 chains.
- Sources: release 1.1's patched RTL, model, bench, cases and unit benches are the committed sources from commit 21dd97b, where the RTL is frozen. The ECO's patch, stages and make targets left the main line, and release 1.1 is rebuilt from its own commit.
- Sign-off: ``signoff/bru_1200.toml`` (name ``bru_1200``) on the locked limits of ``signoff/bru_1200.limits.toml``, which count the SRAMs at 1.2 GHz and hold the outline's die area as a goal of 25,340 to 25,850 um2.

What was run
~~~~~~~~~~~~

====================================  ==========================================================================
Run                                   Result
====================================  ==========================================================================
Sign-off S13, ``--record``            SIGNOFF PASS bru_1200, 29 checks, both modes at SS, TT and FF: setup +28.8 ps at SS, hold +8.4 ps at FF, IR drop 1.81% on VDD and 2.61% on VSS
``make release``, clean, S15          sign-off run: SIGNOFF PASS bru_1200, 30 checks, S13's figures to the last digit, the die area goal met; release run: SIGNOFF PASS bru_1200, 31 checks, the five faults of the views caught
Own measurements on S15's files       7 of 7 pass: utilisation 54.40%, clocks, stage balance 73.7 ps, SLVT 6.65%, fanout 32, both latencies, no input-to-output path
Scan shift test on S15's netlist      16 chains, from zeros, ones, random and unknown
Checks of the views, S15              Liberty at SS and FF, LEF, netlist, SDC at both corners in both modes and GDS pass
Lanes regression                      48 of 48 runs bit-exact at LANES 4 to 7 (CI)
80 x 45 frame, unit benches           3,600 macroblocks bit-exact; nine unit benches pass (CI)
CI (``.ci/run``), d4fbc2f             11 of 11 steps in a fresh clone with the lock beside it and an empty HOME, in 13.7 minutes
====================================  ==========================================================================

Known limits
~~~~~~~~~~~~

- IR drop: the block's own static drop is 1.81% on VDD and 2.61% on VSS with feed points at 43.2 um, which leaves the chip 0.39% of the 3% on VSS.
- Hold at FF is +8.4 ps, on the scan path from a spare flip-flop into the reference row register.
- The locked bench's ``+test=motion`` fails at ``+hclk_ns=9.7`` with no mutant, since its ``rst_n`` sweep is shorter than the ``hclk`` capture at that period; no configuration runs it there. Release 2.1's bench mends this.
- Mutants 7, 18, 25 and 99 of the default draw survive, each unreachable from the ports (run V1).
- As for release 1.0: typical-only SRAM views and no SRAM layout, DRC on sign-off's sample of 56 of the die's 276 windows, register copies off, and simultaneous switching at gates whose inputs carry one signal, which neither sign-off nor the timing models time.

Release 1.1
-----------

Release 1.1 adds motion statistics for the recorder's firmware: MOTION_LEVEL, a cost level that each START captures with the frame's configuration, and MOTION_COUNT, the number of macroblocks of the last frame that ended without error whose final cost is greater than its level (interface description, section Registers). ID reads 0x42525502. No port is added, and every result word is as in release 1.0. It was made as an ECO on release 1.0's routed database, signed off by sign-off run S7 on commit 16f7837 and released from commit 5250c00 by ``make eco1-release`` from a clean checkout (run S9).

Contents
~~~~~~~~

- RTL: release 1.0's RTL with ``eco/motion_stats.patch`` applied by ``make eco1-source`` to a copy. At release 1.1's commit the committed ``rtl/``, ``model/``, ``tb/`` and ``tests/`` are release 1.0's, so ``make signoff`` there builds release 1.0.
- Layout: release 1.0's database with the patch stage ``13_patch`` (the patched netlist's cones of 79 new registers and of ``ahb_hrdata[17:0]`` copied in, 80 dead gates swept, 3 leaf buffers added) and the repair stage ``14_eco``. Outline, pins and every start cell are where release 1.0 has them; 42,382 placed cells and 54.56% utilisation.
- Scan: 79 new flip-flops, 48 on the ``hclk`` chain (now 223 flops) and 31 on ``clk`` chains 1, 2 and 4 (557, 543 and 554 flops).
- Views, built by ``make eco1-views`` under ``build/eco1/flow/views``: GDS, LEF (equal to release 1.0's), the final netlist with scan, Liberty at SS and FF, SPEF at SS and FF, and the SDC of ``func`` and ``shift``. The SDC files are release 1.0's constraints.

What was run
~~~~~~~~~~~~

====================================  ==========================================================================
Run                                   Result
====================================  ==========================================================================
Sign-off S7, ``--record``             SIGNOFF PASS bru_eco1, 30 checks, frozen against release 1.0's database, the ECO's goals met
``make eco1-release``, clean, S9      sign-off run: SIGNOFF PASS bru_eco1, 31 checks, S7's figures to the last digit; release run: SIGNOFF PASS bru_eco1, 32 checks, six faults of the views caught
``make signoff``, clean, S8           release 1.0: SIGNOFF PASS bru, 30 checks, S3's figures to the last digit
Own measurements on S7's files        7 of 7 pass
Scan shift test on S7's netlist       16 chains, from zeros, ones, random and unknown
Checks of the views, S7               Liberty at SS and FF, LEF, netlist, SDC and GDS pass; the LEF equals release 1.0's
CI, ``.ci/run`` on 5250c00            14 of 14 steps in a fresh clone with an empty HOME, among them the patched copy's model tests, cases, bench, mutants, 80 x 45 frame (3,600 macroblocks counted) and four-state check
====================================  ==========================================================================

Known limits
~~~~~~~~~~~~

- Spare cells: release 1.0 has none, so this ECO adds 560 cells, removes 80 and changes the base layers; it is not a metal-only change.
- Count timing: a result word adds to the count one ``clk`` cycle after it is taken; the count is final before the frame's end event reaches ``hclk``.
- Mutants: 26 of 30 and 19 of 20 in control, on the bar with no margin.
- Release 1.0's limits hold for 1.1 too, except hold, whose least slack at FF is now +6.8 ps, on a new scan link into ``u_cdc.motion_count_q[11]``.

Release 1.0
-----------

Release 1.0 is the first hand-off of Baradero-BRU to chip integration: the design of commit b9156fe, signed off by sign-off run S3, with the views and release checks of commit 6c962d3. ``make release`` from a clean checkout of 6c962d3 rebuilt it as run S6 and passed the release bars.

Contents
~~~~~~~~

- RTL: the block ``bru`` with ``LANES`` at 7, frozen at commit 7e9801c and changed once since, by the two-entry stream input registers that make ``mv_tready`` and ``px_tready`` register outputs.
- Layout: 224.10 x 112.05 um, 41,902 placed cells and nine SRAM macros, 54.30% utilisation, signals on M2 to M7, the power grid to M9.
- Views, built by ``make flow-views``: GDS with the SRAMs as the platform's black boxes, abstract LEF, the final netlist with scan, Liberty at SS and FF, SPEF at SS and FF, and the SDC of ``func`` and ``shift``.
- Documents: the specification, the interface description, the integration notes and the design review.

What was run
~~~~~~~~~~~~

====================================  ==========================================================================
Run                                   Result
====================================  ==========================================================================
Sign-off S3, ``--record``             SIGNOFF PASS, 29 checks, both modes at SS, TT and FF
Release run S4, ``--release``         SIGNOFF PASS, 30 checks, the record within 2% of S3's figures
``make release``, clean checkout, S6  sign-off run: SIGNOFF PASS, 30 checks, S3's figures to the last digit; release run: SIGNOFF PASS, 31 checks, the faults check taking each check of the views to a bad copy
Own measurements on S3's files        7 of 7 pass: utilisation, clocks, stage balance, Vt mix, fanout, latency, input-to-output paths
Scan shift test on S3's netlist       16 chains, from zeros, ones, random and unknown
Lanes regression                      44 of 44 runs bit-exact at LANES 4 to 7
Four-state reset check                no control output unknown after reset
Checks of the views, S6               Liberty at SS and FF, LEF, netlist, SDC and GDS pass; every port group within 0.6 ps of flat timing
====================================  ==========================================================================

Known limits
~~~~~~~~~~~~

- SRAMs: the platform gives them a typical view only and no layout. Timing and power through an SRAM are estimates, and the GDS holds each SRAM as an empty cell of the platform's name at its place.
- IR drop: the block's own static drop is 2.55% on VDD and 1.79% on VSS with feed points at 43.2 um, 1.6 um square, on its M9 stripes. The chip's drop up to these points must stay within the rest of the 3%.
- Hold: the least hold slack is +5.5 ps at FF, from ``px_tdata`` into the pixel input register, with the specification's minimum input delay of 0 ps. Without a driving cell on the inputs it is +2.5 ps.
- DRC: the deck ran on the sign-off command's sample of the die's windows.
- Register copies: the flow's stage that copies the current-row and reference-row registers is off, since the equivalence proof does not close with copies.
- Liberty models: they are timed as sign-off times the block, so a gate whose inputs carry one signal and switch together is not slowed for it. The largest such delay seen is 5.2 ps, on ``mv_tvalid``'s path at SS, which has 69.7 ps of slack.
- Scan: the shift test runs without delays; shift timing is left to sign-off, which passes.

Figures of release 2.1
----------------------

Sign-off run S17 on commit 1059fb2, repeated by S18 from a clean checkout of e1dc130.

.. list-table::
   :header-rows: 1

   * - Target
     - Release 2.1, S17
   * - Power
     - 85.7 mW, 62.1 mW of it in the SRAMs
   * - Compute clock ``clk``
     - setup +29.7 ps at SS, hold +8.4 ps at FF
   * - Placed timing
     - release 2.0's placement (-4.4 ps at SS, run G5)
   * - Fabric clock ``hclk``
     - met in both modes
   * - Scan shift
     - setup +608.8 ps at SS
   * - Uncertainty, derates
     - as specified
   * - Port budgets
     - as specified; worst port path ``res_ready`` +29.7 ps; port skew 11.9 ps
   * - Ports
     - none but ``hresetn``
   * - Pass-through latency
     - 296 of 296 bits in 2 stages
   * - Search latency L
     - 6 cycles
   * - Throughput, 7 lanes
     - 382
   * - Throughput, 4 to 6 lanes
     - 718
   * - Stage balance
     - spread 73.7 ps
   * - Fanout
     - 32
   * - Vt mix
     - 6.65%
   * - Outline
     - release 2.0's (frozen)
   * - Utilisation
     - 54.40%
   * - IR drop
     - VDD 1.81%, VSS 2.61%
   * - Cells
     - 44,497 placed
   * - Clock tree
     - release 2.0's (frozen): ``clk`` insertion 198.6 ps at SS
   * - Spare cells
     - 29 used, 403 left
   * - Routing layers
     - the change on M2 to M5
   * - Bench
     - 12 runs and 2 extra, 16 of 16 items
   * - Coverage
     - 99.47% and 98.05%
   * - Mutants
     - 90% and 95%; seed 3 70%
   * - DRC
     - clean on sign-off's sample windows
   * - LVS
     - clean
   * - Scan
     - release 2.0's 16 chains

Figures of releases 1.0, 1.1 and 2.0
------------------------------------

These columns stood in the README until release 2.2. Release 2.0's come from release run S15 and the project's own scripts on its files, release 1.0's from sign-off run S3 and release 1.1's from S7, at 943 ps. The SRAM views are typical-only, so every figure through an SRAM is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 14 18 24 22 22

   * - Target
     - Specification
     - Release 2.0, S15
     - Release 1.0, S3
     - Release 1.1, S7
   * - Compute clock ``clk``
     - 833 ps at SS, 0.63 V, 100 C (943 ps for 1.0 and 1.1)
     - setup +28.8 ps at SS, hold +8.4 ps at FF
     - setup +31.6 ps at SS, hold +5.5 ps at FF
     - setup +30.9 ps at SS, hold +6.8 ps at FF
   * - Placed timing
     - within 5% of the period at SS before detailed routing
     - -4.4 ps at SS before setup repair, +29.6 ps after the tree and repair, +19.7 ps at global route (G5)
     - -10.7 ps (P1)
     - .
   * - Fabric clock ``hclk``
     - 2.5 ns, asynchronous
     - met in both modes
     - met in both modes
     - met in both modes
   * - Scan shift
     - 10 ns on both clocks
     - setup +608.9 ps at SS
     - setup +674 ps at SS
     - setup +672 ps at SS
   * - Uncertainty, derates
     - 28 ps setup, 8 ps hold; 5% OCV, 10% on SRAMs
     - as specified
     - as specified
     - as specified
   * - Port budgets
     - ``pt_`` 470, ``mv_`` 380, ``px_`` 330, ``res_`` 420 ps; ``ahb_`` 1.0 ns
     - as specified; worst port path ``res_ready`` +28.8 ps; port skew 12.0 ps
     - as specified; port skew 11.2 ps
     - as specified; port skew 11.1 ps
   * - Ports
     - no input reaches an output in ``func``
     - none but the asynchronous assertion of ``hresetn``
     - none but ``hresetn``
     - none but ``hresetn``
   * - Pass-through latency
     - exactly 2 cycles
     - 296 of 296 bits in 2 stages; checked every cycle by the bench
     - 296 of 296 bits in 2 stages
     - 296 of 296 bits in 2 stages
   * - Search latency L
     - at most 10 cycles
     - 6 cycles
     - 6 cycles
     - 6 cycles
   * - Throughput, 7 lanes
     - at most 400 cycles a macroblock
     - 382
     - 382
     - 382
   * - Throughput, 4 to 6 lanes
     - about 730
     - 718 (``make lanes``, 48 of 48 runs bit-exact)
     - 718
     - 718
   * - Stage balance
     - within 166.6 ps at SS (188.6 ps for 1.0 and 1.1)
     - spread 73.7 ps
     - spread 100.9 ps
     - spread 100.9 ps
   * - Fanout
     - at most 32 sinks on a data net
     - 32
     - 32
     - 32
   * - Vt mix
     - SLVT at most 25% of cells
     - 6.65%
     - 5.42%
     - 5.56%
   * - Outline
     - twice as wide as tall, sized for 54% of the release's own cells
     - 226.26 x 113.13 um, 25,596.8 um2 (goal 25,340 to 25,850 um2), 411 rows, 2.000
     - 224.10 x 112.05 um, 25,110 um2, 2.000
     - unchanged (frozen)
   * - Utilisation
     - 54%
     - 54.40%
     - 54.30%
     - 54.56%
   * - Spare cells
     - about 1% of the cells (2.0)
     - 432 in 48 groups, 96 of them scan flip-flops on their clock's chains
     - none
     - none
   * - IR drop
     - at most 3% a rail; SRAMs at 3.40, 5.66 and 2.27 mW for 2.0
     - VDD 1.81%, VSS 2.61% with feed points at 43.2 um
     - VDD 2.55%, VSS 1.79%
     - VDD 2.55%, VSS 1.79%
   * - Cells
     - about 48,000 placed
     - 44,497 placed; 35,239 synthesized (8,373 registers)
     - 41,902
     - 42,382
   * - Routing layers
     - signals M1 to M7, power M8 and M9
     - signals M2 to M7, power to M9
     - signals M2 to M7, power to M9
     - unchanged
   * - Clock tree
     - .
     - ``clk`` insertion 198.6 ps, skew 30.1 ps at SS (20.7 ps among flip-flops), pin slew 32.4 ps at TT
     - ``clk`` insertion 184.5 ps, skew 25.4 ps at SS
     - ``clk`` insertion 184.2 ps, skew 25.4 ps at SS
   * - Power
     - .
     - 85.7 mW at TT on the workload, 62.1 mW of it in the SRAMs
     - 74.9 mW, 55.0 mW in the SRAMs
     - 75.0 mW
   * - Bench
     - bit-exact, both latencies
     - 12 runs and the extra case ``clamp``, 16 of 16 items, also on both netlists
     - 11 runs, 15 of 15 items
     - 12 runs, 16 of 16 items
   * - Coverage
     - 90% of lines and branches
     - 99.46% and 98.05% (99.3% and 97.9% by the locked bench alone)
     - 99.3% and 97.8%
     - 99.3% and 97.9%
   * - Mutants
     - 85% of 30, 70% of 20 in control
     - 90% and 95%
     - 90% and 95%
     - 86.7% and 95%
   * - DRC
     - no rule beyond a stock block's
     - clean on sign-off's 56 of 276 windows
     - clean
     - clean
   * - LVS
     - clean
     - clean
     - clean
     - clean
   * - Scan
     - 16 chains, full scan
     - 15 chains of 548 to 549 ``clk`` flops and one of 227 ``hclk`` flops shift correctly
     - 15 chains of 540 to 541 and one of 175
     - 15 chains of 540 to 557 and one of 223
