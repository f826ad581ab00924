Integration notes
=================

Baradero-BRU is delivered as one flat hard block with its own power grid up to M9. These notes give what chip integration needs beyond the interface description.

Views
-----

``make flow-views`` builds the views from the committed sources under ``build/flow/views/``, and the GDS as ``build/flow/bru.gds``. ``make views-check`` then checks them against the final layout and a sign-off run.

==========  ======================  ==================================================================
View        File                    Contents
==========  ======================  ==================================================================
GDS         ``bru.gds``             the final DEF with the platform's cell layouts; the SRAMs are empty cells of the platform's names, placed as in the layout
LEF         ``bru.lef``             the abstract: outline, pins as placed, obstructions over the whole block on M1 to M9, VDD and VSS pins on M9
Netlist     ``bru.v``               the final netlist with scan chains, clock trees, hold and port buffers; taps and fillers are left out
Liberty     ``bru_SS.lib``,         the timing model of the ``func`` mode at one corner, written in a session with that corner's libraries alone
            ``bru_FF.lib``
SPEF        ``bru_SS.spef``,        the parasitics of the final layout, extracted from the final DEF as sign-off extracts them
            ``bru_FF.spef``
SDC         ``bru_func.sdc``,       each mode's constraints as the block was closed, with every port budget tied to the clock pin of one register
            ``bru_shift.sdc``
==========  ======================  ==================================================================

- SPEF: the platform's extraction rules hold one model, so both files carry the same values, as sign-off's do.
- SDC: each budget counts from a register whose clock arrival lies nearest the mean of all registers at SS and at FF (``-reference_pin``). The driving cells name no library, so the file reads at either corner.
- SRAMs: the platform has no layout for them and a typical view only, so every figure through an SRAM is an estimate.

Corners
-------

=======  ================  ================  ===========================================
Corner   Supply            Temperature       Use
=======  ================  ================  ===========================================
SS       0.63 V            100 C             setup, and the Liberty and SPEF named SS
FF       0.77 V            0 C               hold, and the Liberty and SPEF named FF
=======  ================  ================  ===========================================

The Liberty models were written from the ``func`` constraints without ``set_driving_cell``, so no outside driver is counted in their arcs. The ``shift`` mode has no model: at the top it is timed flat, with ``bru.v``, the SPEF and ``bru_shift.sdc``.

- Arcs: every arc counts from the ``clk`` or ``hclk`` pin and holds the block's clock tree. The clock tree path arcs give the insertion delay, for the top's tree.
- Derates: the delay arcs are nominal and the check arcs hold the block's own derates. The top applies the 5% early and late derates of the block's constraints to the block's cell.
- Clocks: the top is timed with propagated clocks. On an ideal clock the timer takes the model's clock tree delay off the capture a second time.
- Budgets: the port budgets count from the mean clock arrival at the block's registers. With the block as its Liberty cell, an input's maximum delay is its budget plus the late arrival of the reference register, and its minimum delay its minimum budget plus the early arrival. An output's maximum delay is its budget less the late arrival, and its minimum delay its minimum budget less the early arrival.
- Reset arcs: ``hresetn`` reaches ``ahb_hrdata`` and ``ahb_hreadyout`` through the asynchronous clear of its synchronisers, so the model has arcs from ``hresetn`` to these outputs. The ``func`` constraints bound them to 2.5 ns. No other input has an arc to an output.

Arrival of the reference register in S2's views, without a driving cell on the clock ports:

=======  ======  ===========  ===========
Clock    Corner  Early (ps)   Late (ps)
=======  ======  ===========  ===========
clk      SS      147.3        178.5
clk      FF      92.0         107.7
hclk     SS      51.4         61.7
hclk     FF      34.0         40.3
=======  ======  ===========  ===========

Checks of the views
-------------------

``make views-check`` runs each check, prints a PASS or FAIL line for it and fails on any failure or on a file that it can't read. It reads the views and the final DEF under ``FLOW_BUILD`` and the sign-off figures from ``VIEWS_SIGNOFF_DIR`` (default ``build/signoff/bru``).

=======  =====  ==========================================================================================
Check    Limit  Comparison
=======  =====  ==========================================================================================
Liberty  5 ps   each port group's worst setup slack at SS and hold slack at FF, with the block as its Liberty cell in a small top and the budgets as external delays, against flat timing of ``bru.v`` and the SPEF under the same constraints; a setup or hold arc on every input and a clock-to-output arc on every output that flat timing reaches; no input-to-output arc but from the resets
LEF      exact  pins, layers and shapes against the final DEF; obstructions over the whole block on M1 to M7; VDD and VSS pins on M9 alone
Netlist  proof  ``bru.v`` proved equal to the RTL by the flow's equivalence job
SDC      2 ps   worst setup and hold slack of each mode at SS and FF, timed with ``bru.v``, the SPEF and the written SDC, against sign-off's figures
GDS      exact  one top cell ``bru``; instances of each master, pin shapes, pin labels and routed layers against the final DEF; each SRAM at its place and orientation
=======  =====  ==========================================================================================

The port groups are ``pt_``, ``mv_``, ``px_``, ``res_``, ``ahb_`` and ``scan_``. ``checks/views/bad_copies.sh`` makes a bad copy of each view (a moved LEF pin, a dropped Liberty arc, a changed netlist cell, a shifted SRAM in the GDS, a changed SDC budget) and shows that its check fails.

Results on S2's layout, with its views written by this flow and its sign-off run:

=======  ======  ==========================================================================
Check    Result  Figures
=======  ======  ==========================================================================
Liberty  FAIL    setup at SS within 4.1 ps in every group; hold at FF 5.2 ps (``px_``) and 5.9 ps (``ahb_``) more pessimistic than flat timing; arcs from ``mv_tuser`` to ``mv_tready`` and from ``px_tuser`` to ``px_tready``, which the committed RTL no longer has
LEF      PASS    984 signal pins as in the DEF
Netlist  PASS    against S2's RTL; S2's netlist is not the committed RTL, whose stream inputs have a register slice
SDC      PASS    setup at SS 15.9 ps against sign-off's 16.9 ps, every other figure within 0.01 ps
GDS      PASS    403,912 instances of 199 masters, 9 SRAMs in place
=======  ======  ==========================================================================

Placement at the top
--------------------

Every signal pin is 24 nm wide and 84 nm deep, on the edge of the outline. In S2 the outline is 223.02 x 111.51 um.

=============  =====  =====================================================  ========  ===================================
Edge           Layer  Ports                                                  Pins      Span in S2 (um)
=============  =====  =====================================================  ========  ===================================
West           M4     ``pt_in_data``, ``pt_in_strb``, ``pt_in_ctrl``         296       y 1.25 to 110.26
East           M4     ``pt_out_data`` below ``u_cur``                        69        y 1.25 to 26.35
East           M6     ``pt_out_data``, ``pt_out_strb``, ``pt_out_ctrl``      227       y 26.75 to 110.21, over ``u_cur``
North          M5     ``mv_*``                                               68        x 16.66 to 96.43
North          M5     ``px_*``                                               133       x 110.98 to 191.33
South          M5     ``ahb_*``                                              87        x 1.63 to 101.09
South          M5     clocks, resets, ``scan_en``, ``test_mode``             6         x 102.24 to 145.01
South          M5     ``scan_in``, ``scan_out``                              32        x 106.90 to 142.70
South          M5     ``res_*``                                              66        x 146.21 to 221.33
Over the die   M9     ``VDD``, ``VSS``                                       20 each   stripes 1.6 um wide, 10.8 um pitch
=============  =====  =====================================================  ========  ===================================

- Routing: the block uses M1 to M7 for signals. M8 and M9 carry its grid, with pins on M9 for VDD and VSS. Top-level signals must not cross the block on M1 to M7.
- Supply: the grid expects bumps or top straps on its M9 stripes at a pitch of about 21.6 um; the sign-off run feeds it so. The chip's limit of 3% a rail is shared between the block and the levels above it, since their drops add. With feed points at 43.2 um the block alone read 3.5% on VDD in a trial on the S1 layout, so a coarser supply needs more of the chip's straps over the block.

Clocks and resets
-----------------

- ``clk``: the block's tree starts at the ``clk`` pin. The insertion delay at SS is about 180 ps; the port budgets count from the mean arrival at the port registers, so a top-level tree balances to that mean.
- ``hclk``: asynchronous to ``clk``; about 75 ps of insertion at SS.
- Resets: each reset is asserted asynchronously and must be held low for at least 8 ``hclk`` cycles and 24 ``clk`` cycles with both clocks running. The block synchronises the release in each domain.
- ``hresetn``: as AMBA requires, the bus is idle while it is low and in the cycle in which it rises. The register slave takes a transfer from the first cycle after the rise and holds its data phase until its own reset has ended.

Test
----

- Scan: 16 chains, ``scan_in[i]`` to ``scan_out[i]``; chains 0 to 14 are clocked by ``clk`` and chain 15 by ``hclk``. ASAP7's scan flip-flops have only an inverted output, so a chain inverts data an odd or even number of times depending on its length; the shift test in the flow gives each chain's length and polarity.
- ``scan_en``: also drives the test enable of every clock gate and disables the SRAMs.
- ``test_mode``: passes both reset ports straight to the logic, so the tester controls the resets directly.

Software
--------

A driver writes CHANNEL, FRAME_COLS, FRAME_ROWS, RATIO_X, RATIO_Y and LAMBDA, then START, and waits for the DONE or ERROR interrupt before the next START. A START written while BUSY is 1 is refused and counted as an error. The sources must send each frame starting with its marker beat; after an error or abort the block drops the rest of the ended frame by itself.
