--- a/rtl/gmp.sv
+++ b/rtl/gmp.sv
@@ -249,6 +249,7 @@
   logic [2:0]       result_slice;
   logic [63:0]      result_data;
   logic [7:0]       result_stamp;
+  logic             result_clipped;
   logic             relu;
 
   gmp_scale_table u_scale_table (
@@ -288,7 +289,8 @@
     .result_rob_slot (result_rob_slot),
     .result_slice    (result_slice),
     .result_data     (result_data),
-    .result_stamp    (result_stamp)
+    .result_stamp    (result_stamp),
+    .result_clipped  (result_clipped)
   );
 
   // reorder buffer and output
@@ -330,6 +332,7 @@
     .conflict            (conflict),
     .result_valid        (result_valid),
     .result_stamp        (result_stamp),
+    .result_clipped      (result_clipped),
     .cycle_stamp         (cycle_stamp),
     .in_flight           (in_flight),
     .tile_loaded         (tile_loaded),
--- a/rtl/gmp_regs.sv
+++ b/rtl/gmp_regs.sv
@@ -21,6 +21,7 @@
   input  logic            conflict,
   input  logic            result_valid,
   input  logic [7:0]      result_stamp,
+  input  logic            result_clipped,
   input  logic [7:0]      cycle_stamp,
   input  logic [3:0]      in_flight,
   input  logic [1:0]      tile_loaded,
@@ -50,6 +51,7 @@
   logic [7:0]  latency;
   logic [7:0]  latency_min_q;
   logic [7:0]  latency_max_q;
+  logic        saturated_q;
   logic        control_clock;
   logic        groups_clock;
   logic        tiles_clock;
@@ -180,6 +182,15 @@
     end
   end
 
+  // saturation, on the gate of the latency monitors, which opens for every slice
+  always_ff @(posedge latency_clock) begin
+    if (!rst_n || clear) begin
+      saturated_q <= 1'b0;
+    end else begin
+      saturated_q <= saturated_q | result_clipped;
+    end
+  end
+
   // read
   always_comb begin
     access_rdata = '0;
@@ -188,7 +199,7 @@
     end else begin
       case (access_addr)
         CONTROL: access_rdata = {31'd0, enable};
-        STATUS: access_rdata = {12'd0, in_flight, 2'd0, list_groups, tile_num[1], tile_num[0], tile_loaded, refused_q, idle};
+        STATUS: access_rdata = {12'd0, in_flight, 1'b0, saturated_q, list_groups, tile_num[1], tile_num[0], tile_loaded, refused_q, idle};
         GROUPS: access_rdata = groups_q;
         TILES: access_rdata = tiles_q;
         CONFLICTS: access_rdata = conflicts_q;
--- a/rtl/gmp_requant.sv
+++ b/rtl/gmp_requant.sv
@@ -22,7 +22,8 @@
   output logic [1:0]          result_rob_slot,
   output logic [2:0]          result_slice,
   output logic [63:0]         result_data,
-  output logic [7:0]          result_stamp
+  output logic [7:0]          result_stamp,
+  output logic                result_clipped
 );
 
   logic                 pipe_clk;
@@ -37,6 +38,8 @@
   logic [3:0][1:0]      rob_slot_q;
   logic [3:0][2:0]      slice_q;
   logic [3:0][7:0]      stamp_q;
+  logic [7:0]           lane_clip;
+  logic [3:0]           clip_q;
 
   assign scale_slice = finish_slice;
 
@@ -102,8 +105,21 @@
       .scale_s       (s_q[lane]),
       .scale_z       (z_q[lane]),
       .relu          (relu),
-      .result        (result_data[8*lane +: 8])
+      .result        (result_data[8*lane +: 8]),
+      .clip          (lane_clip[lane])
     );
   end
 
+  // clipped channels of the slice in stage 11
+  // The lanes are paired as the spare flip-flops beside them are placed, one pair to a
+  // flip-flop, so that each lane reaches its flip-flop through one gate.
+  always_ff @(posedge pipe_clk) begin
+    clip_q[0] <= lane_clip[0] | lane_clip[1];
+    clip_q[1] <= lane_clip[2] | lane_clip[5];
+    clip_q[2] <= lane_clip[3] | lane_clip[4];
+    clip_q[3] <= lane_clip[6] | lane_clip[7];
+  end
+
+  assign result_clipped = |clip_q;
+
 endmodule
--- a/rtl/gmp_requant_lane.sv
+++ b/rtl/gmp_requant_lane.sv
@@ -5,7 +5,8 @@
   input  logic [4:0]  scale_s,
   input  logic [7:0]  scale_z,
   input  logic        relu,
-  output logic [7:0]  result
+  output logic [7:0]  result,
+  output logic        clip
 );
 
   logic signed [9:0]  multiplier_low;
@@ -90,6 +91,7 @@
   // stage 11: add offset and saturate, or the offset alone for a negative value under relu
   assign sum = clamped_q + {{2{offset_10_q[7]}}, offset_10_q};
   assign overflow = (sum[9:7] != {3{sum[7]}});
+  assign clip = overflow && !(relu && clamped_q[9]);
 
   always_ff @(posedge clk) begin
     if (relu && clamped_q[9]) begin
