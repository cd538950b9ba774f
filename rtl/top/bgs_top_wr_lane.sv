// Write side of one lane: writeback buffer, model credits, burst planning and B count.
// Updated models from the lane go into a 64-entry buffer, where the lane's writes always
// win the port and the W fetch reads in the free cycles. A burst is asked for when eight
// models are waiting, or fewer once mdl_wr_end has arrived. The frame's writes are done
// when every model has gone out in a burst and every burst has its B response.
module bgs_top_wr_lane
  import bgs_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  input  logic           frame_start,
  input  logic [31:0]    frame_base,
  output logic           idle,

  input  logic           lane_mdl_valid,
  input  logic [255:0]   lane_mdl_data,
  input  logic           lane_mdl_end,
  output logic           lane_mdl_credit,

  output logic           request,
  output logic [31:0]    request_address,
  output logic [2:0]     request_length,
  input  logic           grant,

  output logic           port_free,
  input  logic           fetch_owner,
  input  logic           fetch,
  output logic [255:0]   fetch_data,

  input  logic           response
);

  localparam int BUFFER_MODELS = 64;
  localparam int BURST = 8;

  // Lane capture
  logic         model_valid;
  logic [255:0] model_data;
  logic         model_end;
  logic         capture_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      model_valid <= 1'b0;
      model_end <= 1'b0;
    end else begin
      model_valid <= lane_mdl_valid;
      model_end <= lane_mdl_end;
    end
  end

  bgs_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (lane_mdl_valid),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    model_data <= lane_mdl_data;
  end

  // Buffer occupancy and credits
  // allowance counts the models the lane may still send, including those in flight, and
  // a credit goes back only while the buffer has room for all of them and for the model
  // on its way into the capture register. No credit goes back while the W fetch reads
  // this buffer, which bounds the cycles the lane can take from a burst already on W.
  logic [5:0] write_ptr;
  logic [5:0] read_ptr;
  logic [6:0] held;
  logic [6:0] unassigned;
  logic [2:0] allowance;
  logic [6:0] held_next;
  logic [2:0] allowance_taken;
  logic       give_credit;
  logic       granted;
  logic [3:0] granted_models;

  assign port_free = !model_valid;
  assign held_next = held + 7'(model_valid) - 7'(fetch);
  assign allowance_taken = allowance - 3'(lane_mdl_valid);
  assign give_credit = !fetch_owner && (allowance_taken != 3'(MDL_WR_CREDITS)) &&
                       ((held_next + 7'(lane_mdl_valid) + 7'(allowance_taken)) < 7'(BUFFER_MODELS));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 6'd0;
      read_ptr <= 6'd0;
      held <= 7'd0;
      allowance <= 3'(MDL_WR_CREDITS);
      lane_mdl_credit <= 1'b0;
    end else begin
      if (model_valid) begin
        write_ptr <= write_ptr + 6'd1;
      end
      if (fetch) begin
        read_ptr <= read_ptr + 6'd1;
      end
      held <= held_next;
      allowance <= allowance_taken + 3'(give_credit);
      lane_mdl_credit <= give_credit;
    end
  end

  // Writeback buffer
  bgs_sram_64x256 u_buffer (
    .clk   (clk),
    .ce    (model_valid || fetch),
    .we    (model_valid),
    .addr  (model_valid ? write_ptr : read_ptr),
    .wdata (model_data),
    .rdata (fetch_data)
  );

  // Burst requests
  logic       end_seen;
  logic [6:0] unassigned_next;
  logic [4:0] bursts_open;

  // As on the read side, a grant is booked one cycle later and the request stays low
  // until then.
  assign unassigned_next = unassigned + 7'(model_valid) - (granted ? 7'(granted_models) : 7'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unassigned <= 7'd0;
      request <= 1'b0;
      granted <= 1'b0;
    end else begin
      unassigned <= unassigned_next;
      request <= !grant && !granted &&
                 ((unassigned >= 7'(BURST)) || (end_seen && (unassigned != 7'd0)));
      granted <= grant;
    end
  end

  always_ff @(posedge clk) begin
    if (!grant) begin
      request_length <= (unassigned >= 7'(BURST)) ? 3'(BURST - 1) : 3'(unassigned - 7'd1);
    end
    granted_models <= {1'b0, request_length} + 4'd1;
  end

  always_ff @(posedge clk) begin
    if (frame_start) begin
      request_address <= frame_base;
    end else if (granted) begin
      request_address <= request_address + 32'd1;
    end
  end

  // Frame completion
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_seen <= 1'b0;
      bursts_open <= 5'd0;
      idle <= 1'b1;
    end else begin
      bursts_open <= bursts_open + 5'(granted) - 5'(response);
      if (frame_start) begin
        idle <= 1'b0;
      end else if (end_seen && (unassigned == 7'd0) && !request && (bursts_open == 5'd0)) begin
        idle <= 1'b1;
      end
      if (model_end) begin
        end_seen <= 1'b1;
      end else if (end_seen && (unassigned == 7'd0) && !request && (bursts_open == 5'd0)) begin
        end_seen <= 1'b0;
      end
    end
  end

endmodule
