V3: verification of release 2.4's RTL
======================================

The RTL of commit 271a68e: release 2.2's RTL with ``u_cur``'s read register cleared by the ``clk`` domain's synchronised reset. It was run through the bars of the sign-off command and the project's own benches with the configuration and cases of release 2.3, which are unchanged. CI's figures come from ``.ci/run`` in a fresh clone of commit 28213c6 with an empty HOME, run beside the release run S29 (12 of 12 steps in 19.9 minutes).

Bars
----

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Result
   * - Locked bench on the RTL
     - ``make bench``
     - 16 of 16 items; 382 cycles a macroblock, L 6
   * - Unit benches
     - ``make unit``
     - 9 of 9 pass; the SRAM wrappers' bench 522,813 checks, 13 of them on the clear
   * - Bad copies of the clear
     - ``make unit-faults``
     - the SRAM bench fails on each of three bad copies of the 256x128 wrapper and passes on the wrapper (below)
   * - Coverage
     - CI
     - lines 99.47%, branches 98.07% (99.3% and 97.9% by the locked bench alone)
   * - Mutants, default draw
     - CI; sign-off run S28
     - 27 of 30 and 19 of 20
   * - Mutants, seed 2
     - ``--only mutants --seed 2``
     - 27 of 30 and 17 of 20
   * - Mutants, seed 3
     - ``--only mutants --seed 3``
     - 26 of 30 and 18 of 20 (22 of 30 by the locked bench alone)
   * - Lanes regression
     - ``make lanes``
     - 48 of 48 runs bit-exact; 718 cycles a macroblock at 4 to 6 lanes, 382 at 7
   * - Four-state reset check
     - ``make xcheck``
     - no control output unknown, 2,236 ``clk`` and 844 ``hclk`` cycles
   * - 80 x 45 frame
     - ``make bench-full``
     - 3,600 words bit-exact, MOTION_COUNT 3,600, 1,376,071 ``clk`` cycles
   * - Gate-level runs
     - sign-off run S28
     - 24 of 24: every run on the synthesized and the final netlist from three random starts and from all ones
   * - Model and cases
     - ``make model-test``, ``make cases-check``
     - 99 tests pass; 65 case files equal to the generator's

The clear
---------

The SRAM wrappers' unit bench writes a non-zero row into ``u_cur``, reads it into the read register and checks that it arrived and holds through an idle cycle. It then checks that no read is in flight (``rd_valid_q`` 0), asserts ``rst_n``, and checks that the read data is 0 at each of 4 edges in reset, at 4 idle edges after the release and at the edge that issues the next read, and that this read loads the row again. ``make unit-faults`` writes three bad copies of the wrapper into the build folder and runs the bench on each:

===============================================  ==========================================================================
Bad copy                                         Result
===============================================  ==========================================================================
the clear left out of D                          fails: read data unknown at the first edge in reset (the macro's output)
the reset term left out of the gate's enable     fails: the old row, 0x0123...3210, at the first edge in reset
bit 5 of the reset value set                     fails: 0x20 at the first edge in reset
===============================================  ==========================================================================

The script fails if an edit matches no line or more than one, or if a bad copy's run ends by a crash or a time-out rather than by the bench's own FAIL line.

Mutants of the clear
--------------------

No output of ``bru`` shows ``u_cur``'s read register between a reset and the first read after it, so a mutant of the clear can only be caught by the unit bench, which the mutant check does not count, or proved unobservable. Over the three draws (the default, seed 2 and seed 3, set-aside and redrawn mutants included) no mutant lies in the clear: the mutants of ``bru_sram_256x128`` are an inverted ``rd_en`` in the write-ready term (default and seed 3), an inverted ``wr_ready`` (seed 3) and ``rd_data_q[93]`` stuck at 0 (seed 2), each caught by the locked bench's ``regs`` run. So no survivor of the clear is counted against a bar. Each kind that the plan names (a lost reset, a reset-value bit, the gate enable's reset term stuck at 0) has its bad copy in the table above, which the unit bench fails at the first edge in reset.

Surviving mutants
-----------------

The survivors are release 2.2's, at the same places, for the reasons of record V2: the default draw's 7, 19, 26 and 99; seed 2's 2, 27, 30, 90, 104 and 113; seed 3's 5, 13, 22, 30, 107 and 109. Seed 3's 33 is caught by the case ``overlap`` as before. The draws come from each expression's own text, and the change adds two expressions to one wrapper, so the draws elsewhere did not move.

Not run
-------

- The survivors were not run again side by side with the unchanged design: their places and texts equal release 2.2's, where record V2 ran them.
- The unit bench runs in the four-state simulator alone, not in Verilator.
