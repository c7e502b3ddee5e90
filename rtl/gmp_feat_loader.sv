module gmp_feat_loader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        feat_valid,
  output logic        feat_ready,
  input  logic [63:0] feat_data,
  input  logic [1:0]  slot_free,
  output logic        tile_begin,
  output logic        tile_begin_slot,
  output logic        tile_done,
  output logic        tile_done_slot,
  output logic [1:0]  tile_done_num,
  output logic        load_valid,
  output logic [2:0]  load_bank,
  output logic [7:0]  load_addr,
  output logic [63:0] load_data
);

  logic [9:0] word_count;
  logic [1:0] tile;
  logic       accept;
  logic       control_clock;
  logic       load_clock;

  assign feat_ready = rst_n & ((|word_count) | slot_free[tile[0]]);
  assign accept = feat_valid & feat_ready;

  // word count and tile events
  gmp_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (accept | load_valid | tile_begin | tile_done | !rst_n),
    .test_enable (scan_en),
    .gclk        (control_clock)
  );

  always_ff @(posedge control_clock) begin
    if (!rst_n) begin
      word_count <= '0;
      tile <= '0;
      load_valid <= 1'b0;
      tile_begin <= 1'b0;
      tile_done <= 1'b0;
    end else begin
      word_count <= word_count + 10'(accept);
      tile <= tile + 2'(accept & (&word_count));
      load_valid <= accept;
      tile_begin <= accept & (word_count == '0);
      tile_done <= accept & (&word_count);
    end
  end

  // the tile count has already advanced when tile_done is seen
  assign tile_begin_slot = tile[0];
  assign tile_done_slot = ~tile[0];
  assign tile_done_num = tile - 2'd1;

  // load register
  gmp_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (feat_valid | !rst_n),
    .test_enable (scan_en),
    .gclk        (load_clock)
  );

  always_ff @(posedge load_clock) begin
    load_bank <= word_count[5:3];
    load_addr <= {tile[0], word_count[9:6], word_count[2:0]};
    load_data <= feat_data;
  end

endmodule
