Design review
=============

The plan was reviewed against the requirements before design work, and again when the second round of cases below was raised. Each row gives the failing case, its severity, the fix in the specification or interface description, and the test or run that covers it. The state column names the run that last showed the row's test passing. Sign-off runs S1 and S2 are recorded in the runs folder; the lanes regression, the four-state check and the floorplan target check were last run on the RTL of S2.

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
     - passes in sign-off runs S1 and S2
   * - DR-2
     - RATIO_X 0x5555 then 0x4000; frame f+1's first vectors rescaled with frame f's ratio (x = 120 gives 40, not 30).
     - serious
     - An ingest takes no beat while no frame runs, so a frame's first beat waits for its configuration.
     - bench test=b2b; model test of the example
     - passes in sign-off runs S1 and S2
   * - DR-3
     - A reset of the pass-through drops the decoder's writes while ``rst_n`` is low.
     - serious
     - The pass-through has no reset and no gating.
     - bench, every run: pass-through checked every cycle, through test=reset_c and test=reset_both
     - passes in sign-off runs S1 and S2
   * - DR-4
     - After a framing error, abort or reset the rest of the frame stays queued and the next start consumes it.
     - serious
     - Frame markers on both streams; the ingest states of the interface description drop exactly the ended frame's beats.
     - bench test=framing, test=abort, test=reset_c
     - passes in sign-off runs S1 and S2
   * - DR-5
     - A count crossing bit by bit; a one-cycle pulse missed by ``hclk``; a reset of one side inventing an event.
     - serious
     - Toggles through two-stage synchronisers with edge detectors; counts on ``hclk``; the other domain's reset blocks the edge detectors.
     - bench test=reset_c, test=reset_h, test=reset_both, test=regs; unit bench of the crossings
     - passes in sign-off runs S1 and S2 and the unit bench
   * - DR-6
     - FRAME_COLS 1 or 2: top or top-right is still in flight when the next row starts.
     - serious
     - ``u_prev`` is read after the previous macroblock's final vector is written.
     - bench test=edges; model tests of 1- and 2-column frames
     - passes in sign-off runs S1 and S2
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
     - passes in sign-off runs S1 and S2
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
     - passes in sign-off runs S1 and S2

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
     - passes in sign-off runs S1 and S2
   * - SR-2
     - ``rst_n`` alone clears the frame-done toggle before the ``hclk`` side is reset; its edge detector reports a false done.
     - serious
     - The other domain's reset is seen through an asynchronously asserted synchroniser and blocks the edge detectors before any stage is cleared.
     - unit bench of the crossings at every phase; bench test=reset_c, test=reset_both
     - passes in sign-off runs S1 and S2 and the unit bench
   * - SR-3
     - An abort while waiting for stream data, with no macroblock in flight, leaves no word to carry last of frame.
     - serious
     - A terminating word, sent at once when nothing is in flight.
     - bench test=abort
     - passes in sign-off runs S1 and S2
   * - SR-4
     - ``hresetn`` or ``rst_n`` alone leaves the domains disagreeing about the running frame; a START is accepted while the crossing is in reset.
     - serious
     - ``hresetn`` alone ends the frame as ABORT and BUSY holds until the compute domain is idle; ``rst_n`` alone clears BUSY with an error event; CTRL writes wait during COMPUTE_RESET.
     - bench test=reset_c, test=reset_h
     - passes in sign-off runs S1 and S2
   * - SR-5
     - A START during a running frame is undefined.
     - serious
     - A START is accepted only when BUSY is 0; otherwise it is refused with an error event.
     - bench test=abort, test=regs
     - passes in sign-off runs S1 and S2
   * - SR-6
     - The pass-through holds back data on ``pt_in_ctrl[0]``, a bit the requirements do not define.
     - serious
     - All 296 bits registered every cycle, no gating.
     - bench, every run: random control values on the pass-through
     - passes in sign-off runs S1 and S2
   * - SR-7
     - Frame B is started while an ingest still drops or skips frame A, and B is aborted before or as its marker is taken: the ingest keeps B pending and takes B's beats as frame C's, or hangs.
     - serious
     - Each ingest counts the ended frames whose markers are still ahead (up to 7) and drops each whole; a kill in the cycle a marker is taken drops the rest of that frame.
     - bench test=abort, sweeps of the abort around each ingest's marker
     - passes in sign-off runs S1 and S2
