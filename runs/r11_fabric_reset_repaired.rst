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

The RTL change moved synthesis from 35,533 to 35,824 cells (the flow's count), so placement, the tree and repair land differently. The first layout read 55.06% at ``12_eco``, over the utilisation band's 55.0%. It needed 6,043 hold buffers, 777 more than release 2.5's layout rebuilt by the flow, mostly on scan hops, in most units. The hold repairs may now take the kit's RVT delay cells, which the weak-cell rule barred (commit f131ac3); on the same placement that took the hold buffers' area from 491.0 to 328.1 um2.

============================================  ==============  ==============  ==============
Figure                                        Release 2.5,    G23, new RTL,   G24, delay
                                              rebuilt         2.5's flow      cells for hold
============================================  ==============  ==============  ==============
Commit of the flow                            50aed1c         d2fcda3         f131ac3
Synthesized cells (flow)                      35,533          35,824          35,824
Placed timing at SS before the tree (ps)      -25.3           -21.2           -21.2
Late skew at SS after the balance (ps)        27.0            24.0            24.0
Hold buffers                                  5,266           6,043           5,013
Hold buffers' area (um2)                      430.2           491.0           328.1
Setup at SS, ``12_eco`` (ps)                  +24.4           +27.3           +22.0
Hold at FF, ``12_eco`` (ps)                   +9.3            +9.0            +7.9
Utilisation, ``12_eco``                       54.77%          55.06%          54.36%
============================================  ==============  ==============  ==============

The rebuilt release 2.5 equals S31 at ``12_eco`` (setup, hold, area, utilisation and hold buffers). G24's setup path is an adder-tree path of lane 1 with no delay cell on it. Its hold path after the ECO is ``scan_in[4]`` into the first flip-flop of chain 4, which the ECO's rerouting of 21 nets moved from +8.4 ps; sign-off's extraction reads +9.3 ps.

Sign-off
--------

S32 is ``make signoff`` on G24 in the working tree: every check passed but ``record``, whose count of endpoints under exceptions read 15,164 against S31's 15,162 on the changed netlist; S33 records the new figures. Own measurements 7 of 7, the tree report, the scan shift test and the checks of the views 6 of 6 passed.

S33 is ``make release SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` from a clean checkout of commit 1a67cd1, 77.6 minutes beside a CI run. Its layout equals S32's byte for byte, and so do its figures.

::

  SIGNOFF PASS bru_1200_lp: 29 passed; not applicable: frozen, antenna, levels, faults, record
  setup/func/SS 0.029082 ns, g_lane[1].u_lane.diff_q[3][2] to g_lane[1].u_lane.low_sum_q[10]/D
  hold/func/FF 0.009308 ns, g_lane[2].u_lane.g_acc[4].value_q[2] to g_lane[2].u_lane.g_acc[5].value_q[0]/SI
  power 63.889 mW (clock 4.70 mW, SRAMs 42.30 mW); drop/VDD 1.3457 %, drop/VSS 1.8451 %
  clock_skew 26.7 ps, port_skew 13.0 ps; utilisation 54.36 %
  SIGNOFF PASS bru_1200_lp: 31 passed; not applicable: frozen, antenna, levels

The worst port path is ``res_ready`` at +39.8 ps (S31: +49.9 ps).

Stage balance
-------------

The stage balance check now starts each stage's paths at every ``clk`` register in the fan-in of its end registers' D pins, read from the timing graph, so the sequencer's selects, stage registers and macroblock context count (commit f718d05). On release 2.5's layout rebuilt by the flow (its ``12_eco`` figures equal S31's) the old and the new check both read 87.1 ps: the word and byte selects make align the longest path into its registers (713.7 against 704.3 ps) and the read selects accumulate's (672.6 against 670.5 ps), and neither is an end of the spread. On S33's files:

===========  ==========  ===========================================================================
Stage        Delay (ps)  Worst path
===========  ==========  ===========================================================================
align        722.0       ``u_seq.word_select_q[2]`` to ``u_ref.half_q[1][87]``
absolute     699.2       ``u_ref.row_q[24]`` to ``g_lane[1].u_lane.diff_q[2][2]``
tree         749.4       ``g_lane[1].u_lane.diff_q[3][2]`` to ``g_lane[1].u_lane.low_sum_q[10]``
accumulate   696.8       ``u_seq.read_select_q[0]`` to ``g_lane[1].u_lane.g_acc[3].value_q[10]``
mv_error     721.5       ``u_cost.int_best_q[7]`` to ``u_cost.err_x_q[6][9]``
mv_distance  637.5       ``u_cost.err_x_q[1][9]`` to ``u_cost.diff_q[1][8]``
penalty      731.8       ``u_cost.diff_q[3][5]`` to ``u_cost.product_high_q[3][12]``
cost         684.4       ``u_cost.product_low_q[6][4]`` to ``u_cost.position_q[6][24]``
compare      712.4       ``u_cost.position_q[0][24]`` to ``u_cost.pair_q[0][3]``
select       688.9       ``u_cost.pair_q[0][10]`` to ``u_cost.int_best_q[7]``
===========  ==========  ===========================================================================

The spread is 111.9 ps, from mv_distance to tree. Align's and accumulate's worst paths now start at the sequencer's word and read selects. The ends of the spread are not among them: mv_distance is 20.6 ps shorter than on release 2.5's layout, with 120.2 ps of slack, and tree 4.2 ps longer.

The spread is within 166.6 ps, so the locked pending row ``balance`` is not copied.

Mutants
-------

On commit 1a67cd1's files (``--only mutants --seed N``) the default draw catches 27 of 30 and 18 of 20 (S32 and S33), seed 2 27 of 30 and 17 of 20, and seed 3 25 of 30 and 19 of 20, under the bar of 85%. The draws come from each expression's own text, so the changed lines of ``bru_cdc`` and ``bru_ahb`` drew new mutants.

- Default draw: 7, 19 and 26 are release 2.5's places for V1's reasons (19 is now the clear by ``rst_n`` of the done acknowledge's synchroniser, whose input the other end holds at 0 through the minimum reset, so its stages are flushed before the release). Control 97, ``c0_count_q <= 13`` stuck at 1 in the median's load, lets the median load after its only read at count 14, of the kind of V1's 99. Control 100 inverts ``start_event`` as the load of ``frame_lambda_q``, which then copies the ``hclk`` configuration in every cycle but the START's; that configuration changes only when a START is accepted, with BUSY 0 and no macroblock left to read the old value, so only the crossing's structure changes, which no simulation shows and the crossings check judges on the real RTL.
- Seed 2: 2, 27, 30, 90 and 113 for V2's reasons, and 103, ``c0_count_q >= 5`` stuck at 1 in the same load, of the kind of V2's 104.
- Seed 3: 5, 13, 22 and 30 for V2's reasons, 108, of the kind of V2's 107, and 9, which is new: bit 6 of ``frame_ratio_y_q`` held at 0 at the load. Every case ran its frames with a RATIO_Y near 1/3 or at 0, 0x8000 and 0xFFFF, where that bit moves a rescaled vector by at most 64 x 144 / 65,536 of a quarter-pel inside the window's clamp, so no centre moved.

The case ``window_y`` (``+test=b2b +case=window_y``, an extra bench run) puts C0's true offsets on the lower and upper edges of its window in y, with covering vectors of (0, -211) and (0, 211) quarter-pel that RATIO_Y 0x1555 rescales to -18 and +18, the smallest magnitude that rounds to a centre 5 pel out. A copy of ``bru_cdc`` with bit 6 of the loaded ratio held at 0 fails it (word 0 and word 1 mismatch, and the motion count), and passes the case ``window``. Seed 3 then catches 26 of 30 (9 by ``window_y``) and 19 of 20. By the locked bench alone, which binds at a release, seed 3 reads 21 of 30, and the default draw 27 of 30 and 18 of 20. 97, 100 and 103 were not run side by side with the design.

Not run
-------

- Release 2.5's ``make release``; its layout was rebuilt by the flow alone for the comparison above.
