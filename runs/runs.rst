Layout runs
===========

Each row is one run of the flow on the full design, at 8 threads. Setup is the worst slack of ``clk`` at SS after extraction, hold the worst at FF; the area is the standard-cell area without fill. A run with a record below decided something.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit of the flow
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Utilisation
   * - P1, first placement
     - a2ee151
     - detailed placement
     - -10.7
     - -19.2
     - -7.7 (no tree)
     - .
     - .
     - 5,616
     - 54.64%
   * - R1, first route
     - working copy before e6975c0
     - final
     - -10.0
     - -10.0
     - 9.2
     - 0
     - 0
     - 6,327
     - 56.76%
   * - R2, slew margin and port buffers
     - e6975c0
     - final
     - 14.6
     - 0.0
     - 9.5
     - 0
     - 0
     - 6,279
     - 56.55%
   * - R3, outline for 54% and grid with M7 straps
     - 822b51c
     - final
     - 2.9 (flow), 16.9 (sign-off)
     - 0.0
     - 8.5
     - 0
     - 0
     - 6,261
     - 54.03%
   * - R4, grid for a 43.2 um feed (trial T2)
     - working copy after cb245ad's grid
     - final
     - 31.6 (sign-off)
     - 0.0
     - 5.1 (sign-off)
     - 0
     - 0
     - .
     - .
   * - R5, register copies below 150 ps of slack
     - working copy before b9156fe
     - clock tree
     - 33.7 (after the tree)
     - .
     - .
     - .
     - .
     - .
     - 54.28% (after the tree)
   * - R6, stream input registers, 407-row outline, ECO
     - b9156fe
     - ECO
     - 23.6 (flow), 31.6 (sign-off)
     - 0.0
     - 6.6 (flow), 5.5 (sign-off)
     - 0
     - 0
     - 6,455
     - 54.30%
   * - E1, release 1.1's ECO on R6's database
     - 16f7837
     - ECO repair (14_eco)
     - 23.4 (flow), 30.9 (sign-off)
     - 0.0
     - 7.6 (flow), 6.8 (sign-off)
     - 0
     - 0
     - 6,521
     - 54.56%
   * - G1, speed grade at 833 ps: placement and clock tree on release 1.0's outline
     - 5a9a64a
     - clock tree
     - -28.4 (placed), 21.3 (after the tree)
     - -88.0 (placed), 0.0
     - 10.0 (after the tree)
     - .
     - .
     - 6,476.6 (after the tree)
     - 54.38% (after the tree)
   * - G2, speed grade routed on release 1.0's outline, sign-off run S10
     - 5a9a64a
     - ECO
     - 10.9 (flow), 14.1 (sign-off)
     - 0.0
     - 5.5 (flow), 8.7 (sign-off)
     - 0
     - 0
     - 6,609.1
     - 54.93%
   * - R7, spare cells, 411-row outline, 4.32 um grid
     - ccb2625
     - ECO
     - 20.6 (flow), 25.1 (sign-off)
     - 0.0
     - 2.5 (flow), 2.6 (sign-off)
     - 0
     - 0 (flow), 153 on M8 and M9 found later by the ECO's routing
     - 6,650.5
     - 54.04%
   * - G3, synthesis at the period, 1.15 um mesh stripes, sign-off run S11
     - c931e9f
     - ECO
     - 19.4 (flow), 26.3 (sign-off)
     - 0.0
     - 3.7 (flow), 5.1 (sign-off)
     - 0
     - 0
     - 6,655.6
     - 54.06%
   * - G4, release 1.0's east pin layers, sign-off run S12
     - 21e9250
     - ECO
     - 21.4 (flow), 28.0 (sign-off)
     - 0.0
     - 8.1 (flow), 8.2 (sign-off)
     - 0
     - 0
     - 6,649.3
     - 54.03%
   * - G5, rows at the macros' sides ending past a power strap, sign-off run S13
     - 53ffcb4
     - ECO
     - 23.8 (flow), 28.8 (sign-off)
     - 0.0
     - 8.3 (flow), 8.4 (sign-off)
     - 0
     - 0
     - 6,741.6
     - 54.40%
   * - E2, release 2.1's metal-only ECO on G5's database, sign-off run S17
     - 1059fb2
     - routing of the changed nets
     - 29.7 (sign-off)
     - 0.0
     - 8.4 (sign-off)
     - .
     - 0
     - 6,741.6
     - 54.40%
   * - G6, SRAM clock gates, sign-off run S19
     - 7b8db9a
     - ECO
     - 20.6 (flow), 26.7 (sign-off)
     - 0.0
     - 7.2 (flow), 6.4 (sign-off)
     - 0
     - 0
     - 6,728.2
     - 54.35%
   * - G7, cost unit's stage gates and SRAM test enables tied low, sign-off run S21 (stopped)
     - 54ce690
     - ECO
     - 21.2 (flow), 26.4 (before the ECO)
     - 0.0
     - 8.3 (flow), 8.3 (before the ECO)
     - 0
     - 0
     - 6,752.9
     - 54.45%
   * - G8, cost unit's registers named by stage, sign-off run S22
     - bffb484
     - ECO
     - 21.2 (flow), 27.9 (sign-off)
     - 0.0
     - 8.3 (flow), 8.3 (sign-off)
     - 0
     - 0
     - 6,752.9
     - 54.45%
   * - G9, SRAM gates fixed before placement, sign-off and release run S25
     - ef7458d
     - ECO
     - 32.0 (flow), 39.7 (sign-off)
     - 0.0
     - 7.8 (flow), 6.2 (sign-off)
     - 0
     - 0
     - 6,752.0
     - 54.45%
   * - G10, copies off on R8's global placement
     - d63029e
     - final, before the ECO
     - 32.0 (flow)
     - 0.0
     - 8.7 (flow)
     - 0
     - 0
     - 6,752.0
     - 54.45%
   * - G11, both rows copied under 120 ps, sign-off run S26 (rtl failed)
     - d63029e
     - ECO
     - 23.2 (flow), 28.9 (sign-off)
     - 0.0
     - 6.9 (flow), 7.6 (sign-off)
     - 0
     - 0
     - 6,765.7
     - 54.50%
   * - G12, every row register copied (R8)
     - d63029e
     - final, before the ECO
     - 20.3 (flow)
     - 0.0
     - 7.3 (flow)
     - 0
     - 0
     - 7,024.8
     - 55.54%
   * - G13, the reference row copied under 120 ps, release run S27
     - 54aabb3
     - ECO
     - 18.1 (flow), 24.0 (sign-off)
     - 0.0
     - 9.6 (flow), 9.2 (sign-off)
     - 0
     - 0
     - 6,778.3
     - 54.55%
   * - G14, both rows copied under 120 ps, sign-off run S28, release run S29
     - 28213c6
     - ECO
     - 20.9 (flow), 18.9 (sign-off)
     - 0.0
     - 8.3 (flow), 8.1 (sign-off)
     - 0
     - 0
     - 6,833.8
     - 54.77%
   * - G15, copies off on G14's global placement (R9)
     - ec1a77a with ``REGISTER_COPIES=0``
     - final, before the ECO
     - 24.4 (flow)
     - 0.0
     - 8.1 (flow)
     - 0
     - 0
     - 6,750.4
     - 54.44%
   * - G16, the reference row alone under 120 ps on G14's global placement (R9)
     - ec1a77a with ``REGISTER_COPY_CELLS=u_ref.row_q*``
     - final, before the ECO
     - 21.2 (flow)
     - 0.0
     - 5.9 (flow)
     - 0
     - 0
     - 6,807.6
     - 54.67%
   * - G17, both rows under 140 ps on G14's global placement (R9)
     - ec1a77a with ``REGISTER_COPY_SLACK=140``
     - final, before the ECO
     - 26.9 (flow)
     - 0.0
     - 8.6 (flow)
     - 0
     - 0
     - 6,900.7
     - 55.04%
   * - G18, the planned clk top, subtrees within 10 ps, a widening round taken back whole (R10)
     - working copy before 3896d93
     - ECO
     - 37.4 (flow)
     - 0.0
     - 9.1 (flow)
     - 0
     - 0
     - 6,947.1
     - 55.23%
   * - G19, subtrees within 20 ps; sign-off's slack, electrical and clock checks (R10)
     - working copy before 3896d93
     - ECO
     - 20.0 (flow), 27.8 (sign-off)
     - 0.0
     - 9.7 (flow), 9.3 (sign-off)
     - 0
     - 0
     - 6,825.9
     - 54.74%
   * - G20, overshooting pads taken back, the round of least skew kept; sign-off's slack and electrical checks (R10)
     - 3896d93
     - ECO
     - 24.0 (flow), 31.1 (sign-off)
     - 0.0
     - 8.5 (flow), 9.0 (sign-off)
     - 0
     - 0
     - 6,845.7
     - 54.82%
   * - G21, a buffer for each lane over its taps; sign-off's slack and electrical checks, sign-off run S30 (R10)
     - 65b1b63, 91f5e98 (S30)
     - ECO
     - 24.4 (flow), 27.9 (sign-off)
     - 0.0
     - 9.3 (flow), 9.1 (sign-off)
     - 0
     - 0
     - 6,833.7
     - 54.77%
   * - G22, copies off on G21's flow (R10)
     - 65b1b63 with ``REGISTER_COPIES=0`` at 4 threads
     - final, before the ECO
     - 20.0 (flow)
     - 0.0
     - 8.4 (flow)
     - 0
     - 0
     - 6,822.5
     - 54.73%
   * - S31, release run of G21's flow from a clean checkout
     - 50aed1c
     - ECO
     - 24.4 (flow), 27.9 (sign-off)
     - 0.0
     - 9.3 (flow), 9.1 (sign-off)
     - 0
     - 0
     - 6,833.7
     - 54.77%
   * - G23, the reset repair's netlist on release 2.5's flow (R11)
     - d2fcda3
     - ECO
     - 27.3 (flow)
     - 0.0
     - 9.0 (flow)
     - 0
     - 0
     - 6,905.8
     - 55.06%
   * - G24, G23 with delay cells for hold (R11)
     - f131ac3
     - ECO
     - 22.0 (flow)
     - 0.0
     - 7.9 (flow)
     - 0
     - 0
     - 6,730.8
     - 54.36%
   * - S32, ``make signoff`` of G24 in the working tree
     - f131ac3 and the stage balance check of f718d05
     - ECO
     - 22.0 (flow), 29.1 (sign-off)
     - 0.0
     - 7.9 (flow), 9.3 (sign-off)
     - 0
     - 0
     - 6,730.8
     - 54.36%
   * - S33, release run of G24's flow from a clean checkout
     - 1a67cd1
     - ECO
     - 22.0 (flow), 29.1 (sign-off)
     - 0.0
     - 7.9 (flow), 9.3 (sign-off)
     - 0
     - 0
     - 6,730.8
     - 54.36%
   * - G25, the data phase's flip-flop (R11)
     - 290c614
     - ECO; tree report 32.3 ps on sign-off's extraction of ``11_final``
     - 28.2 (flow)
     - 0.0
     - 5.3 (flow)
     - 0
     - 0
     - 6,744.9
     - 54.42%
   * - G26, G25 with subtrees at 15 ps (R11)
     - 290c614 with ``CLOCK_BRANCH_MAX_SKEW=15``
     - final; the tree equals G25's
     - 28.2 (flow, ``11_final``)
     - 0.0
     - 6.1 (flow, ``11_final``)
     - 0
     - 0
     - 6,744.8
     - 54.42%
   * - G27, G25 with subtrees at 10 ps (R11)
     - 2a710ed
     - ECO; tree report 22.6 ps on sign-off's extraction of ``11_final``
     - 26.0 (flow)
     - 0.0
     - 9.2 (flow)
     - 0
     - 0
     - 6,815.1
     - 54.70%
   * - S34, release run of G27's flow from a clean checkout
     - 2a710ed
     - ECO
     - 26.0 (flow), 34.7 (sign-off)
     - 0.0
     - 9.2 (flow), 9.0 (sign-off)
     - 0
     - 0
     - 6,815.1
     - 54.70%

Each run with a record has a page of its own in this folder, under the run's name and title: P1, R2, S1, R3, S2, R4, R5, R6, S3, and S5 with S6, the two runs of ``make release`` from a clean checkout (the same layout as R6). E1, release 1.1's ECO, has its own page with its sign-off run S7, and S8 with S9 the runs of both releases from a clean checkout. The speed grade's runs are G1 (placement and clock tree at 833 ps), G2 with its sign-off run S10, R7 (spare cells, outline and grid) G3 with its sign-off run S11, G4 with its sign-off run S12, and G5 with its sign-off run S13, the speed grade's recorded run, which moved the macros for the power grid's rails. S14 and S15 are the runs of ``make release`` from a clean checkout of G4's and G5's layouts, S15 the release of 2.0, and S16 a rebuild of release 1.0 beside the speed grade's lock; they share one page. V1 records the verification of the speed grade's RTL, which has no layout. E2 is release 2.1's metal-only ECO on G5's database, with its sign-off run S17 and S18, the run of ``make eco21-release`` from a clean checkout. P2 reads where release 2.0's and 2.1's power goes, from S15 and S18, before any change. Release 2.2's layouts are G6 (the SRAM clock gates, sign-off run S19), S20 (power of the cost unit's stage gates), G7 (the gates' test enables tied low, S21 stopped), G8 (S22) and G9, whose ``make release`` from a clean checkout ran out of disk as S24 and passed as S25; they share one page. V2 records the verification of release 2.2's RTL. Release 2.3's runs are G10 to G13 on one global placement (record R8: copies off, both rows under 120 ps with its sign-off run S26, every register copied, and the reference row under 120 ps, released by S27); they share R8's page. Release 2.4's runs are G14 to G17 on one global placement (record R9: both rows under 120 ps with its sign-off run S28 and its release run S29, copies off, the reference row alone, and both rows under 140 ps); they share R9's page, and V3 records the verification of release 2.4's RTL. Release 2.5's runs are G18 to G22 on release 2.4's placement (record R10: the planned ``clk`` top with subtrees within 10 and 20 ps, the balance that keeps its best round, a buffer for each lane, and that flow with copies off), G21's sign-off run S30, whose scan shift test stopped on a missing model of the clock gates' new size, and S31, the release run of the same flow from a clean checkout; they share R10's page. Release 2.6's runs are G23 (the mended RTL on release 2.5's flow, over the utilisation band), G24 (delay cells for hold), its sign-off run S32 in the working tree and S33, its release run from a clean checkout, then G25 to G27 (the data phase's flip-flop, the tree's subtrees at 15 and 10 ps) and S34, the release run of G27's flow from a clean checkout; they share R11's page. The full path reports in the folder of paths are those of S34's layout, and those in ``paths/eco21`` of S17's.
