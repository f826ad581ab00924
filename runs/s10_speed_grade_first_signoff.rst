G2 and S10: the speed grade's first routed layout and its whole sign-off run
============================================================================

Run G1's netlist and settings were routed on release 1.0's floorplan (407 rows, 224.10 x 112.05 um) by ``make signoff`` at commit 5a9a64a's flow and RTL, 8 threads for the layout and 4 jobs for sign-off. The layout ran to the ECO stage at sign-off's parasitics (run G2); sign-off run S10 then judged it with every check, followed by the project's own measurements, the scan shift test and the checks of the views. Without spare cells and on the old outline, this run is the speed grade's first full pass, not its final layout.

Flow
----

================================  ==============  ===================  ===========
Stage                             Setup at SS     Hold at FF           Utilisation
================================  ==============  ===================  ===========
Placement (ideal clocks)          -28.4 ps        -12.2 ps             52.94%
Clock tree and repair             +21.3 ps        +10.0 ps             54.38%
Global route and repair           +12.7 ps        +10.0 ps             54.93%
Final, flow's extraction          +11.8 ps        +5.9 ps              54.93%
ECO at sign-off's parasitics      +10.9 ps        +5.5 ps              54.93%
================================  ==============  ===================  ===========

Global routing ended with no overflow and detailed routing with no violation. The flow took 7 minutes from synthesis to the ECO stage.

Sign-off
--------

``SIGNOFF FAIL bru_1200 (not signed off): 29 passed; failed: record``. The one failure is the record check, since ``runs/signoff.csv`` has no row for the speed grade yet; a run with ``--record`` writes it. Lines of the report::

  PASS  slack        39 of 39 items passed
        setup/func/SS 0.014107 ns, mv_tvalid to u_mv_slice.spare_data_q[5]/D
        hold/func/FF  0.008732 ns
  PASS  ir           drop/VDD 2.7276 % (at most 3), 19.1 mV at clkbuf_macro_u_vec1_u_ram (38.232, 110.97)
                     drop/VSS 2.0796 % (at most 3), 14.6 mV
  PASS  mutants      90 % (at least 85), 27 of 30 caught; control 95 %, 19 of 20 caught
  PASS  coverage     lines 99.3 %, branches 97.9 %
  PASS  drc          0 violations
  PASS  lvs, equiv, gatesim (24 of 24), crossings, clocks, electrical, sdc, constrained, exceptions, routing
  ERROR record       runs/signoff.csv has no row for bru_1200

Figures: power 85.2 mW at TT on the workload (62.1 mW of it in the SRAMs), clock skew 29.5 ps and insertion 190.4 ps at SS, clock pin slew 59.4 ps, port skew 21.3 ps, 43,202 placed cells, 34,396 synthesized, bench 382 cycles a macroblock.

The own measurements passed 7 of 7: utilisation 54.93% (band 53 to 55%), stage balance 71.1 ps at SS (mv_error 746.7 ps, accumulate 675.6 ps; limit 166.6 ps), SLVT 9.06% of 43,202 cells, worst data net 32 sinks, 296 of 296 pass-through bits in exactly two stages and a search latency of 6 cycles, no input reaching an output in ``func``. The scan shift test passed through 16 chains (15 of 542 to 543 ``clk`` flops and one of 223 ``hclk`` flops). The five checks of the views passed, the Liberty models within 0.84 ps of flat timing in every port group.

Diagnosis
---------

The worst setup path is the one that the plan feared, ``mv_tvalid`` into the vector slice's data enable, with +14.1 ps at SS; the ``px_`` group reads +97.3 ps and ``res_`` +47.6 ps in flat timing. The plan's -55.5, -5.7 and -12.8 ps came from release 1.0's netlist, so the slice and FIFO changes of SG-2 are not made. VDD's drop of 2.73% is below the estimate of 2.89% for the SRAMs alone, and the peak lies at the clock buffer beside ``u_vec1``.

What the run leaves open: the outline is release 1.0's, at 54.93% rather than 54% of the speed grade's cells, and there are no spare cells. Both come in the next layout.
