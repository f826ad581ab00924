S5 and S6: release 1.0 from a clean checkout
============================================

``make release`` ran twice, each time from a fresh clone with an empty build folder, at 8 threads and ``-j 8``. It runs the whole flow to GDS with the ECO, the views, the sign-off run with the record check, the own measurements, the scan shift test and the checks of the views, and then the release run. The layout is that of S3 (commit b9156fe); only the views and the release checks changed.

S5: faults read the real build
------------------------------

S5 ran on commit 8288d84. Its sign-off run, own measurements, scan test and views checks passed, with S3's figures to the last digit. The release run failed its new faults check::

    FAIL  faults       0 of 5 items passed, 213 s
            fail views_lef_moved_pin: the command exited with 0 and did not print 'views lef: pin mv_tvalid: shapes'
            error views_liberty_dropped_arc: the command fails without the fault: VIEWS LIBERTY SS FAIL: Error: 164 .../views_check/liberty/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib line 1, syntax error
    SIGNOFF FAIL bru (not signed off): 30 passed; failed: faults; not applicable: frozen, antenna, levels

The make that started the release run exports ``FLOW_BUILD``, and the make of each fault's command took it. Every fault's check therefore read the real build, in which the planted damage did not lie, so the damaged copies passed. The checks of all five faults also ran at once in one work folder, so one session read a Liberty copy while another wrote it. The same faults had passed when the sign-off command was started from a shell. The fix: each fault's command names ``build/flow`` and ``design.json``, and the flow makes a build folder given on the command line absolute, since its equivalence recipe changes folder. Started from make with ``--only faults``, the five then passed in 880 s, each in its own copy.

S6: the release
---------------

S6 ran on commit 6c962d3::

    SIGNOFF PASS bru: 30 passed; not applicable: frozen, antenna, levels, faults

    UTILISATION PASS: 54.30 % (target 54 %, allowed 53.0 to 55.0 %)
    BALANCE PASS: spread 100.9 ps at SS (tree 862.2 ps, accumulate 761.3 ps), allowed 188.6 ps
    VT_MIX PASS: SLVT 5.42 % of 41902 cells, limit 25 %
    FANOUT PASS: worst data net _10486_ with 32 sinks, 0 nets over 32
    LATENCY PASS: 296 of 296 pass-through bits in exactly 2 register stages; search latency 6 cycles
    IO_PATHS PASS: no path from an input port to an output port in func at SS (568 inputs, 414 outputs); 33 more from the exempt hresetn
    SCAN PASS: 16 chains of 540 541i 541i 540 541i 541i 541i 540 541i 541i 541i 540 541i 541i 541i 175i flops

    views check: 5 passed, failed: none

The sign-off figures equal S3's: setup +31.558 ps at SS, hold +5.483 ps at FF, 41,902 placed cells, 54.30% utilisation, IR drop 2.551% on VDD, 74.85 mW at TT, ``mb_cycles`` 382.

=========  =============================  =============================
Group      Liberty setup at SS, gap (ps)  Liberty hold at FF, gap (ps)
=========  =============================  =============================
``pt_``    -0.33                          -0.01
``mv_``    +0.05                          0.00
``px_``    +0.01                          +0.01
``res_``   -0.09                          -0.02
``ahb_``   -0.58                          +0.01
``scan_``  -0.27                          +0.02
=========  =============================  =============================

The written constraints give sign-off's worst slack within 0.22 ps in both modes at SS and FF.

The release run that followed (``signoff run signoff/bru.toml --release``, in ``build/signoff/release``) passed, with the lock compared and nothing open::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  faults       5 of 5 items passed, 320 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS bru: 31 passed; not applicable: frozen, antenna, levels

Its faults check ran each of ``make views-check-lef``, ``-liberty``, ``-netlist``, ``-gds`` and ``-sdc`` on a clean copy, where it passed, and on a copy damaged by ``checks/views/bad_copy.sh``, where it failed with the planted reason. ``make release`` took 58 minutes in all.
