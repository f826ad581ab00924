S2: sign-off run on the 54% outline
===================================

The whole sign-off command ran on R3's layout, rebuilt from commit 822b51c by ``make signoff SIGNOFF_FLAGS=--record``, which also ran the project's own measurements and wrote ``runs/signoff.csv``.

Verdict
-------

::

    SIGNOFF PASS bru: 29 passed; not applicable: frozen, antenna, levels, faults, record

Excerpts
--------

::

    slack setup/func/SS    pass 0.016884 ns, mv_tvalid to u_mvin.ready_q/D
    slack hold/func/SS     pass 0.025395 ns, u_pxin.bank_data_q[84]/QN to u_bg0.rd_data_q[31]/SI
    slack setup/func/FF    pass 0.2409 ns, mv_tvalid to u_mvin.ready_q/D
    slack hold/func/FF     pass 0.0078 ns, u_res.g_entry[3].word_q[43]/QN to u_res.g_entry[3].word_q[42]/SI
    slack setup/shift/SS   pass 0.7405 ns, u_ahb.cfg_cols_q[6]/QN to u_cdc.frame_cols_q[6]/D
    slack hold/shift/FF    pass 0.0078 ns, u_res.g_entry[3].word_q[43]/QN to u_res.g_entry[3].word_q[42]/SI
    clocks                 skew 19.7 ps, insertion 186 ps at SS, port skew 11.2 ps, clock slew 43.8 ps at TT
    power total            pass 74.21 mW on the run test=workload, mode func, corner TT (macros 54.97 mW, leakage 1.21 mW)
    ir drop/VDD            pass 1.8039 % (at most 3), 12.6 mV at (34.182, 108.27)
    ir drop/VSS            pass 1.2693 % (at most 3), 8.88 mV at (34.182, 108.54)
    drc                    pass 3 of 3 items
    lvs                    pass 7 of 7 items
    mutants all            pass 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
    mutants control        pass 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
    coverage               lines 99.13 %, branches 97.57 %
    UTILISATION PASS: 54.03 % (target 54 %, allowed 53.0 to 55.0 %)
    BALANCE PASS: spread 144.4 ps at SS (tree 868.5 ps, accumulate 724.2 ps), allowed 188.6 ps
    VT_MIX PASS: SLVT 5.79 % of 41180 cells, limit 25 %

The worst setup path in ``func`` enters at the port ``mv_tvalid`` with its 380 ps budget and ends at the vector ingest's ready register; the worst hold paths are scan-shift links between neighbouring flops.

Surviving mutants
-----------------

- ``bru_res.sv`` line 135, a bit of ``left_x_q``'s reset value: the left vector is read only for column 1 and up, after the left macroblock's word has loaded it in the same frame.
- ``bru_sync.sv`` line 15, the clear of the done-acknowledge synchroniser held off: its stages follow an acknowledge that is cleared on the first edge of any reset, so the difference lasts about one ``hclk`` and three ``clk`` cycles inside a reset of the specified minimum length.
- ``bru_seq.sv`` line 200, ``frame_on_q`` stuck at 1 in the normal-end condition: it matters only if a last-of-frame word is taken while no frame runs and the frame was not killed, which follows only a normal end or a reset that empties the result FIFO.
- ``bru_cand.sv`` line 169, the median also written at count 14: the nine ranks differ, so the median is written at one of counts 5 to 13, and the write at 14 comes after its only use.

Not run
-------

Nothing of the command was skipped; antenna is not applicable, since ASAP7 has no antenna rules. The DRC deck ran on its sample of the die's windows.
