module hbin_egress_tb;

  localparam int PIPE_DEPTH = 5;
  localparam int CAPACITY = 130;
  localparam int MINIMUM_SETS = 5000;
  localparam int MINIMUM_BYPASS_HITS = 200;
  localparam int ERRORS_SHOWN = 20;

  typedef enum int {
    READY_ALWAYS,
    READY_SINGLE_LOW,
    READY_LONG_LOW,
    READY_TOGGLE,
    READY_RANDOM,
    READY_PATTERNS
  } pattern_t;

  typedef enum int {
    PATH_DIRECT,
    PATH_BYPASS,
    PATH_BUFFER,
    PATHS
  } path_t;

  typedef struct {
    bit               valid;
    bit               last;
    logic [23:0]      id;
    logic [1:0]       level;
    logic [3:0]       lanes;
    logic [3:0][15:0] far;
    logic [3:0]       direction;
    logic [3:0][5:0]  tx;
    logic [3:0][5:0]  ty;
  } slot_t;

  typedef struct {
    logic [3:0]       lanes;
    logic [3:0][63:0] data;
    int               assembled;
  } set_t;

  logic             clk;
  logic             rst_sync_n = 1'b0;
  logic             scan_en = 1'b0;
  logic             record_valid = 1'b0;
  logic             record_last = 1'b0;
  logic [23:0]      record_id = '0;
  logic [1:0]       record_level = '0;
  logic [3:0]       return_valid = '0;
  logic [3:0][15:0] return_far = '0;
  logic [3:0]       return_direction = '0;
  logic [3:0][5:0]  return_tx = '0;
  logic [3:0][5:0]  return_ty = '0;
  logic             rec_ready = 1'b0;
  logic [3:0]       rec_valid;
  logic [255:0]     rec_data;
  logic             set_done;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  hbin_egress dut (
    .clk              (clk),
    .rst_sync_n       (rst_sync_n),
    .scan_en          (scan_en),
    .record_valid     (record_valid),
    .record_last      (record_last),
    .record_id        (record_id),
    .record_level     (record_level),
    .return_valid     (return_valid),
    .return_far       (return_far),
    .return_direction (return_direction),
    .return_tx        (return_tx),
    .return_ty        (return_ty),
    .rec_ready        (rec_ready),
    .rec_valid        (rec_valid),
    .rec_data         (rec_data),
    .set_done         (set_done)
  );

  // random numbers, xorshift64
  longint unsigned random_state;

  function automatic longint unsigned random_bits();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int pick(input int low, input int high);
    logic [31:0] span;
    span = 32'(high - low + 1);
    return low + int'(random_bits() % {32'd0, span});
  endfunction

  function automatic bit chance(input int percent);
    return pick(0, 99) < percent;
  endfunction

  // bench state
  // cycle is the index of the next rising edge; every input is set and every
  // output is judged in the half cycle before it
  int       cycle = 0;
  int       errors = 0;
  bit       checking = 1'b0;
  bit       issuing = 1'b0;
  pattern_t pattern = READY_ALWAYS;

  slot_t issued [8];
  set_t  expected [$];

  int sets_issued = 0;
  int transferred = 0;
  int transferred_through [4];
  int credit_limit = CAPACITY;
  int peak_held = 0;
  int peak_outstanding = 0;

  bit               transfer_before = 1'b0;
  bit               blocked_before = 1'b0;
  logic [3:0]       blocked_lanes;
  logic [255:0]     blocked_data;

  int path_sets [READY_PATTERNS][PATHS];
  int bypass_hits = 0;
  string pattern_name [READY_PATTERNS] = '{"always high", "single low edges", "long low stretches", "toggling",
                                           "random 20-80%"};
  string path_name [PATHS] = '{"direct", "bypass", "buffer"};

  function automatic void error(input string what);
    errors++;
    if (errors <= ERRORS_SHOWN) begin
      $display("FAIL edge %0d (%s): %s", cycle, pattern_name[pattern], what);
    end
  endfunction

  function automatic logic [63:0] record(input logic [23:0] id, input logic [1:0] level, input logic direction,
                                         input logic [5:0] ty, input logic [5:0] tx, input logic [15:0] far);
    return {id, 9'd0, direction, level, ty, tx, far};
  endfunction

  // slot choice
  // every field is random on every lane, valid or not, so that a lane taken
  // from the wrong place shows
  function automatic slot_t random_slot(input bit valid, input bit last, input logic [3:0] lanes);
    slot_t slot;
    slot.valid = valid;
    slot.last = last;
    slot.id = 24'(random_bits());
    slot.level = 2'(random_bits());
    slot.lanes = lanes;
    slot.far = 64'(random_bits());
    slot.direction = 4'(random_bits());
    slot.tx = 24'(random_bits());
    slot.ty = 24'(random_bits());
    return slot;
  endfunction

  function automatic slot_t idle_slot();
    return random_slot(1'b0, 1'(random_bits()), 4'(random_bits()));
  endfunction

  slot_t second_column;
  bit    second_due = 1'b0;
  int    burst_left = 0;
  int    pause_left = 0;

  // a split primitive's first column carries lanes 1 and 3, its second column
  // lanes 0 and 2 in the next slot, with the same id and level
  function automatic slot_t choose_slot();
    logic [3:0] lanes;
    slot_t slot;
    int outstanding;

    if (second_due) begin
      second_due = 1'b0;
      sets_issued++;
      return second_column;
    end
    if (!issuing) begin
      return idle_slot();
    end
    if (pause_left > 0) begin
      pause_left--;
      return idle_slot();
    end
    // with rec_ready always high, a long pause would drain every backlog with
    // no set behind it, and the bypass would go unused
    if (burst_left == 0) begin
      burst_left = pick(10, 200);
      pause_left = chance(30) && pattern != READY_ALWAYS ? pick(20, 300) : pick(0, 1);
      return idle_slot();
    end
    burst_left--;
    if (chance(8)) begin
      pause_left = chance(30) ? 1 : 0;
      return idle_slot();
    end

    // credit, freed two edges after a transfer
    outstanding = sets_issued - (cycle >= 2 ? transferred_through[(cycle - 2) % 4] : 0);
    if (outstanding + 1 > credit_limit) begin
      return idle_slot();
    end

    lanes = 4'(pick(1, 15));
    if (chance(12)) begin
      slot = random_slot(1'b1, 1'b0, lanes & 4'b1010);
      second_column = random_slot(1'b1, 1'b1, lanes & 4'b0101);
      second_column.id = slot.id;
      second_column.level = slot.level;
      second_due = 1'b1;
      return slot;
    end
    sets_issued++;
    return random_slot(1'b1, 1'b1, lanes);
  endfunction

  // rec_ready choice
  bit ready_stretch = 1'b1;
  int stretch_left = 0;
  int ready_percent = 50;
  int backlog_left = 0;

  function automatic bit choose_ready();
    if (backlog_left > 0) begin
      backlog_left--;
      return 1'b0;
    end
    case (pattern)
      READY_ALWAYS: return 1'b1;
      READY_SINGLE_LOW: return !rec_ready || !chance(10);
      READY_LONG_LOW: begin
        if (stretch_left == 0) begin
          ready_stretch = !ready_stretch;
          stretch_left = ready_stretch ? pick(20, 300) : pick(150, 450);
        end
        stretch_left--;
        return ready_stretch;
      end
      READY_TOGGLE: return !rec_ready;
      default: return chance(ready_percent);
    endcase
  endfunction

  // set assembled from a last slot and, after a first column, its held lanes
  function automatic set_t assemble(input slot_t slot, input slot_t first_column);
    set_t set;
    set.lanes = slot.lanes;
    set.assembled = cycle;
    for (int k = 0; k < 4; k++) begin
      set.data[k] = record(slot.id, slot.level, slot.direction[k], slot.ty[k], slot.tx[k], slot.far[k]);
    end
    if (first_column.valid && !first_column.last) begin
      for (int k = 1; k < 4; k += 2) begin
        if (first_column.lanes[k]) begin
          set.lanes[k] = 1'b1;
          set.data[k] = record(slot.id, slot.level, first_column.direction[k], first_column.ty[k], first_column.tx[k],
                               first_column.far[k]);
        end
      end
    end
    return set;
  endfunction

  // port checks for the coming edge
  function automatic void check_edge();
    bit offered;
    bit transfer;
    set_t head;

    offered = rec_valid != 4'd0;
    transfer = offered && rec_ready;

    if (set_done !== transfer_before) begin
      error($sformatf("set_done %b, expected %b", set_done, transfer_before));
    end

    if (blocked_before) begin
      if (rec_valid !== blocked_lanes) begin
        error($sformatf("rec_valid changed from %b to %b while rec_ready was low", blocked_lanes, rec_valid));
      end else begin
        for (int k = 0; k < 4; k++) begin
          if (rec_valid[k] && rec_data[64*k +: 64] !== blocked_data[64*k +: 64]) begin
            error($sformatf("lane %0d changed from %h to %h while rec_ready was low", k, blocked_data[64*k +: 64],
                            rec_data[64*k +: 64]));
          end
        end
      end
    end

    // the head set, offered at every high edge after the one that assembled it
    if (offered) begin
      if (expected.size() == 0) begin
        error($sformatf("rec_valid %b with no set due", rec_valid));
      end else begin
        head = expected[0];
        if (rec_valid !== head.lanes) begin
          error($sformatf("rec_valid %b, expected %b (id %h, assembled at edge %0d)", rec_valid, head.lanes,
                          head.data[0][63:40], head.assembled));
        end else begin
          for (int k = 0; k < 4; k++) begin
            if (head.lanes[k] && rec_data[64*k +: 64] !== head.data[k]) begin
              error($sformatf("lane %0d record %h, expected %h (assembled at edge %0d)", k, rec_data[64*k +: 64],
                              head.data[k], head.assembled));
            end
          end
        end
      end
    end else if (rec_ready && expected.size() != 0 && expected[0].assembled < cycle) begin
      error($sformatf("rec_ready high and no set offered, the head set was assembled at edge %0d",
                      expected[0].assembled));
    end

    if (transfer && expected.size() != 0) begin
      void'(expected.pop_front());
    end
    transferred += int'(transfer);
    transferred_through[cycle % 4] = transferred;
    transfer_before = transfer;
    blocked_before = offered && !rec_ready;
    blocked_lanes = rec_valid;
    blocked_data = rec_data;
  endfunction

  // one edge: inputs, checks, then the set this edge assembles
  task automatic step();
    slot_t slot;
    slot_t returning;
    slot_t first_column;
    set_t set;
    path_t path;

    @(negedge clk);
    rec_ready = choose_ready();
    slot = choose_slot();
    issued[cycle % 8] = slot;
    record_valid = slot.valid;
    record_last = slot.last;
    record_id = slot.id;
    record_level = slot.level;

    returning = issued[(cycle + 8 - PIPE_DEPTH) % 8];
    first_column = issued[(cycle + 8 - PIPE_DEPTH - 1) % 8];
    return_valid = returning.valid ? returning.lanes : 4'd0;
    return_far = returning.far;
    return_direction = returning.direction;
    return_tx = returning.tx;
    return_ty = returning.ty;

    if (checking) begin
      check_edge();
    end

    if (returning.valid && returning.last) begin
      set = assemble(returning, first_column);
      expected.push_back(set);

      // path counts read the egress's own decision; the checks use the ports only
      path = dut.direct ? PATH_DIRECT : (dut.bypass_write ? PATH_BYPASS : PATH_BUFFER);
      path_sets[pattern][path]++;
      if (path == PATH_BYPASS && set.lanes[2] && set.data[2][53]) begin
        bypass_hits++;
      end
    end

    if (expected.size() > peak_held) begin
      peak_held = expected.size();
    end
    if (sets_issued - transferred > peak_outstanding) begin
      peak_outstanding = sets_issued - transferred;
    end
    cycle++;
  endtask

  function automatic void shuffle(ref pattern_t order [READY_PATTERNS]);
    pattern_t swap;
    int other;
    for (int i = READY_PATTERNS - 1; i > 0; i--) begin
      other = pick(0, i);
      swap = order[i];
      order[i] = order[other];
      order[other] = swap;
    end
  endfunction

  initial begin
    int seed;
    int rounds;
    int length;
    int run;
    int drain;
    int sets;
    pattern_t order [READY_PATTERNS];

    seed = 1;
    rounds = 4;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("rounds=%d", rounds));
    random_state = {32'h9e3779b9, 32'(seed)};
    repeat (8) begin
      void'(random_bits());
    end
    $display("hbin_egress seed %0d, %0d rounds", seed, rounds);

    for (int i = 0; i < 8; i++) begin
      issued[i] = idle_slot();
    end
    for (int i = 0; i < 4; i++) begin
      transferred_through[i] = 0;
    end
    for (int p = 0; p < READY_PATTERNS; p++) begin
      order[p] = pattern_t'(p);
      for (int q = 0; q < PATHS; q++) begin
        path_sets[p][q] = 0;
      end
    end

    // reset, then two edges for the egress's own reset register
    // the registers hold random values until the first reset edge reaches them
    $assertoff;
    repeat (4) begin
      step();
    end
    $asserton;
    rst_sync_n = 1'b1;
    repeat (2) begin
      step();
    end
    checking = 1'b1;

    // segments carry their backlog into the next pattern
    issuing = 1'b1;
    for (int round = 0; round < rounds; round++) begin
      shuffle(order);
      for (int p = 0; p < READY_PATTERNS; p++) begin
        pattern = order[p];
        ready_percent = pick(20, 80);
        stretch_left = 0;
        credit_limit = chance(50) ? CAPACITY : CAPACITY - 2;
        length = pick(2000, 4000);

        // with rec_ready always high a set queues only behind a backlog, so
        // those segments start a run of high edges after a few low ones
        while (length > 0) begin
          run = pattern == READY_ALWAYS ? pick(400, 1000) : length;
          backlog_left = pattern == READY_ALWAYS ? pick(20, 100) : 0;
          repeat (run) begin
            step();
          end
          length -= run;
        end
      end
    end

    // drain, then watch for sets that should not be there
    issuing = 1'b0;
    pattern = READY_ALWAYS;
    drain = 0;
    while ((expected.size() != 0 || second_due || sets_issued != transferred) && drain < 1000) begin
      step();
      drain++;
    end
    pattern = READY_RANDOM;
    repeat (50) begin
      step();
    end

    if (expected.size() != 0 || sets_issued != transferred) begin
      error($sformatf("%0d sets issued, %0d left the egress", sets_issued, transferred));
    end
    if (transferred < MINIMUM_SETS) begin
      error($sformatf("only %0d sets checked", transferred));
    end
    for (int p = 0; p < READY_PATTERNS; p++) begin
      for (int q = 0; q < PATHS; q++) begin
        if (path_sets[p][q] == 0) begin
          error($sformatf("no set took the %s path with %s", path_name[q], pattern_name[p]));
        end
      end
    end
    if (bypass_hits < MINIMUM_BYPASS_HITS) begin
      error($sformatf("only %0d bypass sets with lane 2 valid and id bit 13 set", bypass_hits));
    end

    // counts
    $display("%8s %8s %8s %8s  %s", "sets", "direct", "bypass", "buffer", "rec_ready");
    for (int p = 0; p < READY_PATTERNS; p++) begin
      sets = path_sets[p][PATH_DIRECT] + path_sets[p][PATH_BYPASS] + path_sets[p][PATH_BUFFER];
      $display("%8d %8d %8d %8d  %s", sets, path_sets[p][PATH_DIRECT], path_sets[p][PATH_BYPASS],
               path_sets[p][PATH_BUFFER], pattern_name[p]);
    end
    $display("%0d sets checked in %0d edges, peak %0d held and %0d outstanding", transferred, cycle, peak_held,
             peak_outstanding);
    $display("%0d bypass sets with lane 2 valid and id bit 13 set", bypass_hits);

    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("%0d errors", errors);
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
