module hbin_lane
  import hbin_pkg::*;
(
  input  logic             clk,
  input  logic             rst_sync_n,
  input  logic             issue_valid,
  input  logic [1:0]       issue_target,
  input  logic [1:0]       issue_bank,
  input  logic [6:0]       issue_word,
  input  logic             issue_half,
  input  logic [5:0]       issue_tx,
  input  logic [5:0]       issue_ty,
  input  logic [15:0]      issue_z_min,
  input  logic [15:0]      issue_z_max,
  input  logic             issue_direction,
  input  logic             issue_clear,
  output logic             bank_clear,
  output logic [3:0]       bank_valid,
  output logic [6:0]       bank_address,
  output logic [1:0]       bank_mask,
  output logic [63:0]      bank_bound,
  input  logic [3:0]       bank_result_valid,
  input  logic [3:0][63:0] bank_result,
  input  logic             mid_result_valid,
  input  logic [31:0]      mid_result,
  input  logic [31:0]      coarse_result,
  output logic             return_valid,
  output logic [15:0]      return_far,
  output logic             return_direction,
  output logic [5:0]       return_tx,
  output logic [5:0]       return_ty
);

  typedef struct packed {
    logic [1:0] target;
    logic [1:0] bank;
    logic       half;
    logic       direction;
    logic [5:0] tx;
    logic [5:0] ty;
  } tag_t;

  logic        rst_local_n;
  logic [31:0] request_pair;
  tag_t        tag_next;
  tag_t [3:0]  tag;
  logic [3:0]  tag_valid;

  always_ff @(posedge clk) begin
    rst_local_n <= rst_sync_n;
  end

  // request register
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      bank_clear <= 1'b0;
      bank_valid <= '0;
    end else begin
      bank_clear <= issue_clear;
      for (int j = 0; j < 4; j++) begin
        bank_valid[j] <= issue_valid && issue_target == TARGET_FINE && issue_bank == 2'(j);
      end
    end
  end

  always_ff @(posedge clk) begin
    bank_address <= issue_word;
    bank_mask <= issue_half ? 2'b10 : 2'b01;
    request_pair <= {issue_z_max, issue_z_min};
  end

  assign bank_bound = {request_pair, request_pair};

  // tag pipe, request register to the edge before the return
  always_comb begin
    tag_next.target = issue_target;
    tag_next.bank = issue_bank;
    tag_next.half = issue_half;
    tag_next.direction = issue_direction;
    tag_next.tx = issue_tx;
    tag_next.ty = issue_ty;
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[2:0], issue_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag <= {tag[2:0], tag_next};
  end

  // return select
  // The far bound's source is decoded one stage early into a one-hot select:
  // 16 fields of the four fine words (bank, half, bound), then two of the mid
  // result and two of the coarse result. The return register takes an AND-OR
  // of the fields under the registered select.
  localparam int SOURCES = 20;

  // the half is decoded into the select one stage earlier
  // verilator lint_off UNUSEDSIGNAL
  tag_t                    last_tag;
  // verilator lint_on UNUSEDSIGNAL
  logic [SOURCES-1:0]      select_next;
  logic [SOURCES-1:0]      return_select;
  logic [SOURCES-1:0][15:0] field;
  logic [15:0]             far_next;

  assign last_tag = tag[3];

  always_comb begin
    logic far_field;
    far_field = ~tag[2].direction;
    select_next = '0;
    case (tag[2].target)
      TARGET_FINE: select_next[5'({tag[2].bank, tag[2].half, far_field})] = 1'b1;
      TARGET_MID: select_next[16 + int'(far_field)] = 1'b1;
      default: select_next[18 + int'(far_field)] = 1'b1;
    endcase
  end

  always_ff @(posedge clk) begin
    return_select <= select_next;
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int f = 0; f < 4; f++) begin
        field[4 * b + f] = bank_result[b][16 * f +: 16];
      end
    end
    field[16] = mid_result[15:0];
    field[17] = mid_result[31:16];
    field[18] = coarse_result[15:0];
    field[19] = coarse_result[31:16];
  end

  always_comb begin
    far_next = '0;
    for (int i = 0; i < SOURCES; i++) begin
      far_next = far_next | (return_select[i] ? field[i] : 16'h0000);
    end
  end

  // return register
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= tag_valid[3];
    end
  end

  always_ff @(posedge clk) begin
    return_far <= far_next;
    return_direction <= last_tag.direction;
    return_tx <= last_tag.tx;
    return_ty <= last_tag.ty;
  end

  always_ff @(posedge clk) begin
    if (rst_local_n && tag_valid[3] && last_tag.target == TARGET_FINE) begin
      assert (bank_result_valid[last_tag.bank]);
    end
    if (rst_local_n && tag_valid[3] && last_tag.target == TARGET_MID) begin
      assert (mid_result_valid);
    end
  end

endmodule
