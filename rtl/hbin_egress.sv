module hbin_egress
  import hbin_pkg::*;
(
  input  logic             clk,
  input  logic             rst_sync_n,
  input  logic             scan_en,
  input  logic             record_valid,
  input  logic             record_last,
  input  logic [23:0]      record_id,
  input  logic [1:0]       record_level,
  input  logic [3:0]       return_valid,
  input  logic [3:0][15:0] return_far,
  input  logic [3:0]       return_direction,
  input  logic [3:0][5:0]  return_tx,
  input  logic [3:0][5:0]  return_ty,
  input  logic             rec_ready,
  output logic [3:0]       rec_valid,
  output logic [255:0]     rec_data,
  output logic             set_done
);

  typedef struct packed {
    logic        last;
    logic [23:0] id;
    logic [1:0]  level;
  } meta_t;

  logic rst_local_n;

  always_ff @(posedge clk) begin
    rst_local_n <= rst_sync_n;
  end

  // slot pipe, issue edge to the lane return edge
  logic [4:0]  meta_valid;
  meta_t [4:0] meta;
  meta_t       meta_next;

  assign meta_next.last = record_last;
  assign meta_next.id = record_id;
  assign meta_next.level = record_level;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      meta_valid <= '0;
    end else begin
      meta_valid <= {meta_valid[3:0], record_valid};
    end
  end

  always_ff @(posedge clk) begin
    meta <= {meta[3:0], meta_next};
  end

  // first column of a split primitive
  // that column is odd, so only lanes 1 and 3 are ever held. hold register h
  // serves lane 2h+1.
  logic [1:0]       hold_valid;
  logic [1:0][15:0] hold_far;
  logic [1:0]       hold_direction;
  logic [1:0][5:0]  hold_tx;
  logic [1:0][5:0]  hold_ty;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      hold_valid <= '0;
    end else if (meta_valid[4] && !meta[4].last) begin
      hold_valid <= {return_valid[3], return_valid[1]};
    end else begin
      hold_valid <= '0;
    end
  end

  always_ff @(posedge clk) begin
    hold_far <= {return_far[3], return_far[1]};
    hold_direction <= {return_direction[3], return_direction[1]};
    hold_tx <= {return_tx[3], return_tx[1]};
    hold_ty <= {return_ty[3], return_ty[1]};
  end

  // record assembly
  logic             incoming_valid;
  logic [3:0]       incoming_lanes;
  logic [3:0][63:0] incoming_data;

  assign incoming_valid = meta_valid[4] && meta[4].last;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      incoming_lanes[k] = return_valid[k];
      incoming_data[k] = {meta[4].id, 9'd0, return_direction[k], meta[4].level, return_ty[k], return_tx[k],
                          return_far[k]};
    end
    for (int h = 0; h < 2; h++) begin
      if (!return_valid[2*h+1]) begin
        incoming_lanes[2*h+1] = hold_valid[h];
        incoming_data[2*h+1] = {meta[4].id, 9'd0, hold_direction[h], meta[4].level, hold_ty[h], hold_tx[h],
                                hold_far[h]};
      end
    end
  end

  // queue state
  // the live rec_ready only loads the output and skid registers. everything
  // else sees it one edge late, through ready_q.
  logic             ready_q;
  logic             out_valid;
  logic             out_valid_q;
  logic [3:0][63:0] out_data;
  logic             skid_valid;
  logic [3:0]       skid_lanes;
  logic [3:0][63:0] skid_data;
  logic             read_q;
  logic             memory_kept_q;
  logic [7:0]       buffer_count;
  logic [6:0]       write_pointer;
  logic [6:0]       read_pointer;

  always_ff @(posedge clk) begin
    ready_q <= rec_ready;
  end

  // record buffer read data
  // the read side holds the word last read from the macro, or the set last
  // taken by the bypass register. it is still unused after the edge that
  // loaded it, or when it was kept behind a full skid register while rec_ready
  // was low.
  logic             memory_valid;
  logic [3:0]       memory_lanes;
  logic [3:0][63:0] memory_data;
  logic [3:0][63:0] read_data;
  logic             bypass_q;
  logic             bypass_source_q;
  logic [3:0]       bypass_lanes;
  logic [3:0][63:0] bypass_data;

  assign memory_valid = read_q || bypass_q || (memory_kept_q && !ready_q);

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      if (bypass_source_q) begin
        memory_lanes[k] = bypass_lanes[k];
        memory_data[k] = bypass_data[k];
      end else begin
        memory_lanes[k] = read_data[k][39];
        memory_data[k] = {read_data[k][63:40], 9'd0, read_data[k][30:0]};
      end
    end
  end

  // buffer control, registered state only
  // a set that finds the macro empty and the read side with room goes to the
  // bypass register, which the read side takes at the next edge, as it would
  // take a row read at this one. through the macro it would come one edge
  // later, and the output register would stand empty for that edge.
  logic queued;
  logic read_room;
  logic bypass_write;
  logic buffer_write;
  logic buffer_read;
  logic direct;

  assign queued = skid_valid || memory_valid || buffer_count != 8'd0;
  assign read_room = !memory_valid || !skid_valid;
  assign bypass_write = incoming_valid && queued && buffer_count == 8'd0 && read_room;
  assign buffer_write = incoming_valid && queued && !bypass_write;
  assign direct = incoming_valid && !queued;
  assign buffer_read = buffer_count != 8'd0 && read_room;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      buffer_count <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      read_q <= 1'b0;
      bypass_q <= 1'b0;
      bypass_source_q <= 1'b0;
      memory_kept_q <= 1'b0;
      out_valid_q <= 1'b0;
    end else begin
      buffer_count <= buffer_count + 8'(buffer_write) - 8'(buffer_read);
      write_pointer <= write_pointer + 7'(buffer_write);
      read_pointer <= read_pointer + 7'(buffer_read);
      read_q <= buffer_read;
      bypass_q <= bypass_write;
      if (bypass_write || buffer_read) begin
        bypass_source_q <= bypass_write;
      end
      memory_kept_q <= memory_valid && skid_valid;
      out_valid_q <= out_valid;
    end
  end

  // bypass register, written only where the read side has room, so that a
  // kept word is never overwritten
  always_ff @(posedge clk) begin
    if (bypass_write) begin
      bypass_lanes <= incoming_lanes;
      bypass_data <= incoming_data;
    end
  end

  // next set in order after the skid register
  logic             candidate_valid;
  logic [3:0]       candidate_lanes;
  logic [3:0][63:0] candidate_data;

  assign candidate_valid = memory_valid || direct;
  assign candidate_lanes = memory_valid ? memory_lanes : incoming_lanes;
  assign candidate_data = memory_valid ? memory_data : incoming_data;

  // output and skid registers
  logic out_load;
  logic skid_load;

  assign out_load = !out_valid || rec_ready;
  assign skid_load = skid_valid == out_load;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      out_valid <= 1'b0;
      rec_valid <= '0;
    end else if (out_load) begin
      out_valid <= skid_valid || candidate_valid;
      rec_valid <= skid_valid ? skid_lanes : (candidate_valid ? candidate_lanes : 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_data <= skid_valid ? skid_data : candidate_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      skid_valid <= 1'b0;
    end else if (skid_load) begin
      skid_valid <= candidate_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid_lanes <= candidate_lanes;
      skid_data <= candidate_data;
    end
  end

  assign rec_data = out_data;
  assign set_done = ready_q && out_valid_q;

  // record buffer
  logic buffer_clk;

  hbin_clock_gate buffer_gate (
    .clk         (clk),
    .enable      (buffer_write || buffer_read || !rst_local_n),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  for (genvar k = 0; k < LANES; k++) begin : g_buffer
    hbin_regfile #(
      .WORDS (BUFFER_WORDS)
    ) memory (
      .clk           (buffer_clk),
      .read_enable   (buffer_read),
      .read_address  (read_pointer),
      .read_data     (read_data[k]),
      .write_enable  (buffer_write),
      .write_address (write_pointer),
      .write_data    ({incoming_data[k][63:40], incoming_lanes[k], incoming_data[k][38:0]}),
      .write_mask    ({64{1'b1}})
    );
  end

  // buffer bounds
  always_ff @(posedge clk) begin
    if (rst_local_n) begin
      assert (!buffer_write || buffer_count < 8'(BUFFER_WORDS));
      assert (!(bypass_write && buffer_read));
      assert (!skid_valid || out_valid);
    end
  end

endmodule
