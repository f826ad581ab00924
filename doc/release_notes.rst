Release notes
=============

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
