// Zebulon-BGS top level.
// Four bgs_lane partitions share one AXI4 master, one result stream and an AHB-Lite
// register block. The top owns everything between the pins and the lane ports: pixel
// slices and frame control, model buffers on both AXI4 directions, the result merge and
// the clock-domain crossings between hclk and clk.
module bgs_top
  import bgs_top_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [1:0]   axi_arid,
  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [1:0]   axi_rid,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [1:0]   axi_awid,
  output logic [39:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [255:0] axi_wdata,
  output logic         axi_wlast,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [1:0]   axi_bid,
  input  logic [1:0]   axi_bresp,

  input  logic         pix0_tvalid,
  output logic         pix0_tready,
  input  logic [23:0]  pix0_tdata,
  input  logic         pix0_tuser,
  input  logic         pix0_tlast,

  input  logic         pix1_tvalid,
  output logic         pix1_tready,
  input  logic [23:0]  pix1_tdata,
  input  logic         pix1_tuser,
  input  logic         pix1_tlast,

  input  logic         pix2_tvalid,
  output logic         pix2_tready,
  input  logic [23:0]  pix2_tdata,
  input  logic         pix2_tuser,
  input  logic         pix2_tlast,

  input  logic         pix3_tvalid,
  output logic         pix3_tready,
  input  logic [23:0]  pix3_tdata,
  input  logic         pix3_tuser,
  input  logic         pix3_tlast,

  output logic         res_tvalid,
  input  logic         res_tready,
  output logic [31:0]  res_tdata,
  output logic [1:0]   res_tid,
  output logic         res_tuser,
  output logic         res_tlast,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [21:0]  scan_in,
  output logic [21:0]  scan_out
);

  // Resets
  // Each domain also sees the other's reset through a synchronizer and clears its own
  // end of both handshakes with it.
  logic rst_sync_n;
  logic hrst_sync_n;
  logic hrst_in_clk_n;
  logic rst_in_hclk_n;
  logic link_rst_n;

  bgs_reset_sync u_clk_reset (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (rst_sync_n)
  );

  bgs_reset_sync u_hclk_reset (
    .clk         (hclk),
    .reset_in_n  (hresetn),
    .test_mode   (test_mode),
    .reset_out_n (hrst_sync_n)
  );

  bgs_sync u_hrst_to_clk (
    .clk      (clk),
    .async_in (hrst_sync_n),
    .sync_out (hrst_in_clk_n)
  );

  bgs_sync u_rst_to_hclk (
    .clk      (hclk),
    .async_in (rst_sync_n),
    .sync_out (rst_in_hclk_n)
  );

  assign link_rst_n = rst_sync_n && hrst_in_clk_n;

  // Register block
  logic               cfg_req;
  logic               cfg_ack;
  lane_cfg_t [3:0]    cfg_data;
  lane_cfg_t [3:0]    cfg;
  logic               cfg_valid;
  logic               cfg_new;
  logic               status_req;
  logic               status_ack;
  lane_status_t [3:0] status_data;

  bgs_top_regs u_regs (
    .hclk          (hclk),
    .hrst_n        (hrst_sync_n),
    .clk_rst_n     (rst_in_hclk_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .cfg_req       (cfg_req),
    .cfg_ack       (cfg_ack),
    .cfg_data      (cfg_data),
    .status_req    (status_req),
    .status_ack    (status_ack),
    .status_data   (status_data)
  );

  // Lane-side signals
  logic [3:0]         pix_tvalid;
  logic [3:0]         pix_tready;
  logic [3:0][23:0]   pix_tdata;
  logic [3:0]         pix_tuser;
  logic [3:0]         pix_tlast;

  logic [3:0]         lane_pix_valid;
  logic [3:0][23:0]   lane_pix_data;
  logic [3:0]         lane_pix_user;
  logic [3:0]         lane_pix_last;
  logic [3:0]         lane_pix_cut;
  logic [3:0]         lane_pix_credit;
  logic [3:0]         lane_rd_valid;
  logic [3:0][255:0]  lane_rd_data;
  logic [3:0]         lane_rd_credit;
  logic [3:0]         lane_wr_valid;
  logic [3:0][255:0]  lane_wr_data;
  logic [3:0]         lane_wr_end;
  logic [3:0]         lane_wr_credit;
  logic [3:0]         lane_res_valid;
  logic [3:0][31:0]   lane_res_data;
  logic [3:0]         lane_res_user;
  logic [3:0]         lane_res_last;
  logic [3:0]         lane_res_credit;
  logic [3:0]         lane_idle;
  logic [3:0][15:0]   lane_frames;
  logic [3:0][7:0]    lane_short_rows;
  logic [3:0][7:0]    lane_long_rows;
  logic [3:0][7:0]    lane_cut_frames;
  logic [3:0][7:0]    lane_dropped;

  lane_cfg_t [3:0]    frame_cfg;
  logic [3:0]         frame_start;
  logic [3:0]         frame_cut;
  logic [3:0][23:0]   cut_models;
  logic [3:0]         top_idle;
  logic [3:0][7:0]    top_dropped;
  logic [3:0]         read_idle;
  logic [3:0]         write_idle;

  logic [3:0]         rd_request;
  logic [3:0][31:0]   rd_address;
  logic [3:0][2:0]    rd_length;
  logic [3:0]         rd_grant;
  logic [3:0]         rd_beat_valid;
  logic [255:0]       rd_beat_data;
  logic [3:0]         rd_beat_taken;
  logic [3:0]         read_error;

  logic [3:0]         wr_request;
  logic [3:0][31:0]   wr_address;
  logic [3:0][2:0]    wr_length;
  logic [3:0]         wr_grant;
  logic [3:0]         wr_port_free;
  logic [3:0]         wr_fetch_owner;
  logic [3:0]         wr_fetch;
  logic [3:0][255:0]  wr_fetch_data;
  logic [3:0]         wr_response;
  logic [3:0]         write_error;

  assign pix_tvalid[0] = pix0_tvalid;
  assign pix_tdata[0] = pix0_tdata;
  assign pix_tuser[0] = pix0_tuser;
  assign pix_tlast[0] = pix0_tlast;
  assign pix0_tready = pix_tready[0];
  assign pix_tvalid[1] = pix1_tvalid;
  assign pix_tdata[1] = pix1_tdata;
  assign pix_tuser[1] = pix1_tuser;
  assign pix_tlast[1] = pix1_tlast;
  assign pix1_tready = pix_tready[1];
  assign pix_tvalid[2] = pix2_tvalid;
  assign pix_tdata[2] = pix2_tdata;
  assign pix_tuser[2] = pix2_tuser;
  assign pix_tlast[2] = pix2_tlast;
  assign pix2_tready = pix_tready[2];
  assign pix_tvalid[3] = pix3_tvalid;
  assign pix_tdata[3] = pix3_tdata;
  assign pix_tuser[3] = pix3_tuser;
  assign pix_tlast[3] = pix3_tlast;
  assign pix3_tready = pix_tready[3];

  // Per-lane frame control and model buffers
  for (genvar n = 0; n < 4; n++) begin : g_lane
    bgs_top_frame u_frame (
      .clk             (clk),
      .rst_n           (rst_sync_n),
      .scan_en         (scan_en),
      .pix_tvalid      (pix_tvalid[n]),
      .pix_tready      (pix_tready[n]),
      .pix_tdata       (pix_tdata[n]),
      .pix_tuser       (pix_tuser[n]),
      .pix_tlast       (pix_tlast[n]),
      .cfg             (cfg[n]),
      .cfg_valid       (cfg_valid),
      .cfg_new         (cfg_new),
      .lane_pix_valid  (lane_pix_valid[n]),
      .lane_pix_data   (lane_pix_data[n]),
      .lane_pix_user   (lane_pix_user[n]),
      .lane_pix_last   (lane_pix_last[n]),
      .lane_pix_cut    (lane_pix_cut[n]),
      .lane_pix_credit (lane_pix_credit[n]),
      .frame_cfg       (frame_cfg[n]),
      .frame_start     (frame_start[n]),
      .frame_cut       (frame_cut[n]),
      .cut_models      (cut_models[n]),
      .read_idle       (read_idle[n]),
      .write_idle      (write_idle[n]),
      .idle            (top_idle[n]),
      .dropped         (top_dropped[n])
    );

    bgs_top_rd_lane u_rd (
      .clk             (clk),
      .rst_n           (rst_sync_n),
      .scan_en         (scan_en),
      .frame_start     (frame_start[n]),
      .frame_cut       (frame_cut[n]),
      .cut_models      (cut_models[n]),
      .frame_init      (frame_cfg[n].init),
      .frame_base      (frame_cfg[n].base),
      .frame_width     (frame_cfg[n].width),
      .frame_height    (frame_cfg[n].height),
      .idle            (read_idle[n]),
      .request         (rd_request[n]),
      .request_address (rd_address[n]),
      .request_length  (rd_length[n]),
      .grant           (rd_grant[n]),
      .beat_valid      (rd_beat_valid[n]),
      .beat_data       (rd_beat_data),
      .beat_taken      (rd_beat_taken[n]),
      .lane_mdl_valid  (lane_rd_valid[n]),
      .lane_mdl_data   (lane_rd_data[n]),
      .lane_mdl_credit (lane_rd_credit[n])
    );

    bgs_top_wr_lane u_wr (
      .clk             (clk),
      .rst_n           (rst_sync_n),
      .scan_en         (scan_en),
      .frame_start     (frame_start[n]),
      .frame_base      (frame_cfg[n].base),
      .idle            (write_idle[n]),
      .lane_mdl_valid  (lane_wr_valid[n]),
      .lane_mdl_data   (lane_wr_data[n]),
      .lane_mdl_end    (lane_wr_end[n]),
      .lane_mdl_credit (lane_wr_credit[n]),
      .request         (wr_request[n]),
      .request_address (wr_address[n]),
      .request_length  (wr_length[n]),
      .grant           (wr_grant[n]),
      .port_free       (wr_port_free[n]),
      .fetch_owner     (wr_fetch_owner[n]),
      .fetch           (wr_fetch[n]),
      .fetch_data      (wr_fetch_data[n]),
      .response        (wr_response[n])
    );
  end

  // AXI4 master
  bgs_top_axi_rd u_axi_rd (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .scan_en         (scan_en),
    .request         (rd_request),
    .request_address (rd_address),
    .request_length  (rd_length),
    .grant           (rd_grant),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_arid        (axi_arid),
    .axi_araddr      (axi_araddr),
    .axi_arlen       (axi_arlen),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rid         (axi_rid),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .beat_valid      (rd_beat_valid),
    .beat_data       (rd_beat_data),
    .beat_taken      (rd_beat_taken),
    .read_error      (read_error)
  );

  bgs_top_axi_wr u_axi_wr (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .scan_en         (scan_en),
    .request         (wr_request),
    .request_address (wr_address),
    .request_length  (wr_length),
    .grant           (wr_grant),
    .port_free       (wr_port_free),
    .fetch_owner     (wr_fetch_owner),
    .fetch           (wr_fetch),
    .fetch_data      (wr_fetch_data),
    .response        (wr_response),
    .write_error     (write_error),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awid        (axi_awid),
    .axi_awaddr      (axi_awaddr),
    .axi_awlen       (axi_awlen),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wlast       (axi_wlast),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bid         (axi_bid),
    .axi_bresp       (axi_bresp)
  );

  // Result merge
  bgs_top_merge u_merge (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .scan_en         (scan_en),
    .lane_res_valid  (lane_res_valid),
    .lane_res_data   (lane_res_data),
    .lane_res_user   (lane_res_user),
    .lane_res_last   (lane_res_last),
    .lane_res_credit (lane_res_credit),
    .res_tvalid      (res_tvalid),
    .res_tready      (res_tready),
    .res_tdata       (res_tdata),
    .res_tid         (res_tid),
    .res_tuser       (res_tuser),
    .res_tlast       (res_tlast)
  );

  // Status
  bgs_top_link u_link (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .link_rst_n      (link_rst_n),
    .cfg_req         (cfg_req),
    .cfg_ack         (cfg_ack),
    .cfg_data        (cfg_data),
    .cfg             (cfg),
    .cfg_valid       (cfg_valid),
    .cfg_new         (cfg_new),
    .status_req      (status_req),
    .status_ack      (status_ack),
    .status_data     (status_data),
    .lane_idle       (lane_idle),
    .lane_frames     (lane_frames),
    .lane_short_rows (lane_short_rows),
    .lane_long_rows  (lane_long_rows),
    .lane_cut_frames (lane_cut_frames),
    .lane_dropped    (lane_dropped),
    .top_idle        (top_idle),
    .top_dropped     (top_dropped),
    .read_error      (read_error),
    .write_error     (write_error)
  );

  // Lanes
  // Chains 4n to 4n+3 pass through lane n. The top's own chains are stitched after
  // placement, so their outputs are tied low here.
  assign scan_out[21:16] = 6'd0;

  bgs_lane u_lane0 (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .pix_valid      (lane_pix_valid[0]),
    .pix_data       (lane_pix_data[0]),
    .pix_user       (lane_pix_user[0]),
    .pix_last       (lane_pix_last[0]),
    .pix_cut        (lane_pix_cut[0]),
    .pix_credit     (lane_pix_credit[0]),
    .mdl_rd_valid   (lane_rd_valid[0]),
    .mdl_rd_data    (lane_rd_data[0]),
    .mdl_rd_credit  (lane_rd_credit[0]),
    .mdl_wr_valid   (lane_wr_valid[0]),
    .mdl_wr_data    (lane_wr_data[0]),
    .mdl_wr_end     (lane_wr_end[0]),
    .mdl_wr_credit  (lane_wr_credit[0]),
    .res_valid      (lane_res_valid[0]),
    .res_data       (lane_res_data[0]),
    .res_user       (lane_res_user[0]),
    .res_last       (lane_res_last[0]),
    .res_credit     (lane_res_credit[0]),
    .cfg_width      (frame_cfg[0].width),
    .cfg_height     (frame_cfg[0].height),
    .cfg_t_own      (frame_cfg[0].t_own),
    .cfg_t_nb       (frame_cfg[0].t_nb),
    .cfg_init       (frame_cfg[0].init),
    .cfg_bw_init_y  (frame_cfg[0].bw_init_y),
    .cfg_bw_init_c  (frame_cfg[0].bw_init_c),
    .cfg_bw_floor   (frame_cfg[0].bw_floor),
    .sts_idle       (lane_idle[0]),
    .sts_frames     (lane_frames[0]),
    .sts_short_rows (lane_short_rows[0]),
    .sts_long_rows  (lane_long_rows[0]),
    .sts_cut_frames (lane_cut_frames[0]),
    .sts_dropped    (lane_dropped[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0])
  );

  bgs_lane u_lane1 (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .pix_valid      (lane_pix_valid[1]),
    .pix_data       (lane_pix_data[1]),
    .pix_user       (lane_pix_user[1]),
    .pix_last       (lane_pix_last[1]),
    .pix_cut        (lane_pix_cut[1]),
    .pix_credit     (lane_pix_credit[1]),
    .mdl_rd_valid   (lane_rd_valid[1]),
    .mdl_rd_data    (lane_rd_data[1]),
    .mdl_rd_credit  (lane_rd_credit[1]),
    .mdl_wr_valid   (lane_wr_valid[1]),
    .mdl_wr_data    (lane_wr_data[1]),
    .mdl_wr_end     (lane_wr_end[1]),
    .mdl_wr_credit  (lane_wr_credit[1]),
    .res_valid      (lane_res_valid[1]),
    .res_data       (lane_res_data[1]),
    .res_user       (lane_res_user[1]),
    .res_last       (lane_res_last[1]),
    .res_credit     (lane_res_credit[1]),
    .cfg_width      (frame_cfg[1].width),
    .cfg_height     (frame_cfg[1].height),
    .cfg_t_own      (frame_cfg[1].t_own),
    .cfg_t_nb       (frame_cfg[1].t_nb),
    .cfg_init       (frame_cfg[1].init),
    .cfg_bw_init_y  (frame_cfg[1].bw_init_y),
    .cfg_bw_init_c  (frame_cfg[1].bw_init_c),
    .cfg_bw_floor   (frame_cfg[1].bw_floor),
    .sts_idle       (lane_idle[1]),
    .sts_frames     (lane_frames[1]),
    .sts_short_rows (lane_short_rows[1]),
    .sts_long_rows  (lane_long_rows[1]),
    .sts_cut_frames (lane_cut_frames[1]),
    .sts_dropped    (lane_dropped[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4])
  );

  bgs_lane u_lane2 (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .pix_valid      (lane_pix_valid[2]),
    .pix_data       (lane_pix_data[2]),
    .pix_user       (lane_pix_user[2]),
    .pix_last       (lane_pix_last[2]),
    .pix_cut        (lane_pix_cut[2]),
    .pix_credit     (lane_pix_credit[2]),
    .mdl_rd_valid   (lane_rd_valid[2]),
    .mdl_rd_data    (lane_rd_data[2]),
    .mdl_rd_credit  (lane_rd_credit[2]),
    .mdl_wr_valid   (lane_wr_valid[2]),
    .mdl_wr_data    (lane_wr_data[2]),
    .mdl_wr_end     (lane_wr_end[2]),
    .mdl_wr_credit  (lane_wr_credit[2]),
    .res_valid      (lane_res_valid[2]),
    .res_data       (lane_res_data[2]),
    .res_user       (lane_res_user[2]),
    .res_last       (lane_res_last[2]),
    .res_credit     (lane_res_credit[2]),
    .cfg_width      (frame_cfg[2].width),
    .cfg_height     (frame_cfg[2].height),
    .cfg_t_own      (frame_cfg[2].t_own),
    .cfg_t_nb       (frame_cfg[2].t_nb),
    .cfg_init       (frame_cfg[2].init),
    .cfg_bw_init_y  (frame_cfg[2].bw_init_y),
    .cfg_bw_init_c  (frame_cfg[2].bw_init_c),
    .cfg_bw_floor   (frame_cfg[2].bw_floor),
    .sts_idle       (lane_idle[2]),
    .sts_frames     (lane_frames[2]),
    .sts_short_rows (lane_short_rows[2]),
    .sts_long_rows  (lane_long_rows[2]),
    .sts_cut_frames (lane_cut_frames[2]),
    .sts_dropped    (lane_dropped[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8])
  );

  bgs_lane u_lane3 (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .pix_valid      (lane_pix_valid[3]),
    .pix_data       (lane_pix_data[3]),
    .pix_user       (lane_pix_user[3]),
    .pix_last       (lane_pix_last[3]),
    .pix_cut        (lane_pix_cut[3]),
    .pix_credit     (lane_pix_credit[3]),
    .mdl_rd_valid   (lane_rd_valid[3]),
    .mdl_rd_data    (lane_rd_data[3]),
    .mdl_rd_credit  (lane_rd_credit[3]),
    .mdl_wr_valid   (lane_wr_valid[3]),
    .mdl_wr_data    (lane_wr_data[3]),
    .mdl_wr_end     (lane_wr_end[3]),
    .mdl_wr_credit  (lane_wr_credit[3]),
    .res_valid      (lane_res_valid[3]),
    .res_data       (lane_res_data[3]),
    .res_user       (lane_res_user[3]),
    .res_last       (lane_res_last[3]),
    .res_credit     (lane_res_credit[3]),
    .cfg_width      (frame_cfg[3].width),
    .cfg_height     (frame_cfg[3].height),
    .cfg_t_own      (frame_cfg[3].t_own),
    .cfg_t_nb       (frame_cfg[3].t_nb),
    .cfg_init       (frame_cfg[3].init),
    .cfg_bw_init_y  (frame_cfg[3].bw_init_y),
    .cfg_bw_init_c  (frame_cfg[3].bw_init_c),
    .cfg_bw_floor   (frame_cfg[3].bw_floor),
    .sts_idle       (lane_idle[3]),
    .sts_frames     (lane_frames[3]),
    .sts_short_rows (lane_short_rows[3]),
    .sts_long_rows  (lane_long_rows[3]),
    .sts_cut_frames (lane_cut_frames[3]),
    .sts_dropped    (lane_dropped[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12])
  );

endmodule
