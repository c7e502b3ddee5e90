module gmp_sram_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic sram_clk;

  // The memory samples nothing while its chip enable is low, so its clock runs only in the
  // cycles of an access.
  gmp_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (ce | !rst_n),
    .test_enable (scan_en),
    .gclk        (sram_clk)
  );

  fakeram_256x64 u_ram (
    .clk    (sram_clk),
    .ce_in  (ce),
    .we_in  (we),
    .addr_in(addr),
    .wd_in  (wdata),
    .rd_out (rdata)
  );

endmodule
