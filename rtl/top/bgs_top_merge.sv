// Result merge: per-lane row queues, row-wise round robin and the output slice.
// Each lane's beats collect in a queue that holds a whole row (64 beats at WIDTH 2048), and
// the lane's two credits come back as beats enter it. A lane is granted only once a
// complete row is queued, and keeps the grant until that row's last beat, so a row goes
// out back to back and never holds off the other lanes while it is being computed. The
// output slice has a skid register, so res_tready only reaches the slice.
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

  localparam int ROW_BEATS = MAX_WIDTH / 32;
  localparam int COUNT_BITS = $clog2(ROW_BEATS + 1);

  // Lane queues
  logic [3:0]                  pop;
  logic [3:0][33:0]            head;
  logic [3:0][COUNT_BITS-1:0]  count;
  logic [3:0]                  ready;
  logic [3:0]                  give_credit;

  for (genvar n = 0; n < 4; n++) begin : g_lane
    logic        valid_q;
    logic [33:0] beat_q;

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
      .DEPTH (ROW_BEATS)
    ) u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .push      (valid_q),
      .push_data (beat_q),
      .pop       (pop[n]),
      .head      (head[n]),
      .count     (count[n])
    );

    // Credits
    // allowance counts the beats the lane may still send, including those in flight, and
    // a credit goes back while the queue has room for all of them.
    logic [1:0]            allowance;
    logic [1:0]            allowance_taken;
    logic [COUNT_BITS-1:0] count_next;

    assign allowance_taken = allowance - 2'(lane_res_valid[n]);
    assign count_next = count[n] + COUNT_BITS'(valid_q) - COUNT_BITS'(pop[n]);
    assign give_credit[n] = (allowance_taken != 2'(RES_CREDITS)) &&
                            ((count_next + COUNT_BITS'(lane_res_valid[n]) + COUNT_BITS'(allowance_taken)) <
                             COUNT_BITS'(ROW_BEATS));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        allowance <= 2'(RES_CREDITS);
      end else begin
        allowance <= allowance_taken + 2'(give_credit[n]);
      end
    end

    // Complete rows
    logic [COUNT_BITS-1:0] rows;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rows <= '0;
      end else begin
        rows <= rows + COUNT_BITS'(valid_q && beat_q[32]) - COUNT_BITS'(pop[n] && head[n][32]);
      end
    end

    assign ready[n] = rows != '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_res_credit <= 4'd0;
    end else begin
      lane_res_credit <= give_credit;
    end
  end

  // Row arbitration
  logic [1:0]  owner;
  logic        locked;
  logic [1:0]  pick;
  logic        take;
  logic [33:0] beat;
  logic        skid_valid;

  always_comb begin
    pick = owner;
    if (!locked) begin
      for (int step = 4; step >= 1; step--) begin
        if (ready[2'(owner + 2'(step))]) begin
          pick = 2'(owner + 2'(step));
        end
      end
    end
  end

  assign take = !skid_valid && ready[pick];
  assign beat = head[pick];

  always_comb begin
    pop = 4'd0;
    if (take) begin
      pop[pick] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owner <= 2'd3;
      locked <= 1'b0;
    end else if (take) begin
      owner <= pick;
      locked <= !beat[32];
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
