module gmp_rob
  import gmp_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic                            result_valid,
  input  logic [1:0]                      result_rob_slot,
  input  logic [2:0]                      result_slice,
  input  logic [63:0]                     result_data,
  output logic                            out_valid,
  input  logic                            out_ready,
  output logic [63:0]                     out_data,
  output logic                            out_last,
  output logic [ROB_SLOTS-1:0][7:0][1:0]  rob_generation,
  output logic                            group_sent
);

  logic [ROB_SLOTS-1:0][7:0][63:0] entry_data;
  logic [ROB_SLOTS-1:0][7:0]       entry_valid;
  logic [ROB_SLOTS-1:0]            slot_clock;
  logic [1:0]                      head_slot;
  logic [2:0]                      head_slice;
  logic                            out_held;
  logic                            move;
  logic                            state_clock;
  logic                            output_clock;

  // entries
  for (genvar s = 0; s < ROB_SLOTS; s++) begin : slot
    logic [7:0][63:0] slices;

    gmp_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      ((result_valid & (result_rob_slot == 2'(s))) | !rst_n),
      .test_enable (scan_en),
      .gclk        (slot_clock[s])
    );

    always_ff @(posedge slot_clock[s]) begin
      for (int k = 0; k < 8; k++) begin
        if (result_slice == 3'(k)) begin
          slices[k] <= result_data;
        end
      end
    end

    assign entry_data[s] = slices;
  end

  // head entry to the output register
  // The head slot wraps at 2, so slot 3 is never reached. Reads there give 0 to keep every
  // read inside the array.
  assign move = (head_slot < 2'(ROB_SLOTS) ? entry_valid[head_slot][head_slice] : 1'b0) & (~out_held | out_ready);

  // The held word is also taken by out_ready alone, with no move behind it.
  gmp_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (result_valid | move | (out_held & out_ready) | !rst_n),
    .test_enable (scan_en),
    .gclk        (state_clock)
  );

  always_ff @(posedge state_clock) begin
    if (!rst_n) begin
      entry_valid <= '0;
      rob_generation <= '0;
      head_slot <= '0;
      head_slice <= '0;
      out_held <= 1'b0;
    end else begin
      if (result_valid) begin
        entry_valid[result_rob_slot][result_slice] <= 1'b1;
      end
      if (move) begin
        entry_valid[head_slot][head_slice] <= 1'b0;
        rob_generation[head_slot][head_slice] <= rob_generation[head_slot][head_slice] + 2'd1;
        head_slice <= head_slice + 3'd1;
        if (head_slice == 3'd7) begin
          head_slot <= (head_slot == 2'(ROB_SLOTS - 1)) ? 2'd0 : head_slot + 2'd1;
        end
      end
      if (move) begin
        out_held <= 1'b1;
      end else if (out_ready) begin
        out_held <= 1'b0;
      end
    end
  end

  // output register
  gmp_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (move | !rst_n),
    .test_enable (scan_en),
    .gclk        (output_clock)
  );

  always_ff @(posedge output_clock) begin
    out_data <= head_slot < 2'(ROB_SLOTS) ? entry_data[head_slot][head_slice] : '0;
    out_last <= head_slice == 3'd7;
  end

  assign out_valid = rst_n & out_held;
  assign group_sent = out_valid & out_ready & out_last;

endmodule
