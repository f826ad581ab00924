S8 and S9: both releases from a clean checkout
===============================================

A fresh clone of commit 5250c00 with an empty build folder, beside the lock so that the lock check compares it, ran ``make signoff`` (release 1.0, run S8) and then ``make eco1-release`` (release 1.1, run S9) in one job at 8 threads.

S8, release 1.0
---------------

The flow rebuilt release 1.0's database with the ECO stage that now takes its input, output and parasitics from settings (EC-2). Sign-off gave ``SIGNOFF PASS bru: 30 passed``, with the record check against S3's figures; the own measurements passed 7 of 7, the scan shift test passed on all 16 chains (540 and 541 ``clk`` flops, 175 ``hclk``), and the checks of the views 5 of 5. Its figures equal S3's to the last digit::

    setup_slack_ns=0.031558 hold_slack_ns=0.005483 power_mw=74.853 cell_area_um2=6455.4 die_area_um2=25110

S9, release 1.1
---------------

The ECO ran on S8's database: synthesis of the patched copy, ``13_patch`` (554 cells copied, 3 leaf buffers, 80 gates swept, 2,606 fillers given way, 833 nets routed again, as in E1), sign-off's extraction of ``13_patch``, ``14_eco`` and the views. Sign-off gave ``SIGNOFF PASS bru_eco1: 31 passed``, with the record check against S7's figures and the rebuilt [frozen] table equal to the committed one; its figures equal S7's to the last digit::

    setup_slack_ns=0.030859 hold_slack_ns=0.006768 power_mw=74.955 cell_area_um2=6520.7
    cells_added 560, cells_removed 80, cells_resized 2, cells_moved 0, nets_rerouted 995

The own measurements passed 7 of 7, the scan shift test passed on all 16 chains (557, 543 and 554 on the changed ``clk`` chains, 223 on ``hclk``), the checks of the views 5 of 5, and the ECO's LEF equalled release 1.0's.

The release run (``signoff run signoff/bru_eco1.toml --release``) then gave ``SIGNOFF PASS bru_eco1: 32 passed``, its record check within 2% of S7's figures and its faults check 6 of 6: each of the five checks of the views passed on release 1.1's views and failed with the planted reason on a bad copy, and the LEF comparison with release 1.0 failed on a copy with a moved pin.

Time: 113 minutes for both releases together, while CI ran beside them for 21 of them.
