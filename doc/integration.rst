Integration notes
=================

Baradero-BRU is delivered as one flat hard block with its own power grid up to M9. These notes give what chip integration needs beyond the interface description.

Views
-----

``make flow-views`` builds every view under ``build/flow/views/`` from the committed sources.

==================  ==========================================================
View                Use
==================  ==========================================================
GDS                 the layout, standard cells as instances, SRAMs as the platform's black boxes
LEF                 the abstract, pins and obstructions up to M9
Liberty SS, FF      timing models, each written in a session of its own corner
Netlist             the final Verilog netlist with scan
SPEF SS, FF         the extracted parasitics of the final layout
SDC                 the ``func`` and ``shift`` constraints as the block was closed
==================  ==========================================================

The SRAM views of the platform are typical-only, so every figure that passes through an SRAM is an estimate.

Placement at the top
--------------------

- Edges: ``pt_in_*`` west on M4, ``pt_out_*`` east on M4 and M6; ``mv_*`` and ``px_*`` north on M5; results, AHB-Lite, clocks, resets and scan south on M5.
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
