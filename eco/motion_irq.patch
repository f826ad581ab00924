diff --git a/rtl/bru_ahb.sv b/rtl/bru_ahb.sv
index e0582e2..182910b 100644
--- a/rtl/bru_ahb.sv
+++ b/rtl/bru_ahb.sv
@@ -32,7 +32,7 @@ module bru_ahb (
   input  logic [11:0] frame_motion_count
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4252_5502;
+  localparam logic [31:0] ID_VALUE = 32'h4252_5503;
 
   // word offsets, haddr[11:2]
   localparam logic [9:0] ADDR_ID         = 10'd0;
@@ -76,9 +76,12 @@ module bru_ahb (
   logic        frame_lost;
   logic        error_set;
 
-  logic [1:0]  irq_en_q;
+  logic [2:0]  irq_en_q;
   logic        irq_done_q;
   logic        irq_error_q;
+  logic        irq_motion_q;
+  logic        frame_done_late_q;
+  logic        motion_set;
   logic [3:0]  channel_q;
   logic [6:0]  frame_cols_q;
   logic [5:0]  frame_rows_q;
@@ -213,7 +216,7 @@ module bru_ahb (
   // settings
   always_ff @(posedge hclk) begin
     if (!hrst_hclk_n) begin
-      irq_en_q     <= 2'b00;
+      irq_en_q     <= 3'b000;
       channel_q    <= 4'd0;
       frame_cols_q <= 7'd80;
       frame_rows_q <= 6'd45;
@@ -223,7 +226,7 @@ module bru_ahb (
       motion_level_q <= 18'h3FFFF;
     end else if (write_done) begin
       case (data_addr_q)
-        ADDR_IRQ_EN:     irq_en_q     <= hwdata[1:0];
+        ADDR_IRQ_EN:     irq_en_q     <= hwdata[2:0];
         ADDR_CHANNEL:    channel_q    <= hwdata[3:0];
         ADDR_FRAME_COLS: frame_cols_q <= hwdata[6:0];
         ADDR_FRAME_ROWS: frame_rows_q <= hwdata[5:0];
@@ -262,21 +265,36 @@ module bru_ahb (
     end
   end
 
+  // motion event: the frame-end event one cycle late, when MOTION_COUNT
+  // already holds that frame's count
+  always_ff @(posedge hclk) begin
+    if (!hrst_hclk_n) begin
+      frame_done_late_q <= 1'b0;
+    end else begin
+      frame_done_late_q <= frame_done_event;
+    end
+  end
+
+  assign motion_set = frame_done_late_q & (motion_count_q != 12'd0);
+
   // interrupt status: a set wins over a clear in the same cycle
   always_ff @(posedge hclk) begin
     if (!hrst_hclk_n) begin
-      irq_done_q  <= 1'b0;
-      irq_error_q <= 1'b0;
+      irq_done_q   <= 1'b0;
+      irq_error_q  <= 1'b0;
+      irq_motion_q <= 1'b0;
     end else if (write_done && data_addr_q == ADDR_IRQ_STATUS) begin
-      irq_done_q  <= frame_done_event | (irq_done_q & !hwdata[0]);
-      irq_error_q <= error_set | (irq_error_q & !hwdata[1]);
+      irq_done_q   <= frame_done_event | (irq_done_q & !hwdata[0]);
+      irq_error_q  <= error_set | (irq_error_q & !hwdata[1]);
+      irq_motion_q <= motion_set | (irq_motion_q & !hwdata[2]);
     end else begin
-      irq_done_q  <= frame_done_event | irq_done_q;
-      irq_error_q <= error_set | irq_error_q;
+      irq_done_q   <= frame_done_event | irq_done_q;
+      irq_error_q  <= error_set | irq_error_q;
+      irq_motion_q <= motion_set | irq_motion_q;
     end
   end
 
-  assign irq = (irq_done_q & irq_en_q[0]) | (irq_error_q & irq_en_q[1]);
+  assign irq = (irq_done_q & irq_en_q[0]) | (irq_error_q & irq_en_q[1]) | (irq_motion_q & irq_en_q[2]);
 
   // read data
   always_comb begin
@@ -285,8 +303,8 @@ module bru_ahb (
       case (data_addr_q)
         ADDR_ID:         hrdata = ID_VALUE;
         ADDR_STATUS:     hrdata = {errors_q, frames_done_q, 6'd0, compute_reset_q, busy};
-        ADDR_IRQ_EN:     hrdata = {30'd0, irq_en_q};
-        ADDR_IRQ_STATUS: hrdata = {30'd0, irq_error_q, irq_done_q};
+        ADDR_IRQ_EN:     hrdata = {29'd0, irq_en_q};
+        ADDR_IRQ_STATUS: hrdata = {29'd0, irq_motion_q, irq_error_q, irq_done_q};
         ADDR_CHANNEL:    hrdata = {28'd0, channel_q};
         ADDR_FRAME_COLS: hrdata = {25'd0, frame_cols_q};
         ADDR_FRAME_ROWS: hrdata = {26'd0, frame_rows_q};
