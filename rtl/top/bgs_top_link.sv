// clk ends of the configuration and status handshakes, with the AXI4 error counters
module bgs_top_link
  import bgs_top_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               link_rst_n,

  input  logic               cfg_req,
  output logic               cfg_ack,
  input  lane_cfg_t [3:0]    cfg_data,
  output lane_cfg_t [3:0]    cfg,
  output logic               cfg_valid,
  output logic               cfg_new,

  output logic               status_req,
  input  logic               status_ack,
  output lane_status_t [3:0] status_data,

  input  logic [3:0]         lane_idle,
  input  logic [3:0][15:0]   lane_frames,
  input  logic [3:0][7:0]    lane_short_rows,
  input  logic [3:0][7:0]    lane_long_rows,
  input  logic [3:0][7:0]    lane_cut_frames,
  input  logic [3:0][7:0]    lane_dropped,
  input  logic [3:0]         top_idle,
  input  logic [3:0][7:0]    top_dropped,
  input  logic [3:0]         read_error,
  input  logic [3:0]         write_error
);

  // Configuration receive
  // The group is held stable on the hclk side until the acknowledge returns, so the
  // data bits are taken without a synchronizer.
  logic cfg_req_sync;

  bgs_sync u_cfg_req_sync (
    .clk      (clk),
    .async_in (cfg_req),
    .sync_out (cfg_req_sync)
  );

  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      cfg_ack <= 1'b0;
      cfg_valid <= 1'b0;
      cfg_new <= 1'b0;
    end else begin
      cfg_new <= cfg_req_sync != cfg_ack;
      if (cfg_req_sync != cfg_ack) begin
        cfg_ack <= !cfg_ack;
        cfg_valid <= 1'b1;
      end
    end
  end

  // The group is taken only out of the link's reset: during it the hclk side may still be
  // changing cfg_data, and cfg holds its value, as the status snapshot does.
  always_ff @(posedge clk) begin
    if (link_rst_n && (cfg_req_sync != cfg_ack)) begin
      cfg <= cfg_data;
    end
  end

  // Lane status capture
  logic [3:0]        lane_idle_q;
  logic [3:0][15:0]  lane_frames_q;
  logic [3:0][7:0]   lane_short_rows_q;
  logic [3:0][7:0]   lane_long_rows_q;
  logic [3:0][7:0]   lane_cut_frames_q;
  logic [3:0][7:0]   lane_dropped_q;

  always_ff @(posedge clk) begin
    lane_idle_q <= lane_idle;
    lane_frames_q <= lane_frames;
    lane_short_rows_q <= lane_short_rows;
    lane_long_rows_q <= lane_long_rows;
    lane_cut_frames_q <= lane_cut_frames;
    lane_dropped_q <= lane_dropped;
  end

  // Error counters
  logic [3:0][7:0] read_errors;
  logic [3:0][7:0] write_errors;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_errors <= '0;
      write_errors <= '0;
    end else begin
      for (int n = 0; n < 4; n++) begin
        if (read_error[n]) begin
          read_errors[n] <= read_errors[n] + 8'd1;
        end
        if (write_error[n]) begin
          write_errors[n] <= write_errors[n] + 8'd1;
        end
      end
    end
  end

  // Status snapshot
  // Pixels dropped outside a frame are counted partly by the lane and partly by the
  // input slice, so the register shows the sum.
  lane_status_t [3:0] snapshot;
  logic               status_ack_sync;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      snapshot[n].idle = lane_idle_q[n] && top_idle[n];
      snapshot[n].frames = lane_frames_q[n];
      snapshot[n].short_rows = lane_short_rows_q[n];
      snapshot[n].long_rows = lane_long_rows_q[n];
      snapshot[n].cut_frames = lane_cut_frames_q[n];
      snapshot[n].dropped = lane_dropped_q[n] + top_dropped[n];
      snapshot[n].read_errors = read_errors[n];
      snapshot[n].write_errors = write_errors[n];
    end
  end

  bgs_sync u_status_ack_sync (
    .clk      (clk),
    .async_in (status_ack),
    .sync_out (status_ack_sync)
  );

  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      status_req <= 1'b0;
    end else if (status_req == status_ack_sync) begin
      status_req <= !status_req;
    end
  end

  // The snapshot holds still through a reset, because the hclk side may be taking it.
  always_ff @(posedge clk) begin
    if (link_rst_n && (status_req == status_ack_sync)) begin
      status_data <= snapshot;
    end
  end

endmodule
