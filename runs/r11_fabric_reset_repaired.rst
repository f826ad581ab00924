R11: the fabric reset repaired
==============================

Release 2.6 mends two faults of ``hresetn`` in the register slave and the crossings, and lays the design out again. Every layout below was built by the flow at 8 threads. Timing is the flow's at SS with OCV and uncertainty on the open extractor's parasitics of ``12_eco``, unless a line names sign-off's extraction.

Faults
------

- START lost: release 2.5 cleared both ends of the START and ABORT toggle crossings, the ``hclk`` copy of the frame's configuration and the slave's record of the frame with either reset. A START whose data phase completed at ``hclk`` edge E0, followed by ``hresetn`` up to about 4.7 ns later, never reached the compute domain. BUSY read 0 after the release, no terminating word came, and the next START computed on the lost frame's beats with the next frame's channel and settings.
- COMPUTE_RESET lost: the synchroniser that shows ``rst_n`` on ``hclk`` was cleared by ``hresetn``. Released ahead of ``rst_n``, the slave read COMPUTE_RESET 0 for two edges and took a CTRL write of START without a wait state into the compute reset, which then counted the frame as lost.

Both come from the rule that either reset clears both ends of every crossing, which the design review's row SR-4 had recorded as passing.

Fix
---

Commit d2fcda3. ``rst_n`` alone clears the crossings: the command toggles and their acknowledges, the frame-end toggles, the held configuration and the activity level. ``hresetn`` reaches no ``clk`` register, so ``bru_rst`` loses the synchroniser of ``hresetn`` into ``clk`` and ``bru_cdc`` its abort on ``hresetn``'s fall. The slave hands the frame that it started to ``reset_abort_q`` one edge after the reset is seen, and sends that as an ABORT once no command is crossing, so the ABORT follows a START still in flight; a CTRL write waits while it is due. ``u_compute_reset_sync`` has no clear. The frame leaves the slave's count through ``reset_abort_q`` rather than by ``hresetn`` itself, since two flip-flops that sample the asynchronous assertion on either side of an edge could otherwise drop the frame from the count and miss the abort.

Review
------

The design review of the change (review row RF-1) found that the data phase's hold still read the asynchronously asserted ``hrst_hclk_n``, whose paths to ``cmd_start_q``, ``frame_outstanding_q`` and the held configuration are bounded only to 833 ps each. With ``hresetn`` no longer clearing those flip-flops, a START whose data phase met ``hresetn``'s fall could cross with the old configuration and no reset abort, where the paths differ by more than the fall's distance from the edge. A copy of the slave whose START flip-flop saw the reset 0.3 ns late, with ``hresetn`` falling 150 ps before the edge, sent a START of 0 columns and rows whose frame ran to its end. Zero-delay simulation of the RTL cannot show this. Commit 290c614 adds ``slave_running_q``, the synchronised reset one edge late, through which alone the data phase sees the assertion: every flip-flop that takes a START then decides alike, and a data phase that meets the assertion ends on the next edge and its START is ended by the reset abort. The fabric-reset bench now starts 2.4 ns before the end of the data phase, where 1a67cd1's RTL drops the START at all 24 offsets.

Tests
-----

=================================================  ===================================  ==================
Test                                               Release 2.5's RTL (271a68e)          Release 2.6's RTL
=================================================  ===================================  ==================
Fabric-reset bench, 168 offsets, -2.4 to 15 ns     68 offsets fail (-2.4 to 4.7 ns)     168 pass
Control unit bench, release order, six phases      36 of 1,157 checks fail              pass
Crossings unit bench, crossings in flight          29 fail "a crossing in flight at      pass
at ``hresetn``                                     hresetn arrives" (bench wired to
                                                   the old ports)
Locked bench, 16 items                             pass                                 pass, 382 cycles
=================================================  ===================================  ==================

On release 2.5's RTL the fabric-reset bench reads, at 0.1 ns: ``first STATUS after the release 00000000, expected 00000001``, ``BUSY reads 0 ... with frame A's terminating word not taken``, frame B's words with A's vectors, and 7 vector and 414 pixel beats left in the sources. From about 4.8 ns on, the START has arrived before ``hresetn`` and release 2.5 passes too.

Layouts
-------

The first RTL change moved synthesis from 35,533 to 35,824 cells (the flow's count), so placement, the tree and repair land differently. That layout (G23) read 55.06% at ``12_eco``, over the utilisation band's 55.0%. It needed 6,043 hold buffers, 777 more than release 2.5's layout rebuilt by the flow, mostly on scan hops, in most units. The hold repairs may now take the kit's RVT delay cells, which the weak-cell rule barred (commit f131ac3); on the same placement that took the hold buffers' area from 491.0 to 328.1 um2 (G24, released as run S33).

The data phase's flip-flop (290c614) gave another netlist of 35,838 cells and another placement. Its tree ended the balance at 28.1 ps before routing (251.9 to 279.9 ps of late arrival; the east free-running subtree alone spread 18.8 ps), and the tree report read 32.3 ps on sign-off's extraction of ``11_final``, over the tree's 30 ps (G25). Holding each subtree to 15 ps gave the same tree on that placement (G26). At 10 ps the balance ends at 22.6 ps and the tree report reads 22.6 ps on sign-off's extraction (G27, commit 2a710ed). Record R10 had kept 20 ps because 10 ps took 5,988 hold buffers and 55.23%; with delay cells for hold, G27 reads 54.70%.

============================================  ==============  ==============  ==============  ==============  ==============
Figure                                        Release 2.5,    G23, new RTL,   G24, delay      G25, data       G27, subtrees
                                              rebuilt         2.5's flow      cells for hold  phase's flop    at 10 ps
============================================  ==============  ==============  ==============  ==============  ==============
Commit of the flow                            50aed1c         d2fcda3         f131ac3         290c614         2a710ed
Synthesized cells (flow)                      35,533          35,824          35,824          35,838          35,838
Placed timing at SS before the tree (ps)      -25.3           -21.2           -21.2           -33.5           -33.5
Late skew at SS after the balance (ps)        27.0            24.0            24.0            28.1            22.6
Tree cells                                    550             .               574             571             715
Hold buffers                                  5,266           6,043           5,013           4,741           5,332
Hold buffers' area (um2)                      430.2           491.0           328.1           308.8           348.7
Setup at SS, ``12_eco`` (ps)                  +24.4           +27.3           +22.0           +28.2           +26.0
Hold at FF, ``12_eco`` (ps)                   +9.3            +9.0            +7.9            +5.3            +9.2
Utilisation, ``12_eco``                       54.77%          55.06%          54.36%          54.42%          54.70%
============================================  ==============  ==============  ==============  ==============  ==============

The rebuilt release 2.5 equals S31 at ``12_eco`` (setup, hold, area, utilisation and hold buffers). G24's setup path is an adder-tree path of lane 1 with no delay cell on it, and its hold path after the ECO is ``scan_in[4]`` into the first flip-flop of chain 4, which the ECO's rerouting of 21 nets moved from +8.4 ps; sign-off's extraction read +9.3 ps. G25 was not taken further than the tree report.

Sign-off
--------

S32 is ``make signoff`` on G24 in the working tree: every check passed but ``record``, whose count of endpoints under exceptions read 15,164 against S31's 15,162 on the changed netlist. S33 is ``make release SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` from a clean checkout of commit 1a67cd1, 77.6 minutes beside a CI run, with the same layout as S32: ``SIGNOFF PASS bru_1200_lp`` with 29 and 31 checks, setup +29.1 ps at SS, hold +9.3 ps at FF, 63.89 mW, 54.36%, skew 26.7 ps. Its RTL still has fault RF-1.

S34 is ``make release SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` from a clean checkout of commit 2a710ed, 79.2 minutes beside a CI run. Its layout equals G27's byte for byte.

::

  SIGNOFF PASS bru_1200_lp: 29 passed; not applicable: frozen, antenna, levels, faults, record
  setup/func/SS 0.034693 ns, u_cand.c0_count_q[1] to u_cand.median_x_q[5]/D
  hold at FF 0.009044 ns in both modes
  power 64.648 mW (clock 5.25 mW, SRAMs 42.28 mW); drop/VDD 1.3371 %, drop/VSS 1.8347 %
  clock_skew 22.6 ps, port_skew 11.6 ps; utilisation 54.70 %
  TREE PASS: top as planned (37 cells), skew 22.6 ps within 30 ps over 8408 clk flip-flops, 715 cells added (125.78 um2)
  SIGNOFF PASS bru_1200_lp: 31 passed; not applicable: frozen, antenna, levels

The worst port path is ``mv_tvalid`` into the vector slice at +53.6 ps. The worst hold path in ``func`` at FF is a scan hop between lane 3's accumulators at +9.0 ps. The project's path report of ``shift`` at FF lists ``pt_in_strb[10]`` into its first register at +8.7 ps, a port path that sign-off's own port model reads at no less than +9.0 ps.

Stage balance
-------------

The stage balance check now starts each stage's paths at every ``clk`` register in the fan-in of its end registers' D pins, read from the timing graph, so the sequencer's selects, stage registers and macroblock context count (commit f718d05). On release 2.5's layout rebuilt by the flow (its ``12_eco`` figures equal S31's) the old and the new check both read 87.1 ps: the word and byte selects make align the longest path into its registers (713.7 against 704.3 ps) and the read selects accumulate's (672.6 against 670.5 ps), and neither is an end of the spread. S33's layout read 111.9 ps (tree 749.4 ps, mv_distance 637.5 ps). On S34's files:

===========  ==========  ===========================================================================
Stage        Delay (ps)  Worst path
===========  ==========  ===========================================================================
align        707.3       ``u_seq.word_select_q[3]`` to ``u_ref.half_q[0][95]``
absolute     692.6       ``u_seq.stage_q[3][36]`` to ``g_lane[3].u_lane.diff_q[13][3]``
tree         743.3       ``g_lane[6].u_lane.diff_q[10][1]`` to ``g_lane[6].u_lane.high_sum_q[9]``
accumulate   689.9       ``u_seq.read_select_q[2]`` to ``g_lane[5].u_lane.g_acc[4].value_q[15]``
mv_error     709.0       ``u_cost.int_best_q[6]`` to ``u_cost.err_x_q[6][9]``
mv_distance  682.9       ``u_cost.err_y_q[2][9]`` to ``u_cost.diff_q[2][8]``
penalty      723.7       ``u_cost.diff_q[6][5]`` to ``u_cost.product_high_q[6][11]``
cost         685.5       ``u_cost.sad3_q[6][0]`` to ``u_cost.position_q[6][24]``
compare      726.1       ``u_cost.position_q[5][22]`` to ``u_cost.pair_q[1][1]``
select       661.9       ``u_cost.pair_q[0][1]`` to ``u_cost.int_best_q[6]``
===========  ==========  ===========================================================================

The spread is 81.4 ps, from select to tree. The sequencer's registers start the longest paths of align (the word select), absolute (the stage register behind ``p2_half``) and accumulate (the read select), none of them an end of the spread. It is within 166.6 ps, so the locked pending row ``balance`` is not copied.

Mutants
-------

On commit 1a67cd1's files (``--only mutants --seed N``) the default draw caught 27 of 30 and 18 of 20 (S32 and S33), seed 2 27 of 30 and 17 of 20, and seed 3 25 of 30 and 19 of 20, under the bar of 85%. The draws come from each expression's own text, so the changed lines of ``bru_cdc`` and ``bru_ahb`` drew new mutants. On 2a710ed's files, with the case ``window_y`` below, the default draw catches 27 of 30 and 18 of 20 (S34), seed 2 27 of 30 and 17 of 20, and seed 3 26 of 30 and 19 of 20. By the locked bench alone, which binds at a release, the default draw reads 27 of 30 and 18 of 20, and seed 3 21 of 30.

- Default draw: 7, 19 and 26 are release 2.5's places for V1's reasons (19 is now the clear by ``rst_n`` of the done acknowledge's synchroniser, whose input the other end holds at 0 through the minimum reset, so its stages are flushed before the release). Control 97, ``c0_count_q <= 13`` stuck at 1 in the median's load, lets the median load after its only read at count 14, of the kind of V1's 99. Control 100 inverts ``start_event`` as the load of ``frame_lambda_q``, which then copies the ``hclk`` configuration in every cycle but the START's; that configuration changes only when a START is accepted, with BUSY 0 and no macroblock left to read the old value, so only the crossing's structure changes, which no simulation shows and the crossings check judges on the real RTL.
- Seed 2: 2, 27, 30 and 90 for V2's reasons, 114 (113 on 1a67cd1's files), V2's 113 at a new number, and 104 (103 on 1a67cd1's files), ``c0_count_q >= 5`` stuck at 1 in the median's load, of the kind of V2's 104.
- Seed 3: 5, 13, 22 and 30 for V2's reasons, and 108, of the kind of V2's 107. On 1a67cd1's files 9 survived too: bit 6 of ``frame_ratio_y_q`` held at 0 at the load. Every case ran its frames with a RATIO_Y near 1/3 or at 0, 0x8000 and 0xFFFF, where that bit moves a rescaled vector by at most 64 x 144 / 65,536 of a quarter-pel inside the window's clamp, so no centre moved.

The case ``window_y`` (``+test=b2b +case=window_y``, an extra bench run, commit b5041e6) puts C0's true offsets on the lower and upper edges of its window in y, with covering vectors of (0, -211) and (0, 211) quarter-pel that RATIO_Y 0x1555 rescales to -18 and +18, the smallest magnitude that rounds to a centre 5 pel out. A copy of ``bru_cdc`` with bit 6 of the loaded ratio held at 0 fails it (word 0 and word 1 mismatch, and the motion count), and passes the case ``window``. 97, 100 and 104 were not run side by side with the design.

Not run
-------

- Release 2.5's ``make release``; its layout was rebuilt by the flow alone for the comparison above.
