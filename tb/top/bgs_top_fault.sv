// Design top with one output fault chosen by +fault=NAME, for showing that the checks fire
module bgs_top (
  input logic clk,
  input logic rst_n,
  input logic hclk,
  input logic hresetn,
  output logic axi_arvalid,
  input logic axi_arready,
  output logic [1:0] axi_arid,
  output logic [39:0] axi_araddr,
  output logic [7:0] axi_arlen,
  input logic axi_rvalid,
  output logic axi_rready,
  input logic [1:0] axi_rid,
  input logic [255:0] axi_rdata,
  input logic [1:0] axi_rresp,
  input logic axi_rlast,
  output logic axi_awvalid,
  input logic axi_awready,
  output logic [1:0] axi_awid,
  output logic [39:0] axi_awaddr,
  output logic [7:0] axi_awlen,
  output logic axi_wvalid,
  input logic axi_wready,
  output logic [255:0] axi_wdata,
  output logic axi_wlast,
  input logic axi_bvalid,
  output logic axi_bready,
  input logic [1:0] axi_bid,
  input logic [1:0] axi_bresp,
  input logic pix0_tvalid,
  output logic pix0_tready,
  input logic [23:0] pix0_tdata,
  input logic pix0_tuser,
  input logic pix0_tlast,
  input logic pix1_tvalid,
  output logic pix1_tready,
  input logic [23:0] pix1_tdata,
  input logic pix1_tuser,
  input logic pix1_tlast,
  input logic pix2_tvalid,
  output logic pix2_tready,
  input logic [23:0] pix2_tdata,
  input logic pix2_tuser,
  input logic pix2_tlast,
  input logic pix3_tvalid,
  output logic pix3_tready,
  input logic [23:0] pix3_tdata,
  input logic pix3_tuser,
  input logic pix3_tlast,
  output logic res_tvalid,
  input logic res_tready,
  output logic [31:0] res_tdata,
  output logic [1:0] res_tid,
  output logic res_tuser,
  output logic res_tlast,
  input logic ahb_hsel,
  input logic [11:0] ahb_haddr,
  input logic [1:0] ahb_htrans,
  input logic ahb_hwrite,
  input logic [2:0] ahb_hsize,
  input logic [31:0] ahb_hwdata,
  input logic ahb_hready,
  output logic ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic ahb_hresp,
  input logic test_mode,
  input logic scan_en,
  input logic [21:0] scan_in,
  output logic [21:0] scan_out
);
  string fault = "";
  initial void'($value$plusargs("fault=%s", fault));

  // design outputs before the fault
  logic c_arvalid;
  logic [1:0] c_arid;
  logic [39:0] c_araddr;
  logic [7:0] c_arlen;
  logic c_rready;
  logic c_awvalid;
  logic [1:0] c_awid;
  logic [39:0] c_awaddr;
  logic [7:0] c_awlen;
  logic c_wvalid;
  logic [255:0] c_wdata;
  logic c_wlast;
  logic c_bready;
  logic [3:0] c_tready;
  logic c_res_tvalid;
  logic [31:0] c_res_tdata;
  logic [1:0] c_res_tid;
  logic c_res_tuser;
  logic c_res_tlast;
  logic c_hreadyout;
  logic [31:0] c_hrdata;
  logic c_hresp;

  int count = 0;
  logic prev_wait = 0;
  always @(posedge clk) begin
    count++;
    prev_wait <= axi_arvalid && !axi_arready;
  end

  bgs_top_core u_core (.clk, .rst_n, .hclk, .hresetn,
    .axi_arvalid(c_arvalid), .axi_arready, .axi_arid(c_arid), .axi_araddr(c_araddr), .axi_arlen(c_arlen),
    .axi_rvalid, .axi_rready(c_rready), .axi_rid, .axi_rdata, .axi_rresp, .axi_rlast,
    .axi_awvalid(c_awvalid), .axi_awready, .axi_awid(c_awid), .axi_awaddr(c_awaddr), .axi_awlen(c_awlen),
    .axi_wvalid(c_wvalid), .axi_wready, .axi_wdata(c_wdata), .axi_wlast(c_wlast),
    .axi_bvalid, .axi_bready(c_bready), .axi_bid, .axi_bresp,
    .pix0_tvalid, .pix0_tready(c_tready[0]), .pix0_tdata, .pix0_tuser, .pix0_tlast,
    .pix1_tvalid, .pix1_tready(c_tready[1]), .pix1_tdata, .pix1_tuser, .pix1_tlast,
    .pix2_tvalid, .pix2_tready(c_tready[2]), .pix2_tdata, .pix2_tuser, .pix2_tlast,
    .pix3_tvalid, .pix3_tready(c_tready[3]), .pix3_tdata, .pix3_tuser, .pix3_tlast,
    .res_tvalid(c_res_tvalid), .res_tready, .res_tdata(c_res_tdata), .res_tid(c_res_tid), .res_tuser(c_res_tuser), .res_tlast(c_res_tlast),
    .ahb_hsel, .ahb_haddr, .ahb_htrans, .ahb_hwrite, .ahb_hsize, .ahb_hwdata, .ahb_hready,
    .ahb_hreadyout(c_hreadyout), .ahb_hrdata(c_hrdata), .ahb_hresp(c_hresp),
    .test_mode, .scan_en, .scan_in, .scan_out);

  // one fault at a time
  assign axi_arvalid = c_arvalid & !(fault == "ar_drop" && prev_wait);
  assign axi_arid = c_arid;
  assign axi_araddr = c_araddr + ((fault == "araddr" && c_arid == 1) ? 40'h100 : 40'h0);
  assign axi_arlen = (fault == "arlen") ? 8'd7 : c_arlen;
  assign axi_rready = c_rready & !(fault == "rready" && count % 50 == 0);
  assign axi_awvalid = c_awvalid;
  assign axi_awid = c_awid;
  assign axi_awaddr = c_awaddr + ((fault == "awaddr" && c_awid == 2) ? 40'h2000 : 40'h0);
  assign axi_awlen = c_awlen;
  assign axi_wvalid = c_wvalid;
  assign axi_wdata = c_wdata ^ ((fault == "wdata" && count > 3000) ? 256'h1 << 214 : 256'h0);
  assign axi_wlast = c_wlast ^ (fault == "wlast");
  assign axi_bready = c_bready & !(fault == "bready" && count % 100 == 0);
  assign {pix3_tready, pix2_tready, pix1_tready, pix0_tready} = c_tready | ((fault == "tready_reset" && !rst_n) ? 4'h1 : 4'h0);
  assign res_tvalid = c_res_tvalid;
  assign res_tdata = (fault == "res_bitrev") ? {<<{c_res_tdata}} : c_res_tdata;
  assign res_tid = c_res_tid ^ ((fault == "res_tid" && c_res_tlast) ? 2'd1 : 2'd0);
  assign res_tuser = c_res_tuser;
  assign res_tlast = c_res_tlast ^ (fault == "res_tlast" && c_res_tuser);
  assign ahb_hreadyout = c_hreadyout;
  assign ahb_hrdata = c_hrdata ^ ((fault == "hrdata" && c_hrdata[31:16] == 16'h0001) ? 32'h10 : 32'h0);
  assign ahb_hresp = c_hresp;
endmodule
