// AXI4 write master: AW arbiter, W fetch and staging, B input.
// Every AW grant also queues the burst's lane and length, so the W fetch reads the
// writeback buffers in AW order. It reads one beat per free buffer cycle into an
// eight-entry staging queue. A burst starts on W once seven of its beats (or all, if
// fewer) are staged. Its lane gets no write credit back while its buffer is being read,
// so the lane can take at most five of the next six buffer cycles and the eighth beat
// is always fetched in time.
module bgs_top_axi_wr (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic [3:0]           request,
  input  logic [3:0][31:0]     request_address,
  input  logic [3:0][2:0]      request_length,
  output logic [3:0]           grant,

  input  logic [3:0]           port_free,
  output logic [3:0]           fetch_owner,
  output logic [3:0]           fetch,
  input  logic [3:0][255:0]    fetch_data,

  output logic [3:0]           response,
  output logic [3:0]           write_error,

  output logic                 axi_awvalid,
  input  logic                 axi_awready,
  output logic [1:0]           axi_awid,
  output logic [39:0]          axi_awaddr,
  output logic [7:0]           axi_awlen,
  output logic                 axi_wvalid,
  input  logic                 axi_wready,
  output logic [255:0]         axi_wdata,
  output logic                 axi_wlast,
  input  logic                 axi_bvalid,
  output logic                 axi_bready,
  input  logic [1:0]           axi_bid,
  input  logic [1:0]           axi_bresp
);

  localparam int ORDER_DEPTH = 4;
  localparam int STAGE_DEPTH = 8;
  localparam int STAGE_LEAD = 7;

  logic [1:0] last_lane;
  logic [1:0] pick;
  logic       any_request;
  logic       load;

  // Burst order queue
  logic       order_push;
  logic       order_pop;
  logic [4:0] order_head;
  logic [2:0] order_count;
  logic [1:0] order_lane;
  logic [2:0] order_length;

  bgs_top_queue #(
    .WIDTH (5),
    .DEPTH (ORDER_DEPTH)
  ) u_order (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (order_push),
    .push_data ({pick, request_length[pick]}),
    .pop       (order_pop),
    .head      (order_head),
    .count     (order_count)
  );

  assign order_lane = order_head[4:3];
  assign order_length = order_head[2:0];

  // Round-robin AW
  // As on AR, a burst is loaded only into an empty AW register. A grant also needs room
  // in the order queue.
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

  assign load = !axi_awvalid && any_request && (order_count != 3'(ORDER_DEPTH));
  assign order_push = load;

  always_comb begin
    grant = 4'd0;
    if (load) begin
      grant[pick] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_awvalid <= 1'b0;
      last_lane <= 2'd3;
    end else if (load) begin
      axi_awvalid <= 1'b1;
      last_lane <= pick;
    end else if (axi_awready) begin
      axi_awvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      axi_awid <= pick;
      axi_awaddr <= {request_address[pick], 8'h00};
      axi_awlen <= {5'd0, request_length[pick]};
    end
  end

  // W fetch
  // Room is judged on the registered staging count and the read in flight, so wready
  // never reaches the buffer address.
  logic [3:0] stage_count;
  logic [2:0] fetch_beat;
  logic       fetch_go;
  logic       fetch_last;
  logic       read_pending;
  logic [1:0] read_lane;
  logic       read_last;
  logic [3:0] read_lead;
  logic [3:0] beats_left;

  assign fetch_go = (order_count != 3'd0) && port_free[order_lane] &&
                    ((stage_count + 4'(read_pending)) < 4'(STAGE_DEPTH));
  assign fetch_last = fetch_beat == order_length;
  assign beats_left = {1'b0, order_length} - {1'b0, fetch_beat} + 4'd1;
  assign order_pop = fetch_go && fetch_last;

  always_comb begin
    fetch = 4'd0;
    fetch_owner = 4'd0;
    if (fetch_go) begin
      fetch[order_lane] = 1'b1;
    end
    if (order_count != 3'd0) begin
      fetch_owner[order_lane] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_beat <= 3'd0;
      read_pending <= 1'b0;
    end else begin
      read_pending <= fetch_go;
      if (fetch_go) begin
        fetch_beat <= fetch_last ? 3'd0 : fetch_beat + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_go) begin
      read_lane <= order_lane;
      read_last <= fetch_last;
      read_lead <= (beats_left > 4'(STAGE_LEAD)) ? 4'(STAGE_LEAD) : beats_left;
    end
  end

  // Staging queue
  logic         stage_pop;
  logic [260:0] stage_head;
  logic         w_advance;
  logic         stage_ready;
  logic         in_burst;

  bgs_top_queue #(
    .WIDTH (261),
    .DEPTH (STAGE_DEPTH)
  ) u_stage (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (read_pending),
    .push_data ({read_lead, read_last, fetch_data[read_lane]}),
    .pop       (stage_pop),
    .head      (stage_head),
    .count     (stage_count)
  );

  // W output
  // Every beat carries the number of beats from it to the end of its burst, which the
  // first beat of a burst compares with the staged count.
  assign w_advance = !axi_wvalid || axi_wready;
  assign stage_ready = (stage_count != 4'd0) &&
                       (in_burst || (stage_count >= stage_head[260:257]));
  assign stage_pop = w_advance && stage_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_wvalid <= 1'b0;
      in_burst <= 1'b0;
    end else if (w_advance) begin
      axi_wvalid <= stage_ready;
      if (stage_ready) begin
        in_burst <= !stage_head[256];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_pop) begin
      axi_wdata <= stage_head[255:0];
      axi_wlast <= stage_head[256];
    end
  end

  // B input
  logic       bvalid_q;
  logic [1:0] bid_q;
  logic [1:0] bresp_q;
  logic       bready_taken;

  always_ff @(posedge clk) begin
    bvalid_q <= axi_bvalid;
    bid_q <= axi_bid;
    bresp_q <= axi_bresp;
    bready_taken <= axi_bready;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_bready <= 1'b0;
      response <= 4'd0;
      write_error <= 4'd0;
    end else begin
      axi_bready <= 1'b1;
      for (int n = 0; n < 4; n++) begin
        response[n] <= bvalid_q && bready_taken && (bid_q == 2'(n));
        write_error[n] <= bvalid_q && bready_taken && (bid_q == 2'(n)) && bresp_q[1];
      end
    end
  end

endmodule
