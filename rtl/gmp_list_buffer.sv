module gmp_list_buffer (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              list_valid,
  output logic              list_ready,
  input  logic [63:0]       list_data,
  output logic              group_valid,
  output logic [6:0]        group_centroid,
  output logic [32*7-1:0]   group_neighbors,
  output logic              group_last,
  output logic [1:0]        group_tile,
  input  logic              group_take,
  output logic [5:0]        list_groups
);

  // write side
  logic [7:0]  write_pointer;
  logic [5:0]  free_pointer;
  logic        full;
  logic        accept;
  logic        input_clock;
  logic        write_valid;
  logic [6:0]  write_address;
  logic [63:0] write_data;
  logic        group_written;
  logic        control_clock;

  assign full = write_pointer[7:2] == {~free_pointer[5], free_pointer[4:0]};
  assign list_ready = rst_n & ~full;
  assign accept = list_valid & list_ready;

  always_ff @(posedge control_clock) begin
    if (!rst_n) begin
      write_pointer <= '0;
      write_valid <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 8'(accept);
      write_valid <= accept;
    end
  end

  gmp_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (list_valid | !rst_n),
    .test_enable (scan_en),
    .gclk        (input_clock)
  );

  always_ff @(posedge input_clock) begin
    write_address <= write_pointer[6:0];
    write_data <= list_data;
  end

  assign group_written = write_valid & (write_address[1:0] == 2'd3);

  // fetch side
  logic [5:0]  ready_groups;
  logic        fetch_start;
  logic        read_active;
  logic        read_enable;
  logic [1:0]  read_word;
  logic [63:0] read_data;
  logic        capture_valid;
  logic [1:0]  capture_word;
  logic        stage_clock;

  assign fetch_start = ~read_active & ~capture_valid & ~group_valid & (ready_groups != '0);
  assign read_enable = fetch_start | read_active;

  gmp_sram_list u_sram (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .read_enable  (read_enable),
    .read_addr    ({free_pointer[4:0], read_word}),
    .read_data    (read_data),
    .write_enable (write_valid),
    .write_addr   (write_address),
    .write_data   (write_data)
  );

  // control registers
  // The capture word follows the read word in every cycle, so the gate stays open until
  // the two agree.
  gmp_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (accept | write_valid | fetch_start | read_active | capture_valid | group_take |
                  (capture_word != read_word) | !rst_n),
    .test_enable (scan_en),
    .gclk        (control_clock)
  );

  always_ff @(posedge control_clock) begin
    if (!rst_n) begin
      ready_groups <= '0;
      read_active <= 1'b0;
      read_word <= '0;
      capture_valid <= 1'b0;
      capture_word <= '0;
      group_valid <= 1'b0;
      group_tile <= '0;
      free_pointer <= '0;
    end else begin
      ready_groups <= ready_groups + 6'(group_written) - 6'(fetch_start);
      read_active <= read_enable & (read_word != 2'd3);
      read_word <= read_word + 2'(read_enable);
      capture_valid <= read_enable;
      capture_word <= read_word;
      if (capture_valid & (capture_word == 2'd3)) begin
        group_valid <= 1'b1;
      end else if (group_take) begin
        group_valid <= 1'b0;
      end
      if (group_take) begin
        group_tile <= group_tile + 2'(group_last);
        free_pointer <= free_pointer + 6'd1;
      end
    end
  end

  // staging register
  gmp_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (capture_valid | !rst_n),
    .test_enable (scan_en),
    .gclk        (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    if (capture_word == 2'd0) begin
      group_centroid <= read_data[6:0];
      group_neighbors[55:0] <= read_data[62:7];
      group_last <= read_data[63];
    end
    if (capture_word == 2'd1) begin
      group_neighbors[111:56] <= read_data[55:0];
    end
    if (capture_word == 2'd2) begin
      group_neighbors[167:112] <= read_data[55:0];
    end
    if (capture_word == 2'd3) begin
      group_neighbors[223:168] <= read_data[55:0];
    end
  end

  // one group at most is in the fetch path
  logic fetched;

  assign fetched = read_active | capture_valid | group_valid;
  assign list_groups = ready_groups + 6'(fetched);

endmodule
