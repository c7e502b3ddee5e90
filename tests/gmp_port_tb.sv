// Port bench for two timings that the main bench does not reach: a core reset that meets
// the last feature word of a tile, and a STATUS read carried out while the list buffer
// fetches a group in place of one just admitted. It drives the block's ports alone.
//
//   +test=tile_end_reset  a core reset falls 0 to 5 feature words before a tile's end
//   +test=list_groups     the last word of a tile is taken -4 to 20 cycles ahead of a read
//   +last_ahead=N         ends either sweep early, so that its reach check is seen to fail
//   +period_ns=P          core_clk period (0.943 by default)
//   +seed=N               scales and groups
module gmp_port_tb;

  import gmp_model_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [7:0] CONTROL = 8'h40;
  localparam logic [7:0] STATUS = 8'h41;
  localparam logic [7:0] TILES = 8'h43;

  localparam logic [31:0] STATUS_RESET = 32'h0000_0041;
  localparam logic [31:0] STATUS_IDLE = 32'h0000_0001;
  localparam logic [31:0] STATUS_LIST_GROUPS = 32'h0000_3F00;
  localparam logic [31:0] STATUS_SATURATED = 32'h0000_4000;

  localparam real CFG_PERIOD = 5.0;
  localparam real CFG_OFFSET = 1.337;
  localparam real CFG_DRIVE = 0.5;
  localparam int CFG_TIMEOUT = 400;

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

  gmp_reference model;
  group_t list_plan[$];
  int feat_pos;
  int feat_limit;
  int list_pos;
  int list_limit;
  int unsigned groups_sent;
  bit checking;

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

  // stimulus plan: a tile's features and its groups, counted from the last core reset

  function automatic void random_tile(int groups);
    group_t group;
    int unsigned tile;
    tile = model.tiles();
    for (int w = 0; w < TILE_WORDS; w++)
      model.feature.push_back({$urandom, $urandom});
    feat_limit = model.feature.size();
    for (int g = 0; g < groups; g++) begin
      group.tile = tile;
      group.last = g == groups - 1;
      group.centroid = 7'($urandom_range(0, POINTS - 1));
      for (int n = 0; n < NEIGHBORS; n++)
        group.neighbor[n] = 7'($urandom_range(0, POINTS - 1));
      list_plan.push_back(group);
    end
    list_limit = list_plan.size() * GROUP_WORDS;
  endfunction

  // a core reset drops every word in the block, so the stimulus starts again
  function automatic void restart_plan();
    model.reset();
    list_plan.delete();
    feat_pos = 0;
    feat_limit = 0;
    list_pos = 0;
    list_limit = 0;
    groups_sent = 0;
  endfunction

  // write ports: a word is offered in every cycle while the plan has one, and the bench
  // counts no word while core_rst_n is low

  task automatic drive_features();
    forever begin
      @(posedge core_clk);
      if (feat_valid && feat_ready && core_rst_n)
        feat_pos++;
      #(core_drive);
      feat_valid = feat_pos < feat_limit;
      feat_data = feat_valid ? model.feature[feat_pos] : {$urandom, $urandom};
    end
  endtask

  task automatic drive_lists();
    forever begin
      @(posedge core_clk);
      if (list_valid && list_ready && core_rst_n) begin
        list_pos++;
        if (list_pos % GROUP_WORDS == 0)
          model.add_group(list_plan[list_pos / GROUP_WORDS - 1]);
      end
      #(core_drive);
      list_valid = list_pos < list_limit;
      list_data = list_valid ? list_word(list_plan[list_pos / GROUP_WORDS], list_pos % GROUP_WORDS) : {$urandom, $urandom};
    end
  endtask

  // output: every word against the reference model

  always @(posedge core_clk) begin : output_monitor
    string reason;
    if (checking && core_rst_n && out_valid === 1'b1 && out_ready) begin
      reason = model.check(out_data, out_last);
      if (reason != "")
        fail(reason);
      if (out_last)
        groups_sent++;
    end
  end

  // register port, four-phase handshake

  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int cycles;
    @(posedge cfg_clk);
    #(CFG_DRIVE);
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
    cycles = 0;
    do begin
      @(posedge cfg_clk);
      if (++cycles > CFG_TIMEOUT)
        fail($sformatf("no cfg_ack for the access to 0x%02h", address));
    end while (cfg_ack !== 1'b1);
    read_data = cfg_rdata;
    #(CFG_DRIVE);
    cfg_req = 1'b0;
    cycles = 0;
    do begin
      @(posedge cfg_clk);
      if (++cycles > CFG_TIMEOUT)
        fail($sformatf("cfg_ack stays high after the access to 0x%02h", address));
    end while (cfg_ack !== 1'b0);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] value);
    reg_access(1'b0, address, 32'h0, value);
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] unused;
    reg_access(1'b1, address, value, unused);
  endtask

  // saturated is left out: it depends on the scales and groups drawn
  task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] mask, input string name);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s (0x%02h) reads %h, expected %h under mask %h", name, address, value, expected, mask));
  endtask

  // scales taken while enable is 0 and the block is idle
  task automatic load_scales();
    logic [31:0] value;
    for (int c = 0; c < CHANNELS; c++) begin
      value = scale_word(16'($urandom_range(0, 1023)), 5'($urandom_range(0, 10)), 8'($urandom));
      reg_write(8'(c), value);
      model.scale[c] = value;
    end
  endtask

  task automatic pulse_core_reset();
    core_rst_n = 1'b0;
    restart_plan();
    #(reset_min);
    core_rst_n = 1'b1;
  endtask

  task automatic after_core_reset();
    wait (core_rst_n);
    core_cycles(3);
  endtask

  task automatic wait_sent(int unsigned groups, int limit, string what);
    int cycles;
    cycles = 0;
    while (groups_sent < groups) begin
      @(posedge core_clk);
      if (++cycles > limit)
        fail($sformatf("%0d of %0d groups sent %s", groups_sent, groups, what));
    end
  endtask

  // The reset falls a given number of feature words before the last word of a tile, with
  // the feature port offered in every cycle until the reset reaches it. In the trial in
  // which the loader takes the tile's last word at the edge just before the internal reset
  // acts, the tile's completion meets the reset. A core reset leaves both slots unloaded and
  // TILES at 0 (Interface, Registers), so the STATUS and TILES reads after it must show no
  // trace of that tile, and the next frame must run.
  task automatic reset_at_tile_end(int ahead, ref int met);
    int unsigned last;
    int unsigned taken;
    int edges;
    int last_taken;
    random_tile(3);
    last = feat_limit;
    do begin
      @(posedge core_clk);
      #(core_drive / 2.0);
    end while (feat_pos < last - ahead);
    taken = feat_pos;
    #(core_drive / 2.0 + 0.1);

    // The plan is kept until the reset reaches the ports, so the feature port stays offered.
    // The words are counted here, up to the edge at which both write ports are first seen
    // not ready together, which is where the reset acts.
    core_rst_n = 1'b0;
    edges = 0;
    last_taken = -1;
    forever begin
      @(posedge core_clk);
      if (feat_ready !== 1'b1 && list_ready !== 1'b1)
        break;
      if (feat_valid === 1'b1 && feat_ready === 1'b1) begin
        taken++;
        last_taken = edges;
      end
      if (++edges > 8)
        fail("the core reset did not reach the write ports within 8 cycles");
    end
    if (taken == last && last_taken == edges - 1)
      met++;
    restart_plan();
    #(reset_min);
    core_rst_n = 1'b1;
    after_core_reset();
    reg_expect(STATUS, STATUS_RESET, ~STATUS_SATURATED,
               $sformatf("STATUS after a core reset %0d feature words before a tile's end (%0d of %0d taken)",
                         ahead, taken, last));
    reg_expect(TILES, 32'h0, 32'hFFFF_FFFF,
               $sformatf("TILES after a core reset %0d feature words before a tile's end", ahead));

    // the first tile after the reset
    random_tile(3);
    reg_write(CONTROL, 32'h1);
    wait_sent(3, 10000, "after a core reset at a tile's end");
    reg_expect(STATUS, STATUS_IDLE, STATUS_IDLE | STATUS_LIST_GROUPS, "STATUS after the first tile after a core reset");
    reg_expect(TILES, 32'h1, 32'hFFFF_FFFF, "TILES after the first tile after a core reset");
  endtask

  task automatic test_tile_end_reset();
    int met;
    int final_ahead;
    met = 0;
    if (!$value$plusargs("last_ahead=%d", final_ahead))
      final_ahead = 5;
    for (int ahead = 0; ahead <= final_ahead; ahead++)
      reset_at_tile_end(ahead, met);
    if (met == 0)
      fail("no core reset took effect in the cycle after a tile's last feature word");
    $display("%s: a core reset took effect in the cycle after a tile's last feature word in %0d of %0d trials",
             test, met, final_ahead + 1);
  endtask

  // One group of tile 0 waits for its tile, whose last feature word is held back, and one
  // group of tile 1 waits behind it, with enable 1 and tile 1 never loaded. The last word of
  // tile 0 is then taken a given number of core_clk cycles ahead of the cycle in which a
  // STATUS read is carried out, so that the first group is admitted and the second fetched
  // in its place around that cycle. Specification, Register-port crossing gives the access
  // cycle: the request is registered on the cfg_clk edge after it rises and passes two
  // core_clk flip-flops. That only places the trials; the check holds for any access cycle:
  // the group of tile 1 cannot be admitted, so list_groups reads 2 or 1 and never less.
  task automatic list_groups_at_admission(int ahead, ref int waiting, ref int admitted, ref int last_waiting);
    logic [31:0] value;
    realtime request_edge;
    realtime first_edge;
    int access_edge;
    int cycles;
    pulse_core_reset();
    after_core_reset();
    random_tile(1);
    random_tile(1);
    feat_limit = TILE_WORDS - 1;
    reg_write(CONTROL, 32'h1);
    cycles = 0;
    while (feat_pos < TILE_WORDS - 1 || list_pos < 2 * GROUP_WORDS) begin
      @(posedge core_clk);
      if (++cycles > 3000)
        fail("tile 0 and two groups not taken");
    end
    core_cycles(10);

    // the request rises on the third cfg_clk edge after this one, and core_clk edges are
    // counted from the first after it
    @(posedge cfg_clk);
    request_edge = $realtime + 3.0 * CFG_PERIOD;
    @(posedge core_clk);
    first_edge = $realtime;
    access_edge = int'($floor((request_edge + CFG_PERIOD - first_edge) / core_period)) + 2;
    if (access_edge - ahead < 2)
      fail($sformatf("the last feature word cannot be taken %0d cycles ahead of the access", ahead));
    fork
      begin
        repeat (2) @(posedge cfg_clk);
        reg_read(STATUS, value);
      end
      begin
        repeat (access_edge - ahead - 1) @(posedge core_clk);
        #(core_drive / 2.0);
        feat_limit = TILE_WORDS;
        @(posedge core_clk);
        #(core_drive / 2.0);
        if (feat_pos != TILE_WORDS)
          fail("the last feature word of tile 0 was not taken at the edge planned");
      end
    join
    if (value[13:8] == 2) begin
      waiting++;
      if (ahead > last_waiting)
        last_waiting = ahead;
    end else if (value[13:8] == 1) begin
      admitted++;
    end else begin
      fail($sformatf("STATUS %h: list_groups %0d with one group waiting for tile 1 and at most one for tile 0 (last word of tile 0 taken %0d cycles ahead of the access)",
                     value, value[13:8], ahead));
    end

    // the group of tile 0 is sent and the other stays in the list buffer
    wait_sent(1, 2000, "of tile 0");
    reg_expect(STATUS, 32'h1 << 8, STATUS_LIST_GROUPS, "STATUS with one group waiting for tile 1");
  endtask

  // list_groups across the admission of a group and the fetch of the next
  task automatic test_list_groups();
    int waiting;
    int admitted;
    int last_waiting;
    int first;
    int final_ahead;
    waiting = 0;
    admitted = 0;
    first = -4;
    if (!$value$plusargs("last_ahead=%d", final_ahead))
      final_ahead = 20;
    last_waiting = first - 1;
    for (int ahead = first; ahead <= final_ahead; ahead++)
      list_groups_at_admission(ahead, waiting, admitted, last_waiting);
    // the sweep must span the admission and the fetch after it, a group's four words
    if (waiting == 0 || final_ahead - last_waiting < 8)
      fail($sformatf("list_groups sweep: %0d reads found the first group still waiting, the last %0d cycles ahead; the sweep must reach 8 cycles beyond",
                     waiting, last_waiting));
    $display("%s: list_groups read 2 in %0d and 1 in %0d reads, 2 up to %0d cycles ahead of the access",
             test, waiting, admitted, last_waiting);
  endtask

  initial begin
    logic [31:0] value;
    core_clk = 1'b0;
    cfg_clk = 1'b0;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    feat_valid = 1'b0;
    feat_data = '0;
    list_valid = 1'b0;
    list_data = '0;
    out_ready = 1'b1;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    checking = 1'b0;
    model = new();
    restart_plan();

    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.943;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("test=%s", test))
      test = "tile_end_reset";
    void'($urandom(seed));
    core_drive = core_period / 8.0;
    reset_min = 32.0 * core_period > 25.0 ? 32.0 * core_period : 25.0;

    fork
      run_core_clock();
      run_cfg_clock();
      drive_features();
      drive_lists();
    join_none

    // watchdog
    fork
      begin
        #(100000.0);
        fail($sformatf("watchdog: test %s did not finish", test));
      end
    join_none

    // both resets, then the scale table with enable 0
    #(2.0 * reset_min);
    cfg_rst_n = 1'b1;
    #(3.1) core_rst_n = 1'b1;
    core_cycles(8);
    checking = 1'b1;
    reg_expect(STATUS, STATUS_RESET, 32'hFFFF_FFFF, "STATUS at reset");
    load_scales();

    case (test)
      "tile_end_reset": test_tile_end_reset();
      "list_groups": test_list_groups();
      default: fail($sformatf("unknown test %s", test));
    endcase
    $display("BENCH PASS");
    $finish;
  end

endmodule
