R6: closure with the stream input registers and the ECO stage
==============================================================

The layout of commit b9156fe: the RTL with the two-entry stream input registers, the outline held at 407 rows, the grid of R4, and the ECO stage on the routed database. Sign-off run S3 judged it.

Outline
-------

With the input registers the synthesized cells grew from 5,573.8 to 5,798.7 um2 (scan twins counted), and 54% asked for 408 rows, a die of 25,353 um2, over the outline goal of 24,620 to 25,120 um2. The outline now holds a row count: 407 rows give 224.10 x 112.05 um (25,110 um2), and the final utilisation is 54.30%.

ECO
---

The first full sign-off check of this layout failed the slew limit on 17 pins at SS (8 at TT), all on one net of the ``scan_en`` tree: an INVx1 that timing repair after the tree had put on it drove 37 fF across 65 um::

    fail slew/func/SS: 17 pins over; worst rebuffer7/A 0.5605 ns (at most 0.32), rebuffer6/A 0.5597 ns (at most 0.32)

The layout tool gives a net under case analysis an ideal slew (59 ps on ``rebuffer7/A``), so its repair never saw the miss; with the case analysis of ``scan_en`` and ``test_mode`` lifted it reads 560 ps, as sign-off does. The ECO stage judges and repairs slew, load and fanout that way. On sign-off's parasitics of 11_final it found the 17 misses, resized ``rebuffer5`` (INVx1 RVT to INVx2 SLVT) and ``rebuffer3133`` (INVx1 RVT to SLVT), and routed 4 nets again with no router violation and no other cell moved.

===============================  ========  =========================
Figure (ECO's timer, SS and FF)  Before    After
===============================  ========  =========================
Setup, worst                     +30.5 ps  +23.6 ps (own extraction)
Hold, worst                      +5.3 ps   +6.6 ps (own extraction)
Slew misses                      17        0
Cells added, resized             .         0, 2
Nets routed again                .         4
===============================  ========  =========================

The ECO reads sign-off's SPEF before and its own extraction after, so the two columns differ in extraction as well; sign-off S3 read +31.6 ps and +5.5 ps on its result.

Flow and sign-off slack
-----------------------

In R3 the flow read +2.9 ps of setup at SS and sign-off +16.9 ps on the same layout. The two figures came from different paths:

- ``mv_tuser`` to ``mv_tready``: the flow's worst, +2.95 ps, a port-to-port path. Both timers count its budgets from the same reference register, but the layout tool takes that pin's late arrival (200.4 ps) on the input side and its early arrival (167.6 ps, with the 5% early derate) on the output side, without reconvergence credit, so the path loses 32.8 ps. Sign-off's timer takes one arrival on both sides and reads +35.0 ps. The input registers removed this path.
- ``mv_tvalid`` to ``u_mvin.ready_q``: sign-off's worst, +16.9 ps. The layout tool's own extraction gives signal nets 2 to 13% more capacitance and clock nets 5 to 8% less than sign-off's extraction of the same DEF (``clknet_0_clk`` 31.5 against 34.2 fF), which makes the data 4.3 ps slower and the capture clock 2.9 ps earlier: +9.6 ps in the flow. Over all endpoints the flow's extraction reads a median 2.5 ps less slack, and 7.1 ps less over the worst 200.

=============================  ===========================  ==========================  =============================  =========================
Path, setup, SS, func          Layout tool, own extraction  Layout tool, sign-off SPEF  Open timer, flow's extraction  Open timer, sign-off SPEF
=============================  ===========================  ==========================  =============================  =========================
mv_tuser to mv_tready          +2.95 ps                     +2.24 ps                    +35.70 ps                      +35.05 ps
mv_tvalid to u_mvin.ready_q/D  +9.55 ps                     +15.22 ps                   +10.27 ps                      +17.22 ps
=============================  ===========================  ==========================  =============================  =========================

The ECO and the SPEF views read sign-off's extraction, so their figures follow sign-off's. The flow's stages keep their own extraction, which errs on the safe side for setup.
