// AHB-Lite register block and the hclk ends of the configuration and status handshakes.
// Every transfer takes one wait state: the address phase is registered at the pins, the
// read data are decided in the first data-phase cycle, and writes land in the second.
// Software writes a staged copy of the group, COMMIT copies it into the committed copy,
// and a separate send copy is held stable while the clk side takes it.
module bgs_top_regs
  import bgs_top_pkg::*;
(
  input  logic              hclk,
  input  logic              hrst_n,
  input  logic              clk_rst_n,

  input  logic              ahb_hsel,
  input  logic [11:0]       ahb_haddr,
  input  logic [1:0]        ahb_htrans,
  input  logic              ahb_hwrite,
  input  logic [2:0]        ahb_hsize,
  input  logic [31:0]       ahb_hwdata,
  input  logic              ahb_hready,
  output logic              ahb_hreadyout,
  output logic [31:0]       ahb_hrdata,
  output logic              ahb_hresp,

  output logic              cfg_req,
  input  logic              cfg_ack,
  output lane_cfg_t [3:0]   cfg_data,

  input  logic              status_req,
  output logic              status_ack,
  input  lane_status_t [3:0] status_data
);

  // Pin registers
  logic        hsel_q;
  logic [11:2] haddr_q;
  logic        htrans_active_q;
  logic        hwrite_q;
  logic [2:0]  hsize_q;
  logic [31:0] hwdata_q;
  logic        hready_q;

  always_ff @(posedge hclk) begin
    hsel_q <= ahb_hsel;
    haddr_q <= ahb_haddr[11:2];
    htrans_active_q <= ahb_htrans[1];
    hwrite_q <= ahb_hwrite;
    hsize_q <= ahb_hsize;
    hwdata_q <= ahb_hwdata;
    hready_q <= ahb_hready;
  end

  // Transfer phases
  // The response flops and the phase flops have no reset. The master drives HTRANS IDLE
  // while hresetn is low, as AHB-Lite requires, so they reach their idle values (hreadyout
  // high, hresp OKAY, no phase) by the second hclk edge of a reset, and they answer a
  // transfer in the first cycle after its release while the synchronized reset is still low.
  // hresetn itself reaches only its synchronizer, so an assertion between two edges leaves
  // no flop unknown and a transfer in progress is either completed whole or cleared whole
  // by the synchronized reset. Like hreadyout, hresp is decided from the address-phase pins
  // so that the ERROR response takes exactly two cycles.
  logic        new_transfer;
  logic        first_phase;
  logic        second_phase;
  logic        error_phase;
  logic        xfer_write;
  logic [11:2] xfer_addr;

  assign new_transfer = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign first_phase = hsel_q && htrans_active_q && hready_q && (hsize_q == 3'd2);

  always_ff @(posedge hclk) begin
    second_phase <= first_phase;
    error_phase <= new_transfer && (ahb_hsize != 3'd2);
    ahb_hreadyout <= !new_transfer;
    ahb_hresp <= (new_transfer && (ahb_hsize != 3'd2)) || error_phase;
  end

  always_ff @(posedge hclk) begin
    if (first_phase) begin
      xfer_write <= hwrite_q;
      xfer_addr <= haddr_q;
    end
  end

  // Address decode
  logic       write_strobe;
  logic       write_global;
  logic       write_lane_block;
  logic [1:0] write_lane;
  logic [3:0] write_offset;
  logic       commit_write;

  assign write_strobe = second_phase && xfer_write;
  assign write_global = xfer_addr[11:8] == 4'h0;
  assign write_lane_block = xfer_addr[11:8] == 4'h1;
  assign write_lane = xfer_addr[7:6];
  assign write_offset = xfer_addr[5:2];
  assign commit_write = write_strobe && write_global && (xfer_addr[7:2] == 6'd1) && hwdata_q[0];

  // Write clamping
  logic [11:0] width_written;
  logic [11:0] height_written;

  always_comb begin
    width_written = hwdata_q[11:0];
    if (hwdata_q[11:0] < 12'd16) begin
      width_written = 12'd16;
    end else if (hwdata_q[11:0] > 12'd2048) begin
      width_written = 12'd2048;
    end
  end

  assign height_written = (hwdata_q[27:16] == 12'd0) ? 12'd1 : hwdata_q[27:16];

  // Staged and committed copies
  // BW_FLOOR is reserved in this revision: the staged field is tied to zero here and
  // the rest of its path to the lanes is real flops.
  lane_cfg_t [3:0] staged;
  lane_cfg_t [3:0] committed;

  for (genvar n = 0; n < 4; n++) begin : g_lane_regs
    logic lane_write;

    assign lane_write = write_strobe && write_lane_block && (write_lane == 2'(n));

    always_ff @(posedge hclk) begin
      if (!hrst_n) begin
        staged[n] <= CFG_RESET;
      end else if (lane_write) begin
        case (write_offset)
          4'h0: begin
            staged[n].base[23:0] <= hwdata_q[31:8];
          end
          4'h1: begin
            staged[n].base[31:24] <= hwdata_q[7:0];
          end
          4'h2: begin
            staged[n].width <= width_written;
            staged[n].height <= height_written;
          end
          4'h3: begin
            staged[n].t_own <= hwdata_q[11:0];
            staged[n].t_nb <= hwdata_q[25:16];
          end
          4'h4: begin
            staged[n].init <= hwdata_q[0];
            staged[n].stop <= hwdata_q[1];
            staged[n].bw_init_y <= hwdata_q[15:8];
            staged[n].bw_init_c <= hwdata_q[19:16];
          end
          default: begin
          end
        endcase
      end
    end

    always_ff @(posedge hclk) begin
      if (!hrst_n) begin
        committed[n] <= CFG_RESET;
      end else if (commit_write) begin
        committed[n] <= staged[n];
      end
    end
  end

  // Configuration send
  // Either reset leaves a send pending, so the clk side gets the committed group again
  // after rst_n and the reset values after hresetn.
  logic cfg_ack_sync;
  logic send_pending;
  logic send_start;
  logic commit_busy;

  bgs_sync u_cfg_ack_sync (
    .clk      (hclk),
    .async_in (cfg_ack),
    .sync_out (cfg_ack_sync)
  );

  assign send_start = send_pending && (cfg_req == cfg_ack_sync);
  assign commit_busy = send_pending || (cfg_req != cfg_ack_sync);

  always_ff @(posedge hclk) begin
    if (!hrst_n || !clk_rst_n) begin
      cfg_req <= 1'b0;
      send_pending <= 1'b1;
    end else begin
      if (commit_write) begin
        send_pending <= 1'b1;
      end else if (send_start) begin
        send_pending <= 1'b0;
      end
      if (send_start) begin
        cfg_req <= !cfg_req;
      end
    end
  end

  // The group holds still through either reset, because the clk side may be taking the
  // previous toggle until its own end of the link is reset.
  always_ff @(posedge hclk) begin
    if (send_start && hrst_n && clk_rst_n) begin
      cfg_data <= committed;
    end
  end

  // Status receive
  logic                status_req_sync;
  lane_status_t [3:0]  status;

  bgs_sync u_status_req_sync (
    .clk      (hclk),
    .async_in (status_req),
    .sync_out (status_req_sync)
  );

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      status_ack <= 1'b0;
      status <= '0;
    end else if (!clk_rst_n) begin
      status_ack <= 1'b0;
    end else if (status_req_sync != status_ack) begin
      status_ack <= !status_ack;
      status <= status_data;
    end
  end

  // Read data
  logic [31:0]  read_value;
  logic [1:0]   read_lane;
  lane_cfg_t    read_cfg;
  lane_status_t read_status;

  assign read_lane = haddr_q[7:6];
  assign read_cfg = staged[read_lane];
  assign read_status = status[read_lane];

  always_comb begin
    read_value = 32'd0;
    if (haddr_q[11:8] == 4'h0) begin
      case (haddr_q[7:2])
        6'd0: begin
          read_value = ID_VALUE;
        end
        6'd1: begin
          read_value = {31'd0, commit_busy};
        end
        6'd2: begin
          read_value = {23'd0, commit_busy, 4'd0, status[3].idle, status[2].idle, status[1].idle,
                        status[0].idle};
        end
        default: begin
        end
      endcase
    end else if (haddr_q[11:8] == 4'h1) begin
      case (haddr_q[5:2])
        4'h0: begin
          read_value = {read_cfg.base[23:0], 8'd0};
        end
        4'h1: begin
          read_value = {24'd0, read_cfg.base[31:24]};
        end
        4'h2: begin
          read_value = {4'd0, read_cfg.height, 4'd0, read_cfg.width};
        end
        4'h3: begin
          read_value = {6'd0, read_cfg.t_nb, 4'd0, read_cfg.t_own};
        end
        4'h4: begin
          read_value = {12'd0, read_cfg.bw_init_c, read_cfg.bw_init_y, 6'd0, read_cfg.stop,
                        read_cfg.init};
        end
        4'h8: begin
          read_value = {16'd0, read_status.frames};
        end
        4'h9: begin
          read_value = {read_status.dropped, read_status.cut_frames, read_status.long_rows,
                        read_status.short_rows};
        end
        4'hA: begin
          read_value = {16'd0, read_status.write_errors, read_status.read_errors};
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge hclk) begin
    if (first_phase && !hwrite_q) begin
      ahb_hrdata <= read_value;
    end
  end

endmodule
