// Read side of one lane: burst planning, read-ahead buffer and model port.
// At a frame start we count the frame's models (WIDTH x HEIGHT, shift-and-add over twelve
// cycles) and then ask for 8-beat bursts while the buffer can hold every outstanding beat.
// The lane's beats are written from the head of the shared R write queue as soon as they
// reach it, and the lane's reads take the cycles that its writes leave free. A cut lowers
// the frame's model limit to the models of the pixels already passed. Once the limit has
// been delivered we drop every later beat and buffered model, and the lane is drained when
// the last beat has landed and every credit is back.
module bgs_top_rd_lane
  import bgs_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  input  logic           frame_start,
  input  logic           frame_cut,
  input  logic [23:0]    cut_models,
  input  logic           frame_init,
  input  logic [31:0]    frame_base,
  input  logic [11:0]    frame_width,
  input  logic [11:0]    frame_height,
  output logic           idle,

  output logic           request,
  output logic [31:0]    request_address,
  output logic [2:0]     request_length,
  input  logic           grant,

  input  logic           beat_valid,
  input  logic [255:0]   beat_data,
  output logic           beat_taken,

  output logic           lane_mdl_valid,
  output logic [255:0]   lane_mdl_data,
  input  logic           lane_mdl_credit
);

  typedef enum logic [1:0] {
    ST_IDLE,
    ST_COUNT,
    ST_READ,
    ST_DRAIN
  } state_t;

  localparam int BUFFER_MODELS = 256;
  localparam int BURST = 8;

  state_t      state;
  logic [23:0] multiplicand;
  logic [11:0] multiplier;
  logic [3:0]  count_steps;
  logic [23:0] limit;
  logic [23:0] issued;
  logic [23:0] delivered;
  logic [23:0] unread;
  logic        limit_reached;
  logic        granted;
  logic [3:0]  granted_models;
  logic [8:0]  reserved;
  logic [8:0]  outstanding;
  logic [2:0]  credits;
  logic        credit_q;
  logic [8:0]  buffer_count;
  logic [7:0]  write_ptr;
  logic [7:0]  read_ptr;
  logic        lane_read;
  logic        buffer_write;
  logic        drained;

  always_ff @(posedge clk) begin
    credit_q <= lane_mdl_credit;
  end

  assign drained = (outstanding == 9'd0) && (credits == 3'(MDL_RD_CREDITS));

  // Frame state
  // The model count accumulates in limit. A cut replaces the limit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= ST_IDLE;
      limit <= 24'd0;
      count_steps <= 4'd0;
    end else begin
      case (state)
        ST_IDLE: begin
          if (frame_start && !frame_init) begin
            state <= ST_COUNT;
            limit <= 24'd0;
            count_steps <= 4'd0;
          end
        end
        ST_COUNT: begin
          // A cut while counting ends the count and takes one more cycle here, so that
          // limit_reached is formed from the new limit before reads start.
          if (frame_cut) begin
            limit <= cut_models;
            count_steps <= 4'd12;
          end else if (count_steps == 4'd12) begin
            state <= ST_READ;
          end else begin
            if (multiplier[0]) begin
              limit <= limit + multiplicand;
            end
            count_steps <= count_steps + 4'd1;
          end
        end
        ST_READ: begin
          if (frame_cut) begin
            limit <= cut_models;
          end else if (limit_reached) begin
            state <= ST_DRAIN;
          end
        end
        default: begin
          if (drained) begin
            state <= ST_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (frame_start) begin
      multiplicand <= 24'(frame_width);
      multiplier <= frame_height;
    end else begin
      multiplicand <= multiplicand << 1;
      multiplier <= multiplier >> 1;
    end
  end

  // Delivered models
  // limit_reached is registered, so after a cut one more model than needed can go out;
  // the lane drops it and returns its credit.
  logic [23:0] delivered_next;

  assign delivered_next = delivered + 24'd1;

  always_ff @(posedge clk) begin
    if (frame_start) begin
      delivered <= 24'd0;
      limit_reached <= 1'b0;
    end else begin
      if (lane_read) begin
        delivered <= delivered_next;
      end
      limit_reached <= lane_read ? (delivered_next >= limit) : (delivered >= limit);
    end
  end

  assign idle = state == ST_IDLE;

  // Burst requests
  // A grant is booked one cycle later, and the request stays low until the booking is
  // done, so each request is formed from up-to-date counts.
  assign unread = limit - issued;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
      granted <= 1'b0;
    end else begin
      request <= (state == ST_READ) && !frame_cut && !grant && !granted && (issued < limit) &&
                 (reserved <= 9'(BUFFER_MODELS - BURST));
      granted <= grant;
    end
  end

  always_ff @(posedge clk) begin
    if (!grant) begin
      request_length <= (unread >= 24'(BURST)) ? 3'(BURST - 1) : 3'(unread - 24'd1);
    end
    granted_models <= {1'b0, request_length} + 4'd1;
  end

  always_ff @(posedge clk) begin
    if (frame_start) begin
      request_address <= frame_base;
      issued <= 24'd0;
    end else if (granted) begin
      request_address <= request_address + 32'd1;
      issued <= issued + 24'(granted_models);
    end
  end

  // Beat accounting
  // A beat stays outstanding until it leaves the shared queue, written or dropped. The
  // queue head decides beat_taken late in the cycle, so both sums are formed ahead and
  // beat_taken only selects one.
  logic [8:0] outstanding_added;
  logic [8:0] outstanding_taken;

  assign outstanding_added = outstanding + (granted ? 9'(granted_models) : 9'd0);
  assign outstanding_taken = outstanding_added - 9'd1;

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      reserved <= 9'd0;
      outstanding <= 9'd0;
    end else begin
      reserved <= reserved + (granted ? 9'(granted_models) : 9'd0) - 9'(lane_read);
      outstanding <= beat_taken ? outstanding_taken : outstanding_added;
    end
  end

  // Buffer port
  // A beat at the queue head wins the port, so the head never waits for a lane's read and
  // the queue drains one beat a cycle whatever the order of the beats. The buffer always
  // has room, since no more beats are asked for than it can hold. The lane's read waits
  // for a cycle with none of its beats at the head. Outside a read phase our beats leave
  // the queue unwritten.
  assign lane_read = (state == ST_READ) && !limit_reached && (buffer_count != 9'd0) &&
                     (credits != 3'd0) && !beat_valid;
  assign buffer_write = (state == ST_READ) && beat_valid;
  assign beat_taken = beat_valid;

  // The read and the write never share a cycle, so the count steps by one at most.
  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      write_ptr <= 8'd0;
      read_ptr <= 8'd0;
      buffer_count <= 9'd0;
    end else if (state == ST_DRAIN) begin
      buffer_count <= 9'd0;
    end else begin
      if (buffer_write) begin
        write_ptr <= write_ptr + 8'd1;
        buffer_count <= buffer_count + 9'd1;
      end
      if (lane_read) begin
        read_ptr <= read_ptr + 8'd1;
        buffer_count <= buffer_count - 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 3'(MDL_RD_CREDITS);
    end else begin
      credits <= credits - 3'(lane_read) + 3'(credit_q);
    end
  end

  // Read-ahead buffer
  logic         buffer_enable;
  logic [7:0]   buffer_address;
  logic [255:0] buffer_rdata;

  assign buffer_enable = lane_read || buffer_write;
  assign buffer_address = lane_read ? read_ptr : write_ptr;

  bgs_sram_256x128 u_buffer_lo (
    .clk   (clk),
    .ce    (buffer_enable),
    .we    (buffer_write),
    .addr  (buffer_address),
    .wdata (beat_data[127:0]),
    .rdata (buffer_rdata[127:0])
  );

  bgs_sram_256x128 u_buffer_hi (
    .clk   (clk),
    .ce    (buffer_enable),
    .we    (buffer_write),
    .addr  (buffer_address),
    .wdata (beat_data[255:128]),
    .rdata (buffer_rdata[255:128])
  );

  // Model port
  logic read_pending;
  logic data_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      lane_mdl_valid <= 1'b0;
    end else begin
      read_pending <= lane_read;
      lane_mdl_valid <= read_pending;
    end
  end

  bgs_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (read_pending),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    lane_mdl_data <= buffer_rdata;
  end

endmodule
