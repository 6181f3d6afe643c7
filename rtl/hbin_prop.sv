module hbin_prop
  import hbin_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_sync_n,
  input  logic                      iss_clear,
  input  logic [15:0]               iss_z_min,
  input  logic [15:0]               iss_z_max,
  input  logic [1:0]                iss_mid_valid,
  input  logic [1:0][5:0]           iss_mid_word,
  input  logic [1:0][1:0]           iss_mid_mask,
  input  logic [1:0][1:0]           iss_ins_valid,
  input  logic [1:0][1:0][5:0]      iss_ins_word,
  input  logic [1:0][1:0][1:0]      iss_ins_mask,
  input  logic [16:0]               iss_coarse_widen,
  input  logic [3:0]                iss_coarse_valid,
  input  logic [3:0][4:0]           iss_coarse_tile,
  output logic [1:0]                mid_req_valid,
  output logic [1:0][5:0]           mid_req_addr,
  output logic [1:0][1:0]           mid_req_mask,
  output logic [1:0][63:0]          mid_req_bound,
  output logic [1:0]                mid_clear,
  output logic [3:0][31:0]          coarse_res,
  output logic [1:0][COALESCER_COUNT_BITS-1:0] coal_free
);

  // local reset
  logic rst_local_n;

  always_ff @(posedge clk) begin
    rst_local_n <= rst_sync_n;
  end

  // mid banks
  for (genvar m = 0; m < 2; m++) begin : mid
    logic             request_valid;
    logic [5:0]       request_word;
    logic [1:0]       request_mask;
    logic [1:0][31:0] request_bound;

    hbin_coalescer coalescer (
      .clk           (clk),
      .rst_local_n   (rst_local_n),
      .clear         (iss_clear),
      .z_min         (iss_z_min),
      .z_max         (iss_z_max),
      .take_valid    (iss_mid_valid[m]),
      .take_word     (iss_mid_word[m]),
      .take_mask     (iss_mid_mask[m]),
      .insert_valid  (iss_ins_valid[m]),
      .insert_word   (iss_ins_word[m]),
      .insert_mask   (iss_ins_mask[m]),
      .request_valid (request_valid),
      .request_word  (request_word),
      .request_mask  (request_mask),
      .request_bound (request_bound),
      .free_count    (coal_free[m])
    );

    // request register, drives the macro
    always_ff @(posedge clk) begin
      if (!rst_local_n) begin
        mid_req_valid[m] <= 1'b0;
      end else begin
        mid_req_valid[m] <= request_valid;
      end
    end

    always_ff @(posedge clk) begin
      mid_req_addr[m] <= request_word;
      mid_req_mask[m] <= request_mask;
      mid_req_bound[m] <= request_bound;
    end

    always_ff @(posedge clk) begin
      if (!rst_local_n) begin
        mid_clear[m] <= 1'b0;
      end else begin
        mid_clear[m] <= iss_clear;
      end
    end
  end

  // level 2 and 3
  hbin_coarse_store coarse_store (
    .clk         (clk),
    .rst_local_n (rst_local_n),
    .clear       (iss_clear),
    .z_min       (iss_z_min),
    .z_max       (iss_z_max),
    .widen_tiles (iss_coarse_widen),
    .lane_valid  (iss_coarse_valid),
    .lane_tile   (iss_coarse_tile),
    .lane_bound  (coarse_res)
  );

endmodule
