Baradero-BRU specification
==========================

Baradero-BRU is the background reuse unit of a 16-channel NVR SoC. For each sub-stream macroblock of a 1280x720 picture it derives three candidate vectors from the main stream's vectors and from its own earlier results, searches +/-3 integer pel and then half-pel around them in a 64x48 background window, and reports the vector of least cost. The sub-stream encoder takes that vector and skips its own search. One unit serves every channel in turn, a frame at a time.

This page describes release 2.6, the 1.2 GHz speed grade with its power recovered, both row registers copied by placed timing, its clock tree's top planned and its fabric reset repaired: release 2.1's function with the SRAM clocks and the cost unit's stages gated (section Release 2.2), the current-row read register cleared by reset and the layout's copies of the row registers (sections Release 2.3 and Release 2.4), the ``clk`` tree's root, trunk and taps placed from the floorplan with its branches balanced (section Release 2.5), and ``hresetn`` kept from the crossings (section Release 2.6). Release 2.0 is release 1.1's function with a compute clock of 833 ps (section Release 2.0), and release 2.1 adds a motion interrupt to it (section Release 2.1). Releases 1.0 and 1.1 run at 943 ps, and their own figures are marked as theirs.

The ports, registers, stream framing, result word, frame end and resets are defined in the interface description. This page defines the arithmetic behind the result word, the latencies and throughput, and the structure that implements them.

Rescale
-------

Each vector taken from the vector stream is rescaled before it is stored.

- Product: p = v x R, where v is the signed 16-bit component and R the unsigned 16-bit ratio (RATIO_X for x, RATIO_Y for y) of the frame's configuration.
- Rounding: s = sign(p) x ((abs(p) + 32768) >> 16), half away from zero. The sum needs 33 bits: v = -32768 with R = 0xFFFF gives s = -32768.
- Clamp: x to [-80, 80] and y to [-48, 48] quarter-pel, the candidate range.
- Mapping: sub-stream macroblock (row r, column c) is covered by the nine main-stream vectors of rows 3r to 3r+2 and columns 3c to 3c+2.

Candidates
----------

A quarter-pel vector q becomes an integer-pel search centre by rounding half away from zero, sign(q) x ((abs(q) + 2) >> 2), and clamping x to [-20, 20] and y to [-12, 12] pel.

- C0: the component-wise median of the nine covering rescaled vectors, rounded and clamped.
- C1: the component-wise median of the final vectors of the left (r, c-1), top (r-1, c) and top-right (r-1, c+1) macroblocks, rounded and clamped. A neighbour outside the picture counts as the zero vector.
- C2: the zero vector.
- Predictor: mvp is C1's median in quarter-pel, before rounding and clamping.

Top and top-right are read after the previous macroblock's final vector is written, so frames of one or two columns see their true neighbours.

Search
------

The window is the macroblock's tile (interface description, section Pixel stream). Tile pixel (tx, ty) lies at (tx - 24, ty - 16) pel from the macroblock's top-left pixel. cur(i, j) is pixel i of row j of the current macroblock, and ref(x, y) the tile pixel at (x + 24, y + 16).

- Integer positions: for a candidate centre (cx, cy), the 49 positions (cx + dx, cy + dy) with dx and dy in -3 to 3.
- Integer SAD: SAD(x, y) = sum over i, j in 0 to 15 of abs(cur(i, j) - ref(i + x, j + y)).
- Half-pel positions: around the best integer position (bx, by), the 8 positions (2bx + sx, 2by + sy) in half-pel units with sx and sy in -1 to 1, not both 0.
- Interpolation: for half-pel position (hx, hy), x0 = floor(hx / 2), fx = hx - 2x0, and likewise y0 and fy. With a = ref(i + x0, j + y0), b = ref(i + x0 + 1, j + y0), c = ref(i + x0, j + y0 + 1) and d = ref(i + x0 + 1, j + y0 + 1), the pixel is a when fx = fy = 0, (a + b + 1) >> 1 when only fx = 1, (a + c + 1) >> 1 when only fy = 1, and (a + b + c + d + 2) >> 2 when both are 1.
- Half-pel SAD: the sum over the 256 pixels of abs(cur(i, j) - interpolated pixel).
- Bounds: with the clamp, the integer search reads columns -23 to 38 and rows -15 to 30, and the half-pel search columns -24 to 39 and rows -16 to 31, all inside the window.

Cost and select
---------------

- Vector of a position: (4x, 4y) quarter-pel for integer position (x, y), (2hx, 2hy) for half-pel position (hx, hy).
- Cost: SAD + ((LAMBDA x (abs(mvx - mvpx) + abs(mvy - mvpy))) >> 2). The largest cost is 65,280 + (255 x 312) >> 2 = 85,170, within 18 bits.
- Integer select: the least cost over the 147 positions of C0, C1 and C2. Ties go to the lower candidate number, then to the earlier position in raster order (dy, then dx). Equal candidates are searched as they are, so a tie between them goes to the lower number.
- Half-pel select: the least cost over the 3x3 grid of half-pel positions centred on the best integer position, whose cost is its integer cost. Ties go to the earlier position in raster order (sy, then sx).
- Result: the selected vector, its cost, and the candidate of the best integer position.

Motion statistics
-----------------

For each frame the block counts the macroblocks whose final cost is greater than the frame's MOTION_LEVEL, and software reads the count of the last frame that ended without error in MOTION_COUNT (interface description, section Registers). Both registers were added in release 1.1. Release 1.0 has neither.

- Count: a result word counts when it is taken at the result port, is not a terminating word and carries a cost greater than the frame's level. A cost equal to the level does not count. The compute domain keeps the count in a 12-bit register, enough for the 3,600 macroblocks of an 80 x 45 frame. The comparison is registered ahead of the adder for timing, so a word adds to the count one ``clk`` cycle after it is taken.
- Level: the ``clk`` copy of the frame's configuration carries MOTION_LEVEL with the other settings and loads it with the START, so a level written while a frame runs applies from the next START.
- Clear: the count clears when the next frame's configuration is captured on ``clk``. Neither reset clears it. A frame's count therefore holds from the cycle after its last word until the next START reaches the compute domain, which always follows the frame's end event on ``hclk``.
- Crossing: the count crosses to ``hclk`` as held data, qualified by the frame's done event. MOTION_COUNT loads it in the cycle in which that event is taken, the cycle in which FRAMES_DONE counts the frame. The event has passed a two-stage synchroniser, so the count has been stable for at least one ``hclk`` period when it loads.
- Frame ends: a frame that ends with an error or abort sends no done event, and a refused START never reaches the compute domain, so neither changes MOTION_COUNT. The count of such a frame is cleared by the next START.
- ``rst_n`` at a frame's end: a count cleared by ``rst_n`` would be cleared, or caught in the load's setup window, when ``rst_n`` falls between the frame's last word and the load on ``hclk``, while FRAMES_DONE still counts the frame. With no reset on the count, the frame is either counted with its full count or lost to ``rst_n`` as a whole, and MOTION_COUNT holds no other value.
- Power-up: the count is unknown until the first START reaches the compute domain. Nothing loads it before then.

Latency and throughput
----------------------

- Pass-through: exactly 2 ``clk`` cycles, for all 296 bits.
- Search latency L: from the cycle in which a reference-row read address is at the bank pins to the cycle in which that row's first sums are in the lane accumulators, a constant of at most 10 cycles. The sequencer prefetches on L. An assertion in the RTL carries a tag from the address register to the accumulator enable and checks L every cycle.
- Throughput: with 7 lanes a macroblock takes at most 400 ``clk`` cycles on average, with both streams offering data whenever the unit is ready and ``res_ready`` 1. The workload run prints ``FIGURE mb_cycles N``, the mean number of cycles between consecutive results over at least two full rows of 80 macroblocks. With 4 lanes it takes about 730 cycles. Sixteen channels at 15 frames/s of 3,600 macroblocks leave 1,157 ns a macroblock: 1,389 cycles at 833 ps, and 1,227 cycles at the 943 ps of releases 1.0 and 1.1.

Units
-----

================  ==================================================================================
Unit              Function
================  ==================================================================================
bru_pt            pass-through, two register stages, R1 near the west edge and R2 near the east edge
bru_stream_slice  two-entry input register of each stream, ready from a register
bru_mvin          vector ingest, framing, rescale, one multiplier an axis, writes the vector RAMs
bru_pxin          pixel ingest, framing, joins two tile beats into one write of the four banks
bru_cand          candidate builder: medians, rounding and clamp, mvp
bru_seq           frame, row, macroblock and candidate loops; schedules every SRAM read
bru_ref           bank read, 4-bank reorder, 32-byte alignment, half-pel interpolation
bru_lane          one SAD lane: 16 absolute differences, adder tree, 7 accumulators
bru_cost          cost, integer and half-pel select
bru_res           result word, 4-entry FIFO, final-vector write to the previous-row RAM
bru_ahb           AHB-Lite register slave
bru_cdc           configuration, command, event and motion-count crossings between hclk and clk
bru_rst           reset synchronisers
================  ==================================================================================

- Lanes: ``LANES`` copies of ``bru_lane``, 4 to 7, planned 7. Lane k takes horizontal offset k - 3. With fewer than 7 lanes a second pass puts lane k on offset k - 3 + LANES where that is at most +3, with 7 accumulators of its own, so each offset row takes two passes.
- Integer search: reference-row stationary. Each of a candidate's 22 reference rows is read once and held while the lanes step through the vertical offsets that use it, reading the matching current row every cycle. A candidate takes 112 cycles with 7 lanes and 224 with 4 to 6.
- Half-pel search: 18 reference rows, each current row held for two cycles, 32 cycles.
- Order: C0, C2, then C1, then the half-pel search. The next macroblock's C0 search starts while the half-pel result drains.
- Context: each macroblock carries its channel, LAMBDA, mvp and frame flags to its result word, so a frame's last macroblock never takes the next frame's settings.
- Stage balance: from the SRAM output registers to select, each stage's worst register-to-register delay at SS lies within 166.6 ps (20% of 833 ps) of every other stage's. A stage ends at its own registers, and its paths start at every ``clk`` register in the fan-in of their D pins. These include the stage before, the stage's own registers where they feed back, the sequencer's selects, stage registers and macroblock context, and the ``clk`` reset synchroniser. A path's delay counts from the launch clock's arrival at its start register to the data's arrival at the D pin, late, with the derates of section Constraints and the layout's extracted parasitics. Paths from ports and from ``hclk`` registers are not counted, since the constraints bound the ports, the resets and the crossing on their own. Nor are the SRAM reads, which end at the output registers, or the paths into clock-gate enables such as the accumulators' write selects. On release 2.6's layout the stages spread by 81.4 ps, from select (661.9 ps) to tree (743.3 ps), and the sequencer's selects and stage registers start the longest paths of align, absolute and accumulate (run S34). Stages share logic by moving register boundaries, not by adding stages. In releases 1.0 and 1.1 the limit is 188.6 ps (20% of 943 ps).

Memories
--------

All nine are single-port ASAP7 fakeram macros behind wrappers. A read and a write never share a cycle, and reads win. Read data is valid only in the cycle after a read and is captured by the wrapper's output register in that cycle, so it reaches the logic 2 cycles after the address. From release 2.4 ``u_cur``'s output register is cleared while the synchronised ``rst_n`` is asserted and holds 0 until the first read after it; the other eight keep their value through a reset. The macros are disabled while ``scan_en`` is 1. In release 2.2 each macro but ``u_cur`` takes its clock through a clock gate that opens in exactly the cycles in which the macro is enabled (section Release 2.2).

=======================  ====================  ====================================================
Instance                 Macro                 Contents
=======================  ====================  ====================================================
u_bg0 to u_bg3           fakeram_256x64        two 64x48 background windows, 8-byte interleaved
u_cur                    fakeram_256x128       16 current macroblocks, one pixel row a word
u_vec0 to u_vec2         fakeram_256x64        six main-stream vector rows, two vectors a word
u_prev                   fakeram7_128x64       final vectors of the previous row, one a word
=======================  ====================  ====================================================

- Background: 8-byte word w (pixels 8w to 8w+7, leftmost in bits [7:0]) of window row y of buffer b is in bank w mod 4 at address 96b + 2y + (w div 4). Macroblock k of the frame uses buffer k mod 2. One read of the four banks returns 32 aligned bytes, which cover any 23-pixel span.
- Current: row j of macroblock k is at address 16 (k mod 16) + j.
- Vectors: main row m = 3n + i is in RAM i, buffer n mod 2, at address 120 (n mod 2) + (column div 2); even columns in bits [31:0], odd ones in [63:32], x in the low half. The ingest writes row m only when sub-stream row n - 2 is finished.
- Previous row: the final vector of column c at address c, x in bits [9:0] and y in [19:10]. Column c is read as top-right by column c - 1 before it is overwritten.
- Port budget a macroblock with 7 lanes: banks 84 reads and 96 writes each; ``u_cur`` 352 reads and 16 writes, the tightest port; vector RAMs 2 reads and 2 writes each; ``u_prev`` 2 reads and 1 write.

Clocks and resets
-----------------

- ``clk``: 833 ps at SS, 0.63 V, 100 C (943 ps in releases 1.0 and 1.1). It clocks everything but the register slave.
- ``hclk``: 2.5 ns, asynchronous to ``clk``. It clocks ``bru_ahb`` and the fabric ends of ``bru_cdc``.
- Configuration: captured at START on ``hclk`` and held stable while a request/acknowledge handshake carries it to ``clk``.
- Commands and events: START, ABORT, frame done and frame error cross as toggles through two-stage synchronisers with edge detectors. BUSY's compute part crosses as a level. Counts and IRQ_STATUS live on ``hclk``.
- Resets: ``bru_rst`` holds three synchronisers, ``rst_n`` into each domain and ``hresetn`` into ``hclk``, each asserting asynchronously and releasing after two edges. ``rst_n`` clears both ends of every crossing: the command and frame-end toggles, their acknowledges, the held configuration and the activity level. A receiving end clears its synchroniser stages and its edge detector's copy on the first edge that sees the reset, so a toggle that the other end cleared first needs two more edges to reach the detector and never arrives as an event.
- ``hresetn``: it clears no crossing and does not reach ``clk``. The register slave keeps the commands it has sent, the configuration they carry and the synchroniser behind COMPUTE_RESET, and hands the frame it started to a reset abort, which is sent as an ABORT once no command is crossing. The ABORT therefore follows the frame's START, and a START that ``hresetn`` meets in its crossing still starts its frame, which the ABORT then ends. A START reaches ``clk`` within one ``hclk`` and three ``clk`` cycles of its acceptance and its acknowledge returns within one ``clk`` and three ``hclk`` cycles more, which the minimum reset length covers at any clock ratio, so the ABORT leaves before the release. A CTRL write also waits while the ABORT is due. The frame is dropped from the slave's count one edge after the reset is first seen, through the reset abort, so that two flip-flops sampling the asynchronous assertion on either side of an edge cannot lose it. For the same reason the data phase sees the assertion only through ``slave_running_q``, the synchronised reset one edge late: the flip-flops that take a START and that ``hresetn`` does not clear then decide alike, a data phase that meets the assertion ends on the next edge, and its START is ended by the reset abort. The release still holds the data phase until the synchronised reset has risen.
- Compute activity: the level behind BUSY is cleared by ``rst_n`` only, and is held until ``hclk`` has taken the frame's end event, so after ``hresetn`` BUSY reads 1 until the compute domain is idle, and a stale end event never meets a new frame.
- Compute configuration: the ``clk`` copy of the frame's configuration loads with every START, one that arrives while ``hresetn`` holds the fabric domain included.
- Motion count: it crosses as held data, loaded on ``hclk`` with the done event, and is cleared by neither reset (section Motion statistics).
- Functional flip-flops use the synchronised resets synchronously, since ASAP7 scan flip-flops have no asynchronous reset. A clock gate in front of reset flip-flops has the reset in its enable.

Constraints
-----------

The constraints are in ``constraints/``: ``func.sdc`` and ``shift.sdc`` set each mode's clocks and case analysis and source ``common.sdc``, which holds what the modes share. Times are in ps and loads in fF.

===========================  ==============================================================
Item                         Value
===========================  ==============================================================
clk                          833 ps in ``func``, 10 ns in ``shift``
hclk                         2.5 ns in ``func``, 10 ns in ``shift``
Uncertainty                  setup 28 ps, hold 8 ps, every clock and mode
Derates                      5% early and late on cells and nets, 10% on the SRAMs
Port budgets                 ``pt_`` 470 ps, ``mv_`` 380 ps, ``px_`` 330 ps, ``res_`` 420 ps on clk; ``ahb_`` 1.0 ns on hclk; minimum 0 ps
Reference                    the mean clock arrival at the registers
Driver and load              BUFx4_ASAP7_75t_L, 5 fF
Fanout                       at most 32
===========================  ==============================================================

- Crossings: ``clk`` and ``hclk`` are asynchronous. Every path between them is bounded to 833 ps without clock latency, and its hold is not timed. The schemes are listed in the sign-off configuration.
- Resets: ``rst_n`` and ``hresetn`` enter their synchronisers asynchronously. Their paths are bounded to 833 ps, and hold is not timed. The path from ``hresetn`` through the ``hclk`` synchronisers' clear to the register slave's read data is bounded to 2.5 ns, since that data is taken an ``hclk`` period later.
- Shift: ``scan_en``, ``test_mode``, ``rst_n`` and ``hresetn`` are held by case analysis, since the resets stay inactive while the chains shift.
- Scan ports: chains 0 to 14 take the ``res_`` budget on ``clk`` and chain 15 the ``ahb_`` budget on ``hclk``.

Release 2.0: the 1.2 GHz speed grade
------------------------------------

Release 2.0 is release 1.1's function, bit for bit, closed with a compute clock of 1.2 GHz at the requirements' other targets. Every register, the ID 0x42525502, every result word and both streams' framing are as in release 1.1. The chip's part number tells the grades apart.

- ``clk``: 833 ps at SS, 0.63 V, 100 C, with the uncertainty and derates of section Constraints.
- ``hclk`` and ``shift``: unchanged, 2.5 ns and 10 ns on both clocks.
- Port budgets: unchanged in picoseconds, since the neighbours' wires and logic do not shrink with the block's clock. The table gives what each budget leaves inside the block after the 28 ps of setup uncertainty. ``ahb_`` keeps 1.0 ns on ``hclk``.

  ==========  ===========  ===========
  Group       Budget (ps)  Inside (ps)
  ==========  ===========  ===========
  ``pt_``     470          335
  ``mv_``     380          425
  ``px_``     330          475
  ``res_``    420          385
  ==========  ===========  ===========

- Crossings: every path between ``clk`` and ``hclk`` is bounded to 0.833 ns, one ``clk`` period.
- SRAM power: the IR-drop check counts each macro reading every cycle at 1.2 GHz, 3.40 mW for each 256x64, 5.66 mW for the 256x128 and 2.27 mW for the 128x64. These are the requirements' figures times 943/833. The limit stays 3% a rail with feed points at 43.2 um.
- Pipeline: L is 6 cycles. After the SRAM output registers the search chain has four stages (align, absolute, tree, accumulate) and the cost chain six (mv_error, mv_distance, penalty, cost, compare, select), as in release 1.1. Synthesized for 833 ps, this RTL meets the period after the clock tree and repair, before detailed routing, in every run (+21.3 ps at SS in run G1, +24.5 ps in run G4), and at sign-off with +28.8 ps at SS (runs S13 and S15), so no register boundary moves. Before any setup repair the placed worst slack moves with the placement: -28.4 ps in run G1, +1.4 ps in run G3, -55.1 ps in run G4 and -4.4 ps in run G5. Synthesis leaves the resets' asynchronous assertion to layout, since its estimate counts the clock tree into the bound that the constraints give from the reset ports, and then aims every path past the period.
- Throughput: 382 ``clk`` cycles a macroblock at 7 lanes, as in release 1.1 (the locked bench at 833 ps, commit 21dd97b). The limit is 400.
- Stage balance: 166.6 ps at SS, 20% of 833 ps. The stages spread by 73.7 ps on the final layout, from accumulate (670.3 ps) to tree (744.1 ps) (run S15).
- Vt: SLVT at most 25% of cells, and the repair's lever on the paths that remain short. The final layout has 6.65% SLVT (run S15).
- Outline: a rectangle twice as wide as tall, sized for 54% utilisation of the speed grade's own cells, spare cells included. The pins are on release 1.0's edges, in release 1.0's order and on the same layers, and the floorplan keeps release 1.0's arrangement (section Floorplan), scaled to the outline. The outline holds 411 rows: core 224.10 x 110.97 um, die 226.26 x 113.13 um (25,596.8 um2). The final layout of release 1.1's cells at 407 rows read 54.93% without spare cells; with the spares' area 411 rows give 54.1% by that figure and 412 rows 53.9%, and the final layout reads 54.40% (run S15), after the macros moved for the power grid's rails. Its die area joins the limits as a goal.
- Spare cells: a grid of spare-cell groups over the core outside the macros, about 1% of the cells. Each group holds NAND2, NOR2, INV, BUF and AO/OA gates with their inputs tied and outputs open, and scan flip-flops clocked from the tree as ordinary sinks, with D tied and stitched into their clock's chain. A metal-only ECO then reconnects D and Q only, and needs no new clock buffer. The flow lays 48 groups on a 15.99 um grid, each a TIELOx1, INVx2, BUFx2, NAND2x1, NOR2x1, AO21x1 and OA21x2 and two SDFHx1 flip-flops, 432 cells in all; the two groups nearest the register slave take ``hclk`` (run R7).
- Power grid: M5, M6, M7, M8 and M9 straps of each net at a 4.32 um pitch, a tenth of the feed pitch, with M8 and M9 stripes 1.15 um wide, so that the nets keep the 1.0 um that the technology asks beside a stripe over 1 um wide. The macros stand where the rows at their sides end just past a strap (section Floorplan). The drop reads 1.81% on VDD and 2.61% on VSS (run S13).

Release 2.1: the motion interrupt
---------------------------------

Release 2.1 adds a motion interrupt to release 2.0 and reads ID 0x42525503 (interface description, section Registers). Everything else, every other register and field, every result word, both streams' framing and the pass-through, is release 2.0's bit for bit. It is made as a metal-only change of release 2.0's routed database, on the spare cells that release 2.0 placed for it.

- Event: the register slave's frame-end event, the one that sets DONE, counts FRAMES_DONE and loads MOTION_COUNT, is delayed by one ``hclk`` cycle in a register of its own. In that cycle MOTION_COUNT holds the frame's count, so the delayed event and a count above 0 set MOTION. Every new path starts and ends on ``hclk``, and the crossings are release 2.0's: the count crosses to ``hclk`` only into MOTION_COUNT, as before.
- Registers: IRQ_EN[2], IRQ_STATUS[2] and the delayed event, three flip-flops without a reset pin. Like every ``hclk`` flip-flop of the slave, they clear through D on ``hclk`` edges while the synchronised ``hresetn`` is low. ``rst_n`` does not reach them.
- Interrupt: ``ahb_irq`` takes the third term, IRQ_STATUS[2] and IRQ_EN[2], ahead of the port's own output buffer.
- Cells: the change is 26 gates and the three flip-flops, each a spare cell of release 2.0 in its place. The flip-flops are the spares of chain 15 at places 226, 192 and 191 by the register slave, so the chains keep their lengths. Each gate is the free spare of its kind nearest the cells whose nets it joins. No cell is added, removed, moved, resized or swapped.
- Masks: the changed nets are routed on M2 to M5 with V1 to V4, every other net's wires held. M1, V5 to V8 and M6 to M9 are release 2.0's.

Release 2.2: power recovery
---------------------------

Release 2.2 is release 2.1's function, bit for bit, with the power that the workload showed to be wasted taken out where it arises. Every register, the ID 0x42525503, every result word, both streams' framing, the pass-through and every cycle count are release 2.1's, so software cannot tell the releases apart; the part number does. The outline, pins, macro places and power grid are release 2.0's, and the abstract equals release 2.0's. The limit is 70.0 mW at TT on the locked workload with ``clk`` at 833 ps, and every other limit of the speed grade holds.

- Where the power went: release 2.0 read 85.7 mW (run S15, record P2). The SRAMs took 62.1 mW of it: the limits' fixed 31.73 mW, 1.16 mW of leakage, and 29.06 mW at their clock pins, whose models charge 1.345 pJ on each edge whether or not the macro is enabled. The four banks are enabled in 180 of a macroblock's 382 cycles, the vector RAMs in 4 and ``u_prev`` in 3. The standard cells took 23.6 mW, 0.06 mW of it leakage.
- SRAM clock gates: the wrappers of the four banks, the three vector RAMs and ``u_prev`` clock their macro through ``bru_sram_icg``, an ICGx8DC whose enable is the term that drives the macro's ``ce_in``: a read or a write, with ``scan_en`` low. The macro thus sees an edge in exactly the cycles in which it is enabled, and every access, a read that wins over a held write included, is as before; the read-data register still takes each read in the following cycle. The gate's test enable is tied low, since the macro is disabled while ``scan_en`` is 1, so the macro's clock stops in ``shift``. ``u_cur``, enabled in 368 of 382 cycles, keeps its ungated clock.
- Gate size: the macro clock pin loads 25 fF. Into 23 fF at SS an ICGx4 gives 72 ps of slew and an ICGx5 60 ps, over the tree's 50 ps, and an ICGx8DC 37 ps.
- Gate place: each gate is fixed before global placement on the row of its macro's clock pin, at the row's end in the pin channel, 1 to 5 um from the pin. Where two facing macros share a channel, the second gate takes the row below. The clock tree takes the gate's clock pin as a sink, as it does a register's, and the gated net drives the macro pin alone.
- Cost unit: the registers of its five stages from vector error to the first compare levels, 955 flip-flops, load in every cycle in release 2.1, but a stage is read only in the cycle after its group reaches it, about one cycle in seventeen. Each stage now takes its clock through a ``bru_icg`` of its own, opened by the previous stage's group valid or by reset. The registers then hold between groups, and nothing reads them there.
- Other consumers: the lanes' differences and sums, the pass-through, the candidate builder's and the vector ingest's enabled registers, the result FIFO, the sequencer's context and the stream slices were each traced (record P2). The pass-through's registers load new data in every cycle by function. The other changes save 0.4 to 0.9 mW each and touch stages or port paths with 30 to 60 ps of slack at SS, so they are not made.
- Vt: the rule of section Release 2.0 stands, and no Vt change is made.

The workload's power by group, at TT with ``clk`` at 833 ps, in mW. Release 2.0's figures are run S15's, the SRAM gates alone run S19's (layout G6), and release 2.2's run S25's (layout G9, ``make release`` from a clean checkout):

==========================  =====================  ==================  =====================
Group                       Release 2.0, S15       SRAM gates, S19     Release 2.2, S25
==========================  =====================  ==================  =====================
Power                       85.69                  65.29               63.21
SRAMs                       62.12                  42.32               42.28
Sequential                  11.65                  11.71               10.28
Combinational               7.30                   7.22                6.82
Clock tree and gates        4.62                   4.04                3.84
Leakage, all cells          1.22                   1.22                1.22
==========================  =====================  ==================  =====================

- SRAMs: each bank's clock-pin power falls from 3.24 to 1.49 mW, each vector RAM's to 0.03 mW and ``u_prev``'s to 0.02 mW, in proportion to the cycles in which each is enabled. ``u_cur`` stays at 3.23 mW. The limits' fixed 31.73 mW and the 1.16 mW of leakage do not move. The thirteen new gates take 0.05 mW.
- Cost unit: 2.13 mW in S15 and 0.51 mW in S25 (record P2's script).
- Timing: the worst setup slack at SS is +39.7 ps and the worst hold slack at FF +6.2 ps (S25), against +28.8 and +8.4 ps in release 2.0 (S15). L stays 6 and a macroblock takes 382 cycles.

Release 2.3: register copies
----------------------------

Release 2.3 is release 2.2's RTL and function, bit for bit, with the current-row and reference-row registers copied by the layout from placed timing. The ID stays 0x42525503, and every result word and cycle count is release 2.2's. The outline, pins, macro places and power grid are release 2.0's, and the abstract equals release 2.0's.

- Registers: ``u_ref.row_q`` (176 registers), which reaches all seven lanes. ``u_cur.rd_data_q`` reaches them too, but in release 2.3 it has no reset and loads only with a read of ``u_cur``, so a copy would hold its own power-up value until the first read, and the lanes' difference registers would differ from the RTL's in the first cycles. Release 2.3 buffers the current row by repair, and release 2.4 copies it (section Release 2.4). The half-pel registers feed one lane each and take no copy.
- Choice: after global placement the copy stage reads each candidate's worst setup slack at SS through its buffers and inverters. A register with less than 120 ps whose sinks spread over more than 20 um of half-perimeter, about two lanes, gets copies. At 833 ps the row registers of both groups lie between 56.7 and 459 ps; the count rises bin by bin up to 120 ps and stays flat after it (record R8). 26 reference-row registers are copied.
- Place: the sinks are halved along the longer side of their box until each cluster fits 20 um. The original keeps the cluster nearest to it, and each other cluster gets a copy at its centroid, 49 copies in all. A copy takes its original's D, gated clock and scan-enable nets, and an inverter of its own where its sinks read the complement. A copy is named after its original's register with ``_copy1``, ``_copy2`` and so on before the cell's suffix, ``u_ref.row_q[41]_copy1$_SDFF_PP0_`` for ``u_ref.row_q[41]$_SDFF_PP0_``.
- Drive: each copied register and copy is an LVT SDFHx1 to SDFHx4, the smallest whose slack at placement on its cluster's load lies within 10 ps of the best; 69 of the 75 take SDFHx4. Repair sizes no flip-flop.
- Scan: copies are scan flip-flops and join their clock's chains when these are stitched after the copy stage. Chain 15 on ``hclk`` is unchanged.
- Reset: a copy is reset with its original, since the reset lies in its D and in its clock gate's enable, so the two agree from the reset on.
- Proof: the netlist with each copy folded into its original is proved equal to the RTL, and the netlist with its copies equal to the folded one, with each copy and original mapped onto the original. The second proof holds for copies that power up like their originals, which the reset gives.
- Timing: at 833 ps the copies take each copied register's worst path 51.6 to 199.7 ps further from the limit at placement (104.3 ps on average), but the lane-input and align stages after the tree do not gain (record R8). They cost about 0.1 point of utilisation.

Release 2.4: both rows copied
-----------------------------

Release 2.4 is release 2.3's layout flow and copy stage with one RTL change: ``u_cur``'s read register is cleared by the ``clk`` domain's synchronised reset, so that its copies agree with it from the reset on, and the copy stage takes the current row as well as the reference row. The ID stays 0x42525503. No port, register, result word, latency or cycle count changes, and the abstract equals release 2.0's.

- Clear: the read register's clock gate opens when read data is valid or while the synchronised ``rst_n`` is asserted, and its D is the macro's output with the clear, as ``u_ref.row_q`` has it. The register holds 0 from the first ``clk`` edge in reset until the first read after the release. No output of ``bru`` shows the register before that read, since the sequencer reads a current row before the lanes use it. Synthesis gives 35,524 cells against release 2.3's 35,490.
- Choice: the copy stage's threshold is read again from the histogram of the 304 row registers' worst setup slack at SS after global placement. The registers lie between 54.4 and 440.4 ps; the count a 10 ps bin reaches 12 to 14 by 80 ps and stays between 9 and 20 up to 200 ps. The limit stays at 120 ps within that band: 140 ps, the end of its peak, would copy 86 registers and take the final utilisation to 55.04% (record R9).
- Copies: 53 registers, 16 of the current row and 37 of the reference row, take 141 copies and 145 inverters. 175 of the 194 drivers are SDFHx4 and 19 SDFHx1. The copies are named, placed, sized and stitched as in release 2.3.
- Depth: a copied register's deepest sink lies behind one repeater, the copy's own inverter, against 1.62 on average and 3 at most with copies off.
- Timing: on one global placement the lane-input stage after the tree falls from 697.4 ps with copies off to 672.4 ps with both rows copied; the reference row alone gives 680.2 ps. The align stage does not gain (record R9).
- Proof: as in release 2.3, in two steps. Each copy of either row is reset with its original, since both rows have the reset in their D and in their clock gate's enable.

Release 2.5: the clock tree planned
-----------------------------------

Release 2.5 is release 2.4's RTL of commit 271a68e, copy stage and flow, with the top of the ``clk`` tree placed by the flow from the floorplan and its gated branches balanced against the free-running ones. The ID stays 0x42525503, and no port, register, result word or cycle count changes. The ``hclk`` tree is built as before.

- Trunk: a BUFx16f root stands over the ``clk`` pin, two rows above the core's south edge. It drives a west and an east BUFx16f trunk buffer in the band of standard cells under the north macro row, and the east buffer drives a third BUFx16f for the lanes at the centre of the lane array.
- Regions: ``pass_west``, ``vector`` and ``control`` hang on the west trunk buffer, ``pixel`` and ``east`` on the east one. Each region has a BUFx12f free-running tap and a BUFx12f gate tap side by side.
- Lanes: each lane ``g_lane[k]`` has a BUFx12f lane buffer on the lanes' trunk buffer, and the lane's own free-running tap and gate tap below it. Every path within a lane then parts within the lane's branch.
- SRAM gates: two more taps, one under the vector RAMs and one under the banks, drive the ICGx8DC gates of the SRAMs, so that the long wires to the macros' clock pins stay off the region taps.
- Places: ``flow/clock_plan.tcl`` derives every place from the die, the macros and their halos, the pass-through strips, the ``clk`` pin and the rows, and sets each cell on the nearest legal site clear of these, of the tap cells and of the cells already planned. No place depends on the placement, and every cell is held where it stands.
- Sinks: every sink of a lane goes to that lane's branch by its instance name, and every other sink to the region tap nearest its place. On each branch the clock gates hang on the gate tap and the registers on the free-running tap.
- Clock gates: before the tree is built, each of the RTL's clock gates is moved to the middle of its registers, since placement leaves some at their enables, up to 115 um away. The gates take ICGx5 (LVT), and a gate of at most 32 registers drives them directly.
- Subtrees: the tree builder builds a tree on each free-running tap's net and on the output of each gate with more than 32 registers, each within 20 ps of skew and 50 ps of slew at SS. ``u_cur``'s clock pin takes a copy of the leaf buffer of its nearest register, and each other SRAM stays alone on its gate.
- Balance: the flow reads the late arrival at SS of every branch, free-running or behind a gate, and pads each early branch with BUFx2 cells, counted at 27 ps each. A pad goes at the lane buffer where a whole lane is early, at the gate tap where all of a branch's gates are early, and otherwise at the free-running tap or at the one gate, between the gate and its subtree or at its clock pin. A pad that makes its branch end more than half a pad after the latest arrival before the round is taken back, and that branch takes no more pads. The rounds stop at 20 ps of skew or after six, and the round of least skew is kept. The stage fails where that round leaves more than 30 ps.
- Routing: the trunk, tap and pad nets route on M4 and M5, clear of M6 and M7, which the pass-through takes over the lane array.
- Held cells: the trunk, the taps, the pads and the subtrees' buffers carry ``dont_touch``, so that timing repair, the ECO stage and the views neither move, resize nor rebuild them. The ECO stage repairs hold to a margin of 9 ps at FF, since scan hops between regions part at the root and keep little CRPR.
- Measures: the tree report (``make tree-report``) computes the plan again from the layout's floorplan and fails on a planned cell that is missing, moved or driven otherwise, and on more than 30 ps of skew among the ``clk`` flip-flops at SS with extracted parasitics; on a placement estimate it reports the skew without judging it. The parting report (``make clock-parting``) fails where a lane's adder-tree or accumulate pair parts above the lane's branch.

Release 2.6: the fabric reset repaired
--------------------------------------

Release 2.6 is release 2.5's flow on a new synthesis of an RTL whose register slave and crossings no longer let ``hresetn`` lose a START that the slave has accepted (section Clocks and resets). Release 2.5 cleared both ends of every crossing with either reset, so a START accepted just before ``hresetn`` fell never reached the compute domain, BUSY read 0 after the release, and the next START computed on the lost frame's beats; and it cleared the synchroniser behind COMPUTE_RESET with ``hresetn``, so a release of ``hresetn`` before ``rst_n`` read COMPUTE_RESET 0 for two edges and took a CTRL write into the compute reset. Normal operation, the ID 0x42525503, every port, register field, result word and cycle count are unchanged.

- RTL: ``bru_rst`` loses the synchroniser of ``hresetn`` into ``clk``, and ``bru_cdc`` its abort on ``hresetn``'s fall. ``bru_ahb`` gains two flip-flops, the reset abort and a copy of its synchronised reset one edge late for the data phase, and its commands, held configuration and COMPUTE_RESET synchroniser no longer clear with ``hresetn``.
- Tests: the fabric-reset bench drops ``hresetn`` at 168 points from 2.4 ns before to 15 ns after the end of a START's data phase and checks the frame's terminating word, BUSY until it is taken, no count, and the next frame bit-exact. The control unit bench releases ``hresetn`` 30 ``hclk`` cycles before ``rst_n`` at six phases and checks COMPUTE_RESET from the first data phase and the CTRL write's wait. The crossings unit bench requires every crossing in flight at ``hresetn`` to arrive. Each fails on release 2.5's RTL.
- Hold repair: the new netlist's layout needed 777 more hold buffers than release 2.5's and read 55.06% of utilisation, over the band. The three hold repairs (tree, global route and ECO stages) may now take the kit's RVT delay cells HB1xp67 to HB4xp67, which give about twice a buffer's delay for its area at FF, and the weak-cell rule is set again after each, so that setup repair and sizing keep the old list.
- Clock tree: the tree builder holds each subtree to 10 ps of skew, against 20 ps in release 2.5. With the data phase's flip-flop, a subtree at 20 ps spread up to 19 ps alone and the tree read 32.3 ps on sign-off's extraction, over its limit of 30 ps; at 10 ps it reads 22.6 ps, with 715 tree cells against 550 (run S34).

Floorplan
---------

The floorplan follows the data flow: the streams enter on the north edge into the memories that they fill, the search array lies under the memories, and the results leave on the south edge. The pass-through crosses from west to east above the array on its own layers.

- Outline: a rectangle exactly twice as wide as tall, sized so that standard cells, taps and macros cover 54% of the core in the final layout. The clock tree, hold buffers and repair add about 11.1% to the synthesized cell area, as measured on release 1.0's routed layout, so the outline is sized for the grown area. Release 1.0's outline was frozen with the RTL at 405 rows (die 223.02 x 111.51 um). The stream input registers added later ask for 408 rows, so release 1.0 holds 407 rows, the most that keeps the die within 1% of the frozen one, and release 1.1 keeps that outline. The table gives release 1.0's derivation. Release 2.0 is sized by the same rule for its own cells (section Release 2.0).

  ======================================================  ============
  Item                                                    Area (um2)
  ======================================================  ============
  Release 1.0's synthesized cells, as scan flops          5,798.7
  Growth, 11.1%                                           643.7
  Port buffers, 984 x BUFx3                               86.1
  Taps, 3,622                                             105.6
  Macros                                                  6,681.3
  Total                                                   13,315.4
  Core needed at 54%                                      24,658
  Core of 407 rows, 221.94 x 109.89 um                    24,389.0
  Die, 224.10 x 112.05 um                                 25,110
  ======================================================  ============

- Utilisation band: whole rows move the figure by up to 0.13 point, and routed runs on one outline spread over 0.3 point, so the final figure is held to 54% +/- 1 point and the placed figure, before the tree, to 52.1% +/- 1 point.
- North row: ``u_vec0``/``u_vec1`` and ``u_vec2``/``u_prev`` at the west under ``mv_*``, ``u_bg0``/``u_bg1`` and ``u_bg2``/``u_bg3`` at the centre-east under ``px_*``. Each pair faces its pins across one channel (west macro mirrored, east macro R0), and back-to-back macros stand 0.108 um apart. Each macro then moves east by up to 30 sites, so that the rows at its open sides (a channel, a pocket or a strip, not the back-to-back gap) end just past a power strap. A rail that ends partway across a strap of its net takes no via on it, and in release 2.0's run S12 such a stub of M2 rail carried a quarter of the peak drop on VSS. Release 2.0 moves its macros by 0.27 to 2.05 um, and the longest stub of either rail at an open side is about 2.4 um.
- Channels: each facing pair's channel holds the output registers and about five hold buffers for every input pin, at a density of 0.5.
- ``u_cur``: R0 against the east edge, north-aligned. Its pins, on its west edge, face the lanes.
- Halo: 1.08 um of the core around every macro carries no row.
- Pass-through: R1 is held to a strip 15 um wide at the west edge, and R2 to a strip 8 um wide just west of ``u_cur``. Their 296 nets run on M6 and M7 over the array.
- Pins: ``mv_*`` and ``px_*`` north on M5; ``res_*``, ``ahb_*``, clocks, resets and scan south on M5; ``pt_in_*`` west on M4; ``pt_out_*`` east on M4, and on M6 where they lie over ``u_cur``. Every signal port has a buffer.
- Routing: signals on M2 to M7, clocks on M4 to M7; M1 carries only the pin-access vias, and M8 and M9 carry power only.
- Power: M1/M2 rails. Each net has columns on M5 (0.216 um), M7 (0.288 um) and M9 (1.6 um) and rows on M6 (0.288 um) and M8 (1.6 um), all at a 5.4 um pitch, the two nets 2.7 um apart. A net's columns lie on one line and its rows on another, so M5 to M9 meet in one stack wherever they cross. M7 allows at most 640 nm across, so the stack carries M7 straps of its own, joined to M6 by four V6 bars of the strap's width. The pins are on M9. The IR-drop check feeds each rail from M9 points at a 43.2 um bump pitch, 1.6 um square.
- Taps: TAPCELL_ASAP7_75t_L every 25 um.
- Clock tree: the ``clk`` tree's root, trunk buffers and taps stand at places derived from the floorplan, and the tree builder's LVT BUFx8, BUFx12f and BUFx16f buffers fill each branch below them, which the flow then balances (section Release 2.5: the clock tree planned). The limits are 30 ps of skew and 50 ps of slew at SS. The skew among the ``clk`` flip-flops at SS read 19.4, 21.9 and 37.1 ps in releases 2.2 to 2.4, whose top the tree builder drew anew for each placement (record R9), 26.0 ps in release 2.5 (sign-off run S31) and 22.6 ps in release 2.6 (run S34), whose subtrees the tree builder holds to 10 ps. ``u_cur``'s clock pin hangs on the register tree through a copy of the nearest leaf buffer. Each other SRAM's clock gate stands in the pin channel beside the macro's clock pin and hangs on an SRAM tap of the trunk.

Size
----

``LANES`` is 7, the planned value and the most the requirements accept. The trial synthesis gave 30,696 cells at 7 lanes and 25,865 at 4. Synthesized for 833 ps, release 2.0's RTL gives 34,405 cells, 8,373 of them registers, and 45,102 instances after the clock tree and repair (run G1). Release 1.0 placed 41,902 cells in sign-off run S3. Both are under the estimate of 48,000, and no logic is added to reach it.

Test
----

Full scan with clock gating: every flip-flop but the reset synchronisers is on one of 16 chains, ``hclk`` flip-flops on chains of their own. The spare flip-flops of release 2.0 are on their clock's chain, and the chains are balanced with them in. Clock gates take ``scan_en`` on their test-enable pin, except the SRAM clock gates, whose test enable stays tied low, since the macros are disabled while ``scan_en`` is 1. The ``shift`` mode holds ``scan_en`` and ``test_mode`` at 1 and runs both clocks at 10 ns.
