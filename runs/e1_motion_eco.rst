E1: the motion-statistics ECO on release 1.0's routed database
===============================================================

Release 1.1 adds MOTION_LEVEL and MOTION_COUNT and changes the ID (interface description, section Registers). It is made as an ECO on release 1.0's routed and filled database ``12_eco``: the committed RTL, model, bench and scripts stay release 1.0's, ``eco/motion_stats.patch`` changes a copy, and two stages change the layout. Sign-off run S7 judged the result with ``signoff/bru_eco1.toml``.

What was patched
----------------

- RTL: ``bru_ahb`` holds MOTION_LEVEL, its captured copy and MOTION_COUNT, and reads both at offsets 0x02C and 0x030; ID reads 0x42525502. ``bru_cdc`` carries the level with the frame's configuration, compares each result word's cost as it leaves, and counts on ``clk`` without a reset. ``bru`` joins them. The synthesized patched netlist has 79 registers that release 1.0 lacks: 48 on ``hclk`` and 31 on ``clk``.
- Patch stage ``13_patch``: the patched netlist's cones of the 79 new registers and of ``ahb_hrdata[17:0]`` were copied into the database, 552 cells with the registers as their scan twins, each read-data cone joined at its port buffer (EC-1). ``ahb_hwdata[16]`` and ``[17]``, which release 1.0 never read, got port buffers. 80 gates of the old read-data cones were swept. The new flops hang on three copies of leaf buffers (31, 24 and 24 sinks), each on the parent net of the nearest leaf, since every leaf of the tree already drives its 32 sinks. Each new flop went into the chain of its clock ahead of the nearest flop there.
- Repair stage ``14_eco``: release 1.0's ECO script, from ``13_patch`` to ``14_eco`` at sign-off's parasitics of ``13_patch`` (EC-2), with every start cell and its fill kept in place (EC-5) and 6 ps of hold in hand at FF.

=====================  =========  ===========================================================
Chain                  1.0 flops  1.1 flops
=====================  =========  ===========================================================
1, ``clk``             541        557
2, ``clk``             541        543
4, ``clk``             541        554
15, ``hclk``           175        223
others                 540, 541   unchanged
=====================  =========  ===========================================================

Cells and nets
--------------

===================================  ==========  ===========  ===================
Figure                               Patch       Repair       Sign-off S7, frozen
===================================  ==========  ===========  ===================
Cells added                          557         3            560
Cells removed                        80          0            80
Cells resized                        .           2            2
Start cells moved                    0           0            0
Fillers that gave way                2,606       8            not judged
Nets routed again                    833         9            995
===================================  ==========  ===========  ===================

Both resized cells became smaller (``rebuffer470`` INVx2 to INVx1, ``input4426`` BUFx3 to BUFx2, both RVT) and kept their origins. The repair added a slew buffer and two hold buffers. New cells lie at most 8.4 um from the places aimed at, the mean of the cells that each shares a net with. Sign-off counts a net as routed again wherever its wires differ from the start's, which also takes in neighbours that the router moved, so its 995 exceed the stages' 842 touched nets.

Slack and IR drop
-----------------

==============================  =================  ==========================  ==========================
Figure                          Release 1.0, S3    Patched, before repair      Release 1.1, S7
==============================  =================  ==========================  ==========================
Setup, ``clk``, SS              +31.6 ps           +30.4 ps                    +30.9 ps
Hold, FF                        +5.5 ps            +4.1 ps                     +6.8 ps
Slew misses (repair's timer)    0                  40                          0
IR drop, VDD / VSS              2.55 / 1.79%       .                           2.55 / 1.79%
Power, TT, workload             74.9 mW            .                           75.0 mW
Cells placed                    41,902             .                           42,382
Utilisation                     54.30%             .                           54.56%
==============================  =================  ==========================  ==========================

The "before repair" column is the repair script's own timing at sign-off's parasitics of ``13_patch``. The 40 slew misses (364 ps against 320) were the scan-enable pins of one net of the ``scan_en`` tree, which had taken the scan enables of most new ``hclk`` flops; the repair's electrical step split it with a buffer (``load_slew9230``). The patch joins each new flop's scan enable to its chain neighbour's net, and spreading them over several nets would have left that buffer out.

Sign-off S7
-----------

``make eco1-signoff SIGNOFF_FLAGS=--record`` on commit 16f7837 gave ``SIGNOFF PASS bru_eco1: 30 passed`` (antenna, levels, faults and record not applicable), then the own measurements 7 of 7, the scan shift test and the five checks of the views, all passing, and the ECO's LEF equal to release 1.0's, in 33 minutes. Lines of its report::

    setup/func/SS   0.030859 ns (at least 0), u_cdc.frame_ratio_y_q[10]$_SDFFE_PP0P_/QN to u_mvin.r2_high_q[1][22]$_SDFFE_PP0P_/D
    hold/func/FF    0.006768 ns (at least 0), u_cost.group_q[4][15]$_SDFF_PP0_/QN to u_cdc.motion_count_q[11]$_DFFE_PP_/SI
    setup/shift/SS  0.67157 ns (at least 0), u_ahb.cfg_rows_q[3]$_DFFE_PP_/QN to u_cdc.frame_rows_q[3]$_SDFFE_PP0P_/D
    drop/VDD        2.5521 % (at most 3), 17.9 mV at clkbuf_macro_u_vec1_u_ram (38.232, 110.97)
    drop/VSS        1.791 % (at most 3), 12.5 mV at _39065_ (109.89, 110.16)
    power total     74.96 mW on the run test=workload,cases=cases, mode func, corner TT
    frozen          ports, pins, pin_order, outline, placement, clock_tree: 0 changes beyond the 80 and 82 listed
    goals           cells_moved 0 (at most 0), cells_added 560 (at most 560), cells_removed 80 (at most 80),
                    cells_resized 2 (at most 2), nets_rerouted 995 (at most 995)
    mutants         26 of 30 caught, 19 of 20 in control; coverage 99.31 % of lines, 97.85 % of branches

The scan test shifted all 16 chains (540, 557, 543, 540, 554, 541, 541, 540, 541, 541, 541, 540, 541, 541, 541 and 223 flops) from zeros, ones, random and unknown starts. The Liberty check read every port group within 5 ps of flat timing (``mv_`` at SS: model 69.71 ps, flat 69.67 ps).

The ECO's goals are the figures of this run: no start cell moved, 560 cells added, 80 removed, 2 resized and 995 nets routed again.

The close view of the new cells, without the other cells and wires, shows them in the south-west quarter, between the AHB pins and the result FIFO; the three repair buffers lie elsewhere on the die.

.. image:: ../doc/images/bru_eco1_cells.png

What failed on the way
----------------------

- New flops on the existing leaves: the first patch put up to 10 new flops on each of ten leaves of the tree. Every leaf already drives 32 sinks, the fanout limit, so after the repair nine leaf buffers stood over it, with up to 42 sinks, since repair does not mend clock nets. The patch now adds leaf buffers instead.
- Count path: with the comparison and the increment in one cycle, the repair's own extraction read -10.3 ps of setup at SS after the repair, from ``u_res.g_entry[0].word_q[22]`` to ``u_cdc.motion_count_q[11]``: the 18-bit comparison had been mapped as a chain of eight OA332 gates (450 ps), and the capture leaf arrived 26 ps before the launch leaf. The comparison is now registered ahead of the adder (``motion_word_q``), so a word adds to the count one cycle after it leaves. The frame-end event still crosses at least one ``hclk`` cycle later.
- Fill under except: the first [frozen] table listed the 2,635 removed fillers. Sign-off's placement check does not judge fill, and it failed the list with "2635 frozen.except names that match no change". The table now lists the 80 removed cells and the 82 changes to the clock tree (the 79 new flops and 3 buffers), and the reason gives the fillers' count.
- First sign-off checks of the patched layout: ``electrical`` failed ``port_buffers`` on ``ahb_hwdata[16]`` and ``[17]``, read by the new cones straight from their ports, and the least hold slack was +2.5 ps, on ``ahb_hwdata[17]`` into ``u_ahb.motion_level_q[17]``. The new scan links read +4.5 to +4.8 ps. The patch now buffers such inputs, and the repair keeps 6 ps of hold in hand.
- Parasitics: the first port buffers and their output nets shared one name, and sign-off's extraction annotated neither net. They now have names of their own.
- Make: the ECO's make file set its final stage after including the flow's, whose rules had read release 1.0's stage as they were parsed, so the views asked for ``12_eco`` in the ECO's folder and make began the whole flow there. It was stopped at the clock tree, and the ECO's settings now come ahead of the include.

Unchecked
---------

- The SRAM views are typical-only, as in release 1.0, so timing and power through them are estimates.
- The scan shift test runs without delays; the new scan links are timed by sign-off in ``shift``.
