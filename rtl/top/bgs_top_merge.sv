// Result merge: small per-lane queues, beat-wise round robin and the output slice.
// Each lane's beats wait in a two-entry queue, and a credit goes back to the lane when a
// beat leaves it, so the queue can always hold every beat the lane may send. Lanes are
// granted round robin one beat at a time and the consumer sorts rows by tid. The output
// slice has a skid register, so res_tready only reaches the slice.
module bgs_top_merge
  import bgs_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [3:0]       lane_res_valid,
  input  logic [3:0][31:0] lane_res_data,
  input  logic [3:0]       lane_res_user,
  input  logic [3:0]       lane_res_last,
  output logic [3:0]       lane_res_credit,

  output logic             res_tvalid,
  input  logic             res_tready,
  output logic [31:0]      res_tdata,
  output logic [1:0]       res_tid,
  output logic             res_tuser,
  output logic             res_tlast
);

  // One entry per credit is enough because a credit only returns once its beat has left.
  // The credit loop through the lane takes seven cycles, so a lane can still send two beats
  // every seven cycles, far more than its one beat per 32 pixels.
  localparam int QUEUE_DEPTH = RES_CREDITS;

  // Lane queues
  logic [3:0]       pop;
  logic [3:0][33:0] head;
  logic [3:0]       ready;

  for (genvar n = 0; n < 4; n++) begin : g_lane
    logic                             valid_q;
    logic [33:0]                      beat_q;
    logic [$clog2(QUEUE_DEPTH+1)-1:0] count;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= lane_res_valid[n];
      end
    end

    always_ff @(posedge clk) begin
      beat_q <= {lane_res_user[n], lane_res_last[n], lane_res_data[n]};
    end

    bgs_top_queue #(
      .WIDTH (34),
      .DEPTH (QUEUE_DEPTH)
    ) u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .push      (valid_q),
      .push_data (beat_q),
      .pop       (pop[n]),
      .head      (head[n]),
      .count     (count)
    );

    assign ready[n] = count != '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_res_credit <= 4'd0;
    end else begin
      lane_res_credit <= pop;
    end
  end

  // Beat arbitration
  logic [1:0]  last_lane;
  logic [1:0]  pick;
  logic        any_ready;
  logic        take;
  logic [33:0] beat;
  logic        skid_valid;

  always_comb begin
    pick = last_lane;
    any_ready = 1'b0;
    for (int step = 4; step >= 1; step--) begin
      if (ready[2'(last_lane + 2'(step))]) begin
        pick = 2'(last_lane + 2'(step));
        any_ready = 1'b1;
      end
    end
  end

  assign take = !skid_valid && any_ready;
  assign beat = head[pick];

  always_comb begin
    pop = 4'd0;
    if (take) begin
      pop[pick] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_lane <= 2'd3;
    end else if (take) begin
      last_lane <= pick;
    end
  end

  // Output slice with skid register
  logic [35:0] skid;
  logic        load_output;

  assign load_output = res_tready || !res_tvalid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_tvalid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (load_output) begin
      res_tvalid <= skid_valid || take;
      skid_valid <= 1'b0;
    end else if (take) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (load_output && skid_valid) begin
      {res_tid, res_tuser, res_tlast, res_tdata} <= skid;
    end else if (load_output && take) begin
      {res_tid, res_tuser, res_tlast, res_tdata} <= {pick, beat};
    end
  end

  always_ff @(posedge clk) begin
    if (!load_output && take) begin
      skid <= {pick, beat};
    end
  end

endmodule
