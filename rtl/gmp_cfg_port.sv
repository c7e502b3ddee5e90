module gmp_cfg_port (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        access_valid,
  output logic        access_we,
  output logic [7:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata
);

  logic        request_q;
  logic        request_synced;
  logic        ack_core_q;
  logic [31:0] read_data_core_q;
  logic        ack_synced;
  logic        core_running;
  logic        handshake_clock;
  logic        access_clock;

  // The cfg_clk registers change only between a request and the fall of its acknowledge.
  gmp_clock_gate u_handshake_gate (
    .clk         (cfg_clk),
    .enable      (cfg_req | request_q | ack_synced | cfg_ack | !cfg_rst_n),
    .test_enable (scan_en),
    .gclk        (handshake_clock)
  );

  // request, cfg side
  always_ff @(posedge handshake_clock) begin
    if (!cfg_rst_n) begin
      request_q <= 1'b0;
    end else begin
      request_q <= cfg_req;
    end
  end

  // Direction, address and write data are taken once, on the rising request, and are held
  // for the core side until the next request.
  always_ff @(posedge handshake_clock) begin
    if (cfg_rst_n && cfg_req && !request_q) begin
      access_we <= cfg_we;
      access_addr <= cfg_addr;
      access_wdata <= cfg_wdata;
    end
  end

  // access, core side
  gmp_sync u_request_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (request_q),
    .q    (request_synced)
  );

  assign access_valid = core_rst_n && request_synced && !ack_core_q;

  gmp_clock_gate u_access_gate (
    .clk         (core_clk),
    .enable      (request_synced | ack_core_q | !core_rst_n),
    .test_enable (scan_en),
    .gclk        (access_clock)
  );

  always_ff @(posedge access_clock) begin
    if (!core_rst_n) begin
      ack_core_q <= 1'b0;
    end else if (access_valid) begin
      ack_core_q <= 1'b1;
    end else if (!request_synced) begin
      ack_core_q <= 1'b0;
    end
  end

  always_ff @(posedge access_clock) begin
    if (access_valid) begin
      read_data_core_q <= access_rdata;
    end
  end

  // acknowledge, cfg side
  gmp_sync u_ack_sync (
    .clk  (cfg_clk),
    .rst_n(cfg_rst_n),
    .d    (ack_core_q),
    .q    (ack_synced)
  );

  gmp_sync u_core_reset_sync (
    .clk  (cfg_clk),
    .rst_n(cfg_rst_n),
    .d    (core_rst_n),
    .q    (core_running)
  );

  always_ff @(posedge handshake_clock) begin
    if (!cfg_rst_n) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= ack_synced && core_running;
    end
  end

  always_ff @(posedge handshake_clock) begin
    if (cfg_rst_n && ack_synced && core_running && !cfg_ack) begin
      cfg_rdata <= read_data_core_q;
    end
  end

endmodule
