// Zebulon-BGS top-level testbench
`timescale 1ns/1ps
module bgs_top_tb;
  import bgs_top_tb_pkg::*;

  // run options
  string test = "frames";
  int seed = 1;
  real clk_period = 0.943;
  real hclk_period = 2.5;

  logic clk = 0;
  logic hclk = 0;
  logic rst_n = 0;
  logic hresetn = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial forever #(hclk_period / 2.0) hclk = ~hclk;

  // design ports
  logic         axi_arvalid;
  logic         axi_arready;
  logic [1:0]   axi_arid;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [1:0]   axi_rid;
  logic [255:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [1:0]   axi_awid;
  logic [39:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [255:0] axi_wdata;
  logic         axi_wlast;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bid;
  logic [1:0]   axi_bresp;

  logic [3:0]   pix_tvalid;
  logic [3:0]   pix_tready;
  logic [23:0]  pix_tdata [4];
  logic [3:0]   pix_tuser;
  logic [3:0]   pix_tlast;

  logic         res_tvalid;
  logic         res_tready;
  logic [31:0]  res_tdata;
  logic [1:0]   res_tid;
  logic         res_tuser;
  logic         res_tlast;

  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;

  logic [21:0]  scan_out;

  bgs_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_arid      (axi_arid),
    .axi_araddr    (axi_araddr),
    .axi_arlen     (axi_arlen),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rid       (axi_rid),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rlast     (axi_rlast),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awid      (axi_awid),
    .axi_awaddr    (axi_awaddr),
    .axi_awlen     (axi_awlen),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wlast     (axi_wlast),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bid       (axi_bid),
    .axi_bresp     (axi_bresp),
    .pix0_tvalid   (pix_tvalid[0]),
    .pix0_tready   (pix_tready[0]),
    .pix0_tdata    (pix_tdata[0]),
    .pix0_tuser    (pix_tuser[0]),
    .pix0_tlast    (pix_tlast[0]),
    .pix1_tvalid   (pix_tvalid[1]),
    .pix1_tready   (pix_tready[1]),
    .pix1_tdata    (pix_tdata[1]),
    .pix1_tuser    (pix_tuser[1]),
    .pix1_tlast    (pix_tlast[1]),
    .pix2_tvalid   (pix_tvalid[2]),
    .pix2_tready   (pix_tready[2]),
    .pix2_tdata    (pix_tdata[2]),
    .pix2_tuser    (pix_tuser[2]),
    .pix2_tlast    (pix_tlast[2]),
    .pix3_tvalid   (pix_tvalid[3]),
    .pix3_tready   (pix_tready[3]),
    .pix3_tdata    (pix_tdata[3]),
    .pix3_tuser    (pix_tuser[3]),
    .pix3_tlast    (pix_tlast[3]),
    .res_tvalid    (res_tvalid),
    .res_tready    (res_tready),
    .res_tdata     (res_tdata),
    .res_tid       (res_tid),
    .res_tuser     (res_tuser),
    .res_tlast     (res_tlast),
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
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (22'd0),
    .scan_out      (scan_out)
  );

  // peers, reset with rst_n as AMBA asks
  bgs_axi_mem u_mem (
    .clk     (clk),
    .rst_n   (rst_n),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .arid    (axi_arid),
    .araddr  (axi_araddr),
    .arlen   (axi_arlen),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready),
    .rid     (axi_rid),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .awid    (axi_awid),
    .awaddr  (axi_awaddr),
    .awlen   (axi_awlen),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .wdata   (axi_wdata),
    .wlast   (axi_wlast),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .bid     (axi_bid),
    .bresp   (axi_bresp)
  );

  bgs_ahb_master u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hreadyout (ahb_hreadyout),
    .hrdata    (ahb_hrdata),
    .hresp     (ahb_hresp)
  );

  bgs_pix_source #(.LANE(0)) u_pix0 (clk, rst_n, pix_tvalid[0], pix_tready[0], pix_tdata[0], pix_tuser[0], pix_tlast[0]);
  bgs_pix_source #(.LANE(1)) u_pix1 (clk, rst_n, pix_tvalid[1], pix_tready[1], pix_tdata[1], pix_tuser[1], pix_tlast[1]);
  bgs_pix_source #(.LANE(2)) u_pix2 (clk, rst_n, pix_tvalid[2], pix_tready[2], pix_tdata[2], pix_tuser[2], pix_tlast[2]);
  bgs_pix_source #(.LANE(3)) u_pix3 (clk, rst_n, pix_tvalid[3], pix_tready[3], pix_tdata[3], pix_tuser[3], pix_tlast[3]);

  bgs_res_sink u_sink (
    .clk    (clk),
    .rst_n  (rst_n),
    .tvalid (res_tvalid),
    .tready (res_tready),
    .tdata  (res_tdata),
    .tid    (res_tid),
    .tuser  (res_tuser),
    .tlast  (res_tlast)
  );

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATE = 12'h008;
  localparam logic [11:0] LANE_BASE_LO = 12'h00;
  localparam logic [11:0] LANE_BASE_HI = 12'h04;
  localparam logic [11:0] LANE_SIZE = 12'h08;
  localparam logic [11:0] LANE_THRESH = 12'h0C;
  localparam logic [11:0] LANE_MODE = 12'h10;
  localparam logic [11:0] LANE_FRAMES = 12'h20;
  localparam logic [11:0] LANE_EVENTS = 12'h24;
  localparam logic [11:0] LANE_AXI_ERR = 12'h28;

  function automatic logic [11:0] lane_reg(int lane, logic [11:0] offset);
    return 12'h100 + 12'(lane * 'h40) + offset;
  endfunction

  // bench state
  int errors = 0;
  lane_cfg_t staged [4];
  lane_cfg_t committed [4];
  bit init_request [4];
  bit stopped [4];

  // frames as scheduled per lane
  bgs_frame frame_record [4];
  int frame_written [4];
  int frame_count [4];

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL t=%0t: %s", $realtime, text);
  endfunction

  function automatic void check_equal(string what, longint got, longint expected);
    if (got != expected)
      fail($sformatf("%s: got 0x%0h, expected 0x%0h", what, got, expected));
  endfunction

  //--------------------------------------------------------------------------------------
  // reference model
  //--------------------------------------------------------------------------------------
  `include "bgs_top_tb_model.svh"

  //--------------------------------------------------------------------------------------
  // stimulus
  //--------------------------------------------------------------------------------------

  function automatic bit palindrome(logic [7:0] value);
    return value == {<<{value}};
  endfunction

  // Every field of every pixel differs from its bit reverse, so a swapped bus shows.
  function automatic logic [7:0] unmirrored(logic [7:0] value);
    while (palindrome(value))
      value = value + 8'd1;
    return value;
  endfunction

  // A textured background with a moving square of foreground. The noise is strong enough
  // to spread the scores over the thresholds, so a small error in a score shows.
  // Set for frames whose scores must sit close to the thresholds: a gentle gradient with
  // little noise, so neighbors and samples stay within reach of the kernel.
  bit smooth = 0;

  function automatic logic [23:0] pixel_value(int lane, int x, int y, int frame);
    logic [7:0] luma;
    logic [7:0] cb;
    logic [7:0] cr;
    if (smooth) begin
      luma = 8'(60 + x / 3 + 4 * y + 29 * lane + $urandom_range(6));
      cb = 8'(64 + 16 * ((x / 16 + y) % 4) + $urandom_range(20));
      cr = 8'(128 + 16 * ((x / 24 + lane) % 3) + $urandom_range(20));
      return {unmirrored(cr), unmirrored(cb), unmirrored(luma)};
    end
    luma = 8'(40 + 3 * x + 5 * y + 29 * lane + $urandom_range(40));
    cb = 8'(16 * ((x / 4 + y / 2 + lane + $urandom_range(1)) % 16) + $urandom_range(15));
    cr = 8'(16 * ((x / 8 + 3 * y + frame / 4 + $urandom_range(1)) % 16) + $urandom_range(15));
    if (x >= 4 + 3 * frame % 40 && x < 12 + 3 * frame % 40 && y % 4 != 3) begin
      luma = 8'($urandom);
      cb = 8'($urandom);
      cr = 8'($urandom);
    end
    return {unmirrored(cr), unmirrored(cb), unmirrored(luma)};
  endfunction

  function automatic logic [255:0] random_model(bit usable);
    logic [255:0] word;
    for (int i = 0; i < 8; i++)
      word[32 * i +: 32] = $urandom;
    word[210:208] = 3'($urandom_range(5));
    word[213:211] = 3'($urandom_range(5));
    word[214] = usable;
    return word;
  endfunction

  // twelve equal samples, usable, bandwidths 16 and 2
  function automatic logic [255:0] flat_model(logic [15:0] value);
    logic [255:0] word = '0;
    for (int i = 0; i < 12; i++)
      word[16 * i +: 16] = value;
    word[199:192] = 8'd16;
    word[203:200] = 4'd2;
    word[207:204] = 4'd2;
    word[214] = 1'b1;
    return word;
  endfunction

  function automatic void preload(int lane, logic [39:0] base, int models, int invalid_pct);
    for (int i = 0; i < models; i++) begin
      longint index = longint'(base >> 5) + i;
      logic [255:0] word = random_model($urandom_range(99) >= invalid_pct);
      u_mem.mem[index] = word;
      model_preload(lane, index, word);
    end
  endfunction

  function automatic void push_source(int lane, pix_beat_t beat);
    case (lane)
      0: u_pix0.queue.push_back(beat);
      1: u_pix1.queue.push_back(beat);
      2: u_pix2.queue.push_back(beat);
      default: u_pix3.queue.push_back(beat);
    endcase
  endfunction

  function automatic longint taken(int lane);
    case (lane)
      0: return u_pix0.taken;
      1: return u_pix1.taken;
      2: return u_pix2.taken;
      default: return u_pix3.taken;
    endcase
  endfunction

  function automatic int queued(int lane);
    case (lane)
      0: return u_pix0.queue.size();
      1: return u_pix1.queue.size();
      2: return u_pix2.queue.size();
      default: return u_pix3.queue.size();
    endcase
  endfunction

  function automatic void set_gaps(int pct);
    u_pix0.gap_pct = pct;
    u_pix1.gap_pct = pct;
    u_pix2.gap_pct = pct;
    u_pix3.gap_pct = pct;
  endfunction

  function automatic void set_hold(int lane, bit hold);
    case (lane)
      0: u_pix0.hold = hold;
      1: u_pix1.hold = hold;
      2: u_pix2.hold = hold;
      default: u_pix3.hold = hold;
    endcase
  endfunction

  //--------------------------------------------------------------------------------------
  // expected behaviour per lane
  //--------------------------------------------------------------------------------------

  function automatic void open_frame(int lane);
    lane_cfg_t cfg = committed[lane];
    frame_count[lane]++;
    frame_written[lane] = 0;
    frame_record[lane] = new(lane, frame_count[lane], cfg.base,
                             int'(cfg.width) * int'(cfg.height), init_request[lane]);
    u_mem.add_frame(frame_record[lane]);
    model_frame_start(lane, cfg, init_request[lane]);
  endfunction

  function automatic void cut_frame(int lane);
    if (!reference[lane].frame_open)
      return;
    frame_record[lane].cut = 1;
    reference[lane].cut();
    model_collect(lane);
  endfunction

  // Each beat goes to the reference model as the lane takes it. Pixels that arrive while
  // STOP is set never reach a frame, so the bench counts them itself. A tuser pixel is
  // dropped then too, but not counted, as the frame rules count only pixels without tuser.
  function automatic void feed(int lane, pix_beat_t beat);
    if (stopped[lane]) begin
      if (!beat.user)
        reference[lane].dropped++;
      return;
    end
    if (beat.user) begin
      cut_frame(lane);
      open_frame(lane);
    end
    reference[lane].pixel(beat.data, beat.user, beat.last);
    model_collect(lane);
  endfunction

  // Hand-set first-row pixels of lane 3 for the lone-pixel frames of the malformed test.
  // Step 1 moves pixel 1 by 128 in luma and keeps pixel 3, step 2 gives pixel 2 that value.
  int lone_step = 0;
  logic [23:0] lone_value;

  function automatic logic [23:0] lone_pixel(int lane, int x, int y, logic [23:0] value);
    if (lane != 3 || y != 0)
      return value;
    if (lone_step == 1 && x == 1)
      return {value[23:8], unmirrored(value[7:0] ^ 8'h80)};
    if (lone_step == 1 && x == 3)
      lone_value = value;
    if (lone_step == 2 && x == 2)
      return lone_value;
    return value;
  endfunction

  // Hand-set pixels: the next frame built for fixed_lane takes its first pixels from
  // fixed_values, which are used up on the way.
  int fixed_lane = -1;
  logic [23:0] fixed_values [$];

  function automatic logic [23:0] fixed_pixel(int lane, logic [23:0] value);
    if (lane != fixed_lane || fixed_values.size() == 0)
      return value;
    return fixed_values.pop_front();
  endfunction

  // A frame can be split: its first split_count beats go to the source at once and the
  // rest wait in split_rest for release_split.
  int split_lane = -1;
  int split_count = 0;
  pix_beat_t split_rest [$];

  function automatic void release_split();
    foreach (split_rest[i])
      push_source(split_lane, split_rest[i]);
    split_rest.delete();
    split_lane = -1;
  endfunction

  // One frame's stimulus: each entry of rows is a row's pixel count, negative for a row
  // that ends without tlast. The first pixel carries tuser unless no_user is set.
  function automatic void build_frame(int lane, int rows[$], int number, bit no_user);
    int y = 0;
    int beats = 0;
    foreach (rows[r]) begin
      int count = rows[r] < 0 ? -rows[r] : rows[r];
      for (int x = 0; x < count; x++) begin
        pix_beat_t beat;
        beat.data = fixed_pixel(lane, lone_pixel(lane, x, y, pixel_value(lane, x, y, number)));
        beat.user = (r == 0 && x == 0 && !no_user);
        beat.last = (x == count - 1 && rows[r] > 0);
        feed(lane, beat);
        if (lane == split_lane && beats >= split_count)
          split_rest.push_back(beat);
        else
          push_source(lane, beat);
        beats++;
      end
      y++;
    end
  endfunction

  // Frames are built by one process and callers only post a request, as for the AHB-Lite
  // transfers, to keep the simulator's C++ small.
  int request_lane;
  int request_rows [$];
  int request_number;
  bit request_no_user;
  int frames_issued = 0;
  int frames_built = 0;

  initial begin
    forever begin
      wait (frames_issued != frames_built);
      build_frame(request_lane, request_rows, request_number, request_no_user);
      frames_built++;
    end
  end

  task automatic queue_frame(int lane, int rows[$], int number, bit no_user = 0);
    request_lane = lane;
    request_rows = rows;
    request_number = number;
    request_no_user = no_user;
    frames_issued++;
    wait (frames_built == frames_issued);
  endtask

  function automatic void plain_rows(ref int rows[$], input int width, input int height);
    rows.delete();
    repeat (height)
      rows.push_back(width);
  endfunction

  task automatic queue_plain(int lane, int number);
    int rows[$];
    plain_rows(rows, int'(committed[lane].width), int'(committed[lane].height));
    queue_frame(lane, rows, number);
  endtask

  //--------------------------------------------------------------------------------------
  // register access
  //--------------------------------------------------------------------------------------

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    u_ahb.write(addr, data);
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    u_ahb.read(addr, data);
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] expected, string what);
    logic [31:0] data;
    u_ahb.read(addr, data);
    check_equal($sformatf("%s (0x%03h)", what, addr), data, expected);
  endtask

  function automatic logic [31:0] size_word(lane_cfg_t cfg);
    return {4'd0, cfg.height, 4'd0, cfg.width};
  endfunction

  function automatic logic [31:0] thresh_word(lane_cfg_t cfg);
    return {6'd0, cfg.t_nb, 4'd0, cfg.t_own};
  endfunction

  function automatic logic [31:0] mode_word(lane_cfg_t cfg);
    return {12'd0, cfg.bw_init_c, cfg.bw_init_y, 6'd0, cfg.stop, cfg.init};
  endfunction

  task automatic write_lane_body(int lane, lane_cfg_t cfg);
    @(posedge hclk);
    reg_write(lane_reg(lane, LANE_BASE_LO), {cfg.base[31:8], 8'd0});
    reg_write(lane_reg(lane, LANE_BASE_HI), {24'd0, cfg.base[39:32]});
    reg_write(lane_reg(lane, LANE_SIZE), size_word(cfg));
    reg_write(lane_reg(lane, LANE_THRESH), thresh_word(cfg));
    reg_write(lane_reg(lane, LANE_MODE), mode_word(cfg));
    staged[lane] = cfg;
  endtask

  task automatic check_lane_body(int lane, lane_cfg_t cfg);
    @(posedge hclk);
    reg_expect(lane_reg(lane, LANE_BASE_LO), {cfg.base[31:8], 8'd0}, "BASE_LO");
    reg_expect(lane_reg(lane, LANE_BASE_HI), {24'd0, cfg.base[39:32]}, "BASE_HI");
    reg_expect(lane_reg(lane, LANE_SIZE), size_word(cfg), "SIZE");
    reg_expect(lane_reg(lane, LANE_THRESH), thresh_word(cfg), "THRESH");
    reg_expect(lane_reg(lane, LANE_MODE), mode_word(cfg), "MODE");
  endtask

  // COMMIT and wait until the clk side has taken the group
  task automatic commit_body();
    logic [31:0] data;
    int polls = 0;
    @(posedge hclk);
    reg_write(REG_CTRL, 32'd1);
    for (int lane = 0; lane < 4; lane++) begin
      committed[lane] = staged[lane];
      if (staged[lane].init)
        init_request[lane] = 1;
    end
    do begin
      reg_read(REG_CTRL, data);
      polls++;
      if (polls > 200) begin
        fail("COMMIT still busy after 200 polls");
        break;
      end
    end while (data[0]);
    for (int lane = 0; lane < 4; lane++)
      stopped[lane] = committed[lane].stop;
  endtask

  // True when a region of `models` models (32 bytes each) from `base` shares a byte with the
  // region of the group `other`.
  function automatic bit regions_overlap(logic [39:0] base, int models, lane_cfg_t other);
    longint first = longint'(base);
    longint last = first + 32 * longint'(models);
    longint other_first = longint'(other.base);
    longint other_last = other_first + 32 * longint'(other.width) * longint'(other.height);
    return first < other_last && other_first < last;
  endfunction

  // The base is drawn again while the region overlaps the lane's committed or staged group:
  // preload() rewrites the memory and the expected image at once, while a frame that latched
  // one of those groups may still read and write its region. The first draw is the same as
  // before, so a seed whose draws never overlap keeps its stimulus.
  function automatic lane_cfg_t small_cfg(int lane, int width, int height, bit init);
    lane_cfg_t cfg = reset_cfg();
    do
      cfg.base = {8'(lane + 1), 32'h0} + {$urandom_range(255), 20'h0} + {$urandom_range(15), 8'h0};
    while (regions_overlap(cfg.base, width * height, committed[lane]) ||
           regions_overlap(cfg.base, width * height, staged[lane]));
    cfg.width = 12'(width);
    cfg.height = 12'(height);
    cfg.t_own = 12'(200 + $urandom_range(2600));
    cfg.t_nb = 10'(100 + $urandom_range(800));
    cfg.init = init;
    cfg.bw_init_y = 8'(12 + $urandom_range(8));
    cfg.bw_init_c = 4'(1 + $urandom_range(2));
    return cfg;
  endfunction

  //--------------------------------------------------------------------------------------
  // resets
  //--------------------------------------------------------------------------------------

  function automatic void clk_side_reset();
    for (int lane = 0; lane < 4; lane++) begin
      stopped[lane] = committed[lane].stop;
      init_request[lane] = committed[lane].init;
      model_reset(lane);
    end
  endfunction

  function automatic void hclk_side_reset();
    for (int lane = 0; lane < 4; lane++) begin
      staged[lane] = reset_cfg();
      committed[lane] = reset_cfg();
      stopped[lane] = 0;
      init_request[lane] = 1;
    end
  endfunction

  // The bench's own state follows a reset while it is held, so stimulus queued then is
  // offered in the first cycle after the release.
  localparam real SKEW = 0.1;

  task automatic assert_clk_reset();
    @(posedge clk);
    #(SKEW);
    rst_n = 0;
    repeat (2)
      @(posedge clk);
    clk_side_reset();
  endtask

  task automatic assert_fabric_reset();
    @(posedge hclk);
    #(SKEW);
    hresetn = 0;
    @(posedge hclk);
    hclk_side_reset();
  endtask

  // rst_n is taken on clk, so it is held for the clk cycles of 16 hclk cycles at least.
  task automatic release_clk_reset(int hclk_cycles = 16);
    int cycles = int'($ceil(hclk_cycles * hclk_period / clk_period));
    repeat (cycles)
      @(posedge clk);
    #(SKEW);
    rst_n = 1;
  endtask

  task automatic release_fabric_reset(int hclk_cycles = 16);
    repeat (hclk_cycles - 1)
      @(posedge hclk);
    fork
      begin
        #(SKEW);
        hresetn = 1;
      end
      release_access();
    join
  endtask

  // A read of ID in the first hclk cycle after the release.
  task automatic release_access();
    reg_expect(REG_ID, 32'h5A42_0001, "ID right after reset");
  endtask

  //--------------------------------------------------------------------------------------
  // waiting and status
  //--------------------------------------------------------------------------------------

  function automatic bit lanes_drained();
    for (int lane = 0; lane < 4; lane++) begin
      if (queued(lane) != 0 || u_sink.expected[lane].size() != 0)
        return 0;
      if (u_mem.expect_write[lane].size() != 0)
        return 0;
      if (u_mem.models_acked[lane] != u_mem.write_start_of(lane, u_mem.frames[lane].size()) &&
          !reference[lane].frame_open)
        return 0;
    end
    return 1;
  endfunction

  task automatic drain_body(int limit_cycles);
    int cycles = 0;
    while (!lanes_drained()) begin
      @(posedge clk);
      cycles++;
      if (cycles > limit_cycles) begin
        fail("lanes did not drain");
        report_progress();
        break;
      end
    end
    repeat (50)
      @(posedge clk);
  endtask

  function automatic void report_progress();
    for (int lane = 0; lane < 4; lane++)
      $display("  lane %0d: %0d pixels queued, %0d taken, %0d result beats left, %0d models written, %0d acknowledged, %0d writes expected",
               lane, queued(lane), taken(lane), u_sink.expected[lane].size(),
               u_mem.models_written[lane], u_mem.models_acked[lane],
               u_mem.expect_write[lane].size());
  endfunction

  // Status snapshots are at most 64 hclk cycles old, so reads wait out two of them.
  task automatic status_body(string when);
    repeat (140)
      @(posedge hclk);
    model_check_counters(when);
    for (int lane = 0; lane < 4; lane++)
      reg_expect(lane_reg(lane, LANE_AXI_ERR),
                 {16'd0, 8'(u_mem.write_errors[lane]), 8'(u_mem.read_errors[lane])},
                 $sformatf("%s: lane %0d AXI_ERR", when, lane));
  endtask

  task automatic idle_body(logic [3:0] idle, string when);
    logic [31:0] data;
    repeat (140)
      @(posedge hclk);
    reg_read(REG_STATE, data);
    check_equal($sformatf("%s: STATE with no commit busy", when), data, {23'd0, 1'b0, 4'd0, idle});
  endtask

  //--------------------------------------------------------------------------------------
  // command process
  //--------------------------------------------------------------------------------------

  // The register sequences and waits also run in one process that the tests post to,
  // again to keep a single copy of their code. A command body never posts a command.
  typedef enum {
    DO_WRITE_LANE,
    DO_CHECK_LANE,
    DO_COMMIT,
    DO_DRAIN,
    DO_STATUS,
    DO_IDLE
  } command_t;

  command_t command;
  int command_lane;
  lane_cfg_t command_cfg;
  string command_text;
  logic [3:0] command_idle;
  int command_limit;
  int commands_issued = 0;
  int commands_done = 0;

  initial begin
    forever begin
      wait (commands_issued != commands_done);
      case (command)
        DO_WRITE_LANE: write_lane_body(command_lane, command_cfg);
        DO_CHECK_LANE: check_lane_body(command_lane, command_cfg);
        DO_COMMIT: commit_body();
        DO_DRAIN: drain_body(command_limit);
        DO_STATUS: status_body(command_text);
        default: idle_body(command_idle, command_text);
      endcase
      commands_done++;
    end
  end

  task automatic run_command(command_t kind);
    command = kind;
    commands_issued++;
    wait (commands_done == commands_issued);
  endtask

  task automatic write_lane(int lane, lane_cfg_t cfg);
    command_lane = lane;
    command_cfg = cfg;
    run_command(DO_WRITE_LANE);
  endtask

  task automatic check_lane_regs(int lane, lane_cfg_t cfg);
    command_lane = lane;
    command_cfg = cfg;
    run_command(DO_CHECK_LANE);
  endtask

  task automatic commit();
    run_command(DO_COMMIT);
  endtask

  task automatic wait_drained(int limit_cycles = 40000);
    command_limit = limit_cycles;
    run_command(DO_DRAIN);
  endtask

  task automatic check_status(string when);
    command_text = when;
    run_command(DO_STATUS);
  endtask

  task automatic check_idle(logic [3:0] idle, string when);
    command_idle = idle;
    command_text = when;
    run_command(DO_IDLE);
  endtask

  //--------------------------------------------------------------------------------------
  // tests
  //--------------------------------------------------------------------------------------

  `include "bgs_top_tb_tests.svh"

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int lane = 0; lane < 4; lane++) begin
      staged[lane] = reset_cfg();
      committed[lane] = reset_cfg();
      init_request[lane] = 1;
      stopped[lane] = 0;
      frame_count[lane] = 0;
      model_create(lane);
    end
    $display("bgs_top_tb: test %s, seed %0d, clk period %0.3f ns", test, seed, clk_period);
    run_test();
    repeat (20)
      @(posedge clk);
    errors += u_mem.errors + u_ahb.errors + u_sink.errors;
    errors += u_pix0.errors + u_pix1.errors + u_pix2.errors + u_pix3.errors;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // watchdog
  initial begin
    int limit_us = 400;
    void'($value$plusargs("watchdog_us=%d", limit_us));
    #(limit_us * 1000.0);
    report_progress();
    $display("BENCH FAIL: watchdog after %0d us", limit_us);
    $finish;
  end

endmodule
