module gmp_tb;

  import gmp_model_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [7:0] CONTROL = 8'h40;
  localparam logic [7:0] STATUS = 8'h41;
  localparam logic [7:0] GROUPS = 8'h42;
  localparam logic [7:0] TILES = 8'h43;
  localparam logic [7:0] CONFLICTS = 8'h44;
  localparam logic [7:0] LATENCY = 8'h45;
  localparam logic [7:0] PARAMS = 8'h46;
  localparam logic [7:0] ACTIVATION = 8'h48;

  localparam logic [31:0] SCALE_MASK = 32'hFF1F_FFFF;
  localparam logic [31:0] STATUS_RESET = 32'h0000_0041;
  localparam logic [31:0] STATUS_IDLE = 32'h0000_0001;
  localparam logic [31:0] STATUS_REFUSED = 32'h0000_0002;
  localparam logic [31:0] STATUS_LIST_GROUPS = 32'h0000_3F00;
  localparam logic [31:0] STATUS_IN_FLIGHT = 32'h000F_0000;
  localparam logic [31:0] STATUS_SATURATED = 32'h0000_4000;
  localparam logic [31:0] STATUS_RESERVED = 32'hFFF0_8000;
  localparam logic [31:0] LATENCY_RESET = 32'h0000_00FF;

  localparam real CFG_PERIOD = 5.0;
  localparam real CFG_OFFSET = 1.337;
  localparam real CFG_DRIVE = 0.5;
  localparam int CFG_TIMEOUT = 400;
  localparam int RESET_PHASES = 17;
  // A group of the repeated stream reads three distinct points of bank 0 in each of its
  // eight slices, 24 bank cycles, when every repeat is skipped. One repeat read once more
  // in every slice makes 32, so the limit leaves one cycle for the bank's other users.
  localparam int REPEAT_CYCLES = 25;

  localparam int READY_ALWAYS = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;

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

  real core_period;
  real core_drive;
  real reset_min;
  string test;
  int unsigned seed;
  int unsigned groups_in_flight;

  gmp_reference model;
  group_t list_plan[$];

  int feat_pos;
  int feat_limit;
  int feat_gap;
  int list_pos;
  int list_limit;
  int list_gap;
  int ready_mode;

  int unsigned tiles_since_clear;
  int unsigned groups_since_clear;
  int unsigned groups_received;
  realtime group_done[$];
  int last_group[int];

  // a clear under traffic leaves the counts known only to within these margins
  int unsigned tiles_slack;
  int unsigned groups_slack;

  // bench counts when the last register request rose and when it was acknowledged
  int unsigned core_cycle;
  int unsigned request_cycle;
  int unsigned request_groups;
  int unsigned request_tiles;
  int unsigned ack_cycle;
  int unsigned ack_groups;
  int unsigned ack_tiles;

  bit checking;
  bit cfg_busy;
  bit cfg_outstanding;
  bit background_reads;

  // the first $error ends a Verilator run, so the verdict is printed ahead of it
  function automatic void fail(string reason);
    $display("%0.3f ns: %s", $realtime, reason);
    $display("BENCH FAIL");
    $error("%s", reason);
    $finish;
  endfunction

  // clocks

  task automatic run_core_clock();
    real high;
    high = $floor(core_period * 500.0) / 1000.0;
    forever begin
      #(core_period - high) core_clk = 1'b1;
      #(high) core_clk = 1'b0;
    end
  endtask

  task automatic run_cfg_clock();
    #(CFG_OFFSET);
    forever begin
      cfg_clk = 1'b1;
      #(CFG_PERIOD / 2.0) cfg_clk = 1'b0;
      #(CFG_PERIOD / 2.0);
    end
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // stimulus plan

  function automatic int unsigned new_tile();
    int unsigned tile;
    tile = model.tiles();
    for (int w = 0; w < TILE_WORDS; w++)
      model.feature.push_back({$urandom, $urandom});
    feat_limit = model.feature.size();
    return tile;
  endfunction

  function automatic void add_group(group_t group);
    if (group.last)
      last_group[group.tile] = list_plan.size();
    list_plan.push_back(group);
    list_limit = list_plan.size() * GROUP_WORDS;
  endfunction

  function automatic logic [6:0] point_on_bank(int bank);
    return {4'($urandom_range(0, 15)), 3'(bank)};
  endfunction

  function automatic group_t random_group(int unsigned tile, bit last);
    group_t group;
    group.tile = tile;
    group.last = last;
    group.centroid = 7'($urandom_range(0, 127));
    for (int n = 0; n < NEIGHBORS; n++)
      group.neighbor[n] = 7'($urandom_range(0, 127));
    return group;
  endfunction

  // partial shuffle of the tile's points
  function automatic group_t distinct_group(int unsigned tile, bit last);
    group_t group;
    logic [6:0] points[POINTS];
    logic [6:0] swap;
    int pick;
    foreach (points[p])
      points[p] = 7'(p);
    for (int n = 0; n < NEIGHBORS; n++) begin
      pick = $urandom_range(n, POINTS - 1);
      swap = points[n];
      points[n] = points[pick];
      points[pick] = swap;
      group.neighbor[n] = points[n];
    end
    group.tile = tile;
    group.last = last;
    group.centroid = 7'($urandom_range(0, 127));
    return group;
  endfunction

  function automatic group_t bank_group(int unsigned tile, bit last, int bank);
    group_t group;
    group.tile = tile;
    group.last = last;
    group.centroid = point_on_bank(bank);
    for (int n = 0; n < NEIGHBORS; n++)
      group.neighbor[n] = point_on_bank(bank);
    return group;
  endfunction

  // every index on a bank outside the mask
  function automatic group_t spread_group(int unsigned tile, bit last, logic [7:0] avoid);
    group_t group;
    int bank;
    group.tile = tile;
    group.last = last;
    for (int n = 0; n <= NEIGHBORS; n++) begin
      do
        bank = $urandom_range(0, 7);
      while (avoid[bank]);
      if (n == NEIGHBORS)
        group.centroid = point_on_bank(bank);
      else
        group.neighbor[n] = point_on_bank(bank);
    end
    return group;
  endfunction

  function automatic void random_tile(int groups);
    int unsigned tile;
    tile = new_tile();
    for (int g = 0; g < groups; g++)
      add_group(random_group(tile, g == groups - 1));
  endfunction

  function automatic void distinct_tile(int groups);
    int unsigned tile;
    tile = new_tile();
    for (int g = 0; g < groups; g++)
      add_group(distinct_group(tile, g == groups - 1));
  endfunction

  // a core reset drops every word in the block, so the stimulus starts again
  function automatic void restart_plan();
    model.reset();
    list_plan.delete();
    last_group.delete();
    feat_pos = 0;
    feat_limit = 0;
    list_pos = 0;
    list_limit = 0;
    tiles_since_clear = 0;
    groups_since_clear = 0;
    tiles_slack = 0;
    groups_slack = 0;
  endfunction

  function automatic bit traffic_done();
    return feat_pos >= feat_limit && list_pos >= list_limit && !model.busy();
  endfunction

  // write ports

  task automatic drive_features();
    bit taken;
    bit offer;
    forever begin
      @(posedge core_clk);
      taken = feat_valid && feat_ready && core_rst_n;
      if (taken) begin
        feat_pos++;
        if (feat_pos % TILE_WORDS == 0)
          tiles_since_clear++;
      end
      #(core_drive);
      if (feat_valid && !taken)
        offer = feat_pos < feat_limit;
      else
        offer = feat_pos < feat_limit && $urandom_range(0, 99) >= feat_gap;
      feat_valid = offer;
      feat_data = offer ? model.feature[feat_pos] : {$urandom, $urandom};
    end
  endtask

  task automatic drive_lists();
    bit taken;
    bit offer;
    forever begin
      @(posedge core_clk);
      taken = list_valid && list_ready && core_rst_n;
      if (taken) begin
        list_pos++;
        if (list_pos % GROUP_WORDS == 0)
          model.add_group(list_plan[list_pos / GROUP_WORDS - 1]);
      end
      #(core_drive);
      if (list_valid && !taken)
        offer = list_pos < list_limit;
      else
        offer = list_pos < list_limit && $urandom_range(0, 99) >= list_gap;
      list_valid = offer;
      list_data = offer ? list_word(list_plan[list_pos / GROUP_WORDS], list_pos % GROUP_WORDS) : {$urandom, $urandom};
    end
  endtask

  task automatic drive_ready();
    int stall;
    stall = 0;
    forever begin
      @(posedge core_clk);
      #(core_drive);
      if (ready_mode == READY_ALWAYS) begin
        out_ready = 1'b1;
      end else if (ready_mode == READY_LOW) begin
        out_ready = 1'b0;
      end else if (stall > 0) begin
        stall--;
        out_ready = 1'b0;
      end else if ($urandom_range(0, 999) < 3) begin
        stall = $urandom_range(100, 700);
        out_ready = 1'b0;
      end else if ($urandom_range(0, 99) < 10) begin
        stall = $urandom_range(1, 12);
        out_ready = 1'b0;
      end else begin
        out_ready = $urandom_range(0, 99) < 75;
      end
    end
  endtask

  // output check

  logic seen_valid;
  logic seen_ready;
  logic seen_rst_n;
  logic seen_last;
  logic [63:0] seen_data;

  always @(posedge core_clk) begin : output_monitor
    string reason;
    if (checking && core_rst_n) begin
      if (seen_rst_n && seen_valid && !seen_ready)
        if (out_valid !== 1'b1 || out_data !== seen_data || out_last !== seen_last)
          fail("out_valid fell or out_data changed before the word was taken");
      if (out_valid === 1'b1 && out_ready) begin
        reason = model.check(out_data, out_last);
        if (reason != "")
          fail(reason);
        if (out_last) begin
          groups_received++;
          groups_since_clear++;
          group_done.push_back($realtime);
        end
      end
    end
    seen_valid = out_valid;
    seen_ready = out_ready;
    seen_rst_n = core_rst_n;
    seen_last = out_last;
    seen_data = out_data;
  end

  // reset windows, counted in edges from each change of a reset input

  int core_low_edges;
  int core_high_edges;
  bit core_reset_held;

  always @(posedge core_clk) begin : core_reset_monitor
    if (!core_rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end else if (core_high_edges < 1000) begin
      core_high_edges++;
    end
    core_reset_held = !core_rst_n && core_low_edges >= 4;
    if (core_low_edges >= 4 && (!core_rst_n || core_high_edges <= 2))
      if (feat_ready !== 1'b0 || list_ready !== 1'b0 || out_valid !== 1'b0)
        fail($sformatf("ready or valid high during a core reset (feat_ready %b, list_ready %b, out_valid %b)", feat_ready, list_ready, out_valid));
    if (core_rst_n && core_low_edges >= 4 && core_high_edges == 4)
      if (feat_ready !== 1'b1 || list_ready !== 1'b1)
        fail($sformatf("write ports not ready in the first cycle after a core reset (feat_ready %b, list_ready %b)", feat_ready, list_ready));
    if (core_rst_n && core_high_edges > 4)
      core_low_edges = 0;
  end

  // a slot is surely free once the last group of its old tile has arrived and every group
  // of that tile has been sent, because a group's final read is granted before it is sent
  function automatic bit tile_released(int unsigned tile);
    if (!last_group.exists(tile) || list_pos / GROUP_WORDS <= last_group[tile])
      return 1'b0;
    return model.pending.size() == 0 || model.pending[0].tile > tile;
  endfunction

  // words still buffered are at most those accepted less the groups that have begun to leave
  function automatic int list_words_held();
    return list_pos - GROUP_WORDS * (model.groups_sent + (model.slice != 0));
  endfunction

  always @(posedge core_clk) begin : ready_monitor
    int unsigned next_tile;
    core_cycle++;
    if (checking && core_rst_n && core_high_edges >= 4) begin
      next_tile = feat_pos / TILE_WORDS;
      if (feat_ready !== 1'b1 && (feat_pos % TILE_WORDS != 0 || next_tile < 2 || tile_released(next_tile - 2)))
        fail($sformatf("feat_ready low with the slot of tile %0d free (word %0d)", next_tile, feat_pos % TILE_WORDS));
      if (list_ready !== 1'b1 && list_words_held() < 128)
        fail($sformatf("list_ready low with at most %0d words in the list buffer", list_words_held()));
    end
  end

  // the internal core reset takes effect at the edge after which both write ports turn not
  // ready together, so a reset that finds either port not ready is not timed
  bit seen_write_ready;
  realtime core_edge_time;
  bit reset_effect_known;
  realtime reset_effect_time;
  int cfg_edges_after_effect;
  realtime reset_effect_gap;
  realtime cfg_edge_time;

  always @(posedge core_clk) begin : reset_effect_monitor
    if (!core_rst_n && !reset_effect_known && seen_write_ready && feat_ready === 1'b0 && list_ready === 1'b0) begin
      reset_effect_known = 1'b1;
      reset_effect_time = core_edge_time;
      cfg_edges_after_effect = 0;
      if (cfg_edge_time > reset_effect_time) begin
        cfg_edges_after_effect = 1;
        reset_effect_gap = cfg_edge_time - reset_effect_time;
      end
    end else if (core_rst_n && reset_effect_known && list_ready === 1'b1) begin
      reset_effect_known = 1'b0;
    end
    seen_write_ready = feat_ready === 1'b1 && list_ready === 1'b1;
    core_edge_time = $realtime;
  end

  int cfg_low_edges;
  int cfg_high_edges;
  int core_reset_cfg_edges;
  logic seen_ack;
  logic [31:0] seen_rdata;
  int unsigned cfg_edge_count;

  always @(posedge cfg_clk) begin : cfg_monitor
    cfg_edge_time = $realtime;
    if (reset_effect_known && $realtime > reset_effect_time) begin
      cfg_edges_after_effect++;
      if (cfg_edges_after_effect == 1)
        reset_effect_gap = $realtime - reset_effect_time;
      if (cfg_edges_after_effect >= 4 && cfg_ack !== 1'b0)
        fail($sformatf("cfg_ack high after the cfg_clk edge %0d after the core reset took effect", cfg_edges_after_effect - 1));
    end
    if (!cfg_rst_n) begin
      cfg_low_edges++;
      cfg_high_edges = 0;
    end else if (cfg_high_edges < 1000) begin
      cfg_high_edges++;
    end
    if (cfg_low_edges >= 4 && (!cfg_rst_n || cfg_high_edges <= 2))
      if (cfg_ack !== 1'b0)
        fail("cfg_ack high during a register port reset");
    if (cfg_rst_n && cfg_high_edges > 4)
      cfg_low_edges = 0;
    core_reset_cfg_edges = core_reset_held ? core_reset_cfg_edges + 1 : 0;
    if (core_reset_cfg_edges >= 4 && cfg_ack !== 1'b0)
      fail("cfg_ack high during a core reset");
    if (checking && cfg_ack === 1'b1 && seen_ack !== 1'b1 && !cfg_outstanding)
      fail("cfg_ack rose with no access requested");
    if (cfg_edge_count > 0 && cfg_rdata !== seen_rdata && !(cfg_ack === 1'b1 && seen_ack !== 1'b1))
      fail($sformatf("cfg_rdata changed from %h to %h at an edge where cfg_ack did not rise", seen_rdata, cfg_rdata));
    seen_ack = cfg_ack;
    seen_rdata = cfg_rdata;
    cfg_edge_count++;
  end

  // register port

  task automatic cfg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit done);
    int cycles;
    done = 1'b0;
    read_data = '0;
    while (cfg_busy)
      @(posedge cfg_clk);
    cfg_busy = 1'b1;
    @(posedge cfg_clk);
    #(CFG_DRIVE);
    if (cfg_rst_n) begin
      cfg_we = write;
      cfg_addr = address;
      cfg_wdata = data;
      cfg_req = 1'b1;
      cfg_outstanding = 1'b1;
      request_cycle = core_cycle;
      request_groups = groups_since_clear;
      request_tiles = tiles_since_clear;

      cycles = 0;
      forever begin
        @(posedge cfg_clk);
        if (!cfg_rst_n)
          break;
        if (cfg_ack === 1'b1) begin
          ack_cycle = core_cycle;
          ack_groups = groups_since_clear;
          ack_tiles = tiles_since_clear;
          read_data = cfg_rdata;
          done = 1'b1;
          break;
        end
        if (++cycles > CFG_TIMEOUT)
          fail($sformatf("no cfg_ack for the access to 0x%02h", address));
      end

      #(CFG_DRIVE);
      cfg_req = 1'b0;
      cycles = 0;
      while (cfg_rst_n) begin
        @(posedge cfg_clk);
        if (cfg_ack !== 1'b1)
          break;
        if (++cycles > CFG_TIMEOUT)
          fail($sformatf("cfg_ack stays high after the access to 0x%02h", address));
      end
      if (cfg_rst_n)
        cfg_outstanding = 1'b0;
      cfg_we = 1'($urandom);
      cfg_addr = 8'($urandom);
      cfg_wdata = $urandom;
    end
    cfg_busy = 1'b0;
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] value);
    bit done;
    cfg_access(1'b0, address, 32'h0, value, done);
    if (!done)
      fail($sformatf("read of 0x%02h abandoned", address));
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] unused;
    bit done;
    cfg_access(1'b1, address, value, unused, done);
    if (!done)
      fail($sformatf("write of 0x%02h abandoned", address));
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] mask, input string name);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s (0x%02h) reads %h, expected %h under mask %h", name, address, value, expected, mask));
  endtask

  // STATUS saturated as the model predicts it, left out of the mask while a clear under
  // traffic leaves it open
  function automatic logic [31:0] status_expected(logic [31:0] value);
    return model.saturated ? value | STATUS_SATURATED : value & ~STATUS_SATURATED;
  endfunction

  function automatic logic [31:0] status_mask(logic [31:0] mask);
    return model.saturated_known() ? mask : mask & ~STATUS_SATURATED;
  endfunction

  function automatic logic [31:0] random_scale();
    logic [15:0] m;
    logic [4:0] s;
    int top;
    case ($urandom_range(0, 9))
      0: begin
        s = 5'd0;
        m = 16'($urandom_range(0, 2));
      end
      1: begin
        s = 5'($urandom_range(0, 31));
        m = 16'($urandom);
      end
      default: begin
        s = 5'($urandom_range(1, 16));
        top = 3 << s;
        m = 16'($urandom_range(0, top > 65535 ? 65535 : top));
      end
    endcase
    return {8'($urandom), 3'($urandom), s, m};
  endfunction

  // a write that the block must take updates the model's copy
  task automatic scale_write(int channel, logic [31:0] value, bit taken);
    reg_write(8'(channel), value);
    if (taken)
      model.scale[channel] = value & SCALE_MASK;
  endtask

  task automatic load_scales();
    for (int c = 0; c < CHANNELS; c++)
      scale_write(c, random_scale(), 1'b1);
  endtask

  task automatic read_back_scales();
    for (int c = 0; c < CHANNELS; c++)
      reg_expect(8'(c), model.scale[c], 32'hFFFF_FFFF, $sformatf("SCALE[%0d]", c));
  endtask

  task automatic run_background_reads();
    logic [31:0] value;
    bit done;
    int channel;
    while (background_reads) begin
      channel = $urandom_range(0, CHANNELS);
      if (channel == CHANNELS) begin
        cfg_access(1'b0, PARAMS, 32'h0, value, done);
        if (done && value[11:8] != SLICE_LATENCY)
          fail($sformatf("PARAMS reads %h", value));
      end else begin
        cfg_access(1'b0, 8'(channel), 32'h0, value, done);
        if (done && value !== model.scale[channel])
          fail($sformatf("SCALE[%0d] reads %h, expected %h", channel, value, model.scale[channel]));
      end
      repeat ($urandom_range(0, 3))
        @(posedge cfg_clk);
    end
  endtask

  task automatic wait_status(logic [31:0] expected, logic [31:0] mask, int limit, string what);
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      reg_read(STATUS, value);
      if (++polls > limit)
        fail($sformatf("STATUS %h never showed %s", value, what));
    end while ((value & mask) !== (expected & mask));
  endtask

  // counts

  task automatic expect_range(input logic [7:0] address, input int low, input int high, input string name);
    logic [31:0] value;
    reg_read(address, value);
    if (value > 32'(high) || (low > 0 && value < 32'(low)))
      fail($sformatf("%s reads %0d, expected %0d to %0d", name, value, low, high));
  endtask

  // a clear takes effect between its request and its acknowledge
  task automatic clear_counts(logic [31:0] control);
    if (control[1])
      model.clear_saturated();
    reg_write(CONTROL, control);
    groups_since_clear -= request_groups;
    tiles_since_clear -= request_tiles;
    groups_slack = ack_groups - request_groups;
    tiles_slack = ack_tiles - request_tiles;
  endtask

  // reads under traffic lie between the bench counts at the request and at the acknowledge,
  // and CONFLICTS, which the bench cannot count, grows by at most one a cycle
  bit probe_running;

  task automatic probe_counts(int clears);
    logic [31:0] value;
    logic [31:0] conflicts_low;
    int unsigned conflicts_from;
    int reads;
    int cleared;
    probe_running = 1'b1;
    conflicts_low = 0;
    conflicts_from = 0;
    reads = 0;
    cleared = 0;
    while (!traffic_done()) begin
      if (cleared < clears && reads == 15 * cleared + 10) begin
        clear_counts(32'h3);
        conflicts_low = 0;
        conflicts_from = request_cycle;
        $display("%s: counts cleared under traffic, GROUPS known to within %0d and TILES to within %0d", test, groups_slack, tiles_slack);
        cleared++;
      end
      case (reads % 3)
        0: begin
          reg_read(GROUPS, value);
          if (value < request_groups - groups_slack || value > ack_groups)
            fail($sformatf("GROUPS reads %0d under traffic, expected %0d to %0d", value, request_groups - groups_slack, ack_groups));
        end
        1: begin
          reg_read(TILES, value);
          if (value < request_tiles - tiles_slack || value > ack_tiles)
            fail($sformatf("TILES reads %0d under traffic, expected %0d to %0d", value, request_tiles - tiles_slack, ack_tiles));
        end
        default: begin
          reg_read(CONFLICTS, value);
          if (value < conflicts_low || value - conflicts_low > ack_cycle - conflicts_from)
            fail($sformatf("CONFLICTS reads %0d, expected %0d to %0d", value, conflicts_low, conflicts_low + ack_cycle - conflicts_from));
          conflicts_low = value;
          conflicts_from = request_cycle;
        end
      endcase
      reads++;
      repeat ($urandom_range(0, 12))
        @(posedge cfg_clk);
    end
    if (cleared < clears)
      fail($sformatf("traffic ended after %0d of %0d clears", cleared, clears));
    $display("%s: %0d count reads under traffic", test, reads);
    probe_running = 1'b0;
  endtask

  // hand-worked requantizer cases: ties, negative ties, saturation, s = 0 and s = 31
  task automatic check_requantizer();
    int cases[13][5] = '{
      '{3, 1, 1, 0, 2},
      '{5, 1, 1, 0, 2},
      '{-3, 1, 1, 0, -2},
      '{-5, 1, 1, 0, -2},
      '{1, 1, 1, 0, 0},
      '{-1, 1, 1, 0, 0},
      '{7, 3, 2, 0, 5},
      '{-6, 3, 2, 0, -4},
      '{10, 32768, 16, -3, 2},
      '{255, 65535, 0, 0, 127},
      '{-255, 65535, 31, -128, -128},
      '{100, 1, 0, 100, 127},
      '{-255, 65535, 24, 1, 0}
    };
    int relu_cases[5][5] = '{
      '{-3, 1, 1, 5, 5},
      '{-255, 65535, 0, 127, 127},
      '{255, 65535, 0, -128, 127},
      '{-1, 1, 1, 10, 10},
      '{5, 1, 0, -128, -123}
    };
    logic [7:0] y;
    foreach (cases[i]) begin
      y = requantize(cases[i][0], scale_word(16'(cases[i][1]), 5'(cases[i][2]), 8'(cases[i][3])));
      if ($signed(y) != cases[i][4])
        fail($sformatf("model: d %0d m %0d s %0d z %0d gives %0d, expected %0d",
                       cases[i][0], cases[i][1], cases[i][2], cases[i][3], $signed(y), cases[i][4]));
    end

    // with relu: a negative tie, z in place of the low bound, the high bound, 0 rounded from
    // below and a positive q
    foreach (relu_cases[i]) begin
      y = requantize(relu_cases[i][0], scale_word(16'(relu_cases[i][1]), 5'(relu_cases[i][2]), 8'(relu_cases[i][3])), 1'b1);
      if ($signed(y) != relu_cases[i][4])
        fail($sformatf("model: d %0d m %0d s %0d z %0d with relu gives %0d, expected %0d",
                       relu_cases[i][0], relu_cases[i][1], relu_cases[i][2], relu_cases[i][3], $signed(y), relu_cases[i][4]));
    end
  endtask

  // run frame

  task automatic drain(int limit);
    int cycles;
    cycles = 0;
    while (!traffic_done()) begin
      @(posedge core_clk);
      if (++cycles > limit)
        fail($sformatf("traffic stalled: feature words %0d of %0d, list words %0d of %0d, %0d groups not received",
                       feat_pos, feat_limit, list_pos, list_limit, model.pending.size()));
    end
  endtask

  task automatic final_checks();
    logic [31:0] value;
    core_cycles(20);
    reg_expect(STATUS, 32'h1, 32'h000F_3F01, "STATUS after the last group");
    expect_range(GROUPS, groups_since_clear - groups_slack, groups_since_clear, "GROUPS");
    expect_range(TILES, tiles_since_clear - tiles_slack, tiles_since_clear, "TILES");

    // one read serves every case, since each call of this task is built as a copy of it
    reg_read(LATENCY, value);
    if (groups_since_clear > groups_slack) begin
      if (value !== {16'h0, 8'(SLICE_LATENCY), 8'(SLICE_LATENCY)})
        fail($sformatf("LATENCY (0x%02h) reads %h, expected %h", LATENCY, value, {16'h0, 8'(SLICE_LATENCY), 8'(SLICE_LATENCY)}));
    end else if (groups_since_clear == 0) begin
      if (value !== LATENCY_RESET)
        fail($sformatf("LATENCY (0x%02h) reads %h, expected %h", LATENCY, value, LATENCY_RESET));
    end else if (value != LATENCY_RESET && value != {16'h0, 8'(SLICE_LATENCY), 8'(SLICE_LATENCY)}) begin
      fail($sformatf("LATENCY reads %h", value));
    end
    reg_read(PARAMS, value);
    if (value[11:8] != SLICE_LATENCY || value[3:0] != groups_in_flight)
      fail($sformatf("PARAMS reads %h", value));
    $display("%s: %0d groups checked at %0d groups in flight", test, groups_received, groups_in_flight);
  endtask

  task automatic power_up();
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #(2.0 * reset_min);
    cfg_rst_n = 1'b1;
    #(3.1) core_rst_n = 1'b1;
    core_cycles(8);
    checking = 1'b1;
  endtask

  task automatic start(bit set_enable);
    logic [31:0] value;
    reg_read(PARAMS, value);
    groups_in_flight = value[3:0];
    if (value[11:8] != SLICE_LATENCY || groups_in_flight < 3 || groups_in_flight > 6 || (value & ~32'h0000_0F0F) != 0)
      fail($sformatf("PARAMS reads %h", value));
    load_scales();
    if (set_enable)
      reg_write(CONTROL, 32'h1);
  endtask

  task automatic pulse_core_reset(real length);
    core_rst_n = 1'b0;
    restart_plan();
    #(length);
    core_rst_n = 1'b1;
  endtask

  task automatic after_core_reset();
    wait (core_rst_n);
    core_cycles(3);
  endtask

  // activation

  // s up to 12 and m up to 3 << s keep q within a few times d, so negative q are common
  function automatic logic [31:0] relu_scale();
    logic [4:0] s;
    logic [15:0] m;
    logic [7:0] z;
    s = 5'($urandom_range(0, 12));
    m = 16'($urandom_range(0, 3 << s));
    z = 8'($urandom_range(0, 200) - 100);
    return scale_word(m, s, z);
  endfunction

  task automatic load_relu_scales();
    for (int c = 0; c < CHANNELS; c++)
      scale_write(c, relu_scale(), 1'b1);
  endtask

  task automatic activation_write(logic [31:0] value, bit taken);
    reg_write(ACTIVATION, value);
    if (taken)
      model.relu = value[0];
    reg_expect(ACTIVATION, {31'h0, model.relu}, 32'hFFFF_FFFF, taken ? "ACTIVATION after a write" : "ACTIVATION after a refused write");
  endtask

  // refused is sticky, so it is cleared first to see this write alone
  task automatic expect_refused(logic [31:0] value, logic [31:0] control, string state);
    clear_counts(control | 32'h2);
    reg_expect(STATUS, 32'h0, STATUS_REFUSED, $sformatf("STATUS refused after a clear, %s", state));
    activation_write(value, 1'b0);
    reg_expect(STATUS, STATUS_REFUSED, STATUS_REFUSED, $sformatf("STATUS refused after an ACTIVATION write %s", state));
  endtask

  // one or two distinct neighbors, so that d is negative about as often as positive
  function automatic group_t sparse_group(int unsigned tile, bit last);
    group_t group;
    logic [6:0] first_point;
    logic [6:0] second_point;
    bit pair;
    first_point = 7'($urandom_range(0, 127));
    second_point = 7'($urandom_range(0, 127));
    pair = $urandom_range(0, 3) == 0;
    group.tile = tile;
    group.last = last;
    group.centroid = 7'($urandom_range(0, 127));
    for (int n = 0; n < NEIGHBORS; n++)
      group.neighbor[n] = pair && n % 5 == 2 ? second_point : first_point;
    return group;
  endfunction

  function automatic void sparse_layer(int unsigned tile, int groups);
    for (int g = 0; g < groups; g++)
      add_group(sparse_group(tile, g == groups - 1));
  endfunction

  // max minus centroid of one channel, from the model's features
  function automatic int difference(group_t group, int c);
    int maximum;
    int value;
    maximum = -129;
    for (int n = 0; n < NEIGHBORS; n++) begin
      value = int'(model.channel(group.tile, int'(group.neighbor[n]), c));
      if (value > maximum)
        maximum = value;
    end
    return maximum - int'(model.channel(group.tile, int'(group.centroid), c));
  endfunction

  // results of a run of planned groups that differ between relu 0 and 1
  function automatic int relu_visible(int first, int count);
    int visible;
    int d;
    visible = 0;
    for (int g = first; g < first + count; g++)
      for (int c = 0; c < CHANNELS; c++) begin
        d = difference(list_plan[g], c);
        if (requantize(d, model.scale[c], 1'b0) != requantize(d, model.scale[c], 1'b1))
          visible++;
      end
    return visible;
  endfunction

  task automatic drain_inputs();
    while (feat_pos < feat_limit || list_pos < list_limit)
      @(posedge core_clk);
    core_cycles(20);
  endtask

  task automatic wait_in_flight(int groups);
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      reg_read(STATUS, value);
      if (++polls > 200)
        fail($sformatf("STATUS %h: fewer than %0d groups in flight", value, groups));
    end while (int'(value[19:16]) < groups);
    if (value[0])
      fail($sformatf("STATUS %h: idle with groups in flight", value));
  endtask

  // clear enable and wait for every admitted group to be sent
  task automatic stop_layer();
    reg_write(CONTROL, 32'h0);
    wait_status(STATUS_IDLE, STATUS_IDLE, 1000, "idle after enable was cleared");
  endtask

  task automatic run_short_layer(int groups);
    int visible;
    sparse_layer(new_tile(), groups);
    visible = relu_visible(list_plan.size() - groups, groups);
    if (visible < 6 * groups)
      fail($sformatf("only %0d results of a short layer depend on relu", visible));
    reg_write(CONTROL, 32'h1);
    drain(30000);
    stop_layer();
    $display("%s: short layer sent with relu %0d, %0d results depend on it", test, model.relu, visible);
  endtask

  // tests

  // tiles 1 to 3 run while the next tile loads
  localparam int STEADY_FIRST = 31;
  localparam int STEADY_LAST = 4 * 32 - 1;

  function automatic real steady_cycles_per_group();
    return (group_done[STEADY_LAST] - group_done[STEADY_FIRST]) / core_period / (STEADY_LAST - STEADY_FIRST);
  endfunction

  function automatic int target_cycles_per_group(int unsigned groups);
    return groups >= 4 ? 44 : 50;
  endfunction

  task automatic test_workload();
    real cycles;
    real idle_start;
    logic [31:0] value;
    ready_mode = READY_ALWAYS;
    for (int t = 0; t < 5; t++)
      distinct_tile(32);
    start(1'b1);
    drain(30000);

    cycles = steady_cycles_per_group();
    reg_read(PARAMS, value);
    $display("FIGURE cycles_per_group %0.2f", cycles);
    $display("FIGURE groups_in_flight %0d", value[3:0]);
    $display("FIGURE full_start_ns %0.3f", group_done[STEADY_FIRST]);
    $display("FIGURE full_end_ns %0.3f", group_done[STEADY_LAST]);
    if (cycles > target_cycles_per_group(value[3:0]))
      fail($sformatf("%0.2f cycles per group at %0d groups in flight, target %0d",
                     cycles, value[3:0], target_cycles_per_group(value[3:0])));

    core_cycles(50);
    idle_start = $realtime;
    #(2200.0);
    $display("FIGURE idle_start_ns %0.3f", idle_start);
    $display("FIGURE idle_end_ns %0.3f", $realtime);

    reg_read(LATENCY, value);
    $display("FIGURE max_slice_latency %0d", value[15:8]);
    reg_read(CONFLICTS, value);
    if (value == 0)
      fail("CONFLICTS is 0 after random groups");
    final_checks();
  endtask

  // indices drawn with replacement, so the rate depends on how many repeats are skipped
  task automatic test_repeats();
    logic [31:0] value;
    ready_mode = READY_ALWAYS;
    for (int t = 0; t < 5; t++)
      random_tile(32);
    start(1'b1);
    drain(30000);
    $display("FIGURE repeat_cycles_per_group %0.2f", steady_cycles_per_group());
    reg_read(CONFLICTS, value);
    if (value == 0)
      fail("CONFLICTS is 0 after random groups");
    final_checks();
    repeat_stream();
    final_checks();
  endtask

  // every group names two points on bank 0, the second only at positions 1 to 8, so a group
  // takes 24 reads of bank 0 when repeats are skipped and at least 32 when any repeat is
  // read, whichever position it has (both halves of the scan, 0 to 15 and 16 to 31, hold
  // repeats of the first point)
  task automatic repeat_stream();
    int unsigned tile;
    group_t group;
    logic [6:0] first_point;
    logic [6:0] second_point;
    int base;
    real cycles;
    tile = new_tile();
    for (int g = 0; g < 16; g++) begin
      first_point = point_on_bank(0);
      do
        second_point = point_on_bank(0);
      while (second_point == first_point);
      group.tile = tile;
      group.last = g == 15;
      group.centroid = point_on_bank(0);
      for (int n = 0; n < NEIGHBORS; n++)
        group.neighbor[n] = n >= 1 && n <= 8 ? second_point : first_point;
      add_group(group);
    end
    base = groups_received;
    drain(30000);
    cycles = (group_done[base + 15] - group_done[base + 1]) / core_period / 14.0;
    $display("%s: %0.2f cycles per group with repeated neighbors on one bank", test, cycles);
    if (cycles > REPEAT_CYCLES)
      fail($sformatf("%0.2f cycles per group with repeated neighbors, limit %0d", cycles, REPEAT_CYCLES));
  endtask

  // distinct points on bank 0 from row first_row on, in order and then repeated
  function automatic group_t row_group(int unsigned tile, bit last, int first_row, int rows, logic [6:0] centroid);
    group_t group;
    group.tile = tile;
    group.last = last;
    group.centroid = centroid;
    for (int n = 0; n < NEIGHBORS; n++)
      group.neighbor[n] = 7'(8 * (first_row + n % rows));
    return group;
  endfunction

  // Groups 1 to 3 read bank 0 alone from slots 0 to 2, and after the final read of group 1
  // (oldest, eight reads) groups 2 and 3 tie at nine pending, so group 2 wins on age, keeps
  // bank 0 with at most eight left, and the 72 neighbor reads of group 3 all follow its own.
  task automatic test_grant_order();
    int unsigned tile;
    group_t group;
    real gap;
    ready_mode = READY_ALWAYS;
    tile = new_tile();
    group = bank_group(tile, 1'b0, 5);
    for (int n = 0; n < NEIGHBORS; n++)
      group.neighbor[n] = group.centroid;
    add_group(group);
    add_group(row_group(tile, 1'b0, 0, 8, 7'd64));
    add_group(row_group(tile, 1'b0, 0, 9, 7'd72));

    // positions 0 and 1 name one point, so only position 0 is read
    group = row_group(tile, 1'b1, 0, 9, 7'd80);
    for (int n = 0; n < 10; n++)
      group.neighbor[n] = 7'(8 * (n == 0 ? 0 : n - 1));
    add_group(group);

    start(1'b0);
    while (feat_pos < feat_limit || list_pos < list_limit)
      @(posedge core_clk);
    core_cycles(40);
    reg_write(CONTROL, 32'h1);
    drain(10000);
    gap = (group_done[3] - group_done[2]) / core_period;
    $display("%s: group 3 ends %0.1f cycles after group 2", test, gap);
    if (gap < 72.0)
      fail($sformatf("group 3 ends %0.1f cycles after group 2, at least 72 expected: it read bank 0 ahead of group 2", gap));
    final_checks();
  endtask

  task automatic test_backpressure();
    ready_mode = READY_RANDOM;
    feat_gap = 30;
    list_gap = 40;
    for (int t = 0; t < 4; t++)
      random_tile($urandom_range(1, 32));
    start(1'b1);
    fork
      probe_counts(2);
    join_none
    repeat (2) begin
      feat_gap = $urandom_range(5, 60);
      list_gap = $urandom_range(5, 80);
      core_cycles(2000);
    end
    drain(60000);
    wait (!probe_running);
    final_checks();
  endtask

  task automatic test_slot_release();
    int unsigned tile;
    group_t group;
    ready_mode = READY_ALWAYS;
    for (int t = 0; t < 2; t++) begin
      tile = new_tile();
      for (int g = 0; g < 30; g++)
        add_group(random_group(tile, 1'b0));

      // padded group on bank 0, then the tile's last group off bank 0
      group.tile = tile;
      group.last = 1'b0;
      group.centroid = point_on_bank(0);
      for (int n = 0; n < NEIGHBORS; n++)
        group.neighbor[n] = 7'(8 * (n % 16));
      add_group(group);
      add_group(spread_group(tile, 1'b1, 8'h01));
    end
    random_tile(4);
    random_tile(4);
    start(1'b1);
    drain(30000);
    final_checks();
  endtask

  task automatic test_reorder();
    int unsigned tile;
    int bank;
    ready_mode = READY_ALWAYS;

    // groups 4i to 4i+2 on one bank each, group 4i+3 on the other banks
    tile = new_tile();
    for (int g = 0; g < 32; g++) begin
      bank = (3 * (g / 4) + g % 4) % 8;
      if (g % 4 != 3)
        add_group(bank_group(tile, g == 31, bank));
      else
        add_group(spread_group(tile, g == 31, 8'h1 << ((bank + 5) % 8) | 8'h1 << ((bank + 6) % 8) | 8'h1 << ((bank + 7) % 8)));
    end
    random_tile(32);

    ready_mode = READY_LOW;
    start(1'b1);
    core_cycles(1500);
    ready_mode = READY_ALWAYS;
    while (groups_received < 40)
      @(posedge core_clk);
    ready_mode = READY_LOW;
    core_cycles(2000);
    ready_mode = READY_RANDOM;
    drain(30000);
    final_checks();
  endtask

  task automatic test_tiles();
    logic [31:0] expected;
    ready_mode = READY_RANDOM;
    random_tile(32);
    random_tile(1);
    random_tile(1);
    random_tile(1);
    random_tile(1);
    random_tile(32);
    random_tile(32);
    start(1'b0);

    // list buffer full and both slots loaded while enable is 0
    while (feat_pos < 2 * TILE_WORDS || list_pos < 128)
      @(posedge core_clk);
    core_cycles(100);
    if (list_pos != 128)
      fail($sformatf("the list port took %0d words into a 128-word buffer", list_pos));
    if (feat_pos != 2 * TILE_WORDS)
      fail("the feature port took tile 2 while both slots hold tiles in use");
    expected = 32'h1 | 32'h4 | 32'h8 | (32'd1 << 6) | (32'd32 << 8);
    reg_expect(STATUS, status_expected(expected), status_mask(32'hFFFF_FFFF), "STATUS with a full list buffer");
    reg_expect(TILES, 2, 32'hFFFF_FFFF, "TILES");
    if (list_ready !== 1'b0 || feat_ready !== 1'b0)
      fail("a write port is ready with its buffer full");

    reg_write(CONTROL, 32'h1);
    drain(30000);
    final_checks();
  endtask

  // tile 1 and most lists wait for the first result, so that every port is busy together
  function automatic void plan_two_tiles();
    random_tile(8);
    random_tile(24);
    feat_limit = TILE_WORDS;
    list_limit = 8 * GROUP_WORDS;
  endfunction

  function automatic void release_plan();
    feat_limit = model.feature.size();
    list_limit = list_plan.size() * GROUP_WORDS;
  endfunction

  // the offset must follow the bench drive, so that the handshakes seen hold until the edge
  task automatic wait_ports_busy(int round, real offset);
    while (groups_since_clear == 0)
      @(posedge core_clk);
    release_plan();
    for (int cycle = 0; cycle < 3000; cycle++) begin
      @(posedge core_clk);
      #(offset);
      if (feat_valid && feat_ready && list_valid && list_ready && out_valid && out_ready) begin
        $display("%s: reset %0d falls %0.3f ns into a cycle with words moving on the feature, list and output ports",
                 test, round, offset);
        return;
      end
    end
    fail($sformatf("reset %0d: no cycle with words moving on all three streaming ports", round));
  endtask

  task automatic wait_ack(logic level, string what);
    int cycles;
    cycles = 0;
    while (cfg_ack !== level) begin
      @(posedge cfg_clk);
      if (++cycles > CFG_TIMEOUT)
        fail($sformatf("cfg_ack stays %b %s", !level, what));
    end
  endtask

  // the request stays high with cfg_ack high while the core reset falls at each phase of
  // cfg_clk, so that some resets take effect less than a core_clk period before a cfg_clk
  // edge, and the read is carried out again after the reset
  task automatic reset_under_ack();
    int channel;
    int close;
    close = 0;
    for (int trial = 0; trial < RESET_PHASES; trial++) begin
      channel = $urandom_range(0, CHANNELS - 1);
      wait (!cfg_busy);
      cfg_busy = 1'b1;
      @(posedge cfg_clk);
      #(CFG_DRIVE);
      cfg_we = 1'b0;
      cfg_addr = 8'(channel);
      cfg_wdata = '0;
      cfg_req = 1'b1;
      cfg_outstanding = 1'b1;
      @(posedge cfg_clk);
      wait_ack(1'b1, "for a read before a core reset");

      #(0.25 + trial * CFG_PERIOD / RESET_PHASES);
      pulse_core_reset(reset_min);
      if (!reset_effect_known)
        fail("the core reset did not take effect at the write ports");
      if (reset_effect_gap < core_period)
        close++;
      wait_ack(1'b0, "during a core reset");
      wait_ack(1'b1, "for a read repeated after a core reset");
      if (cfg_rdata !== model.scale[channel])
        fail($sformatf("SCALE[%0d] reads %h after a core reset, expected %h", channel, cfg_rdata, model.scale[channel]));
      #(CFG_DRIVE);
      cfg_req = 1'b0;
      @(posedge cfg_clk);
      wait_ack(1'b0, "after a read repeated after a core reset");
      cfg_outstanding = 1'b0;
      cfg_busy = 1'b0;
    end
    if (close == 0)
      fail("no core reset took effect within a core_clk period before a cfg_clk edge");
    $display("%s: %0d of %0d resets under cfg_ack took effect within a core_clk period before a cfg_clk edge", test, close, RESET_PHASES);
  endtask

  // the reset falls a given number of cycles after the fourth word of a group is accepted,
  // while the list buffer fetches the group
  task automatic reset_during_fetch(int offset);
    random_tile(3);
    do begin
      @(posedge core_clk);
      #(core_drive / 2.0);
    end while (list_pos < GROUP_WORDS);
    core_cycles(offset);
    #(core_drive + 0.1);
    pulse_core_reset(reset_min);
    after_core_reset();
    reg_expect(STATUS, status_expected(STATUS_RESET), status_mask(32'hFFFF_FFFF),
               $sformatf("STATUS after a core reset %0d cycles after a group", offset));

    // the first groups after the reset
    random_tile(3);
    reg_write(CONTROL, 32'h1);
    drain(10000);
    if (groups_since_clear != 3)
      fail($sformatf("%0d groups sent after a core reset during a fetch", groups_since_clear));
  endtask

  task automatic test_core_reset();
    logic [31:0] value;
    int channel;
    ready_mode = READY_RANDOM;
    list_gap = 70;
    plan_two_tiles();
    start(1'b1);

    for (int round = 0; round < 3; round++) begin
      channel = $urandom_range(0, CHANNELS - 1);

      if (round == 0) begin
        // a read under way across the reset
        fork
          reg_expect(8'(channel), model.scale[channel], 32'hFFFF_FFFF, "SCALE read across a core reset");
        join_none
        wait_ports_busy(round, 0.3);
        pulse_core_reset(40.0);
        plan_two_tiles();
        wait (!cfg_busy);
        reg_write(CONTROL, 32'h1);
      end else if (round == 1) begin
        // a request raised during the reset is served after it
        wait_ports_busy(round, core_drive + $urandom_range(10, 800) / 1000.0 * core_period);
        fork
          pulse_core_reset(40.0);
        join_none
        #(10.0);
        plan_two_tiles();
        reg_write(CONTROL, 32'h1);
        if (!core_rst_n)
          fail("the register write was served during a core reset");
      end else begin
        // every port offered in the first cycle after the reset
        wait_ports_busy(round, core_drive + $urandom_range(10, 800) / 1000.0 * core_period);
        pulse_core_reset(reset_min);
        plan_two_tiles();
        after_core_reset();
        reg_write(CONTROL, 32'h1);
      end
      after_core_reset();
      reg_expect(CONTROL, 32'h1, 32'hFFFF_FFFF, "CONTROL after a core reset");
    end
    release_plan();
    drain(30000);
    final_checks();

    // core reset with the reorder buffer full and out_ready low
    random_tile(12);
    ready_mode = READY_LOW;
    core_cycles(3000);
    reg_read(STATUS, value);
    if (value[0] || value[19:16] == 0)
      fail($sformatf("STATUS %h with a stalled output: groups should be in flight", value));
    @(posedge core_clk);
    #(0.3);
    pulse_core_reset(40.0);
    after_core_reset();
    ready_mode = READY_ALWAYS;
    core_cycles(300);
    if (groups_since_clear != 0)
      fail("a group was sent after the core reset");
    random_tile(4);
    reg_write(CONTROL, 32'h1);
    drain(30000);
    final_checks();

    // resets under cfg_ack and during a group fetch
    ready_mode = READY_ALWAYS;
    reset_under_ack();
    for (int offset = 0; offset <= 8; offset++)
      reset_during_fetch(offset);
    final_checks();

    fork
      activation_resets();
    join
    final_checks();
  endtask

  task automatic test_cfg_reset();
    logic [31:0] value;
    int channel;
    bit write;
    ready_mode = READY_RANDOM;
    feat_gap = 10;
    list_gap = 20;
    random_tile(10);
    random_tile(10);
    random_tile(10);
    start(1'b1);

    for (int phase = 0; phase < 7; phase++) begin
      for (int kind = 0; kind < 2; kind++) begin
        write = kind == 1;
        channel = $urandom_range(0, CHANNELS - 1);
        wait (!cfg_busy);
        cfg_busy = 1'b1;
        @(posedge cfg_clk);
        #(CFG_DRIVE);
        cfg_we = write;
        cfg_addr = write ? CONTROL : 8'(channel);
        cfg_wdata = write ? 32'h1 : 32'h0;
        cfg_req = 1'b1;
        cfg_outstanding = 1'b1;

        // phases 0 to 3 are cycles of the request crossing, 4 to 6 the rest of the handshake
        if (phase < 4) begin
          repeat (phase)
            @(posedge cfg_clk);
        end else begin
          while (cfg_ack !== 1'b1)
            @(posedge cfg_clk);
          if (phase >= 5) begin
            #(CFG_DRIVE);
            cfg_req = 1'b0;
          end
          if (phase == 6)
            while (cfg_ack !== 1'b0)
              @(posedge cfg_clk);
        end
        #($urandom_range(1, 4000) / 1000.0);
        cfg_rst_n = 1'b0;
        @(posedge cfg_clk);
        #(CFG_DRIVE);
        cfg_req = 1'b0;
        #(reset_min);
        cfg_rst_n = 1'b1;
        cfg_outstanding = 1'b0;
        @(posedge cfg_clk);
        cfg_busy = 1'b0;

        // request in the first cycle after the reset ends
        reg_expect(8'(channel), model.scale[channel], 32'hFFFF_FFFF, "SCALE after a register port reset");
        reg_expect(CONTROL, 32'h1, 32'hFFFF_FFFF, "CONTROL after a register port reset");
      end
    end
    drain(30000);
    final_checks();
  endtask

  task automatic test_both_resets();
    int kind;
    bit core_hit;
    bit cfg_hit;
    ready_mode = READY_RANDOM;
    feat_gap = 10;
    list_gap = 20;
    random_tile($urandom_range(2, 6));
    start(1'b1);

    for (int round = 0; round < 6; round++) begin
      kind = round % 3;
      core_hit = kind != 2;
      cfg_hit = kind != 1;
      if (traffic_done())
        random_tile($urandom_range(2, 6));
      background_reads = 1'b1;
      fork
        run_background_reads();
      join_none
      core_cycles($urandom_range(100, 2500));
      #($urandom_range(1, 4999) / 1000.0);

      if (core_hit)
        core_rst_n = 1'b0;
      if (cfg_hit)
        cfg_rst_n = 1'b0;
      if (core_hit)
        restart_plan();
      background_reads = 1'b0;
      if (core_hit)
        random_tile($urandom_range(2, 5));
      #(reset_min);
      core_rst_n = 1'b1;
      cfg_rst_n = 1'b1;
      if (cfg_hit)
        cfg_outstanding = 1'b0;
      wait (!cfg_busy);

      if (core_hit) begin
        reg_expect(CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after a core reset");
        reg_expect(STATUS, STATUS_RESET, 32'hFFFF_00FF, "STATUS after a core reset");
        reg_expect(GROUPS, 32'h0, 32'hFFFF_FFFF, "GROUPS after a core reset");
        reg_expect(TILES, 32'h0, 32'hFFFF_FFFF, "TILES after a core reset");
        reg_expect(LATENCY, LATENCY_RESET, 32'hFFFF_FFFF, "LATENCY after a core reset");
        reg_write(CONTROL, 32'h1);
      end else begin
        reg_expect(CONTROL, 32'h1, 32'hFFFF_FFFF, "CONTROL after a register port reset");
      end
      drain(30000);
    end
    final_checks();
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] kept;
    int channel;
    int polls;
    int admitted;
    ready_mode = READY_ALWAYS;

    // reset values
    reg_expect(STATUS, status_expected(STATUS_RESET), status_mask(32'hFFFF_FFFF), "STATUS at reset");
    reg_expect(CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL at reset");
    reg_expect(GROUPS, 32'h0, 32'hFFFF_FFFF, "GROUPS at reset");
    reg_expect(TILES, 32'h0, 32'hFFFF_FFFF, "TILES at reset");
    reg_expect(CONFLICTS, 32'h0, 32'hFFFF_FFFF, "CONFLICTS at reset");
    reg_expect(LATENCY, LATENCY_RESET, 32'hFFFF_FFFF, "LATENCY at reset");
    reg_expect(ACTIVATION, 32'h0, 32'hFFFF_FFFF, "ACTIVATION at reset");
    start(1'b0);
    read_back_scales();

    // read-only and unused addresses
    reg_read(PARAMS, kept);
    for (int address = 8'h41; address <= 8'h46; address++)
      reg_write(8'(address), $urandom);
    reg_expect(STATUS, status_expected(STATUS_RESET), status_mask(32'hFFFF_FFFF), "STATUS after a write");
    reg_expect(GROUPS, 32'h0, 32'hFFFF_FFFF, "GROUPS after a write");
    reg_expect(TILES, 32'h0, 32'hFFFF_FFFF, "TILES after a write");
    reg_expect(CONFLICTS, 32'h0, 32'hFFFF_FFFF, "CONFLICTS after a write");
    reg_expect(LATENCY, LATENCY_RESET, 32'hFFFF_FFFF, "LATENCY after a write");
    reg_expect(PARAMS, kept, 32'hFFFF_FFFF, "PARAMS after a write");
    for (int i = 0; i < 5; i++) begin
      value = {24'h0, 8'h47 + 8'(i * 37)};
      reg_write(value[7:0], 32'hFFFF_FFFF);
      reg_expect(value[7:0], 32'h0, 32'hFFFF_FFFF, $sformatf("unused address 0x%02h", value[7:0]));
    end
    read_back_scales();

    // CONTROL bits, clear reads 0
    reg_write(CONTROL, 32'hFFFF_FFFD);
    reg_expect(CONTROL, 32'h1, 32'hFFFF_FFFF, "CONTROL with reserved bits written");
    reg_write(CONTROL, 32'h3);
    reg_expect(CONTROL, 32'h1, 32'hFFFF_FFFF, "CONTROL after clear");

    // refusal while enabled
    channel = $urandom_range(0, CHANNELS - 1);
    scale_write(channel, ~model.scale[channel], 1'b0);
    reg_expect(8'(channel), model.scale[channel], 32'hFFFF_FFFF, "SCALE after a refused write");
    reg_expect(STATUS, status_expected(STATUS_RESET | 32'h2), status_mask(32'hFFFF_FFFF), "STATUS after a refused write");
    reg_write(CONTROL, 32'h2);
    reg_expect(STATUS, status_expected(STATUS_RESET), status_mask(32'hFFFF_FFFF), "STATUS after clear");
    reg_expect(CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after disable");

    // two loaded tiles and a full list buffer with admission stopped
    random_tile(16);
    random_tile(16);
    random_tile(8);
    feat_limit = 2 * TILE_WORDS;
    while (feat_pos < 2 * TILE_WORDS || list_pos < 128)
      @(posedge core_clk);
    core_cycles(10);
    reg_expect(STATUS, status_expected(32'h1 | 32'h4 | 32'h8 | (32'd1 << 6) | (32'd32 << 8)), status_mask(32'hFFFF_FFFF),
               "STATUS with two tiles loaded");
    reg_expect(TILES, 32'd2, 32'hFFFF_FFFF, "TILES");
    if (groups_received != 0)
      fail("a group was sent while enable is 0");

    // enable with the output stalled, then stop admission with groups in flight
    ready_mode = READY_LOW;
    reg_write(CONTROL, 32'h1);
    polls = 0;
    do begin
      reg_read(STATUS, value);
      if (++polls > 100)
        fail($sformatf("STATUS %h: no group in flight after enable", value));
    end while (value[19:16] == 0);
    reg_write(CONTROL, 32'h0);
    channel = $urandom_range(0, CHANNELS - 1);
    scale_write(channel, ~model.scale[channel], 1'b0);
    reg_read(STATUS, value);
    if (!value[1] || value[0])
      fail($sformatf("STATUS %h: a scale write with groups in flight was not refused", value));
    reg_expect(8'(channel), model.scale[channel], 32'hFFFF_FFFF, "SCALE after a write refused while busy");
    ready_mode = READY_RANDOM;
    feat_limit = model.feature.size();
    wait_status(32'h1, 32'h1, 400, "idle after enable was cleared");
    admitted = groups_received;
    reg_read(STATUS, value);
    if (value[19:16] != 0 || value[13:8] != (list_pos / GROUP_WORDS) - admitted)
      fail($sformatf("STATUS %h after %0d groups sent of %0d received", value, admitted, list_pos / GROUP_WORDS));
    if (list_pos < list_limit && list_pos / GROUP_WORDS - admitted < 32)
      fail("the list port stopped with room in the buffer while enable is 0");
    core_cycles(500);
    if (groups_received != admitted)
      fail("a group was admitted while enable is 0");

    // idle and disabled, so the write is taken and refused stays set
    scale_write(channel, random_scale(), 1'b1);
    reg_expect(8'(channel), model.scale[channel], 32'hFFFF_FFFF, "SCALE written while idle");
    reg_expect(STATUS, 32'h3, 32'h3, "STATUS refused is sticky");
    reg_write(CONTROL, 32'h1);
    drain(30000);

    // counts and clear
    reg_read(CONFLICTS, value);
    if (value == 0)
      fail("CONFLICTS is 0 after random groups");
    final_checks();
    clear_counts(32'h3);
    reg_expect(CONFLICTS, 32'h0, 32'hFFFF_FFFF, "CONFLICTS after clear");
    reg_expect(STATUS, 32'h1, 32'h000F_3F03, "STATUS after clear");
    final_checks();

    fork
      activation_fields();
    join
    fork
      activation_refused_busy();
    join
    fork
      activation_refused_enabled();
    join
    final_checks();
  endtask

  task automatic test_scale_change();
    logic [31:0] value;
    int unsigned tile_a;
    int unsigned tile_b;
    int layer_groups;
    int channel;
    layer_groups = 12;
    ready_mode = READY_RANDOM;
    tile_a = new_tile();
    for (int g = 0; g < layer_groups; g++)
      add_group(random_group(tile_a, g == layer_groups - 1));
    tile_b = new_tile();
    for (int g = 0; g < layer_groups; g++)
      add_group(random_group(tile_b, g == layer_groups - 1));
    feat_limit = TILE_WORDS;
    start(1'b1);

    // the last group of layer A is admitted, layer B waits in the list buffer
    wait_status(32'(layer_groups) << 8, 32'h0000_3F00, 400, "layer B alone in the list buffer");
    ready_mode = READY_LOW;
    reg_write(CONTROL, 32'h0);
    feat_limit = 2 * TILE_WORDS;
    channel = $urandom_range(0, CHANNELS - 1);
    scale_write(channel, ~model.scale[channel], 1'b0);
    reg_expect(STATUS, 32'h2, 32'h3, "STATUS after a scale write while layer A drains");
    ready_mode = READY_RANDOM;

    wait_status(32'h1, 32'h1, 1000, "idle after layer A");
    if (groups_received != layer_groups)
      fail($sformatf("idle with %0d of %0d groups of layer A sent", groups_received, layer_groups));
    reg_read(STATUS, value);
    if (value[13:8] != layer_groups || value[19:16] != 0)
      fail($sformatf("STATUS %h: layer B should wait in the list buffer", value));
    while (feat_pos < 2 * TILE_WORDS)
      @(posedge core_clk);
    core_cycles(10);
    clear_counts(32'h2);

    load_scales();
    reg_expect(STATUS, 32'h1, 32'h3, "STATUS after the table for layer B");
    reg_write(CONTROL, 32'h1);
    drain(30000);
    final_checks();

    fork
      relu_layers();
    join
    fork
      relu_channels();
    join
    final_checks();

    fork
      saturation();
    join
  endtask

  // The runs call each activation part below in a fork of its own, so that it is built as a
  // process of its own. A simulator that builds every process as one function takes much
  // longer to build a single process that holds them all.

  // reserved bits of ACTIVATION, its unused neighbors, and a layer with relu 1
  task automatic activation_fields();
    logic [31:0] values[5] = '{32'hFFFF_FFFF, 32'hFFFF_FFFE, 32'h8000_0001, 32'h7FFF_FFFE, 32'h5A5A_A5A5};
    logic [31:0] status;
    reg_write(CONTROL, 32'h0);
    load_relu_scales();
    reg_read(STATUS, status);
    if ((status & (STATUS_IDLE | STATUS_REFUSED | STATUS_LIST_GROUPS | STATUS_IN_FLIGHT)) != STATUS_IDLE)
      fail($sformatf("STATUS %h before the ACTIVATION writes", status));
    foreach (values[i])
      activation_write(values[i], 1'b1);

    reg_write(8'h47, 32'hFFFF_FFFF);
    reg_write(8'h49, 32'h0);
    reg_expect(ACTIVATION, 32'h1, 32'hFFFF_FFFF, "ACTIVATION after writes to 0x47 and 0x49");
    reg_expect(8'h47, 32'h0, 32'hFFFF_FFFF, "unused address 0x47");
    reg_expect(8'h49, 32'h0, 32'hFFFF_FFFF, "unused address 0x49");
    reg_expect(CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after ACTIVATION writes");
    reg_expect(STATUS, status_expected(status), status_mask(32'hFFFF_FFFF), "STATUS after ACTIVATION writes");
    run_short_layer(6);
  endtask

  // The output is stalled so that groups stay in flight while the writes are made, and each
  // half sends its groups with the setting that was in effect when they were admitted.
  task automatic activation_refused_busy();
    int first;
    int admitted;
    int visible;
    ready_mode = READY_ALWAYS;
    activation_write(32'h0, 1'b1);
    first = list_plan.size();
    sparse_layer(new_tile(), 24);
    drain_inputs();
    visible = relu_visible(first, 24);
    $display("%s: %0d results differ between relu 0 and 1", test, visible);
    if (visible < 200)
      fail($sformatf("only %0d results depend on relu", visible));

    for (int relu = 0; relu < 2; relu++) begin
      ready_mode = READY_LOW;
      reg_write(CONTROL, 32'h1);
      wait_in_flight(3);
      expect_refused(32'(relu == 0), 32'h1, "with enable 1 and groups in flight");
      reg_write(CONTROL, 32'h0);
      wait_in_flight(3);
      expect_refused(32'(relu == 0), 32'h0, "with enable 0 and groups in flight");
      expect_refused(32'(relu), 32'h0, "of the value in effect with groups in flight");
      admitted = groups_received;
      ready_mode = READY_RANDOM;
      wait_status(STATUS_IDLE | STATUS_REFUSED, STATUS_IDLE | STATUS_REFUSED, 1000, "idle after enable was cleared");
      reg_expect(STATUS, 32'h0, STATUS_IN_FLIGHT, "STATUS in flight at idle");
      $display("%s: %0d groups sent with relu %0d after refused writes", test, groups_received - admitted, relu);
      if (groups_received - admitted < 3)
        fail("fewer than three groups were in flight across the refused writes");

      // taken at idle with enable 0, and refused stays set
      if (relu == 0) begin
        activation_write(32'h1, 1'b1);
        reg_expect(STATUS, STATUS_IDLE | STATUS_REFUSED, STATUS_IDLE | STATUS_REFUSED, "STATUS after a write taken at idle");
      end
    end
    ready_mode = READY_ALWAYS;
    reg_write(CONTROL, 32'h1);
    drain(30000);
    reg_expect(ACTIVATION, 32'h1, 32'hFFFF_FFFF, "ACTIVATION at the end");
  endtask

  // Between frames enable stays 1 and the block is idle, with or without the next frame's
  // lists waiting for their tile, and every ACTIVATION write must be refused there.
  task automatic activation_refused_enabled();
    logic [31:0] values[3] = '{32'h1, 32'hFFFF_FFFF, 32'h0};
    string states[3] = '{"before the first frame", "of all ones", "of the value in effect"};
    int visible;
    ready_mode = READY_ALWAYS;
    reg_write(CONTROL, 32'h0);
    activation_write(32'h0, 1'b1);
    clear_counts(32'h3);
    reg_expect(STATUS, STATUS_IDLE, STATUS_IDLE | STATUS_REFUSED | STATUS_IN_FLIGHT, "STATUS with enable 1 and no groups");
    foreach (values[i])
      expect_refused(values[i], 32'h1, {states[i], " with enable 1 and idle 1"});

    for (int frame = 0; frame < 2; frame++) begin
      sparse_layer(new_tile(), 10);
      visible = relu_visible(list_plan.size() - 10, 10);
      if (visible < 80)
        fail($sformatf("frame %0d: only %0d results depend on relu", frame, visible));

      // lists of the frame accepted, its tile held back
      feat_limit = model.feature.size() - TILE_WORDS;
      drain_inputs();
      reg_expect(STATUS, STATUS_IDLE | 32'(10) << 8, STATUS_IDLE | STATUS_LIST_GROUPS | STATUS_IN_FLIGHT,
                 "STATUS with lists waiting for their tile");
      expect_refused(32'(!model.relu), 32'h1, "with enable 1, idle 1 and lists waiting");

      feat_limit = model.feature.size();
      drain(30000);
      core_cycles(20);
      reg_expect(STATUS, STATUS_IDLE, STATUS_IDLE | STATUS_IN_FLIGHT | STATUS_LIST_GROUPS, "STATUS after a frame");
      expect_refused(32'(!model.relu), 32'h1, "with enable 1 and idle 1 after a frame");
      $display("%s: frame %0d sent with relu %0d, %0d results depend on it", test, frame, model.relu, visible);

      // the same write is taken once enable is cleared
      if (frame == 0) begin
        clear_counts(32'h2);
        activation_write(32'h1, 1'b1);
        reg_expect(STATUS, STATUS_IDLE, STATUS_IDLE | STATUS_REFUSED, "STATUS after a write taken with enable 0");
        reg_write(CONTROL, 32'h1);
      end
    end
  endtask

  // The next layer's tile is held back, so none of its groups can be admitted before enable
  // is cleared. Once every list has been accepted, the groups left waiting in the list
  // buffer are exactly the next layer's, because groups are admitted in list order.
  task automatic relu_layers();
    int layer_groups;
    int visible;
    int first;
    int base;
    layer_groups = 12;
    ready_mode = READY_RANDOM;
    feat_gap = 20;
    list_gap = 30;
    reg_write(CONTROL, 32'h0);
    load_relu_scales();
    reg_expect(ACTIVATION, 32'h0, 32'hFFFF_FFFF, "ACTIVATION before the first layer");

    base = groups_received;
    sparse_layer(new_tile(), layer_groups);
    reg_write(CONTROL, 32'h1);
    for (int layer = 1; layer < 3; layer++) begin
      first = list_plan.size();
      sparse_layer(new_tile(), layer_groups);
      feat_limit = model.feature.size() - TILE_WORDS;
      while (list_pos < list_limit)
        @(posedge core_clk);
      wait_status(32'(layer_groups) << 8, STATUS_LIST_GROUPS, 1000, "the next layer alone in the list buffer");
      stop_layer();
      if (groups_received - base != layer * layer_groups)
        fail($sformatf("idle with %0d of %0d groups sent", groups_received - base, layer * layer_groups));
      reg_expect(STATUS, 32'(layer_groups) << 8, STATUS_LIST_GROUPS | STATUS_IN_FLIGHT, "STATUS between layers");

      activation_write(32'(layer % 2), 1'b1);
      visible = relu_visible(first, layer_groups);
      $display("%s: layer %0d with relu %0d, %0d results differ between relu 0 and 1", test, layer, layer % 2, visible);
      if (visible < 100)
        fail($sformatf("layer %0d: only %0d results depend on relu", layer, visible));
      feat_limit = model.feature.size();
      reg_write(CONTROL, 32'h1);
    end
    drain(60000);
    stop_layer();
    reg_expect(STATUS, STATUS_IDLE, STATUS_IDLE | STATUS_REFUSED | STATUS_LIST_GROUPS | STATUS_IN_FLIGHT, "STATUS after the last layer");
    reg_expect(ACTIVATION, 32'h0, 32'hFFFF_FFFF, "ACTIVATION after the last layer");
  endtask

  // q sweeps every sign, the clamps at plus and minus 256 and values that round to 0 from below
  localparam int DIFFERENCES = 18;
  localparam int D_VALUES[DIFFERENCES] = '{-255, -254, -200, -129, -128, -65, -3, -2, -1, 0, 1, 2, 3, 64, 127, 128, 200, 255};
  localparam int SCALES = 16;
  localparam int M_VALUES[SCALES] = '{1, 65535, 1, 3, 1, 256, 32768, 257, 0, 65535, 3, 2, 40000, 5, 511, 1000};
  localparam int S_VALUES[SCALES] = '{0, 0, 1, 2, 31, 0, 7, 0, 5, 16, 9, 9, 12, 3, 1, 10};
  localparam int Z_VALUES[3] = '{-128, 0, 127};

  // bins of the channel sweep
  typedef enum int {
    NEGATIVE_SHOWN,
    ZERO,
    POSITIVE,
    ROUNDS_TO_ZERO,
    PLUS_256,
    MINUS_256,
    ABOVE_256,
    BELOW_MINUS_256,
    LOW_Z_NEGATIVE,
    ZERO_Z_NEGATIVE,
    HIGH_Z_NEGATIVE,
    LOW_Z_POSITIVE,
    HIGH_Z_POSITIVE,
    HIGH_OFF,
    HIGH_ON,
    LOW_OFF,
    LOW_ON,
    BINS
  } bin_t;

  int channel_hits[CHANNELS][BINS];

  // point features that give d as a - b, with a and b in -128 .. 127
  function automatic logic [7:0] upper(int d);
    return 8'(d >= 0 ? d - 128 : -128);
  endfunction

  function automatic logic [7:0] lower(int d);
    return 8'(d >= 0 ? -128 : -128 - d);
  endfunction

  // group g reads point 2g + 1 and the floor point 127, which is -128 on every channel, and
  // its centroid is point 2g + 2, so channel c sees d = D_VALUES[(g + c) % DIFFERENCES]
  function automatic int unsigned sweep_tile();
    int unsigned tile;
    int base;
    int g;
    int c;
    int d;
    tile = new_tile();
    base = tile * TILE_WORDS;
    for (int result = 0; result < DIFFERENCES * CHANNELS; result++) begin
      g = result / CHANNELS;
      c = result % CHANNELS;
      d = D_VALUES[(g + c) % DIFFERENCES];
      model.feature[base + (2 * g + 1) * SLICES + c / 8][8 * (c % 8) +: 8] = upper(d);
      model.feature[base + (2 * g + 2) * SLICES + c / 8][8 * (c % 8) +: 8] = lower(d);
    end
    for (int k = 0; k < SLICES; k++)
      model.feature[base + 127 * SLICES + k] = {8{8'h80}};
    return tile;
  endfunction

  function automatic void sweep_groups(int unsigned tile, bit last);
    group_t group;
    for (int g = 0; g < DIFFERENCES; g++) begin
      group.tile = tile;
      group.last = last && g == DIFFERENCES - 1;
      group.centroid = 7'(2 * g + 2);
      for (int n = 0; n < NEIGHBORS; n++)
        group.neighbor[n] = n % 3 == 1 ? 7'd127 : 7'(2 * g + 1);
      add_group(group);
    end
  endfunction

  function automatic void count_bins(bit relu);
    int d;
    longint q;
    longint p;
    longint z;
    logic [31:0] scale;
    for (int g = 0; g < DIFFERENCES; g++)
      for (int c = 0; c < CHANNELS; c++) begin
        d = D_VALUES[(g + c) % DIFFERENCES];
        if (difference(list_plan[list_plan.size() - DIFFERENCES + g], c) != d)
          fail($sformatf("sweep group %0d channel %0d: d is not %0d", g, c, d));
        scale = model.scale[c];
        q = scaled(d, scale);
        p = longint'(d) * longint'(scale[15:0]);
        z = longint'($signed(scale[31:24]));
        if (relu) begin
          if (q < 0 && requantize(d, scale, 1'b0) != requantize(d, scale, 1'b1))
            channel_hits[c][NEGATIVE_SHOWN]++;
          if (q == 0)
            channel_hits[c][ZERO]++;
          if (q > 0)
            channel_hits[c][POSITIVE]++;
          if (q == 0 && p < 0)
            channel_hits[c][ROUNDS_TO_ZERO]++;
          if (q == 256)
            channel_hits[c][PLUS_256]++;
          if (q == -256)
            channel_hits[c][MINUS_256]++;
          if (q > 256)
            channel_hits[c][ABOVE_256]++;
          if (q < -256)
            channel_hits[c][BELOW_MINUS_256]++;
          if (q < 0 && z == -128)
            channel_hits[c][LOW_Z_NEGATIVE]++;
          if (q < 0 && z == 0)
            channel_hits[c][ZERO_Z_NEGATIVE]++;
          if (q < 0 && z == 127)
            channel_hits[c][HIGH_Z_NEGATIVE]++;
          if (q > 0 && z == -128)
            channel_hits[c][LOW_Z_POSITIVE]++;
          if (q > 0 && z == 127)
            channel_hits[c][HIGH_Z_POSITIVE]++;
          if (q + z > 127)
            channel_hits[c][HIGH_ON]++;
          if ($signed(requantize(d, scale, 1'b1)) == -128)
            channel_hits[c][LOW_ON]++;
        end else begin
          if (q + z > 127)
            channel_hits[c][HIGH_OFF]++;
          if (q + z < -128)
            channel_hits[c][LOW_OFF]++;
        end
      end
  endfunction

  // With relu 1 a result of -128 comes only from z = -128, because q + z below -128 needs a
  // negative q, so LOW_ON counts that case instead of a saturation.
  task automatic check_bins();
    int totals[BINS];
    int missing[BINS];
    int c;
    int b;
    bin_t bin;
    totals = '{default: 0};
    missing = '{default: -1};
    for (int entry = 0; entry < CHANNELS * BINS; entry++) begin
      c = entry / BINS;
      b = entry % BINS;
      totals[b] += channel_hits[c][b];
      if (b <= POSITIVE && channel_hits[c][b] == 0 && missing[b] < 0)
        missing[b] = c;
    end
    for (int b = 0; b < BINS; b++) begin
      bin = bin_t'(b);
      if (missing[b] >= 0)
        fail($sformatf("channel %0d never hit %s with relu 1", missing[b], bin.name()));
      if (totals[b] == 0)
        fail($sformatf("the sweep never hit %s", bin.name()));
      $display("%s: %s hit %0d times", test, bin.name(), totals[b]);
    end
  endtask

  // three scale tables, each run with relu 0 and then 1, so every channel meets three
  // pairs of m and s and each z of -128, 0 and 127
  task automatic relu_channels();
    int unsigned tile;
    ready_mode = READY_ALWAYS;
    feat_gap = 0;
    list_gap = 0;
    clear_counts(32'h2);
    tile = sweep_tile();
    for (int pass = 0; pass < 3; pass++) begin
      for (int c = 0; c < CHANNELS; c++)
        scale_write(c, scale_word(16'(M_VALUES[(c + 3 * pass) % SCALES]), 5'(S_VALUES[(c + 3 * pass) % SCALES]),
                                  8'(Z_VALUES[(c + pass) % 3])), 1'b1);
      for (int relu = 0; relu < 2; relu++) begin
        activation_write(32'(relu), 1'b1);
        sweep_groups(tile, pass == 2 && relu == 1);
        count_bins(relu == 1);
        reg_write(CONTROL, 32'h1);
        drain(20000);
        stop_layer();
      end
    end
    check_bins();
    reg_expect(STATUS, 32'h0, STATUS_REFUSED, "STATUS refused after the sweep");
  endtask

  // relu set, then kept by a register port reset and cleared by a core reset
  task automatic activation_resets();
    ready_mode = READY_ALWAYS;
    feat_gap = 0;
    list_gap = 0;
    reg_write(CONTROL, 32'h0);
    load_relu_scales();
    activation_write(32'h1, 1'b1);
    run_short_layer(6);

    // a register port reset alone keeps it
    cfg_rst_n = 1'b0;
    #(reset_min);
    cfg_rst_n = 1'b1;
    repeat (4)
      @(posedge cfg_clk);
    reg_expect(ACTIVATION, 32'h1, 32'hFFFF_FFFF, "ACTIVATION after a register port reset");

    // enable and refused set, so that the core reset has something to clear
    reg_write(CONTROL, 32'h1);
    activation_write(32'h0, 1'b0);
    reg_expect(STATUS, STATUS_IDLE | STATUS_REFUSED, STATUS_IDLE | STATUS_REFUSED, "STATUS before a core reset");
    @(posedge core_clk);
    #(0.3);
    pulse_core_reset(reset_min);
    after_core_reset();
    reg_expect(ACTIVATION, 32'h0, 32'hFFFF_FFFF, "ACTIVATION after a core reset");
    reg_expect(STATUS, status_expected(STATUS_RESET), status_mask(32'hFFFF_FFFF), "STATUS after a core reset");
    reg_expect(CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after a core reset");
    run_short_layer(6);

    // A write under way when the core reset takes effect is refused before the reset and
    // carried out again after it, when enable is 0 and idle is 1, so it must be taken then.
    reg_write(CONTROL, 32'h1);
    cfg_busy = 1'b1;
    @(posedge cfg_clk);
    #(CFG_DRIVE);
    cfg_we = 1'b1;
    cfg_addr = ACTIVATION;
    cfg_wdata = 32'h1;
    cfg_req = 1'b1;
    cfg_outstanding = 1'b1;
    wait_ack(1'b1, "for an ACTIVATION write before a core reset");
    #(1.0);
    pulse_core_reset(reset_min);
    wait_ack(1'b0, "during a core reset");
    wait_ack(1'b1, "for an ACTIVATION write repeated after a core reset");
    #(CFG_DRIVE);
    cfg_req = 1'b0;
    @(posedge cfg_clk);
    wait_ack(1'b0, "after an ACTIVATION write repeated after a core reset");
    cfg_outstanding = 1'b0;
    cfg_busy = 1'b0;
    model.relu = 1'b1;
    reg_expect(ACTIVATION, 32'h1, 32'hFFFF_FFFF, "ACTIVATION after a write repeated after a core reset");
    reg_expect(STATUS, status_expected(STATUS_RESET), status_mask(32'hFFFF_FFFF), "STATUS after a write repeated after a core reset");
    run_short_layer(6);
    reg_expect(CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after the last layer");
  endtask

  // saturation

  // hand-worked clipping cases: d, m, s, z, relu and whether the channel is clipped
  task automatic check_clipping();
    int cases[16][6] = '{
      '{128, 1, 0, 0, 0, 1},
      '{127, 1, 0, 0, 0, 0},
      '{-128, 1, 0, 0, 0, 0},
      '{-129, 1, 0, 0, 0, 1},
      '{3, 1, 1, 125, 0, 0},
      '{3, 1, 1, 126, 0, 1},
      '{5, 1, 1, 125, 0, 0},
      '{7, 1, 1, 124, 0, 1},
      '{-255, 65535, 31, -128, 0, 0},
      '{-3, 1, 1, -127, 0, 1},
      '{-3, 1, 1, -127, 1, 0},
      '{-200, 1, 0, 0, 1, 0},
      '{-1, 1, 1, -128, 1, 0},
      '{255, 65535, 0, -128, 1, 1},
      '{100, 1, 0, 27, 1, 0},
      '{100, 1, 0, 28, 1, 1}
    };
    bit result;
    foreach (cases[i]) begin
      result = clipped(cases[i][0], scale_word(16'(cases[i][1]), 5'(cases[i][2]), 8'(cases[i][3])), cases[i][4] != 0);
      if (result != (cases[i][5] != 0))
        fail($sformatf("model: d %0d m %0d s %0d z %0d relu %0d clipped %0d, expected %0d",
                       cases[i][0], cases[i][1], cases[i][2], cases[i][3], cases[i][4], result, cases[i][5]));
    end
  endtask

  // A read sees at least the flag that the slices sent before it began had set, and at
  // most that and what the groups accepted by its end may have written. An expected value
  // of 0 or 1 must also be seen, -1 leaves it to the bounds.
  int saturated_reads[2];

  task automatic expect_saturated(int expected, string what);
    logic [31:0] value;
    bit low;
    bit high;
    low = model.saturated;
    reg_read(STATUS, value);
    high = model.saturated || model.saturated_maybe || model.pending_clips();
    if ((low && value[14] !== 1'b1) || (!high && value[14] !== 1'b0))
      fail($sformatf("STATUS %h %s: saturated expected from %0d to %0d", value, what, low, high));
    if (expected >= 0 && value[14] !== expected[0])
      fail($sformatf("STATUS %h %s: saturated expected %0d", value, what, expected));
    if ((value & STATUS_RESERVED) != 0)
      fail($sformatf("STATUS %h %s: reserved bits set", value, what));
    saturated_reads[value[14]]++;
  endtask

  task automatic reads_after_groups(int groups, string what);
    int unsigned base;
    base = groups_received;
    for (int g = 1; g <= groups; g++) begin
      wait (groups_received >= base + g);
      expect_saturated(0, $sformatf("%s, group %0d", what, g));
    end
  endtask

  // |q| stays within 64 and |z| within 63, so no channel can clip
  function automatic logic [31:0] unclipped_scale();
    logic [4:0] s;
    s = 5'($urandom_range(4, 12));
    return scale_word(16'($urandom_range(0, (1 << s) / 4)), s, 8'($urandom_range(0, 126) - 63));
  endfunction

  // m = 2^s gives q = d through the shifter, so q + z = d + z on every channel
  function automatic int offset_z(int c);
    return (c * 37) % 254 - 127;
  endfunction

  function automatic logic [31:0] offset_scale(int c);
    return scale_word(16'(1 << (c % 16)), 5'(c % 16), 8'(offset_z(c)));
  endfunction

  // each pattern of q + z has a point pair of its own in the designed tile, neighbor 2p + 1
  // and centroid 2p + 2, with the floor point 127 among the neighbors
  localparam int CLEAN_PAIR = 0;
  localparam int EXACT_PAIR = 1;
  localparam int ALL_CLIP_PAIR = 2;
  localparam int RELU_LOW_PAIR = 3;
  localparam int RELU_HIGH_PAIR = 4;
  localparam int FIRST_SLICE_PAIR = 5;
  localparam int LANE_PAIR = 6;
  localparam int PAIRS = LANE_PAIR + 16;
  localparam int RELU_HIGH_CHANNEL = 21;
  localparam int FIRST_SLICE_CHANNEL = 3;

  int pair_sum[PAIRS][CHANNELS];
  int unsigned design_tile;

  function automatic int high_sum(int c);
    return 128 + $urandom_range(0, 127 + offset_z(c));
  endfunction

  function automatic int low_sum(int c);
    return -129 - $urandom_range(0, 126 - offset_z(c));
  endfunction

  // lane i clips at the high bound in pair LANE_PAIR + i and at the low bound in pair
  // LANE_PAIR + 8 + i, in a slice that moves with the lane, odd lanes just past the bound
  function automatic int lane_channel(int pair);
    int lane;
    int bound;
    lane = (pair - LANE_PAIR) % 8;
    bound = (pair - LANE_PAIR) / 8;
    return 8 * ((lane + 3 * bound) % SLICES) + lane;
  endfunction

  function automatic logic [SLICES-1:0][7:0] pair_lanes(int pair, bit relu);
    logic [SLICES-1:0][7:0] lanes;
    for (int c = 0; c < CHANNELS; c++)
      lanes[c / 8][c % 8] = clipped(pair_sum[pair][c] - offset_z(c), offset_scale(c), relu);
    return lanes;
  endfunction

  function automatic void plan_sums();
    logic [SLICES-1:0][7:0] lanes;
    logic [SLICES-1:0][7:0] single;
    int lane;
    for (int c = 0; c < CHANNELS; c++) begin
      pair_sum[CLEAN_PAIR][c] = $urandom_range(0, 200) - 100;
      pair_sum[EXACT_PAIR][c] = (c / 8 + c % 8) % 2 == 1 ? 127 : -128;
      pair_sum[ALL_CLIP_PAIR][c] = c % 2 == 1 ? low_sum(c) : high_sum(c);
      pair_sum[RELU_LOW_PAIR][c] = low_sum(c);
      pair_sum[RELU_HIGH_PAIR][c] = c == RELU_HIGH_CHANNEL ? high_sum(c) : low_sum(c);
      pair_sum[FIRST_SLICE_PAIR][c] = c == FIRST_SLICE_CHANNEL ? 128 : $urandom_range(0, 200) - 100;
    end
    for (int pair = LANE_PAIR; pair < PAIRS; pair++) begin
      lane = (pair - LANE_PAIR) % 8;
      for (int c = 0; c < CHANNELS; c++)
        pair_sum[pair][c] = $urandom_range(0, 200) - 100;
      if (pair < LANE_PAIR + 8)
        pair_sum[pair][lane_channel(pair)] = lane % 2 == 1 ? 128 : high_sum(lane_channel(pair));
      else
        pair_sum[pair][lane_channel(pair)] = lane % 2 == 1 ? -129 : low_sum(lane_channel(pair));
    end

    // the plan against the model
    if (pair_lanes(CLEAN_PAIR, 1'b0) != '0 || pair_lanes(EXACT_PAIR, 1'b0) != '0 || pair_lanes(EXACT_PAIR, 1'b1) != '0)
      fail("plan: the clean or exact pair clips");
    if (pair_lanes(ALL_CLIP_PAIR, 1'b0) != '1 || pair_lanes(RELU_LOW_PAIR, 1'b0) != '1)
      fail("plan: a channel of the clipping pairs does not clip");
    if (pair_lanes(RELU_LOW_PAIR, 1'b1) != '0)
      fail("plan: the low pair clips under relu");
    single = '0;
    single[RELU_HIGH_CHANNEL / 8][RELU_HIGH_CHANNEL % 8] = 1'b1;
    if (pair_lanes(RELU_HIGH_PAIR, 1'b1) != single)
      fail("plan: the high pair under relu does not clip on its one channel");
    single = '0;
    single[0][FIRST_SLICE_CHANNEL] = 1'b1;
    if (pair_lanes(FIRST_SLICE_PAIR, 1'b0) != single)
      fail("plan: the first-slice pair does not clip on its one channel");
    for (int pair = LANE_PAIR; pair < PAIRS; pair++) begin
      single = '0;
      single[lane_channel(pair) / 8][lane_channel(pair) % 8] = 1'b1;
      lanes = pair_lanes(pair, 1'b0);
      if (lanes != single)
        fail($sformatf("plan: pair %0d clips lanes %h, expected %h", pair, lanes, single));
    end
  endfunction

  function automatic int unsigned designed_tile();
    int unsigned tile;
    int base;
    int d;
    tile = new_tile();
    base = tile * TILE_WORDS;
    for (int pair = 0; pair < PAIRS; pair++)
      for (int c = 0; c < CHANNELS; c++) begin
        d = pair_sum[pair][c] - offset_z(c);
        model.feature[base + (2 * pair + 1) * SLICES + c / 8][8 * (c % 8) +: 8] = upper(d);
        model.feature[base + (2 * pair + 2) * SLICES + c / 8][8 * (c % 8) +: 8] = lower(d);
      end
    for (int k = 0; k < SLICES; k++)
      model.feature[base + 127 * SLICES + k] = {8{8'h80}};
    return tile;
  endfunction

  function automatic group_t pair_group(int pair, bit last);
    group_t group;
    group.tile = design_tile;
    group.last = last;
    group.centroid = 7'(2 * pair + 2);
    for (int n = 0; n < NEIGHBORS; n++)
      group.neighbor[n] = n % 3 == 1 ? 7'd127 : 7'(2 * pair + 1);
    return group;
  endfunction

  // one group alone, then a STATUS read from the first cfg_clk edge after its last word
  task automatic run_pair(int pair, int expected, string what);
    int unsigned target;
    target = groups_received + 1;
    add_group(pair_group(pair, 1'b0));
    wait (groups_received >= target);
    expect_saturated(expected, what);
  endtask

  // a clear at idle, and the flag 0 after it
  task automatic clear_flag(string what);
    clear_counts(32'h3);
    expect_saturated(0, $sformatf("after a clear %s", what));
  endtask

  task automatic load_offset_scales();
    for (int c = 0; c < CHANNELS; c++)
      scale_write(c, offset_scale(c), 1'b1);
  endtask

  // every group of a workload on random points sends its results without clipping
  task automatic saturation_unclipped();
    int unsigned tile;
    int first;
    ready_mode = READY_RANDOM;
    feat_gap = 0;
    list_gap = 0;
    stop_layer();
    activation_write(32'h0, 1'b1);
    clear_counts(32'h2);
    expect_saturated(0, "after a clear before a workload without clipping");
    for (int c = 0; c < CHANNELS; c++)
      scale_write(c, unclipped_scale(), 1'b1);
    tile = new_tile();
    design_tile = designed_tile();
    first = list_plan.size();
    for (int g = 0; g < 24; g++)
      add_group(random_group(tile, g == 23));
    for (int g = first; g < list_plan.size(); g++)
      if (model.clip_lanes(list_plan[g]) != '0)
        fail($sformatf("plan: group %0d of the workload clips", g));
    reg_write(CONTROL, 32'h1);
    reads_after_groups(24, "in a workload without clipping");
    drain(30000);
    stop_layer();
    expect_saturated(0, "after a workload without clipping");
    $display("%s: 24 groups without clipping, saturated read 0 after each", test);
  endtask

  // each lane at each bound, then clipping held through clean slices, and sums on the bounds
  task automatic saturation_lanes();
    ready_mode = READY_ALWAYS;
    load_offset_scales();
    reg_write(CONTROL, 32'h1);
    for (int pair = LANE_PAIR; pair < PAIRS; pair++) begin
      run_pair(pair, 1, $sformatf("after lane %0d clipped at the %s bound in slice %0d", (pair - LANE_PAIR) % 8,
                                  pair < LANE_PAIR + 8 ? "high" : "low", lane_channel(pair) / 8));
      clear_flag($sformatf("after lane %0d", (pair - LANE_PAIR) % 8));
    end

    run_pair(FIRST_SLICE_PAIR, 1, "after a clip in slice 0 alone");
    for (int g = 0; g < 3; g++)
      run_pair(CLEAN_PAIR, 1, $sformatf("after %0d clean groups that follow a clip", g + 1));
    clear_flag("after clean groups");

    run_pair(EXACT_PAIR, 0, "after sums of exactly -128 and 127");
    run_pair(CLEAN_PAIR, 0, "after a clean group");
    $display("%s: 16 lane and bound cases, flag held through 3 clean groups, sums on the bounds not clipped", test);
  endtask

  // relu takes z for a negative q whatever q + z is, and clips a positive q as before
  task automatic saturation_relu();
    stop_layer();
    activation_write(32'h1, 1'b1);
    reg_write(CONTROL, 32'h1);
    run_pair(RELU_LOW_PAIR, 0, "under relu with q + z below -128 on every channel");
    run_pair(EXACT_PAIR, 0, "under relu with sums of exactly -128 and 127");
    run_pair(RELU_HIGH_PAIR, 1, "under relu with one positive clip");
    clear_flag("under relu");
    stop_layer();
    activation_write(32'h0, 1'b1);
    reg_write(CONTROL, 32'h1);
    run_pair(RELU_LOW_PAIR, 1, "with relu 0 on the same group");
    clear_flag("after relu");
  endtask

  // A clear is requested a growing number of cycles after a clipping group and a clean one
  // are offered, so that it falls before, among and after the clipped slices' writes. The
  // flag read at idle must be 1 where the clear was requested before the clipping group was
  // accepted, and both outcomes must occur.
  localparam int SWEEP_TRIALS = 60;

  task automatic saturation_clear_sweep();
    int outcomes[2];
    int ones;
    outcomes = '{0, 0};
    for (int trial = 0; trial < SWEEP_TRIALS; trial++) begin
      add_group(pair_group(ALL_CLIP_PAIR, 1'b0));
      add_group(pair_group(CLEAN_PAIR, 1'b0));
      core_cycles(trial);
      clear_counts(32'h3);
      drain(5000);
      ones = saturated_reads[1];
      expect_saturated(-1, $sformatf("after a clear %0d cycles after a clipping group", trial));
      outcomes[saturated_reads[1] - ones]++;
    end
    $display("%s: %0d clears swept over a clipping group, saturated read 1 after %0d and 0 after %0d",
             test, SWEEP_TRIALS, outcomes[1], outcomes[0]);
    if (outcomes[0] == 0 || outcomes[1] == 0)
      fail("the swept clears never fell on both sides of the clipped slices");
    clear_flag("after the sweep");
  endtask

  // a register port reset keeps the flag, a core reset in mid-traffic clears it
  task automatic saturation_resets();
    int unsigned target;
    run_pair(ALL_CLIP_PAIR, 1, "before a register port reset");
    cfg_rst_n = 1'b0;
    #(reset_min);
    cfg_rst_n = 1'b1;
    repeat (4)
      @(posedge cfg_clk);
    expect_saturated(1, "after a register port reset");

    clear_flag("before a core reset");
    ready_mode = READY_RANDOM;
    target = groups_received + 2;
    for (int g = 0; g < 12; g++)
      add_group(pair_group(ALL_CLIP_PAIR, 1'b0));
    wait (groups_received >= target);
    expect_saturated(1, "in mid-traffic before a core reset");
    if (model.pending.size() < 4)
      fail("the clipping traffic ended before the core reset");
    @(posedge core_clk);
    #(0.3);
    pulse_core_reset(reset_min);
    reg_expect(STATUS, status_expected(STATUS_RESET), status_mask(32'hFFFF_FFFF), "STATUS in the first cycle after a core reset");

    // the flag works again on a tile loaded after the reset
    ready_mode = READY_ALWAYS;
    design_tile = designed_tile();
    reg_write(CONTROL, 32'h1);
    run_pair(LANE_PAIR + 8 + 6, 1, "after a core reset");
    add_group(pair_group(CLEAN_PAIR, 1'b1));
    drain(10000);
  endtask

  task automatic saturation();
    check_clipping();
    plan_sums();
    fork
      saturation_unclipped();
    join
    fork
      saturation_lanes();
    join
    fork
      saturation_relu();
    join
    fork
      saturation_clear_sweep();
    join
    fork
      saturation_resets();
    join
    $display("%s: %0d STATUS reads with saturated 0 and %0d with saturated 1", test, saturated_reads[0], saturated_reads[1]);
    final_checks();
  endtask

  // main

  initial begin
    core_clk = 1'b0;
    cfg_clk = 1'b0;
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
    checking = 1'b0;
    cfg_busy = 1'b0;
    cfg_outstanding = 1'b0;
    background_reads = 1'b0;
    probe_running = 1'b0;
    feat_pos = 0;
    feat_limit = 0;
    feat_gap = 0;
    list_pos = 0;
    list_limit = 0;
    list_gap = 0;
    ready_mode = READY_ALWAYS;
    tiles_since_clear = 0;
    groups_since_clear = 0;
    groups_received = 0;
    core_low_edges = 0;
    core_high_edges = 0;
    core_reset_held = 1'b0;
    cfg_low_edges = 0;
    cfg_high_edges = 0;
    core_reset_cfg_edges = 0;
    seen_valid = 1'b0;
    seen_ready = 1'b0;
    seen_rst_n = 1'b0;
    seen_last = 1'b0;
    seen_data = '0;
    seen_ack = 1'b0;
    seen_rdata = '0;
    cfg_edge_count = 0;
    core_cycle = 0;
    tiles_slack = 0;
    groups_slack = 0;
    seen_write_ready = 1'b0;
    core_edge_time = 0.0;
    reset_effect_known = 1'b0;
    reset_effect_time = 0.0;
    cfg_edges_after_effect = 0;
    reset_effect_gap = 0.0;
    cfg_edge_time = 0.0;
    for (int entry = 0; entry < CHANNELS * BINS; entry++)
      channel_hits[entry / BINS][entry % BINS] = 0;
    saturated_reads = '{0, 0};
    model = new();

    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.943;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    void'($urandom(seed));
    core_drive = core_period / 8.0;
    reset_min = 32.0 * core_period > 25.0 ? 32.0 * core_period : 25.0;

    fork
      run_core_clock();
      run_cfg_clock();
      drive_features();
      drive_lists();
      drive_ready();
    join_none

    // watchdog
    fork
      begin
        #(100000.0);
        fail($sformatf("watchdog: test %s did not finish", test));
      end
    join_none

    check_requantizer();
    power_up();
    case (test)
      "workload": test_workload();
      "repeats": test_repeats();
      "grant_order": test_grant_order();
      "backpressure": test_backpressure();
      "slot_release": test_slot_release();
      "reorder": test_reorder();
      "tiles": test_tiles();
      "core_reset": test_core_reset();
      "cfg_reset": test_cfg_reset();
      "both_resets": test_both_resets();
      "registers": test_registers();
      "scale_change": test_scale_change();
      default: fail($sformatf("unknown test %s", test));
    endcase
    $display("BENCH PASS");
    $finish;
  end

endmodule
