module gmp_sram_list (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [6:0]  read_addr,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data
);

  logic sram_clk;

  // both ports share one clock, which runs only in the cycles of a read or a write
  gmp_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (read_enable | write_enable | !rst_n),
    .test_enable (scan_en),
    .gclk        (sram_clk)
  );

  fakeregfile_128x64 u_ram (
    .rclk     (sram_clk),
    .wclk     (sram_clk),
    .ren_in   (read_enable),
    .raddr_in (read_addr),
    .rdata_out(read_data),
    .wen_in   (write_enable),
    .waddr_in (write_addr),
    .wdata_in (write_data),
    .wmask_in ({64{1'b1}})
  );

endmodule
