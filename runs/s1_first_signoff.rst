S1: first whole sign-off run
============================

The whole sign-off command ran on the routed layout of commit cccc496 (``make signoff``, R2's layout rebuilt from that commit), in both modes at SS, TT and FF, with the project's own measurements after it.

Verdict
-------

::

    SIGNOFF FAIL bru (not signed off): 28 passed; failed: drc, record; not applicable: frozen, antenna, levels, faults
    own checks: 6 passed, failed: none

Excerpts
--------

::

    slack setup/func/SS   pass 0.020886 ns, mv_tuser to u_mvin.buffer_q[0][55]/D
    slack hold/func/FF    pass 0.009266 ns, g_lane[4].u_lane.g_acc[0].value_q[15]/QN to g_lane[4].u_lane.g_acc[3].value_q[15]/SI
    slack setup/shift/SS  pass 0.70557 ns
    clocks port_skew/func/SS/clk pass 0.020973 ns (at most 0.04715); 0 of 1414 port registers over
    clocks slew/func/TT   pass 48.118 ps (at most 60)
    power total           pass 74.13 mW on the run test=workload, mode func, corner TT (macros 54.97 mW, leakage 1.21 mW)
    ir drop/VDD           pass 2.5539 % (at most 3), 17.9 mV
    ir drop/VSS           pass 2.8106 % (at most 3), 19.7 mV
    mutants all           pass 90 % (at least 85), 27 of 30 caught
    mutants control       pass 95 % (at least 70), 19 of 20 caught
    coverage              lines 99.13 %, branches 97.57 %
    lvs                   pass 7 of 7; 0 of 45674 nets open
    routing               pass 6 of 6; 0 violations
    drc rule/M7.W.2       fail 92 of 'Max. horizontal width of M7 : 640nm' at (168.48, 55.59) and 91 more
    drc rule/V0.M1.AUX.3  fail 1 of 'V0 must exactly be the same width as M1' at (161.36, 21.20)
    record                fail runs/signoff.csv has no row for bru

Own measurements (the scripts in ``checks/``, on this run's files): utilisation 56.55% against the target of 54%; stage balance spread 100.8 ps at SS (limit 188.6 ps); SLVT 7.4% of cells; worst data net 32 sinks; 296 of 296 pass-through bits in exactly 2 stages; search latency 6 cycles (limit 10). Clock insertion at SS: 177 ps on ``clk`` with 34 ps of skew.

Diagnosis
---------

- M7.W.2: the markers are boxes about 1.39 um wide and 0.26 um tall near y = 55.5 um and 56.0 um, where the via stacks from the M7 stripes up to an M8 stripe land; the stacks' M7 pads are wider than the 640 nm that M7 allows horizontally. The database holds 400 such via shapes on M7.
- V0.M1.AUX.3: one marker at (161.36, 21.20), inside a standard cell's pin area, not yet traced to its cell.
- Record: no run had been recorded yet.
- Utilisation: the outline was sized for 54% before the clock tree, hold buffers and repair, which added 2.5 points.

The fixes follow in the next runs: narrower M7 landing pads, the outline sized for 54% at the final layout, and a recorded run.
