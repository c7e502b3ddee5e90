module gmp_requant
  import gmp_pkg::*;
#(
  parameter int G = GROUPS_IN_FLIGHT
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                finish_valid,
  input  logic [SLOT_W-1:0]   finish_slot,
  input  logic [2:0]          finish_slice,
  input  logic [1:0]          finish_rob_slot,
  input  logic [7:0]          finish_stamp,
  input  logic [G-1:0][63:0]  tree_max,
  input  logic [G-1:0][63:0]  tree_centroid,
  output logic [2:0]          scale_slice,
  input  logic [7:0][15:0]    slice_m,
  input  logic [7:0][4:0]     slice_s,
  input  logic [7:0][7:0]     slice_z,
  input  logic                relu,
  output logic                result_valid,
  output logic [1:0]          result_rob_slot,
  output logic [2:0]          result_slice,
  output logic [63:0]         result_data,
  output logic [7:0]          result_stamp,
  output logic                result_clipped
);

  logic                 pipe_clk;
  logic [63:0]          selected_max;
  logic [63:0]          selected_centroid;
  logic [7:0][8:0]      difference;
  logic [7:0][8:0]      difference_q;
  logic [7:0][15:0]     m_q;
  logic [7:0][4:0]      s_q;
  logic [7:0][7:0]      z_q;
  logic [3:0]           valid_q;
  logic [3:0][1:0]      rob_slot_q;
  logic [3:0][2:0]      slice_q;
  logic [3:0][7:0]      stamp_q;
  logic [7:0]           lane_clip;
  logic [3:0]           clip_q;

  assign scale_slice = finish_slice;

  gmp_clock_gate u_gate (
    .clk        (clk),
    .enable     (finish_valid | (|valid_q) | result_valid | !rst_n),
    .test_enable(scan_en),
    .gclk       (pipe_clk)
  );

  // finishing tree select
  always_comb begin
    selected_max = '0;
    selected_centroid = '0;
    for (int g = 0; g < G; g++) begin
      selected_max = selected_max | (tree_max[g] & {64{finish_slot == SLOT_W'(g)}});
      selected_centroid = selected_centroid | (tree_centroid[g] & {64{finish_slot == SLOT_W'(g)}});
    end
  end

  // difference to the centroid
  // The subtraction sits in stage 7 behind the tree select, so stage 8 holds only the
  // partial products.
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      difference[lane] = {selected_max[8*lane+7], selected_max[8*lane +: 8]} - {selected_centroid[8*lane+7], selected_centroid[8*lane +: 8]};
    end
  end

  // stage 7 register
  always_ff @(posedge pipe_clk) begin
    difference_q <= difference;
    m_q <= slice_m;
    s_q <= slice_s;
    z_q <= slice_z;
  end

  // slice tag, stages 7 to 11
  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      result_valid <= 1'b0;
    end else begin
      valid_q <= {valid_q[2:0], finish_valid};
      result_valid <= valid_q[3];
    end
  end

  always_ff @(posedge pipe_clk) begin
    rob_slot_q <= {rob_slot_q[2:0], finish_rob_slot};
    slice_q <= {slice_q[2:0], finish_slice};
    stamp_q <= {stamp_q[2:0], finish_stamp};
    result_rob_slot <= rob_slot_q[3];
    result_slice <= slice_q[3];
    result_stamp <= stamp_q[3];
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    gmp_requant_lane u_lane (
      .clk           (pipe_clk),
      .difference    (difference_q[lane]),
      .scale_m       (m_q[lane]),
      .scale_s       (s_q[lane]),
      .scale_z       (z_q[lane]),
      .relu          (relu),
      .result        (result_data[8*lane +: 8]),
      .clip          (lane_clip[lane])
    );
  end

  // clipped channels of the slice in stage 11
  // The lanes are paired as the spare flip-flops beside them are placed, one pair to a
  // flip-flop, so that each lane reaches its flip-flop through one gate.
  always_ff @(posedge pipe_clk) begin
    clip_q[0] <= lane_clip[0] | lane_clip[1];
    clip_q[1] <= lane_clip[2] | lane_clip[5];
    clip_q[2] <= lane_clip[3] | lane_clip[4];
    clip_q[3] <= lane_clip[6] | lane_clip[7];
  end

  assign result_clipped = |clip_q;

endmodule
