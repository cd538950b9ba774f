// Pixel input slice and frame control of one lane.
// Pixels from the pins enter a four-entry queue. A tuser pixel at the head starts a frame
// once the previous frame's reads and writes are finished, and the committed group is
// latched onto the lane's cfg_ ports before that pixel is passed on. A tuser pixel that
// arrives early, or STOP, cuts the open frame with a pix_cut marker; pixels outside a frame
// are dropped here and counted.
module bgs_top_frame
  import bgs_pkg::*, bgs_top_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        pix_tvalid,
  output logic        pix_tready,
  input  logic [23:0] pix_tdata,
  input  logic        pix_tuser,
  input  logic        pix_tlast,

  input  lane_cfg_t   cfg,
  input  logic        cfg_valid,
  input  logic        cfg_new,

  output logic        lane_pix_valid,
  output logic [23:0] lane_pix_data,
  output logic        lane_pix_user,
  output logic        lane_pix_last,
  output logic        lane_pix_cut,
  input  logic        lane_pix_credit,

  output lane_cfg_t   frame_cfg,
  output logic        frame_start,
  output logic        frame_cut,
  output logic [23:0] cut_models,
  input  logic        read_idle,
  input  logic        write_idle,

  output logic        idle,
  output logic [7:0]  dropped
);

  typedef enum logic [2:0] {
    ST_IDLE,
    ST_FIRST,
    ST_RUN,
    ST_CUT,
    ST_WAIT
  } state_t;

  localparam int QUEUE_DEPTH = 4;

  // Pin registers
  logic        tvalid_q;
  logic [23:0] tdata_q;
  logic        tuser_q;
  logic        tlast_q;
  logic        tready_taken;

  always_ff @(posedge clk) begin
    tvalid_q <= pix_tvalid;
    tdata_q <= pix_tdata;
    tuser_q <= pix_tuser;
    tlast_q <= pix_tlast;
    tready_taken <= pix_tready;
  end

  // Input queue
  logic        push;
  logic        pop;
  logic [25:0] head;
  logic [2:0]  count;
  logic        head_valid;
  logic        head_user;
  logic        head_last;

  assign push = tvalid_q && tready_taken;

  bgs_top_queue #(
    .WIDTH (26),
    .DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (push),
    .push_data ({tuser_q, tlast_q, tdata_q}),
    .pop       (pop),
    .head      (head),
    .count     (count)
  );

  assign head_valid = count != 3'd0;
  assign head_user = head[25];
  assign head_last = head[24];

  // tready is registered, so two more beats can land after it falls: the one at the pins
  // and the one in the pin register. The pop of this cycle is left out to keep the path
  // short; the queue drains faster than the lane takes pixels.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pix_tready <= 1'b0;
    end else begin
      pix_tready <= (count + 3'(push)) <= 3'(QUEUE_DEPTH - 2);
    end
  end

  // Frame control
  state_t      state;
  logic [2:0]  credits;
  logic        credit_q;
  logic [11:0] rows;
  logic        stop;
  logic        init_request;
  logic        init_next;
  logic        frame_was_cut;
  logic        start;
  logic        pass;
  logic        send_cut;
  logic        drop;
  logic        row_done;
  logic        frame_full;
  logic        last_row;
  logic        width_next;
  logic        finish;

  assign stop = cfg_valid && cfg.stop;
  assign init_next = init_request || (cfg_new && cfg.init);

  assign drop = head_valid && (stop || !head_user) &&
                ((state == ST_IDLE) || (state == ST_CUT) || (state == ST_WAIT));
  assign start = (state == ST_IDLE) && head_valid && head_user && !stop && cfg_valid &&
                 read_idle && write_idle;
  assign pass = head_valid && (credits != 3'd0) &&
                ((state == ST_FIRST) || ((state == ST_RUN) && !stop && !head_user));
  assign send_cut = (state == ST_CUT) && (credits != 3'd0);
  assign row_done = pass && head_last;

  // The last row ends at its tlast or at its WIDTH-th pixel, whichever comes first, so
  // the rest of an overlong last row is dropped here as pixels outside the frame.
  assign frame_full = pass && last_row && (head_last || width_next);

  assign finish = (state == ST_WAIT) && read_idle && write_idle;
  assign pop = pass || drop;

  always_ff @(posedge clk) begin
    credit_q <= lane_pix_credit;
  end

  // Models the lane uses
  // A cut frame still needs the models of every pixel already passed: WIDTH for each
  // finished row, since short rows are completed and long rows trimmed, and one for each
  // pixel of the open row up to WIDTH, plus the right neighbor of the last one unless it
  // ends the row. The sum takes two register stages, so the cut
  // reaches the read side one cycle after the marker leaves. Each finished row is added
  // one cycle late, which the same delay covers.
  logic [23:0] row_base;
  logic [11:0] row_pixels;
  logic [11:0] row_models;
  logic        row_done_q;
  logic        cut_marker;

  always_ff @(posedge clk) begin
    row_done_q <= row_done;
  end

  always_ff @(posedge clk) begin
    if (start) begin
      row_base <= 24'd0;
    end else if (row_done_q) begin
      row_base <= row_base + 24'(frame_cfg.width);
    end
  end

  always_ff @(posedge clk) begin
    if (start || row_done) begin
      row_pixels <= 12'd0;
      width_next <= 1'b0;
    end else if (pass && !row_pixels[11]) begin
      row_pixels <= row_pixels + 12'd1;
      width_next <= row_pixels + 12'd2 == frame_cfg.width;
    end
  end

  always_ff @(posedge clk) begin
    row_models <= (row_pixels < frame_cfg.width) ? row_pixels + 12'(row_pixels != 12'd0) : frame_cfg.width;
    cut_models <= row_base + 24'(row_models);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= ST_IDLE;
      credits <= 3'(PIX_CREDITS);
      rows <= 12'd0;
      last_row <= 1'b0;
      frame_was_cut <= 1'b0;
      frame_start <= 1'b0;
      cut_marker <= 1'b0;
      frame_cut <= 1'b0;
    end else begin
      frame_start <= start;
      cut_marker <= send_cut;
      frame_cut <= cut_marker;
      credits <= credits - 3'(pass || send_cut) + 3'(credit_q);

      if (start) begin
        rows <= 12'd0;
        last_row <= cfg.height == 12'd1;
      end else if (row_done) begin
        rows <= rows + 12'd1;
        last_row <= rows + 12'd2 == frame_cfg.height;
      end

      case (state)
        ST_IDLE: begin
          if (start) begin
            state <= ST_FIRST;
            frame_was_cut <= 1'b0;
          end
        end
        ST_FIRST: begin
          if (frame_full) begin
            state <= ST_WAIT;
          end else if (pass) begin
            state <= ST_RUN;
          end
        end
        ST_RUN: begin
          if (frame_full) begin
            state <= ST_WAIT;
          end else if (stop || (head_valid && head_user)) begin
            state <= ST_CUT;
          end
        end
        ST_CUT: begin
          if (send_cut) begin
            state <= ST_WAIT;
            frame_was_cut <= 1'b1;
          end
        end
        default: begin
          if (finish) begin
            state <= ST_IDLE;
          end
        end
      endcase
    end
  end

  // Init request
  // A group with INIT = 1 that arrives after a frame has started asks for the next frame,
  // so it keeps the request set when the current init frame completes.
  logic init_renewed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_request <= 1'b0;
      init_renewed <= 1'b0;
    end else begin
      if (start) begin
        init_renewed <= 1'b0;
      end else if (cfg_new && cfg.init) begin
        init_renewed <= 1'b1;
      end

      if (cfg_new && cfg.init) begin
        init_request <= 1'b1;
      end else if (finish && frame_cfg.init && !frame_was_cut && !init_renewed) begin
        init_request <= 1'b0;
      end
    end
  end

  // Configuration latch
  always_ff @(posedge clk) begin
    if (start) begin
      frame_cfg <= cfg;
      frame_cfg.init <= init_next;
    end
  end

  // Lane pixel port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_pix_valid <= 1'b0;
      lane_pix_cut <= 1'b0;
    end else begin
      lane_pix_valid <= pass || send_cut;
      lane_pix_cut <= send_cut;
    end
  end

  always_ff @(posedge clk) begin
    if (pass || send_cut) begin
      lane_pix_data <= head[23:0];
      lane_pix_user <= head_user && pass;
      lane_pix_last <= head_last && pass;
    end
  end

  // Dropped pixels
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped <= 8'd0;
    end else if (drop && !head_user) begin
      dropped <= dropped + 8'd1;
    end
  end

  assign idle = state == ST_IDLE;

endmodule
