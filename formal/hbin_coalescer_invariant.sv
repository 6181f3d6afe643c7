module hbin_coalescer_invariant
  import hbin_pkg::*;
#(
  // role of each lemma: 0 left out, 1 asserted, 2 assumed
  parameter int COUNT = 1,
  parameter int WORDS = 1,
  parameter int ORDER = 1,
  parameter int OLDEST = 1,
  parameter int SPARES = 1
) (
  input  logic                                                clk,
  input  logic [COALESCER_ENTRIES-1:0]                        live,
  input  logic [COALESCER_ENTRIES-1:0]                        oldest,
  input  logic [COALESCER_ENTRIES-1:0][5:0]                   word,
  input  logic [COALESCER_ENTRIES-1:0][COALESCER_ENTRIES-1:0] older,
  input  logic [COALESCER_ENTRIES-1:0]                        lowest_free,
  input  logic [COALESCER_ENTRIES-1:0]                        highest_free,
  input  logic [COALESCER_COUNT_BITS-1:0]                     free_count,
  input  logic [COALESCER_COUNT_BITS-1:0]                     free_total
);

  localparam int ENTRIES = COALESCER_ENTRIES;
  localparam int ROLE_ASSERT = 1;
  localparam int ROLE_ASSUME = 2;

  logic count_held;
  logic words_distinct;
  logic order_transitive;
  logic oldest_found;
  logic spares_apart;

  // free count
  assign count_held = free_count == free_total;

  // one live entry for each word
  always_comb begin
    words_distinct = 1'b1;
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = i + 1; j < ENTRIES; j++) begin
        if (live[i] && live[j] && word[i] == word[j]) begin
          words_distinct = 1'b0;
        end
      end
    end
  end

  // age order
  always_comb begin
    order_transitive = 1'b1;
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        for (int k = 0; k < ENTRIES; k++) begin
          if (older[i][j] && older[j][k] && !older[i][k]) begin
            order_transitive = 1'b0;
          end
        end
      end
    end
  end

  // a drain always finds an entry
  assign oldest_found = !(|live) || |oldest;

  // Two free entries give two different spares. The solver does not find
  // this from the count inside a step, so it is a lemma of its own.
  assign spares_apart = free_total < COALESCER_COUNT_BITS'(2) || lowest_free != highest_free;

  if (COUNT == ROLE_ASSERT) begin : g_count
    always_ff @(posedge clk) assert (count_held);
  end else if (COUNT == ROLE_ASSUME) begin : g_count
    always_comb assume (count_held);
  end

  if (WORDS == ROLE_ASSERT) begin : g_words
    always_ff @(posedge clk) assert (words_distinct);
  end else if (WORDS == ROLE_ASSUME) begin : g_words
    always_comb assume (words_distinct);
  end

  if (ORDER == ROLE_ASSERT) begin : g_order
    always_ff @(posedge clk) assert (order_transitive);
  end else if (ORDER == ROLE_ASSUME) begin : g_order
    always_comb assume (order_transitive);
  end

  if (OLDEST == ROLE_ASSERT) begin : g_oldest
    always_ff @(posedge clk) assert (oldest_found);
  end else if (OLDEST == ROLE_ASSUME) begin : g_oldest
    always_comb assume (oldest_found);
  end

  if (SPARES == ROLE_ASSERT) begin : g_spares
    always_ff @(posedge clk) assert (spares_apart);
  end else if (SPARES == ROLE_ASSUME) begin : g_spares
    always_comb assume (spares_apart);
  end

endmodule
