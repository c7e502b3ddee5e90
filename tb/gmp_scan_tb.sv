`timescale 1ns / 1ps

module gmp_scan_tb;

  `include "gmp_scan_chains.svh"

  localparam realtime SHIFT_PERIOD = 10.0;
  localparam int PATTERN_LENGTH = 256;

  logic        core_clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic        feat_valid = 1'b0;
  logic        feat_ready;
  logic [63:0] feat_data = '0;
  logic        list_valid = 1'b0;
  logic        list_ready;
  logic [63:0] list_data = '0;
  logic        out_valid;
  logic        out_ready = 1'b0;
  logic [63:0] out_data;
  logic        out_last;
  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [7:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  gmp u_dut (
    .core_clk  (core_clk),
    .core_rst_n(core_rst_n),
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .feat_valid(feat_valid),
    .feat_ready(feat_ready),
    .feat_data (feat_data),
    .list_valid(list_valid),
    .list_ready(list_ready),
    .list_data (list_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .out_last  (out_last),
    .cfg_req   (cfg_req),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // both clocks in phase at the shift rate
  always #(SHIFT_PERIOD / 2) core_clk = ~core_clk;
  always #(SHIFT_PERIOD / 2) cfg_clk = ~cfg_clk;

  // Each chain gets its own LFSR stream, led by a run of ones and a run of
  // zeros, so that a stuck or swapped chain shows up in the first bits out.
  logic [15:0] lfsr [CHAIN_COUNT];
  bit          sent [CHAIN_COUNT][$];

  function automatic bit next_bit(int chain, int cycle);
    if (cycle < 8) begin
      return 1'b1;
    end
    if (cycle < 16) begin
      return 1'b0;
    end
    lfsr[chain] = {lfsr[chain][14:0], lfsr[chain][15] ^ lfsr[chain][13] ^ lfsr[chain][12] ^ lfsr[chain][10]};
    return lfsr[chain][0];
  endfunction

  int max_length;
  int checks [CHAIN_COUNT];
  int errors;

  initial begin
    max_length = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (chain_length(chain) > max_length) begin
        max_length = chain_length(chain);
      end
      checks[chain] = 0;
      lfsr[chain] = 16'hace1 ^ 16'(chain * 16'h1f35);
    end
    errors = 0;
    if (CHAIN_COUNT != $bits(scan_in)) begin
      $fatal(1, "chain report lists %0d chains, the block has %0d", CHAIN_COUNT, $bits(scan_in));
    end

    // After edge n the last cell of chain c holds the bit applied before
    // edge n - length + 1, inverted once for each scan flip-flop.
    for (int cycle = 0; cycle < max_length + PATTERN_LENGTH; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        int source;
        source = cycle - chain_length(chain);
        if (source >= 0) begin
          logic expected;
          expected = sent[chain][source] ^ chain_inverts(chain);
          checks[chain]++;
          if (scan_out[chain] !== expected) begin
            errors++;
            if (errors <= 20) begin
              $display("ERROR chain %0d, shift %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
          end
        end
        sent[chain].push_back(next_bit(chain, cycle));
        scan_in[chain] = sent[chain][cycle];
      end
    end

    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (checks[chain] < PATTERN_LENGTH) begin
        $display("ERROR chain %0d: %0d bits checked", chain, checks[chain]);
        errors++;
      end
    end
    if (errors != 0) begin
      $fatal(1, "scan shift failed: %0d mismatches", errors);
    end
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      $display("chain %2d: %4d flip-flops, %0d bits shifted through and checked", chain, chain_length(chain), checks[chain]);
    end
    $display("scan shift passed");
    $finish;
  end

endmodule
