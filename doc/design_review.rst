Design review
=============

The plan was reviewed against the requirements before design work, and again when the second round of cases below was raised. Each row gives the failing case, its severity, the fix in the specification or interface description, and the test or run that covers it. The state column names the run that last showed the row's test passing. Sign-off runs S1 to S3 are recorded in the runs folder; the lanes regression and the four-state check were last run on the RTL of S3.

Findings of the first review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 16 12

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - DR-1
     - LAMBDA 0 then 255 across a frame boundary; the last macroblock of frame f takes frame f+1's lambda and channel.
     - serious
     - Each macroblock carries its own channel, LAMBDA, mvp and flags to its word; a START is refused while BUSY is 1.
     - bench test=b2b
     - passes in sign-off runs S1 to S3
   * - DR-2
     - RATIO_X 0x5555 then 0x4000; frame f+1's first vectors rescaled with frame f's ratio (x = 120 gives 40, not 30).
     - serious
     - An ingest takes no beat from its input register while no frame runs, so a frame's first beat waits there for its configuration.
     - bench test=b2b; model test of the example
     - passes in sign-off runs S1 to S3
   * - DR-3
     - A reset of the pass-through drops the decoder's writes while ``rst_n`` is low.
     - serious
     - The pass-through has no reset and no gating.
     - bench, every run: pass-through checked every cycle, through test=reset_c and test=reset_both
     - passes in sign-off runs S1 to S3
   * - DR-4
     - After a framing error, abort or reset the rest of the frame stays queued and the next start consumes it.
     - serious
     - Frame markers on both streams; the ingest states of the interface description drop exactly the ended frame's beats.
     - bench test=framing, test=abort, test=reset_c
     - passes in sign-off runs S1 to S3
   * - DR-5
     - A count crossing bit by bit; a one-cycle pulse missed by ``hclk``; a reset of one side inventing an event.
     - serious
     - Toggles through two-stage synchronisers with edge detectors; counts on ``hclk``; the other domain's reset blocks the edge detectors.
     - bench test=reset_c, test=reset_h, test=reset_both, test=regs; unit bench of the crossings
     - passes in sign-off runs S1 to S3 and the unit bench
   * - DR-6
     - FRAME_COLS 1 or 2: top or top-right is still in flight when the next row starts.
     - serious
     - ``u_prev`` is read after the previous macroblock's final vector is written.
     - bench test=edges; model tests of 1- and 2-column frames
     - passes in sign-off runs S1 to S3
   * - DR-7
     - ``u_cur`` mirrored puts its pins on the die edge.
     - serious
     - ``u_cur`` in R0 against the east edge, pins facing the lanes.
     - floorplan target check (orientation and pin side); layout picture
     - passes in the floorplan target check
   * - DR-8
     - With 4 to 6 lanes, offsets +1 to +3 have no accumulator.
     - serious
     - A second pass with 7 accumulators of its own.
     - lanes regression, LANES 4 to 7, bit-exact
     - passes, 44 of 44 runs
   * - DR-L1
     - mvp rounded before the cost changes costs by up to 127 at LAMBDA 255.
     - lesser
     - mvp is C1's median before rounding.
     - model tests; bench, every run
     - passes in sign-off runs S1 to S3
   * - DR-L2
     - The fixed latency counted to a row's last sums is 6 cycles longer.
     - lesser
     - L is counted to a row's first sums.
     - RTL assertion on L, every bench run
     - passes, L is 6 cycles
   * - DR-L3
     - An ICG in front of reset flip-flops without reset in its enable leaves them unknown through reset.
     - lesser
     - The reset is in the enable.
     - four-state simulation after reset
     - passes
   * - DR-L4
     - A long ``res_ready`` low overflows the result FIFO.
     - lesser
     - A macroblock starts only if the FIFO has room for it and every macroblock in flight.
     - bench test=stalls
     - passes in sign-off runs S1 to S3

Cases of the second review
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 16 12

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - SR-1
     - An abort before the vector stream offers frame A's marker leaves the vector ingest one frame behind the pixel ingest.
     - serious
     - The skipping state: an ingest that had not seen the ended frame's marker drops that whole frame when it comes.
     - bench test=abort
     - passes in sign-off runs S1 to S3
   * - SR-2
     - ``rst_n`` alone clears the frame-done toggle before the ``hclk`` side is reset; its edge detector reports a false done.
     - serious
     - The other domain's reset is seen through an asynchronously asserted synchroniser and blocks the edge detectors before any stage is cleared.
     - unit bench of the crossings at every phase; bench test=reset_c, test=reset_both
     - passes in sign-off runs S1 to S3 and the unit bench
   * - SR-3
     - An abort while waiting for stream data, with no macroblock in flight, leaves no word to carry last of frame.
     - serious
     - A terminating word, sent at once when nothing is in flight.
     - bench test=abort
     - passes in sign-off runs S1 to S3
   * - SR-4
     - ``hresetn`` or ``rst_n`` alone leaves the domains disagreeing about the running frame; a START is accepted while the crossing is in reset.
     - serious
     - ``rst_n`` clears both ends of every crossing, and alone clears BUSY with an error event; CTRL writes wait while COMPUTE_RESET is 1, and ``hresetn`` does not clear its synchroniser. ``hresetn`` clears no crossing: the slave ends the frame it started with an ABORT that follows the frame's START, and BUSY holds until the compute domain is idle.
     - bench test=reset_c, test=reset_h; the fabric-reset bench (``hresetn`` at 168 points from 2.4 ns before to 15 ns after the end of a START's data phase, the next frame bit-exact); the control unit bench's release-order case (``hresetn`` released 30 ``hclk`` cycles before ``rst_n`` at six phases); the crossings unit bench (every crossing in flight at ``hresetn`` arrives)
     - passes in sign-off runs S1 to S3; the three later tests fail on release 2.5's RTL and pass on release 2.6's (S34)
   * - SR-5
     - A START during a running frame is undefined.
     - serious
     - A START is accepted only when BUSY is 0; otherwise it is refused with an error event.
     - bench test=abort, test=regs
     - passes in sign-off runs S1 to S3
   * - SR-6
     - The pass-through holds back data on ``pt_in_ctrl[0]``, a bit the requirements do not define.
     - serious
     - All 296 bits registered every cycle, no gating.
     - bench, every run: random control values on the pass-through
     - passes in sign-off runs S1 to S3
   * - SR-7
     - Frame B is started while an ingest still drops or skips frame A, and B is aborted before or as its marker is taken: the ingest keeps B pending and takes B's beats as frame C's, or hangs.
     - serious
     - Each ingest counts the ended frames whose markers are still ahead (up to 8, the first in its skipping state) and drops each whole; a kill in the cycle a marker is taken drops the rest of that frame.
     - bench test=abort, sweeps of the abort around each ingest's marker
     - passes in sign-off runs S1 to S3

Findings of the layout review
-----------------------------

The routed layout of sign-off run S2 was reviewed against the requirements: constraints, floorplan, grid, clock and route scripts, run records, the layout picture and the RTL of the ingests and the reference row.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 16 12

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - RV-1
     - ``mv_tready`` and ``px_tready`` depend on ``mv_tuser`` and ``px_tuser`` in the same cycle. A source that launches ``mv_tuser`` 380 ps into the period and captures ``mv_tready`` with its own 380 ps budget leaves the block 183 ps, and no document gives the arc.
     - serious
     - A two-entry input register on each stream, so that both ready outputs are register outputs; the interface description gives the register and what changes at the ports.
     - input-to-output timing report in ``func`` at SS (none left but the asynchronous reset assertion); bench bit-exact, ``FIGURE mb_cycles`` at most 400
     - passes in sign-off run S3 and the input-to-output check on S3's files
   * - RV-2
     - IR drop holds only with a feed point on each rail every 21.6 um; at 43.2 um VDD drops 3.5%.
     - serious
     - Each net's columns (M5 0.216 um, M7, M9) and rows (M6, M8) at 5.4 um, stacked on single lines, with four V6 bars a stack; sign-off feeds each rail at 43.2 um.
     - sign-off's static IR drop at both feed pitches
     - passes in sign-off run S3 at 43.2 um; 21.6 um measured in the R4 trials
   * - RV-3
     - The flow ends at the final stage; the last violations were mended by running earlier stages again, and no ECO script exists.
     - serious
     - An ECO stage on the routed database: repair at sign-off's parasitics with the unchanged cells locked, incremental routing of the touched nets, fill, and DEF, netlist and GDS written; sign-off runs on its result.
     - ECO run record; sign-off on the ECO's layout
     - passes: the ECO of S3's layout repaired 17 slew misses of the scan_en tree
   * - RV-4
     - The current-row and reference-row registers reach all seven lanes and are buffered by repair, not duplicated from placed timing as the requirements ask.
     - serious
     - A stage after global placement that copies each such register for each cluster of its sinks, placed at their centroid, before the chains are stitched.
     - run record of the step with and without copies; equivalence proof
     - closed in release 2.4 (record R9): the current-row read register is cleared by reset, and both rows are copied from placed timing, 53 registers under 120 ps at 833 ps with 141 copies, proved by the flow's two equivalence jobs and judged by sign-off's ``equiv`` and ``rtl`` with the copies (S28, S29); the lane-input stage after the tree falls from 697.4 to 672.4 ps. Release 2.3 copied the reference row alone (record R8), since the current row had no reset and its copies powered up apart from their originals (S26)
   * - RV-5
     - The run records give each worst path as one line, and the flow's own WNS (+2.9 ps in R3) differs from sign-off's (+16.9 ps) without a reason.
     - lesser
     - Full path reports of the final layout are committed: each search stage and port group at SS, hold at FF in each mode, ``shift``, and the count of endpoints by slack. The gap is explained in the run record.
     - path reports of the final run
     - path reports of S3 committed; the gap explained in the R6 record
   * - RV-6
     - A mutant of the vector ingest's write register (its load condition stuck at 1) survives in a second draw although a test can reach it.
     - lesser
     - A row-end sweep in test=edges holds a vector write back behind a C0 read at a main row's end, in a frame whose median moves when that vector is misplaced.
     - mutant draw with seed 2
     - caught in the seed 2 draw; mutants pass in sign-off run S3
   * - RV-7
     - The final stage goes on with "not estimated" when the power analysis can't run, so a step that can't run passes.
     - lesser
     - The power analysis and report stop their stage on failure; the stage stamps, the flow target, the scan trace, the chain target check and the lanes regression fail where a step could not run.
     - each fixed step seen to fail on a bad input
     - fixed


Findings of the review of the release 1.1 ECO
---------------------------------------------

The ECO that adds MOTION_LEVEL and MOTION_COUNT was reviewed against the requirements, the ECO's plan, the interface description and the released RTL, in the same three hunts as the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 16 12

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - EC-1
     - Read data is a combinational mux and the ID a constant into it. Copying only the cones of changed registers leaves ID at 0x42525501 and both new offsets reading 0, the new count registers have no reader and are swept, and equivalence fails on ``ahb_hrdata[17:0]``.
     - serious
     - The patch copies the cones of every new register and of ``ahb_hrdata[17:0]``, the read-data bits that change, and joins each at its port buffer; then it sweeps the dead gates.
     - sign-off's equivalence of the ECO's netlist with the patched RTL's netlist, and its RTL check; the bench reads ID and both registers
     - passes in sign-off run S7
   * - EC-2
     - The timing ECO stage reads ``11_final`` with that layout's parasitics and writes ``12_eco``. Run as it stood it would discard the patch and overwrite the released database; run on the patched layout its annotation check stops on the first new net.
     - serious
     - The stage takes its input, output and parasitics from settings, by default release 1.0's. The ECO runs sign-off's extraction of ``13_patch`` and the stage from ``13_patch`` to ``14_eco`` on it.
     - run E1; release 1.0's ``12_eco`` rebuilt with the new scripts, byte-identical in DEF and netlist; ``make signoff`` of release 1.0 with its record check
     - passes in run E1 and sign-off run S8
   * - EC-3
     - A frame ends with 1,234 macroblocks over the level; ``rst_n`` falls 0.3 ns after ``done`` reaches ``hclk`` and clears a count reset by ``rst_n``, so MOTION_COUNT loads 0, or a mix of bits.
     - serious
     - The compute-side count has no reset and clears only when the next configuration is captured, which follows the end event.
     - bench test=motion: ``rst_n`` falling in each of 16 ``clk`` cycles after the last word, MOTION_COUNT equal to the model's count when FRAMES_DONE counts the frame and unchanged when it is lost; the same bench with the count reset by ``rst_n`` fails
     - passes in sign-off run S7
   * - EC-4
     - ``ahb_hwdata[16]`` and ``[17]`` are listed as unread inputs, and MOTION_LEVEL reads them, so the structure check fails on an allowance that matches nothing.
     - serious
     - The ECO's configuration has its own list of unread inputs, without those two bits, and its own reason.
     - sign-off run S7, structure
     - passes in sign-off run S7
   * - EC-5
     - Repair upsizes a start cell one site wider; the repair locks only unchanged cells, so legalisation moves it or its neighbour and the frozen placement check fails.
     - serious
     - With fill kept, every start cell is locked in legalisation, resized ones too; a resized cell keeps its origin and goes back to its old size where the new size overlaps a cell other than fill.
     - sign-off run S7, frozen, and the goal of no start cell moved
     - passes in sign-off run S7
   * - EC-6
     - New ``hclk`` flip-flops stitched into ``clk`` chains: shift does not time hold between the clocks.
     - lesser
     - New ``hclk`` flip-flops go into the ``hclk`` chain (15), new ``clk`` flip-flops into the ``clk`` chain nearest each.
     - scan shift test on the ECO's netlist
     - passes on the netlist of run E1
   * - EC-7
     - The start database is filled, so new cells find no free site.
     - lesser
     - Fill is cleared around each new cell's aimed place, and put back under its own names wherever no new cell went; the fillers that gave way are counted in the run record.
     - run E1; sign-off run S7, placement
     - passes in sign-off run S7
   * - EC-8
     - The ECO's configuration takes release 1.0's design description, so its bench, gate simulation and RTL checks judge 1.0.
     - lesser
     - ``signoff/bru_eco1.toml`` names the patched copy's design description, which ``make eco1-source`` writes.
     - sign-off run S7, bench, gatesim and rtl
     - passes in sign-off run S7

Findings of the review of release 2.0
-------------------------------------

The plan of the 1.2 GHz speed grade was reviewed against the requirements, the specification, the run records E1, R4, R5 and S3, their stage, port, hold and shift path reports, and the RTL of the stream slice, sequencer, package, vector ingest and crossings, in the same three hunts as the plan. The cost, lane, reference, candidate and result units were not read in full. Each row names the run that closed it. Row SG-L4 was raised later, from the drop map of sign-off run S12.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 16 12

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - SG-1
     - At 833 ps every stage slack of release 1.0's S3 falls by 110 ps at SS (align -35.2, tree -77.0, cost -78.4 ps), so no stage can give logic to another. The tree split in two gives stages of about 480 ps beside align's 799 ps, a spread of about 320 ps against 166.6 ps.
     - serious
     - None made. The case rests on release 1.0's netlist, synthesized for 943 ps, with 110 ps taken off each slack. Synthesized for 833 ps, the same RTL places with a worst setup slack of -28.4 ps at SS on ideal clocks and a stage spread of 88.3 ps, and meets after the clock tree and repair, so the pipeline keeps L at 6, four search stages and six cost stages.
     - run G1: the placed stage report at SS and the setup slack after repair; the locked bench's ``FIGURE mb_cycles`` (382); the balance check on the final layout (73.7 ps, run S15)
     - closed, not made; runs G1, G3, G4, G5 (setup +29.6 ps at SS after the tree) and S15
   * - SG-2
     - Stream slices whose data registers load on the registered ready alone. The vector ingest takes a beat every two cycles, so the next cycle's port data overwrites a held beat while its valid stays 1; a registered ``res_ready`` pops a word a cycle late; an entry loaded straight from the pin loses the 20 ps of its enable gate and reads about -15 ps of hold at FF.
     - serious
     - None made. No port path fails at placement in run G1, so the stream slices and the result FIFO stay release 1.1's and the lost beat does not arise.
     - run G1, port paths at placement; the locked bench's stalls and back-to-back runs at 833 ps; setup and hold of the port groups in sign-off (``res_ready`` +28.8 ps at SS in sign-off, hold +8.4 ps at FF, run S15; the project's path reports read ``mv_tvalid`` +31.5 ps and ``px_tvalid`` +49.6 ps)
     - closed, not made; run S15
   * - SG-3
     - Register copies rest on an unproved netlist: in run R5 the flow's equivalence job gave no answer with copies under 150 ps of slack and exit 2 with every register copied, and no simulation of a copied netlist ran.
     - serious
     - Copies stay off (``REGISTER_COPIES`` 0), and the flow relies on none, so the proof that copies would need does not arise.
     - the flow's settings; the flow's equivalence proof of the placed netlist in CI; sign-off's equivalence (runs S11, S12 and S15)
     - closed, copies off
   * - SG-4
     - Spare flip-flops off the chains with tied clocks: the scan shift test fails on flops on no chain, and a later ECO needs a new leaf buffer, since every leaf drives 32 sinks (run E1), which a metal-only change cannot add.
     - serious
     - The flow's spare-cell stage places spare flip-flops clocked from the tree as ordinary sinks, D tied, stitched into their clock's chain, and the chain record counts them (specification, section Release 2.0).
     - the scan shift test on the final netlist, 16 chains with the 96 spare flip-flops in; sign-off's structure and equivalence with the spares in (runs R7, S11, S12 and S15)
     - closed
   * - SG-5
     - Release 1.1 is at 54.56% of the 24,389 um2 core, 107 um2 under the top of the 53 to 55% band, and the spare cells add about 0.27 point before the repair at 833 ps, so a fixed outline leaves the band.
     - serious
     - The flow's outline is sized for 54% utilisation of the speed grade's own cells, twice as wide as tall, with pins on release 1.0's edges, in its order and on its layers; its die area joins the limits as a goal once set.
     - the utilisation check on the final layout: 54.40% of a 411-row core, die 226.26 x 113.13 um inside the limits' goal of 25,340 to 25,850 um2, pins on release 1.0's edges, order and layers (run S15)
     - closed; the die area is in the limits as a goal
   * - SG-L1
     - The vector rescale multiplier takes a vector every cycle, so a two-cycle path on it is false.
     - lesser
     - A register stage inside the multiplier is made only if a routed layout shows the path from ``u_cdc.frame_ratio_*`` failing.
     - setup at SS on the routed layout: no path fails. In run S12 the worst was ``u_cdc.frame_ratio_y_q`` into ``u_mvin.r2_low_q`` with +28.0 ps; in run S15 it is ``res_ready`` into the result FIFO with +28.8 ps. Release 1.1's rescale already registers its partial products (``r2_high_q``, ``r2_low_q``) inside the multiplier, and no multicycle path is set
     - closed, not made
   * - SG-L2
     - With the SRAMs at 1.2 GHz the clock ratio alone takes the static drop on VDD from 2.55% to about 2.89% (estimate) with feed points at 43.2 um.
     - lesser
     - The feed points stay at 43.2 um. A grid change is tried on the first placement of the speed grade.
     - sign-off's static IR drop with 3.40, 5.66 and 2.27 mW a macro: 2.05% on VDD and 2.92% on VSS with straps at a 4.32 um pitch and 1.15 um M8 and M9 stripes (runs R7, S11 and S12), then 1.81% and 2.61% with the macros moved for the rails (run S13)
     - closed; 0.39% left to the chip on VSS
   * - SG-L3
     - Release 1.1's mutants met the 85% bar with no margin, and the locked bench cannot change.
     - lesser
     - A surviving mutant gets a test through a new case folder or draw run by the bench's plusargs, or in a unit bench; a missed bar is listed with its survivors.
     - mutants of the speed grade's sign-off run: 27 of 30 and 19 of 20 (runs S11 and S12); survivors 7, 18, 25 and 99, unreachable, and a new case (``clamp``) and unit-bench tests for the branches that no test reached
     - closed
   * - SG-L4
     - The drop of S12 peaks on VSS at 2.92% on the top rows west of ``u_bg0``, and on VDD east of ``u_vec2``. The rows there end on the centre line of a strap of the peaking net, so the rail takes no via on it and reaches the next strap 4.1 um back: a quarter of the peak's 20.5 mV lies in that stub of M2 rail. Rows at other open sides of the macros end up to 3.9 um short of a strap of one net.
     - lesser
     - The floorplan moves each macro east by up to 30 sites, so that the rows at its open sides end just past a strap; the longest stub of either rail at an open side is then about 2.4 um. Feed points, straps and widths are unchanged.
     - sign-off's static IR drop on the moved layout: 1.81% on VDD and 2.61% on VSS, both lower than S12's, with every check passing (run S13; record of G5 and S13)
     - closed

Findings of the review of release 2.1
-------------------------------------

The plan of the motion interrupt as a metal-only ECO was reviewed against the requirements, the plan's release 2.1 section, the interface's registers, resets and test mode, the integration notes' spare cells and the spare-cell table, the RTL of the register slave, crossings and resets, the constraints, the speed grade's sign-off configuration, the E1 record and the sign-off tool's notes on frozen, equivalence and ECOs, in the same three hunts. Rows M21-L10 and M21-L11 were raised later, by sign-off runs on the routed patch (record E2).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 16 12

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - M21-1
     - With two spare flip-flops, MOTION could only use the count as taken at the frame's end by reading ``u_cdc.motion_count_q`` (``clk``) through a 12-input OR into a flip-flop on ``hclk``: an unlisted crossing bounded to 833 ps through five to seven spare gates, which sign-off's crossings check fails.
     - serious
     - MOTION is set one ``hclk`` cycle after DONE from the slave's own MOTION_COUNT, qualified by the frame-end event delayed in a third ``hclk`` spare flip-flop. Every new path starts and ends on ``hclk``, and the crossing entries are release 2.0's.
     - bench ``test=motion``: IRQ_STATUS read in every ``hclk`` cycle across a frame's end, MOTION one cycle after DONE for counts of 0 and above, and ``rst_n`` falling early and late in each ``clk`` cycle from the last word to past the capture, also at ``+hclk_ns=9.7``; sign-off's crossings check on the ECO's layout (run S17, record E2)
     - closed
   * - M21-L1
     - Spare gates: the plan counted 336 gates; the 48 TIELOx1 drive ties only.
     - lesser
     - 288 logic gates, six a group; the change takes 26 of them, in 11 groups, and 3 of the 4 ``hclk`` flip-flops.
     - the patch's record (record E2)
     - closed
   * - M21-L2
     - New loads on ``ahb_hwdata[2]`` straight from the port, or a new output driver for ``ahb_irq``, fail the port-buffer check, as release 1.1's ECO did on two ``ahb_hwdata`` bits.
     - lesser
     - The patch reads ``ahb_hwdata[2]`` on its input buffer's net and drives the existing output buffers of ``ahb_irq``, ``ahb_hrdata[0]`` and ``ahb_hrdata[2]``.
     - sign-off's electrical check on the ECO's layout (record E2)
     - closed
   * - M21-L3
     - ``ahb_hwdata[2]``, ``ahb_hrdata[0]`` and ``ahb_hrdata[2]`` gain port paths at 1.0 ns besides ``ahb_irq``.
     - lesser
     - All four are timed with the ``ahb_`` budgets.
     - path reports of the new port paths in ``runs/paths/eco21`` (record E2)
     - closed
   * - M21-L4
     - A MOTION term gated by the synchronised reset would fall at ``hresetn``'s assertion while DONE's and ERROR's fall at the first ``hclk`` edge, and would add an input-to-output path from ``hresetn``.
     - lesser
     - MOTION's flip-flops clear through D like the rest of the slave, so every term of ``ahb_irq`` falls at the first ``hclk`` edge; the interface says so.
     - bench, every run: ``ahb_irq`` changes only on an ``hclk`` edge and falls at the first edge of ``hresetn``; ``test=motion``: ``hresetn`` with ``ahb_irq`` raised by MOTION, DONE and ERROR alone; the own input-to-output check (record E2)
     - closed
   * - M21-L5
     - Release 2.0's bench reads ID 0x42525502, so 2.1's bench on the main line would fail release 2.0.
     - lesser
     - Release 2.1's change is a patch applied to a copy (``eco/motion_irq.patch``); the main line keeps 2.0's sources.
     - ``make bench`` and ``make eco21-bench`` in CI
     - closed
   * - M21-L6
     - A renamed spare counts as a cell removed and one added, against goals of 0.
     - lesser
     - Used spares keep their instance names.
     - sign-off's frozen check: 0 cells added, removed, moved and resized (record E2)
     - closed
   * - M21-L7
     - Release 2.0 has data nets at exactly 32 sinks; a tapped net could pass the fanout limit.
     - lesser
     - The patch stage stops on any changed net over 32 sinks; a spare BUFx2 would split it. No tapped net needed one.
     - sign-off's electrical check (record E2)
     - closed
   * - M21-L8
     - ``spare_r0_c3_flop0`` drives ``scan_out[15]``; a new function there changes the chain's end.
     - lesser
     - It stays spare; the change takes the flip-flops at places 226, 192 and 191 of chain 15.
     - the scan shift test on the ECO's netlist, chain lengths unchanged (record E2)
     - closed
   * - M21-L9
     - The router frees nets for pin access, and M5 to M7 carry straps, so the change could reroute other nets or break strap spacing.
     - lesser
     - Every net but the changed ones is held as a special net while the router runs, and nets freed for access are counted and listed; new wires keep to M2 to M5 and route around the straps.
     - the routing stage's record and sign-off's routing and frozen checks (record E2)
     - closed
   * - M21-L10
     - Sign-off's frozen layer M1 counts the M1 pad of each new V1 via as a change of M1, and every new connection to a cell pin needs a V1 via, so M1 cannot stay in the frozen layers of a metal-only change.
     - lesser
     - The configuration freezes V5 to V8 and M6 to M9. ``checks/masks.py`` compares each mask of the ECO's GDS with release 2.0's, merged flat, and allows only V1 to V4 and M2 to M5 to differ; the new pads lie inside the cells' pins, so M1 is unchanged.
     - ``make eco21-mask-check``, seen to fail on an M1 shape added; the release run's fault ``masks_m1_shape_added`` (record E2)
     - closed
   * - M21-L11
     - Three far spare loads on the read phase's AND3x1, which already drives the whole read mux, took its slew to 348 ps at SS against the limit of 320 ps.
     - lesser
     - A spare BUFx2 beside the read mux drives the far taps.
     - sign-off's electrical check on the routed patch (record E2)
     - closed

Findings of the review of release 2.2
-------------------------------------

The plan of the power recovery was reviewed against the requirements, the whole plan with its release 2.2 section, the kit's Liberty, LEF and simulation models of the three SRAM macros, the standard-cell Liberty and the sign-off command's notes on power, timing and closing, in the same three hunts. Rows R22-1 and R22-L1 come from a second review, of the code: the SRAM wrappers and their gate, the flow's placement and tree scripts for the gates, and the cost unit's stage gates, which the plan left to the power report. Row R22-L2 comes from the gates' places in the final DEF of run G8.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 16 12

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - LP-1
     - The plan's first section puts flip-flops, the tree and most logic on LVT, while its release 2.2 section had synthesis map to RVT. In the SS Liberty RVT is 1.23 to 1.32 times slower (DFFHQNx1 clock to output 71.4 against 94.5 ps), so stages near the 805 ps left after uncertainty miss by 150 ps or more, and SLVT at 25% of cells cannot win it back.
     - serious
     - The first section's rule stands: LVT for flip-flops, the tree and most logic, SLVT by repair, RVT free. Release 2.2 makes no Vt change, since standard-cell leakage is 0.060 mW (record P2).
     - the Vt mix of the final netlist: LVT 39.87%, RVT 53.63%, SLVT 6.50% of 44,855 cells (S25), against 39.91%, 53.44% and 6.65% of 44,497 (S15); setup +39.7 ps at SS (S25)
     - closed
   * - LP-L1
     - The plan gave 1.2 mW of standard-cell leakage, which is the nine macros' 128.9 uW each.
     - lesser
     - The figure is read from sign-off's power report.
     - record P2: 1.220 mW of leakage in S15, 1.160 mW of it the macros', 0.060 mW the standard cells'
     - closed
   * - LP-L2
     - The macro clock pin loads 25 fF; an ICGx1 gives about 195 ps of slew at TT.
     - lesser
     - The gate is named in its wrapper. ICGx4 gives about 72 ps and ICGx5 60 ps at SS into 23 fF, over the tree's 50 ps, so the wrappers take ICGx8DC, 37 ps at SS into 23 fF.
     - the clock check's SRAM clock-pin slew in both modes at SS, TT and FF against 50 ps: the gated pins 32.4 to 33.2 ps at SS (S25's files)
     - closed
   * - LP-L3
     - With an ICGx4 at SS the gate adds about 60 ps to the clock path and needs 47 ps of enable setup, so its enable has about 55 ps less than ``ce_in``, and less still if taken after ``ce_in``'s hold buffers.
     - lesser
     - The gate's enable is the wrapper's ``ram_enable``, the net that reaches ``ce_in`` ahead of the hold buffers, which repair places at the macro's pins; no request moves a cycle earlier.
     - the gates' enable paths in the path reports of S25: setup at least +221.0 ps at SS (``u_bg3``), hold at least +100.3 ps at FF (``u_bg0``)
     - closed
   * - LP-L4
     - ``u_cur`` is enabled in 368 of 382 cycles; its gate would save 0.1 mW and take about 55 ps from the tightest SRAM port's enable.
     - lesser
     - ``u_cur`` keeps its ungated clock.
     - the wrappers' unit bench: ``u_cur``'s macro sees an edge in every cycle
     - closed
   * - LP-L5
     - At 833 ps the floor that 16 channels at 15 frames/s set is 1,389 cycles a macroblock; the specification quoted only 1,227, the figure at 943 ps.
     - lesser
     - The specification gives the floor at both clocks (section Latency and throughput).
     - .
     - closed
   * - R22-1
     - Scan insertion puts the test enable of every clock gate that synthesis tied low on ``scan_en``. The SRAM gates tie it low on purpose, so in the first layout (run G6) the eight macros took an edge in every shift cycle, against the plan and the RTL; sign-off's equivalence and gate simulation hold ``scan_en`` at 0 and did not see it, and the clock check failed in ``shift`` (8,239 of 8,247 clock pins reached).
     - serious
     - The scan stage leaves the SRAM gates' test enable on its tie cell and stops on a gate whose test enable is anywhere else. The clock check accepts, in a mode, only those SRAM clock pins whose gate case analysis holds off.
     - the scan stage's log (8 gates tied low); the clock check and the flow's design check in ``shift``, which name the eight held-off pins (S25's files, CI); the wrappers' unit bench fails on a copy with the test enable on ``scan_en``
     - closed
   * - R22-L1
     - A gated macro takes its clock an ICGx8DC later than the flip-flops of its leaf, so the gated macros arrive 19 to 39 ps after the flip-flops' mean at SS in run G6, against 14 to 22 ps in release 2.1, looser than the plan's "balanced as before".
     - lesser
     - None made. The later macro clock adds hold margin at the macro inputs and takes setup from the read data, whose register sits behind a clock gate of its own; every check of sign-off's timing passes.
     - the clock check on S25's files: the gated macros up to 42.1 ps after the flip-flops' mean at SS (232.3 against 190.2 ps), ``u_cur`` 9.9 ps after; sign-off's slack passes at SS and FF (S25)
     - open, within the limits
   * - R22-L2
     - A gate placed beside its pin after global placement can find its sites taken: in run G8 ``u_bg2``'s gate overlapped ``u_bg3``'s in their shared channel and was legalised 26.2 um away, past ``u_bg3``, and its pin's slew rose to 48.6 ps at SS.
     - lesser
     - The gates are set on legal sites at the ends of their pin-channel rows before global placement, one row apart in a shared channel, and held firm.
     - the gates' places in the final DEF, 2.6 to 2.9 um from their pins, and the clock check's SRAM clock-pin slew, at most 33.2 ps at SS (run S25)
     - closed

Findings of the review of release 2.3
-------------------------------------

The plan of the register copies was reviewed against the requirements, the whole plan with its release 2.3 section, the copy stage, the flow's Makefiles, scan and tree stages, records R5 and G6 to G9, the path reports of S25, the reference, lane and SRAM wrapper RTL, the sign-off configuration and notes, and the kit's Liberty, in the same three hunts. The copies change no RTL, so the function rows above stand.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 16 12

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - RC-1
     - CI's equivalence proof and the netlist view's check take the netlist after the copy stage. Record R5 had no answer on every copied netlist, and only a proof that passes counts, so copies on would fail CI, ``make signoff`` and the release's netlist fault.
     - serious
     - The copy stage writes each copy with its original. The flow's proof folds each copy into its original and proves that netlist against the RTL, then proves the netlist with its copies against the folded one, with each copy and original mapped onto the original's stored value. The second proof holds for copies that power up like their originals.
     - record R8: both proofs of ``6_place.v`` with 102 copies (G11) in 46 s and with 49 (G13); a copy that takes another register's data does not pass (no answer); the netlist view in the release run S27
     - closed (R8)
   * - RC-2
     - Taking ``SDF*`` off the dont-use list lets repair size flip-flops across Vt and resize the spare flip-flops.
     - serious
     - The dont-use list stays. The copy stage sizes each copied register and copy among SDFHx1 to SDFHx4 of the LVT library by its slack on its cluster's load.
     - record R8: 69 of the 75 drivers of G13 on SDFHx4, 6 on SDFHx1; the spare table unchanged in kind
     - closed (R8)
   * - RC-L1
     - Every register copied takes the final utilisation over 55.0% and the placed figure out of the flow's band.
     - lesser
     - The limit comes from the placed slack histogram at 833 ps: 120 ps. Release 2.3 copies 26 reference-row registers.
     - record R8: every register copied 55.54% (fails), both rows under 120 ps 54.50%, the reference row 54.55%
     - closed (R8)

Findings of the review of release 2.4
-------------------------------------

The plan of the current-row reset and the copies of both rows was reviewed against the requirements, the whole plan with its release 2.3 and 2.4 sections, record R8, the SRAM wrapper, reference, lane, sequencer and reset RTL, and the sign-off command's notes on its function and logic checks, in the same three hunts.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 16 12

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - RR-1
     - A unit bench that runs on release 2.3's wrapper does not elaborate, since that wrapper has no reset pin, and with a read in flight at the reset the clock gate opens anyway, so a wrapper without the reset term in the gate's enable still clears and passes.
     - serious
     - The SRAM wrappers' unit bench reads a non-zero row into ``u_cur``'s read register, asserts ``rst_n`` in a cycle with no read in flight, and checks 0 from the first reset edge until the next read. It must fail on bad copies of the release 2.4 wrapper.
     - ``make unit`` (13 checks of the clear) and ``make unit-faults``: the bench fails on a copy without the clear in D, one without the reset term in the gate's enable and one with bit 5 of the reset value set, and passes on the wrapper; both in CI
     - closed (R9)
   * - RR-2
     - A mutant of the clear (a lost reset, a reset-value bit, the gate enable's reset term) changes only what the register holds between a reset and the next read, which no output of ``bru`` shows; the unit bench does not count for the mutant check, and the prover may not settle such a mutant within its minute.
     - serious
     - Such a mutant is proved or stays a survivor, named in the record with its verdict and the unit-bench case that catches it; the bars hold with it counted.
     - mutant draws at the default seed and seeds 2 and 3 (record V3): no mutant drawn, set-aside ones included, lies in the clear; each of the three kinds has a bad copy that ``make unit-faults`` shows the unit bench failing
     - closed (V3)


Findings of the review of release 2.5
-------------------------------------

The plan of the clock tree's top was reviewed against the requirements, the whole plan with its release 2.5 section, record R9, the tree stage and flow settings, S29's path reports, record P2's flip-flop and gate counts, the RTL's clock-gate instances, the sign-off command's notes on own trunks and port budgets, and the layout tool's notes on its tree builder, in the same three hunts. Rows RT-1 and RT-2 rest on those notes and S29's path reports, rows RT-3 to RT-5 on estimates from S29's figures. The tree changes no RTL, so the function rows above stand. Layouts G18 to G22 are the tree's trials (record R10), G21 the release layout, built again from a clean checkout by run S31.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 16 12

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - RT-1
     - ``func`` at SS: ``u_pxin.u_bank_icg`` and its 256 registers, already the latest sinks. Under a trunk the tree builder builds each net that it is given alone and balances none against another, and a gated net that it is not given gets no tree. The plan gave no step for balancing the 83 gates.
     - serious
     - Every sink is assigned to a tap, and a balance step pads early branches with BUFx2 cells at a lane buffer, a tap, a gate tap or a gate, takes back pads that overshoot and keeps the round of least skew. The trunk, pads and subtrees' buffers carry ``dont_touch``. This differs from the plan in three points. No gate is copied, since the flow's proof proves no copy of a gate. Instead each gate moves to the middle of its registers and takes ICGx5, so that a gate of at most 32 registers drives them without a tree. The SRAM gates hang on two taps of their own.
     - ``make tree-report`` (skew at most 30 ps among the ``clk`` flip-flops at SS) and ``make tree-report-faults`` (a moved tap and the layout before the tree must fail), a CI step; the tree stage fails above 30 ps before routing; release run S31: 26.0 ps among 8,379 flip-flops at SS, against 37.1 ps in release 2.4
     - closed (S31, R10)
   * - RT-2
     - A tap for all lanes carries about 3,000 sinks and needs one buffer level more than the result port's tap with 820, 30 to 38 ps at SS, so the taps differ by more than the skew limit before any gate counts.
     - serious
     - Each lane has a branch of its own, and the balance step of RT-1 delays early taps to the latest. The flow's balance report and the tree report give each tap's and each lane's arrival at SS.
     - ``make tree-report``, arrivals by tap and lane; release run S31: 37 trunk and tap cells, 84 pads; the branches' middles within 27.0 ps of late arrival before routing
     - closed (S31, R10)
   * - RT-3
     - Lane 6's pair ``diff_q[5][1]`` to ``low_sum_q[9]``, 7 um apart, shares its clock path to the leaf in one layout and parts at a shared lanes' tap in the next, about 10 ps of CRPR at SS. The planned measure, tap sites and pairs parting at the root, is equal by construction and cannot show it.
     - serious
     - Each lane's registers go to the lane's own branch by name, and each lane's free-running and gate taps hang on a buffer of the lane's own (commit 65b1b63), so that the accumulate pairs part within the lane's branch too.
     - ``make clock-parting``, which fails where a lane's pair parts above its lane's branch at SS or FF; record R10. On the layouts without lane buffers 13,552 accumulate pairs parted at the lanes' trunk buffer; on G21 and G22 (copies on and off) all 20,272 pairs part within their lane's branch, and the 37 planned cells stand on the same sites
     - closed (S31, R10)
   * - RT-4
     - FF, ``func`` and ``shift``: S29's worst hold, +8.1 ps, is a scan hop (``u_cand.left_x_q[6]`` to ``u_prev.rd_data_q[0]/SI``). Hops between regions part at the root and keep little CRPR, and with repair aiming at 10 ps and the ECO stage at 6 ps, sign-off lands between +6 and +10 ps.
     - serious
     - The ECO stage's hold margin is 9 ps, and the hold buffers of each stage are counted against release 2.4's.
     - the hold buffers of each stage against release 2.4's (record R10): 4,010, 5,253 and 5,266 after the tree, global route and the ECO, against 4,423, 5,590 and 5,590; release run S31: hold +9.1 ps at FF in both modes
     - closed (S31, R10)
   * - RT-5
     - S29's final 54.77% leaves 0.23 point, 57 um2, under the 55.0% check, and about 150 tree cells of x12 and x16 take 39 to 48 um2 before balance and hold buffers.
     - serious
     - Every cell that the tree adds is counted at its size from the tree report, against the utilisation check.
     - the tree report's count of added cells and the utilisation of the release run S31: the tree adds 23.7 um2 over release 2.4's and hold repair saves 32.8 um2 (record R10); 54.77%, as in release 2.4
     - closed (S31, R10)

Findings of the review of release 2.6
-------------------------------------

The repair of the fabric reset was reviewed against the requirements, the interface description's Registers, Control, Frame end and Resets, the specification's Clocks and resets and Release 2.6, the RTL of the register slave, crossings and reset synchronisers with the change's difference, the sequencer's frame control and the sign-off configuration's crossing list, in the same three hunts. Row RF-1 rests on a simulation of a copy of the register slave whose START flip-flop saw the reset 0.3 ns late. The review worked through, and found holding, normal operation, the reset abort's sequence and its order behind the START, an ABORT or a frame end in flight at ``hresetn``, repeated ``hresetn`` pulses, ``rst_n`` while the abort is due, both resets released in either order, BUSY after a reset of minimum length at any clock ratio, the four-state check and scan.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 16 12

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - RF-1
     - A START's data phase ends at edge Hb and ``hresetn`` falls 150 ps before it. The data phase's hold read the asynchronously asserted ``hrst_hclk_n``, whose paths to the flip-flops that take a START are bounded only to 833 ps each. Where the path to ``cmd_start_q`` is 300 ps longer than those to ``frame_outstanding_q`` and the configuration, the START crosses with the old configuration (0 columns and rows after ``rst_n``) and no reset abort, and its frame runs to its end. In release 2.5 ``hresetn`` cleared all of these flip-flops, so they agreed after the next edge.
     - serious
     - The data phase sees the assertion only through ``slave_running_q``, the synchronised reset one edge late, so every flip-flop that takes a START decides alike on that edge. A data phase that meets the assertion ends on the next edge, and its START is ended by the reset abort. The release still holds the data phase until the synchronised reset rises.
     - the fabric-reset bench from 2.4 ns before to 15 ns after the end of the START's data phase: on the RTL of commit 1a67cd1 the 24 offsets within the data phase drop the START; release run S34
     - closed (S34, R11)
   * - RF-2
     - The crossing list's reason for the resets says that a flop that samples an assertion mid-cycle is reset on the next edge, which the slave's flip-flops that ``hresetn`` no longer clears contradict.
     - lesser
     - The reason names those flip-flops and ``slave_running_q``, through which alone they see the assertion, and the reset abort's set term.
     - sign-off's crossings check, release run S34
     - closed (S34)
