module gmp_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD = 0.943;
  localparam real CFG_PERIOD = 5.0;
  localparam int TILE_WORDS = 1024;

  logic core_clk;
  logic core_rst_n;
  logic cfg_clk;
  logic cfg_rst_n;
  logic feat_valid;
  wire feat_ready;
  logic [63:0] feat_data;
  logic list_valid;
  wire list_ready;
  logic [63:0] list_data;
  wire out_valid;
  logic out_ready;
  wire [63:0] out_data;
  wire out_last;
  logic cfg_req;
  logic cfg_we;
  logic [7:0] cfg_addr;
  logic [31:0] cfg_wdata;
  wire cfg_ack;
  wire [31:0] cfg_rdata;
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

  gmp dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .feat_valid(feat_valid),
    .feat_ready(feat_ready),
    .feat_data(feat_data),
    .list_valid(list_valid),
    .list_ready(list_ready),
    .list_data(list_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_last(out_last),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  bit core_checking;
  bit cfg_checking;
  int unsigned core_checks;
  int unsigned cfg_checks;
  int words_out;

  function automatic void fail(string reason);
    $display("%0.3f ns: %s", $realtime, reason);
    $display("BENCH FAIL");
    $error("%s", reason);
    $finish;
  endfunction

  always #(CORE_PERIOD / 2.0) core_clk = !core_clk;

  initial begin
    cfg_clk = 1'b0;
    #(1.337);
    forever #(CFG_PERIOD / 2.0) cfg_clk = !cfg_clk;
  end

  always @(posedge core_clk) begin : core_outputs
    if (core_checking) begin
      core_checks++;
      if ($isunknown({feat_ready, list_ready, out_valid, out_last, scan_out}))
        fail($sformatf("unknown control output: feat_ready %b, list_ready %b, out_valid %b, out_last %b, scan_out %b",
                       feat_ready, list_ready, out_valid, out_last, scan_out));
      if (out_valid && out_ready) begin
        if (out_last !== (words_out % 8 == 7))
          fail($sformatf("out_last %b on word %0d", out_last, words_out));
        words_out++;
      end
    end
  end

  always @(posedge cfg_clk) begin : cfg_outputs
    if (cfg_checking) begin
      cfg_checks++;
      if ($isunknown(cfg_ack))
        fail($sformatf("unknown cfg_ack: %b", cfg_ack));
    end
  end

  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data, output logic [31:0] read_data);
    int cycles;
    @(posedge cfg_clk);
    #(0.5);
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
    cycles = 0;
    do begin
      @(posedge cfg_clk);
      if (++cycles > 200)
        fail($sformatf("no cfg_ack for 0x%02h", address));
    end while (cfg_ack !== 1'b1);
    read_data = cfg_rdata;
    #(0.5);
    cfg_req = 1'b0;
    do
      @(posedge cfg_clk);
    while (cfg_ack !== 1'b0);
  endtask

  // centroid 0 and neighbors 1 to 32 of tile 0, the tile's last group
  function automatic logic [63:0] list_word(int word);
    logic [63:0] data;
    data = '0;
    for (int j = 0; j < 8; j++)
      if (word == 0)
        data[7 * j + 7 +: 7] = 7'(j + 1);
      else
        data[7 * j +: 7] = 7'(8 * word + j + 1);
    data[63] = word == 0;
    return data;
  endfunction

  initial begin
    logic [31:0] value;
    int cycles;
    core_clk = 1'b0;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    feat_valid = 1'b0;
    feat_data = '0;
    list_valid = 1'b0;
    list_data = '0;
    out_ready = 1'b0;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    core_checking = 1'b0;
    cfg_checking = 1'b0;
    core_checks = 0;
    cfg_checks = 0;
    words_out = 0;

    // both resets, then checks from the third edge of each clock
    #(40.0);
    cfg_rst_n = 1'b1;
    core_rst_n = 1'b1;
    fork
      begin
        repeat (3) @(posedge core_clk);
        core_checking = 1'b1;
      end
      begin
        repeat (3) @(posedge cfg_clk);
        cfg_checking = 1'b1;
      end
    join

    // saturated known and 0 after reset
    reg_access(1'b0, 8'h41, 32'h0, value);
    if ($isunknown(value) || value[14] !== 1'b0)
      fail($sformatf("STATUS reads %h after reset, saturated must be 0", value));

    for (int c = 0; c < 64; c++)
      reg_access(1'b1, 8'(c), {8'(c), 3'b000, 5'd4, 16'd24}, value);
    reg_access(1'b1, 8'h40, 32'h1, value);

    // one tile and one group
    @(posedge core_clk);
    #(0.1);
    for (int w = 0; w < TILE_WORDS; ) begin
      feat_valid = 1'b1;
      feat_data = {8{8'(w)}};
      @(posedge core_clk);
      if (feat_ready)
        w++;
      #(0.1);
    end
    feat_valid = 1'b0;
    for (int w = 0; w < 4; ) begin
      list_valid = 1'b1;
      list_data = list_word(w);
      @(posedge core_clk);
      if (list_ready)
        w++;
      #(0.1);
    end
    list_valid = 1'b0;
    out_ready = 1'b1;

    cycles = 0;
    while (words_out < 8) begin
      @(posedge core_clk);
      if (++cycles > 5000)
        fail($sformatf("%0d result words after %0d cycles", words_out, cycles));
    end
    reg_access(1'b0, 8'h41, 32'h0, value);
    if ($isunknown(value) || value[0] !== 1'b1)
      fail($sformatf("STATUS reads %h after the group", value));
    repeat (50) @(posedge core_clk);
    $display("%0d core and %0d cfg cycles checked", core_checks, cfg_checks);
    $display("BENCH PASS");
    $finish;
  end

endmodule
