module gmp_bank
  import gmp_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              grant_valid,
  input  logic [7:0]        grant_addr,
  input  logic [SLOT_W-1:0] grant_slot,
  input  logic              grant_centroid,
  input  logic              load_valid,
  input  logic [2:0]        load_bank,
  input  logic [7:0]        load_addr,
  input  logic [63:0]       load_data,
  output logic              read_valid,
  output logic [SLOT_W-1:0] read_slot,
  output logic              read_centroid,
  output logic [63:0]       read_data
);

  localparam logic [2:0] BANK_INDEX = 3'(BANK);

  logic              load_hit;
  logic              load_q;
  logic [7:0]        load_address_q;
  logic [63:0]       write_data_q;
  logic              tag_valid_q;
  logic [SLOT_W-1:0] tag_slot_q;
  logic              tag_centroid_q;
  logic [63:0]       sram_data;
  logic              tag_clk;
  logic              write_clk;
  logic              read_clk;

  assign load_hit = load_valid && (load_bank == BANK_INDEX);

  // access state
  // The tag gate also opens when the slot or centroid flag offered with an idle grant
  // differs from the held one, because the tag register loads them in every cycle.
  gmp_clock_gate u_tag_gate (
    .clk        (clk),
    .enable     (load_hit | load_q | grant_valid | tag_valid_q | read_valid |
                 (grant_slot != tag_slot_q) | (grant_centroid != tag_centroid_q) | !rst_n),
    .test_enable(scan_en),
    .gclk       (tag_clk)
  );

  // load register
  always_ff @(posedge tag_clk) begin
    if (!rst_n) begin
      load_q <= 1'b0;
    end else begin
      load_q <= load_hit;
    end
  end

  gmp_clock_gate u_write_gate (
    .clk        (clk),
    .enable     (load_hit | !rst_n),
    .test_enable(scan_en),
    .gclk       (write_clk)
  );

  always_ff @(posedge write_clk) begin
    load_address_q <= load_addr;
    write_data_q <= load_data;
  end

  // The grant arrives registered from the scheduler, so the address mux works in the cycle
  // that drives the SRAM pins. The scheduler never grants a bank in its load cycle.
  gmp_sram_bank u_sram (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .ce     (load_q | grant_valid),
    .we     (load_q),
    .addr   (load_q ? load_address_q : grant_addr),
    .wdata  (write_data_q),
    .rdata  (sram_data)
  );

  // tag beside the access
  always_ff @(posedge tag_clk) begin
    if (!rst_n) begin
      tag_valid_q <= 1'b0;
    end else begin
      tag_valid_q <= grant_valid;
    end
  end

  always_ff @(posedge tag_clk) begin
    tag_slot_q <= grant_slot;
    tag_centroid_q <= grant_centroid;
  end

  // read register
  always_ff @(posedge tag_clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= tag_valid_q;
    end
  end

  gmp_clock_gate u_read_gate (
    .clk        (clk),
    .enable     (tag_valid_q | !rst_n),
    .test_enable(scan_en),
    .gclk       (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_slot <= tag_slot_q;
    read_centroid <= tag_centroid_q;
    read_data <= sram_data;
  end

endmodule
