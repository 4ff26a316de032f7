// Sizes, register map and hash constants shared by every level.
package rob_pkg;

  // SIZES
  localparam int LANES = 4;
  localparam int DESC_BITS = 64;
  localparam int BUCKET_BITS = 10;
  localparam int TAG_BITS = 12;
  localparam int KEY_BITS = 128;
  localparam int STATUS_BITS = 2;
  localparam int WINDOWS = 64;             // active windows per bank, 16 to 64 in steps of 8
  localparam int SLOTS = 16;               // slots per window
  localparam int QUEUE_DEPTH = 8;          // each ingress queue, one per lane and bank
  localparam int BANK_INPUT_DEPTH = 8;
  localparam int EGRESS_DEPTH = 8;
  localparam int TIMEOUT_DEFAULT = 1024;

  // SCAN CHAINS
  localparam int BANK_SCAN_CHAINS = 10;
  localparam int TAGGER_SCAN_CHAINS = 6;
  localparam int TOP_OWN_SCAN_CHAINS = 20;
  localparam int TOP_SCAN_CHAINS = TOP_OWN_SCAN_CHAINS + LANES * BANK_SCAN_CHAINS + TAGGER_SCAN_CHAINS;

  // RELEASE STATUS
  localparam logic [1:0] STATUS_ORDERED = 2'd0;
  localparam logic [1:0] STATUS_LATE = 2'd1;
  localparam logic [1:0] STATUS_AHEAD = 2'd2;
  localparam logic [1:0] STATUS_DUPLICATE = 2'd3;

  // RING
  localparam logic [1:0] RING_OK = 2'd0;
  localparam logic [1:0] RING_CORE_IN_RESET = 2'd1;
  localparam logic [1:0] RING_NO_REGISTER = 2'd2;
  localparam logic [1:0] RING_ABORTED = 2'd3;

  localparam logic [7:0] NODE_KIND_TOP = 8'd1;
  localparam logic [7:0] NODE_KIND_TAGGER = 8'd2;
  localparam logic [7:0] NODE_KIND_BANK = 8'd3;

  // REGISTER ADDRESSES
  localparam logic [7:0] REG_NODE_INFO = 8'h00;

  localparam logic [7:0] REG_TOP_ACCEPTED = 8'h01;   // lanes at 0x01 to 0x04
  localparam logic [7:0] REG_TOP_RELEASED = 8'h05;   // lanes at 0x05 to 0x08
  localparam logic [7:0] REG_TOP_OVERFLOW = 8'h09;
  localparam logic [7:0] REG_TOP_STATUS = 8'h0A;

  localparam logic [7:0] REG_TAGGER_REQUESTS = 8'h01; // lanes at 0x01 to 0x04

  localparam logic [7:0] REG_BANK_TIMEOUT = 8'h01;
  localparam logic [7:0] REG_BANK_RELEASED = 8'h02;
  localparam logic [7:0] REG_BANK_CUT_THROUGH = 8'h03;
  localparam logic [7:0] REG_BANK_PARKED = 8'h04;
  localparam logic [7:0] REG_BANK_SKIPPED = 8'h05;
  localparam logic [7:0] REG_BANK_LATE = 8'h06;
  localparam logic [7:0] REG_BANK_AHEAD = 8'h07;
  localparam logic [7:0] REG_BANK_DUPLICATE = 8'h08;
  localparam logic [7:0] REG_BANK_FORCED = 8'h09;
  localparam logic [7:0] REG_BANK_ACTIVE_WINDOWS = 8'h0A;

  // HASH
  // Bucket bit i is the parity of the key bits that row i selects.
  localparam logic [KEY_BITS-1:0] HASH_MATRIX [BUCKET_BITS] = '{
    128'h6513270e269e0d37f2a74de452e6b438,
    128'hd23f0824128b2f330c5c7fd0a6a3a450,
    128'h9531985d5d9dc9f81818e811892f902b,
    128'h36f675cc81e74ef5e8e25d940ed90475,
    128'h6b0d549b6f03675a1600a35a099950d8,
    128'h8d116ece1738f7d93d9c172411e20b8f,
    128'h90c192cfd3ac94af0f21ddb66cad4a26,
    128'ha170b33839263059f28c105d1fb17c23,
    128'h0fd630f1f29d0da9953f48f1a09f76b5,
    128'h0cb1e29c658cda1495e60af593bd04cf
  };

endpackage
