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

Records: ``p1_first_placement.rst``, ``r2_layout_checks.rst``, ``s1_first_signoff.rst``, ``r3_outline_and_grid.rst``, ``s2_signoff.rst``.
