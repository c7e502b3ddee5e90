module gmp_scale_table (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             write_enable,
  input  logic [5:0]       write_channel,
  input  logic [31:0]      write_data,
  input  logic [5:0]       read_channel,
  output logic [31:0]      read_data,
  input  logic [2:0]       slice,
  output logic [7:0][15:0] slice_m,
  output logic [7:0][4:0]  slice_s,
  output logic [7:0][7:0]  slice_z
);

  logic [7:0]        group_clk;
  logic [63:0][15:0] m;
  logic [63:0][4:0]  s;
  logic [63:0][7:0]  z;

  // The table keeps its contents through a core reset, so the reset only opens the gates.
  for (genvar group = 0; group < 8; group++) begin : g_group
    gmp_clock_gate u_gate (
      .clk        (clk),
      .enable     ((write_enable && (write_channel[5:3] == 3'(group))) || !rst_n),
      .test_enable(scan_en),
      .gclk       (group_clk[group])
    );

    for (genvar i = 0; i < 8; i++) begin : g_channel
      logic [15:0] m_q;
      logic [4:0]  s_q;
      logic [7:0]  z_q;

      always_ff @(posedge group_clk[group]) begin
        if (write_enable && (write_channel == 6'(8*group + i))) begin
          m_q <= write_data[15:0];
          s_q <= write_data[20:16];
          z_q <= write_data[31:24];
        end
      end

      assign m[8*group + i] = m_q;
      assign s[8*group + i] = s_q;
      assign z[8*group + i] = z_q;
    end
  end

  // register port read
  assign read_data = {z[read_channel], 3'b000, s[read_channel], m[read_channel]};

  // slice read for the requantizer
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      slice_m[i] = m[{slice, 3'(i)}];
      slice_s[i] = s[{slice, 3'(i)}];
      slice_z[i] = z[{slice, 3'(i)}];
    end
  end

endmodule
