package gmp_pkg;

  localparam int GROUPS_IN_FLIGHT = 3;
  localparam int SLOT_W = 3;
  localparam int BANKS = 8;
  localparam int SLICE_LATENCY = 12;
  localparam int ROB_SLOTS = 3;

endpackage
