Baradero-BRU interface
======================

Baradero-BRU finds motion vectors for the 1280x720 sub-stream of one camera channel at a time. It takes the main stream's parsed vectors on the vector stream and the scaled background and current macroblocks on the pixel stream, and delivers one result word per sub-stream macroblock on the result port. A 32-bit AHB-Lite register slave on the fabric clock starts and stops frames. The unit also carries the decoder's 296-bit write bus across the die with a fixed delay.

This page defines what is seen at the ports and registers. The algorithms behind the result word are in the specification, section Search.

Ports
-----

All ports are synchronous to ``clk`` except the AHB-Lite ports and ``ahb_irq`` (``hclk``), the resets and the scan ports.

======================  =====  =====  ==========  ==========================================
Port                    Dir    Width  Clock       Use
======================  =====  =====  ==========  ==========================================
clk                     in     1      .           compute clock, 833 ps (943 ps in releases 1.0 and 1.1)
hclk                    in     1      .           fabric clock, 2.5 ns, asynchronous to clk
rst_n                   in     1      async       compute-domain reset, active low
hresetn                 in     1      async       fabric-domain reset, active low
pt_in_data              in     256    clk         pass-through data (west edge)
pt_in_strb              in     32     clk         pass-through strobes
pt_in_ctrl              in     8      clk         pass-through control
pt_out_data             out    256    clk         pass-through data (east edge)
pt_out_strb             out    32     clk         pass-through strobes
pt_out_ctrl             out    8      clk         pass-through control
mv_tvalid               in     1      clk         vector stream valid
mv_tready               out    1      clk         vector stream ready
mv_tdata                in     64     clk         two main-stream vectors
mv_tlast                in     1      clk         last beat of a main-stream vector row
mv_tuser                in     1      clk         first beat of a frame
px_tvalid               in     1      clk         pixel stream valid
px_tready               out    1      clk         pixel stream ready
px_tdata                in     128    clk         16 pixels
px_tlast                in     1      clk         last beat of a tile or of a current macroblock
px_tuser                in     2      clk         beat type
res_valid               out    1      clk         result valid
res_ready               in     1      clk         result ready
res_data                out    64     clk         result word
ahb_hsel                in     1      hclk        slave select
ahb_haddr               in     12     hclk        byte address
ahb_htrans              in     2      hclk        transfer type
ahb_hwrite              in     1      hclk        write
ahb_hsize               in     3      hclk        transfer size
ahb_hwdata              in     32     hclk        write data
ahb_hready              in     1      hclk        bus ready
ahb_hreadyout           out    1      hclk        slave ready
ahb_hrdata              out    32     hclk        read data
ahb_hresp               out    1      hclk        response, always OKAY (0)
ahb_irq                 out    1      hclk        level interrupt
scan_en                 in     1      .           scan shift enable
test_mode               in     1      .           test mode
scan_in                 in     16     .           scan chain inputs
scan_out                out    16     .           scan chain outputs
======================  =====  =====  ==========  ==========================================

Either clock may run at its rated period or slower, at any ratio to the other.

In functional use ``scan_en`` and ``test_mode`` are 0 and ``scan_in`` is ignored. ``scan_out`` is 0 in the RTL and carries the chains after scan insertion.

Pass-through
------------

Every bit of ``pt_in_data``, ``pt_in_strb`` and ``pt_in_ctrl`` appears on the matching output exactly 2 ``clk`` cycles later, whatever its value. The unit gives no meaning to any bit of the bus and gates none of its registers on the bus's contents. The pass-through has no reset, so neither reset interrupts or drops the decoder's writes. After power-up its outputs are unknown for the first 2 cycles.

Vector stream
-------------

The vector stream is an AXI4-Stream slave. A beat is taken when ``mv_tvalid`` and ``mv_tready`` are both 1 on a rising edge of ``clk``.

Each stream enters through an input register of two beats. ``mv_tready`` and ``px_tready`` are register outputs and never depend on an input in the same cycle: each is 1 while its input register has a free entry, whatever the ingest state. The ingest takes beats from the head of the input register in order, and the framing rules and ingest states below apply to beats as the ingest takes them. Up to two beats beyond those that the ingest has taken are therefore taken at the port, a frame marker among them, and wait in the register.

- Vector: 32 bits, x in bits [15:0] and y in bits [31:16], each a signed quarter-pel component of the main stream.
- Beat: vector 2k in ``mv_tdata[31:0]`` and vector 2k+1 in ``mv_tdata[63:32]``. A row of an odd number of vectors leaves the upper half of its last beat unused.
- Row: a main-stream macroblock row of 3 x FRAME_COLS vectors, left to right, in ceil(3 x FRAME_COLS / 2) beats. ``mv_tlast`` is 1 on the row's last beat and 0 on every other beat.
- Frame: 3 x FRAME_ROWS rows, top to bottom. ``mv_tuser`` is 1 on the frame's first beat and 0 on every other beat. The beat with ``mv_tuser`` 1 is the vector stream's frame marker.
- Rate: the vector ingest takes at most one beat every 2 cycles, so the port takes at most ceil(n / 2) + 2 beats in any n consecutive cycles.

Pixel stream
------------

The pixel stream is an AXI4-Stream slave, taken as the vector stream is.

- Beat: 16 pixels of 8 bits, the leftmost pixel in ``px_tdata[7:0]``.
- Tile: the 64x48-pixel background window of one sub-stream macroblock, row by row, 4 beats a row, 192 beats. Pixel (tx, ty) of the tile is the scaled background at (16 x column - 24 + tx, 16 x row - 16 + ty); the scaler supplies the pixels beyond the picture edge.
- Current macroblock: 16 beats, one pixel row each, top to bottom.
- Order: for each macroblock of the frame in raster order, its tile, then its current macroblock.
- ``px_tuser``: 1 on the frame's first beat (the first beat of the first tile), 0 on every other tile beat, 2 on every beat of a current macroblock; 3 is never valid. The beat with ``px_tuser`` 1 is the pixel stream's frame marker.
- ``px_tlast``: 1 on the last beat of each tile and of each current macroblock, and 0 on every other beat.

Framing
-------

Each stream is checked against the frame size captured at start. A framing error is any of these on a taken beat:

- a beat with ``mv_tlast`` or ``px_tlast`` where the layout above puts 0, or 0 where it puts 1;
- a pixel beat with ``px_tuser`` 3, 2 in a tile or 0 in a current macroblock;
- a frame marker anywhere but the frame's first beat.

A frame marker inside a frame that causes a framing error is not consumed: it stays at the head of the input register as the next frame's first beat. Any other beat that causes a framing error is consumed and dropped, including a frame's own marker with a wrong ``tlast``. A framing error ends the frame with an error (section Frame end). A stray marker on one stream only is taken as that stream's next frame, so the two streams then pair frames one apart until the sources realign; the unit does not detect this.

Each ingest follows the frame that runs:

=====================  ====================================================================
Ingest state           Behaviour
=====================  ====================================================================
idle                   No frame runs: the ingest takes no beat, and ``tready`` is 0 once the input register is full.
seeking                The frame runs and its marker has not arrived: every beat without the marker is taken and dropped; the marker is taken and starts the frame's data.
data                   Beats are taken as buffer space allows and checked against the framing.
complete               Every beat of the frame has been taken: the ingest takes no beat, and ``tready`` is 0 once the input register is full.
dropping               After a frame ends with an error or abort: beats are taken and dropped up to, and not including, the next frame marker.
skipping               A frame ended with an error or abort before this stream's marker arrived: the next marker and every beat after it are taken and dropped, up to and not including the following marker.
=====================  ====================================================================

When a frame ends with an error or abort, an ingest in data goes to dropping, an ingest in seeking goes to skipping, and an ingest in complete goes to idle. Dropping and skipping go on while no frame runs, and a new frame's start waits in each ingest until its dropping or skipping ends. Thus each ingest drops exactly the beats of the ended frame, including those not yet sent, and keeps every beat of the next frame. Each ingest drops up to 8 ended frames whose beats have not all arrived, one of them possibly in part. A source further behind is paired one frame apart, as after a stray marker.

Result port
-----------

The result port is a valid/ready source. A word is taken when ``res_valid`` and ``res_ready`` are both 1 on a rising edge of ``clk``. Once ``res_valid`` is 1 it stays 1, with ``res_data`` unchanged, until the word is taken. Words leave in raster order of their macroblocks. A 4-entry FIFO holds finished words, and a macroblock starts only if the FIFO has room for it and for every macroblock already in flight, so ``res_ready`` may stay low for any time without loss.

==========  =====  ==================================================================
Bits        Width  Field
==========  =====  ==================================================================
[9:0]       10     final vector x, signed, quarter-pel
[19:10]     10     final vector y, signed, quarter-pel
[37:20]     18     cost of the final vector
[39:38]     2      winning candidate: 0 C0, 1 C1, 2 C2, 3 no vector (terminating word)
[46:40]     7      macroblock column
[52:47]     6      macroblock row
[56:53]     4      channel
[57]        1      first of frame
[58]        1      last of frame
[59]        1      error: the frame ended by an error or abort
[63:60]     4      0
==========  =====  ==================================================================

A terminating word has the winning candidate 3, last of frame 1, error 1 and the frame's channel, and its vector, cost, column and row are 0. Its first-of-frame bit is 1 when no word of the frame preceded it.

Registers
---------

The AHB-Lite slave decodes ``ahb_haddr[11:2]``. It answers every transfer with OKAY. A read of any size returns the whole 32-bit word. A write of less than a word (``ahb_hsize`` below 2) is ignored. A transfer is taken when ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` are 1. Reads and writes have no wait state, except a write of CTRL (section Control). Addresses not listed read 0 and ignore writes.

Release 1.1 adds MOTION_LEVEL and MOTION_COUNT and changes the ID. Release 1.0 reads ID 0x42525501 and reads 0 at offsets 0x02C and 0x030, as at any address not listed. Release 2.1 adds the MOTION interrupt in bit 2 of IRQ_EN and IRQ_STATUS and changes the ID again. Releases 1.1 and 2.0 read ID 0x42525502, and bit 2 of both registers reads 0 and ignores writes there.

=======  ============  ======  ===========  ================================================
Offset   Name          Access  Reset        Fields
=======  ============  ======  ===========  ================================================
0x000    ID            RO      0x42525503   identification; 0x42525502 in 1.1 and 2.0, 0x42525501 in 1.0
0x004    CTRL          WO      0            [0] START, [1] ABORT; reads 0
0x008    STATUS        RO      0            [0] BUSY, [1] COMPUTE_RESET, [23:8] FRAMES_DONE, [31:24] ERRORS
0x00C    IRQ_EN        RW      0            [0] DONE, [1] ERROR, [2] MOTION (release 2.1)
0x010    IRQ_STATUS    RW1C    0            [0] DONE, [1] ERROR, [2] MOTION (release 2.1)
0x014    CHANNEL       RW      0            [3:0] channel number
0x018    FRAME_COLS    RW      80           [6:0] macroblock columns, 1 to 80 for a START
0x01C    FRAME_ROWS    RW      45           [5:0] macroblock rows, 1 to 45 for a START
0x020    RATIO_X       RW      0x5555       [15:0] Q0.16 horizontal ratio
0x024    RATIO_Y       RW      0x5555       [15:0] Q0.16 vertical ratio
0x028    LAMBDA        RW      16           [7:0] cost weight
0x02C    MOTION_LEVEL  RW      0x3FFFF      [17:0] cost level; release 1.1
0x030    MOTION_COUNT  RO      0            [11:0] macroblocks over the level; release 1.1
=======  ============  ======  ===========  ================================================

- Fields: a register keeps only the bits of its fields and reads 0 in the others, so writing 200 to FRAME_COLS stores 72.
- BUSY: 1 from an accepted START until the frame's end event is taken on ``hclk``, and after ``hresetn`` while the compute domain still runs a frame. A START written on the interrupt of a frame's end is accepted.
- COMPUTE_RESET: 1 while ``rst_n`` holds the compute domain in reset, as seen on ``hclk``.
- FRAMES_DONE: frames ended without error; it wraps.
- ERRORS: error events (below); it wraps.
- IRQ_STATUS: DONE is set by each frame that ends without error, ERROR by each error event. Writing 1 clears a bit; a set in the same cycle wins.
- MOTION (release 2.1): set by each frame that ends without error and leaves MOTION_COUNT above 0. It is set on the ``hclk`` edge after the one that sets DONE, counts the frame in FRAMES_DONE and loads MOTION_COUNT, so a read in the cycle after that edge returns DONE 1 and MOTION still 0, and a read one cycle later returns MOTION 1. A frame that ends with MOTION_COUNT 0 leaves MOTION unchanged, as do a frame ended by an error or abort, a refused START and a frame lost to ``rst_n``. MOTION_COUNT itself is not cleared by the clear of MOTION.
- ``ahb_irq``: 1 while any of bits 0 to 2 of IRQ_STATUS and the same bit of IRQ_EN are both 1 (bits 0 and 1 before release 2.1). It is a combination of register outputs, so it changes only after an ``hclk`` edge.
- MOTION_LEVEL (release 1.1): part of the frame's configuration, like LAMBDA. START captures it, and a write while a frame runs applies from the next START. Its reset value lies above every cost (85,170 at most), so a frame under the reset value counts no macroblock.
- MOTION_COUNT (release 1.1): for the last frame that ended without error, the number of its macroblocks whose final cost (result word bits [37:20]) is greater than the MOTION_LEVEL that its START captured. A macroblock whose cost equals the level is not counted, and a terminating word is never counted. MOTION_COUNT takes the new value in the same ``hclk`` cycle in which FRAMES_DONE counts the frame, so a read in that cycle returns the old value of both, and a read in the next cycle the new value of both. A frame of 80 x 45 macroblocks counts at most 3,600.
- MOTION_COUNT and frame ends: a frame that ends with an error or abort, a refused START and a frame lost to ``rst_n`` leave it unchanged. ``hresetn`` clears it, and ``rst_n`` alone does not.

The error events are: a frame ended by an error or abort, a START refused, and a frame lost to ``rst_n``.

Control
-------

- START: accepted when BUSY is 0, FRAME_COLS is 1 to 80 and FRAME_ROWS is 1 to 45. It captures CHANNEL, FRAME_COLS, FRAME_ROWS, RATIO_X, RATIO_Y, LAMBDA and, from release 1.1, MOTION_LEVEL as the frame's configuration and sets BUSY. A START that is not accepted is refused: it counts an error event and changes nothing else. The next transfer sees BUSY of an accepted START, and the error event of a refused one. Settings written while a frame runs apply from the next START.
- ABORT: when BUSY is 1, ends the running frame with an error (section Frame end). When BUSY is 0 it does nothing. START and ABORT in one write act as ABORT alone.
- Wait states: a write of CTRL is held with ``ahb_hreadyout`` 0 while an earlier command is still crossing to the compute domain, the ABORT that ``hresetn`` leaves behind among them (section Resets), and while COMPUTE_RESET is 1. It is accepted in the first cycle in which neither holds.
- Crossing order: commands reach the compute domain in the order written. An ABORT that reaches the compute domain after the frame's last word has been taken does nothing.

Frame end
---------

A frame ends normally when the word of its last macroblock (row FRAME_ROWS - 1, column FRAME_COLS - 1) is taken; that word has last of frame 1 and error 0.

A framing error on either stream, an ABORT, or ``hresetn`` (below) ends the frame early. The unit starts no further macroblock of the frame. Macroblocks already in flight finish, and their words are ordinary. Then a terminating word is sent. The frame ends when the terminating word is taken, and counts one error event. How many macroblocks finish before the terminating word depends on when the cause arrives. Every word that precedes the terminating word equals the word of the same macroblock in a frame without the error.

When an ABORT, ``hresetn`` or a framing error on the frame's last beat reaches the compute domain after the last macroblock has started and before its word is taken, that word is sent with last of frame 1 and error 0. A terminating word with first of frame 0 follows it, and the frame counts an error event, except after ``hresetn``, whose frame end is not counted.

Resets
------

Each reset is asserted asynchronously and released through two-stage synchronisers. ``rst_n`` has one in each domain and clears both ends of every crossing between the domains. ``hresetn`` has one in the fabric domain alone and clears no crossing, so a command that the register slave has accepted always reaches the compute domain. Each reset must be held low for at least 8 ``hclk`` cycles and 24 ``clk`` cycles, with both clocks running. The fabric domain sees ``rst_n``'s assertion and release through a synchroniser of its own, and ignores crossing events until both ends of every crossing are clear.

- ``rst_n`` alone: the compute domain returns to idle. A running frame is lost, its words not yet taken and the beats held in the input registers are discarded, and no terminating word is sent. A frame marker held in an input register is discarded too, so after the release each source must start at a frame marker, as a source that shares ``rst_n`` does. ``mv_tready``, ``px_tready`` and ``res_valid`` are 0 from the first rising edge of ``clk`` in reset until the logic leaves reset (below). In the fabric domain COMPUTE_RESET is 1, CTRL writes wait, and a frame that was running clears BUSY and counts an error event. A START that is still crossing when ``rst_n`` falls is lost with its frame in the same way. A frame that ``hresetn`` has already ended counts no error event. The registers keep their values, MOTION_COUNT among them. When ``rst_n`` falls after a frame's last word is taken and before FRAMES_DONE has counted the frame, the frame has one of two outcomes, and which one depends on the timing: either FRAMES_DONE counts it, MOTION_COUNT takes its count and, in release 2.1, MOTION is set one cycle later if that count is above 0, or it is lost to ``rst_n``, counts an error event and leaves MOTION_COUNT and MOTION unchanged. MOTION_COUNT never takes any other value. ``rst_n`` alone neither sets nor clears MOTION or IRQ_EN.
- ``hresetn`` alone: the registers return to their reset values, MOTION_COUNT to 0 and MOTION_LEVEL to 0x3FFFF, ``ahb_hreadyout`` is 1 and the slave takes no transfer. The registers clear on the first rising edge of ``hclk`` after ``hresetn`` falls, so ``ahb_irq`` falls on that edge, whichever bits of IRQ_STATUS raised it, MOTION included. A MOTION set that is still due from a frame's end is dropped. The frame that the slave started is ended as by ABORT, whether it runs in the compute domain or its START is still crossing. A data phase under way when ``hresetn`` falls ends on the next rising edge of ``hclk``, so a START written there is taken and then ended in the same way. Such a START reaches the compute domain with its own configuration, and the slave sends the ABORT once no earlier command is crossing, so the ABORT follows it. After the release BUSY reads 1 until the compute domain is idle, and the end of that frame is not counted. COMPUTE_RESET is not cleared, so it reads 1 from the slave's first data phase after the release while ``rst_n`` still holds the compute domain.
- Both: both domains return to their reset values.
- The pass-through is not reset by either.
- Streams and result port: they share ``rst_n`` with their partners, as AXI4-Stream's ARESETn does; a beat offered in the cycle that enters reset is not taken.

After a reset port rises, the first cycle of its domain may carry a transfer. The domain's logic leaves reset two edges later. The register slave takes a transfer's address phase from the first cycle and holds its data phase with ``ahb_hreadyout`` 0 until the slave is out of reset. The streams and the result port keep ``tready`` and ``res_valid`` at 0 until then: ``mv_tready`` and ``px_tready`` rise on the third rising edge of ``clk`` after ``rst_n`` rises, so a beat offered at once waits.

Test mode
---------

- ``scan_en`` 1 shifts the 16 scan chains, ``scan_in[i]`` to ``scan_out[i]``, on both clocks at 10 ns. Flip-flops of ``hclk`` lie on chains of their own.
- ``test_mode`` 1 makes each reset synchroniser pass its reset port straight through, and keeps the SRAMs disabled while ``scan_en`` is 1.
- Every flip-flop except the reset synchronisers is on a chain. Clock gates take ``scan_en`` on their test-enable pin, except the SRAM clock gates of release 2.2, whose test enable is tied low, so that the clocks of the eight gated macros stop while ``scan_en`` is 1.
