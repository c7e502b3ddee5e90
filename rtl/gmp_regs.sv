module gmp_regs
  import gmp_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            access_valid,
  input  logic            access_we,
  input  logic [7:0]      access_addr,
  input  logic [31:0]     access_wdata,
  output logic [31:0]     access_rdata,
  output logic            enable,
  output logic            relu,
  output logic            scale_write_enable,
  output logic [5:0]      scale_write_channel,
  output logic [31:0]     scale_write_data,
  output logic [5:0]      scale_read_channel,
  input  logic [31:0]     scale_read_data,
  input  logic            group_sent,
  input  logic            tile_done,
  input  logic            conflict,
  input  logic            result_valid,
  input  logic [7:0]      result_stamp,
  input  logic            result_clipped,
  input  logic [7:0]      cycle_stamp,
  input  logic [3:0]      in_flight,
  input  logic [1:0]      tile_loaded,
  input  logic [1:0][1:0] tile_num,
  input  logic [5:0]      list_groups
);

  localparam logic [7:0] CONTROL = 8'h40;
  localparam logic [7:0] STATUS = 8'h41;
  localparam logic [7:0] GROUPS = 8'h42;
  localparam logic [7:0] TILES = 8'h43;
  localparam logic [7:0] CONFLICTS = 8'h44;
  localparam logic [7:0] LATENCY = 8'h45;
  localparam logic [7:0] PARAMS = 8'h46;
  localparam logic [7:0] ACTIVATION = 8'h48;

  logic        write;
  logic        scale_access;
  logic        activation_access;
  logic        activation_write_enable;
  logic        clear;
  logic        idle;
  logic        refused_q;
  logic [31:0] groups_q;
  logic [31:0] tiles_q;
  logic [31:0] conflicts_q;
  logic [7:0]  latency;
  logic [7:0]  latency_min_q;
  logic [7:0]  latency_max_q;
  logic        saturated_q;
  logic        control_clock;
  logic        groups_clock;
  logic        tiles_clock;
  logic        conflicts_clock;
  logic        latency_clock;

  // decode
  assign write = access_valid && access_we;
  assign scale_access = (access_addr[7:6] == 2'b00);
  assign activation_access = (access_addr == ACTIVATION);
  assign clear = write && (access_addr == CONTROL) && access_wdata[1];
  assign idle = (in_flight == 4'd0);

  // scale table
  assign scale_write_enable = write && scale_access && !enable && idle;
  assign scale_write_channel = access_addr[5:0];
  assign scale_write_data = access_wdata;
  assign scale_read_channel = access_addr[5:0];

  // activation, written under the rule of the scale table
  assign activation_write_enable = write && activation_access && !enable && idle;

  // control
  gmp_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (write | !rst_n),
    .test_enable (scan_en),
    .gclk        (control_clock)
  );

  always_ff @(posedge control_clock) begin
    if (!rst_n) begin
      enable <= 1'b0;
    end else if (write && (access_addr == CONTROL)) begin
      enable <= access_wdata[0];
    end
  end

  always_ff @(posedge control_clock) begin
    if (!rst_n) begin
      relu <= 1'b0;
    end else if (activation_write_enable) begin
      relu <= access_wdata[0];
    end
  end

  always_ff @(posedge control_clock) begin
    if (!rst_n) begin
      refused_q <= 1'b0;
    end else if (clear) begin
      refused_q <= 1'b0;
    end else if (write && scale_access && !scale_write_enable) begin
      refused_q <= 1'b1;
    end else if (write && activation_access && !activation_write_enable) begin
      refused_q <= 1'b1;
    end
  end

  // counts, a clear wins over a change in the same cycle
  // Each count's gate opens only for its event, a clear or reset, so an open gate with
  // neither a clear nor reset means the event.
  gmp_clock_gate u_groups_gate (
    .clk         (clk),
    .enable      (group_sent | clear | !rst_n),
    .test_enable (scan_en),
    .gclk        (groups_clock)
  );

  always_ff @(posedge groups_clock) begin
    if (!rst_n || clear) begin
      groups_q <= '0;
    end else begin
      groups_q <= groups_q + 32'd1;
    end
  end

  gmp_clock_gate u_tiles_gate (
    .clk         (clk),
    .enable      (tile_done | clear | !rst_n),
    .test_enable (scan_en),
    .gclk        (tiles_clock)
  );

  always_ff @(posedge tiles_clock) begin
    if (!rst_n || clear) begin
      tiles_q <= '0;
    end else begin
      tiles_q <= tiles_q + 32'd1;
    end
  end

  gmp_clock_gate u_conflicts_gate (
    .clk         (clk),
    .enable      (conflict | clear | !rst_n),
    .test_enable (scan_en),
    .gclk        (conflicts_clock)
  );

  always_ff @(posedge conflicts_clock) begin
    if (!rst_n || clear) begin
      conflicts_q <= '0;
    end else begin
      conflicts_q <= conflicts_q + 32'd1;
    end
  end

  // slice latency monitors
  assign latency = cycle_stamp - result_stamp;

  gmp_clock_gate u_latency_gate (
    .clk         (clk),
    .enable      (result_valid | clear | !rst_n),
    .test_enable (scan_en),
    .gclk        (latency_clock)
  );

  always_ff @(posedge latency_clock) begin
    if (!rst_n || clear) begin
      latency_min_q <= 8'hff;
      latency_max_q <= 8'h00;
    end else begin
      if (latency < latency_min_q) begin
        latency_min_q <= latency;
      end
      if (latency > latency_max_q) begin
        latency_max_q <= latency;
      end
    end
  end

  // saturation, on the gate of the latency monitors, which opens for every slice
  always_ff @(posedge latency_clock) begin
    if (!rst_n || clear) begin
      saturated_q <= 1'b0;
    end else begin
      saturated_q <= saturated_q | result_clipped;
    end
  end

  // read
  always_comb begin
    access_rdata = '0;
    if (scale_access) begin
      access_rdata = scale_read_data;
    end else begin
      case (access_addr)
        CONTROL: access_rdata = {31'd0, enable};
        STATUS: access_rdata = {12'd0, in_flight, 1'b0, saturated_q, list_groups, tile_num[1], tile_num[0], tile_loaded, refused_q, idle};
        GROUPS: access_rdata = groups_q;
        TILES: access_rdata = tiles_q;
        CONFLICTS: access_rdata = conflicts_q;
        LATENCY: access_rdata = {16'd0, latency_max_q, latency_min_q};
        PARAMS: access_rdata = {20'd0, 4'(SLICE_LATENCY), 4'd0, 4'(GROUPS_IN_FLIGHT)};
        ACTIVATION: access_rdata = {31'd0, relu};
        default: access_rdata = '0;
      endcase
    end
  end

endmodule
