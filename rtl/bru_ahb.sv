// AHB-Lite register slave: registers, frame control, counts and interrupt

module bru_ahb (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hrst_hclk_n,
  input  logic        rst_hclk_n,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,
  output logic        irq,
  output logic        cmd_start,
  output logic        cmd_abort,
  output logic [3:0]  cfg_channel,
  output logic [6:0]  cfg_cols,
  output logic [5:0]  cfg_rows,
  output logic [15:0] cfg_ratio_x,
  output logic [15:0] cfg_ratio_y,
  output logic [7:0]  cfg_lambda,
  output logic [17:0] cfg_motion_level,
  input  logic        cmd_pending,
  input  logic        ev_done,
  input  logic        ev_error,
  input  logic        compute_active,
  input  logic [11:0] frame_motion_count
);

  localparam logic [31:0] ID_VALUE = 32'h4252_5503;

  // word offsets, haddr[11:2]
  localparam logic [9:0] ADDR_ID         = 10'd0;
  localparam logic [9:0] ADDR_CTRL       = 10'd1;
  localparam logic [9:0] ADDR_STATUS     = 10'd2;
  localparam logic [9:0] ADDR_IRQ_EN     = 10'd3;
  localparam logic [9:0] ADDR_IRQ_STATUS = 10'd4;
  localparam logic [9:0] ADDR_CHANNEL    = 10'd5;
  localparam logic [9:0] ADDR_FRAME_COLS = 10'd6;
  localparam logic [9:0] ADDR_FRAME_ROWS = 10'd7;
  localparam logic [9:0] ADDR_RATIO_X    = 10'd8;
  localparam logic [9:0] ADDR_RATIO_Y    = 10'd9;
  localparam logic [9:0] ADDR_LAMBDA     = 10'd10;
  localparam logic [9:0] ADDR_MOTION_LEVEL = 10'd11;
  localparam logic [9:0] ADDR_MOTION_COUNT = 10'd12;

  logic        data_phase_q;
  logic        data_write_q;
  logic        data_word_q;
  logic [9:0]  data_addr_q;
  logic        slave_running_q;
  logic        reset_hold;
  logic        ctrl_write_phase;
  logic        data_hold;
  logic        write_done;
  logic        read_phase;

  logic        compute_in_reset;
  logic        compute_reset_q;
  logic        frame_outstanding_q;
  logic        reset_abort_q;
  logic        reset_abort;
  logic        frame_ended_q;
  logic        busy;
  logic        size_legal;
  logic        ctrl_write;
  logic        abort_request;
  logic        start_request;
  logic        abort_accepted;
  logic        start_accepted;
  logic        start_refused;
  logic        frame_done_event;
  logic        frame_error_event;
  logic        frame_lost;
  logic        error_set;

  logic [2:0]  irq_en_q;
  logic        irq_done_q;
  logic        irq_error_q;
  logic        irq_motion_q;
  logic        frame_done_late_q;
  logic        motion_set;
  logic [3:0]  channel_q;
  logic [6:0]  frame_cols_q;
  logic [5:0]  frame_rows_q;
  logic [15:0] ratio_x_q;
  logic [15:0] ratio_y_q;
  logic [7:0]  lambda_q;
  logic [17:0] motion_level_q;
  logic [15:0] frames_done_q;
  logic [11:0] motion_count_q;
  logic [7:0]  errors_q;
  logic [1:0]  error_increment;

  logic        cmd_start_q;
  logic        cmd_abort_q;
  logic [3:0]  cfg_channel_q;
  logic [6:0]  cfg_cols_q;
  logic [5:0]  cfg_rows_q;
  logic [15:0] cfg_ratio_x_q;
  logic [15:0] cfg_ratio_y_q;
  logic [7:0]  cfg_lambda_q;
  logic [17:0] cfg_motion_level_q;

  // address phase
  // The port hresetn clears these directly, so a transfer in the first cycle
  // after it rises is taken while the synchronised reset is still low for
  // two more edges; its data phase then waits. The bus is idle at both edges
  // of hresetn, so the input of these flops does not move when it does.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      data_phase_q <= 1'b0;
      data_write_q <= 1'b0;
      data_word_q  <= 1'b0;
      data_addr_q  <= '0;
    end else if (hready) begin
      data_phase_q <= hsel & htrans[1];
      data_write_q <= hwrite;
      data_word_q  <= hsize >= 3'd2;
      data_addr_q  <= haddr[11:2];
    end
  end

  // The data phase sees hresetn's assertion only through slave_running_q, one
  // edge late, so that the flops that take a START and that hresetn does not
  // clear all decide alike; a data phase that meets the assertion ends on the
  // next edge, and its START is then ended by the reset abort. On release the
  // synchronised reset still holds the data phase until it rises.
  always_ff @(posedge hclk) begin
    slave_running_q <= hrst_hclk_n;
  end

  // data phase: a transfer waits while the slave is still in reset, and a
  // word write of CTRL also waits for the crossing and for hresetn's abort
  assign reset_hold       = data_phase_q & !hrst_hclk_n & !slave_running_q;
  assign ctrl_write_phase = data_phase_q & data_write_q & data_word_q & (data_addr_q == ADDR_CTRL);
  assign data_hold        = reset_hold | (ctrl_write_phase & (cmd_pending | reset_abort_q | compute_reset_q));
  assign write_done       = data_phase_q & data_write_q & data_word_q & !data_hold;
  assign read_phase       = data_phase_q & !data_write_q & !reset_hold;

  assign hreadyout = !data_hold;
  assign hresp     = 1'b0;

  // rst_n seen in hclk asserts asynchronously
  // No reset clears this synchroniser, so COMPUTE_RESET holds through hresetn
  // and reads 1 from the slave's first data phase when rst_n is still low.
  bru_sync u_compute_reset_sync (
    .clk      (hclk),
    .clear_n  (1'b1),
    .async_in (compute_in_reset),
    .sync_out (compute_reset_q)
  );

  assign compute_in_reset = !rst_hclk_n;

  // frame control
  assign busy       = frame_outstanding_q | (compute_active & !frame_ended_q);
  assign size_legal = (frame_cols_q != 7'd0) & (frame_cols_q <= 7'd80) & (frame_rows_q != 6'd0) & (frame_rows_q <= 6'd45);

  assign ctrl_write     = write_done & (data_addr_q == ADDR_CTRL);
  assign abort_request  = ctrl_write & hwdata[1];
  assign start_request  = ctrl_write & hwdata[0] & !hwdata[1];
  assign abort_accepted = abort_request & busy;
  assign start_accepted = start_request & !busy & size_legal;
  assign start_refused  = start_request & !start_accepted;

  // An end event counts only for a frame that this domain started: after
  // hresetn the end of a frame started before it arrives with none outstanding.
  assign frame_done_event  = ev_done & frame_outstanding_q;
  assign frame_error_event = ev_error & frame_outstanding_q;
  assign frame_lost        = frame_outstanding_q & compute_reset_q & !ev_done & !ev_error;

  // hresetn hands the frame over to reset_abort_q, which ends it as ABORT does
  // and is sent once no command is crossing, so it follows the frame's START.
  // Clearing the frame with hresetn itself could lose it between two flops
  // that sample the asynchronous assertion on different sides of an edge.
  always_ff @(posedge hclk) begin
    if (start_accepted) begin
      frame_outstanding_q <= 1'b1;
    end else if (reset_abort_q | ev_done | ev_error | compute_reset_q) begin
      frame_outstanding_q <= 1'b0;
    end
  end

  assign reset_abort = reset_abort_q & !cmd_pending;

  always_ff @(posedge hclk) begin
    if (!rst_hclk_n) begin
      reset_abort_q <= 1'b0;
    end else begin
      reset_abort_q <= (reset_abort_q & !reset_abort) | (!hrst_hclk_n & frame_outstanding_q & !reset_abort_q);
    end
  end

  // The compute domain's activity level falls a few cycles after the end
  // event it carries; it is masked from that event until it falls, so BUSY
  // clears with the end event.
  always_ff @(posedge hclk) begin
    if (!hrst_hclk_n) begin
      frame_ended_q <= 1'b0;
    end else begin
      frame_ended_q <= frame_done_event | frame_error_event | (frame_ended_q & compute_active);
    end
  end

  // commands and the frame's configuration
  // rst_n alone clears them, with both ends of the crossing.
  always_ff @(posedge hclk) begin
    if (!rst_hclk_n) begin
      cmd_start_q <= 1'b0;
      cmd_abort_q <= 1'b0;
    end else begin
      cmd_start_q <= start_accepted;
      cmd_abort_q <= abort_accepted | reset_abort;
    end
  end

  always_ff @(posedge hclk) begin
    if (!rst_hclk_n) begin
      cfg_channel_q <= '0;
      cfg_cols_q    <= '0;
      cfg_rows_q    <= '0;
      cfg_ratio_x_q <= '0;
      cfg_ratio_y_q <= '0;
      cfg_lambda_q  <= '0;
      cfg_motion_level_q <= '0;
    end else if (start_accepted) begin
      cfg_channel_q <= channel_q;
      cfg_cols_q    <= frame_cols_q;
      cfg_rows_q    <= frame_rows_q;
      cfg_ratio_x_q <= ratio_x_q;
      cfg_ratio_y_q <= ratio_y_q;
      cfg_lambda_q  <= lambda_q;
      cfg_motion_level_q <= motion_level_q;
    end
  end

  // settings
  always_ff @(posedge hclk) begin
    if (!hrst_hclk_n) begin
      irq_en_q     <= 3'b000;
      channel_q    <= 4'd0;
      frame_cols_q <= 7'd80;
      frame_rows_q <= 6'd45;
      ratio_x_q    <= 16'h5555;
      ratio_y_q    <= 16'h5555;
      lambda_q     <= 8'd16;
      motion_level_q <= 18'h3FFFF;
    end else if (write_done) begin
      case (data_addr_q)
        ADDR_IRQ_EN:     irq_en_q     <= hwdata[2:0];
        ADDR_CHANNEL:    channel_q    <= hwdata[3:0];
        ADDR_FRAME_COLS: frame_cols_q <= hwdata[6:0];
        ADDR_FRAME_ROWS: frame_rows_q <= hwdata[5:0];
        ADDR_RATIO_X:    ratio_x_q    <= hwdata[15:0];
        ADDR_RATIO_Y:    ratio_y_q    <= hwdata[15:0];
        ADDR_LAMBDA:     lambda_q     <= hwdata[7:0];
        ADDR_MOTION_LEVEL: motion_level_q <= hwdata[17:0];
        default:         ;
      endcase
    end
  end

  // counts; a refused START and a frame's error end can meet in one cycle
  assign error_set       = start_refused | frame_error_event | frame_lost;
  assign error_increment = {1'b0, start_refused} + {1'b0, frame_error_event | frame_lost};

  always_ff @(posedge hclk) begin
    if (!hrst_hclk_n) begin
      frames_done_q <= '0;
      errors_q      <= '0;
    end else begin
      frames_done_q <= frames_done_q + {15'd0, frame_done_event};
      errors_q      <= errors_q + {6'd0, error_increment};
    end
  end

  // motion count of the last frame that ended without error
  // The compute domain holds the count from the frame's last result word until
  // the next configuration is captured, which cannot come before this end
  // event is taken, so the count is stable when it loads here.
  always_ff @(posedge hclk) begin
    if (!hrst_hclk_n) begin
      motion_count_q <= '0;
    end else if (frame_done_event) begin
      motion_count_q <= frame_motion_count;
    end
  end

  // motion event: the frame-end event one cycle late, when MOTION_COUNT
  // already holds that frame's count
  always_ff @(posedge hclk) begin
    if (!hrst_hclk_n) begin
      frame_done_late_q <= 1'b0;
    end else begin
      frame_done_late_q <= frame_done_event;
    end
  end

  assign motion_set = frame_done_late_q & (motion_count_q != 12'd0);

  // interrupt status: a set wins over a clear in the same cycle
  always_ff @(posedge hclk) begin
    if (!hrst_hclk_n) begin
      irq_done_q   <= 1'b0;
      irq_error_q  <= 1'b0;
      irq_motion_q <= 1'b0;
    end else if (write_done && data_addr_q == ADDR_IRQ_STATUS) begin
      irq_done_q   <= frame_done_event | (irq_done_q & !hwdata[0]);
      irq_error_q  <= error_set | (irq_error_q & !hwdata[1]);
      irq_motion_q <= motion_set | (irq_motion_q & !hwdata[2]);
    end else begin
      irq_done_q   <= frame_done_event | irq_done_q;
      irq_error_q  <= error_set | irq_error_q;
      irq_motion_q <= motion_set | irq_motion_q;
    end
  end

  assign irq = (irq_done_q & irq_en_q[0]) | (irq_error_q & irq_en_q[1]) | (irq_motion_q & irq_en_q[2]);

  // read data
  always_comb begin
    hrdata = 32'd0;
    if (read_phase) begin
      case (data_addr_q)
        ADDR_ID:         hrdata = ID_VALUE;
        ADDR_STATUS:     hrdata = {errors_q, frames_done_q, 6'd0, compute_reset_q, busy};
        ADDR_IRQ_EN:     hrdata = {29'd0, irq_en_q};
        ADDR_IRQ_STATUS: hrdata = {29'd0, irq_motion_q, irq_error_q, irq_done_q};
        ADDR_CHANNEL:    hrdata = {28'd0, channel_q};
        ADDR_FRAME_COLS: hrdata = {25'd0, frame_cols_q};
        ADDR_FRAME_ROWS: hrdata = {26'd0, frame_rows_q};
        ADDR_RATIO_X:    hrdata = {16'd0, ratio_x_q};
        ADDR_RATIO_Y:    hrdata = {16'd0, ratio_y_q};
        ADDR_LAMBDA:     hrdata = {24'd0, lambda_q};
        ADDR_MOTION_LEVEL: hrdata = {14'd0, motion_level_q};
        ADDR_MOTION_COUNT: hrdata = {20'd0, motion_count_q};
        default:         hrdata = 32'd0;
      endcase
    end
  end

  assign cmd_start   = cmd_start_q;
  assign cmd_abort   = cmd_abort_q;
  assign cfg_channel = cfg_channel_q;
  assign cfg_cols    = cfg_cols_q;
  assign cfg_rows    = cfg_rows_q;
  assign cfg_ratio_x = cfg_ratio_x_q;
  assign cfg_ratio_y = cfg_ratio_y_q;
  assign cfg_lambda  = cfg_lambda_q;
  assign cfg_motion_level = cfg_motion_level_q;

endmodule
