// Port trace of one bench run. At every rising clock edge after reset the
// top folds prim_ready, and each record lane that transfers with its data,
// into a 64-bit digest, and at the end of the run it prints the digest with
// the counts of refused cycles (prim_valid high and prim_ready low) and of
// transferred records. Two designs whose runs print the same line stalled the
// port in the same cycles and sent the same records in the same cycles. A
// second digest, the order digest, folds only each transferred record's lane
// and data, with no edge number: two runs with the same order digest sent the
// same records in the same order, in whichever cycles.
module hbin_trace_tb;

  hbin_tb bench ();

  localparam logic [63:0] PRIME = 64'h0000_0100_0000_01b3;

  logic [63:0] digest = 64'hcbf2_9ce4_8422_2325;
  logic [63:0] order = 64'hcbf2_9ce4_8422_2325;
  longint edges = 0;
  longint refused = 0;
  longint records = 0;

  function automatic logic [63:0] fold(logic [63:0] value, logic [63:0] word);
    return (value ^ word) * PRIME;
  endfunction

  always @(posedge bench.clk) begin
    if (bench.rst_n) begin
      edges++;
      digest = fold(digest, {62'(edges), bench.prim_valid, bench.prim_ready});
      if (bench.prim_valid && !bench.prim_ready) begin
        refused++;
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (bench.rec_valid[lane] && bench.rec_ready) begin
          records++;
          digest = fold(digest, {62'(edges), 2'(lane)});
          digest = fold(digest, bench.rec_data[64 * lane +: 64]);
          order = fold(order, 64'(lane));
          order = fold(order, bench.rec_data[64 * lane +: 64]);
        end
      end
    end
  end

  final begin
    $display("TRACE %s seed %0d: %0d edges, %0d refused cycles, %0d records, digest %016h, order %016h",
             bench.test_name, bench.seed, edges, refused, records, digest, order);
  end

endmodule
