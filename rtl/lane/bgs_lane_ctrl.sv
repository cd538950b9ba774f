// Lane control: frame and row state, pixel issue and the model window commands.
// A column starts when its pixel (or nothing, for the tail of a short row), its own
// model and the model of its right neighbor are at hand and the update stage has a
// free entry, and then occupies the evaluators for SLOTS cycles. The last column never
// waits for a right model. A pixel with a cut marker behind it still waits, because the
// top delivers the right model of the last pixel passed before a cut. A cut also waits
// while the tail of a short row passes through, however slowly its models arrive, because
// that row is complete and the top delivers all of its models. A cut issues a token that
// flushes the result row and closes the model stream.
module bgs_lane_ctrl
  import bgs_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // pixel FIFO
  input  logic                   pixel_valid,
  input  logic                   pixel_cut,
  input  logic                   pixel_user,
  input  logic                   pixel_last,
  input  logic [15:0]            pixel_value,
  input  logic                   next_valid,
  input  logic                   next_cut,
  output logic                   pixel_pop,
  input  logic                   user_arrival,

  // model FIFO and window
  input  logic                   model_valid,
  input  logic                   model_usable,
  output logic                   model_pop,
  input  logic                   own_usable,
  output logic                   window_start,
  output logic                   right_load,
  output logic                   above_shift,

  // pending columns and frame end
  input  logic                   retire,
  input  logic                   frame_done,
  input  logic                   frame_complete,

  // configuration
  input  logic [11:0]            cfg_width,
  input  logic [11:0]            cfg_height,
  input  logic [11:0]            cfg_t_own,
  input  logic [9:0]             cfg_t_nb,
  input  logic                   cfg_init,
  input  logic [7:0]             cfg_bw_init_y,
  input  logic [3:0]             cfg_bw_init_c,
  output logic [11:0]            t_own,
  output logic [9:0]             t_nb,
  output logic [7:0]             bw_init_y,
  output logic [3:0]             bw_init_c,

  // issue
  output logic [SLOTS-1:0]       issue_onehot,
  output logic                   token_scored,
  output logic                   token_pass,
  output logic                   token_cut,
  output logic [COLUMN_BITS-1:0] token_column,
  output logic [15:0]            token_pixel,
  output logic                   token_init,
  output logic                   token_row_last,
  output logic                   token_frame_last,
  output logic                   token_beat_close,
  output logic                   token_frame_first,
  output logic                   own_enable,
  output logic                   left_enable,
  output logic                   right_enable,
  output logic                   above_left_enable,
  output logic                   above_enable,
  output logic                   above_right_enable,
  output logic                   line_read_next,
  output logic [COLUMN_BITS-1:0] line_read_column,

  // status
  output logic                   frame_open,
  output logic                   sts_idle,
  output logic [15:0]            sts_frames,
  output logic [7:0]             sts_short_rows,
  output logic [7:0]             sts_long_rows,
  output logic [7:0]             sts_cut_frames,
  output logic [7:0]             sts_dropped
);

  logic frame_active;
  logic init;
  logic [11:0] width;
  logic [11:0] height;
  logic [11:0] row;
  logic row_last;
  logic [COLUMN_BITS-1:0] column;
  logic column_last;
  logic [11:0] previous_scored;
  logic [11:0] row_scored;
  logic pass_mode;
  logic skip_row;
  logic skip_fresh;
  logic discard;
  logic right_valid;
  logic first_token;
  logic [3:0] allocated;

  logic token_read;
  logic [COLUMN_BITS-1:0] read_column;
  logic token_left;
  logic token_right;
  logic token_above_left;
  logic token_above;
  logic token_above_right;

  logic [11:0] column_next;
  logic slot_free;
  logic beat_close;
  logic room;
  logic right_needed;
  logic right_known;
  logic right_present;
  logic scored_ready;
  logic pass_ready;
  logic cut_ready;
  logic start_scored;
  logic start_pass;
  logic start_cut;
  logic start_column;
  logic start_model;
  logic frame_begin;
  logic skip_pop;
  logic drop_pop;
  logic stray_cut;

  // issue conditions
  assign column_next = {1'b0, column} + 12'd1;
  assign slot_free = issue_onehot == '0 || issue_onehot[SLOTS - 1];
  assign beat_close = column[4:0] == 5'd31 || column_last;
  assign room = allocated < 4'(PENDING_DEPTH);

  assign right_needed = !column_last;
  assign right_known = !right_needed || model_valid;
  assign right_present = right_needed && model_valid && model_usable;

  assign scored_ready = frame_active && !pass_mode && !skip_row && pixel_valid && !pixel_cut && (init || (right_valid && right_known)) && room;
  assign pass_ready = frame_active && pass_mode && (init || right_valid) && room;
  assign cut_ready = frame_active && pixel_valid && pixel_cut && !pass_mode && room;

  assign start_scored = slot_free && scored_ready;
  assign start_pass = slot_free && pass_ready;
  assign start_cut = slot_free && cut_ready;
  assign start_column = start_scored || start_pass;
  assign start_model = start_column && !init;

  // pixels outside an issue
  assign frame_begin = !frame_active && !frame_open && pixel_valid && !pixel_cut && pixel_user;
  assign skip_pop = skip_row && pixel_valid && !pixel_cut && !(pixel_user && !frame_active);
  assign drop_pop = !frame_active && !skip_row && pixel_valid && !pixel_cut && !pixel_user;
  assign stray_cut = !frame_active && pixel_valid && pixel_cut;

  assign pixel_pop = start_scored || start_cut || skip_pop || drop_pop || stray_cut;

  // model window commands
  assign right_load = model_valid && !discard && (start_model || !right_valid);
  assign model_pop = right_load || (discard && model_valid);
  assign window_start = start_model;

  // frame and row state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
      frame_open <= 1'b0;
      init <= 1'b0;
      row <= '0;
      row_last <= 1'b0;
      column <= '0;
      column_last <= 1'b0;
      previous_scored <= '0;
      row_scored <= '0;
      pass_mode <= 1'b0;
      skip_row <= 1'b0;
      skip_fresh <= 1'b0;
      discard <= 1'b0;
      right_valid <= 1'b0;
      first_token <= 1'b0;
    end else begin
      if (frame_begin) begin
        frame_active <= 1'b1;
        frame_open <= 1'b1;
        init <= cfg_init;
        row <= '0;
        row_last <= cfg_height == 12'd1;
        column <= '0;
        column_last <= 1'b0;
        previous_scored <= '0;
        row_scored <= '0;
        pass_mode <= 1'b0;
        skip_row <= 1'b0;
        first_token <= 1'b1;
      end else if (frame_done) begin
        frame_open <= 1'b0;
      end

      if (start_column || start_cut) begin
        first_token <= 1'b0;
      end

      if (start_column) begin
        if (column_last) begin
          column <= '0;
          column_last <= 1'b0;
          row <= row + 12'd1;
          row_last <= row + 12'd2 == height;
          previous_scored <= start_scored ? column_next : row_scored;
          row_scored <= '0;
          pass_mode <= 1'b0;
          // A long last row ends the frame here: its tail is dropped pixel by pixel and
          // counted as dropped, not as a long row.
          if (start_scored && !pixel_last && !row_last) begin
            skip_row <= 1'b1;
            skip_fresh <= 1'b1;
          end
          if (row_last) begin
            frame_active <= 1'b0;
          end
        end else begin
          column <= column_next[COLUMN_BITS-1:0];
          column_last <= column_next + 12'd1 == width;
          if (start_scored) begin
            row_scored <= column_next;
          end
          if (start_scored && pixel_last) begin
            pass_mode <= 1'b1;
          end
        end
      end

      if (start_cut) begin
        frame_active <= 1'b0;
        pass_mode <= 1'b0;
        skip_row <= 1'b0;
        column <= '0;
        column_last <= 1'b0;
        discard <= 1'b1;
      end else if (user_arrival) begin
        discard <= 1'b0;
      end

      if (skip_pop && pixel_last) begin
        skip_row <= 1'b0;
      end
      if (skip_pop) begin
        skip_fresh <= 1'b0;
      end
      if (frame_begin) begin
        skip_row <= 1'b0;
      end

      if (start_cut || discard) begin
        right_valid <= 1'b0;
      end else if (right_load) begin
        right_valid <= 1'b1;
      end else if (start_model) begin
        right_valid <= 1'b0;
      end
    end
  end

  // configuration, loaded with the first pixel of a frame
  always_ff @(posedge clk) begin
    if (frame_begin) begin
      width <= cfg_width;
      height <= cfg_height;
      t_own <= cfg_t_own;
      t_nb <= cfg_t_nb;
      bw_init_y <= cfg_bw_init_y;
      bw_init_c <= cfg_bw_init_c;
    end
  end

  // Every column holds a pending entry from its start until the update retires it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocated <= '0;
    end else begin
      allocated <= allocated + 4'(start_column || start_cut) - 4'(retire);
    end
  end

  // issue slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_onehot <= '0;
    end else if (start_column || start_cut) begin
      issue_onehot <= SLOTS'(1);
    end else begin
      issue_onehot <= issue_onehot << 1;
    end
  end

  // token of the column in issue
  always_ff @(posedge clk) begin
    if (start_column || start_cut) begin
      token_scored <= start_scored;
      token_pass <= start_pass;
      token_cut <= start_cut;
      token_column <= column;
      token_pixel <= pixel_value;
      token_init <= init;
      token_row_last <= column_last || start_cut;
      token_frame_last <= column_last && row_last && start_column;
      token_beat_close <= start_column ? beat_close : column != '0;
      token_frame_first <= first_token;
      token_read <= start_model;
      token_left <= start_scored && !init && column != '0 && own_usable;
      token_right <= start_scored && !init && right_present;
      token_above_left <= start_scored && !init && row != '0 && column != '0 && {1'b0, column} <= previous_scored;
      token_above <= start_scored && !init && row != '0 && {1'b0, column} < previous_scored;
      token_above_right <= start_scored && !init && row != '0 && column_next < previous_scored;
    end
  end

  assign own_enable = token_scored && !token_init && own_usable;
  assign left_enable = token_left;
  assign right_enable = token_right;
  assign above_left_enable = token_above_left;
  assign above_enable = token_above;
  assign above_right_enable = token_above_right;
  assign read_column = column_last ? '0 : column_next[COLUMN_BITS-1:0];

  // line-buffer read, set up one cycle ahead
  if (LB_READ_CYCLE == 0) begin : g_read_at_start
    assign line_read_next = start_model;
    assign line_read_column = read_column;
  end else begin : g_read_in_issue
    logic [COLUMN_BITS-1:0] token_read_column;

    always_ff @(posedge clk) begin
      if (start_column) begin
        token_read_column <= read_column;
      end
    end

    assign line_read_next = token_read && issue_onehot[LB_READ_CYCLE - 1];
    assign line_read_column = token_read_column;
  end

  assign above_shift = token_read && issue_onehot[AR_CYCLE];

  // status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_idle <= 1'b1;
      sts_frames <= '0;
      sts_short_rows <= '0;
      sts_long_rows <= '0;
      sts_cut_frames <= '0;
      sts_dropped <= '0;
    end else begin
      sts_idle <= !frame_open;
      if (frame_complete) begin
        sts_frames <= sts_frames + 16'd1;
      end
      if (start_scored && pixel_last && !column_last) begin
        sts_short_rows <= sts_short_rows + 8'd1;
      end
      if (skip_pop && skip_fresh) begin
        sts_long_rows <= sts_long_rows + 8'd1;
      end
      if (start_cut) begin
        sts_cut_frames <= sts_cut_frames + 8'd1;
      end
      if (drop_pop) begin
        sts_dropped <= sts_dropped + 8'd1;
      end
    end
  end

endmodule
