module gated_fakeregfile_128x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        test_enable,
  input  logic        read_enable,
  input  logic [6:0]  read_addr,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  logic gated_clk;

  gmp_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gclk        (gated_clk)
  );

  fakeregfile_128x64 u_ram (
    .rclk     (gated_clk),
    .ren_in   (read_enable),
    .raddr_in (read_addr),
    .rdata_out(read_data),
    .wclk     (gated_clk),
    .wen_in   (write_enable),
    .waddr_in (write_addr),
    .wdata_in (write_data),
    .wmask_in (write_mask)
  );

endmodule
