S14, S15 and S16: release 2.0 from a clean checkout, and release 1.0 rebuilt beside the new lock
================================================================================================

Each run started from a fresh clone of its commit with ``build/`` linked to an empty folder under ``/var/cache``, the lock beside the project, the flow at 8 threads and sign-off at 6 jobs.

S14: G4's layout, the fallback
------------------------------

``make release SIGNOFF_JOBS=6`` on commit 0292634, the layout of G4 with the outline's die area newly in the limits, ran while the attempt on the drop (G5, S13) was open, so that a release stood ready if the attempt failed. It took 67 minutes. The sign-off run gave ``SIGNOFF PASS bru_1200: 30 passed``, with the goal ``die_area_um2`` 25597 (at least 25340, at most 25850) and the record check equal to S12's figures to the last digit; the release run gave ``SIGNOFF PASS bru_1200: 31 passed`` with the five faults of the views caught. G5 then passed with a lower drop on both rails, so S14 is not the release.

S15: the release of 2.0
-----------------------

``make release SIGNOFF_JOBS=6`` on commit 34f2a95, the layout of G5 with S13's figures recorded and the SDC views written one corner at a time. It took 78 minutes. The flow rebuilt G5's ``12_eco.def`` byte for byte, and the sign-off run's 101 figures equal S13's but for the simulator's run time. Lines of the reports::

  sign-off run   SIGNOFF PASS bru_1200: 30 passed; not applicable: frozen, antenna, levels, faults
  release run    SIGNOFF PASS bru_1200: 31 passed; not applicable: frozen, antenna, levels
  lock           0 of 53 locked files are missing or changed; 0 pending rows are not on the locked list
  goals          die_area_um2 25597 (at least 25340, at most 25850); bench_mb_cycles 382 (at most 400)
  record         20 of 20 figures within 2% of runs/signoff.csv
  slack          setup/func/SS 0.02879 ns, res_ready to u_res.g_entry[2].word_q[39]/D
                 hold/func/FF  0.008366 ns, spare_r0_c9_flop0/QN to u_ref.row_q[15]/SI
  ir             drop/VDD 1.8144 %, 12.7 mV at u_prev.u_ram; drop/VSS 2.6073 %, 18.3 mV at (100.467, 111.78)
  power          85.69 mW on the run test=workload, mode func, corner TT
  faults         views_lef_moved_pin, views_liberty_dropped_arc, views_netlist_changed_cell,
                 views_gds_moved_sram, views_sdc_changed_budget: each check passed on the views and
                 failed on its bad copy with the planted reason

The own measurements passed 7 of 7 (utilisation 54.40%, stage spread 73.7 ps, SLVT 6.65% of 44,497 cells, fanout 32, both latencies, no input-to-output path but the exempt ``hresetn``), the chain trace and scan shift test passed on 16 chains (548, fourteen of 549 inverting, and 227 ``hclk`` flops inverting), and the checks of the views passed. The Liberty models lie within 0.10 ps of flat timing in every port group but ``ahb_`` at SS (-1.09 ps) and ``scan_`` at SS (-0.18 ps); the four SDC files reproduce sign-off's setup and hold slack to 0.00 ps.

S16: release 1.0 beside the new lock
------------------------------------

``make signoff SIGNOFF_JOBS=6`` on commit d99019d, release 1.0's recording commit, with the lock of the speed grade beside it. Every check but the lock passed, the record check found S3's figures to the last digit (setup +31.6 ps, hold +5.5 ps, IR 2.55% and 1.79%), and the verdict reads::

  FAIL  lock  2 of 3 items passed
        fail files: 16 of 53 locked files are missing or changed: signoff/bru_1200.limits.toml, tb/bru_tb.sv,
        tests/cases/abort/frames.hex, tests/cases/b2b/frames.hex, tests/cases/edges/frames.hex and 11 more
  SIGNOFF FAIL bru (not signed off): 29 passed; failed: lock

``signoff run signoff/bru_eco1.toml --only lock`` on release 1.1's commit b9e2310 reads the same 16 files. Release 1.1's own rebuild, ``make eco1-release``, was not run again.

Not checked: DRC beyond sign-off's 56 windows in each run.
