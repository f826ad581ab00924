E2: the motion interrupt as a metal-only ECO of release 2.0
===========================================================

Release 2.1 adds the MOTION interrupt and reads ID 0x42525503 (interface description, section Registers; specification, section Release 2.1). It is made on release 2.0's routed and filled database ``12_eco``, which this checkout's flow rebuilds byte for byte, with every cell in its place: the committed RTL, model, bench and scripts stay release 2.0's, ``eco/motion_irq.patch`` changes a copy, and two stages change the wiring. Sign-off run S17 judged the result with ``signoff/bru_1200_eco1.toml`` on commit 1059fb2.

What was patched
----------------

- RTL: ``bru_ahb`` holds IRQ_EN[2], IRQ_STATUS[2] and the frame-end event one ``hclk`` cycle late, reads them at bit 2 of offsets 0x00C and 0x010, and ORs the third term into ``ahb_irq``; ID reads 0x42525503. Synthesized afresh, the patched RTL gives 35,608 cells, the reference of sign-off's equivalence.
- Patch stage ``13_patch`` (``eco/13_patch.tcl``): the change stands in ``eco/motion_irq.tcl`` as 26 gates and 3 flip-flops in spare masters, each reading release 2.0's signals by a trace from a named register or port, checked cell by cell. The flip-flops are the ``hclk`` spares at places 226, 192 and 191 of chain 15; each gate goes to the free spare of its master nearest the cells that its nets reach. The three ports' own buffers take the new nets.
- Routing stage ``14_eco`` (``eco/route_changed.tcl``): the nets whose pins changed are routed on M2 to M5 while every other signal net is held as a special net, so the router keeps its wires and routes around them. A net whose old wire reached a pin that left it (a tie net, an output buffer's old input) is routed anew; a tapped net keeps its wire and gains a branch.

======================================  ============================================================
Item                                    Count
======================================  ============================================================
Spares used                             29: 3 SDFHx1, 7 NAND2x1, 9 NOR2x1, 8 AO21x1, 1 OA21x2, 1 BUFx2
Spare groups used                       11, their cells 8 to 45 um from the centre of the register slave's flip-flops
Nets routed again                       66: 26 new, 26 tapped, 14 that lost a pin
Nets held that the router freed         0
Wire added                              M4 837 um, M5 706 um, M3 2 um; M2 19 um less
Vias added                              V1 26, V2 66, V3 134, V4 242
Router violations                       0
Cells added, removed, moved, resized    0, 0, 0, 0
======================================  ============================================================

Masks
-----

``make eco21-mask-check`` merges each layer of both GDS files flat and compares them. V1 to V4 and M2 to M5 differ from release 2.0's; V0, M1, V5 to V8 and M6 to M9 are identical::

    layer   polygons     area_um2
    M1             0     0.000000
    V1           148     0.047952
    M4           215    26.238744
    M5           136    17.157120
    M6             0     0.000000
    masks changed: V1 M2 V2 M3 V3 M4 V4 M5
    MASKS PASS

The check was seen to fail on a copy of the GDS with a 0.1 um square added on M1 (``MASKS FAIL: M1 changed, outside M2 M3 M4 M5 V1 V2 V3 V4``).

Sign-off S17
------------

``make eco21-signoff SIGNOFF_FLAGS=--record`` on commit 1059fb2 gave ``SIGNOFF PASS bru_1200_eco1: 30 passed`` (antenna, levels, faults and record not applicable), then the own measurements 7 of 7, the scan shift test, four of the five checks of the views, the LEF equal to release 2.0's and the mask check, all passing; the netlist view's check failed with no answer, and passed once run without synthesis hints (below). Lines of its report::

    setup/func/SS   0.029738 ns (at least 0), res_ready to u_res.g_entry[2].word_q[39]$_SDFFE_PP0P_/D
    hold/func/FF    0.008366 ns (at least 0), spare_r0_c9_flop0/QN to u_ref.row_q[15]$_SDFF_PP0_/SI
    setup/shift/SS  0.60875 ns (at least 0), u_ahb.cfg_cols_q[0]$_SDFFE_PP0P_/QN to u_cdc.frame_cols_q[0]$_SDFFE_PP0P_/D
    drop/VDD        1.8144 % (at most 3), 12.7 mV at u_prev.u_ram (90.744, 101.232)
    drop/VSS        2.6074 % (at most 3), 18.3 mV at _64373_ (100.467, 111.78)
    power total     85.7 mW on the run test=workload,cases=cases, mode func, corner TT
    frozen          base_layers, clock_tree, ports, pins, pin_order, outline, layers V5 to V8 and M6 to M9: 0 changes
    goals           cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0 (each at most 0), nets_rerouted 66 (at most 66)
    mutants         27 of 30 caught, 19 of 20 in control; coverage 99.47 % of lines, 98.05 % of branches

The worst setup and hold paths are release 2.0's. S15 read +28.8 ps on the same ``res_ready`` path and +8.4 ps on the same hold path; the 0.9 ps of setup gained lies in the extraction of a layout whose cells did not move, and its cause was not traced. The new paths have hundreds of picoseconds of margin at ``hclk``'s 2.5 ns (``runs/paths/eco21``):

=================================================  ================  ==============
Path                                               Setup at SS (ps)  Hold at FF (ps)
=================================================  ================  ==============
``ahb_hwdata[2]`` into the new flip-flops          +1,215.9          +24.5
to ``ahb_hrdata[0]``                               +658.5            +142.5
to ``ahb_hrdata[2]``                               +630.9            +123.9
to ``ahb_irq``                                     +1,100.7          +135.5
into IRQ_EN[2] (``spare_r0_c3_flop1/D``)           +415.7            +24.5
into MOTION (``spare_r0_c4_flop0/D``)              +486.1            +69.8
into the late event (``spare_r0_c4_flop1/D``)      +506.1            +91.1
=================================================  ================  ==============

The setup figures into the flip-flops start at ``hresetn``, whose synchronised reset clears them through D; no timing repair was needed. The scan shift test gave release 2.0's chain lengths (548, 14 x 549 and 227).

The pictures show the used spares and the 66 rerouted nets alone, with the macros; the change lies in the south-west quarter, between the AHB pins and the register slave.

.. image:: ../doc/images/bru_eco21_spares.png

Release run S18
---------------

``make eco21-release SIGNOFF_JOBS=8`` from a clean clone of commit e1dc130, beside the lock and with an empty build folder, ran in 74.5 minutes and ended with status 0. The flow rebuilt release 2.0's ``12_eco`` with the same DEF as the working build, and the patch and routing stages the same ``14_eco.def``. Its sign-off run gave ``SIGNOFF PASS bru_1200_eco1: 31 passed; not applicable: antenna, levels, faults`` with the record check 20 of 20 (every figure equal to S17's), and then every own check passed: the measurements 7 of 7, the scan shift test, the five checks of the views (the netlist proved equal to the patched RTL), the LEF equal to release 2.0's, and ``masks changed: V1 M2 V2 M3 V3 M4 V4 M5``. Its release run gave ``SIGNOFF PASS bru_1200_eco1: 32 passed; not applicable: antenna, levels``::

    faults   views_lef_differs_from_release_2_0   the command exited with 2 and printed 'ECO21 LEF FAIL'
    faults   masks_m1_shape_added                 the command exited with 2 and printed 'MASKS FAIL: M1 changed'
    faults   views_netlist_changed_cell           the command exited with 2 and printed 'Verdict: NOT-EQUIVALENT'
    coverage lines                                99.313 % (at least 90), the bench alone
    mutants  all                                  90 % (at least 85), 27 of 30 caught
    record   setup_slack_ns                       0.029738, recorded as 0.029738

What failed on the way
----------------------

- Slew: the first routed patch read 348 ps of slew at SS on the read phase's net (``_09235_``) against the limit of 320 ps, on all 16 of its pins. The AND3x1 that makes the read phase already drives the whole read mux, and the patch hung three AO21 inputs on it, 31 to 41 um away. A spare BUFx2 near the read mux now drives those three, and the net's slew passes.
- Frozen M1: with M1 in the frozen layers, sign-off's frozen check failed ``layer/M1`` with 56 changes, each a new VIA12. A V1 via carries an M1 pad, and every new connection to a cell's pin needs one, so no metal-only change can keep sign-off's M1 unchanged. The merged M1 mask of the GDS is identical to release 2.0's, since each pad lies inside the pin it lands on. M1 left the frozen layers, and the mask check holds every mask (review row M21-L10).
- Power: the first layout run named the workload as release 2.0's run; the patched copy's runs carry their case folder, and the power and drop checks stopped until the configuration named ``test=workload,cases=cases``.
- Extra bench: the clamp case ran the main line's bench against the patched RTL, whose ID and IRQ_STATUS differ, so coverage and mutants stopped; the configuration now names the patched bench.
- Netlist view: in S17's make the check of the views' netlist failed. The flow's equivalence job read the synthesis stages of the patched RTL as hints, but the ECO's netlist is release 2.0's synthesis with the patch, and the job paired none of its registers (612 without partner) and gave no answer (exit 2). Run without hints, it proves ``bru.v`` equal to the patched RTL in 30 s, and a copy with one AND2 made an OR2 reads NOT-EQUIVALENT; the ECO's views check now runs it so (commit e1dc130). Sign-off's own equivalence and RTL checks passed on the same netlist in S17.

Unchecked
---------

- The late frame-end flip-flop's clear through ``hresetn`` is not seen at the ports: ``hresetn`` also clears MOTION_COUNT, which qualifies the set, so a mutant there would survive.
- The SRAM views are typical-only, so timing and power through them are estimates, as for release 2.0.
- The DRC deck ran on sign-off's sample of the die's windows; the change's neighbourhood was not checked window by window.
