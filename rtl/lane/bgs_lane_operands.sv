// Operand select: the fixed slot schedule onto the evaluator array.
// Slot k runs on evaluator k mod N_EVAL in issue cycle k / N_EVAL. Every evaluator
// takes one source per cycle from the window, and the slots of the above-right group
// take the line-buffer read data straight from the bank select through one final 2:1
// level, because that path starts at the macro output in the same cycle.
module bgs_lane_operands
  import bgs_pkg::*;
  import bgs_tables_pkg::*;
(
  input  logic                   pipe_clk,
  input  logic [SLOTS-1:0]       issue_onehot,
  input  logic [191:0]           own_samples,
  input  logic [7:0]             own_bw_y,
  input  logic [3:0]             own_bw_cb,
  input  logic [3:0]             own_bw_cr,
  input  logic [63:0]            left_samples,
  input  logic [63:0]            right_samples,
  input  logic [63:0]            above_left_samples,
  input  logic [63:0]            above_samples,
  input  logic [63:0]            line_read_data,
  input  logic                   own_enable,
  input  logic                   left_enable,
  input  logic                   right_enable,
  input  logic                   above_left_enable,
  input  logic                   above_enable,
  input  logic                   above_right_enable,
  output logic [N_EVAL-1:0]      load,
  output logic [15:0]            operand [N_EVAL],
  output logic [13:0]            scale_y,
  output logic [5:0]             term_cb [16],
  output logic [5:0]             term_cr [16]
);

  localparam int GROUP_OWN = 0;
  localparam int GROUP_LEFT = 1;
  localparam int GROUP_RIGHT = 2;
  localparam int GROUP_ABOVE_LEFT = 3;
  localparam int GROUP_ABOVE = 4;
  localparam int GROUP_ABOVE_RIGHT = 5;
  localparam int GROUP_NONE = 6;

  function automatic int slot_group(input int slot);
    if (slot < N_SAMPLES) begin
      slot_group = GROUP_OWN;
    end else if (slot < 32) begin
      slot_group = 1 + (slot - N_SAMPLES) / 4;
    end else begin
      slot_group = GROUP_NONE;
    end
  endfunction

  logic [7:0] luma_floor;
  logic [7:0] luma_index;
  logic [13:0] issue_scale_y;
  logic issue_valid;

  // slot sources
  for (genvar e = 0; e < N_EVAL; e++) begin : g_eval
    logic [15:0] candidate [SLOTS];
    logic [SLOTS-1:0] used;
    logic [15:0] preselect;

    for (genvar c = 0; c < SLOTS; c++) begin : g_cycle
      localparam int SLOT = c * N_EVAL + e;
      localparam int GROUP = slot_group(SLOT);
      localparam int INDEX = (SLOT - N_SAMPLES) % 4;

      if (GROUP == GROUP_OWN) begin : g_own
        assign candidate[c] = own_samples[16 * SLOT +: 16];
        assign used[c] = own_enable;
      end else if (GROUP == GROUP_LEFT) begin : g_left
        assign candidate[c] = left_samples[16 * INDEX +: 16];
        assign used[c] = left_enable;
      end else if (GROUP == GROUP_RIGHT) begin : g_right
        assign candidate[c] = right_samples[16 * INDEX +: 16];
        assign used[c] = right_enable;
      end else if (GROUP == GROUP_ABOVE_LEFT) begin : g_above_left
        assign candidate[c] = above_left_samples[16 * INDEX +: 16];
        assign used[c] = above_left_enable;
      end else if (GROUP == GROUP_ABOVE) begin : g_above
        assign candidate[c] = above_samples[16 * INDEX +: 16];
        assign used[c] = above_enable;
      end else if (GROUP == GROUP_ABOVE_RIGHT) begin : g_above_right
        assign candidate[c] = '0;
        assign used[c] = above_right_enable;
      end else begin : g_unused
        assign candidate[c] = '0;
        assign used[c] = 1'b0;
      end
    end

    always_comb begin
      preselect = '0;
      for (int c = 0; c < SLOTS; c++) begin
        preselect = preselect | ({16{issue_onehot[c]}} & candidate[c]);
      end
    end

    assign load[e] = |(issue_onehot & used);

    // line-buffer data joins last
    if (slot_group(AR_CYCLE * N_EVAL + e) == GROUP_ABOVE_RIGHT) begin : g_line
      localparam int LINE_INDEX = AR_CYCLE * N_EVAL + e - 28;
      assign operand[e] = issue_onehot[AR_CYCLE] ? line_read_data[16 * LINE_INDEX +: 16] : preselect;
    end else begin : g_window
      assign operand[e] = preselect;
    end
  end

  // bandwidth scales, once per pixel
  // ECO 2 raises this floor to 16 * cfg_bw_floor.
  assign luma_floor = 8'd0;
  assign luma_index = (own_bw_y > luma_floor) ? own_bw_y : luma_floor;
  assign issue_scale_y = scale_lookup(luma_index);
  assign issue_valid = |issue_onehot;

  // shared scale and chroma terms beside the evaluators
  // A chroma distance has only 16 values, so each pixel gets the 16 terms of its own
  // chroma bandwidths and the evaluators look their term up instead of multiplying.
  always_ff @(posedge pipe_clk) begin
    if (issue_valid) begin
      scale_y <= issue_scale_y;
      for (int d = 0; d < 16; d++) begin
        term_cb[d] <= chroma_term_lookup({own_bw_cb, 4'(d)});
        term_cr[d] <= chroma_term_lookup({own_bw_cr, 4'(d)});
      end
    end
  end

endmodule
