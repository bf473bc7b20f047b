diff -ruN a/rtl/cfg_core.sv b/rtl/cfg_core.sv
--- a/rtl/cfg_core.sv
+++ b/rtl/cfg_core.sv
@@ -23,6 +23,7 @@
   input  logic              framing_error,
   input  logic              warp_busy,
   input  logic              fill_busy,
+  input  logic [10:0]       fill_stat,
 
   // warp set
   output logic [6:0]        warp_col_limit,
@@ -54,6 +55,7 @@
   localparam logic [7:0] ADDR_GEOMETRY = 8'h04;
   localparam logic [7:0] ADDR_WEIGHT   = 8'h08;
   localparam logic [7:0] ADDR_STATUS   = 8'h10;
+  localparam logic [7:0] ADDR_FILLSTAT = 8'h11;
 
   function automatic logic [191:0] reset_weights();
     logic [191:0] weights;
@@ -276,6 +278,9 @@
         read_value[16]   = warp_busy;
         read_value[17]   = fill_busy;
       end
+      ADDR_FILLSTAT: begin
+        read_value[10:0] = fill_stat;
+      end
       default: begin
         if (xfer_addr[7:3] == ADDR_WEIGHT[7:3]) begin
           for (int j = 0; j < 4; j++) begin
diff -ruN a/rtl/fill_stat.sv b/rtl/fill_stat.sv
--- a/rtl/fill_stat.sv
+++ b/rtl/fill_stat.sv
@@ -0,0 +1,59 @@
+// Fill statistics: the pixels that leave a tile with the neutral chroma.
+// Each buffer has its own count, because with one pass the tail of one tile and the head of the next leave
+// the lanes together. When the last beat of a tile is accepted at the output, FILLSTAT takes that
+// buffer's count and the count starts again. Tiles leave in buffer order, so a toggle names the buffer.
+module fill_stat #(
+  parameter int FILL_LANES = 2
+) (
+  input  logic                  clk,
+  input  logic                  reset,
+  input  logic [FILL_LANES-1:0] neutral_taken,
+  input  logic                  neutral_buffer,
+  input  logic                  tile_sent,
+  output logic [10:0]           fill_stat
+);
+
+  logic [1:0]       lane_holes;
+  logic [1:0][10:0] hole_count;
+  logic             sent_buffer;
+
+  always_comb begin
+    lane_holes = '0;
+    for (int lane = 0; lane < FILL_LANES; lane++) begin
+      lane_holes = lane_holes + 2'(neutral_taken[lane]);
+    end
+  end
+
+  // A buffer's count clears as its tile leaves, and keeps a hole that arrives in that cycle. The clear
+  // selects last, because it comes from out_ready, late in the cycle.
+  for (genvar b = 0; b < 2; b++) begin : g_buffer
+    logic        clear;
+    logic [1:0]  added;
+    logic [10:0] stepped;
+
+    assign clear   = tile_sent & (sent_buffer == 1'(b));
+    assign added   = (neutral_buffer == 1'(b)) ? lane_holes : 2'd0;
+    assign stepped = hole_count[b] + 11'(added);
+
+    always_ff @(posedge clk) begin
+      if (reset) begin
+        hole_count[b] <= '0;
+      end else if (clear) begin
+        hole_count[b] <= 11'(added);
+      end else begin
+        hole_count[b] <= stepped;
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      fill_stat   <= '0;
+      sent_buffer <= 1'b0;
+    end else if (tile_sent) begin
+      fill_stat   <= hole_count[sent_buffer];
+      sent_buffer <= ~sent_buffer;
+    end
+  end
+
+endmodule
diff -ruN a/rtl/tenon_cwf.sv b/rtl/tenon_cwf.sv
--- a/rtl/tenon_cwf.sv
+++ b/rtl/tenon_cwf.sv
@@ -117,6 +117,7 @@
   logic              framing_error;
   logic              warp_busy;
   logic              fill_busy;
+  logic [10:0]       fill_stat;
   logic [6:0]        warp_col_limit;
   logic [4:0]        warp_row_limit;
   logic [1:0][1:0]   fill_passes;
@@ -141,6 +142,7 @@
     .framing_error   (framing_error),
     .warp_busy       (warp_busy),
     .fill_busy       (fill_busy),
+    .fill_stat       (fill_stat),
     .warp_col_limit  (warp_col_limit),
     .warp_row_limit  (warp_row_limit),
     .fill_passes     (fill_passes),
@@ -403,6 +405,7 @@
   logic                                 lane_last_pass;
   logic [FILL_LANES-1:0][TAG_WIDTH-1:0] lane_tag;
   logic [FILL_LANES-1:0][30:0]          lane_center;
+  logic [FILL_LANES-1:0]                neutral_taken;
   logic [FILL_LANES-1:0][7:0][30:0]     lane_neighbors;
 
   fill_window #(
@@ -437,6 +440,7 @@
   // The lanes run in step, so lane 0 carries the valid, pass and tag of every result.
   /* verilator lint_off UNUSEDSIGNAL */
   logic [FILL_LANES-1:0]                lane_out_valid;
+  logic [FILL_LANES-1:0]                lane_out_buffer;
   logic [FILL_LANES-1:0]                lane_out_last_pass;
   logic [FILL_LANES-1:0][TAG_WIDTH-1:0] lane_out_tag;
   /* verilator lint_on UNUSEDSIGNAL */
@@ -456,9 +460,7 @@
       .weights      (fill_weights),
       .neutral      (fill_neutral),
       .out_valid    (lane_out_valid[lane]),
-      /* verilator lint_off PINCONNECTEMPTY */
-      .out_buffer   (),
-      /* verilator lint_on PINCONNECTEMPTY */
+      .out_buffer   (lane_out_buffer[lane]),
       .out_last_pass(lane_out_last_pass[lane]),
       .out_tag      (lane_out_tag[lane]),
       .out_pixel    (result_pixel[lane])
@@ -469,6 +471,11 @@
   assign result_last_pass = lane_out_last_pass[0];
   assign result_tag       = lane_out_tag[0];
 
+  // A pixel of the last pass that leaves the lane still a hole has taken the neutral chroma.
+  for (genvar lane = 0; lane < FILL_LANES; lane++) begin : g_neutral
+    assign neutral_taken[lane] = result_valid & result_last_pass & ~result_pixel[lane][30];
+  end
+
   logic format_valid;
 
   out_format #(
@@ -487,6 +494,18 @@
     .out_ready  (out_ready)
   );
 
+  // fill statistics
+  fill_stat #(
+    .FILL_LANES(FILL_LANES)
+  ) u_fill_stat (
+    .clk           (clk),
+    .reset         (core_reset),
+    .neutral_taken (neutral_taken),
+    .neutral_buffer(lane_out_buffer[0]),
+    .tile_sent     (out_valid & out_ready & out_last),
+    .fill_stat     (fill_stat)
+  );
+
   // pass-through bus
   pt_pipe u_pt_pipe (
     .clk        (clk),
