module hbin_gate_tb;

  hbin_tb bench ();

  // reach the bench by upward name
  hbin_reset_rule reset_rule ();
  hbin_coalescer_rule coalescer_rule ();

  // bank ports and gate enables, fine banks first
  logic [17:0] gate_request;
  logic [17:0] gate_clear;
  logic [17:0] gate_reset_n;
  logic [17:0] gate_enable;
  logic [4:0] request_history [18] = '{default: '0};
  logic [17:0] local_reset_n = '0;

  for (genvar index = 0; index < 16; index++) begin : g_fine_gate
    assign gate_request[index] = bench.dut.g_fine[index].bank.req_valid;
    assign gate_clear[index] = bench.dut.g_fine[index].bank.clear;
    assign gate_reset_n[index] = bench.dut.g_fine[index].bank.rst_sync_n;
    assign gate_enable[index] = bench.dut.g_fine[index].bank.clock_gate.enable;
  end

  for (genvar index = 0; index < 2; index++) begin : g_mid_gate
    assign gate_request[16 + index] = bench.dut.g_mid[index].bank.req_valid;
    assign gate_clear[16 + index] = bench.dut.g_mid[index].bank.clear;
    assign gate_reset_n[16 + index] = bench.dut.g_mid[index].bank.rst_sync_n;
    assign gate_enable[16 + index] = bench.dut.g_mid[index].bank.clock_gate.enable;
  end

  // a request keeps its bank busy for five cycles, through the read, the read
  // data register, the merge and write and the two cycles of its forwarding
  // entry. the local reset is the bank's reset input one edge late.
  always @(posedge bench.clk) begin
    for (int index = 0; index < 18; index++) begin
      request_history[index] = {request_history[index][3:0], gate_request[index]};
      if (bench.checking && gate_enable[index] && request_history[index] == 0 && !gate_clear[index] && local_reset_n[index]) begin
        bench.fail($sformatf("clock gate of %s bank %0d enabled with no request, write, clear or reset pending",
                             index < 16 ? "fine" : "mid", index < 16 ? index : index - 16));
      end
      local_reset_n[index] = gate_reset_n[index];
    end
  end

endmodule
