package gmp_model_pkg;

  localparam int POINTS = 128;
  localparam int CHANNELS = 64;
  localparam int SLICES = 8;
  localparam int NEIGHBORS = 32;
  localparam int TILE_WORDS = POINTS * SLICES;
  localparam int GROUP_WORDS = 4;
  localparam int SLICE_LATENCY = 12;

  // tile is counted from the last core reset, without the modulo
  typedef struct packed {
    int unsigned tile;
    logic last;
    logic [6:0] centroid;
    logic [NEIGHBORS-1:0][6:0] neighbor;
  } group_t;

  function automatic logic [63:0] list_word(group_t group, int word);
    logic [63:0] data;
    data = '0;
    if (word == 0) begin
      data[6:0] = group.centroid;
      for (int j = 0; j < 8; j++)
        data[7 * j + 7 +: 7] = group.neighbor[j];
      data[63] = group.last;
    end else begin
      for (int j = 0; j < 8; j++)
        data[7 * j +: 7] = group.neighbor[8 * word + j];
    end
    return data;
  endfunction

  function automatic logic [31:0] scale_word(logic [15:0] m, logic [4:0] s, logic [7:0] z);
    return {z, 3'b000, s, m};
  endfunction

  // shifted and rounded product, before the offset
  function automatic longint scaled(int d, logic [31:0] scale);
    longint m;
    int s;
    longint p;
    longint q;
    longint remainder;
    longint half;
    m = longint'(scale[15:0]);
    s = int'(scale[20:16]);
    p = longint'(d) * m;
    if (s == 0)
      return p;
    q = p >>> s;
    remainder = p - (q <<< s);
    half = longint'(1) <<< (s - 1);
    if (remainder > half || (remainder == half && q[0]))
      q = q + 1;
    return q;
  endfunction

  // d is max minus centroid, -255 to 255
  // relu gives max(sat(q + z), z), which is z exactly when q is negative
  function automatic logic [7:0] requantize(int d, logic [31:0] scale, bit relu = 1'b0);
    longint q;
    longint z;
    longint y;
    q = scaled(d, scale);
    z = longint'($signed(scale[31:24]));
    if (relu && q < 0)
      return z[7:0];
    y = q + z;
    if (y > 127)
      y = 127;
    if (y < -128)
      y = -128;
    return y[7:0];
  endfunction

  // a channel is clipped when q + z lies outside -128 .. 127, but never under relu with q negative
  function automatic bit clipped(int d, logic [31:0] scale, bit relu = 1'b0);
    longint q;
    longint y;
    q = scaled(d, scale);
    if (relu && q < 0)
      return 1'b0;
    y = q + longint'($signed(scale[31:24]));
    return y > 127 || y < -128;
  endfunction

  class gmp_reference;

    logic [63:0] feature[$];
    logic [31:0] scale[CHANNELS];
    bit relu;
    group_t pending[$];
    logic [63:0] words[SLICES];
    logic [7:0] clips[SLICES];
    int slice;
    int unsigned groups_sent;

    // STATUS saturated as the output shows it
    // A clipped slice of a group accepted before the last clear was requested may have been
    // written before the clear took effect, so it sets saturated_maybe instead.
    bit saturated;
    bit saturated_maybe;
    int unsigned groups_before_clear;

    function new();
      slice = 0;
      groups_sent = 0;
      relu = 1'b0;
      saturated = 1'b0;
      saturated_maybe = 1'b0;
      groups_before_clear = 0;
      foreach (scale[c])
        scale[c] = '0;
    endfunction

    // the scale table survives a core reset, ACTIVATION does not
    function void reset();
      feature.delete();
      pending.delete();
      slice = 0;
      groups_sent = 0;
      relu = 1'b0;
      saturated = 1'b0;
      saturated_maybe = 1'b0;
      groups_before_clear = 0;
    endfunction

    // called before the CONTROL write with clear is requested
    function void clear_saturated();
      saturated = 1'b0;
      saturated_maybe = 1'b0;
      groups_before_clear = pending.size();
    endfunction

    // bit 14 of STATUS is known once no slice from before the last clear can have set it
    function bit saturated_known();
      return saturated || !saturated_maybe;
    endfunction

    function int unsigned tiles();
      return feature.size() / TILE_WORDS;
    endfunction

    function void add_group(group_t group);
      pending.push_back(group);
    endfunction

    function logic signed [7:0] channel(int unsigned tile, int point, int c);
      logic [63:0] word;
      word = feature[tile * TILE_WORDS + point * SLICES + c / 8];
      return $signed(word[8 * (c % 8) +: 8]);
    endfunction

    // max over the neighbors minus the centroid
    function int difference(group_t group, int c);
      int maximum;
      int value;
      maximum = -129;
      for (int n = 0; n < NEIGHBORS; n++) begin
        value = int'(channel(group.tile, int'(group.neighbor[n]), c));
        if (value > maximum)
          maximum = value;
      end
      return maximum - int'(channel(group.tile, int'(group.centroid), c));
    endfunction

    function void compute(group_t group);
      int value;
      int c;
      for (int k = 0; k < SLICES; k++) begin
        for (int i = 0; i < 8; i++) begin
          c = 8 * k + i;
          value = difference(group, c);
          words[k][8 * i +: 8] = requantize(value, scale[c], relu);
          clips[k][i] = clipped(value, scale[c], relu);
        end
      end
    endfunction

    // clipped lanes of each slice of a group under the present scales and relu
    function logic [SLICES-1:0][7:0] clip_lanes(group_t group);
      logic [SLICES-1:0][7:0] lanes;
      for (int c = 0; c < CHANNELS; c++)
        lanes[c / 8][c % 8] = clipped(difference(group, c), scale[c], relu);
      return lanes;
    endfunction

    // some group accepted and not yet sent may clip, so its slices may set the flag
    function bit pending_clips();
      foreach (pending[g])
        if (pending[g].tile < tiles() && clip_lanes(pending[g]) != '0)
          return 1'b1;
      return 1'b0;
    endfunction

    function bit busy();
      return pending.size() != 0;
    endfunction

    // empty when the word matches
    function string check(logic [63:0] data, logic last);
      string reason;
      group_t group;
      if (pending.size() == 0)
        return $sformatf("output word %h with no group pending", data);
      group = pending[0];
      if (group.tile >= tiles())
        return $sformatf("group %0d names tile %0d, which has no features", groups_sent, group.tile);
      if (slice == 0)
        compute(group);
      reason = "";
      if (data !== words[slice])
        reason = $sformatf("group %0d (tile %0d) slice %0d: got %h, expected %h", groups_sent, group.tile, slice, data, words[slice]);
      else if (last !== (slice == SLICES - 1))
        reason = $sformatf("group %0d slice %0d: out_last %b", groups_sent, slice, last);
      if (clips[slice] != '0) begin
        if (groups_before_clear > 0)
          saturated_maybe = 1'b1;
        else
          saturated = 1'b1;
      end
      slice++;
      if (slice == SLICES) begin
        slice = 0;
        void'(pending.pop_front());
        groups_sent++;
        if (groups_before_clear > 0)
          groups_before_clear--;
      end
      return reason;
    endfunction

  endclass

endpackage
