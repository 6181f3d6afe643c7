module hbin_coalescer_rule;

  localparam int ENTRIES = hbin_pkg::COALESCER_ENTRIES;

  // An insert merges into the live entry of its word, and an entry that drains
  // is free after its edge, so between edges no two live entries of one
  // coalescer hold the same word. Each coalescer is reported once.
  bit reported [2];

  for (genvar index = 0; index < 2; index++) begin : g_coalescer
    always @(negedge bench.clk) begin
      if (bench.checking && bench.dut.prop.rst_local_n && !reported[index]) begin
        for (int first = 0; first < ENTRIES; first++) begin
          for (int second = first + 1; second < ENTRIES; second++) begin
            if (|bench.dut.prop.mid[index].coalescer.entry_mask[first]
                && |bench.dut.prop.mid[index].coalescer.entry_mask[second]
                && bench.dut.prop.mid[index].coalescer.entry_word[first]
                   == bench.dut.prop.mid[index].coalescer.entry_word[second]
                && !reported[index]) begin
              reported[index] = 1;
              bench.fail($sformatf("coalescer %0d holds word %0d in live entries %0d and %0d after edge %0d", index,
                                   bench.dut.prop.mid[index].coalescer.entry_word[first], first, second,
                                   bench.edge_number));
            end
          end
        end
      end
    end
  end

endmodule
