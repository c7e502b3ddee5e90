module gmp_saturation_probe (
  input logic clk,
  input logic rst_n,
  input logic clear,
  input logic result_valid,
  input logic result_clipped,
  input logic saturated
);

  // set for a run whose clears are swept over clipped slices, which must meet one of them
  bit meeting_needed;
  bit armed;
  logic expected;
  int unsigned checked;
  int unsigned sets;
  int unsigned clears;
  int unsigned meetings;
  bit failed;

  function automatic void fail(string reason);
    failed = 1'b1;
    $display("%0.3f ns: saturation probe: %s", $realtime, reason);
    $display("BENCH FAIL");
    $error("%s", reason);
    $finish;
  endfunction

  initial begin
    meeting_needed = $test$plusargs("clear_meets_clip");
  end

  // The values seen at an edge are those of the cycle that it ends, so the flag seen at
  // one edge is compared with what the cycle before predicted. The check starts with the
  // first cycle in reset, before which the flag is unknown.
  always @(posedge clk) begin : compare
    if (armed) begin
      checked++;
      if (saturated !== expected)
        fail($sformatf("saturated_q is %b, expected %b", saturated, expected));
    end

    if (rst_n === 1'b0) begin
      armed = 1'b1;
      expected = 1'b0;
    end else if (clear === 1'b1) begin
      expected = 1'b0;
      clears++;
      if (result_valid === 1'b1 && result_clipped === 1'b1)
        meetings++;
    end else begin
      expected = saturated | (result_valid & result_clipped);
      if (armed && saturated === 1'b0 && expected === 1'b1)
        sets++;
    end
  end

  final begin
    $display("saturation probe: %0d cycles checked, %0d sets, %0d clears, %0d clears in the cycle of a clipped slice's write",
             checked, sets, clears, meetings);
    if (!failed && checked == 0) begin
      $display("BENCH FAIL");
      $error("the saturation flag was never checked");
    end else if (!failed && meeting_needed && meetings == 0) begin
      $display("BENCH FAIL");
      $error("no clear fell in the cycle of a clipped slice's write");
    end
  end

endmodule

bind gmp gmp_saturation_probe u_saturation_probe (
  .clk            (core_clk),
  .rst_n          (u_regs.rst_n),
  .clear          (u_regs.clear),
  .result_valid   (u_regs.result_valid),
  .result_clipped (u_regs.result_clipped),
  .saturated      (u_regs.saturated_q)
);
