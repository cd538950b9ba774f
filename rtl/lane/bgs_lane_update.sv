// Update stage: the new model, the line-buffer word and the flag of each column.
// The model and the facts of a column wait in a small FIFO from its issue until its
// flags have left the tree and the output credits are there, so a slow consumer
// fills this FIFO and then holds the issue. The bandwidth step does not depend on
// the scores, so it is worked out during the issue cycles and stored with the model.
module bgs_lane_update
  import bgs_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // column in issue
  input  logic [1:0]              issue_early,
  input  logic [MODEL_BITS-1:0]   own_model,
  input  logic                    own_usable,
  input  logic                    token_scored,
  input  logic                    token_pass,
  input  logic                    token_cut,
  input  logic [COLUMN_BITS-1:0]  token_column,
  input  logic [15:0]             token_pixel,
  input  logic                    token_init,
  input  logic                    token_row_last,
  input  logic                    token_frame_last,
  input  logic                    token_beat_close,
  input  logic                    token_frame_first,
  input  logic [7:0]              bw_init_y,
  input  logic [3:0]              bw_init_c,

  // classifier
  input  logic                    flags_valid,
  input  logic                    own_background,
  input  logic                    neighbor_background,

  // models out
  output logic                    retire,
  input  logic                    mdl_wr_credit,
  input  logic                    res_credit,
  output logic                    mdl_wr_valid,
  output logic [MODEL_BITS-1:0]   mdl_wr_data,
  output logic                    mdl_wr_end,
  output logic                    frame_done,
  output logic                    frame_complete,

  // line buffer and results
  output logic                    line_write,
  output logic [COLUMN_BITS-1:0]  line_write_column,
  output logic [LB_WORD_BITS-1:0] line_write_data,
  output logic                    result_valid,
  output logic                    result_flag,
  output logic [4:0]              result_bit,
  output logic                    result_close,
  output logic                    result_last,
  output logic                    result_first
);

  // pending entry layout
  localparam int MODEL_LSB = 0;
  localparam int BW_LSB = MODEL_LSB + MODEL_BITS;
  localparam int PIXEL_LSB = BW_LSB + 16;
  localparam int COLUMN_LSB = PIXEL_LSB + 16;
  localparam int FLAG_LSB = COLUMN_LSB + COLUMN_BITS;
  localparam int ENTRY_BITS = FLAG_LSB + 9;

  logic [7:0] blind_diff_y;
  logic [3:0] blind_diff_cb;
  logic [3:0] blind_diff_cr;
  logic [15:0] blind_sample;
  logic [2:0] own_blind_pointer;
  logic [7:0] next_bw_y;
  logic [3:0] next_bw_cb;
  logic [3:0] next_bw_cr;
  logic [ENTRY_BITS-1:0] push_entry;
  logic [ENTRY_BITS-1:0] entry;

  logic [MODEL_BITS-1:0] model;
  logic [15:0] bandwidths;
  logic [15:0] pixel;
  logic [COLUMN_BITS-1:0] column;
  logic scored;
  logic pass;
  logic cut;
  logic own_ok;
  logic init;
  logic row_last;
  logic frame_last;
  logic beat_close;
  logic frame_first;

  logic background_replace;
  logic [2:0] bg_pointer;
  logic [2:0] bl_pointer;
  logic [2:0] bg_pointer_next;
  logic [2:0] bl_pointer_next;
  logic [63:0] old_newest;
  logic [MODEL_BITS-1:0] updated_model;
  logic [MODEL_BITS-1:0] fresh_model;
  logic [MODEL_BITS-1:0] out_model;
  logic [LB_WORD_BITS-1:0] out_word;
  logic end_pending;
  logic flags_ready;
  logic [1:0] flags;
  logic own_bg;
  logic neighbor_bg;
  logic write_credit_in;
  logic result_credit_in;
  logic [2:0] write_credits;
  logic [1:0] result_credits;
  logic writes_model;
  logic closes_beat;
  logic fire;
  logic output_clk;

  // bandwidth step against the newest blind sample
  assign own_blind_pointer = own_model[BL_PTR_LSB +: 3];

  always_comb begin
    case (own_blind_pointer)
      3'd0: blind_sample = own_model[16 * 11 +: 16];
      3'd1: blind_sample = own_model[16 * 6 +: 16];
      3'd2: blind_sample = own_model[16 * 7 +: 16];
      3'd3: blind_sample = own_model[16 * 8 +: 16];
      3'd4: blind_sample = own_model[16 * 9 +: 16];
      default: blind_sample = own_model[16 * 10 +: 16];
    endcase
  end

  always_ff @(posedge clk) begin
    if (issue_early[0]) begin
      blind_diff_y <= (token_pixel[15:8] >= blind_sample[15:8]) ? token_pixel[15:8] - blind_sample[15:8] : blind_sample[15:8] - token_pixel[15:8];
      blind_diff_cb <= (token_pixel[7:4] >= blind_sample[7:4]) ? token_pixel[7:4] - blind_sample[7:4] : blind_sample[7:4] - token_pixel[7:4];
      blind_diff_cr <= (token_pixel[3:0] >= blind_sample[3:0]) ? token_pixel[3:0] - blind_sample[3:0] : blind_sample[3:0] - token_pixel[3:0];
    end
  end

  bgs_lane_bandwidth #(.BITS(8)) u_bw_y (
    .bandwidth (own_model[BW_Y_LSB +: 8]),
    .distance  (blind_diff_y),
    .next      (next_bw_y)
  );

  bgs_lane_bandwidth #(.BITS(4)) u_bw_cb (
    .bandwidth (own_model[BW_CB_LSB +: 4]),
    .distance  (blind_diff_cb),
    .next      (next_bw_cb)
  );

  bgs_lane_bandwidth #(.BITS(4)) u_bw_cr (
    .bandwidth (own_model[BW_CR_LSB +: 4]),
    .distance  (blind_diff_cr),
    .next      (next_bw_cr)
  );

  // pending columns
  assign push_entry = {
    token_frame_first,
    token_beat_close,
    token_frame_last,
    token_row_last,
    token_init,
    token_scored && !token_init && own_usable,
    token_cut,
    token_pass,
    token_scored,
    token_column,
    token_pixel,
    next_bw_cr,
    next_bw_cb,
    next_bw_y,
    own_model
  };

  bgs_lane_fifo #(
    .WIDTH        (ENTRY_BITS),
    .DEPTH        (PENDING_DEPTH),
    .POINTER_BITS (PENDING_POINTER_BITS)
  ) u_pending (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (issue_early[1]),
    .push_data  (push_entry),
    .pop        (fire),
    .head_valid (),
    .head_data  (entry),
    .next_valid (),
    .next_data  (),
    .credit     ()
  );

  assign model = entry[MODEL_LSB +: MODEL_BITS];
  assign bandwidths = entry[BW_LSB +: 16];
  assign pixel = entry[PIXEL_LSB +: 16];
  assign column = entry[COLUMN_LSB +: COLUMN_BITS];
  assign scored = entry[FLAG_LSB];
  assign pass = entry[FLAG_LSB + 1];
  assign cut = entry[FLAG_LSB + 2];
  assign own_ok = entry[FLAG_LSB + 3];
  assign init = entry[FLAG_LSB + 4];
  assign row_last = entry[FLAG_LSB + 5];
  assign frame_last = entry[FLAG_LSB + 6];
  assign beat_close = entry[FLAG_LSB + 7];
  assign frame_first = entry[FLAG_LSB + 8];

  // flags in column order
  bgs_lane_fifo #(
    .WIDTH        (2),
    .DEPTH        (PENDING_DEPTH),
    .POINTER_BITS (PENDING_POINTER_BITS)
  ) u_flags (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (flags_valid),
    .push_data  ({own_background, neighbor_background}),
    .pop        (fire),
    .head_valid (flags_ready),
    .head_data  (flags),
    .next_valid (),
    .next_data  (),
    .credit     ()
  );

  assign own_bg = flags[1];
  assign neighbor_bg = flags[0];

  // output credits
  assign writes_model = scored || pass;
  assign closes_beat = (scored || pass || cut) && beat_close;
  assign fire = flags_ready && (!writes_model || write_credits != 3'd0) && (!closes_beat || result_credits != 2'd0);
  assign retire = fire;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_credit_in <= 1'b0;
      result_credit_in <= 1'b0;
      write_credits <= 3'(MDL_WR_CREDITS);
      result_credits <= 2'(RES_CREDITS);
    end else begin
      write_credit_in <= mdl_wr_credit;
      result_credit_in <= res_credit;
      write_credits <= write_credits - 3'(fire && writes_model) + 3'(write_credit_in);
      result_credits <= result_credits - 2'(fire && closes_beat) + 2'(result_credit_in);
    end
  end

  // ECO 1 adds neighbor_bg to this condition.
  assign background_replace = own_bg;

  // sample replacement
  assign bg_pointer = model[BG_PTR_LSB +: 3];
  assign bl_pointer = model[BL_PTR_LSB +: 3];
  assign bg_pointer_next = (bg_pointer == 3'd5) ? 3'd0 : bg_pointer + 3'd1;
  assign bl_pointer_next = (bl_pointer == 3'd5) ? 3'd0 : bl_pointer + 3'd1;

  always_comb begin
    updated_model = '0;
    for (int i = 0; i < N_BACKGROUND; i++) begin
      updated_model[16 * i +: 16] = (background_replace && bg_pointer == 3'(i)) ? pixel : model[16 * i +: 16];
      updated_model[16 * (i + N_BACKGROUND) +: 16] = (bl_pointer == 3'(i)) ? pixel : model[16 * (i + N_BACKGROUND) +: 16];
    end
    updated_model[BW_Y_LSB +: 16] = bandwidths;
    updated_model[BG_PTR_LSB +: 3] = background_replace ? bg_pointer_next : bg_pointer;
    updated_model[BL_PTR_LSB +: 3] = bl_pointer_next;
    updated_model[VALID_BIT] = 1'b1;
  end

  always_comb begin
    fresh_model = '0;
    for (int i = 0; i < N_SAMPLES; i++) begin
      fresh_model[16 * i +: 16] = pixel;
    end
    fresh_model[BW_Y_LSB +: 8] = bw_init_y;
    fresh_model[BW_CB_LSB +: 4] = bw_init_c;
    fresh_model[BW_CR_LSB +: 4] = bw_init_c;
    fresh_model[VALID_BIT] = 1'b1;
  end

  bgs_lane_newest u_old_newest (
    .background (model[95:0]),
    .pointer    (bg_pointer),
    .newest     (old_newest)
  );

  always_comb begin
    if (pass) begin
      out_model = init ? '0 : model;
    end else if (own_ok) begin
      out_model = updated_model;
    end else begin
      out_model = fresh_model;
    end
  end

  always_comb begin
    if (!own_ok) begin
      out_word = {pixel, pixel, pixel, pixel};
    end else if (background_replace) begin
      out_word = {old_newest[47:0], pixel};
    end else begin
      out_word = old_newest;
    end
  end

  // registered outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mdl_wr_valid <= 1'b0;
      mdl_wr_end <= 1'b0;
      end_pending <= 1'b0;
      frame_done <= 1'b0;
      frame_complete <= 1'b0;
      line_write <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      mdl_wr_valid <= fire && writes_model;
      end_pending <= fire && frame_last;
      mdl_wr_end <= (fire && cut) || end_pending;
      frame_done <= (fire && cut) || end_pending;
      frame_complete <= end_pending;
      line_write <= fire && scored;
      result_valid <= fire && (writes_model || closes_beat);
    end
  end

  bgs_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (fire),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    mdl_wr_data <= out_model;
    line_write_column <= column;
    line_write_data <= out_word;
    result_flag <= scored && own_ok && !own_bg && !neighbor_bg;
    result_bit <= column[4:0];
    result_close <= beat_close;
    result_last <= row_last;
    result_first <= frame_first;
  end

endmodule
