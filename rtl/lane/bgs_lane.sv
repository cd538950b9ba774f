// Zebulon-BGS lane: scores every pixel of one stream against its model and neighbors.
// Pixels and models arrive through credited FIFOs and each column occupies the
// N_EVAL evaluators for SLOTS cycles. The kernels are summed into the own and
// neighbor scores, the classifier flags pick the update, and the updated models, the
// line-buffer words and the packed result flags leave in column order.
module bgs_lane
  import bgs_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  pix_valid,
  input  logic [23:0]           pix_data,
  input  logic                  pix_user,
  input  logic                  pix_last,
  input  logic                  pix_cut,
  output logic                  pix_credit,

  input  logic                  mdl_rd_valid,
  input  logic [MODEL_BITS-1:0] mdl_rd_data,
  output logic                  mdl_rd_credit,

  output logic                  mdl_wr_valid,
  output logic [MODEL_BITS-1:0] mdl_wr_data,
  output logic                  mdl_wr_end,
  input  logic                  mdl_wr_credit,

  output logic                  res_valid,
  output logic [31:0]           res_data,
  output logic                  res_user,
  output logic                  res_last,
  input  logic                  res_credit,

  input  logic [11:0]           cfg_width,
  input  logic [11:0]           cfg_height,
  input  logic [11:0]           cfg_t_own,
  input  logic [9:0]            cfg_t_nb,
  input  logic                  cfg_init,
  input  logic [7:0]            cfg_bw_init_y,
  input  logic [3:0]            cfg_bw_init_c,
  input  logic [3:0]            cfg_bw_floor,

  output logic                  sts_idle,
  output logic [15:0]           sts_frames,
  output logic [7:0]            sts_short_rows,
  output logic [7:0]            sts_long_rows,
  output logic [7:0]            sts_cut_frames,
  output logic [7:0]            sts_dropped,

  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [3:0]            scan_in,
  output logic [3:0]            scan_out
);

  localparam int PIXEL_ENTRY_BITS = 19;

  logic [PIXEL_ENTRY_BITS-1:0] pixel_head;
  logic [PIXEL_ENTRY_BITS-1:0] pixel_next;
  logic pixel_head_valid;
  logic pixel_next_valid;
  logic pixel_pop;

  logic model_head_valid;
  logic [MODEL_BITS-1:0] model_head;
  logic model_head_usable;
  logic model_pop;

  logic window_start;
  logic right_load;
  logic above_shift;
  logic [MODEL_BITS-1:0] own_model;
  logic own_usable;
  logic [63:0] left_samples;
  logic [63:0] right_samples;
  logic [63:0] above_left_samples;
  logic [63:0] above_samples;

  logic frame_open;
  logic pipe_clk;
  logic frame_done;
  logic retire;
  logic frame_complete;
  logic [11:0] t_own;
  logic [9:0] t_nb;
  logic [7:0] bw_init_y;
  logic [3:0] bw_init_c;

  logic [SLOTS-1:0] issue_onehot;
  logic token_scored;
  logic token_pass;
  logic token_cut;
  logic [COLUMN_BITS-1:0] token_column;
  logic [15:0] token_pixel;
  logic token_init;
  logic token_row_last;
  logic token_frame_last;
  logic token_beat_close;
  logic token_frame_first;
  logic own_enable;
  logic left_enable;
  logic right_enable;
  logic above_left_enable;
  logic above_enable;
  logic above_right_enable;

  logic line_read_next;
  logic [COLUMN_BITS-1:0] line_read_column;
  logic [LB_WORD_BITS-1:0] line_read_data;
  logic line_write;
  logic [COLUMN_BITS-1:0] line_write_column;
  logic [LB_WORD_BITS-1:0] line_write_data;

  logic [N_EVAL-1:0] load;
  logic [15:0] operand [N_EVAL];
  logic [13:0] scale_y;
  logic [5:0] term_cb [16];
  logic [5:0] term_cr [16];
  logic [N_EVAL-1:0] kernel_valid;
  logic [KERNEL_BITS-1:0] kernel [N_EVAL];

  logic flags_valid;
  logic own_background;
  logic neighbor_background;

  logic result_valid;
  logic result_flag;
  logic [4:0] result_bit;
  logic result_close;
  logic result_last;
  logic result_first;

  // input FIFOs
  bgs_lane_fifo #(
    .WIDTH        (PIXEL_ENTRY_BITS),
    .DEPTH        (PIX_CREDITS),
    .POINTER_BITS (2)
  ) u_pixel_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (pix_valid),
    .push_data  ({pix_user, pix_last, pix_cut, pix_data[7:0], pix_data[15:12], pix_data[23:20]}),
    .pop        (pixel_pop),
    .head_valid (pixel_head_valid),
    .head_data  (pixel_head),
    .next_valid (pixel_next_valid),
    .next_data  (pixel_next),
    .credit     (pix_credit)
  );

  bgs_lane_fifo #(
    .WIDTH        (MODEL_BITS),
    .DEPTH        (MDL_RD_CREDITS),
    .POINTER_BITS (2)
  ) u_model_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (mdl_rd_valid),
    .push_data  (mdl_rd_data),
    .pop        (model_pop),
    .head_valid (model_head_valid),
    .head_data  (model_head),
    .next_valid (),
    .next_data  (),
    .credit     (mdl_rd_credit)
  );

  assign model_head_usable = model_head[VALID_BIT] && model_head[BG_PTR_LSB +: 3] < 3'd6 && model_head[BL_PTR_LSB +: 3] < 3'd6;

  // control
  bgs_lane_ctrl u_ctrl (
    .clk                (clk),
    .rst_n              (rst_n),
    .pixel_valid        (pixel_head_valid),
    .pixel_cut          (pixel_head[16]),
    .pixel_user         (pixel_head[18]),
    .pixel_last         (pixel_head[17]),
    .pixel_value        (pixel_head[15:0]),
    .next_valid         (pixel_next_valid),
    .next_cut           (pixel_next[16]),
    .pixel_pop          (pixel_pop),
    .user_arrival       (pix_valid && pix_user && !pix_cut),
    .model_valid        (model_head_valid),
    .model_usable       (model_head_usable),
    .model_pop          (model_pop),
    .own_usable         (own_usable),
    .window_start       (window_start),
    .right_load         (right_load),
    .above_shift        (above_shift),
    .retire             (retire),
    .frame_done         (frame_done),
    .frame_complete     (frame_complete),
    .cfg_width          (cfg_width),
    .cfg_height         (cfg_height),
    .cfg_t_own          (cfg_t_own),
    .cfg_t_nb           (cfg_t_nb),
    .cfg_init           (cfg_init),
    .cfg_bw_init_y      (cfg_bw_init_y),
    .cfg_bw_init_c      (cfg_bw_init_c),
    .t_own              (t_own),
    .t_nb               (t_nb),
    .bw_init_y          (bw_init_y),
    .bw_init_c          (bw_init_c),
    .issue_onehot       (issue_onehot),
    .token_scored       (token_scored),
    .token_pass         (token_pass),
    .token_cut          (token_cut),
    .token_column       (token_column),
    .token_pixel        (token_pixel),
    .token_init         (token_init),
    .token_row_last     (token_row_last),
    .token_frame_last   (token_frame_last),
    .token_beat_close   (token_beat_close),
    .token_frame_first  (token_frame_first),
    .own_enable         (own_enable),
    .left_enable        (left_enable),
    .right_enable       (right_enable),
    .above_left_enable  (above_left_enable),
    .above_enable       (above_enable),
    .above_right_enable (above_right_enable),
    .line_read_next     (line_read_next),
    .line_read_column   (line_read_column),
    .frame_open         (frame_open),
    .sts_idle           (sts_idle),
    .sts_frames         (sts_frames),
    .sts_short_rows     (sts_short_rows),
    .sts_long_rows      (sts_long_rows),
    .sts_cut_frames     (sts_cut_frames),
    .sts_dropped        (sts_dropped)
  );

  // idle lane gate
  bgs_clock_gate u_pipe_gate (
    .clk       (clk),
    .enable    (frame_open),
    .scan_en   (scan_en),
    .gated_clk (pipe_clk)
  );

  // windows
  bgs_lane_window u_window (
    .clk                (clk),
    .scan_en            (scan_en),
    .start              (window_start),
    .right_load         (right_load),
    .fifo_model         (model_head),
    .above_shift        (above_shift),
    .line_read_data     (line_read_data),
    .own_model          (own_model),
    .own_usable         (own_usable),
    .left_samples       (left_samples),
    .right_samples      (right_samples),
    .above_left_samples (above_left_samples),
    .above_samples      (above_samples)
  );

  bgs_lane_linebuf u_linebuf (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .read_next    (line_read_next),
    .read_column  (line_read_column),
    .read_data    (line_read_data),
    .write        (line_write),
    .write_column (line_write_column),
    .write_data   (line_write_data)
  );

  // evaluator array
  bgs_lane_operands u_operands (
    .pipe_clk           (pipe_clk),
    .issue_onehot       (issue_onehot),
    .own_samples        (own_model[191:0]),
    .own_bw_y           (own_model[BW_Y_LSB +: 8]),
    .own_bw_cb          (own_model[BW_CB_LSB +: 4]),
    .own_bw_cr          (own_model[BW_CR_LSB +: 4]),
    .left_samples       (left_samples),
    .right_samples      (right_samples),
    .above_left_samples (above_left_samples),
    .above_samples      (above_samples),
    .line_read_data     (line_read_data),
    .own_enable         (own_enable),
    .left_enable        (left_enable),
    .right_enable       (right_enable),
    .above_left_enable  (above_left_enable),
    .above_enable       (above_enable),
    .above_right_enable (above_right_enable),
    .load               (load),
    .operand            (operand),
    .scale_y            (scale_y),
    .term_cb            (term_cb),
    .term_cr            (term_cr)
  );

  for (genvar e = 0; e < N_EVAL; e++) begin : g_eval
    bgs_lane_eval u_eval (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .load         (load[e]),
      .operand      (operand[e]),
      .pixel        (token_pixel),
      .scale_y      (scale_y),
      .term_cb      (term_cb),
      .term_cr      (term_cr),
      .kernel_valid (kernel_valid[e]),
      .kernel       (kernel[e])
    );
  end

  bgs_lane_tree u_tree (
    .clk                 (clk),
    .rst_n               (rst_n),
    .pipe_clk            (pipe_clk),
    .issue_onehot        (issue_onehot),
    .kernel_valid        (kernel_valid),
    .kernel              (kernel),
    .t_own               (t_own),
    .t_nb                (t_nb),
    .flags_valid         (flags_valid),
    .own_background      (own_background),
    .neighbor_background (neighbor_background)
  );

  // update and outputs
  bgs_lane_update u_update (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .issue_early         (issue_onehot[1:0]),
    .own_model           (own_model),
    .own_usable          (own_usable),
    .token_scored        (token_scored),
    .token_pass          (token_pass),
    .token_cut           (token_cut),
    .token_column        (token_column),
    .token_pixel         (token_pixel),
    .token_init          (token_init),
    .token_row_last      (token_row_last),
    .token_frame_last    (token_frame_last),
    .token_beat_close    (token_beat_close),
    .token_frame_first   (token_frame_first),
    .bw_init_y           (bw_init_y),
    .bw_init_c           (bw_init_c),
    .flags_valid         (flags_valid),
    .own_background      (own_background),
    .neighbor_background (neighbor_background),
    .retire              (retire),
    .mdl_wr_credit       (mdl_wr_credit),
    .res_credit          (res_credit),
    .mdl_wr_valid        (mdl_wr_valid),
    .mdl_wr_data         (mdl_wr_data),
    .mdl_wr_end          (mdl_wr_end),
    .frame_done          (frame_done),
    .frame_complete      (frame_complete),
    .line_write          (line_write),
    .line_write_column   (line_write_column),
    .line_write_data     (line_write_data),
    .result_valid        (result_valid),
    .result_flag         (result_flag),
    .result_bit          (result_bit),
    .result_close        (result_close),
    .result_last         (result_last),
    .result_first        (result_first)
  );

  bgs_lane_result u_result (
    .clk          (clk),
    .rst_n        (rst_n),
    .result_valid (result_valid),
    .result_flag  (result_flag),
    .result_bit   (result_bit),
    .result_close (result_close),
    .result_last  (result_last),
    .result_first (result_first),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .res_user     (res_user),
    .res_last     (res_last)
  );

  // Chains are stitched into the netlist, so the RTL ties the scan outputs low.
  assign scan_out = '0;

endmodule
