module gmp
  import gmp_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        feat_valid,
  output logic        feat_ready,
  input  logic [63:0] feat_data,
  input  logic        list_valid,
  output logic        list_ready,
  input  logic [63:0] list_data,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic        out_last,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int G = GROUPS_IN_FLIGHT;

  // resets
  logic core_reset_n;
  logic cfg_reset_n;

  gmp_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_reset_n)
  );

  gmp_reset_sync u_cfg_reset (
    .clk       (cfg_clk),
    .rst_in_n  (cfg_rst_n),
    .test_mode (test_mode),
    .rst_n     (cfg_reset_n)
  );

  // register port
  logic        access_valid;
  logic        access_we;
  logic [7:0]  access_addr;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;
  logic        enable;
  logic        scale_write_enable;
  logic [5:0]  scale_write_channel;
  logic [31:0] scale_write_data;
  logic [5:0]  scale_read_channel;
  logic [31:0] scale_read_data;

  gmp_cfg_port u_cfg_port (
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_reset_n),
    .core_clk     (core_clk),
    .core_rst_n   (core_reset_n),
    .scan_en      (scan_en),
    .cfg_req      (cfg_req),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .access_valid (access_valid),
    .access_we    (access_we),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_rdata (access_rdata)
  );

  // feature and list input
  logic [1:0]  slot_free;
  logic        tile_begin;
  logic        tile_begin_slot;
  logic        tile_done;
  logic        tile_done_slot;
  logic [1:0]  tile_done_num;
  logic        load_valid;
  logic [2:0]  load_bank;
  logic [7:0]  load_addr;
  logic [63:0] load_data;

  gmp_feat_loader u_feat_loader (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .feat_valid      (feat_valid),
    .feat_ready      (feat_ready),
    .feat_data       (feat_data),
    .slot_free       (slot_free),
    .tile_begin      (tile_begin),
    .tile_begin_slot (tile_begin_slot),
    .tile_done       (tile_done),
    .tile_done_slot  (tile_done_slot),
    .tile_done_num   (tile_done_num),
    .load_valid      (load_valid),
    .load_bank       (load_bank),
    .load_addr       (load_addr),
    .load_data       (load_data)
  );

  logic            group_valid;
  logic [6:0]      group_centroid;
  logic [32*7-1:0] group_neighbors;
  logic            group_last;
  logic [1:0]      group_tile;
  logic            group_take;
  logic [5:0]      list_groups;

  gmp_list_buffer u_list_buffer (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .list_valid      (list_valid),
    .list_ready      (list_ready),
    .list_data       (list_data),
    .group_valid     (group_valid),
    .group_centroid  (group_centroid),
    .group_neighbors (group_neighbors),
    .group_last      (group_last),
    .group_tile      (group_tile),
    .group_take      (group_take),
    .list_groups     (list_groups)
  );

  // scheduler
  logic [7:0]                grant_valid;
  logic [7:0][7:0]           grant_addr;
  logic [7:0][SLOT_W-1:0]    grant_slot;
  logic [7:0]                grant_centroid;
  logic [2:0][7:0][1:0]      rob_generation;
  logic                      group_sent;
  logic                      finish_valid;
  logic [SLOT_W-1:0]         finish_slot;
  logic [2:0]                finish_slice;
  logic [1:0]                finish_rob_slot;
  logic [7:0]                finish_stamp;
  logic [7:0]                cycle_stamp;
  logic                      conflict;
  logic [3:0]                in_flight;
  logic [1:0]                tile_loaded;
  logic [1:0][1:0]           tile_num;

  gmp_scheduler #(
    .G (G)
  ) u_scheduler (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .enable          (enable),
    .group_valid     (group_valid),
    .group_centroid  (group_centroid),
    .group_neighbors (group_neighbors),
    .group_last      (group_last),
    .group_tile      (group_tile),
    .group_take      (group_take),
    .tile_begin      (tile_begin),
    .tile_begin_slot (tile_begin_slot),
    .tile_done       (tile_done),
    .tile_done_slot  (tile_done_slot),
    .tile_done_num   (tile_done_num),
    .load_valid      (load_valid),
    .load_bank       (load_bank),
    .slot_free       (slot_free),
    .grant_valid     (grant_valid),
    .grant_addr      (grant_addr),
    .grant_slot      (grant_slot),
    .grant_centroid  (grant_centroid),
    .rob_generation  (rob_generation),
    .group_sent      (group_sent),
    .finish_valid    (finish_valid),
    .finish_slot     (finish_slot),
    .finish_slice    (finish_slice),
    .finish_rob_slot (finish_rob_slot),
    .finish_stamp    (finish_stamp),
    .cycle_stamp     (cycle_stamp),
    .conflict        (conflict),
    .in_flight       (in_flight),
    .tile_loaded     (tile_loaded),
    .tile_num        (tile_num)
  );

  // feature banks
  logic [7:0]               read_valid;
  logic [7:0][SLOT_W-1:0]   read_slot;
  logic [7:0]               read_centroid;
  logic [7:0][63:0]         read_data;

  for (genvar b = 0; b < BANKS; b++) begin : bank
    gmp_bank #(
      .BANK (b)
    ) u_bank (
      .clk            (core_clk),
      .rst_n          (core_reset_n),
      .scan_en        (scan_en),
      .grant_valid    (grant_valid[b]),
      .grant_addr     (grant_addr[b]),
      .grant_slot     (grant_slot[b]),
      .grant_centroid (grant_centroid[b]),
      .load_valid     (load_valid),
      .load_bank      (load_bank),
      .load_addr      (load_addr),
      .load_data      (load_data),
      .read_valid     (read_valid[b]),
      .read_slot      (read_slot[b]),
      .read_centroid  (read_centroid[b]),
      .read_data      (read_data[b])
    );
  end

  // max trees
  logic [G-1:0][63:0] tree_max;
  logic [G-1:0][63:0] tree_centroid;

  for (genvar g = 0; g < G; g++) begin : tree
    gmp_max_tree #(
      .TREE (g)
    ) u_tree (
      .clk           (core_clk),
      .rst_n         (core_reset_n),
      .scan_en       (scan_en),
      .read_valid    (read_valid),
      .read_slot     (read_slot),
      .read_centroid (read_centroid),
      .read_data     (read_data),
      .running_max   (tree_max[g]),
      .centroid      (tree_centroid[g])
    );
  end

  // requantizer
  logic [2:0]       scale_slice;
  logic [7:0][15:0] slice_m;
  logic [7:0][4:0]  slice_s;
  logic [7:0][7:0]  slice_z;
  logic             result_valid;
  logic [1:0]       result_rob_slot;
  logic [2:0]       result_slice;
  logic [63:0]      result_data;
  logic [7:0]       result_stamp;
  logic             result_clipped;
  logic             relu;

  gmp_scale_table u_scale_table (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .write_enable  (scale_write_enable),
    .write_channel (scale_write_channel),
    .write_data    (scale_write_data),
    .read_channel  (scale_read_channel),
    .read_data     (scale_read_data),
    .slice         (scale_slice),
    .slice_m       (slice_m),
    .slice_s       (slice_s),
    .slice_z       (slice_z)
  );

  gmp_requant #(
    .G (G)
  ) u_requant (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .finish_valid    (finish_valid),
    .finish_slot     (finish_slot),
    .finish_slice    (finish_slice),
    .finish_rob_slot (finish_rob_slot),
    .finish_stamp    (finish_stamp),
    .tree_max        (tree_max),
    .tree_centroid   (tree_centroid),
    .scale_slice     (scale_slice),
    .slice_m         (slice_m),
    .slice_s         (slice_s),
    .slice_z         (slice_z),
    .relu            (relu),
    .result_valid    (result_valid),
    .result_rob_slot (result_rob_slot),
    .result_slice    (result_slice),
    .result_data     (result_data),
    .result_stamp    (result_stamp),
    .result_clipped  (result_clipped)
  );

  // reorder buffer and output
  gmp_rob u_rob (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .result_valid    (result_valid),
    .result_rob_slot (result_rob_slot),
    .result_slice    (result_slice),
    .result_data     (result_data),
    .out_valid       (out_valid),
    .out_ready       (out_ready),
    .out_data        (out_data),
    .out_last        (out_last),
    .rob_generation  (rob_generation),
    .group_sent      (group_sent)
  );

  // registers
  gmp_regs u_regs (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .access_valid        (access_valid),
    .access_we           (access_we),
    .access_addr         (access_addr),
    .access_wdata        (access_wdata),
    .access_rdata        (access_rdata),
    .enable              (enable),
    .relu                (relu),
    .scale_write_enable  (scale_write_enable),
    .scale_write_channel (scale_write_channel),
    .scale_write_data    (scale_write_data),
    .scale_read_channel  (scale_read_channel),
    .scale_read_data     (scale_read_data),
    .group_sent          (group_sent),
    .tile_done           (tile_done),
    .conflict            (conflict),
    .result_valid        (result_valid),
    .result_stamp        (result_stamp),
    .result_clipped      (result_clipped),
    .cycle_stamp         (cycle_stamp),
    .in_flight           (in_flight),
    .tile_loaded         (tile_loaded),
    .tile_num            (tile_num),
    .list_groups         (list_groups)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
