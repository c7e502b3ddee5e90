module gmp_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_n
);

  // both edges of the reset are taken on the clock, so these flops have no reset
  logic [1:0] stage_q;

  always_ff @(posedge clk) begin
    stage_q[0] <= rst_in_n;
    stage_q[1] <= stage_q[0];
  end

  assign rst_n = stage_q[1] | test_mode;

endmodule
