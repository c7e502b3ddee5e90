module gmp_latency_probe
  import gmp_model_pkg::*;
#(
  parameter int ROB_SLOTS = 3
) (
  input logic                          clk,
  input logic                          rst_n,
  input logic                          centroid_grant,
  input logic [1:0]                    grant_rob_slot,
  input logic [2:0]                    grant_slice,
  input logic [ROB_SLOTS-1:0][7:0]     entry_valid
);

  int unsigned cycle;
  int unsigned granted_at[ROB_SLOTS][SLICES];
  bit outstanding[ROB_SLOTS][SLICES];
  logic [ROB_SLOTS-1:0][7:0] seen_valid;
  int unsigned checked;
  bit failed;

  function automatic void fail(string reason);
    failed = 1'b1;
    $display("%0.3f ns: slice latency: %s", $realtime, reason);
    $display("BENCH FAIL");
    $error("%s", reason);
    $finish;
  endfunction

  // An entry is written at the edge after which its valid bit is first seen high, so the
  // write cycle is the one before the sample.
  always @(posedge clk) begin : compare
    logic [ROB_SLOTS-1:0][7:0] written;
    cycle++;
    if (!rst_n) begin
      foreach (outstanding[s, k])
        outstanding[s][k] = 1'b0;
      seen_valid = '0;
    end else begin
      written = entry_valid & ~seen_valid;
      for (int s = 0; s < ROB_SLOTS; s++) begin
        for (int k = 0; k < SLICES; k++) begin
          if (written[s][k]) begin
            if (!outstanding[s][k])
              fail($sformatf("reorder entry %0d slice %0d written with no centroid read granted", s, k));
            if (cycle - 1 - granted_at[s][k] != SLICE_LATENCY)
              fail($sformatf("reorder entry %0d slice %0d written %0d cycles after its centroid read, expected %0d",
                             s, k, cycle - 1 - granted_at[s][k], SLICE_LATENCY));
            outstanding[s][k] = 1'b0;
            checked++;
          end
        end
      end

      if (centroid_grant === 1'b1) begin
        if (grant_rob_slot >= ROB_SLOTS)
          fail($sformatf("centroid read for reorder slot %0d", grant_rob_slot));
        if (outstanding[grant_rob_slot][grant_slice])
          fail($sformatf("second centroid read for reorder entry %0d slice %0d before its write",
                         grant_rob_slot, grant_slice));
        outstanding[grant_rob_slot][grant_slice] = 1'b1;
        granted_at[grant_rob_slot][grant_slice] = cycle;
      end
      seen_valid = entry_valid;
    end
  end

  final begin
    $display("slice latency: %0d slices checked against %0d cycles", checked, SLICE_LATENCY);
    if (checked == 0 && !failed) begin
      $display("BENCH FAIL");
      $error("no slice latency was checked");
    end
  end

endmodule

bind gmp gmp_latency_probe #(
  .ROB_SLOTS (gmp_pkg::ROB_SLOTS)
) u_latency_probe (
  .clk            (core_clk),
  .rst_n          (core_reset_n),
  .centroid_grant (u_scheduler.centroid_grant),
  .grant_rob_slot (u_scheduler.finisher_rob),
  .grant_slice    (u_scheduler.finisher_slice),
  .entry_valid    (u_rob.entry_valid)
);
