module hbin_reset_rule;

  localparam logic [31:0] EMPTY_BOUND = {16'h0000, 16'hffff};

  // a missing reset repeats at every reset and the bench prints only its
  // first errors, so each register is reported once and every offender shows
  bit reported [string];

  task automatic check(string name, logic [543:0] value, logic [543:0] reset_value);
    if (value != reset_value && !reported.exists(name)) begin
      reported[name] = 1;
      bench.fail($sformatf("%s is 'h%0h after edge %0d, at which its reset was sampled low", name, value,
                           bench.edge_number));
    end
  endtask

  // every register is widened to the 544 bits of the coarse store
  // verilator lint_off WIDTHEXPAND

  // resets as each unit sampled them at the last edge
  logic first_reset_n;
  logic ingress_reset_n;
  logic select_reset_n;
  logic issue_reset_n;
  logic prop_reset_n;
  logic egress_reset_n;

  always @(posedge bench.clk) begin
    first_reset_n <= bench.dut.issue.rst_sync_n;
    ingress_reset_n <= bench.dut.ingress.rst_local_n;
    select_reset_n <= bench.dut.level_select.rst_local_n;
    issue_reset_n <= bench.dut.issue.rst_local_n;
    prop_reset_n <= bench.dut.prop.rst_local_n;
    egress_reset_n <= bench.dut.egress.rst_local_n;
  end

  // ingress
  always @(negedge bench.clk) begin
    if (bench.checking && !ingress_reset_n) begin
      check("hbin.ingress.origin_x", bench.dut.ingress.origin_x, '0);
      check("hbin.ingress.origin_y", bench.dut.ingress.origin_y, '0);
      check("hbin.ingress.direction", bench.dut.ingress.direction, '0);
    end
  end

  // level select
  always @(negedge bench.clk) begin
    if (bench.checking && !select_reset_n) begin
      check("hbin.level_select.issue_busy", bench.dut.level_select.issue_busy, '0);
      check("hbin.level_select.waiting_valid", bench.dut.level_select.waiting_valid, '0);
      check("hbin.level_select.slot_valid", bench.dut.level_select.slot_valid, '0);
      check("hbin.level_select.prop_slot_valid", bench.dut.level_select.prop_slot_valid, '0);
      check("hbin.level_select.slot_dropped", bench.dut.level_select.slot_dropped, '0);
    end
  end

  // issue
  // prim_ready is reset from the first stage, one edge ahead of the unit
  always @(negedge bench.clk) begin
    if (bench.checking && !first_reset_n) begin
      check("hbin.issue.prim_ready", bench.dut.issue.prim_ready, '0);
    end
    if (bench.checking && !issue_reset_n) begin
      check("hbin.issue.credit_count", bench.dut.issue.credit_count, '0);
    end
  end

  // propagation unit, coalescers and coarse store
  always @(negedge bench.clk) begin
    if (bench.checking && !prop_reset_n) begin
      check("hbin.prop.mid_req_valid", bench.dut.prop.mid_req_valid, '0);
      check("hbin.prop.mid_clear", bench.dut.prop.mid_clear, '0);
      check("hbin.prop.coarse_store.bound", bench.dut.prop.coarse_store.bound, {17{EMPTY_BOUND}});
    end
  end

  for (genvar index = 0; index < 2; index++) begin : g_coalescer
    always @(negedge bench.clk) begin
      if (bench.checking && !prop_reset_n) begin
        check($sformatf("hbin.prop.mid[%0d].coalescer.entry_mask", index),
              bench.dut.prop.mid[index].coalescer.entry_mask, '0);
        check($sformatf("hbin.prop.mid[%0d].coalescer.age", index), bench.dut.prop.mid[index].coalescer.age, '0);
        check($sformatf("hbin.prop.mid[%0d].coalescer.free_count", index),
              bench.dut.prop.mid[index].coalescer.free_count, hbin_pkg::COALESCER_ENTRIES);
      end
    end
  end

  // lanes
  for (genvar index = 0; index < 4; index++) begin : g_lane
    logic reset_n;

    always @(posedge bench.clk) begin
      reset_n <= bench.dut.g_lane[index].lane.rst_local_n;
    end

    always @(negedge bench.clk) begin
      if (bench.checking && !reset_n) begin
        check($sformatf("hbin.g_lane[%0d].lane.bank_clear", index), bench.dut.g_lane[index].lane.bank_clear, '0);
        check($sformatf("hbin.g_lane[%0d].lane.bank_valid", index), bench.dut.g_lane[index].lane.bank_valid, '0);
        check($sformatf("hbin.g_lane[%0d].lane.tag_valid", index), bench.dut.g_lane[index].lane.tag_valid, '0);
        check($sformatf("hbin.g_lane[%0d].lane.return_valid", index), bench.dut.g_lane[index].lane.return_valid, '0);
      end
    end
  end

  // fine banks
  for (genvar index = 0; index < 16; index++) begin : g_fine
    logic reset_n;

    always @(posedge bench.clk) begin
      reset_n <= bench.dut.g_fine[index].bank.rst_local_n;
    end

    always @(negedge bench.clk) begin
      if (bench.checking && !reset_n) begin
        check($sformatf("hbin.g_fine[%0d].bank.epoch", index), bench.dut.g_fine[index].bank.epoch, '0);
        check($sformatf("hbin.g_fine[%0d].bank.word_valid", index), bench.dut.g_fine[index].bank.word_valid, '0);
        check($sformatf("hbin.g_fine[%0d].bank.read_valid", index), bench.dut.g_fine[index].bank.read_valid, '0);
        check($sformatf("hbin.g_fine[%0d].bank.merge_valid", index), bench.dut.g_fine[index].bank.merge_valid, '0);
        check($sformatf("hbin.g_fine[%0d].bank.merge_write", index), bench.dut.g_fine[index].bank.merge_write, '0);
        check($sformatf("hbin.g_fine[%0d].bank.newer_valid", index), bench.dut.g_fine[index].bank.newer_valid, '0);
      end
    end
  end

  // mid banks
  for (genvar index = 0; index < 2; index++) begin : g_mid
    logic reset_n;

    always @(posedge bench.clk) begin
      reset_n <= bench.dut.g_mid[index].bank.rst_local_n;
    end

    always @(negedge bench.clk) begin
      if (bench.checking && !reset_n) begin
        check($sformatf("hbin.g_mid[%0d].bank.epoch", index), bench.dut.g_mid[index].bank.epoch, '0);
        check($sformatf("hbin.g_mid[%0d].bank.word_valid", index), bench.dut.g_mid[index].bank.word_valid, '0);
        check($sformatf("hbin.g_mid[%0d].bank.read_valid", index), bench.dut.g_mid[index].bank.read_valid, '0);
        check($sformatf("hbin.g_mid[%0d].bank.merge_valid", index), bench.dut.g_mid[index].bank.merge_valid, '0);
        check($sformatf("hbin.g_mid[%0d].bank.merge_write", index), bench.dut.g_mid[index].bank.merge_write, '0);
        check($sformatf("hbin.g_mid[%0d].bank.newer_valid", index), bench.dut.g_mid[index].bank.newer_valid, '0);
      end
    end
  end

  // egress
  always @(negedge bench.clk) begin
    if (bench.checking && !egress_reset_n) begin
      check("hbin.egress.meta_valid", bench.dut.egress.meta_valid, '0);
      check("hbin.egress.hold_valid", bench.dut.egress.hold_valid, '0);
      check("hbin.egress.buffer_count", bench.dut.egress.buffer_count, '0);
      check("hbin.egress.write_pointer", bench.dut.egress.write_pointer, '0);
      check("hbin.egress.read_pointer", bench.dut.egress.read_pointer, '0);
      check("hbin.egress.read_q", bench.dut.egress.read_q, '0);
      check("hbin.egress.memory_kept_q", bench.dut.egress.memory_kept_q, '0);
      check("hbin.egress.out_valid_q", bench.dut.egress.out_valid_q, '0);
      check("hbin.egress.out_valid", bench.dut.egress.out_valid, '0);
      check("hbin.egress.rec_valid", bench.dut.egress.rec_valid, '0);
      check("hbin.egress.skid_valid", bench.dut.egress.skid_valid, '0);
    end
  end

  // verilator lint_on WIDTHEXPAND

endmodule
