S3: sign-off run on the ECO's layout
====================================

The whole sign-off command ran on R6's layout (commit b9156fe: the stream input registers, the 407-row outline, the grid for a 43.2 um feed, the ECO stage) with the outline in the limits, by ``make signoff SIGNOFF_FLAGS=--record``, which also ran the project's own measurements and the scan shift test and wrote ``runs/signoff.csv``.

Verdict
-------

::

    SIGNOFF PASS bru: 29 passed; not applicable: frozen, antenna, levels, faults, record

Excerpts
--------

::

    slack setup/func/SS    pass 0.031558 ns, u_cost.sad_q[3][4][2]/QN to u_cost.position_q[4][23]/D
    slack hold/func/SS     pass 0.02424 ns, scan_in[15] to u_ahb.frames_done_q[15]/SI
    slack setup/func/FF    pass 0.26938 ns, res_ready to u_res.g_entry[1].word_q[14]/D
    slack hold/func/FF     pass 0.005483 ns, px_tdata[115] to u_px_slice.main_data_q[115]/D
    slack setup/shift/SS   pass 0.67355 ns, u_ahb.cfg_rows_q[3]/QN to u_cdc.frame_rows_q[3]/D
    slack hold/shift/FF    pass 0.005483 ns, px_tdata[115] to u_px_slice.main_data_q[115]/D
    electrical             pass 19 of 19 items (17 slew misses before the ECO)
    clocks                 skew 25.4 ps, insertion 184.5 ps at SS, port skew 11.2 ps, clock slew 45.7 ps at TT
    power total            pass 74.85 mW on the run test=workload, mode func, corner TT (macros 55.01 mW, leakage 1.21 mW)
    ir drop/VDD            pass 2.5513 % (at most 3), 17.9 mV at clkbuf_macro_u_vec1_u_ram (38.232, 110.97)
    ir drop/VSS            pass 1.7907 % (at most 3), 12.5 mV at _39065_ (109.89, 110.16)
    drc                    pass 3 of 3 items, 258 rules, no judged marker
    lvs                    pass 7 of 7 items
    mutants all            pass 90 % (at least 85), 27 of 30 caught
    mutants control        pass 95 % (at least 70), 19 of 20 caught
    goals                  die 224.1 x 112.05 um, 25,110 um2 (24,620 to 25,120), aspect 2.0, mb_cycles 382

Own measurements on S3's files::

    UTILISATION PASS: 54.30 % (target 54 %, allowed 53.0 to 55.0 %)
    BALANCE PASS: spread 100.9 ps at SS (tree 862.2 ps, accumulate 761.3 ps), allowed 188.6 ps
    VT_MIX PASS: SLVT 5.42 % of 41902 cells, limit 25 %
    FANOUT PASS: worst data net _10486_ with 32 sinks, 0 nets over 32
    LATENCY PASS: 296 of 296 pass-through bits in exactly 2 register stages; search latency 6 cycles
    IO_PATHS PASS: no path from an input port to an output port in func at SS (568 inputs, 414 outputs); 33 more from the exempt hresetn
    SCAN PASS: 16 chains of 540 541i 541i 540 541i 541i 541i 540 541i 541i 541i 540 541i 541i 541i 175i flops

Against S2
----------

=========================  ================  ================
Figure                     S2                S3
=========================  ================  ================
Setup, SS                  +16.9 ps          +31.6 ps
Hold, FF                   +7.8 ps           +5.5 ps
Die                        24,869 um2        25,110 um2
Utilisation                54.03%            54.30%
Placed cells               41,180            41,902
IR drop, VDD / VSS         1.80 / 1.27%      2.55 / 1.79%
Feed pitch                 21.6 um           43.2 um
Power, TT, workload        74.2 mW           74.9 mW
Stage spread               144.4 ps          100.9 ps
SLVT                       5.8%              5.42%
=========================  ================  ================

The worst setup path moved from the vector port into the cost stage, since the input registers take the ports' logic off the paths from the pins. Hold at FF fell by 2.3 ps: its worst path now runs from ``px_tdata`` straight into the pixel input register, with the specification's minimum input delay of 0 ps. The DRC deck ran on the command's sample of the die's windows, as in S2.

Surviving mutants
-----------------

S3's draw leaves four survivors, the same as S2's draw. Each was worked through the RTL:

- 7, reset value of ``u_res.left_x_q`` (bit 3): the register is read only for column 1 and up, and C1 waits until the left macroblock's final vector has loaded it.
- 18, ``u_cdc.u_done_ack_sync`` not cleared by the other domain's reset: its input is cleared within about one ``hclk`` cycle of either reset's asynchronous assertion, so the difference is gone within about one ``hclk`` and three ``clk`` cycles, inside a reset of the specified minimum length.
- 25, ``frame_on_q`` stuck at 1 in the normal-end condition: it matters only if a last-of-frame word is taken with no frame running and no kill, which cannot happen after a normal end or after ``rst_n``, since ``rst_n`` empties the result FIFO.
- 99, the C0 median also loaded at count 14: that load comes after count 14's only use.

A draw with seed 2 (not part of S3) left 2, 26, 29, 90, 105 and 114, and caught 108, the vector ingest's write-register mutant, with the row-end sweep of test=edges. Its survivors: 2 and 114 keep a beat in the cycle of a framing error or a kill, and the kill empties the buffer and the pending writes before that beat is written; 26, 29 and 105 change the median selection only at counts where the stable ranks load no median, or before count 14 overwrites it; 90 loads the C0 address every cycle, while the issue pointer that it follows cannot move between a C0 request and its two reads.

Release run S4
--------------

``signoff run signoff/bru.toml --release`` ran on the same files at commit a55ff7d, which holds S3's record. It adds the release bars and the ``rtl`` check, and compares the figures with the record::

    SIGNOFF PASS bru: 30 passed; not applicable: frozen, antenna, levels, faults

Nothing stands open in a pending list.

Views
-----

``make views-check`` on S3's views, in the working build and again from a clean checkout::

    VIEWS LIBERTY SS FAIL: mv_: model 64.11 ps, flat 69.74 ps
    VIEWS LIBERTY FF PASS: every group within 5 ps of flat timing, every timed port with its arcs
    VIEWS LEF PASS: 984 signal pins as in the DEF, obstructions over M1 M2 M3 M4 M5 M6 M7, VDD and VSS on M9
    VIEWS NETLIST PASS: bru.v proved equal to the RTL
    VIEWS SDC FUNC SS PASS: setup and hold within 2 ps of sign-off
    VIEWS SDC SHIFT SS PASS: setup and hold within 2 ps of sign-off
    VIEWS GDS PASS: top cell bru, 406522 instances of 198 masters, pins, labels and routed layers as in the DEF, 9 SRAMs in place

The first run of the check failed at SS on the ``mv_`` group: model 64.11 ps against 69.74 ps flat. Every other group lay within 0.9 ps. The group's worst path runs from ``mv_tvalid`` through an INVx1 that drives 14 fF at a 154 ps slew into an AO331x1 at the vector input register's D pin. The layout tool, which writes the model, gave that AO331x1 79.3 ps from its tables, as the open timer does, and then 5.2 ps more because two of its inputs carry copies of one signal and switch together. Sign-off and the open timer take such inputs one at a time. The timing-model sessions now take them one at a time too (the views hook in ``tools/``), and the flow's own stages keep the layout tool's default. OpenROAD's own model writer was tried as well, from the same session as the flat side: it read 15 to 29 ps away from flat timing at SS in every group, and 3 to 8 ps at FF. Its cause was not looked into, and that writer was not taken further.

=====================  ==============  ==============  ===========
``mv_`` setup at SS    Model (ps)      Flat (ps)       Gap (ps)
=====================  ==============  ==============  ===========
Before                 64.11           69.74           -5.63
After                  69.79           69.74           +0.05
=====================  ==============  ==============  ===========

After the change, ``make views-check`` on S3's views passed all five checks::

    VIEWS LIBERTY SS PASS: every group within 5 ps of flat timing, every timed port with its arcs
    VIEWS LIBERTY FF PASS: every group within 5 ps of flat timing, every timed port with its arcs
    VIEWS LEF PASS: 984 signal pins as in the DEF, obstructions over M1 M2 M3 M4 M5 M6 M7, VDD and VSS on M9
    VIEWS NETLIST PASS: bru.v proved equal to the RTL
    VIEWS SDC FUNC SS PASS: setup and hold within 2 ps of sign-off
    VIEWS SDC FUNC FF PASS: setup and hold within 2 ps of sign-off
    VIEWS SDC SHIFT SS PASS: setup and hold within 2 ps of sign-off
    VIEWS SDC SHIFT FF PASS: setup and hold within 2 ps of sign-off
    VIEWS GDS PASS: top cell bru, 406522 instances of 198 masters, pins, labels and routed layers as in the DEF, 9 SRAMs in place
    views check: 5 passed, failed: none

Every group lies within 0.6 ps of flat timing at SS and within 0.02 ps at FF.

The bad copies had a fault of their own. Their case folders linked ``11_final.def``, while the LEF and GDS checks read the ECO's ``12_eco.def``, so those two checks failed on a missing file and not on the moved pin or the shifted SRAM. The case folders now link every DEF of the build, and a bad copy counts only if its check fails with the planted reason. Run so, all five checks failed for their planted reasons: the moved ``mv_tvalid`` pin, the missing ``res_ready`` setup arc at SS and hold arc at FF, ``NOT-EQUIVALENT`` from the equivalence job, ``u_cur.u_ram`` 1 um off its place, and ``func`` setup at SS 496 ps below sign-off's.
