module gmp_scheduler
  import gmp_pkg::*;
#(
  parameter int G = GROUPS_IN_FLIGHT
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          enable,
  input  logic                          group_valid,
  input  logic [6:0]                    group_centroid,
  input  logic [32*7-1:0]               group_neighbors,
  input  logic                          group_last,
  input  logic [1:0]                    group_tile,
  output logic                          group_take,
  input  logic                          tile_begin,
  input  logic                          tile_begin_slot,
  input  logic                          tile_done,
  input  logic                          tile_done_slot,
  input  logic [1:0]                    tile_done_num,
  input  logic                          load_valid,
  input  logic [2:0]                    load_bank,
  output logic [1:0]                    slot_free,
  output logic [7:0]                    grant_valid,
  output logic [7:0][7:0]               grant_addr,
  output logic [7:0][SLOT_W-1:0]        grant_slot,
  output logic [7:0]                    grant_centroid,
  input  logic [2:0][7:0][1:0]          rob_generation,
  input  logic                          group_sent,
  output logic                          finish_valid,
  output logic [SLOT_W-1:0]             finish_slot,
  output logic [2:0]                    finish_slice,
  output logic [1:0]                    finish_rob_slot,
  output logic [7:0]                    finish_stamp,
  output logic [7:0]                    cycle_stamp,
  output logic                          conflict,
  output logic [3:0]                    in_flight,
  output logic [1:0]                    tile_loaded,
  output logic [1:0][1:0]               tile_num
);

  localparam int PAIRS = G * (G - 1) / 2;

  function automatic int pair_index(int older_slot, int younger_slot);
    return older_slot * G - older_slot * (older_slot + 1) / 2 + younger_slot - older_slot - 1;
  endfunction

  // group slots
  logic                         scan_clock;
  logic                         event_clock;
  logic                         busy_clock;
  logic [G-1:0]                 slot_clock;
  logic [G-1:0]                 occupied;
  logic [G-1:0][31:0]           pending;
  logic [G-1:0][7:0][31:0]      bank_match;
  logic [G-1:0][31:0][3:0]      neighbor_row;
  logic [G-1:0][6:0]            slot_centroid;
  logic [G-1:0][2:0]            slot_slice;
  logic [G-1:0]                 slot_tile;
  logic [G-1:0][1:0]            slot_rob;
  logic [G-1:0]                 entry_free;

  // repeated neighbors of the staged group
  logic [3:0]                   scan_step;
  logic                         scan_done;
  logic [31:0]                  unique_mask;
  logic [6:0]                   probe_low;
  logic [6:0]                   probe_high;
  logic [31:0]                  repeated;

  assign probe_low = group_neighbors[7*scan_step +: 7];
  assign probe_high = group_neighbors[7*(scan_step+16) +: 7];

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      repeated[j] = ((5'(j) > {1'b0, scan_step}) & (group_neighbors[7*j +: 7] == probe_low)) |
                    ((5'(j) > {1'b1, scan_step}) & (group_neighbors[7*j +: 7] == probe_high));
    end
  end

  // A repeated index needs no second read, since the maximum is the same. The scan takes
  // 16 cycles and the staged group waits for it, because a slot reuses the mask for all
  // eight slices. With a group staged the gate is open only while the scan runs, and with
  // none it stays open until the registers are back at their cleared values.
  gmp_clock_gate u_scan_gate (
    .clk         (clk),
    .enable      (group_take | (group_valid ? !scan_done : (scan_done | (|scan_step) | ~&unique_mask)) |
                  !rst_n),
    .test_enable (scan_en),
    .gclk        (scan_clock)
  );

  always_ff @(posedge scan_clock) begin
    if (!rst_n || !group_valid || group_take) begin
      scan_step <= '0;
      scan_done <= 1'b0;
      unique_mask <= '1;
    end else begin
      scan_step <= scan_step + 4'd1;
      scan_done <= scan_step == 4'd15;
      unique_mask <= unique_mask & ~repeated;
    end
  end

  // admission
  logic [G-1:0]                 free_slots;
  logic [G-1:0]                 free_first;
  logic [G-1:0]                 admit;
  logic                         tile_ready;
  logic [1:0]                   next_rob_slot;
  logic [1:0]                   next_generation;

  assign free_slots = ~occupied;
  assign free_first = free_slots & (~free_slots + G'(1));
  assign tile_ready = tile_loaded[group_tile[0]] & (tile_num[group_tile[0]] == group_tile);
  assign group_take = enable & group_valid & scan_done & (|free_slots) & tile_ready;
  assign admit = {G{group_take}} & free_first;

  always_ff @(posedge event_clock) begin
    if (!rst_n) begin
      next_rob_slot <= '0;
      next_generation <= '0;
    end else if (group_take) begin
      if (next_rob_slot == 2'd2) begin
        next_rob_slot <= '0;
        next_generation <= next_generation + 2'd1;
      end else begin
        next_rob_slot <= next_rob_slot + 2'd1;
      end
    end
  end

  // admission order
  logic [PAIRS-1:0]             admitted_before;
  logic [G-1:0][G-1:0]          older_than;

  always_ff @(posedge event_clock) begin
    for (int older_slot = 0; older_slot < G; older_slot++) begin
      for (int younger_slot = older_slot + 1; younger_slot < G; younger_slot++) begin
        if (admit[younger_slot]) begin
          admitted_before[pair_index(older_slot, younger_slot)] <= 1'b1;
        end else if (admit[older_slot]) begin
          admitted_before[pair_index(older_slot, younger_slot)] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int g = 0; g < G; g++) begin
      for (int h = 0; h < G; h++) begin
        if (h < g) begin
          older_than[g][h] = admitted_before[pair_index(h, g)];
        end else if (h > g) begin
          older_than[g][h] = ~admitted_before[pair_index(g, h)];
        end else begin
          older_than[g][h] = 1'b0;
        end
      end
    end
  end

  // banks taken by a load
  logic [7:0]                   load_here;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      load_here[b] = load_valid & (load_bank == 3'(b));
    end
  end

  // finish arbitration on registered state
  logic [G-1:0]                 candidate;
  logic [G-1:0]                 finisher;
  logic                         finish_any;
  logic [SLOT_W-1:0]            finisher_index;
  logic [6:0]                   finisher_centroid;
  logic [2:0]                   finisher_slice;
  logic                         finisher_tile;
  logic [1:0]                   finisher_rob;
  logic [7:0]                   centroid_here;
  logic                         centroid_grant;
  logic                         final_read;

  always_comb begin
    for (int g = 0; g < G; g++) begin
      candidate[g] = occupied[g] & ~|pending[g] & entry_free[g] & ~load_here[slot_centroid[g][2:0]];
    end
    for (int g = 0; g < G; g++) begin
      finisher[g] = candidate[g] & ~|(candidate & older_than[g]);
    end
  end

  always_comb begin
    finisher_index = '0;
    finisher_centroid = '0;
    finisher_slice = '0;
    finisher_tile = 1'b0;
    finisher_rob = '0;
    for (int g = 0; g < G; g++) begin
      finisher_index = finisher_index | ({SLOT_W{finisher[g]}} & SLOT_W'(g));
      finisher_centroid = finisher_centroid | ({7{finisher[g]}} & slot_centroid[g]);
      finisher_slice = finisher_slice | ({3{finisher[g]}} & slot_slice[g]);
      finisher_tile = finisher_tile | (finisher[g] & slot_tile[g]);
      finisher_rob = finisher_rob | ({2{finisher[g]}} & slot_rob[g]);
    end
  end

  assign finish_any = |candidate;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      centroid_here[b] = finish_any & (finisher_centroid[2:0] == 3'(b));
    end
  end

  // neighbor requests per slot and bank
  logic [7:0][G-1:0]            request;
  logic [G-1:0][7:0][31:0]      first_pending;
  logic [G-1:0][7:0][4:0]       first_index;

  always_comb begin : find_first
    logic [31:0] masked;
    logic [31:0] lower;
    for (int g = 0; g < G; g++) begin
      for (int b = 0; b < 8; b++) begin
        masked = pending[g] & bank_match[g][b];
        request[b][g] = |masked;

        lower = masked << 1;
        for (int step = 1; step < 32; step = step * 2) begin
          lower = lower | (lower << step);
        end
        first_pending[g][b] = masked & ~lower;

        first_index[g][b] = '0;
        for (int j = 0; j < 32; j++) begin
          first_index[g][b] = first_index[g][b] | ({5{first_pending[g][b][j]}} & 5'(j));
        end
      end
    end
  end

  // bank priority from pending counts
  logic [G-1:0][1:0][4:0]       half_count;
  logic [G-1:0][1:0][4:0]       half_count_q;
  logic [G-1:0][5:0]            remaining;
  logic [G-1:0]                 oldest_reader;
  logic [G-1:0]                 urgent;
  logic [G-1:0][G-1:0]          beaten_by;

  always_comb begin : count_halves
    logic [15:0][1:0] sum2;
    logic [7:0][2:0]  sum4;
    logic [3:0][3:0]  sum8;
    for (int g = 0; g < G; g++) begin
      for (int i = 0; i < 16; i++) begin
        sum2[i] = 2'(pending[g][2*i]) + 2'(pending[g][2*i+1]);
      end
      for (int i = 0; i < 8; i++) begin
        sum4[i] = 3'(sum2[2*i]) + 3'(sum2[2*i+1]);
      end
      for (int i = 0; i < 4; i++) begin
        sum8[i] = 4'(sum4[2*i]) + 4'(sum4[2*i+1]);
      end
      for (int i = 0; i < 2; i++) begin
        half_count[g][i] = 5'(sum8[2*i]) + 5'(sum8[2*i+1]);
      end
    end
  end

  // the count is split over two cycles to keep the adder tree short
  always_ff @(posedge busy_clock) begin
    half_count_q <= half_count;
  end

  always_comb begin
    for (int g = 0; g < G; g++) begin
      remaining[g] = 6'(half_count_q[g][0]) + 6'(half_count_q[g][1]);
    end
  end

  // The oldest slot still reading wins every bank once at most eight reads of its slice
  // remain, which bounds its wait. Otherwise the slot closest to the end of its slice wins,
  // the older one on a tie, so that slices finish early and new reads reach every bank.
  always_comb begin
    for (int g = 0; g < G; g++) begin
      oldest_reader[g] = occupied[g] & ~|(occupied & older_than[g]);
      urgent[g] = oldest_reader[g] & (remaining[g] <= 6'd8);
    end
  end

  // The priority keeps the free clock. Its idle value follows the admission order, which
  // has no reset, so a gate that waited for it would have an unknown enable until the first
  // admission.
  always_ff @(posedge clk) begin
    for (int g = 0; g < G; g++) begin
      for (int h = 0; h < G; h++) begin
        if (h == g) begin
          beaten_by[g][h] <= 1'b0;
        end else begin
          beaten_by[g][h] <= urgent[h] |
                             (~urgent[g] & ((remaining[h] < remaining[g]) |
                                            ((remaining[h] == remaining[g]) & older_than[g][h])));
        end
      end
    end
  end

  // bank grants
  logic [7:0][G-1:0]            winner;
  logic [7:0][G-1:0]            neighbor_grant;
  logic [7:0][G-1:0]            owner;
  logic [7:0][4:0]              winner_index;
  logic [7:0]                   request_any;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      winner_index[b] = '0;
      for (int g = 0; g < G; g++) begin
        winner[b][g] = request[b][g] & ~|(request[b] & beaten_by[g]);
        neighbor_grant[b][g] = winner[b][g] & ~load_here[b] & ~centroid_here[b];
        winner_index[b] = winner_index[b] | ({5{winner[b][g]}} & first_index[g][b]);
      end
      owner[b] = centroid_here[b] ? finisher : winner[b];
      request_any[b] = |request[b];
    end
  end

  assign centroid_grant = finish_any;
  assign final_read = centroid_grant & (finisher_slice == 3'd7);

  // The grant is registered as a choice of slot and neighbor, and the address is formed in
  // the next cycle, which otherwise carries only wires to the SRAM pins.
  logic [7:0]                   grant_valid_q;
  logic [7:0]                   grant_centroid_q;
  logic [7:0][G-1:0]            owner_q;
  logic [7:0][4:0]              index_q;
  logic [7:0]                   centroid_address_q;

  always_ff @(posedge busy_clock) begin
    if (!rst_n) begin
      grant_valid_q <= '0;
      grant_centroid_q <= '0;
    end else begin
      grant_valid_q <= centroid_here | (~load_here & request_any);
      grant_centroid_q <= centroid_here;
    end
  end

  always_ff @(posedge busy_clock) begin
    owner_q <= owner;
    index_q <= winner_index;
    centroid_address_q <= {finisher_tile, finisher_centroid[6:3], finisher_slice};
  end

  // address in cycle 1
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic [3:0]        row;
      logic [2:0]        slice;
      logic              tile;
      logic [SLOT_W-1:0] index;
      row = '0;
      slice = '0;
      tile = 1'b0;
      index = '0;
      for (int g = 0; g < G; g++) begin
        row = row | ({4{owner_q[b][g]}} & neighbor_row[g][index_q[b]]);
        slice = slice | ({3{owner_q[b][g]}} & slot_slice[g]);
        tile = tile | (owner_q[b][g] & slot_tile[g]);
        index = index | ({SLOT_W{owner_q[b][g]}} & SLOT_W'(g));
      end
      grant_valid[b] = grant_valid_q[b];
      grant_centroid[b] = grant_centroid_q[b];
      grant_slot[b] = index;
      grant_addr[b] = grant_centroid_q[b] ? centroid_address_q : {tile, row, slice};
    end
  end

  // slot registers
  for (genvar g = 0; g < G; g++) begin : slot
    logic              held;
    logic [31:0]       reads;
    logic [31:0]       distinct;
    logic [7:0][31:0]  on_bank;
    logic [31:0][3:0]  rows;
    logic [6:0]        centroid;
    logic [2:0]        slice;
    logic              tile;
    logic [1:0]        rob;
    logic [1:0]        generation;
    logic              free_entry;
    logic [31:0]       cleared;
    logic              advance;

    gmp_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (held | admit[g] | !rst_n),
      .test_enable (scan_en),
      .gclk        (slot_clock[g])
    );

    always_comb begin
      cleared = '0;
      for (int b = 0; b < 8; b++) begin
        cleared = cleared | ({32{neighbor_grant[b][g]}} & first_pending[g][b]);
      end
    end

    assign advance = finisher[g] & centroid_grant;

    // A slot that is admitted or starts a slice has no pending reads, so its new mask is
    // merged in without a select, which keeps the grant off the mux controls.
    always_ff @(posedge slot_clock[g]) begin
      if (!rst_n) begin
        held <= 1'b0;
        reads <= '0;
      end else begin
        held <= admit[g] | (held & ~(advance & (slice == 3'd7)));
        reads <= (reads & ~cleared) | ({32{admit[g]}} & unique_mask) | ({32{advance & (slice != 3'd7)}} & distinct);
      end
    end

    always_ff @(posedge slot_clock[g]) begin
      if (admit[g]) begin
        centroid <= group_centroid;
        distinct <= unique_mask;
        slice <= '0;
        tile <= group_tile[0];
        rob <= next_rob_slot;
        generation <= next_generation;
        for (int j = 0; j < 32; j++) begin
          rows[j] <= group_neighbors[7*j+3 +: 4];
          for (int b = 0; b < 8; b++) begin
            on_bank[b][j] <= group_neighbors[7*j +: 3] == 3'(b);
          end
        end
      end else if (advance) begin
        slice <= slice + 3'd1;
      end
    end

    // The reorder entry check is registered to keep it off the grant path. It may lag by one
    // cycle because a slice drains no sooner than four cycles after it starts. Slot 3 is never
    // granted, and reads 0.
    always_ff @(posedge slot_clock[g]) begin
      free_entry <= (rob < 2'(ROB_SLOTS) ? rob_generation[rob][slice] : 2'd0) == generation;
    end

    assign occupied[g] = held;
    assign pending[g] = reads;
    assign bank_match[g] = on_bank;
    assign neighbor_row[g] = rows;
    assign slot_centroid[g] = centroid;
    assign slot_slice[g] = slice;
    assign slot_tile[g] = tile;
    assign slot_rob[g] = rob;
    assign entry_free[g] = free_entry;
  end

  // tile slots
  logic [1:0]                   tile_busy;
  logic [1:0]                   last_admitted;
  logic [1:0][2:0]              tile_groups;
  logic [1:0]                   tile_release;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      tile_release[s] = last_admitted[s] & (tile_groups[s] == '0);
    end
  end

  // admission and tile events
  gmp_clock_gate u_event_gate (
    .clk         (clk),
    .enable      (group_take | group_sent | final_read | tile_begin | tile_done | (|tile_release) | !rst_n),
    .test_enable (scan_en),
    .gclk        (event_clock)
  );

  always_ff @(posedge event_clock) begin
    if (!rst_n) begin
      tile_busy <= '0;
      tile_loaded <= '0;
      last_admitted <= '0;
      tile_groups <= '0;
      tile_num[0] <= 2'd0;
      tile_num[1] <= 2'd1;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (tile_release[s]) begin
          tile_busy[s] <= 1'b0;
          tile_loaded[s] <= 1'b0;
          last_admitted[s] <= 1'b0;
        end else begin
          if (tile_begin & (tile_begin_slot == 1'(s))) begin
            tile_busy[s] <= 1'b1;
          end
          if (tile_done & (tile_done_slot == 1'(s))) begin
            tile_loaded[s] <= 1'b1;
          end
          if (group_take & group_last & (group_tile[0] == 1'(s))) begin
            last_admitted[s] <= 1'b1;
          end
        end
        if (tile_done & (tile_done_slot == 1'(s))) begin
          tile_num[s] <= tile_done_num;
        end
        tile_groups[s] <= tile_groups[s] + 3'(group_take & (group_tile[0] == 1'(s))) - 3'(final_read & (finisher_tile == 1'(s)));
      end
    end
  end

  assign slot_free = ~tile_busy;

  // counts and status
  logic [7:0][G+1:0]            bank_wants;
  logic                         conflict_now;

  always_comb begin
    conflict_now = 1'b0;
    for (int b = 0; b < 8; b++) begin
      bank_wants[b] = {request[b], centroid_here[b], load_here[b]};
      conflict_now = conflict_now | (|(bank_wants[b] & (bank_wants[b] - 1'b1)));
    end
  end

  always_ff @(posedge busy_clock) begin
    if (!rst_n) begin
      conflict <= 1'b0;
    end else begin
      conflict <= conflict_now;
    end
  end

  always_ff @(posedge event_clock) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + 4'(group_take) - 4'(group_sent);
    end
  end

  // The stamp is a time base that latency is read against, so it keeps the free clock.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_stamp <= '0;
    end else begin
      cycle_stamp <= cycle_stamp + 8'd1;
    end
  end

  // busy registers
  // Pending counts, registered grants and the conflict flag load in every cycle. Once no
  // slot is held and no read is pending, their inputs are all zero, and the gate stays
  // open until the registers are zero too.
  logic                         busy;

  assign busy = (|occupied) | (|pending) | (|half_count_q) | (|grant_valid_q) | (|grant_centroid_q) |
                (|owner_q) | (|index_q) | (|centroid_address_q) | conflict;

  gmp_clock_gate u_busy_gate (
    .clk         (clk),
    .enable      (busy | !rst_n),
    .test_enable (scan_en),
    .gclk        (busy_clock)
  );

  // finish token to cycle 7
  logic                         token_clock;
  logic [7:1]                   token_valid;
  logic [7:1][SLOT_W-1:0]       token_slot;
  logic [7:1][2:0]              token_slice;
  logic [7:1][1:0]              token_rob;
  logic [7:1][7:0]              token_stamp;

  gmp_clock_gate u_token_gate (
    .clk         (clk),
    .enable      (finish_any | (|token_valid) | !rst_n),
    .test_enable (scan_en),
    .gclk        (token_clock)
  );

  always_ff @(posedge token_clock) begin
    if (!rst_n) begin
      token_valid <= '0;
    end else begin
      token_valid <= {token_valid[6:1], centroid_grant};
    end
  end

  always_ff @(posedge token_clock) begin
    token_slot <= {token_slot[6:1], finisher_index};
    token_slice <= {token_slice[6:1], finisher_slice};
    token_rob <= {token_rob[6:1], finisher_rob};
    token_stamp <= {token_stamp[6:1], cycle_stamp};
  end

  assign finish_valid = token_valid[7];
  assign finish_slot = token_slot[7];
  assign finish_slice = token_slice[7];
  assign finish_rob_slot = token_rob[7];
  assign finish_stamp = token_stamp[7];

endmodule
