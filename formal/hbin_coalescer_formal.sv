module hbin_coalescer_formal
  import hbin_pkg::*;
#(
  parameter int COUNT = 1,
  parameter int WORDS = 1,
  parameter int ORDER = 1,
  parameter int OLDEST = 1,
  parameter int SPARES = 1
) (
  input  logic                clk,
  input  logic                rst_local_n,
  input  logic                clear,
  input  logic [15:0]         z_min,
  input  logic [15:0]         z_max,
  input  logic                take_valid,
  input  logic [5:0]          take_word,
  input  logic [1:0]          take_mask,
  input  logic [1:0]          insert_valid,
  input  logic [1:0][5:0]     insert_word,
  input  logic [1:0][1:0]     insert_mask
);

  logic                            request_valid;
  logic [5:0]                      request_word;
  logic [1:0]                      request_mask;
  logic [1:0][31:0]                request_bound;
  logic [COALESCER_COUNT_BITS-1:0] free_count;

  hbin_coalescer coalescer (
    .clk           (clk),
    .rst_local_n   (rst_local_n),
    .clear         (clear),
    .z_min         (z_min),
    .z_max         (z_max),
    .take_valid    (take_valid),
    .take_word     (take_word),
    .take_mask     (take_mask),
    .insert_valid  (insert_valid),
    .insert_word   (insert_word),
    .insert_mask   (insert_mask),
    .request_valid (request_valid),
    .request_word  (request_word),
    .request_mask  (request_mask),
    .request_bound (request_bound),
    .free_count    (free_count)
  );

  // input rules
  // the rules that hbin_coalescer asserts on its inputs, proven by the reserve task
  always_comb begin
    if (rst_local_n) begin
      assume (coalescer.free_total >= COALESCER_COUNT_BITS'(insert_valid[0]) + COALESCER_COUNT_BITS'(insert_valid[1]));
      assume (!(take_valid && |insert_valid));
      assume (!take_valid || take_mask != 2'b00);
      assume (!insert_valid[0] || insert_mask[0] != 2'b00);
      assume (!insert_valid[1] || insert_mask[1] != 2'b00);
      assume (!(clear && (take_valid || |insert_valid)));
    end
  end

  // lemmas
  hbin_coalescer_invariant #(
    .COUNT  (COUNT),
    .WORDS  (WORDS),
    .ORDER  (ORDER),
    .OLDEST (OLDEST),
    .SPARES (SPARES)
  ) invariant (
    .clk          (clk),
    .live         (coalescer.live),
    .oldest       (coalescer.oldest),
    .word         (coalescer.entry_word),
    .older        (coalescer.older),
    .lowest_free  (coalescer.lowest_free),
    .highest_free (coalescer.highest_free),
    .free_count   (free_count),
    .free_total   (coalescer.free_total)
  );

endmodule
