package hbin_pkg;

  localparam int LANES = 4;
  localparam int MID_BANKS = 2;
  localparam int BUFFER_WORDS = 128;

  // 128 buffer rows plus the skid and output registers
  localparam int SET_CAPACITY = 130;

  // Coalescer depth and reservation (specification, Coalescer and
  // Reservation). prim_ready is high only while each coalescer holds at most
  // COALESCER_ADMIT live entries. Up to four primitives insert after that
  // decision; each of the first three adds at most one live entry net, since
  // its slot also drains one, and the fourth allocates two entries before the
  // entry that drains in its slot is free: 8 + 3 + 2 = 13.
  localparam int COALESCER_ENTRIES = 13;
  localparam int COALESCER_ADMIT = 8;
  localparam int COALESCER_COUNT_BITS = $clog2(COALESCER_ENTRIES + 1);

  // lane targets
  localparam logic [1:0] TARGET_FINE = 2'd0;
  localparam logic [1:0] TARGET_MID = 2'd1;
  localparam logic [1:0] TARGET_COARSE = 2'd2;

  // stage-1 slot, box clamped to the region, in level-0 tiles
  typedef struct packed {
    logic        clear;
    logic        placed;
    logic        split;
    logic [1:0]  level;
    logic [5:0]  tx0;
    logic [5:0]  ty0;
    logic [5:0]  tx1;
    logic [5:0]  ty1;
    logic [15:0] z_min;
    logic [15:0] z_max;
    logic        direction;
    logic [23:0] id;
  } slot_t;

  // the fields of the slot that the propagation unit reads
  typedef struct packed {
    logic        clear;
    logic        placed;
    logic        split;
    logic [1:0]  level;
    logic [5:0]  tx0;
    logic [5:0]  ty0;
    logic [5:0]  tx1;
    logic [5:0]  ty1;
    logic [15:0] z_min;
    logic [15:0] z_max;
  } prop_slot_t;

endpackage
