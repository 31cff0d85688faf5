package haboob_pkg;

  // sizing
  localparam int PEERS = 16;
  localparam int PEER_W = 4;
  localparam int SLOTS = 64;
  localparam int SLOT_W = 6;
  localparam int LANES = 16;
  localparam int BANKS = 4;

  // element layout
  localparam int INDEX_W = 32;
  localparam int KEY_W = 33;
  localparam int VALUE_W = 256;
  localparam int ELEM_W = 288;
  localparam int BF16_W = 16;

  // credits and counters
  localparam int LIMIT_W = 7;
  localparam int COUNT_W = 32;
  localparam int COUNTERS = 9;
  localparam int STAGED = 3;
  localparam int EGRESS_DEPTH = 9;

  // crossings
  localparam int COMMIT_W = PEERS + PEERS * LIMIT_W;
  localparam int SNAP_W = COUNTERS * COUNT_W + COUNT_W + PEERS + PEERS * LIMIT_W;

endpackage
