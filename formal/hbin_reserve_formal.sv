module hbin_reserve_formal
  import hbin_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         prim_valid,
  input  logic [127:0] prim_data,
  input  logic         set_done
);

  // reset, first stage
  logic rst_sync_n;

  hbin_reset reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_sync_n (rst_sync_n)
  );

  // ingress and configuration
  logic        prim_ready;
  logic        packet_valid;
  logic        packet_primitive;
  logic        packet_clear;
  logic [15:0] packet_x0;
  logic [15:0] packet_y0;
  logic [15:0] packet_x1;
  logic [15:0] packet_y1;
  logic [15:0] packet_z_min;
  logic [15:0] packet_z_max;
  logic [23:0] packet_id;
  logic [15:0] origin_x;
  logic [15:0] origin_y;
  logic        direction;

  hbin_ingress ingress (
    .clk              (clk),
    .rst_sync_n       (rst_sync_n),
    .prim_valid       (prim_valid),
    .prim_data        (prim_data),
    .prim_ready       (prim_ready),
    .packet_valid     (packet_valid),
    .packet_primitive (packet_primitive),
    .packet_clear     (packet_clear),
    .packet_x0        (packet_x0),
    .packet_y0        (packet_y0),
    .packet_x1        (packet_x1),
    .packet_y1        (packet_y1),
    .packet_z_min     (packet_z_min),
    .packet_z_max     (packet_z_max),
    .packet_id        (packet_id),
    .origin_x         (origin_x),
    .origin_y         (origin_y),
    .direction        (direction)
  );

  // stage 1
  logic       issue_busy;
  logic       split_found;
  logic       slot_valid;
  slot_t      slot;
  logic       prop_slot_valid;
  prop_slot_t prop_slot;
  logic       slot_dropped;

  hbin_level_select level_select (
    .clk              (clk),
    .rst_sync_n       (rst_sync_n),
    .packet_valid     (packet_valid),
    .packet_primitive (packet_primitive),
    .packet_clear     (packet_clear),
    .packet_x0        (packet_x0),
    .packet_y0        (packet_y0),
    .packet_x1        (packet_x1),
    .packet_y1        (packet_y1),
    .packet_z_min     (packet_z_min),
    .packet_z_max     (packet_z_max),
    .packet_id        (packet_id),
    .origin_x         (origin_x),
    .origin_y         (origin_y),
    .direction        (direction),
    .issue_busy       (issue_busy),
    .split_found      (split_found),
    .slot_valid       (slot_valid),
    .slot             (slot),
    .prop_slot_valid  (prop_slot_valid),
    .prop_slot        (prop_slot),
    .slot_dropped     (slot_dropped)
  );

  // issue
  // set_done is free in place of the egress, which can only hold prim_ready low
  logic [1:0][COALESCER_COUNT_BITS-1:0] coal_free;
  logic [3:0]           lane_valid;
  logic [3:0][1:0]      lane_target;
  logic [3:0][1:0]      lane_bank;
  logic [3:0][6:0]      lane_word;
  logic [3:0]           lane_half;
  logic [3:0][5:0]      lane_tx;
  logic [3:0][5:0]      lane_ty;
  logic                 issue_direction;
  logic                 issue_clear;
  logic [15:0]          issue_z_min;
  logic [15:0]          issue_z_max;
  logic                 prop_clear;
  logic [15:0]          prop_z_min;
  logic [15:0]          prop_z_max;
  logic [1:0]           mid_valid;
  logic [1:0][5:0]      mid_word;
  logic [1:0][1:0]      mid_mask;
  logic [1:0][1:0]      insert_valid;
  logic [1:0][1:0][5:0] insert_word;
  logic [1:0][1:0][1:0] insert_mask;
  logic [16:0]          coarse_widen;
  logic [3:0]           coarse_valid;
  logic [3:0][4:0]      coarse_tile;
  logic                 record_valid;
  logic                 record_last;
  logic [23:0]          record_id;
  logic [1:0]           record_level;

  hbin_issue issue (
    .clk              (clk),
    .rst_sync_n       (rst_sync_n),
    .prim_valid       (prim_valid),
    .prim_kind        (prim_data[127:126]),
    .prim_ready       (prim_ready),
    .packet_primitive (packet_primitive),
    .split_found      (split_found),
    .slot_valid       (slot_valid),
    .slot             (slot),
    .prop_slot_valid  (prop_slot_valid),
    .prop_slot        (prop_slot),
    .slot_dropped     (slot_dropped),
    .coal_free        (coal_free),
    .set_done         (set_done),
    .issue_busy       (issue_busy),
    .lane_valid       (lane_valid),
    .lane_target      (lane_target),
    .lane_bank        (lane_bank),
    .lane_word        (lane_word),
    .lane_half        (lane_half),
    .lane_tx          (lane_tx),
    .lane_ty          (lane_ty),
    .issue_direction  (issue_direction),
    .issue_clear      (issue_clear),
    .issue_z_min      (issue_z_min),
    .issue_z_max      (issue_z_max),
    .prop_clear       (prop_clear),
    .prop_z_min       (prop_z_min),
    .prop_z_max       (prop_z_max),
    .mid_valid        (mid_valid),
    .mid_word         (mid_word),
    .mid_mask         (mid_mask),
    .insert_valid     (insert_valid),
    .insert_word      (insert_word),
    .insert_mask      (insert_mask),
    .coarse_widen     (coarse_widen),
    .coarse_valid     (coarse_valid),
    .coarse_tile      (coarse_tile),
    .record_valid     (record_valid),
    .record_last      (record_last),
    .record_id        (record_id),
    .record_level     (record_level)
  );

  // propagation unit and coalescers
  logic [1:0]       mid_request_valid;
  logic [1:0][5:0]  mid_request_address;
  logic [1:0][1:0]  mid_request_mask;
  logic [1:0][63:0] mid_request_bound;
  logic [1:0]       mid_clear;
  logic [3:0][31:0] coarse_result;

  hbin_prop prop (
    .clk              (clk),
    .rst_sync_n       (rst_sync_n),
    .iss_clear        (prop_clear),
    .iss_z_min        (prop_z_min),
    .iss_z_max        (prop_z_max),
    .iss_mid_valid    (mid_valid),
    .iss_mid_word     (mid_word),
    .iss_mid_mask     (mid_mask),
    .iss_ins_valid    (insert_valid),
    .iss_ins_word     (insert_word),
    .iss_ins_mask     (insert_mask),
    .iss_coarse_widen (coarse_widen),
    .iss_coarse_valid (coarse_valid),
    .iss_coarse_tile  (coarse_tile),
    .mid_req_valid    (mid_request_valid),
    .mid_req_addr     (mid_request_address),
    .mid_req_mask     (mid_request_mask),
    .mid_req_bound    (mid_request_bound),
    .mid_clear        (mid_clear),
    .coarse_res       (coarse_result),
    .coal_free        (coal_free)
  );

  // stage-1 copies and the waiting register
  function automatic logic coherent(slot_t value);
    return !(value.clear && value.placed)
        && (!value.split || (value.placed && value.level == 2'd1))
        && (!value.placed || (value.tx0 <= value.tx1 && value.ty0 <= value.ty1));
  endfunction

  always_ff @(posedge clk) begin
    assert (!slot_valid
            || {slot.clear, slot.placed, slot.split, slot.level, slot.tx0, slot.ty0, slot.tx1, slot.ty1}
               == {prop_slot.clear, prop_slot.placed, prop_slot.split, prop_slot.level,
                   prop_slot.tx0, prop_slot.ty0, prop_slot.tx1, prop_slot.ty1});
    assert (!slot_valid || coherent(slot));
    assert (!level_select.waiting_valid || coherent(level_select.waiting));
  end

  // split slots
  logic waiting_primitive;

  assign waiting_primitive = issue_busy && level_select.waiting_valid && level_select.waiting.placed;

  always_ff @(posedge clk) begin
    assert (!(issue_busy && level_select.waiting_valid && level_select.waiting.split) || !prim_ready);
    assert (!(level_select.hold && packet_valid) || !prim_ready);
  end

  // coalescer checks
  localparam int LIVE_LIMIT = 12;
  localparam int PENDING_LIMIT = COALESCER_ADMIT + 4;
  localparam int PENDING_BITS = COALESCER_COUNT_BITS + 1;

  for (genvar m = 0; m < MID_BANKS; m++) begin : g_coalescer
    logic [COALESCER_ENTRIES-1:0]    live;
    logic [COALESCER_COUNT_BITS-1:0] live_count;
    logic [1:0]                      allocate;
    logic [PENDING_BITS-1:0]         pending;

    assign live = prop.mid[m].coalescer.live;
    assign allocate = prop.mid[m].coalescer.allocate;

    always_comb begin
      live_count = '0;
      for (int i = 0; i < COALESCER_ENTRIES; i++) begin
        live_count = live_count + COALESCER_COUNT_BITS'(live[i]);
      end
    end

    // The free count and the drain are assumed here. Both are proven on the
    // coalescer alone, under the input rules that hbin_coalescer asserts and
    // that this proof proves.
    hbin_coalescer_invariant #(
      .COUNT  (2),
      .WORDS  (0),
      .ORDER  (0),
      .OLDEST (2),
      .SPARES (0)
    ) invariant (
      .clk          (clk),
      .live         (live),
      .oldest       (prop.mid[m].coalescer.oldest),
      .word         (prop.mid[m].coalescer.entry_word),
      .older        (prop.mid[m].coalescer.older),
      .lowest_free  (prop.mid[m].coalescer.lowest_free),
      .highest_free (prop.mid[m].coalescer.highest_free),
      .free_count   (coal_free[m]),
      .free_total   (prop.mid[m].coalescer.free_total)
    );

    // live entries after the edge
    always_ff @(posedge clk) begin
      assert (live_count <= COALESCER_COUNT_BITS'(LIVE_LIMIT));
    end

    // A slot with an insert finds two free entries, so the highest entry is
    // never the lowest free one.
    always_ff @(posedge clk) begin
      assert (!(|insert_valid[m]) || live_count <= COALESCER_COUNT_BITS'(COALESCER_ENTRIES - 2));
    end

    // two new entries on top of 11 live, out of reset
    always_ff @(posedge clk) begin
      cover (prop.rst_local_n && live_count == COALESCER_COUNT_BITS'(LIVE_LIMIT - 1) && &allocate);
    end

    // live entries and the primitives that may still insert
    // The stage-1 slot inserts in this cycle, the ingress or waiting register
    // and the open port in later ones. Each adds at most one live entry net,
    // and the port opens only at COALESCER_ADMIT live entries or fewer.
    assign pending = PENDING_BITS'(COALESCER_ENTRIES) - PENDING_BITS'(coal_free[m])
                   + PENDING_BITS'(|insert_valid[m])
                   + PENDING_BITS'(packet_primitive)
                   + PENDING_BITS'(waiting_primitive)
                   + PENDING_BITS'(prim_ready);

    always_ff @(posedge clk) begin
      assert (pending <= PENDING_BITS'(PENDING_LIMIT));
    end
  end

endmodule
