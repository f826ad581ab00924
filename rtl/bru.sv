// Baradero-BRU top: units, SRAM wrappers and the pass-through

module bru
  import bru_pkg::*;
#(
  parameter int LANES = 7
) (
  input  logic         clk,
  input  logic         hclk,
  input  logic         rst_n,
  input  logic         hresetn,
  input  logic [255:0] pt_in_data,
  input  logic [31:0]  pt_in_strb,
  input  logic [7:0]   pt_in_ctrl,
  output logic [255:0] pt_out_data,
  output logic [31:0]  pt_out_strb,
  output logic [7:0]   pt_out_ctrl,
  input  logic         mv_tvalid,
  output logic         mv_tready,
  input  logic [63:0]  mv_tdata,
  input  logic         mv_tlast,
  input  logic         mv_tuser,
  input  logic         px_tvalid,
  output logic         px_tready,
  input  logic [127:0] px_tdata,
  input  logic         px_tlast,
  input  logic [1:0]   px_tuser,
  output logic         res_valid,
  input  logic         res_ready,
  output logic [63:0]  res_data,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,
  output logic         ahb_irq,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // resets
  logic rst_clk_n;
  logic hrst_hclk_n;
  logic rst_hclk_n;

  // register slave and crossings
  logic        cmd_start;
  logic        cmd_abort;
  logic [3:0]  cfg_channel;
  logic [6:0]  cfg_cols;
  logic [5:0]  cfg_rows;
  logic [15:0] cfg_ratio_x;
  logic [15:0] cfg_ratio_y;
  logic [7:0]  cfg_lambda;
  logic [17:0] cfg_motion_level;
  logic        cmd_pending;
  logic        ev_done;
  logic        ev_error;
  logic        compute_active;
  logic        frame_start;
  logic [3:0]  frame_channel;
  logic [6:0]  frame_cols;
  logic [5:0]  frame_rows;
  logic [15:0] frame_ratio_x;
  logic [15:0] frame_ratio_y;
  logic [7:0]  frame_lambda;
  logic        frame_abort;
  logic [11:0] frame_motion_count;
  logic        frame_done;
  logic        frame_error;
  logic        frame_active;

  // frame control between the units
  logic        frame_kill;
  logic        frame_end;
  logic        mv_error;
  logic        px_error;
  logic [11:0] px_mb_ready;
  logic [7:0]  mv_rows_ready;
  logic [11:0] mb_reads_done;
  logic [5:0]  sub_rows_done;

  // memories
  logic        bank_rd_en;
  logic [7:0]  bank_rd_addr [4];
  logic [63:0] bank_rd_data [4];
  logic        bank_wr_en;
  logic [7:0]  bank_wr_addr;
  logic [63:0] bank_wr_data [4];
  logic        bank_wr_ready [4];
  logic        cur_rd_en;
  logic [7:0]  cur_rd_addr;
  logic [127:0] cur_rd_data;
  logic        cur_wr_en;
  logic [7:0]  cur_wr_addr;
  logic [127:0] cur_wr_data;
  logic        cur_wr_ready;
  logic        vec_rd_en;
  logic [7:0]  vec_rd_addr;
  logic [63:0] vec_rd_data [3];
  logic        vec_wr_en [3];
  logic [7:0]  vec_wr_addr;
  logic [63:0] vec_wr_data;
  logic        vec_wr_ready [3];
  logic        prev_rd_en;
  logic [6:0]  prev_rd_addr;
  logic [63:0] prev_rd_data;
  logic        prev_wr_en;
  logic [6:0]  prev_wr_addr;
  logic [63:0] prev_wr_data;
  logic        prev_wr_ready;

  // candidates and context
  logic        c0_req;
  logic [5:0]  c0_row;
  logic [6:0]  c0_col;
  logic        c0_done;
  logic [5:0]  c0_x;
  logic [5:0]  c0_y;
  logic        c1_req;
  logic [5:0]  c1_row;
  logic [6:0]  c1_col;
  logic        c1_done;
  logic [5:0]  c1_x;
  logic [5:0]  c1_y;
  logic [9:0]  c1_mvp_x;
  logic [9:0]  c1_mvp_y;
  logic [7:0]  ctx_lambda [2];
  logic [9:0]  ctx_mvp_x [2];
  logic [9:0]  ctx_mvp_y [2];
  logic [5:0]  ctx_cand_x [2][3];
  logic [5:0]  ctx_cand_y [2][3];
  logic [6:0]  ctx_col [2];
  logic [5:0]  ctx_row [2];
  logic [3:0]  ctx_channel [2];
  logic        ctx_first [2];
  logic        ctx_last [2];

  // search pipeline
  step_t        p1_step;
  logic [3:0]   p1_word_select;
  logic [7:0]   p1_byte_select;
  step_t        p2_step;
  step_t        p4_step;
  logic [13:0]  p4_read_select;
  logic [13:0]  p4_write_select;
  logic [127:0] lane_ref [LANES];
  logic [3:0]   ref_tag;
  logic [15:0]  lane_sad [LANES];
  logic         lane_acc_first [LANES];
  logic [3:0]   lane_acc_tag [LANES];

  // cost and result
  logic        int_best_valid;
  logic        int_best_slot;
  logic [5:0]  int_best_x;
  logic [5:0]  int_best_y;
  logic        final_valid;
  logic        final_slot;
  logic [9:0]  final_mv_x;
  logic [9:0]  final_mv_y;
  logic [16:0] final_cost;
  logic [1:0]  final_cand;
  logic        final_pushed;
  logic        final_written;
  logic [9:0]  left_x;
  logic [9:0]  left_y;
  logic        word_taken;
  logic        word_taken_last;
  logic        word_taken_term;
  logic        term_push;
  logic        term_first;

  assign scan_out = '0;

  bru_rst u_rst (
    .clk         (clk),
    .hclk        (hclk),
    .rst_n       (rst_n),
    .hresetn     (hresetn),
    .test_mode   (test_mode),
    .rst_clk_n   (rst_clk_n),
    .hrst_hclk_n (hrst_hclk_n),
    .rst_hclk_n  (rst_hclk_n)
  );

  bru_pt u_pt (
    .clk      (clk),
    .in_data  (pt_in_data),
    .in_strb  (pt_in_strb),
    .in_ctrl  (pt_in_ctrl),
    .out_data (pt_out_data),
    .out_strb (pt_out_strb),
    .out_ctrl (pt_out_ctrl)
  );

  bru_ahb u_ahb (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .hrst_hclk_n    (hrst_hclk_n),
    .rst_hclk_n     (rst_hclk_n),
    .hsel           (ahb_hsel),
    .haddr          (ahb_haddr),
    .htrans         (ahb_htrans),
    .hwrite         (ahb_hwrite),
    .hsize          (ahb_hsize),
    .hwdata         (ahb_hwdata),
    .hready         (ahb_hready),
    .hreadyout      (ahb_hreadyout),
    .hrdata         (ahb_hrdata),
    .hresp          (ahb_hresp),
    .irq            (ahb_irq),
    .cmd_start      (cmd_start),
    .cmd_abort      (cmd_abort),
    .cfg_channel    (cfg_channel),
    .cfg_cols       (cfg_cols),
    .cfg_rows       (cfg_rows),
    .cfg_ratio_x    (cfg_ratio_x),
    .cfg_ratio_y    (cfg_ratio_y),
    .cfg_lambda     (cfg_lambda),
    .cfg_motion_level (cfg_motion_level),
    .cmd_pending    (cmd_pending),
    .ev_done        (ev_done),
    .ev_error       (ev_error),
    .compute_active (compute_active),
    .frame_motion_count (frame_motion_count)
  );

  bru_cdc u_cdc (
    .hclk           (hclk),
    .rst_hclk_n     (rst_hclk_n),
    .cmd_start      (cmd_start),
    .cmd_abort      (cmd_abort),
    .cfg_channel    (cfg_channel),
    .cfg_cols       (cfg_cols),
    .cfg_rows       (cfg_rows),
    .cfg_ratio_x    (cfg_ratio_x),
    .cfg_ratio_y    (cfg_ratio_y),
    .cfg_lambda     (cfg_lambda),
    .cfg_motion_level (cfg_motion_level),
    .cmd_pending    (cmd_pending),
    .ev_done        (ev_done),
    .ev_error       (ev_error),
    .compute_active (compute_active),
    .clk            (clk),
    .rst_clk_n      (rst_clk_n),
    .frame_start    (frame_start),
    .frame_channel  (frame_channel),
    .frame_cols     (frame_cols),
    .frame_rows     (frame_rows),
    .frame_ratio_x  (frame_ratio_x),
    .frame_ratio_y  (frame_ratio_y),
    .frame_lambda   (frame_lambda),
    .frame_abort    (frame_abort),
    .frame_motion_count (frame_motion_count),
    .frame_done     (frame_done),
    .frame_error    (frame_error),
    .frame_active   (frame_active),
    .word_taken     (word_taken),
    .word_taken_term (word_taken_term),
    .word_cost      (res_data[37:20])
  );

  // background banks
  bru_sram_256x64 u_bg0 (
    .clk      (clk),
    .scan_en  (scan_en),
    .rd_en    (bank_rd_en),
    .rd_addr  (bank_rd_addr[0]),
    .rd_data  (bank_rd_data[0]),
    .wr_en    (bank_wr_en),
    .wr_addr  (bank_wr_addr),
    .wr_data  (bank_wr_data[0]),
    .wr_ready (bank_wr_ready[0])
  );

  bru_sram_256x64 u_bg1 (
    .clk      (clk),
    .scan_en  (scan_en),
    .rd_en    (bank_rd_en),
    .rd_addr  (bank_rd_addr[1]),
    .rd_data  (bank_rd_data[1]),
    .wr_en    (bank_wr_en),
    .wr_addr  (bank_wr_addr),
    .wr_data  (bank_wr_data[1]),
    .wr_ready (bank_wr_ready[1])
  );

  bru_sram_256x64 u_bg2 (
    .clk      (clk),
    .scan_en  (scan_en),
    .rd_en    (bank_rd_en),
    .rd_addr  (bank_rd_addr[2]),
    .rd_data  (bank_rd_data[2]),
    .wr_en    (bank_wr_en),
    .wr_addr  (bank_wr_addr),
    .wr_data  (bank_wr_data[2]),
    .wr_ready (bank_wr_ready[2])
  );

  bru_sram_256x64 u_bg3 (
    .clk      (clk),
    .scan_en  (scan_en),
    .rd_en    (bank_rd_en),
    .rd_addr  (bank_rd_addr[3]),
    .rd_data  (bank_rd_data[3]),
    .wr_en    (bank_wr_en),
    .wr_addr  (bank_wr_addr),
    .wr_data  (bank_wr_data[3]),
    .wr_ready (bank_wr_ready[3])
  );

  // current macroblocks
  bru_sram_256x128 u_cur (
    .clk      (clk),
    .rst_n    (rst_clk_n),
    .scan_en  (scan_en),
    .rd_en    (cur_rd_en),
    .rd_addr  (cur_rd_addr),
    .rd_data  (cur_rd_data),
    .wr_en    (cur_wr_en),
    .wr_addr  (cur_wr_addr),
    .wr_data  (cur_wr_data),
    .wr_ready (cur_wr_ready)
  );

  // main-stream vector rows
  bru_sram_256x64 u_vec0 (
    .clk      (clk),
    .scan_en  (scan_en),
    .rd_en    (vec_rd_en),
    .rd_addr  (vec_rd_addr),
    .rd_data  (vec_rd_data[0]),
    .wr_en    (vec_wr_en[0]),
    .wr_addr  (vec_wr_addr),
    .wr_data  (vec_wr_data),
    .wr_ready (vec_wr_ready[0])
  );

  bru_sram_256x64 u_vec1 (
    .clk      (clk),
    .scan_en  (scan_en),
    .rd_en    (vec_rd_en),
    .rd_addr  (vec_rd_addr),
    .rd_data  (vec_rd_data[1]),
    .wr_en    (vec_wr_en[1]),
    .wr_addr  (vec_wr_addr),
    .wr_data  (vec_wr_data),
    .wr_ready (vec_wr_ready[1])
  );

  bru_sram_256x64 u_vec2 (
    .clk      (clk),
    .scan_en  (scan_en),
    .rd_en    (vec_rd_en),
    .rd_addr  (vec_rd_addr),
    .rd_data  (vec_rd_data[2]),
    .wr_en    (vec_wr_en[2]),
    .wr_addr  (vec_wr_addr),
    .wr_data  (vec_wr_data),
    .wr_ready (vec_wr_ready[2])
  );

  // previous row's final vectors
  bru_sram_128x64 u_prev (
    .clk      (clk),
    .scan_en  (scan_en),
    .rd_en    (prev_rd_en),
    .rd_addr  (prev_rd_addr),
    .rd_data  (prev_rd_data),
    .wr_en    (prev_wr_en),
    .wr_addr  (prev_wr_addr),
    .wr_data  (prev_wr_data),
    .wr_ready (prev_wr_ready)
  );

  // stream inputs, registered so that no ready output depends on an input
  logic         mv_valid;
  logic         mv_ready;
  logic [63:0]  mv_data;
  logic         mv_last;
  logic         mv_first;
  logic         px_valid;
  logic         px_ready;
  logic [127:0] px_data;
  logic         px_last;
  logic [1:0]   px_kind;

  bru_stream_slice #(
    .WIDTH (66)
  ) u_mv_slice (
    .clk       (clk),
    .rst_n     (rst_clk_n),
    .in_valid  (mv_tvalid),
    .in_ready  (mv_tready),
    .in_data   ({mv_tuser, mv_tlast, mv_tdata}),
    .out_valid (mv_valid),
    .out_ready (mv_ready),
    .out_data  ({mv_first, mv_last, mv_data})
  );

  bru_stream_slice #(
    .WIDTH (131)
  ) u_px_slice (
    .clk       (clk),
    .rst_n     (rst_clk_n),
    .in_valid  (px_tvalid),
    .in_ready  (px_tready),
    .in_data   ({px_tuser, px_tlast, px_tdata}),
    .out_valid (px_valid),
    .out_ready (px_ready),
    .out_data  ({px_kind, px_last, px_data})
  );

  bru_mvin u_mvin (
    .clk           (clk),
    .rst_n         (rst_clk_n),
    .mv_tvalid     (mv_valid),
    .mv_tready     (mv_ready),
    .mv_tdata      (mv_data),
    .mv_tlast      (mv_last),
    .mv_tuser      (mv_first),
    .frame_start   (frame_start),
    .frame_cols    (frame_cols),
    .frame_rows    (frame_rows),
    .frame_ratio_x (frame_ratio_x),
    .frame_ratio_y (frame_ratio_y),
    .frame_kill    (frame_kill),
    .frame_end     (frame_end),
    .framing_error (mv_error),
    .sub_rows_done (sub_rows_done),
    .rows_ready    (mv_rows_ready),
    .vec_wr_en     (vec_wr_en),
    .vec_wr_addr   (vec_wr_addr),
    .vec_wr_data   (vec_wr_data),
    .vec_wr_ready  (vec_wr_ready)
  );

  bru_pxin u_pxin (
    .clk           (clk),
    .rst_n         (rst_clk_n),
    .scan_en       (scan_en),
    .px_tvalid     (px_valid),
    .px_tready     (px_ready),
    .px_tdata      (px_data),
    .px_tlast      (px_last),
    .px_tuser      (px_kind),
    .frame_start   (frame_start),
    .frame_cols    (frame_cols),
    .frame_rows    (frame_rows),
    .frame_kill    (frame_kill),
    .frame_end     (frame_end),
    .framing_error (px_error),
    .mb_reads_done (mb_reads_done),
    .mb_ready      (px_mb_ready),
    .bank_wr_en    (bank_wr_en),
    .bank_wr_addr  (bank_wr_addr),
    .bank_wr_data  (bank_wr_data),
    .bank_wr_ready (bank_wr_ready[0] & bank_wr_ready[1] & bank_wr_ready[2] & bank_wr_ready[3]),
    .cur_wr_en     (cur_wr_en),
    .cur_wr_addr   (cur_wr_addr),
    .cur_wr_data   (cur_wr_data),
    .cur_wr_ready  (cur_wr_ready)
  );

  bru_cand u_cand (
    .clk          (clk),
    .rst_n        (rst_clk_n),
    .frame_cols   (frame_cols),
    .c0_req       (c0_req),
    .c0_row       (c0_row),
    .c0_col       (c0_col),
    .c0_done      (c0_done),
    .c0_x         (c0_x),
    .c0_y         (c0_y),
    .c1_req       (c1_req),
    .c1_row       (c1_row),
    .c1_col       (c1_col),
    .left_x       (left_x),
    .left_y       (left_y),
    .c1_done      (c1_done),
    .c1_x         (c1_x),
    .c1_y         (c1_y),
    .c1_mvp_x     (c1_mvp_x),
    .c1_mvp_y     (c1_mvp_y),
    .vec_rd_en    (vec_rd_en),
    .vec_rd_addr  (vec_rd_addr),
    .vec_rd_data  (vec_rd_data),
    .prev_rd_en   (prev_rd_en),
    .prev_rd_addr (prev_rd_addr),
    .prev_rd_data (prev_rd_data)
  );

  bru_seq #(
    .LANES (LANES)
  ) u_seq (
    .clk             (clk),
    .rst_n           (rst_clk_n),
    .frame_start     (frame_start),
    .frame_channel   (frame_channel),
    .frame_cols      (frame_cols),
    .frame_rows      (frame_rows),
    .frame_lambda    (frame_lambda),
    .frame_abort     (frame_abort),
    .frame_done      (frame_done),
    .frame_error     (frame_error),
    .frame_active    (frame_active),
    .mv_error        (mv_error),
    .px_error        (px_error),
    .frame_kill      (frame_kill),
    .frame_end       (frame_end),
    .px_mb_ready     (px_mb_ready),
    .mv_rows_ready   (mv_rows_ready),
    .mb_reads_done   (mb_reads_done),
    .sub_rows_done   (sub_rows_done),
    .c0_req          (c0_req),
    .c0_row          (c0_row),
    .c0_col          (c0_col),
    .c0_done         (c0_done),
    .c0_x            (c0_x),
    .c0_y            (c0_y),
    .c1_req          (c1_req),
    .c1_row          (c1_row),
    .c1_col          (c1_col),
    .c1_done         (c1_done),
    .c1_x            (c1_x),
    .c1_y            (c1_y),
    .c1_mvp_x        (c1_mvp_x),
    .c1_mvp_y        (c1_mvp_y),
    .bank_rd_en      (bank_rd_en),
    .bank_rd_addr    (bank_rd_addr),
    .cur_rd_en       (cur_rd_en),
    .cur_rd_addr     (cur_rd_addr),
    .p1_step         (p1_step),
    .p1_word_select  (p1_word_select),
    .p1_byte_select  (p1_byte_select),
    .p2_step         (p2_step),
    .p4_step         (p4_step),
    .p4_read_select  (p4_read_select),
    .p4_write_select (p4_write_select),
    .ctx_lambda      (ctx_lambda),
    .ctx_mvp_x       (ctx_mvp_x),
    .ctx_mvp_y       (ctx_mvp_y),
    .ctx_cand_x      (ctx_cand_x),
    .ctx_cand_y      (ctx_cand_y),
    .ctx_col         (ctx_col),
    .ctx_row         (ctx_row),
    .ctx_channel     (ctx_channel),
    .ctx_first       (ctx_first),
    .ctx_last        (ctx_last),
    .int_best_valid  (int_best_valid),
    .int_best_slot   (int_best_slot),
    .int_best_x      (int_best_x),
    .int_best_y      (int_best_y),
    .final_pushed    (final_pushed),
    .final_written   (final_written),
    .word_taken      (word_taken),
    .word_taken_last (word_taken_last),
    .word_taken_term (word_taken_term),
    .term_push       (term_push),
    .term_first      (term_first),
    .lane_acc_first  (lane_acc_first[0]),
    .lane_acc_tag    (lane_acc_tag[0])
  );

  bru_ref #(
    .LANES (LANES)
  ) u_ref (
    .clk            (clk),
    .rst_n          (rst_clk_n),
    .scan_en        (scan_en),
    .bank_data      (bank_rd_data),
    .p1_ref_new     (p1_step.ref_new),
    .p1_ref_shift   (p1_step.ref_shift),
    .p1_word_select (p1_word_select),
    .p1_byte_select (p1_byte_select),
    .p1_half        (p1_step.half),
    .p1_tag         (p1_step.tag),
    .p2_half        (p2_step.half),
    .p2_half_b      (p2_step.half_b),
    .lane_ref       (lane_ref),
    .ref_tag        (ref_tag)
  );

  // lane k takes horizontal offset k - 3, and with fewer than 7 lanes the
  // first 7 - LANES lanes also take k - 3 + LANES in a second pass
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    localparam int ACCS = (k < 7 - LANES) ? 14 : 7;

    bru_lane #(
      .ACCS      (ACCS),
      .CARRY_TAG (k == 0)
    ) u_lane (
      .clk             (clk),
      .rst_n           (rst_clk_n),
      .scan_en         (scan_en),
      .ref_row         (lane_ref[k]),
      .cur_row         (cur_rd_data),
      .ref_tag         (ref_tag),
      .p2_row_first    (p2_step.row_first),
      .p4_load         (p4_step.valid & p4_step.lanes[k]),
      .p4_read_select  (p4_read_select),
      .p4_write_select (p4_write_select),
      .p4_last         (p4_step.last),
      .sad             (lane_sad[k]),
      .acc_row_first   (lane_acc_first[k]),
      .acc_tag         (lane_acc_tag[k])
    );
  end

  bru_cost #(
    .LANES (LANES)
  ) u_cost (
    .clk            (clk),
    .rst_n          (rst_clk_n),
    .scan_en        (scan_en),
    .p4_step        (p4_step),
    .lane_sad       (lane_sad),
    .ctx_lambda     (ctx_lambda),
    .ctx_mvp_x      (ctx_mvp_x),
    .ctx_mvp_y      (ctx_mvp_y),
    .ctx_cand_x     (ctx_cand_x),
    .ctx_cand_y     (ctx_cand_y),
    .int_best_valid (int_best_valid),
    .int_best_slot  (int_best_slot),
    .int_best_x     (int_best_x),
    .int_best_y     (int_best_y),
    .final_valid    (final_valid),
    .final_slot     (final_slot),
    .final_mv_x     (final_mv_x),
    .final_mv_y     (final_mv_y),
    .final_cost     (final_cost),
    .final_cand     (final_cand)
  );

  bru_res u_res (
    .clk             (clk),
    .rst_n           (rst_clk_n),
    .final_valid     (final_valid),
    .final_slot      (final_slot),
    .final_mv_x      (final_mv_x),
    .final_mv_y      (final_mv_y),
    .final_cost      (final_cost),
    .final_cand      (final_cand),
    .ctx_col         (ctx_col),
    .ctx_row         (ctx_row),
    .ctx_channel     (ctx_channel),
    .ctx_first       (ctx_first),
    .ctx_last        (ctx_last),
    .term_push       (term_push),
    .term_first      (term_first),
    .term_channel    (frame_channel),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .res_data        (res_data),
    .final_pushed    (final_pushed),
    .final_written   (final_written),
    .left_x          (left_x),
    .left_y          (left_y),
    .word_taken      (word_taken),
    .word_taken_last (word_taken_last),
    .word_taken_term (word_taken_term),
    .prev_wr_en      (prev_wr_en),
    .prev_wr_addr    (prev_wr_addr),
    .prev_wr_data    (prev_wr_data),
    .prev_wr_ready   (prev_wr_ready)
  );

endmodule
