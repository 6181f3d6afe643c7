module hbin
  import hbin_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         prim_valid,
  input  logic [127:0] prim_data,
  output logic         prim_ready,
  output logic [3:0]   rec_valid,
  output logic [255:0] rec_data,
  input  logic         rec_ready,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out
);

  // chains are stitched after synthesis
  assign scan_out = '0;

  // reset, first stage
  logic rst_sync_n;

  hbin_reset reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_sync_n (rst_sync_n)
  );

  // ingress and configuration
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
  logic [1:0][COALESCER_COUNT_BITS-1:0] coal_free;
  logic                 set_done;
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

  // propagation unit, mid-bank requests and coarse store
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

  // mid banks
  logic [1:0]       mid_result_valid;
  logic [1:0][63:0] mid_result;

  for (genvar m = 0; m < MID_BANKS; m++) begin : g_mid
    hbin_bank #(
      .WORDS (64)
    ) bank (
      .clk        (clk),
      .rst_sync_n (rst_sync_n),
      .scan_en    (scan_en),
      .clear      (mid_clear[m]),
      .req_valid  (mid_request_valid[m]),
      .req_addr   (mid_request_address[m]),
      .req_mask   (mid_request_mask[m]),
      .req_bound  (mid_request_bound[m]),
      .res_valid  (mid_result_valid[m]),
      .res_word   (mid_result[m])
    );
  end

  // lanes
  // lane k owns fine banks 4k to 4k+3 and reads half k[0] of mid bank k[1].
  logic [3:0]            bank_clear;
  logic [3:0][3:0]       bank_valid;
  logic [3:0][6:0]       bank_address;
  logic [3:0][1:0]       bank_mask;
  logic [3:0][63:0]      bank_bound;
  logic [15:0]           bank_result_valid;
  logic [15:0][63:0]     bank_result;
  logic [3:0]            return_valid;
  logic [3:0][15:0]      return_far;
  logic [3:0]            return_direction;
  logic [3:0][5:0]       return_tx;
  logic [3:0][5:0]       return_ty;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    hbin_lane lane (
      .clk               (clk),
      .rst_sync_n        (rst_sync_n),
      .issue_valid       (lane_valid[k]),
      .issue_target      (lane_target[k]),
      .issue_bank        (lane_bank[k]),
      .issue_word        (lane_word[k]),
      .issue_half        (lane_half[k]),
      .issue_tx          (lane_tx[k]),
      .issue_ty          (lane_ty[k]),
      .issue_z_min       (issue_z_min),
      .issue_z_max       (issue_z_max),
      .issue_direction   (issue_direction),
      .issue_clear       (issue_clear),
      .bank_clear        (bank_clear[k]),
      .bank_valid        (bank_valid[k]),
      .bank_address      (bank_address[k]),
      .bank_mask         (bank_mask[k]),
      .bank_bound        (bank_bound[k]),
      .bank_result_valid (bank_result_valid[4*k +: 4]),
      .bank_result       (bank_result[4*k +: 4]),
      .mid_result_valid  (mid_result_valid[k/2]),
      .mid_result        (mid_result[k/2][32*(k%2) +: 32]),
      .coarse_result     (coarse_result[k]),
      .return_valid      (return_valid[k]),
      .return_far        (return_far[k]),
      .return_direction  (return_direction[k]),
      .return_tx         (return_tx[k]),
      .return_ty         (return_ty[k])
    );
  end

  // fine banks, bank b = {ty[0], tx[0], ty[1], tx[1]}
  for (genvar b = 0; b < 16; b++) begin : g_fine
    hbin_bank #(
      .WORDS (128)
    ) bank (
      .clk        (clk),
      .rst_sync_n (rst_sync_n),
      .scan_en    (scan_en),
      .clear      (bank_clear[b/4]),
      .req_valid  (bank_valid[b/4][b%4]),
      .req_addr   (bank_address[b/4]),
      .req_mask   (bank_mask[b/4]),
      .req_bound  (bank_bound[b/4]),
      .res_valid  (bank_result_valid[b]),
      .res_word   (bank_result[b])
    );
  end

  // egress
  hbin_egress egress (
    .clk          (clk),
    .rst_sync_n   (rst_sync_n),
    .scan_en      (scan_en),
    .record_valid (record_valid),
    .record_last  (record_last),
    .record_id    (record_id),
    .record_level (record_level),
    .return_valid (return_valid),
    .return_far   (return_far),
    .return_direction (return_direction),
    .return_tx    (return_tx),
    .return_ty    (return_ty),
    .rec_ready    (rec_ready),
    .rec_valid    (rec_valid),
    .rec_data     (rec_data),
    .set_done     (set_done)
  );

endmodule
