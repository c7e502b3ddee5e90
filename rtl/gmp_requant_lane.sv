module gmp_requant_lane (
  input  logic        clk,
  input  logic [8:0]  difference,
  input  logic [15:0] scale_m,
  input  logic [4:0]  scale_s,
  input  logic [7:0]  scale_z,
  input  logic        relu,
  output logic [7:0]  result,
  output logic        clip
);

  logic signed [9:0]  multiplier_low;
  logic signed [9:0]  multiplier_high;
  logic signed [16:0] product_low_q;
  logic signed [16:0] product_high_q;
  logic [4:0]         shift_8_q;
  logic [7:0]         offset_8_q;

  logic signed [24:0] product_high_shifted;
  logic signed [24:0] product_low_extended;
  logic signed [24:0] product_q;
  logic [4:0]         shift_9_q;
  logic [7:0]         offset_9_q;

  logic signed [25:0] doubled;
  logic signed [25:0] half_shifted;
  logic [25:0]        below_mask;
  logic [24:0]        truncated;
  logic               guard;
  logic               sticky;
  logic               round_up;
  logic               in_range;
  logic [9:0]         clamped;
  logic [9:0]         clamped_q;
  logic [7:0]         offset_10_q;

  logic [9:0]         sum;
  logic               overflow;

  // stage 8: two partial products
  assign multiplier_low = {2'b00, scale_m[7:0]};
  assign multiplier_high = {2'b00, scale_m[15:8]};

  always_ff @(posedge clk) begin
    product_low_q <= $signed(difference) * multiplier_low;
    product_high_q <= $signed(difference) * multiplier_high;
    shift_8_q <= scale_s;
    offset_8_q <= scale_z;
  end

  // stage 9: 25-bit product
  assign product_high_shifted = {product_high_q, 8'h00};
  assign product_low_extended = {{8{product_low_q[16]}}, product_low_q};

  always_ff @(posedge clk) begin
    product_q <= product_high_shifted + product_low_extended;
    shift_9_q <= shift_8_q;
    offset_9_q <= offset_8_q;
  end

  // stage 10: shift and round half to even
  // The product is doubled before the shift, so the bit below the result is the guard bit
  // and s = 0 needs no special case.
  assign doubled = {product_q, 1'b0};
  assign half_shifted = doubled >>> shift_9_q;
  assign below_mask = ~(26'h3ff_ffff << shift_9_q);
  assign truncated = half_shifted[25:1];
  assign guard = half_shifted[0];
  assign sticky = |(doubled & below_mask);
  assign round_up = guard & (sticky | truncated[0]);

  // Only -256 .. 256 matters to the saturating add below, so larger results are clamped
  // to that range and the increment stays ten bits wide.
  assign in_range = (truncated[24:8] == {17{truncated[8]}});

  always_comb begin
    if (in_range) begin
      clamped = truncated[9:0] + {9'd0, round_up};
    end else if (truncated[24]) begin
      clamped = 10'h300;
    end else begin
      clamped = 10'h100;
    end
  end

  always_ff @(posedge clk) begin
    clamped_q <= clamped;
    offset_10_q <= offset_9_q;
  end

  // stage 11: add offset and saturate, or the offset alone for a negative value under relu
  assign sum = clamped_q + {{2{offset_10_q[7]}}, offset_10_q};
  assign overflow = (sum[9:7] != {3{sum[7]}});
  assign clip = overflow && !(relu && clamped_q[9]);

  always_ff @(posedge clk) begin
    if (relu && clamped_q[9]) begin
      result <= offset_10_q;
    end else if (!overflow) begin
      result <= sum[7:0];
    end else if (sum[9]) begin
      result <= 8'h80;
    end else begin
      result <= 8'h7f;
    end
  end

endmodule
