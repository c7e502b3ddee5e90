--- /dev/null
+++ b/tb/gmp_relu_tb.sv
@@ -0,0 +1,927 @@
+module gmp_relu_tb;
+
+  timeunit 1ns;
+  timeprecision 1ps;
+
+  import gmp_model_pkg::*;
+
+  localparam logic [7:0] CONTROL = 8'h40;
+  localparam logic [7:0] STATUS = 8'h41;
+  localparam logic [7:0] ACTIVATION = 8'h48;
+
+  localparam logic [31:0] SCALE_MASK = 32'hFF1F_FFFF;
+  localparam logic [31:0] STATUS_RESET = 32'h0000_0041;
+  localparam logic [31:0] STATUS_IDLE = 32'h0000_0001;
+  localparam logic [31:0] STATUS_REFUSED = 32'h0000_0002;
+  localparam logic [31:0] STATUS_LIST_GROUPS = 32'h0000_3F00;
+  localparam logic [31:0] STATUS_IN_FLIGHT = 32'h000F_0000;
+
+  localparam real CFG_PERIOD = 5.0;
+  localparam real CFG_OFFSET = 1.337;
+  localparam real CFG_DRIVE = 0.5;
+  localparam int CFG_TIMEOUT = 400;
+
+  localparam int READY_ALWAYS = 0;
+  localparam int READY_LOW = 1;
+  localparam int READY_RANDOM = 2;
+
+  logic core_clk;
+  logic core_rst_n;
+  logic cfg_clk;
+  logic cfg_rst_n;
+  logic feat_valid;
+  wire feat_ready;
+  logic [63:0] feat_data;
+  logic list_valid;
+  wire list_ready;
+  logic [63:0] list_data;
+  wire out_valid;
+  logic out_ready;
+  wire [63:0] out_data;
+  wire out_last;
+  logic cfg_req;
+  logic cfg_we;
+  logic [7:0] cfg_addr;
+  logic [31:0] cfg_wdata;
+  wire cfg_ack;
+  wire [31:0] cfg_rdata;
+  logic scan_en;
+  logic test_mode;
+  logic [15:0] scan_in;
+  wire [15:0] scan_out;
+
+  gmp dut (
+    .core_clk(core_clk),
+    .core_rst_n(core_rst_n),
+    .cfg_clk(cfg_clk),
+    .cfg_rst_n(cfg_rst_n),
+    .feat_valid(feat_valid),
+    .feat_ready(feat_ready),
+    .feat_data(feat_data),
+    .list_valid(list_valid),
+    .list_ready(list_ready),
+    .list_data(list_data),
+    .out_valid(out_valid),
+    .out_ready(out_ready),
+    .out_data(out_data),
+    .out_last(out_last),
+    .cfg_req(cfg_req),
+    .cfg_we(cfg_we),
+    .cfg_addr(cfg_addr),
+    .cfg_wdata(cfg_wdata),
+    .cfg_ack(cfg_ack),
+    .cfg_rdata(cfg_rdata),
+    .scan_en(scan_en),
+    .test_mode(test_mode),
+    .scan_in(scan_in),
+    .scan_out(scan_out)
+  );
+
+  real core_period;
+  real core_drive;
+  real reset_min;
+  string test;
+  int unsigned seed;
+
+  gmp_reference model;
+  group_t list_plan[$];
+
+  int feat_pos;
+  int feat_limit;
+  int feat_gap;
+  int list_pos;
+  int list_limit;
+  int list_gap;
+  int ready_mode;
+  int unsigned groups_received;
+
+  bit checking;
+  bit cfg_busy;
+
+  // the first $error ends a Verilator run, so the verdict is printed ahead of it
+  function automatic void fail(string reason);
+    $display("%0.3f ns: %s", $realtime, reason);
+    $display("BENCH FAIL");
+    $error("%s", reason);
+    $finish;
+  endfunction
+
+  // clocks
+
+  task automatic run_core_clock();
+    real high;
+    high = $floor(core_period * 500.0) / 1000.0;
+    forever begin
+      #(core_period - high) core_clk = 1'b1;
+      #(high) core_clk = 1'b0;
+    end
+  endtask
+
+  task automatic run_cfg_clock();
+    #(CFG_OFFSET);
+    forever begin
+      cfg_clk = 1'b1;
+      #(CFG_PERIOD / 2.0) cfg_clk = 1'b0;
+      #(CFG_PERIOD / 2.0);
+    end
+  endtask
+
+  task automatic core_cycles(int count);
+    repeat (count) @(posedge core_clk);
+  endtask
+
+  // stimulus plan
+
+  function automatic int unsigned new_tile();
+    int unsigned tile;
+    tile = model.tiles();
+    for (int w = 0; w < TILE_WORDS; w++)
+      model.feature.push_back({$urandom, $urandom});
+    return tile;
+  endfunction
+
+  function automatic void add_group(group_t group);
+    list_plan.push_back(group);
+    list_limit = list_plan.size() * GROUP_WORDS;
+  endfunction
+
+  // one or two distinct neighbors, so that d is negative about as often as positive
+  function automatic group_t sparse_group(int unsigned tile, bit last);
+    group_t group;
+    logic [6:0] first_point;
+    logic [6:0] second_point;
+    bit pair;
+    first_point = 7'($urandom_range(0, 127));
+    second_point = 7'($urandom_range(0, 127));
+    pair = $urandom_range(0, 3) == 0;
+    group.tile = tile;
+    group.last = last;
+    group.centroid = 7'($urandom_range(0, 127));
+    for (int n = 0; n < NEIGHBORS; n++)
+      group.neighbor[n] = pair && n % 5 == 2 ? second_point : first_point;
+    return group;
+  endfunction
+
+  function automatic void sparse_layer(int unsigned tile, int groups);
+    for (int g = 0; g < groups; g++)
+      add_group(sparse_group(tile, g == groups - 1));
+  endfunction
+
+  function automatic void restart_plan();
+    model.reset();
+    list_plan.delete();
+    feat_pos = 0;
+    feat_limit = 0;
+    list_pos = 0;
+    list_limit = 0;
+  endfunction
+
+  function automatic bit traffic_done();
+    return feat_pos >= feat_limit && list_pos >= list_limit && !model.busy();
+  endfunction
+
+  // max minus centroid of one channel, from the model's features
+  function automatic int difference(group_t group, int c);
+    int maximum;
+    int value;
+    maximum = -129;
+    for (int n = 0; n < NEIGHBORS; n++) begin
+      value = int'(model.channel(group.tile, int'(group.neighbor[n]), c));
+      if (value > maximum)
+        maximum = value;
+    end
+    return maximum - int'(model.channel(group.tile, int'(group.centroid), c));
+  endfunction
+
+  // results of a run of groups that differ between relu 0 and 1
+  function automatic int relu_visible(int first, int count);
+    int visible;
+    int d;
+    visible = 0;
+    for (int g = first; g < first + count; g++)
+      for (int c = 0; c < CHANNELS; c++) begin
+        d = difference(list_plan[g], c);
+        if (requantize(d, model.scale[c], 1'b0) != requantize(d, model.scale[c], 1'b1))
+          visible++;
+      end
+    return visible;
+  endfunction
+
+  // write ports
+
+  task automatic drive_features();
+    bit taken;
+    bit offer;
+    forever begin
+      @(posedge core_clk);
+      taken = feat_valid && feat_ready && core_rst_n;
+      if (taken)
+        feat_pos++;
+      #(core_drive);
+      if (feat_valid && !taken)
+        offer = feat_pos < feat_limit;
+      else
+        offer = feat_pos < feat_limit && $urandom_range(0, 99) >= feat_gap;
+      feat_valid = offer;
+      feat_data = offer ? model.feature[feat_pos] : {$urandom, $urandom};
+    end
+  endtask
+
+  task automatic drive_lists();
+    bit taken;
+    bit offer;
+    forever begin
+      @(posedge core_clk);
+      taken = list_valid && list_ready && core_rst_n;
+      if (taken) begin
+        list_pos++;
+        if (list_pos % GROUP_WORDS == 0)
+          model.add_group(list_plan[list_pos / GROUP_WORDS - 1]);
+      end
+      #(core_drive);
+      if (list_valid && !taken)
+        offer = list_pos < list_limit;
+      else
+        offer = list_pos < list_limit && $urandom_range(0, 99) >= list_gap;
+      list_valid = offer;
+      list_data = offer ? list_word(list_plan[list_pos / GROUP_WORDS], list_pos % GROUP_WORDS) : {$urandom, $urandom};
+    end
+  endtask
+
+  task automatic drive_ready();
+    int stall;
+    stall = 0;
+    forever begin
+      @(posedge core_clk);
+      #(core_drive);
+      if (ready_mode == READY_ALWAYS) begin
+        out_ready = 1'b1;
+      end else if (ready_mode == READY_LOW) begin
+        out_ready = 1'b0;
+      end else if (stall > 0) begin
+        stall--;
+        out_ready = 1'b0;
+      end else if ($urandom_range(0, 99) < 5) begin
+        stall = $urandom_range(1, 40);
+        out_ready = 1'b0;
+      end else begin
+        out_ready = $urandom_range(0, 99) < 70;
+      end
+    end
+  endtask
+
+  // output check
+
+  logic seen_valid;
+  logic seen_ready;
+  logic seen_rst_n;
+  logic seen_last;
+  logic [63:0] seen_data;
+
+  always @(posedge core_clk) begin : output_monitor
+    string reason;
+    if (checking && core_rst_n) begin
+      if (seen_rst_n && seen_valid && !seen_ready)
+        if (out_valid !== 1'b1 || out_data !== seen_data || out_last !== seen_last)
+          fail("out_valid fell or out_data changed before the word was taken");
+      if (out_valid === 1'b1 && out_ready) begin
+        reason = model.check(out_data, out_last);
+        if (reason != "")
+          fail($sformatf("%s with relu %0d", reason, model.relu));
+        if (out_last)
+          groups_received++;
+      end
+    end
+    seen_valid = out_valid;
+    seen_ready = out_ready;
+    seen_rst_n = core_rst_n;
+    seen_last = out_last;
+    seen_data = out_data;
+  end
+
+  // register port
+
+  task automatic cfg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
+                            output logic [31:0] read_data);
+    int cycles;
+    while (cfg_busy)
+      @(posedge cfg_clk);
+    cfg_busy = 1'b1;
+    @(posedge cfg_clk);
+    #(CFG_DRIVE);
+    cfg_we = write;
+    cfg_addr = address;
+    cfg_wdata = data;
+    cfg_req = 1'b1;
+
+    cycles = 0;
+    do begin
+      @(posedge cfg_clk);
+      if (++cycles > CFG_TIMEOUT)
+        fail($sformatf("no cfg_ack for the access to 0x%02h", address));
+    end while (cfg_ack !== 1'b1);
+    read_data = cfg_rdata;
+
+    #(CFG_DRIVE);
+    cfg_req = 1'b0;
+    cycles = 0;
+    do begin
+      @(posedge cfg_clk);
+      if (++cycles > CFG_TIMEOUT)
+        fail($sformatf("cfg_ack stays high after the access to 0x%02h", address));
+    end while (cfg_ack !== 1'b0);
+    cfg_we = 1'($urandom);
+    cfg_addr = 8'($urandom);
+    cfg_wdata = $urandom;
+    cfg_busy = 1'b0;
+  endtask
+
+  task automatic reg_read(input logic [7:0] address, output logic [31:0] value);
+    cfg_access(1'b0, address, 32'h0, value);
+  endtask
+
+  task automatic reg_write(input logic [7:0] address, input logic [31:0] value);
+    logic [31:0] unused;
+    cfg_access(1'b1, address, value, unused);
+  endtask
+
+  task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] mask, input string name);
+    logic [31:0] value;
+    reg_read(address, value);
+    if ((value & mask) !== (expected & mask))
+      fail($sformatf("%s (0x%02h) reads %h, expected %h under mask %h", name, address, value, expected, mask));
+  endtask
+
+  task automatic wait_status(logic [31:0] expected, logic [31:0] mask, int limit, string what);
+    logic [31:0] value;
+    int polls;
+    polls = 0;
+    do begin
+      reg_read(STATUS, value);
+      if (++polls > limit)
+        fail($sformatf("STATUS %h never showed %s", value, what));
+    end while ((value & mask) !== (expected & mask));
+  endtask
+
+  // a write that the block must take updates the model's copy
+  task automatic scale_write(int channel, logic [31:0] value);
+    reg_write(8'(channel), value);
+    model.scale[channel] = value & SCALE_MASK;
+  endtask
+
+  task automatic activation_write(logic [31:0] value, bit taken);
+    reg_write(ACTIVATION, value);
+    if (taken)
+      model.relu = value[0];
+    reg_expect(ACTIVATION, {31'h0, model.relu}, 32'hFFFF_FFFF, taken ? "ACTIVATION after a write" : "ACTIVATION after a refused write");
+  endtask
+
+  // refused is sticky, so it is cleared first to see this write alone
+  task automatic expect_refused(logic [31:0] value, logic [31:0] control, string state);
+    reg_write(CONTROL, control | 32'h2);
+    reg_expect(STATUS, 32'h0, STATUS_REFUSED, $sformatf("STATUS refused after a clear, %s", state));
+    activation_write(value, 1'b0);
+    reg_expect(STATUS, STATUS_REFUSED, STATUS_REFUSED, $sformatf("STATUS refused after an ACTIVATION write %s", state));
+  endtask
+
+  // s up to 12 and m up to 3 << s keep q within a few times d, so negative q are common
+  function automatic logic [31:0] random_scale();
+    logic [4:0] s;
+    logic [15:0] m;
+    logic [7:0] z;
+    s = 5'($urandom_range(0, 12));
+    m = 16'($urandom_range(0, 3 << s));
+    z = 8'($urandom_range(0, 200) - 100);
+    return scale_word(m, s, z);
+  endfunction
+
+  task automatic load_random_scales();
+    for (int c = 0; c < CHANNELS; c++)
+      scale_write(c, random_scale());
+  endtask
+
+  // run frame
+
+  task automatic drain(int limit);
+    int cycles;
+    cycles = 0;
+    while (!traffic_done()) begin
+      @(posedge core_clk);
+      if (++cycles > limit)
+        fail($sformatf("traffic stalled: feature words %0d of %0d, list words %0d of %0d, %0d groups not received",
+                       feat_pos, feat_limit, list_pos, list_limit, model.pending.size()));
+    end
+  endtask
+
+  task automatic drain_inputs();
+    while (feat_pos < feat_limit || list_pos < list_limit)
+      @(posedge core_clk);
+    core_cycles(20);
+  endtask
+
+  task automatic wait_in_flight(int groups);
+    logic [31:0] value;
+    int polls;
+    polls = 0;
+    do begin
+      reg_read(STATUS, value);
+      if (++polls > 200)
+        fail($sformatf("STATUS %h: fewer than %0d groups in flight", value, groups));
+    end while (int'(value[19:16]) < groups);
+    if (value[0])
+      fail($sformatf("STATUS %h: idle with groups in flight", value));
+  endtask
+
+  // clear enable and wait for every admitted group to be sent
+  task automatic stop_layer();
+    reg_write(CONTROL, 32'h0);
+    wait_status(STATUS_IDLE, STATUS_IDLE, 1000, "idle after enable was cleared");
+  endtask
+
+  task automatic power_up();
+    core_rst_n = 1'b0;
+    cfg_rst_n = 1'b0;
+    #(2.0 * reset_min);
+    cfg_rst_n = 1'b1;
+    #(3.1) core_rst_n = 1'b1;
+    core_cycles(8);
+    checking = 1'b1;
+  endtask
+
+  // tests
+
+  // q sweeps every sign, the clamps at plus and minus 256 and values that round to 0 from below
+  localparam int DIFFERENCES = 18;
+  localparam int D_VALUES[DIFFERENCES] = '{-255, -254, -200, -129, -128, -65, -3, -2, -1, 0, 1, 2, 3, 64, 127, 128, 200, 255};
+  localparam int SCALES = 16;
+  localparam int M_VALUES[SCALES] = '{1, 65535, 1, 3, 1, 256, 32768, 257, 0, 65535, 3, 2, 40000, 5, 511, 1000};
+  localparam int S_VALUES[SCALES] = '{0, 0, 1, 2, 31, 0, 7, 0, 5, 16, 9, 9, 12, 3, 1, 10};
+  localparam int Z_VALUES[3] = '{-128, 0, 127};
+
+  // bins of the channel sweep
+  typedef enum int {
+    NEGATIVE_SHOWN,
+    ZERO,
+    POSITIVE,
+    ROUNDS_TO_ZERO,
+    PLUS_256,
+    MINUS_256,
+    ABOVE_256,
+    BELOW_MINUS_256,
+    LOW_Z_NEGATIVE,
+    ZERO_Z_NEGATIVE,
+    HIGH_Z_NEGATIVE,
+    LOW_Z_POSITIVE,
+    HIGH_Z_POSITIVE,
+    HIGH_OFF,
+    HIGH_ON,
+    LOW_OFF,
+    LOW_ON,
+    BINS
+  } bin_t;
+
+  int channel_hits[CHANNELS][BINS];
+
+  // point features that give d as a - b, with a and b in -128 .. 127
+  function automatic logic [7:0] upper(int d);
+    return 8'(d >= 0 ? d - 128 : -128);
+  endfunction
+
+  function automatic logic [7:0] lower(int d);
+    return 8'(d >= 0 ? -128 : -128 - d);
+  endfunction
+
+  // group g reads point 2g + 1 and the floor point 127, which is -128 on every channel, and
+  // its centroid is point 2g + 2, so channel c sees d = D_VALUES[(g + c) % DIFFERENCES]
+  function automatic void sweep_tile();
+    int unsigned tile;
+    int d;
+    tile = new_tile();
+    for (int g = 0; g < DIFFERENCES; g++)
+      for (int c = 0; c < CHANNELS; c++) begin
+        d = D_VALUES[(g + c) % DIFFERENCES];
+        model.feature[(2 * g + 1) * SLICES + c / 8][8 * (c % 8) +: 8] = upper(d);
+        model.feature[(2 * g + 2) * SLICES + c / 8][8 * (c % 8) +: 8] = lower(d);
+      end
+    for (int k = 0; k < SLICES; k++)
+      model.feature[127 * SLICES + k] = {8{8'h80}};
+    feat_limit = model.feature.size();
+  endfunction
+
+  function automatic void sweep_groups();
+    group_t group;
+    for (int g = 0; g < DIFFERENCES; g++) begin
+      group.tile = 0;
+      group.last = 1'b0;
+      group.centroid = 7'(2 * g + 2);
+      for (int n = 0; n < NEIGHBORS; n++)
+        group.neighbor[n] = n % 3 == 1 ? 7'd127 : 7'(2 * g + 1);
+      add_group(group);
+    end
+  endfunction
+
+  function automatic void count_bins(bit relu);
+    int d;
+    longint q;
+    longint p;
+    longint z;
+    logic [31:0] scale;
+    for (int g = 0; g < DIFFERENCES; g++)
+      for (int c = 0; c < CHANNELS; c++) begin
+        d = D_VALUES[(g + c) % DIFFERENCES];
+        if (difference(list_plan[list_plan.size() - DIFFERENCES + g], c) != d)
+          fail($sformatf("sweep group %0d channel %0d: d is not %0d", g, c, d));
+        scale = model.scale[c];
+        q = scaled(d, scale);
+        p = longint'(d) * longint'(scale[15:0]);
+        z = longint'($signed(scale[31:24]));
+        if (relu) begin
+          if (q < 0 && requantize(d, scale, 1'b0) != requantize(d, scale, 1'b1))
+            channel_hits[c][NEGATIVE_SHOWN]++;
+          if (q == 0)
+            channel_hits[c][ZERO]++;
+          if (q > 0)
+            channel_hits[c][POSITIVE]++;
+          if (q == 0 && p < 0)
+            channel_hits[c][ROUNDS_TO_ZERO]++;
+          if (q == 256)
+            channel_hits[c][PLUS_256]++;
+          if (q == -256)
+            channel_hits[c][MINUS_256]++;
+          if (q > 256)
+            channel_hits[c][ABOVE_256]++;
+          if (q < -256)
+            channel_hits[c][BELOW_MINUS_256]++;
+          if (q < 0 && z == -128)
+            channel_hits[c][LOW_Z_NEGATIVE]++;
+          if (q < 0 && z == 0)
+            channel_hits[c][ZERO_Z_NEGATIVE]++;
+          if (q < 0 && z == 127)
+            channel_hits[c][HIGH_Z_NEGATIVE]++;
+          if (q > 0 && z == -128)
+            channel_hits[c][LOW_Z_POSITIVE]++;
+          if (q > 0 && z == 127)
+            channel_hits[c][HIGH_Z_POSITIVE]++;
+          if (q + z > 127)
+            channel_hits[c][HIGH_ON]++;
+          if ($signed(requantize(d, scale, 1'b1)) == -128)
+            channel_hits[c][LOW_ON]++;
+        end else begin
+          if (q + z > 127)
+            channel_hits[c][HIGH_OFF]++;
+          if (q + z < -128)
+            channel_hits[c][LOW_OFF]++;
+        end
+      end
+  endfunction
+
+  // With relu 1 a result of -128 comes only from z = -128, because q + z below -128 needs a
+  // negative q, so LOW_ON counts that case instead of a saturation.
+  task automatic check_bins();
+    int total;
+    bin_t bin;
+    for (int b = 0; b < BINS; b++) begin
+      bin = bin_t'(b);
+      total = 0;
+      for (int c = 0; c < CHANNELS; c++) begin
+        total += channel_hits[c][b];
+        if (b <= POSITIVE && channel_hits[c][b] == 0)
+          fail($sformatf("channel %0d never hit %s with relu 1", c, bin.name()));
+      end
+      if (total == 0)
+        fail($sformatf("the sweep never hit %s", bin.name()));
+      $display("%s: %s hit %0d times", test, bin.name(), total);
+    end
+  endtask
+
+  // three scale tables, each run with relu 0 and then 1, so every channel meets three
+  // pairs of m and s and each z of -128, 0 and 127
+  task automatic test_relu_channels();
+    ready_mode = READY_ALWAYS;
+    sweep_tile();
+    for (int pass = 0; pass < 3; pass++) begin
+      for (int c = 0; c < CHANNELS; c++)
+        scale_write(c, scale_word(16'(M_VALUES[(c + 3 * pass) % SCALES]), 5'(S_VALUES[(c + 3 * pass) % SCALES]),
+                                  8'(Z_VALUES[(c + pass) % 3])));
+      for (int relu = 0; relu < 2; relu++) begin
+        activation_write(32'(relu), 1'b1);
+        sweep_groups();
+        count_bins(relu == 1);
+        reg_write(CONTROL, 32'h1);
+        drain(20000);
+        stop_layer();
+      end
+    end
+    check_bins();
+    reg_expect(STATUS, 32'h0, STATUS_REFUSED, "STATUS refused after the sweep");
+  endtask
+
+  // The next layer's tile is held back, so none of its groups can be admitted before enable
+  // is cleared. Once every list has been accepted, the groups left waiting in the list
+  // buffer are exactly the next layer's, because groups are admitted in list order.
+  task automatic test_relu_layers();
+    int unsigned tile;
+    int layer_groups;
+    int visible;
+    int first;
+    layer_groups = 12;
+    ready_mode = READY_RANDOM;
+    feat_gap = 20;
+    list_gap = 30;
+    load_random_scales();
+    reg_expect(ACTIVATION, 32'h0, 32'hFFFF_FFFF, "ACTIVATION before the first layer");
+
+    sparse_layer(new_tile(), layer_groups);
+    feat_limit = TILE_WORDS;
+    reg_write(CONTROL, 32'h1);
+    for (int layer = 1; layer < 3; layer++) begin
+      tile = new_tile();
+      first = list_plan.size();
+      sparse_layer(tile, layer_groups);
+      while (list_pos < list_limit)
+        @(posedge core_clk);
+      wait_status(32'(layer_groups) << 8, STATUS_LIST_GROUPS, 1000, "the next layer alone in the list buffer");
+      stop_layer();
+      if (groups_received != layer * layer_groups)
+        fail($sformatf("idle with %0d of %0d groups sent", groups_received, layer * layer_groups));
+      reg_expect(STATUS, 32'(layer_groups) << 8, STATUS_LIST_GROUPS | STATUS_IN_FLIGHT, "STATUS between layers");
+
+      activation_write(32'(layer % 2), 1'b1);
+      visible = relu_visible(first, layer_groups);
+      $display("%s: layer %0d with relu %0d, %0d results differ between relu 0 and 1", test, layer, layer % 2, visible);
+      if (visible < 100)
+        fail($sformatf("layer %0d: only %0d results depend on relu", layer, visible));
+      feat_limit = model.feature.size();
+      reg_write(CONTROL, 32'h1);
+    end
+    drain(60000);
+    stop_layer();
+    reg_expect(STATUS, STATUS_IDLE, STATUS_IDLE | STATUS_REFUSED | STATUS_LIST_GROUPS | STATUS_IN_FLIGHT, "STATUS after the last layer");
+    reg_expect(ACTIVATION, 32'h0, 32'hFFFF_FFFF, "ACTIVATION after the last layer");
+  endtask
+
+  // The output is stalled so that groups stay in flight while the writes are made, and each
+  // half sends its groups with the setting that was in effect when they were admitted.
+  task automatic test_refused_busy();
+    int unsigned tile;
+    int admitted;
+    int visible;
+    ready_mode = READY_ALWAYS;
+    load_random_scales();
+    tile = new_tile();
+    sparse_layer(tile, 24);
+    feat_limit = TILE_WORDS;
+    drain_inputs();
+    visible = relu_visible(0, 24);
+    $display("%s: %0d results differ between relu 0 and 1", test, visible);
+    if (visible < 200)
+      fail($sformatf("only %0d results depend on relu", visible));
+
+    for (int relu = 0; relu < 2; relu++) begin
+      ready_mode = READY_LOW;
+      reg_write(CONTROL, 32'h1);
+      wait_in_flight(3);
+      expect_refused(32'(relu == 0), 32'h1, "with enable 1 and groups in flight");
+      reg_write(CONTROL, 32'h0);
+      wait_in_flight(3);
+      expect_refused(32'(relu == 0), 32'h0, "with enable 0 and groups in flight");
+      expect_refused(32'(relu), 32'h0, "of the value in effect with groups in flight");
+      admitted = groups_received;
+      ready_mode = READY_RANDOM;
+      wait_status(STATUS_IDLE | STATUS_REFUSED, STATUS_IDLE | STATUS_REFUSED, 1000, "idle after enable was cleared");
+      reg_expect(STATUS, 32'h0, STATUS_IN_FLIGHT, "STATUS in flight at idle");
+      $display("%s: %0d groups sent with relu %0d after refused writes", test, groups_received - admitted, relu);
+      if (groups_received - admitted < 3)
+        fail("fewer than three groups were in flight across the refused writes");
+
+      // taken at idle with enable 0, and refused stays set
+      if (relu == 0) begin
+        activation_write(32'h1, 1'b1);
+        reg_expect(STATUS, STATUS_IDLE | STATUS_REFUSED, STATUS_IDLE | STATUS_REFUSED, "STATUS after a write taken at idle");
+      end
+    end
+    ready_mode = READY_ALWAYS;
+    reg_write(CONTROL, 32'h1);
+    drain(30000);
+    reg_expect(ACTIVATION, 32'h1, 32'hFFFF_FFFF, "ACTIVATION at the end");
+  endtask
+
+  // Between frames enable stays 1 and the block is idle, with or without the next frame's
+  // lists waiting for their tile, and every ACTIVATION write must be refused there.
+  task automatic test_refused_enabled();
+    int visible;
+    ready_mode = READY_ALWAYS;
+    load_random_scales();
+    reg_write(CONTROL, 32'h1);
+    reg_expect(STATUS, STATUS_IDLE, STATUS_IDLE | STATUS_REFUSED | STATUS_IN_FLIGHT, "STATUS with enable 1 and no groups");
+    expect_refused(32'h1, 32'h1, "with enable 1 and idle 1 before the first frame");
+    expect_refused(32'hFFFF_FFFF, 32'h1, "of all ones with enable 1 and idle 1");
+    expect_refused(32'h0, 32'h1, "of the value in effect with enable 1 and idle 1");
+
+    for (int frame = 0; frame < 2; frame++) begin
+      sparse_layer(new_tile(), 10);
+      visible = relu_visible(list_plan.size() - 10, 10);
+      if (visible < 80)
+        fail($sformatf("frame %0d: only %0d results depend on relu", frame, visible));
+
+      // lists of the frame accepted, its tile held back
+      feat_limit = model.feature.size() - TILE_WORDS;
+      drain_inputs();
+      reg_expect(STATUS, STATUS_IDLE | 32'(10) << 8, STATUS_IDLE | STATUS_LIST_GROUPS | STATUS_IN_FLIGHT,
+                 "STATUS with lists waiting for their tile");
+      expect_refused(32'(!model.relu), 32'h1, "with enable 1, idle 1 and lists waiting");
+
+      feat_limit = model.feature.size();
+      drain(30000);
+      core_cycles(20);
+      reg_expect(STATUS, STATUS_IDLE, STATUS_IDLE | STATUS_IN_FLIGHT | STATUS_LIST_GROUPS, "STATUS after a frame");
+      expect_refused(32'(!model.relu), 32'h1, "with enable 1 and idle 1 after a frame");
+      $display("%s: frame %0d sent with relu %0d, %0d results depend on it", test, frame, model.relu, visible);
+
+      // the same write is taken once enable is cleared
+      if (frame == 0) begin
+        reg_write(CONTROL, 32'h2);
+        activation_write(32'h1, 1'b1);
+        reg_expect(STATUS, STATUS_IDLE, STATUS_IDLE | STATUS_REFUSED, "STATUS after a write taken with enable 0");
+        reg_write(CONTROL, 32'h1);
+      end
+    end
+  endtask
+
+  task automatic run_short_layer(int groups);
+    sparse_layer(new_tile(), groups);
+    feat_limit = model.feature.size();
+    reg_write(CONTROL, 32'h1);
+    drain(30000);
+    stop_layer();
+  endtask
+
+  task automatic pulse_core_reset();
+    core_rst_n = 1'b0;
+    restart_plan();
+    #(reset_min);
+    core_rst_n = 1'b1;
+    core_cycles(3);
+  endtask
+
+  task automatic wait_ack(logic level, string what);
+    int cycles;
+    cycles = 0;
+    while (cfg_ack !== level) begin
+      @(posedge cfg_clk);
+      if (++cycles > CFG_TIMEOUT)
+        fail($sformatf("cfg_ack stays %b %s", !level, what));
+    end
+  endtask
+
+  task automatic test_activation_reset();
+    logic [31:0] control;
+    ready_mode = READY_ALWAYS;
+    reg_expect(ACTIVATION, 32'h0, 32'hFFFF_FFFF, "ACTIVATION at power-up");
+    reg_expect(STATUS, STATUS_RESET, 32'hFFFF_FFFF, "STATUS at power-up");
+    load_random_scales();
+
+    // reserved bits
+    activation_write(32'hFFFF_FFFF, 1'b1);
+    activation_write(32'hFFFF_FFFE, 1'b1);
+    activation_write(32'h8000_0001, 1'b1);
+    activation_write(32'h7FFF_FFFE, 1'b1);
+    activation_write(32'h5A5A_A5A5, 1'b1);
+
+    // neighbors of 0x48
+    reg_write(8'h47, 32'hFFFF_FFFF);
+    reg_write(8'h49, 32'h0);
+    reg_expect(ACTIVATION, 32'h1, 32'hFFFF_FFFF, "ACTIVATION after writes to 0x47 and 0x49");
+    reg_expect(8'h47, 32'h0, 32'hFFFF_FFFF, "unused address 0x47");
+    reg_expect(8'h49, 32'h0, 32'hFFFF_FFFF, "unused address 0x49");
+    reg_expect(CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after ACTIVATION writes");
+    reg_expect(STATUS, STATUS_RESET, 32'hFFFF_FFFF, "STATUS after ACTIVATION writes");
+    run_short_layer(6);
+
+    // a register port reset alone keeps it
+    cfg_rst_n = 1'b0;
+    #(reset_min);
+    cfg_rst_n = 1'b1;
+    repeat (4)
+      @(posedge cfg_clk);
+    reg_expect(ACTIVATION, 32'h1, 32'hFFFF_FFFF, "ACTIVATION after a register port reset");
+
+    // enable and refused set, so that the core reset has something to clear
+    reg_write(CONTROL, 32'h1);
+    activation_write(32'h0, 1'b0);
+    reg_expect(STATUS, STATUS_IDLE | STATUS_REFUSED, 32'h0000_0003, "STATUS before a core reset");
+    @(posedge core_clk);
+    #(0.3);
+    pulse_core_reset();
+    reg_expect(ACTIVATION, 32'h0, 32'hFFFF_FFFF, "ACTIVATION after a core reset");
+    reg_expect(STATUS, STATUS_RESET, 32'hFFFF_FFFF, "STATUS after a core reset");
+    reg_expect(CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after a core reset");
+    run_short_layer(6);
+
+    // A write under way when the core reset takes effect is refused before the reset and
+    // carried out again after it, when enable is 0 and idle is 1, so it must be taken then.
+    reg_write(CONTROL, 32'h1);
+    cfg_busy = 1'b1;
+    @(posedge cfg_clk);
+    #(CFG_DRIVE);
+    cfg_we = 1'b1;
+    cfg_addr = ACTIVATION;
+    cfg_wdata = 32'h1;
+    cfg_req = 1'b1;
+    wait_ack(1'b1, "for an ACTIVATION write before a core reset");
+    #(1.0);
+    pulse_core_reset();
+    wait_ack(1'b0, "during a core reset");
+    wait_ack(1'b1, "for an ACTIVATION write repeated after a core reset");
+    #(CFG_DRIVE);
+    cfg_req = 1'b0;
+    wait_ack(1'b0, "after an ACTIVATION write repeated after a core reset");
+    cfg_busy = 1'b0;
+    model.relu = 1'b1;
+    reg_expect(ACTIVATION, 32'h1, 32'hFFFF_FFFF, "ACTIVATION after a write repeated after a core reset");
+    reg_expect(STATUS, STATUS_RESET, 32'hFFFF_FFFF, "STATUS after a write repeated after a core reset");
+    run_short_layer(6);
+    reg_read(CONTROL, control);
+    if (control != 0)
+      fail($sformatf("CONTROL reads %h", control));
+  endtask
+
+  // main
+
+  initial begin
+    core_clk = 1'b0;
+    cfg_clk = 1'b0;
+    core_rst_n = 1'b0;
+    cfg_rst_n = 1'b0;
+    feat_valid = 1'b0;
+    feat_data = '0;
+    list_valid = 1'b0;
+    list_data = '0;
+    out_ready = 1'b0;
+    cfg_req = 1'b0;
+    cfg_we = 1'b0;
+    cfg_addr = '0;
+    cfg_wdata = '0;
+    scan_en = 1'b0;
+    test_mode = 1'b0;
+    scan_in = '0;
+    checking = 1'b0;
+    cfg_busy = 1'b0;
+    feat_pos = 0;
+    feat_limit = 0;
+    feat_gap = 0;
+    list_pos = 0;
+    list_limit = 0;
+    list_gap = 0;
+    ready_mode = READY_ALWAYS;
+    groups_received = 0;
+    seen_valid = 1'b0;
+    seen_ready = 1'b0;
+    seen_rst_n = 1'b0;
+    seen_last = 1'b0;
+    seen_data = '0;
+    foreach (channel_hits[c, b])
+      channel_hits[c][b] = 0;
+    model = new();
+
+    if (!$value$plusargs("period_ns=%f", core_period))
+      core_period = 0.943;
+    if (!$value$plusargs("seed=%d", seed))
+      seed = 1;
+    if (!$value$plusargs("test=%s", test))
+      test = "relu_channels";
+    void'($urandom(seed));
+    core_drive = core_period / 8.0;
+    reset_min = 32.0 * core_period > 25.0 ? 32.0 * core_period : 25.0;
+
+    fork
+      run_core_clock();
+      run_cfg_clock();
+      drive_features();
+      drive_lists();
+      drive_ready();
+    join_none
+
+    // watchdog
+    fork
+      begin
+        #(100000.0);
+        fail($sformatf("watchdog: test %s did not finish", test));
+      end
+    join_none
+
+    power_up();
+    case (test)
+      "relu_channels": test_relu_channels();
+      "relu_layers": test_relu_layers();
+      "refused_busy": test_refused_busy();
+      "refused_enabled": test_refused_enabled();
+      "activation_reset": test_activation_reset();
+      default: fail($sformatf("unknown test %s", test));
+    endcase
+    $display("%s: %0d groups checked", test, groups_received);
+    $display("BENCH PASS");
+    $finish;
+  end
+
+endmodule
