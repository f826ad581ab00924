V1: verification of the speed grade's RTL
=========================================

The RTL of commit 21dd97b, release 1.1's function on the main line with ``clk`` at 833 ps, run through the bars of the sign-off command and the project's own benches, at 4 threads. The case ``clamp`` and the unit-bench tests below came from this run.

Bars
----

============================  =====================================  ==============================================
Check                         Command                                Result
============================  =====================================  ==============================================
Coverage                      ``make coverage``                      lines 99.31% (1,293 of 1,302), branches 97.85% (501 of 512); with the case ``clamp`` 99.46% and 98.05%
Mutants                       ``make mutants``                       26 of 30 and 19 of 20 in control; then 27 of 30 in two later runs, once the proof of mutant 3 finished
Mutants, seed 2               ``--only mutants --seed 2``            27 of 30 and 17 of 20
Lanes regression              ``make lanes``                         48 of 48 runs bit-exact; 718 cycles a macroblock at 4 to 6 lanes, 382 at 7
Four-state reset check        ``make xcheck``                        no control output unknown, 2,223 ``clk`` and 839 ``hclk`` cycles
80 x 45 frame                 ``make bench-full``                    3,600 words bit-exact, MOTION_COUNT 3,600, 1,376,071 ``clk`` cycles
Unit benches                  ``make unit``                          9 of 9 pass
============================  =====================================  ==============================================

Surviving mutants
-----------------

Each survivor ran on sign-off's mutant bench against all twelve runs of the locked bench, with other draws (``+seed`` 2, 3, 5 and 7) and ``hclk`` periods (``+hclk_ns`` 1.1 and 9.7), 48 runs a survivor. None was caught. What each changes, and why no input shows it:

- 3: the reset value of a lane accumulator. The first row of every offset writes it with a read select of 0 before any read. Sign-off proves it equivalent once its proof finishes within the time limit.
- 7: the reset value of ``u_res.left_x_q``. It is masked at column 0, and C1 waits until the left macroblock's final vector has loaded it.
- 18: ``u_done_ack_sync`` not cleared by the abort synchroniser's clear. The difference lasts about one ``hclk`` and three ``clk`` cycles, inside the minimum reset of 8 ``hclk`` and 24 ``clk`` cycles, and only raises ``active_q`` while ``hresetn`` is low, which nothing reads then.
- 25: ``frame_on_q`` stuck at 1 in the normal end. It needs a last-of-frame word taken with no frame running and no kill, which the sequencer never issues.
- 99, 29 and 105: the median register disturbed outside its loads. Ranks with ties broken by position form a permutation, so exactly one rank-4 load happens at counts 5 to 13, before the only read at count 14.
- 26: a changed comparison of the median on y. A model analysis of the workload's tied medians catches it at every even position below 8, so the surviving cell is at an odd position or at 8, where it differs only at count 14, at which no median loads.
- 90: the C0 address loaded every cycle, while its source cannot move during C0.
- 2 and 114: a kept beat flushed by a kill before any write. The only effect is the ingest's internal ready falling for one cycle, a rate that the interface leaves free; copies with each fault changed no write in the pixel ingest's unit bench.

New tests
---------

- Case ``clamp``, written by the generator: motion of 21 and 14 pel at a ratio of 1, so C1's centre clamps on both axes in each direction, a branch that no case reached. It runs through the locked bench's plusargs (``+test=b2b +case=clamp``) as an extra bench, which counts for coverage and mutants but not at a release.
- Unit benches of the crossings and control connect release 1.1's motion level, count and word ports. The count is checked against a reference at every done event, through each reset alone, up to 2,975, so count bits 7 to 11 are exercised. ``rst_n`` is swept over 0 to 15 ``clk`` cycles after a frame's last word at four clock ratios.
- Unit benches of the pixel and vector ingests reach a kill in the cycle of a marker's take, and 1 to 8 frames ended before their markers.
- Fault copies: a count cleared by ``rst_n`` fails both crossing and control benches (11 and 3 failed checks), and a comparison of ``>=`` for ``>`` fails them too (729 and 285). Counting the terminating word is not caught and cannot be, since an error frame's count is never loaded and that word's cost is 0. Breaking either ingest branch fails its bench.

Found
-----

The locked bench's ``+test=motion`` fails at ``+hclk_ns=9.7`` with no mutant in ("the counted outcome never seen from 0 to 15 cycles"): its ``rst_n`` sweep of 16 ``clk`` cycles is shorter than the ``hclk`` capture at that period. It passes from 4.0 to 7.13 ns. The bench is locked, and no configuration runs it at 9.7 ns.
