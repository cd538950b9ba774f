// AXI4 read address arbiter, R channel input and the shared R write queue
module bgs_top_axi_rd
  import bgs_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic [3:0]           request,
  input  logic [3:0][31:0]     request_address,
  input  logic [3:0][2:0]      request_length,
  output logic [3:0]           grant,

  output logic                 axi_arvalid,
  input  logic                 axi_arready,
  output logic [1:0]           axi_arid,
  output logic [39:0]          axi_araddr,
  output logic [7:0]           axi_arlen,

  input  logic                 axi_rvalid,
  output logic                 axi_rready,
  input  logic [1:0]           axi_rid,
  input  logic [255:0]         axi_rdata,
  input  logic [1:0]           axi_rresp,

  output logic [3:0]           beat_valid,
  output logic [255:0]         beat_data,
  input  logic [3:0]           beat_taken,
  output logic [3:0]           read_error
);

  // Round-robin AR
  // A request is loaded only into an empty AR register, so arready reaches nothing but
  // arvalid. Bursts are eight beats long, and one AR every other cycle is plenty.
  logic [1:0] last_lane;
  logic [1:0] pick;
  logic       any_request;

  always_comb begin
    pick = last_lane;
    any_request = 1'b0;
    for (int step = 4; step >= 1; step--) begin
      if (request[2'(last_lane + 2'(step))]) begin
        pick = 2'(last_lane + 2'(step));
        any_request = 1'b1;
      end
    end
  end

  always_comb begin
    grant = 4'd0;
    if (!axi_arvalid && any_request) begin
      grant[pick] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_arvalid <= 1'b0;
      last_lane <= 2'd3;
    end else if (!axi_arvalid && any_request) begin
      axi_arvalid <= 1'b1;
      last_lane <= pick;
    end else if (axi_arready) begin
      axi_arvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!axi_arvalid && any_request) begin
      axi_arid <= pick;
      axi_araddr <= {request_address[pick], 8'h00};
      axi_arlen <= {5'd0, request_length[pick]};
    end
  end

  // R pin registers
  logic         rvalid_q;
  logic [1:0]   rid_q;
  logic [255:0] rdata_q;
  logic [1:0]   rresp_q;
  logic         rready_taken;
  logic         beat;

  always_ff @(posedge clk) begin
    rvalid_q <= axi_rvalid;
    rid_q <= axi_rid;
    rdata_q <= axi_rdata;
    rresp_q <= axi_rresp;
    rready_taken <= axi_rready;
  end

  assign beat = rvalid_q && rready_taken;

  // A beat with SLVERR or DECERR is stored with its valid bit cleared.
  logic [255:0] checked_data;

  always_comb begin
    checked_data = rdata_q;
    checked_data[VALID_BIT] = rdata_q[VALID_BIT] && !rresp_q[1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_error <= 4'd0;
    end else begin
      for (int n = 0; n < 4; n++) begin
        read_error[n] <= beat && (rid_q == 2'(n)) && rresp_q[1];
      end
    end
  end

  // R write queue
  // Only the head moves on. Its lane writes it into the read-ahead buffer in the cycle in
  // which it reaches the head, or drops it outside a read phase, so the queue drains one
  // beat a cycle.
  logic [257:0] queue_head;
  logic [3:0]   queue_count;

  bgs_top_queue #(
    .WIDTH (258),
    .DEPTH (8)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (beat),
    .push_data ({rid_q, checked_data}),
    .pop       (beat_taken != 4'd0),
    .head      (queue_head),
    .count     (queue_count)
  );

  assign beat_data = queue_head[255:0];

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      beat_valid[n] = (queue_count != 4'd0) && (queue_head[257:256] == 2'(n));
    end
  end

  // rready falls when the queue holds more than four entries. Four more beats can still
  // land: the rready flop, the pins, the R register and the queue write.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_rready <= 1'b0;
    end else begin
      axi_rready <= queue_count <= 4'd4;
    end
  end

endmodule
