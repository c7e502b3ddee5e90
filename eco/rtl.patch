diff -ruN a/rtl/gmp.sv b/rtl/gmp.sv
--- a/rtl/gmp.sv
+++ b/rtl/gmp.sv
@@ -249,6 +249,7 @@
   logic [2:0]       result_slice;
   logic [63:0]      result_data;
   logic [7:0]       result_stamp;
+  logic             relu;
 
   gmp_scale_table u_scale_table (
     .clk           (core_clk),
@@ -282,6 +283,7 @@
     .slice_m         (slice_m),
     .slice_s         (slice_s),
     .slice_z         (slice_z),
+    .relu            (relu),
     .result_valid    (result_valid),
     .result_rob_slot (result_rob_slot),
     .result_slice    (result_slice),
@@ -317,6 +319,7 @@
     .access_wdata        (access_wdata),
     .access_rdata        (access_rdata),
     .enable              (enable),
+    .relu                (relu),
     .scale_write_enable  (scale_write_enable),
     .scale_write_channel (scale_write_channel),
     .scale_write_data    (scale_write_data),
diff -ruN a/rtl/gmp_regs.sv b/rtl/gmp_regs.sv
--- a/rtl/gmp_regs.sv
+++ b/rtl/gmp_regs.sv
@@ -10,6 +10,7 @@
   input  logic [31:0]     access_wdata,
   output logic [31:0]     access_rdata,
   output logic            enable,
+  output logic            relu,
   output logic            scale_write_enable,
   output logic [5:0]      scale_write_channel,
   output logic [31:0]     scale_write_data,
@@ -34,9 +35,12 @@
   localparam logic [7:0] CONFLICTS = 8'h44;
   localparam logic [7:0] LATENCY = 8'h45;
   localparam logic [7:0] PARAMS = 8'h46;
+  localparam logic [7:0] ACTIVATION = 8'h48;
 
   logic        write;
   logic        scale_access;
+  logic        activation_access;
+  logic        activation_write_enable;
   logic        clear;
   logic        idle;
   logic        refused_q;
@@ -55,6 +59,7 @@
   // decode
   assign write = access_valid && access_we;
   assign scale_access = (access_addr[7:6] == 2'b00);
+  assign activation_access = (access_addr == ACTIVATION);
   assign clear = write && (access_addr == CONTROL) && access_wdata[1];
   assign idle = (in_flight == 4'd0);
 
@@ -64,6 +69,9 @@
   assign scale_write_data = access_wdata;
   assign scale_read_channel = access_addr[5:0];
 
+  // activation, written under the rule of the scale table
+  assign activation_write_enable = write && activation_access && !enable && idle;
+
   // control
   gmp_clock_gate u_control_gate (
     .clk         (clk),
@@ -82,11 +90,21 @@
 
   always_ff @(posedge control_clock) begin
     if (!rst_n) begin
+      relu <= 1'b0;
+    end else if (activation_write_enable) begin
+      relu <= access_wdata[0];
+    end
+  end
+
+  always_ff @(posedge control_clock) begin
+    if (!rst_n) begin
       refused_q <= 1'b0;
     end else if (clear) begin
       refused_q <= 1'b0;
     end else if (write && scale_access && !scale_write_enable) begin
       refused_q <= 1'b1;
+    end else if (write && activation_access && !activation_write_enable) begin
+      refused_q <= 1'b1;
     end
   end
 
@@ -176,6 +194,7 @@
         CONFLICTS: access_rdata = conflicts_q;
         LATENCY: access_rdata = {16'd0, latency_max_q, latency_min_q};
         PARAMS: access_rdata = {20'd0, 4'(SLICE_LATENCY), 4'd0, 4'(GROUPS_IN_FLIGHT)};
+        ACTIVATION: access_rdata = {31'd0, relu};
         default: access_rdata = '0;
       endcase
     end
diff -ruN a/rtl/gmp_requant.sv b/rtl/gmp_requant.sv
--- a/rtl/gmp_requant.sv
+++ b/rtl/gmp_requant.sv
@@ -17,6 +17,7 @@
   input  logic [7:0][15:0]    slice_m,
   input  logic [7:0][4:0]     slice_s,
   input  logic [7:0][7:0]     slice_z,
+  input  logic                relu,
   output logic                result_valid,
   output logic [1:0]          result_rob_slot,
   output logic [2:0]          result_slice,
@@ -100,6 +101,7 @@
       .scale_m       (m_q[lane]),
       .scale_s       (s_q[lane]),
       .scale_z       (z_q[lane]),
+      .relu          (relu),
       .result        (result_data[8*lane +: 8])
     );
   end
diff -ruN a/rtl/gmp_requant_lane.sv b/rtl/gmp_requant_lane.sv
--- a/rtl/gmp_requant_lane.sv
+++ b/rtl/gmp_requant_lane.sv
@@ -4,6 +4,7 @@
   input  logic [15:0] scale_m,
   input  logic [4:0]  scale_s,
   input  logic [7:0]  scale_z,
+  input  logic        relu,
   output logic [7:0]  result
 );
 
@@ -86,12 +87,14 @@
     offset_10_q <= offset_9_q;
   end
 
-  // stage 11: add offset and saturate
+  // stage 11: add offset and saturate, or the offset alone for a negative value under relu
   assign sum = clamped_q + {{2{offset_10_q[7]}}, offset_10_q};
   assign overflow = (sum[9:7] != {3{sum[7]}});
 
   always_ff @(posedge clk) begin
-    if (!overflow) begin
+    if (relu && clamped_q[9]) begin
+      result <= offset_10_q;
+    end else if (!overflow) begin
       result <= sum[7:0];
     end else if (sum[9]) begin
       result <= 8'h80;
