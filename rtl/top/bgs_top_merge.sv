// Result merge: per-lane result queues, row-wise round robin and the output slice.
// Each lane's beats wait in a two-entry queue that backs its two credits. The grant moves
// round-robin between rows and is held until a beat with last has gone. The output slice
// has a skid register, so res_tready only reaches the slice and never the queues.
module bgs_top_merge (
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

  // Lane queues
  logic [3:0]        pop;
  logic [3:0][33:0]  head;
  logic [3:0][1:0]   count;
  logic [3:0]        ready;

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
      .DEPTH (2)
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

    assign ready[n] = count[n] != 2'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_res_credit <= 4'd0;
    end else begin
      lane_res_credit <= pop;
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
