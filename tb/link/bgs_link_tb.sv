// Configuration handshake of bgs_top across resets, at clock ratios up to 1:4
`timescale 1ps/1ps

module bgs_link_tb;
  import bgs_top_pkg::*;

  localparam int HCLK_PERIOD = 2500;
  localparam int SKEW = 200;
  localparam int RESET_CYCLES = 17;
  localparam int RELEASE_DELAY = 300;
  localparam int POLL_LIMIT = 200;
  localparam int N_PERIODS = 7;

  localparam int PERIODS [N_PERIODS] = '{943, 2000, 2900, 3300, 5000, 7100, 9900};

  typedef enum int {RESET_HRESETN, RESET_RST_N, RESET_BOTH} reset_kind_t;

  // Reset values from the register map
  localparam lane_cfg_t LANE_RESET = '{
    base:      32'd0,
    width:     12'd2048,
    height:    12'd1536,
    t_own:     12'd384,
    t_nb:      10'd128,
    init:      1'b1,
    stop:      1'b0,
    bw_init_y: 8'd16,
    bw_init_c: 4'd2,
    bw_floor:  4'd0
  };
  localparam lane_cfg_t [3:0] GROUP_RESET = {4{LANE_RESET}};

  // Offsets are swept in steps of this many ps (+step=N)
  int step = 300;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [31:0]  ahb_hwdata = '0;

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

  // clocks
  // The clk period can change between trials, and one low phase per trial is stretched so
  // that the phase of clk against hclk differs from trial to trial at every ratio.
  int clk_period = PERIODS[0];
  int clk_stretch = 0;

  initial begin
    forever begin
      #(clk_period - clk_period / 2 + clk_stretch);
      clk_stretch = 0;
      clk = 1'b1;
      #(clk_period / 2);
      clk = 1'b0;
    end
  end

  always #(HCLK_PERIOD / 2) hclk = ~hclk;

  bgs_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .axi_arvalid(axi_arvalid),
    .axi_arready(1'b1),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_rvalid(1'b0),
    .axi_rready(axi_rready),
    .axi_rid(2'd0),
    .axi_rdata(256'd0),
    .axi_rresp(2'd0),
    .axi_rlast(1'b0),
    .axi_awvalid(axi_awvalid),
    .axi_awready(1'b1),
    .axi_awid(axi_awid),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_wvalid(axi_wvalid),
    .axi_wready(1'b1),
    .axi_wdata(axi_wdata),
    .axi_wlast(axi_wlast),
    .axi_bvalid(1'b0),
    .axi_bready(axi_bready),
    .axi_bid(2'd0),
    .axi_bresp(2'd0),
    .pix0_tvalid(1'b0),
    .pix0_tready(pix_tready[0]),
    .pix0_tdata(24'd0),
    .pix0_tuser(1'b0),
    .pix0_tlast(1'b0),
    .pix1_tvalid(1'b0),
    .pix1_tready(pix_tready[1]),
    .pix1_tdata(24'd0),
    .pix1_tuser(1'b0),
    .pix1_tlast(1'b0),
    .pix2_tvalid(1'b0),
    .pix2_tready(pix_tready[2]),
    .pix2_tdata(24'd0),
    .pix2_tuser(1'b0),
    .pix2_tlast(1'b0),
    .pix3_tvalid(1'b0),
    .pix3_tready(pix_tready[3]),
    .pix3_tdata(24'd0),
    .pix3_tuser(1'b0),
    .pix3_tlast(1'b0),
    .res_tvalid(res_tvalid),
    .res_tready(1'b1),
    .res_tdata(res_tdata),
    .res_tid(res_tid),
    .res_tuser(res_tuser),
    .res_tlast(res_tlast),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(3'd2),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hreadyout),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(22'd0),
    .scan_out(scan_out)
  );

  // trial bookkeeping
  int trial = 0;
  int trials = 0;
  int failed_trials = 0;
  int trial_problems = 0;
  int problems = 0;
  int captures = 0;
  int captures_in_reset = 0;
  int stability_misses = 0;
  int stability_misses_in_reset = 0;
  int wholeness_misses = 0;
  int end_misses = 0;
  int new_misses = 0;
  string trial_name = "setup";
  int period_index = 0;
  int period_trials [N_PERIODS][3];
  int period_failed [N_PERIODS][3];

  function automatic void problem(string text);
    problems++;
    trial_problems++;
    if (trial_problems == 1) begin
      $display("problem: trial %0d (%s): %s", trial, trial_name, text);
    end
  endfunction

  // register model
  // The bench keeps the staged group as software wrote it and every group that a COMMIT
  // may have sent since the last known group. A group taken by the clk side must be one of
  // these or the reset group.
  lane_cfg_t [3:0] staged = GROUP_RESET;
  lane_cfg_t [3:0] sent [$];

  function automatic bit group_known(lane_cfg_t [3:0] group);
    if (group === GROUP_RESET) begin
      return 1'b1;
    end
    foreach (sent[i]) begin
      if (group === sent[i]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void stage(int lane, int offset, logic [31:0] data);
    case (offset)
      0: staged[lane].base[23:0] = data[31:8];
      1: staged[lane].base[31:24] = data[7:0];
      2: begin
        staged[lane].width = (data[11:0] < 12'd16) ? 12'd16 : (data[11:0] > 12'd2048) ? 12'd2048 : data[11:0];
        staged[lane].height = (data[27:16] == 12'd0) ? 12'd1 : data[27:16];
      end
      3: begin
        staged[lane].t_own = data[11:0];
        staged[lane].t_nb = data[25:16];
      end
      4: begin
        staged[lane].init = data[0];
        staged[lane].stop = data[1];
        staged[lane].bw_init_y = data[15:8];
        staged[lane].bw_init_c = data[19:16];
      end
      default: begin
      end
    endcase
  endfunction

  // AHB-Lite master
  // The master drives IDLE from the moment hresetn falls, as AHB-Lite requires. A transfer
  // runs from just after one rising edge to just after the edge that ends its data phase,
  // and reports whether hresetn stayed high throughout.
  int hreset_count = 0;

  always @(negedge hresetn) begin
    hreset_count++;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    staged = GROUP_RESET;
  end

  task automatic next_slot();
    @(posedge hclk);
    #(SKEW);
  endtask

  task automatic transfer(input logic [11:0] addr, input bit write, input logic [31:0] wdata,
                          output logic [31:0] rdata, output bit whole);
    int count = hreset_count;
    whole = 1'b0;
    rdata = 'x;
    if (!hresetn) begin
      next_slot();
      return;
    end
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = addr;
    ahb_hwrite = write;
    next_slot();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    @(negedge hclk);
    @(negedge hclk);
    rdata = ahb_hrdata;
    if (hresetn && count == hreset_count && ahb_hreadyout !== 1'b1) begin
      problem($sformatf("no transfer end on 0x%03h", addr));
    end
    next_slot();
    whole = hresetn && (count == hreset_count);
  endtask

  task automatic write_register(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    bit whole;
    transfer(addr, 1'b1, data, rdata, whole);
  endtask

  task automatic write_lane(int lane, int offset, logic [31:0] data);
    if (hresetn) begin
      stage(lane, offset, data);
    end
    write_register(12'h100 + 12'(lane * 'h40) + 12'(offset * 4), data);
  endtask

  // A new random value goes into BASE_LO and THRESH of every lane and into one more
  // register of each lane in turn, so every lane's share differs from the group before.
  int rotation = 0;

  task automatic stage_group();
    for (int lane = 0; lane < 4; lane++) begin
      write_lane(lane, 0, $urandom);
      write_lane(lane, 3, $urandom);
      write_lane(lane, (rotation + lane) % 3 == 0 ? 1 : (rotation + lane) % 3 == 1 ? 2 : 4, $urandom);
    end
    rotation++;
  endtask

  task automatic commit();
    if (hresetn) begin
      sent.push_back(staged);
    end
    write_register(12'h004, 32'd1);
  endtask

  task automatic wait_commit(output bit done);
    logic [31:0] rdata;
    bit whole;
    done = 1'b0;
    for (int poll = 0; poll < POLL_LIMIT; poll++) begin
      transfer(12'h004, 1'b0, 32'd0, rdata, whole);
      if (whole && rdata[0] === 1'b0) begin
        done = 1'b1;
        return;
      end
    end
  endtask

  // capture monitor
  // Every port of u_link that the clk edge changes is settled by the falling edge, so the
  // monitor compares the values at consecutive falling edges. A change of cfg, or a toggle
  // of cfg_ack while link_rst_n was high, means that the rising edge between them took
  // cfg_data. A toggle of cfg_ack under link_rst_n is its reset and takes nothing.
  bit checking = 1'b0;
  time clk_edges [3];
  time data_changes [8];
  int data_bits [8];
  lane_cfg_t [3:0] data_seen;

  always @(posedge clk) begin
    clk_edges[2] = clk_edges[1];
    clk_edges[1] = clk_edges[0];
    clk_edges[0] = $time;
  end

  always @(dut.u_regs.cfg_data) begin
    for (int i = 7; i > 0; i--) begin
      data_changes[i] = data_changes[i-1];
      data_bits[i] = data_bits[i-1];
    end
    data_changes[0] = $time;
    data_bits[0] = $countones(dut.u_regs.cfg_data ^ data_seen);
    data_seen = dut.u_regs.cfg_data;
  end

  lane_cfg_t [3:0] cfg_last;
  logic ack_last;
  logic link_rst_last;

  always @(negedge clk) begin
    lane_cfg_t [3:0] cfg_now;
    logic ack_now;
    bit taken;
    bit toggled;
    cfg_now = dut.u_link.cfg;
    ack_now = dut.u_link.cfg_ack;
    toggled = (ack_now !== ack_last) && (link_rst_last === 1'b1);
    taken = (cfg_now !== cfg_last) || toggled;
    if (checking) begin
      if (taken) begin
        captures++;
        if (link_rst_last !== 1'b1) begin
          captures_in_reset++;
        end

        // stability over the two clk periods before the edge
        for (int i = 0; i < 8; i++) begin
          if (data_changes[i] > clk_edges[2] && data_changes[i] <= clk_edges[0]) begin
            stability_misses++;
            if (link_rst_last !== 1'b1) begin
              stability_misses_in_reset++;
            end
            problem($sformatf("capture at %0t ps%s took cfg_data %0d ps after it changed (%0d bits), window %0d ps",
                              clk_edges[0], link_rst_last === 1'b1 ? "" : " under link reset",
                              clk_edges[0] - data_changes[i], data_bits[i], clk_edges[0] - clk_edges[2]));
            break;
          end
        end

        // wholeness
        if (!group_known(cfg_now)) begin
          wholeness_misses++;
          problem($sformatf("capture at %0t ps took a group that is neither the reset group nor a committed one",
                            clk_edges[0]));
        end
      end

      // cfg_new after every group taken out of reset
      if (dut.u_link.cfg_new !== toggled) begin
        new_misses++;
        problem($sformatf("cfg_new %b after the edge at %0t ps, cfg_ack toggled %b", dut.u_link.cfg_new,
                          clk_edges[0], toggled));
      end
    end
    cfg_last = cfg_now;
    ack_last = ack_now;
    link_rst_last = dut.u_link.link_rst_n;
  end

  // resets
  // hresetn falls at any time and rises 0.3 ns after a rising hclk edge. rst_n falls and
  // rises at any time. Each is held for at least 16 hclk cycles.
  task automatic pulse_hresetn(int delay);
    #(delay);
    hresetn = 1'b0;
    repeat (RESET_CYCLES) @(posedge hclk);
    #(RELEASE_DELAY);
    hresetn = 1'b1;
  endtask

  task automatic pulse_rst_n(int delay, int extra);
    #(delay);
    rst_n = 1'b0;
    #(RESET_CYCLES * HCLK_PERIOD + extra);
    rst_n = 1'b1;
  endtask

  // trials
  // A trial stages group B, writes COMMIT and asserts the reset at an offset from the
  // start of the COMMIT transfer, from well before it to after the handshake can have
  // completed. After the reset it stages group C, commits it and waits for COMMIT to read
  // 0, and then the clk side must hold C. Each offset runs twice, once with one more
  // commit ahead of B. A trial otherwise always starts with cfg_req and cfg_ack low, and B
  // would then never be sent on a falling toggle, where cfg_ack has a high level to lose.
  task automatic run_trial(reset_kind_t kind, int offset, int lead, bit odd);
    lane_cfg_t [3:0] group_c;
    bit done;
    int rst_offset;
    int rst_extra;

    trial++;
    trial_problems = 0;
    rst_offset = offset + int'(($urandom % (4 * HCLK_PERIOD))) - 2 * HCLK_PERIOD;
    rst_extra = int'($urandom % HCLK_PERIOD);
    trial_name = $sformatf("clk %0d ps, %s at %0d ps", clk_period,
                           kind == RESET_RST_N ? "rst_n" : "hresetn",
                           offset);
    if (kind == RESET_BOTH) begin
      trial_name = $sformatf("%s and rst_n at %0d ps", trial_name, rst_offset);
    end
    clk_stretch = int'($urandom % clk_period);

    sent = '{staged};
    if (odd) begin
      stage_group();
      commit();
      wait_commit(done);
      if (!done) begin
        problem("the COMMIT before group B does not complete");
      end
      sent = '{staged};
    end
    stage_group();
    next_slot();
    fork
      begin
        #(lead);
        commit();
      end
      if (kind != RESET_RST_N) begin
        pulse_hresetn(lead + offset);
      end
      if (kind == RESET_RST_N) begin
        pulse_rst_n(lead + offset, rst_extra);
      end else if (kind == RESET_BOTH) begin
        pulse_rst_n(lead + rst_offset, rst_extra);
      end
    join
    repeat (2) next_slot();

    stage_group();
    group_c = staged;
    commit();
    wait_commit(done);

    // end state
    if (!done) begin
      end_misses++;
      problem($sformatf("COMMIT still reads 1 after %0d reads", POLL_LIMIT));
    end else if (dut.u_link.cfg !== group_c || dut.u_link.cfg_valid !== 1'b1) begin
      end_misses++;
      problem($sformatf("COMMIT reads 0 but the clk side holds %s group (cfg_valid %b)",
                        group_known(dut.u_link.cfg) ? "an earlier" : "an unknown", dut.u_link.cfg_valid));
    end

    trials++;
    period_trials[period_index][kind]++;
    if (trial_problems > 0) begin
      failed_trials++;
      period_failed[period_index][kind]++;
    end
  endtask

  initial begin
    bit done;
    int lead;
    int first;
    int last;

    void'($value$plusargs("step=%d", step));

    repeat (RESET_CYCLES) @(posedge hclk);
    #(RELEASE_DELAY);
    hresetn = 1'b1;
    rst_n = 1'b1;
    checking = 1'b1;
    repeat (2) next_slot();
    stage_group();
    commit();
    wait_commit(done);
    if (!done || dut.u_link.cfg !== staged) begin
      problem("the first COMMIT does not complete");
    end

    // The sweep starts where the reset reaches the register block before the COMMIT and
    // ends after the clk side can have answered it, wider at slow clk.
    foreach (PERIODS[p]) begin
      period_index = p;
      clk_period = PERIODS[p];
      first = -3 * HCLK_PERIOD - 3 * clk_period;
      last = 7 * HCLK_PERIOD + 3 * clk_period;
      lead = ((-first + 2 * HCLK_PERIOD) / HCLK_PERIOD + 1) * HCLK_PERIOD;
      for (int kind = RESET_HRESETN; kind <= RESET_BOTH; kind++) begin
        for (int offset = first; offset <= last; offset += step) begin
          run_trial(reset_kind_t'(kind), offset, lead, 1'b0);
          run_trial(reset_kind_t'(kind), offset, lead, 1'b1);
        end
      end
    end
    checking = 1'b0;

    foreach (PERIODS[p]) begin
      $display("clk %4d ps: failed trials %0d of %0d (hresetn), %0d of %0d (rst_n), %0d of %0d (both)", PERIODS[p],
               period_failed[p][RESET_HRESETN], period_trials[p][RESET_HRESETN], period_failed[p][RESET_RST_N],
               period_trials[p][RESET_RST_N], period_failed[p][RESET_BOTH], period_trials[p][RESET_BOTH]);
    end
    $display("trials %0d, failed %0d; captures %0d (%0d under link reset); misses: stability %0d (%0d under link reset), wholeness %0d, end state %0d, cfg_new %0d",
             trials, failed_trials, captures, captures_in_reset, stability_misses, stability_misses_in_reset,
             wholeness_misses, end_misses, new_misses);
    if (trials == 0 || captures == 0) begin
      $fatal(1, "LINK-CHECK FAIL bgs_top: %0d trials and %0d captures, nothing was checked", trials, captures);
    end else if (problems > 0) begin
      $fatal(1, "LINK-CHECK FAIL bgs_top: %0d of %0d trials failed, %0d problems", failed_trials, trials, problems);
    end
    $display("LINK-CHECK PASS bgs_top: %0d trials at %0d clk periods, %0d captures, every group stable, whole and final",
             trials, N_PERIODS, captures);
    $finish;
  end

endmodule
