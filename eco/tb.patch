--- a/tb/gmp_tb.sv
+++ b/tb/gmp_tb.sv
@@ -20,6 +20,8 @@
   localparam logic [31:0] STATUS_REFUSED = 32'h0000_0002;
   localparam logic [31:0] STATUS_LIST_GROUPS = 32'h0000_3F00;
   localparam logic [31:0] STATUS_IN_FLIGHT = 32'h000F_0000;
+  localparam logic [31:0] STATUS_SATURATED = 32'h0000_4000;
+  localparam logic [31:0] STATUS_RESERVED = 32'hFFF0_8000;
   localparam logic [31:0] LATENCY_RESET = 32'h0000_00FF;
 
   localparam real CFG_PERIOD = 5.0;
@@ -571,6 +573,16 @@
       fail($sformatf("%s (0x%02h) reads %h, expected %h under mask %h", name, address, value, expected, mask));
   endtask
 
+  // STATUS saturated as the model predicts it, left out of the mask while a clear under
+  // traffic leaves it open
+  function automatic logic [31:0] status_expected(logic [31:0] value);
+    return model.saturated ? value | STATUS_SATURATED : value & ~STATUS_SATURATED;
+  endfunction
+
+  function automatic logic [31:0] status_mask(logic [31:0] mask);
+    return model.saturated_known() ? mask : mask & ~STATUS_SATURATED;
+  endfunction
+
   function automatic logic [31:0] random_scale();
     logic [15:0] m;
     logic [4:0] s;
@@ -652,6 +664,8 @@
 
   // a clear takes effect between its request and its acknowledge
   task automatic clear_counts(logic [31:0] control);
+    if (control[1])
+      model.clear_saturated();
     reg_write(CONTROL, control);
     groups_since_clear -= request_groups;
     tiles_since_clear -= request_tiles;
@@ -1180,7 +1194,7 @@
     if (feat_pos != 2 * TILE_WORDS)
       fail("the feature port took tile 2 while both slots hold tiles in use");
     expected = 32'h1 | 32'h4 | 32'h8 | (32'd1 << 6) | (32'd32 << 8);
-    reg_expect(STATUS, expected, 32'hFFFF_FFFF, "STATUS with a full list buffer");
+    reg_expect(STATUS, status_expected(expected), status_mask(32'hFFFF_FFFF), "STATUS with a full list buffer");
     reg_expect(TILES, 2, 32'hFFFF_FFFF, "TILES");
     if (list_ready !== 1'b0 || feat_ready !== 1'b0)
       fail("a write port is ready with its buffer full");
@@ -1285,7 +1299,8 @@
     #(core_drive + 0.1);
     pulse_core_reset(reset_min);
     after_core_reset();
-    reg_expect(STATUS, STATUS_RESET, 32'hFFFF_FFFF, $sformatf("STATUS after a core reset %0d cycles after a group", offset));
+    reg_expect(STATUS, status_expected(STATUS_RESET), status_mask(32'hFFFF_FFFF),
+               $sformatf("STATUS after a core reset %0d cycles after a group", offset));
 
     // the first groups after the reset
     random_tile(3);
@@ -1499,7 +1514,7 @@
     ready_mode = READY_ALWAYS;
 
     // reset values
-    reg_expect(STATUS, STATUS_RESET, 32'hFFFF_FFFF, "STATUS at reset");
+    reg_expect(STATUS, status_expected(STATUS_RESET), status_mask(32'hFFFF_FFFF), "STATUS at reset");
     reg_expect(CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL at reset");
     reg_expect(GROUPS, 32'h0, 32'hFFFF_FFFF, "GROUPS at reset");
     reg_expect(TILES, 32'h0, 32'hFFFF_FFFF, "TILES at reset");
@@ -1513,7 +1528,7 @@
     reg_read(PARAMS, kept);
     for (int address = 8'h41; address <= 8'h46; address++)
       reg_write(8'(address), $urandom);
-    reg_expect(STATUS, STATUS_RESET, 32'hFFFF_FFFF, "STATUS after a write");
+    reg_expect(STATUS, status_expected(STATUS_RESET), status_mask(32'hFFFF_FFFF), "STATUS after a write");
     reg_expect(GROUPS, 32'h0, 32'hFFFF_FFFF, "GROUPS after a write");
     reg_expect(TILES, 32'h0, 32'hFFFF_FFFF, "TILES after a write");
     reg_expect(CONFLICTS, 32'h0, 32'hFFFF_FFFF, "CONFLICTS after a write");
@@ -1536,9 +1551,9 @@
     channel = $urandom_range(0, CHANNELS - 1);
     scale_write(channel, ~model.scale[channel], 1'b0);
     reg_expect(8'(channel), model.scale[channel], 32'hFFFF_FFFF, "SCALE after a refused write");
-    reg_expect(STATUS, STATUS_RESET | 32'h2, 32'hFFFF_FFFF, "STATUS after a refused write");
+    reg_expect(STATUS, status_expected(STATUS_RESET | 32'h2), status_mask(32'hFFFF_FFFF), "STATUS after a refused write");
     reg_write(CONTROL, 32'h2);
-    reg_expect(STATUS, STATUS_RESET, 32'hFFFF_FFFF, "STATUS after clear");
+    reg_expect(STATUS, status_expected(STATUS_RESET), status_mask(32'hFFFF_FFFF), "STATUS after clear");
     reg_expect(CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after disable");
 
     // two loaded tiles and a full list buffer with admission stopped
@@ -1549,7 +1564,8 @@
     while (feat_pos < 2 * TILE_WORDS || list_pos < 128)
       @(posedge core_clk);
     core_cycles(10);
-    reg_expect(STATUS, 32'h1 | 32'h4 | 32'h8 | (32'd1 << 6) | (32'd32 << 8), 32'hFFFF_FFFF, "STATUS with two tiles loaded");
+    reg_expect(STATUS, status_expected(32'h1 | 32'h4 | 32'h8 | (32'd1 << 6) | (32'd32 << 8)), status_mask(32'hFFFF_FFFF),
+               "STATUS with two tiles loaded");
     reg_expect(TILES, 32'd2, 32'hFFFF_FFFF, "TILES");
     if (groups_received != 0)
       fail("a group was sent while enable is 0");
@@ -1663,6 +1679,10 @@
       relu_channels();
     join
     final_checks();
+
+    fork
+      saturation();
+    join
   endtask
 
   // The runs call each activation part below in a fork of its own, so that it is built as a
@@ -1687,7 +1707,7 @@
     reg_expect(8'h47, 32'h0, 32'hFFFF_FFFF, "unused address 0x47");
     reg_expect(8'h49, 32'h0, 32'hFFFF_FFFF, "unused address 0x49");
     reg_expect(CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after ACTIVATION writes");
-    reg_expect(STATUS, status, 32'hFFFF_FFFF, "STATUS after ACTIVATION writes");
+    reg_expect(STATUS, status_expected(status), status_mask(32'hFFFF_FFFF), "STATUS after ACTIVATION writes");
     run_short_layer(6);
   endtask
 
@@ -2035,7 +2055,7 @@
     pulse_core_reset(reset_min);
     after_core_reset();
     reg_expect(ACTIVATION, 32'h0, 32'hFFFF_FFFF, "ACTIVATION after a core reset");
-    reg_expect(STATUS, STATUS_RESET, 32'hFFFF_FFFF, "STATUS after a core reset");
+    reg_expect(STATUS, status_expected(STATUS_RESET), status_mask(32'hFFFF_FFFF), "STATUS after a core reset");
     reg_expect(CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after a core reset");
     run_short_layer(6);
 
@@ -2063,11 +2083,371 @@
     cfg_busy = 1'b0;
     model.relu = 1'b1;
     reg_expect(ACTIVATION, 32'h1, 32'hFFFF_FFFF, "ACTIVATION after a write repeated after a core reset");
-    reg_expect(STATUS, STATUS_RESET, 32'hFFFF_FFFF, "STATUS after a write repeated after a core reset");
+    reg_expect(STATUS, status_expected(STATUS_RESET), status_mask(32'hFFFF_FFFF), "STATUS after a write repeated after a core reset");
     run_short_layer(6);
     reg_expect(CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after the last layer");
   endtask
 
+  // saturation
+
+  // hand-worked clipping cases: d, m, s, z, relu and whether the channel is clipped
+  task automatic check_clipping();
+    int cases[16][6] = '{
+      '{128, 1, 0, 0, 0, 1},
+      '{127, 1, 0, 0, 0, 0},
+      '{-128, 1, 0, 0, 0, 0},
+      '{-129, 1, 0, 0, 0, 1},
+      '{3, 1, 1, 125, 0, 0},
+      '{3, 1, 1, 126, 0, 1},
+      '{5, 1, 1, 125, 0, 0},
+      '{7, 1, 1, 124, 0, 1},
+      '{-255, 65535, 31, -128, 0, 0},
+      '{-3, 1, 1, -127, 0, 1},
+      '{-3, 1, 1, -127, 1, 0},
+      '{-200, 1, 0, 0, 1, 0},
+      '{-1, 1, 1, -128, 1, 0},
+      '{255, 65535, 0, -128, 1, 1},
+      '{100, 1, 0, 27, 1, 0},
+      '{100, 1, 0, 28, 1, 1}
+    };
+    bit result;
+    foreach (cases[i]) begin
+      result = clipped(cases[i][0], scale_word(16'(cases[i][1]), 5'(cases[i][2]), 8'(cases[i][3])), cases[i][4] != 0);
+      if (result != (cases[i][5] != 0))
+        fail($sformatf("model: d %0d m %0d s %0d z %0d relu %0d clipped %0d, expected %0d",
+                       cases[i][0], cases[i][1], cases[i][2], cases[i][3], cases[i][4], result, cases[i][5]));
+    end
+  endtask
+
+  // A read sees at least the flag that the slices sent before it began had set, and at
+  // most that and what the groups accepted by its end may have written. An expected value
+  // of 0 or 1 must also be seen, -1 leaves it to the bounds.
+  int saturated_reads[2];
+
+  task automatic expect_saturated(int expected, string what);
+    logic [31:0] value;
+    bit low;
+    bit high;
+    low = model.saturated;
+    reg_read(STATUS, value);
+    high = model.saturated || model.saturated_maybe || model.pending_clips();
+    if ((low && value[14] !== 1'b1) || (!high && value[14] !== 1'b0))
+      fail($sformatf("STATUS %h %s: saturated expected from %0d to %0d", value, what, low, high));
+    if (expected >= 0 && value[14] !== expected[0])
+      fail($sformatf("STATUS %h %s: saturated expected %0d", value, what, expected));
+    if ((value & STATUS_RESERVED) != 0)
+      fail($sformatf("STATUS %h %s: reserved bits set", value, what));
+    saturated_reads[value[14]]++;
+  endtask
+
+  task automatic reads_after_groups(int groups, string what);
+    int unsigned base;
+    base = groups_received;
+    for (int g = 1; g <= groups; g++) begin
+      wait (groups_received >= base + g);
+      expect_saturated(0, $sformatf("%s, group %0d", what, g));
+    end
+  endtask
+
+  // |q| stays within 64 and |z| within 63, so no channel can clip
+  function automatic logic [31:0] unclipped_scale();
+    logic [4:0] s;
+    s = 5'($urandom_range(4, 12));
+    return scale_word(16'($urandom_range(0, (1 << s) / 4)), s, 8'($urandom_range(0, 126) - 63));
+  endfunction
+
+  // m = 2^s gives q = d through the shifter, so q + z = d + z on every channel
+  function automatic int offset_z(int c);
+    return (c * 37) % 254 - 127;
+  endfunction
+
+  function automatic logic [31:0] offset_scale(int c);
+    return scale_word(16'(1 << (c % 16)), 5'(c % 16), 8'(offset_z(c)));
+  endfunction
+
+  // each pattern of q + z has a point pair of its own in the designed tile, neighbor 2p + 1
+  // and centroid 2p + 2, with the floor point 127 among the neighbors
+  localparam int CLEAN_PAIR = 0;
+  localparam int EXACT_PAIR = 1;
+  localparam int ALL_CLIP_PAIR = 2;
+  localparam int RELU_LOW_PAIR = 3;
+  localparam int RELU_HIGH_PAIR = 4;
+  localparam int FIRST_SLICE_PAIR = 5;
+  localparam int LANE_PAIR = 6;
+  localparam int PAIRS = LANE_PAIR + 16;
+  localparam int RELU_HIGH_CHANNEL = 21;
+  localparam int FIRST_SLICE_CHANNEL = 3;
+
+  int pair_sum[PAIRS][CHANNELS];
+  int unsigned design_tile;
+
+  function automatic int high_sum(int c);
+    return 128 + $urandom_range(0, 127 + offset_z(c));
+  endfunction
+
+  function automatic int low_sum(int c);
+    return -129 - $urandom_range(0, 126 - offset_z(c));
+  endfunction
+
+  // lane i clips at the high bound in pair LANE_PAIR + i and at the low bound in pair
+  // LANE_PAIR + 8 + i, in a slice that moves with the lane, odd lanes just past the bound
+  function automatic int lane_channel(int pair);
+    int lane;
+    int bound;
+    lane = (pair - LANE_PAIR) % 8;
+    bound = (pair - LANE_PAIR) / 8;
+    return 8 * ((lane + 3 * bound) % SLICES) + lane;
+  endfunction
+
+  function automatic logic [SLICES-1:0][7:0] pair_lanes(int pair, bit relu);
+    logic [SLICES-1:0][7:0] lanes;
+    for (int c = 0; c < CHANNELS; c++)
+      lanes[c / 8][c % 8] = clipped(pair_sum[pair][c] - offset_z(c), offset_scale(c), relu);
+    return lanes;
+  endfunction
+
+  function automatic void plan_sums();
+    logic [SLICES-1:0][7:0] lanes;
+    logic [SLICES-1:0][7:0] single;
+    int lane;
+    for (int c = 0; c < CHANNELS; c++) begin
+      pair_sum[CLEAN_PAIR][c] = $urandom_range(0, 200) - 100;
+      pair_sum[EXACT_PAIR][c] = (c / 8 + c % 8) % 2 == 1 ? 127 : -128;
+      pair_sum[ALL_CLIP_PAIR][c] = c % 2 == 1 ? low_sum(c) : high_sum(c);
+      pair_sum[RELU_LOW_PAIR][c] = low_sum(c);
+      pair_sum[RELU_HIGH_PAIR][c] = c == RELU_HIGH_CHANNEL ? high_sum(c) : low_sum(c);
+      pair_sum[FIRST_SLICE_PAIR][c] = c == FIRST_SLICE_CHANNEL ? 128 : $urandom_range(0, 200) - 100;
+    end
+    for (int pair = LANE_PAIR; pair < PAIRS; pair++) begin
+      lane = (pair - LANE_PAIR) % 8;
+      for (int c = 0; c < CHANNELS; c++)
+        pair_sum[pair][c] = $urandom_range(0, 200) - 100;
+      if (pair < LANE_PAIR + 8)
+        pair_sum[pair][lane_channel(pair)] = lane % 2 == 1 ? 128 : high_sum(lane_channel(pair));
+      else
+        pair_sum[pair][lane_channel(pair)] = lane % 2 == 1 ? -129 : low_sum(lane_channel(pair));
+    end
+
+    // the plan against the model
+    if (pair_lanes(CLEAN_PAIR, 1'b0) != '0 || pair_lanes(EXACT_PAIR, 1'b0) != '0 || pair_lanes(EXACT_PAIR, 1'b1) != '0)
+      fail("plan: the clean or exact pair clips");
+    if (pair_lanes(ALL_CLIP_PAIR, 1'b0) != '1 || pair_lanes(RELU_LOW_PAIR, 1'b0) != '1)
+      fail("plan: a channel of the clipping pairs does not clip");
+    if (pair_lanes(RELU_LOW_PAIR, 1'b1) != '0)
+      fail("plan: the low pair clips under relu");
+    single = '0;
+    single[RELU_HIGH_CHANNEL / 8][RELU_HIGH_CHANNEL % 8] = 1'b1;
+    if (pair_lanes(RELU_HIGH_PAIR, 1'b1) != single)
+      fail("plan: the high pair under relu does not clip on its one channel");
+    single = '0;
+    single[0][FIRST_SLICE_CHANNEL] = 1'b1;
+    if (pair_lanes(FIRST_SLICE_PAIR, 1'b0) != single)
+      fail("plan: the first-slice pair does not clip on its one channel");
+    for (int pair = LANE_PAIR; pair < PAIRS; pair++) begin
+      single = '0;
+      single[lane_channel(pair) / 8][lane_channel(pair) % 8] = 1'b1;
+      lanes = pair_lanes(pair, 1'b0);
+      if (lanes != single)
+        fail($sformatf("plan: pair %0d clips lanes %h, expected %h", pair, lanes, single));
+    end
+  endfunction
+
+  function automatic int unsigned designed_tile();
+    int unsigned tile;
+    int base;
+    int d;
+    tile = new_tile();
+    base = tile * TILE_WORDS;
+    for (int pair = 0; pair < PAIRS; pair++)
+      for (int c = 0; c < CHANNELS; c++) begin
+        d = pair_sum[pair][c] - offset_z(c);
+        model.feature[base + (2 * pair + 1) * SLICES + c / 8][8 * (c % 8) +: 8] = upper(d);
+        model.feature[base + (2 * pair + 2) * SLICES + c / 8][8 * (c % 8) +: 8] = lower(d);
+      end
+    for (int k = 0; k < SLICES; k++)
+      model.feature[base + 127 * SLICES + k] = {8{8'h80}};
+    return tile;
+  endfunction
+
+  function automatic group_t pair_group(int pair, bit last);
+    group_t group;
+    group.tile = design_tile;
+    group.last = last;
+    group.centroid = 7'(2 * pair + 2);
+    for (int n = 0; n < NEIGHBORS; n++)
+      group.neighbor[n] = n % 3 == 1 ? 7'd127 : 7'(2 * pair + 1);
+    return group;
+  endfunction
+
+  // one group alone, then a STATUS read from the first cfg_clk edge after its last word
+  task automatic run_pair(int pair, int expected, string what);
+    int unsigned target;
+    target = groups_received + 1;
+    add_group(pair_group(pair, 1'b0));
+    wait (groups_received >= target);
+    expect_saturated(expected, what);
+  endtask
+
+  // a clear at idle, and the flag 0 after it
+  task automatic clear_flag(string what);
+    clear_counts(32'h3);
+    expect_saturated(0, $sformatf("after a clear %s", what));
+  endtask
+
+  task automatic load_offset_scales();
+    for (int c = 0; c < CHANNELS; c++)
+      scale_write(c, offset_scale(c), 1'b1);
+  endtask
+
+  // every group of a workload on random points sends its results without clipping
+  task automatic saturation_unclipped();
+    int unsigned tile;
+    int first;
+    ready_mode = READY_RANDOM;
+    feat_gap = 0;
+    list_gap = 0;
+    stop_layer();
+    activation_write(32'h0, 1'b1);
+    clear_counts(32'h2);
+    expect_saturated(0, "after a clear before a workload without clipping");
+    for (int c = 0; c < CHANNELS; c++)
+      scale_write(c, unclipped_scale(), 1'b1);
+    tile = new_tile();
+    design_tile = designed_tile();
+    first = list_plan.size();
+    for (int g = 0; g < 24; g++)
+      add_group(random_group(tile, g == 23));
+    for (int g = first; g < list_plan.size(); g++)
+      if (model.clip_lanes(list_plan[g]) != '0)
+        fail($sformatf("plan: group %0d of the workload clips", g));
+    reg_write(CONTROL, 32'h1);
+    reads_after_groups(24, "in a workload without clipping");
+    drain(30000);
+    stop_layer();
+    expect_saturated(0, "after a workload without clipping");
+    $display("%s: 24 groups without clipping, saturated read 0 after each", test);
+  endtask
+
+  // each lane at each bound, then clipping held through clean slices, and sums on the bounds
+  task automatic saturation_lanes();
+    ready_mode = READY_ALWAYS;
+    load_offset_scales();
+    reg_write(CONTROL, 32'h1);
+    for (int pair = LANE_PAIR; pair < PAIRS; pair++) begin
+      run_pair(pair, 1, $sformatf("after lane %0d clipped at the %s bound in slice %0d", (pair - LANE_PAIR) % 8,
+                                  pair < LANE_PAIR + 8 ? "high" : "low", lane_channel(pair) / 8));
+      clear_flag($sformatf("after lane %0d", (pair - LANE_PAIR) % 8));
+    end
+
+    run_pair(FIRST_SLICE_PAIR, 1, "after a clip in slice 0 alone");
+    for (int g = 0; g < 3; g++)
+      run_pair(CLEAN_PAIR, 1, $sformatf("after %0d clean groups that follow a clip", g + 1));
+    clear_flag("after clean groups");
+
+    run_pair(EXACT_PAIR, 0, "after sums of exactly -128 and 127");
+    run_pair(CLEAN_PAIR, 0, "after a clean group");
+    $display("%s: 16 lane and bound cases, flag held through 3 clean groups, sums on the bounds not clipped", test);
+  endtask
+
+  // relu takes z for a negative q whatever q + z is, and clips a positive q as before
+  task automatic saturation_relu();
+    stop_layer();
+    activation_write(32'h1, 1'b1);
+    reg_write(CONTROL, 32'h1);
+    run_pair(RELU_LOW_PAIR, 0, "under relu with q + z below -128 on every channel");
+    run_pair(EXACT_PAIR, 0, "under relu with sums of exactly -128 and 127");
+    run_pair(RELU_HIGH_PAIR, 1, "under relu with one positive clip");
+    clear_flag("under relu");
+    stop_layer();
+    activation_write(32'h0, 1'b1);
+    reg_write(CONTROL, 32'h1);
+    run_pair(RELU_LOW_PAIR, 1, "with relu 0 on the same group");
+    clear_flag("after relu");
+  endtask
+
+  // A clear is requested a growing number of cycles after a clipping group and a clean one
+  // are offered, so that it falls before, among and after the clipped slices' writes. The
+  // flag read at idle must be 1 where the clear was requested before the clipping group was
+  // accepted, and both outcomes must occur.
+  localparam int SWEEP_TRIALS = 60;
+
+  task automatic saturation_clear_sweep();
+    int outcomes[2];
+    int ones;
+    outcomes = '{0, 0};
+    for (int trial = 0; trial < SWEEP_TRIALS; trial++) begin
+      add_group(pair_group(ALL_CLIP_PAIR, 1'b0));
+      add_group(pair_group(CLEAN_PAIR, 1'b0));
+      core_cycles(trial);
+      clear_counts(32'h3);
+      drain(5000);
+      ones = saturated_reads[1];
+      expect_saturated(-1, $sformatf("after a clear %0d cycles after a clipping group", trial));
+      outcomes[saturated_reads[1] - ones]++;
+    end
+    $display("%s: %0d clears swept over a clipping group, saturated read 1 after %0d and 0 after %0d",
+             test, SWEEP_TRIALS, outcomes[1], outcomes[0]);
+    if (outcomes[0] == 0 || outcomes[1] == 0)
+      fail("the swept clears never fell on both sides of the clipped slices");
+    clear_flag("after the sweep");
+  endtask
+
+  // a register port reset keeps the flag, a core reset in mid-traffic clears it
+  task automatic saturation_resets();
+    int unsigned target;
+    run_pair(ALL_CLIP_PAIR, 1, "before a register port reset");
+    cfg_rst_n = 1'b0;
+    #(reset_min);
+    cfg_rst_n = 1'b1;
+    repeat (4)
+      @(posedge cfg_clk);
+    expect_saturated(1, "after a register port reset");
+
+    clear_flag("before a core reset");
+    ready_mode = READY_RANDOM;
+    target = groups_received + 2;
+    for (int g = 0; g < 12; g++)
+      add_group(pair_group(ALL_CLIP_PAIR, 1'b0));
+    wait (groups_received >= target);
+    expect_saturated(1, "in mid-traffic before a core reset");
+    if (model.pending.size() < 4)
+      fail("the clipping traffic ended before the core reset");
+    @(posedge core_clk);
+    #(0.3);
+    pulse_core_reset(reset_min);
+    reg_expect(STATUS, status_expected(STATUS_RESET), status_mask(32'hFFFF_FFFF), "STATUS in the first cycle after a core reset");
+
+    // the flag works again on a tile loaded after the reset
+    ready_mode = READY_ALWAYS;
+    design_tile = designed_tile();
+    reg_write(CONTROL, 32'h1);
+    run_pair(LANE_PAIR + 8 + 6, 1, "after a core reset");
+    add_group(pair_group(CLEAN_PAIR, 1'b1));
+    drain(10000);
+  endtask
+
+  task automatic saturation();
+    check_clipping();
+    plan_sums();
+    fork
+      saturation_unclipped();
+    join
+    fork
+      saturation_lanes();
+    join
+    fork
+      saturation_relu();
+    join
+    fork
+      saturation_clear_sweep();
+    join
+    fork
+      saturation_resets();
+    join
+    $display("%s: %0d STATUS reads with saturated 0 and %0d with saturated 1", test, saturated_reads[0], saturated_reads[1]);
+    final_checks();
+  endtask
+
   // main
 
   initial begin
@@ -2128,6 +2508,7 @@
     cfg_edge_time = 0.0;
     for (int entry = 0; entry < CHANNELS * BINS; entry++)
       channel_hits[entry / BINS][entry % BINS] = 0;
+    saturated_reads = '{0, 0};
     model = new();
 
     if (!$value$plusargs("period_ns=%f", core_period))
--- a/tb/gmp_xcheck_tb.sv
+++ b/tb/gmp_xcheck_tb.sv
@@ -176,6 +176,11 @@
       end
     join
 
+    // saturated known and 0 after reset
+    reg_access(1'b0, 8'h41, 32'h0, value);
+    if ($isunknown(value) || value[14] !== 1'b0)
+      fail($sformatf("STATUS reads %h after reset, saturated must be 0", value));
+
     for (int c = 0; c < 64; c++)
       reg_access(1'b1, 8'(c), {8'(c), 3'b000, 5'd4, 16'd24}, value);
     reg_access(1'b1, 8'h40, 32'h1, value);
--- /dev/null
+++ b/tb/gmp_saturation_probe.sv
@@ -0,0 +1,78 @@
+module gmp_saturation_probe (
+  input logic clk,
+  input logic rst_n,
+  input logic clear,
+  input logic result_valid,
+  input logic result_clipped,
+  input logic saturated
+);
+
+  // set for a run whose clears are swept over clipped slices, which must meet one of them
+  bit meeting_needed;
+  bit armed;
+  logic expected;
+  int unsigned checked;
+  int unsigned sets;
+  int unsigned clears;
+  int unsigned meetings;
+  bit failed;
+
+  function automatic void fail(string reason);
+    failed = 1'b1;
+    $display("%0.3f ns: saturation probe: %s", $realtime, reason);
+    $display("BENCH FAIL");
+    $error("%s", reason);
+    $finish;
+  endfunction
+
+  initial begin
+    meeting_needed = $test$plusargs("clear_meets_clip");
+  end
+
+  // The values seen at an edge are those of the cycle that it ends, so the flag seen at
+  // one edge is compared with what the cycle before predicted. The check starts with the
+  // first cycle in reset, before which the flag is unknown.
+  always @(posedge clk) begin : compare
+    if (armed) begin
+      checked++;
+      if (saturated !== expected)
+        fail($sformatf("saturated_q is %b, expected %b", saturated, expected));
+    end
+
+    if (rst_n === 1'b0) begin
+      armed = 1'b1;
+      expected = 1'b0;
+    end else if (clear === 1'b1) begin
+      expected = 1'b0;
+      clears++;
+      if (result_valid === 1'b1 && result_clipped === 1'b1)
+        meetings++;
+    end else begin
+      expected = saturated | (result_valid & result_clipped);
+      if (armed && saturated === 1'b0 && expected === 1'b1)
+        sets++;
+    end
+  end
+
+  final begin
+    $display("saturation probe: %0d cycles checked, %0d sets, %0d clears, %0d clears in the cycle of a clipped slice's write",
+             checked, sets, clears, meetings);
+    if (!failed && checked == 0) begin
+      $display("BENCH FAIL");
+      $error("the saturation flag was never checked");
+    end else if (!failed && meeting_needed && meetings == 0) begin
+      $display("BENCH FAIL");
+      $error("no clear fell in the cycle of a clipped slice's write");
+    end
+  end
+
+endmodule
+
+bind gmp gmp_saturation_probe u_saturation_probe (
+  .clk            (core_clk),
+  .rst_n          (u_regs.rst_n),
+  .clear          (u_regs.clear),
+  .result_valid   (u_regs.result_valid),
+  .result_clipped (u_regs.result_clipped),
+  .saturated      (u_regs.saturated_q)
+);
