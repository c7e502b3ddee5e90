module gmp_max_tree
  import gmp_pkg::*;
#(
  parameter int TREE = 0
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [7:0]             read_valid,
  input  logic [7:0][SLOT_W-1:0] read_slot,
  input  logic [7:0]             read_centroid,
  input  logic [7:0][63:0]       read_data,
  output logic [63:0]            running_max,
  output logic [63:0]            centroid
);

  localparam logic [SLOT_W-1:0] TREE_SLOT = SLOT_W'(TREE);

  // signed maximum of each byte
  function automatic logic [63:0] byte_max(input logic [63:0] first, input logic [63:0] second);
    logic signed [7:0] first_byte;
    logic signed [7:0] second_byte;
    for (int i = 0; i < 8; i++) begin
      first_byte = first[8*i +: 8];
      second_byte = second[8*i +: 8];
      byte_max[8*i +: 8] = (first_byte > second_byte) ? first_byte : second_byte;
    end
  endfunction

  logic [7:0]       match;
  logic [7:0][63:0] masked;
  logic             tree_clk;

  logic [3:0][63:0] level1_q;
  logic             level1_valid_q;
  logic             level1_centroid_q;
  logic [1:0][63:0] level2_q;
  logic             level2_valid_q;
  logic             level2_centroid_q;
  logic [63:0]      level3_q;
  logic             level3_valid_q;
  logic             level3_centroid_q;
  logic             fresh_q;

  // tag match
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      match[b] = read_valid[b] && (read_slot[b] == TREE_SLOT);
    end
  end

  // A bank without a match enters as -128 in every byte, which never wins a maximum.
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      for (int i = 0; i < 8; i++) begin
        masked[b][8*i +: 8] = match[b] ? read_data[b][8*i +: 8] : 8'h80;
      end
    end
  end

  gmp_clock_gate u_gate (
    .clk        (clk),
    .enable     ((|match) | level1_valid_q | level2_valid_q | level3_valid_q | !rst_n),
    .test_enable(scan_en),
    .gclk       (tree_clk)
  );

  // valid and centroid flags
  always_ff @(posedge tree_clk) begin
    if (!rst_n) begin
      level1_valid_q <= 1'b0;
      level2_valid_q <= 1'b0;
      level3_valid_q <= 1'b0;
    end else begin
      level1_valid_q <= |match;
      level2_valid_q <= level1_valid_q;
      level3_valid_q <= level2_valid_q;
    end
  end

  // The scheduler never grants a neighbor read of a slot in the cycle of its centroid read,
  // so a word flagged as centroid passes the three levels unchanged.
  always_ff @(posedge tree_clk) begin
    level1_centroid_q <= |(match & read_centroid);
    level2_centroid_q <= level1_centroid_q;
    level3_centroid_q <= level2_centroid_q;
  end

  // three max levels
  always_ff @(posedge tree_clk) begin
    for (int p = 0; p < 4; p++) begin
      level1_q[p] <= byte_max(masked[2*p], masked[2*p+1]);
    end
    for (int p = 0; p < 2; p++) begin
      level2_q[p] <= byte_max(level1_q[2*p], level1_q[2*p+1]);
    end
    level3_q <= byte_max(level2_q[0], level2_q[1]);
  end

  // running maximum and centroid
  always_ff @(posedge tree_clk) begin
    if (!rst_n) begin
      fresh_q <= 1'b1;
    end else if (level3_valid_q) begin
      fresh_q <= level3_centroid_q;
    end
  end

  // The first word after a centroid loads instead of merging, because the finishing stage
  // still reads the previous slice in that cycle.
  always_ff @(posedge tree_clk) begin
    if (level3_centroid_q) begin
      centroid <= level3_q;
    end else if (level3_valid_q) begin
      running_max <= fresh_q ? level3_q : byte_max(running_max, level3_q);
    end
  end

endmodule
