// Reset check of bgs_top from an all-X start, for the RTL or a gate netlist
`timescale 1ps/1ps

module bgs_top_reset_tb;

  localparam int CLK_PERIOD = 943;
  localparam int HCLK_PERIOD = 2500;
  localparam int HOLD_TIME = 16 * HCLK_PERIOD;
  localparam int SETTLE_TIME = 4 * HCLK_PERIOD;
  localparam int RUN_CYCLES = 400;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'bx;
  logic hresetn = 1'bx;

  logic         axi_arready = 1'bx;
  logic         axi_rvalid = 1'bx;
  logic [1:0]   axi_rid = 'x;
  logic [255:0] axi_rdata = 'x;
  logic [1:0]   axi_rresp = 'x;
  logic         axi_rlast = 1'bx;
  logic         axi_awready = 1'bx;
  logic         axi_wready = 1'bx;
  logic         axi_bvalid = 1'bx;
  logic [1:0]   axi_bid = 'x;
  logic [1:0]   axi_bresp = 'x;
  logic [3:0]   pix_tvalid = 'x;
  logic [23:0]  pix_tdata = 'x;
  logic [3:0]   pix_tuser = 'x;
  logic [3:0]   pix_tlast = 'x;
  logic         res_tready = 1'bx;
  logic         ahb_hsel = 1'bx;
  logic [11:0]  ahb_haddr = 'x;
  logic [1:0]   ahb_htrans = 'x;
  logic         ahb_hwrite = 1'bx;
  logic [2:0]   ahb_hsize = 'x;
  logic [31:0]  ahb_hwdata = 'x;
  logic         ahb_hready = 1'bx;
  logic         test_mode = 1'bx;
  logic         scan_en = 1'bx;
  logic [21:0]  scan_in = 'x;

  wire          axi_arvalid;
  wire [1:0]    axi_arid;
  wire [39:0]   axi_araddr;
  wire [7:0]    axi_arlen;
  wire          axi_rready;
  wire          axi_awvalid;
  wire [1:0]    axi_awid;
  wire [39:0]   axi_awaddr;
  wire [7:0]    axi_awlen;
  wire          axi_wvalid;
  wire [255:0]  axi_wdata;
  wire          axi_wlast;
  wire          axi_bready;
  wire [3:0]    pix_tready;
  wire          res_tvalid;
  wire [31:0]   res_tdata;
  wire [1:0]    res_tid;
  wire          res_tuser;
  wire          res_tlast;
  wire          ahb_hreadyout;
  wire [31:0]   ahb_hrdata;
  wire          ahb_hresp;
  wire [21:0]   scan_out;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(HCLK_PERIOD / 2) hclk = ~hclk;

  bgs_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rid(axi_rid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awid(axi_awid),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wlast(axi_wlast),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bid(axi_bid),
    .axi_bresp(axi_bresp),
    .pix0_tvalid(pix_tvalid[0]),
    .pix0_tready(pix_tready[0]),
    .pix0_tdata(pix_tdata),
    .pix0_tuser(pix_tuser[0]),
    .pix0_tlast(pix_tlast[0]),
    .pix1_tvalid(pix_tvalid[1]),
    .pix1_tready(pix_tready[1]),
    .pix1_tdata(pix_tdata),
    .pix1_tuser(pix_tuser[1]),
    .pix1_tlast(pix_tlast[1]),
    .pix2_tvalid(pix_tvalid[2]),
    .pix2_tready(pix_tready[2]),
    .pix2_tdata(pix_tdata),
    .pix2_tuser(pix_tuser[2]),
    .pix2_tlast(pix_tlast[2]),
    .pix3_tvalid(pix_tvalid[3]),
    .pix3_tready(pix_tready[3]),
    .pix3_tdata(pix_tdata),
    .pix3_tuser(pix_tuser[3]),
    .pix3_tlast(pix_tlast[3]),
    .res_tvalid(res_tvalid),
    .res_tready(res_tready),
    .res_tdata(res_tdata),
    .res_tid(res_tid),
    .res_tuser(res_tuser),
    .res_tlast(res_tlast),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // WLAST, TUSER and TLAST mean something only with their valid, so they are judged only
  // while it is high, and an unknown valid makes them unknown too.
  wire wlast_when_valid = (axi_wvalid !== 1'b0) ? axi_wlast : 1'b0;
  wire tuser_when_valid = (res_tvalid !== 1'b0) ? res_tuser : 1'b0;
  wire tlast_when_valid = (res_tvalid !== 1'b0) ? res_tlast : 1'b0;

  // control outputs, clk domain
  localparam int N_CORE = 14;
  wire [N_CORE-1:0] core_control = {
    axi_arvalid, axi_rready, axi_awvalid, axi_wvalid, wlast_when_valid, axi_bready, pix_tready[0],
    pix_tready[1], pix_tready[2], pix_tready[3], res_tvalid, tuser_when_valid, tlast_when_valid, 1'b0
  };
  string core_name [N_CORE] = '{
    "axi_arvalid", "axi_rready", "axi_awvalid", "axi_wvalid", "axi_wlast", "axi_bready",
    "pix0_tready", "pix1_tready", "pix2_tready", "pix3_tready", "res_tvalid", "res_tuser",
    "res_tlast", ""
  };

  // control outputs, hclk domain
  localparam int N_FABRIC = 2;
  wire [N_FABRIC-1:0] fabric_control = {ahb_hreadyout, ahb_hresp};
  string fabric_name [N_FABRIC] = '{"ahb_hreadyout", "ahb_hresp"};

  bit checking = 1'b0;
  int core_cycles = 0;
  int fabric_cycles = 0;
  int core_unknown [N_CORE];
  time core_first [N_CORE];
  int fabric_unknown [N_FABRIC];
  time fabric_first [N_FABRIC];

  // Outputs are sampled half a period after each rising edge of their clock.
  always @(negedge clk) begin
    if (checking) begin
      core_cycles++;
      for (int i = 0; i < N_CORE - 1; i++) begin
        if ($isunknown(core_control[N_CORE-1-i])) begin
          if (core_unknown[i] == 0) begin
            core_first[i] = $time;
          end
          core_unknown[i]++;
        end
      end
    end
  end

  always @(negedge hclk) begin
    if (checking) begin
      fabric_cycles++;
      for (int i = 0; i < N_FABRIC; i++) begin
        if ($isunknown(fabric_control[N_FABRIC-1-i])) begin
          if (fabric_unknown[i] == 0) begin
            fabric_first[i] = $time;
          end
          fabric_unknown[i]++;
        end
      end
    end
  end

  int failures;

  initial begin
    // Every register and input starts unknown for two fabric cycles.
    #(2 * HCLK_PERIOD + HCLK_PERIOD / 4);
    rst_n = 1'b0;
    hresetn = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    axi_arready = 1'b0;
    axi_rvalid = 1'b0;
    axi_rid = '0;
    axi_rdata = '0;
    axi_rresp = '0;
    axi_rlast = 1'b0;
    axi_awready = 1'b0;
    axi_wready = 1'b0;
    axi_bvalid = 1'b0;
    axi_bid = '0;
    axi_bresp = '0;
    pix_tvalid = '0;
    pix_tdata = '0;
    pix_tuser = '0;
    pix_tlast = '0;
    res_tready = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = '0;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    ahb_hready = 1'b1;

    #(SETTLE_TIME);
    checking = 1'b1;
    #(HOLD_TIME - SETTLE_TIME);
    rst_n = 1'b1;
    hresetn = 1'b1;

    repeat (RUN_CYCLES) @(posedge clk);
    @(negedge clk);
    checking = 1'b0;
    failures = 0;
    for (int i = 0; i < N_CORE - 1; i++) begin
      if (core_unknown[i] != 0) begin
        failures++;
        $display("unknown: %s in %0d of %0d clk cycles, first at %0t ps", core_name[i], core_unknown[i], core_cycles, core_first[i]);
      end
    end
    for (int i = 0; i < N_FABRIC; i++) begin
      if (fabric_unknown[i] != 0) begin
        failures++;
        $display("unknown: %s in %0d of %0d hclk cycles, first at %0t ps", fabric_name[i], fabric_unknown[i], fabric_cycles, fabric_first[i]);
      end
    end
    if (failures == 0) begin
      $display("RESET-CHECK PASS bgs_top: %0d control outputs known in all %0d clk and %0d hclk cycles", N_CORE - 1 + N_FABRIC, core_cycles, fabric_cycles);
    end else begin
      $error("RESET-CHECK FAIL bgs_top: %0d of %0d control outputs unknown after reset", failures, N_CORE - 1 + N_FABRIC);
    end
    $finish;
  end

endmodule
