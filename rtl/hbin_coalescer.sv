module hbin_coalescer
  import hbin_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_local_n,
  input  logic                 clear,
  input  logic [15:0]          z_min,
  input  logic [15:0]          z_max,
  input  logic                 take_valid,
  input  logic [5:0]           take_word,
  input  logic [1:0]           take_mask,
  input  logic [1:0]           insert_valid,
  input  logic [1:0][5:0]      insert_word,
  input  logic [1:0][1:0]      insert_mask,
  output logic                 request_valid,
  output logic [5:0]           request_word,
  output logic [1:0]           request_mask,
  output logic [1:0][31:0]     request_bound,
  output logic [COALESCER_COUNT_BITS-1:0] free_count
);

  localparam int ENTRIES = COALESCER_ENTRIES;
  localparam int BITS = COALESCER_COUNT_BITS;
  localparam int PAIRS = ENTRIES * (ENTRIES - 1) / 2;
  localparam logic [31:0] EMPTY_BOUND = {16'h0000, 16'hffff};

  function automatic int pair_index(int first, int second);
    return first * (2 * ENTRIES - first - 1) / 2 + second - first - 1;
  endfunction

  // entry state
  logic [ENTRIES-1:0][1:0]       entry_mask;
  logic [ENTRIES-1:0][5:0]       entry_word;
  logic [ENTRIES-1:0][1:0][31:0] entry_bound;
  logic [PAIRS-1:0]              age;
  logic [ENTRIES-1:0]            live;
  logic [ENTRIES-1:0]            free;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      live[i] = |entry_mask[i];
      free[i] = ~live[i];
    end
  end

  // age order
  logic [ENTRIES-1:0][ENTRIES-1:0] older;
  logic [ENTRIES-1:0]              oldest;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        if (i < j) begin
          older[i][j] = age[pair_index(i, j)];
        end else if (i > j) begin
          older[i][j] = ~age[pair_index(j, i)];
        end else begin
          older[i][j] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      oldest[i] = live[i];
      for (int j = 0; j < ENTRIES; j++) begin
        if (live[j] && !older[i][j]) begin
          oldest[i] = 1'b0;
        end
      end
    end
  end

  // pair against every entry
  logic [ENTRIES-1:0][1:0] lower;
  logic [ENTRIES-1:0][1:0] higher;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int h = 0; h < 2; h++) begin
        lower[i][h] = z_min < entry_bound[i][h][15:0];
        higher[i][h] = z_max > entry_bound[i][h][31:16];
      end
    end
  end

  // take or drain
  logic [ENTRIES-1:0]  take_match;
  logic                drain;
  logic [ENTRIES-1:0]  drained;
  logic [ENTRIES-1:0]  leave;
  logic [5:0]          leave_word;
  logic [1:0]          leave_mask;
  logic [1:0][31:0]    leave_bound;
  logic [1:0]          leave_lower;
  logic [1:0]          leave_higher;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      take_match[i] = live[i] && entry_word[i] == take_word;
    end
  end

  assign drain = ~take_valid & ~clear & (|live);
  assign drained = drain ? oldest : '0;
  assign leave = take_valid ? take_match : drained;

  always_comb begin
    leave_word = '0;
    leave_mask = '0;
    leave_bound = '0;
    leave_lower = '0;
    leave_higher = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (leave[i]) begin
        leave_word = leave_word | entry_word[i];
        leave_mask = leave_mask | entry_mask[i];
        leave_bound = leave_bound | entry_bound[i];
        leave_lower = leave_lower | lower[i];
        leave_higher = leave_higher | higher[i];
      end
    end
    if (!(|leave)) begin
      leave_bound = {EMPTY_BOUND, EMPTY_BOUND};
      leave_lower = 2'b11;
      leave_higher = 2'b11;
    end
  end

  // a direct request folds its own widening into the entry it takes
  always_comb begin
    request_valid = take_valid | drain;
    request_word = leave_word;
    request_mask = leave_mask;
    request_bound = leave_bound;
    if (take_valid) begin
      request_word = take_word;
      request_mask = leave_mask | take_mask;
      for (int h = 0; h < 2; h++) begin
        if (take_mask[h] && leave_lower[h]) begin
          request_bound[h][15:0] = z_min;
        end
        if (take_mask[h] && leave_higher[h]) begin
          request_bound[h][31:16] = z_max;
        end
      end
    end
  end

  // inserts to one word share an entry
  logic                  same_word;
  logic [1:0]            combined_valid;
  logic [1:0][1:0]       combined_mask;

  assign same_word = &insert_valid && insert_word[0] == insert_word[1];

  always_comb begin
    combined_valid[0] = insert_valid[0];
    combined_mask[0] = insert_mask[0];
    combined_valid[1] = insert_valid[1] & ~same_word;
    combined_mask[1] = insert_mask[1];
    if (same_word) begin
      combined_mask[0] = insert_mask[0] | insert_mask[1];
    end
  end

  // an entry that drains in this slot is not widened again, so an insert to its word takes a new entry
  logic [1:0][ENTRIES-1:0] insert_match;
  logic [1:0]              hit;
  logic [1:0]              allocate;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      for (int i = 0; i < ENTRIES; i++) begin
        insert_match[k][i] = combined_valid[k] && live[i] && !drained[i] && entry_word[i] == insert_word[k];
      end
      hit[k] = |insert_match[k];
      allocate[k] = combined_valid[k] & ~hit[k];
    end
  end

  // insert 0 allocates the lowest free entry and insert 1 the highest
  logic [ENTRIES-1:0]      lowest_free;
  logic [ENTRIES-1:0]      highest_free;
  logic [1:0][ENTRIES-1:0] spare;
  logic [1:0][ENTRIES-1:0] target;
  logic [ENTRIES-1:0]      allocated;

  always_comb begin
    logic below;
    logic above;
    below = 1'b0;
    above = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      lowest_free[i] = free[i] & ~below;
      below = below | free[i];
      highest_free[ENTRIES-1-i] = free[ENTRIES-1-i] & ~above;
      above = above | free[ENTRIES-1-i];
    end
  end

  assign spare[0] = insert_valid[0] ? lowest_free : '0;
  assign spare[1] = insert_valid[1] ? highest_free : '0;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      target[k] = insert_match[k];
      if (allocate[k]) begin
        target[k] = spare[k];
      end
    end
  end

  assign allocated = (allocate[0] ? spare[0] : '0) | (allocate[1] ? spare[1] : '0);

  // entry update
  logic [ENTRIES-1:0]            write;
  logic [ENTRIES-1:0]            second;
  logic [ENTRIES-1:0][1:0]       write_mask;
  logic [ENTRIES-1:0][1:0][31:0] write_bound;

  // Both spare entries are written whether or not their insert hits, so that the bound write does
  // not wait for the hit. A spare that is not allocated stays free. This needs two free entries in
  // every slot with two inserts, which the reservation before acceptance provides.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      write[i] = insert_match[0][i] | insert_match[1][i] | spare[0][i] | spare[1][i];
      second[i] = insert_match[1][i] | spare[1][i];
      write_mask[i] = second[i] ? combined_mask[1] : combined_mask[0];
      for (int h = 0; h < 2; h++) begin
        write_bound[i][h] = live[i] ? entry_bound[i][h] : EMPTY_BOUND;
        if (write_mask[i][h] && (!live[i] || lower[i][h])) begin
          write_bound[i][h][15:0] = z_min;
        end
        if (write_mask[i][h] && (!live[i] || higher[i][h])) begin
          write_bound[i][h][31:16] = z_max;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (write[i]) begin
        entry_bound[i] <= write_bound[i];
      end
      if (spare[0][i] || spare[1][i]) begin
        entry_word[i] <= second[i] ? insert_word[1] : insert_word[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n || clear) begin
      entry_mask <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (leave[i]) begin
          entry_mask[i] <= 2'b00;
        end else if (target[0][i]) begin
          entry_mask[i] <= entry_mask[i] | combined_mask[0];
        end else if (target[1][i]) begin
          entry_mask[i] <= entry_mask[i] | combined_mask[1];
        end
      end
    end
  end

  // a new entry is younger than every other, and the second of two new entries is the younger
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      age <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        for (int j = i + 1; j < ENTRIES; j++) begin
          if (allocated[j]) begin
            age[pair_index(i, j)] <= 1'b1;
          end else if (allocated[i]) begin
            age[pair_index(i, j)] <= 1'b0;
          end
        end
      end
    end
  end

  // free entries after the edge
  always_ff @(posedge clk) begin
    if (!rst_local_n || clear) begin
      free_count <= BITS'(ENTRIES);
    end else begin
      free_count <= free_count + BITS'(|leave) - BITS'(allocate[0]) - BITS'(allocate[1]);
    end
  end

  // checks
  logic [BITS-1:0] free_total;

  always_comb begin
    free_total = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      free_total = free_total + BITS'(free[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_local_n) begin
      assert (free_count == free_total);
      // no insert finds its coalescer full: each insert of a slot takes a spare entry of its own,
      // whether or not it hits (specification, Reservation)
      assert (free_total >= BITS'(insert_valid[0]) + BITS'(insert_valid[1]));
      assert (!(take_valid && |insert_valid));
      assert (!take_valid || take_mask != 2'b00);
      assert (!insert_valid[0] || insert_mask[0] != 2'b00);
      assert (!insert_valid[1] || insert_mask[1] != 2'b00);
      assert (!(clear && (take_valid || |insert_valid)));
    end
  end

endmodule
