// Test sequences, included in bgs_top_tb

  // both resets at their minimum length from the start, ID read in the first cycle after
  task automatic power_on();
    clk_side_reset();
    hclk_side_reset();
    fork
      release_clk_reset();
      release_fabric_reset();
    join
    repeat (20)
      @(posedge clk);
  endtask

  // one configuration per lane, regions filled with models of which some are invalid
  task automatic configure_all(int widths[4], int heights[4], bit init);
    for (int lane = 0; lane < 4; lane++) begin
      lane_cfg_t cfg = small_cfg(lane, widths[lane], heights[lane], init);
      preload(lane, cfg.base, widths[lane] * heights[lane], 10);
      write_lane(lane, cfg);
    end
  endtask

  task automatic set_init_all(bit init);
    for (int lane = 0; lane < 4; lane++) begin
      lane_cfg_t cfg = staged[lane];
      cfg.init = init;
      write_lane(lane, cfg);
    end
  endtask

  task automatic wait_taken(int lane, longint count);
    int cycles = 0;
    while (taken(lane) < count && cycles < 50000) begin
      @(posedge clk);
      cycles++;
    end
    if (taken(lane) < count)
      fail($sformatf("lane %0d took %0d pixels, waited for %0d", lane, taken(lane), count));
  endtask

  task automatic traffic(int number);
    for (int lane = 0; lane < 4; lane++)
      queue_plain(lane, number);
  endtask

  // Regions and groups for scenes near the thresholds. T_OWN is above any own score, so the
  // flag and the neighbor update follow the best neighbor score alone.
  task automatic configure_scene(int widths[4], int heights[4], bit init, int nb_low,
                                 int nb_high);
    for (int lane = 0; lane < 4; lane++) begin
      lane_cfg_t cfg = small_cfg(lane, widths[lane], heights[lane], init);
      cfg.t_own = 12'hFFF;
      cfg.t_nb = 10'($urandom_range(nb_high, nb_low));
      preload(lane, cfg.base, widths[lane] * heights[lane], 10);
      write_lane(lane, cfg);
    end
  endtask

  task automatic set_neighbor_thresholds(int nb_low, int nb_high);
    for (int lane = 0; lane < 4; lane++) begin
      lane_cfg_t cfg = staged[lane];
      cfg.t_nb = 10'($urandom_range(nb_high, nb_low));
      write_lane(lane, cfg);
    end
  endtask

  //----------------------------------------------------------------------------------------
  // sustained four-lane workload
  //----------------------------------------------------------------------------------------
  localparam int WORKLOAD_WIDTH = 1024;
  localparam int WORKLOAD_HEIGHT = 4;
  localparam int WORKLOAD_FRAMES = 3;

  // Every frame is scored and reads its models, which are preloaded valid. The memory
  // returns each read burst whole, in AR order, which is what most slaves and NoCs do.
  task automatic test_workload();
    longint total = 0;
    longint start_cycle = 0;
    longint end_cycle = 0;
    longint cycle = 0;
    longint reads = 0;
    longint writes = 0;
    longint stalls = 0;
    real figure;

    set_gaps(0);
    u_sink.ready_pct = 100;
    u_mem.ready_pct = 100;
    u_mem.whole_bursts = 1;
    u_mem.read_latency = 40;
    u_mem.ack_latency = 40;
    power_on();
    for (int lane = 0; lane < 4; lane++) begin
      lane_cfg_t cfg = small_cfg(lane, WORKLOAD_WIDTH, WORKLOAD_HEIGHT, 0);
      preload(lane, cfg.base, WORKLOAD_WIDTH * WORKLOAD_HEIGHT, 0);
      write_lane(lane, cfg);
    end
    commit();
    for (int number = 0; number < WORKLOAD_FRAMES; number++)
      for (int lane = 0; lane < 4; lane++)
        queue_plain(lane, number);
    total = 4 * WORKLOAD_FRAMES * WORKLOAD_WIDTH * WORKLOAD_HEIGHT;

    // steady state: from 10% to 90% of the pixels taken
    while (end_cycle == 0 && cycle < 400000) begin
      longint sum;
      @(posedge clk);
      cycle++;
      sum = taken(0) + taken(1) + taken(2) + taken(3);
      if (start_cycle == 0 && sum >= total / 10) begin
        start_cycle = cycle;
        reads = u_mem.read_beats;
        writes = u_mem.write_beats;
        stalls = u_mem.rready_low;
      end
      if (sum >= total * 9 / 10)
        end_cycle = cycle;
    end
    if (end_cycle == 0) begin
      fail("the workload did not reach 90% of its pixels");
      end_cycle = cycle;
    end
    figure = real'(total * 8 / 10) / real'(end_cycle - start_cycle);
    $display("steady state: %0d cycles, %0d R beats, %0d W beats, rready low in %0d cycles",
             end_cycle - start_cycle, u_mem.read_beats - reads, u_mem.write_beats - writes,
             u_mem.rready_low - stalls);
    $display("FIGURE pixels_per_cycle %0.3f", figure);
    if (figure < 0.72)
      fail($sformatf("%0.3f pixels per cycle is below the 0.72 goal", figure));
    wait_drained();
    check_status("after the workload");
  endtask

  //----------------------------------------------------------------------------------------
  // back-to-back frames, odd sizes, configuration in blanking and mid-frame
  //----------------------------------------------------------------------------------------
  task automatic test_frames();
    int widths[4];
    int heights[4];
    longint mark[4];
    set_gaps(25);

    // first frames of 16 x 4, 17 x 3 (51 models), 40 x 3 and 33 x 2
    power_on();
    widths = '{16, 17, 40, 33};
    heights = '{4, 3, 3, 2};
    configure_all(widths, heights, 0);
    commit();
    for (int number = 0; number < 2; number++)
      for (int lane = 0; lane < 4; lane++)
        queue_plain(lane, number);
    wait_drained();
    check_status("after the first frames");

    // written in blanking: one-row frames, 24 x 2 after 17 x 3, and new thresholds
    widths = '{16, 24, 64, 20};
    heights = '{1, 2, 2, 3};
    configure_all(widths, heights, 0);
    commit();
    for (int number = 2; number < 5; number++)
      for (int lane = 0; lane < 4; lane++)
        queue_plain(lane, number);
    wait_drained();
    check_status("after blanking writes");

    // written mid-frame: the open frame keeps its group, the next takes the new one
    widths = '{48, 48, 48, 48};
    heights = '{6, 6, 6, 6};
    configure_all(widths, heights, 0);
    commit();
    for (int lane = 0; lane < 4; lane++) begin
      mark[lane] = taken(lane);
      queue_plain(lane, 5);
    end
    for (int lane = 0; lane < 4; lane++)
      wait_taken(lane, mark[lane] + 48 + 24);
    widths = '{32, 16, 24, 40};
    heights = '{3, 5, 4, 2};
    configure_all(widths, heights, 0);
    for (int lane = 0; lane < 4; lane++) begin
      lane_cfg_t cfg = staged[lane];
      cfg.t_own = 12'(200 + 50 * lane);
      cfg.t_nb = 10'(60 + 40 * lane);
      write_lane(lane, cfg);
    end
    commit();
    for (int number = 6; number < 8; number++)
      for (int lane = 0; lane < 4; lane++)
        queue_plain(lane, number);
    wait_drained();
    check_status("after mid-frame writes");

    // INIT written in blanking: the next frame reads nothing
    set_init_all(1);
    commit();
    set_init_all(0);
    for (int number = 8; number < 10; number++)
      for (int lane = 0; lane < 4; lane++)
        queue_plain(lane, number);
    wait_drained();
    check_status("after an initialization frame");

    // smooth scenes with T_NB stepped across the neighbor scores, lane 3 short of pixels
    smooth = 1;
    u_pix3.gap_pct = 90;
    widths = '{64, 48, 32, 40};
    heights = '{4, 4, 5, 3};
    configure_scene(widths, heights, 1, 100, 200);
    commit();
    set_init_all(0);
    traffic(10);
    wait_drained();
    for (int step = 0; step < 6; step++) begin
      set_neighbor_thresholds(100 + 150 * step, 200 + 150 * step);
      commit();
      traffic(11 + step);
      wait_drained();
    end
    check_status("after the threshold sweep");

    // Wide frames on every lane, an initialization frame and then a scored one. Lane 2
    // reaches the line buffer's fifth bank (columns 1024 to 1279).
    set_gaps(10);
    widths = '{1100, 1040, 1280, 1300};
    heights = '{2, 2, 2, 2};
    configure_scene(widths, heights, 1, 300, 800);
    commit();
    set_init_all(0);
    traffic(20);
    traffic(21);
    wait_drained(100000);
    smooth = 0;
    check_status("after wide frames");
  endtask

  //----------------------------------------------------------------------------------------
  // register map and AHB-Lite responses
  //----------------------------------------------------------------------------------------
  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] rdata;
    bit error;
    lane_cfg_t cfg;
    int rows[$];

    power_on();
    @(posedge hclk);
    reg_expect(REG_CTRL, 32'd0, "CTRL after reset");
    for (int lane = 0; lane < 4; lane++)
      check_lane_regs(lane, reset_cfg());
    check_idle(4'hF, "after reset");
    check_status("after reset");

    // field masks, clamping and the reserved BW_FLOOR
    @(posedge hclk);
    for (int lane = 0; lane < 4; lane++) begin
      reg_write(lane_reg(lane, LANE_BASE_LO), 32'hFFFF_FFFF);
      reg_write(lane_reg(lane, LANE_BASE_HI), 32'hFFFF_FFFF);
      reg_write(lane_reg(lane, LANE_SIZE), 32'hFFFF_FFFF);
      reg_write(lane_reg(lane, LANE_THRESH), 32'hFFFF_FFFF);
      reg_write(lane_reg(lane, LANE_MODE), 32'hFFFF_FFFC);
      reg_expect(lane_reg(lane, LANE_BASE_LO), 32'hFFFF_FF00, "BASE_LO mask");
      reg_expect(lane_reg(lane, LANE_BASE_HI), 32'h0000_00FF, "BASE_HI mask");
      reg_expect(lane_reg(lane, LANE_SIZE), 32'h0FFF_0800, "SIZE clamped high");
      reg_expect(lane_reg(lane, LANE_THRESH), 32'h03FF_0FFF, "THRESH mask");
      reg_expect(lane_reg(lane, LANE_MODE), 32'h000F_FF00, "MODE mask, BW_FLOOR reads zero");
      reg_write(lane_reg(lane, LANE_SIZE), 32'h0000_0008);
      reg_expect(lane_reg(lane, LANE_SIZE), 32'h0001_0010, "SIZE clamped low");
      reg_write(lane_reg(lane, LANE_SIZE), 32'h0005_0811);
      reg_expect(lane_reg(lane, LANE_SIZE), 32'h0005_0800, "WIDTH above 2048");
      reg_write(lane_reg(lane, LANE_SIZE), 32'h0003_0011);
      reg_expect(lane_reg(lane, LANE_SIZE), 32'h0003_0011, "SIZE in range");
      reg_write(lane_reg(lane, LANE_FRAMES), 32'h1234_5678);
      reg_write(lane_reg(lane, LANE_EVENTS), 32'h1234_5678);
      reg_write(lane_reg(lane, LANE_AXI_ERR), 32'h1234_5678);
      reg_expect(lane_reg(lane, 12'h14), 32'd0, "unmapped lane word");
      reg_expect(lane_reg(lane, 12'h3C), 32'd0, "unmapped lane word");
    end
    reg_write(REG_ID, 32'h0);
    reg_write(REG_STATE, 32'hFFFF_FFFF);
    reg_write(12'h200, 32'hFFFF_FFFF);
    reg_expect(REG_ID, 32'h5A42_0001, "ID after a write");
    reg_expect(12'h003, 32'h5A42_0001, "ID with haddr[1:0] set");
    reg_expect(12'h200, 32'd0, "unmapped 0x200");
    reg_expect(12'hFFC, 32'd0, "unmapped 0xFFC");
    reg_expect(REG_CTRL, 32'd0, "CTRL with no commit");

    // only 32-bit transfers are taken
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      u_ahb.transfer(lane_reg(1, LANE_SIZE), 1, 3'(size), 32'h0002_0020, rdata, error);
      u_ahb.transfer(lane_reg(1, LANE_SIZE), 0, 3'(size), 32'h0, rdata, error);
      u_ahb.transfer(REG_CTRL, 1, 3'(size), 32'h1, rdata, error);
    end
    reg_expect(lane_reg(1, LANE_SIZE), 32'h0003_0011, "SIZE after narrow writes");
    reg_expect(REG_CTRL, 32'd0, "CTRL after a narrow COMMIT");
    u_ahb.transfer(lane_reg(2, LANE_BASE_HI) | 12'h2, 1, 3'd2, 32'h0000_0042, rdata, error);
    reg_expect(lane_reg(2, LANE_BASE_HI) | 12'h1, 32'h0000_0042, "BASE_HI at haddr[1:0] = 1");

    // pipelined transfers: write then read back, read then write
    u_ahb.transfer_pair(lane_reg(0, LANE_THRESH), 1, 32'h0155_0AAA, rdata,
                        lane_reg(0, LANE_THRESH), 0, 32'h0, data);
    check_equal("THRESH read right behind its write", data, 32'h0155_0AAA);
    u_ahb.transfer_pair(REG_ID, 0, 32'h0, rdata, lane_reg(3, LANE_BASE_LO), 1, 32'h1234_5600,
                        data);
    check_equal("ID read ahead of a pipelined write", rdata, 32'h5A42_0001);
    reg_expect(lane_reg(3, LANE_BASE_LO), 32'h1234_5600, "BASE_LO written behind a read");

    // COMMIT reads 1 at once, and a second COMMIT while busy is kept
    for (int lane = 0; lane < 4; lane++)
      write_lane(lane, small_cfg(lane, 16, 2, 1));
    @(posedge hclk);
    reg_write(REG_CTRL, 32'd1);
    reg_read(REG_CTRL, data);
    check_equal("CTRL right after COMMIT", data, 1);
    cfg = staged[0];
    cfg.base = cfg.base + 40'h1000;
    reg_write(lane_reg(0, LANE_BASE_LO), {cfg.base[31:8], 8'd0});
    staged[0] = cfg;
    commit();
    check_lane_regs(0, cfg);
    for (int lane = 0; lane < 4; lane++)
      queue_plain(lane, 0);
    wait_drained();
    check_status("after the queued COMMIT");

    // A staged write after COMMIT waits for the next commit.
    set_init_all(0);
    commit();
    cfg = staged[3];
    cfg.width = 12'd32;
    write_lane(3, cfg);
    for (int lane = 0; lane < 4; lane++)
      queue_plain(lane, 1);
    wait_drained();
    check_status("after a staged write");
    commit();
    queue_plain(3, 2);
    wait_drained();

    // frames open: idle flags clear, then set again
    rows = '{16, 16};
    for (int lane = 0; lane < 3; lane++)
      queue_frame(lane, rows[0:0], 3);
    check_idle(4'h8, "lanes 0 to 2 mid-frame");
    for (int lane = 0; lane < 3; lane++)
      queue_frame(lane, rows[1:1], 3, 1);
    wait_drained();
    check_idle(4'hF, "frames complete");
    check_status("end of register test");
  endtask

  //----------------------------------------------------------------------------------------
  // malformed streams, each followed by normal frames
  //----------------------------------------------------------------------------------------
  task automatic test_malformed();
    int widths[4] = '{32, 24, 16, 32};
    int heights[4] = '{3, 3, 2, 4};
    int rows[$];
    pix_beat_t beat;
    set_gaps(20);
    u_pix3.gap_pct = 90;
    power_on();

    // pixels before any tuser are dropped
    for (int lane = 0; lane < 4; lane++)
      queue_frame(lane, '{5}, 0, 1);
    configure_all(widths, heights, 0);
    commit();

    // lane 0: short rows, in the initialization frame and then in a normal one
    queue_frame(0, '{32, 20, 32}, 1);
    queue_frame(0, '{7, 32, 31}, 2);
    // lane 1: long rows, then a row that ends exactly at WIDTH
    queue_frame(1, '{24, 30, 24}, 1);
    queue_frame(1, '{40, 24, 24}, 2);
    // lane 2: extra rows after a complete frame
    queue_frame(2, '{16, 16, 16, 16, 9}, 1);
    queue_frame(2, '{16, 16}, 2);
    // lane 3: initialization frame cut mid-row, so the next one initializes again, then a
    // cut at a row boundary
    queue_frame(3, '{32, -10}, 1);
    queue_frame(3, '{32, 32}, 2);
    for (int number = 3; number < 5; number++)
      for (int lane = 0; lane < 4; lane++)
        queue_plain(lane, number);
    wait_drained();
    check_status("after malformed frames");

    // early tuser inside the first row, long and short rows mixed, then normal frames
    queue_frame(0, '{-3}, 5);
    queue_frame(1, '{10, 50, -30}, 5);
    queue_frame(2, '{16, 16, 3, 3}, 5);
    queue_frame(3, '{32, 32, 32, -31}, 5);
    for (int number = 6; number < 8; number++)
      for (int lane = 0; lane < 4; lane++)
        queue_plain(lane, number);
    wait_drained();
    check_status("after cuts");
    lone_pixel_frames();
    right_neighbor_cut();
    short_row_cut();
    hand_set_scores();
  endtask

  // Lane 3: an initialization frame, a scored frame cut after its first pixel, and a frame
  // whose first three pixels come at once while the memory holds back its fourth model.
  // The third pixel then waits alone in the lane's pixel FIFO for its right model, and the
  // entry behind it still holds the cut marker. Its right neighbor's model was initialized
  // from the same pixel value and its left neighbor's is 128 away in luma, so with T_NB at
  // 500 only the right neighbor makes it background.
  task automatic lone_pixel_frames();
    lane_cfg_t cfg;
    int reads;
    int cycles = 0;
    smooth = 1;
    cfg = small_cfg(3, 32, 2, 1);
    cfg.t_own = 12'hFFF;
    cfg.t_nb = 10'd500;
    cfg.bw_init_y = 8'd16;
    preload(3, cfg.base, 64, 0);
    write_lane(3, cfg);
    commit();
    lone_step = 1;
    queue_frame(3, '{32, 32}, 90);
    lone_step = 0;
    wait_drained();

    // The cut frame reads ahead over its whole region, so its reads are let finish first.
    queue_frame(3, '{-1}, 91);
    repeat (600)
      @(posedge clk);
    reads = u_mem.read_history[3].size();
    lone_step = 2;
    split_lane = 3;
    split_count = 3;
    queue_frame(3, '{32, 32}, 92);
    lone_step = 0;
    while (u_mem.read_history[3].size() < reads + 2 && cycles < 5000) begin
      @(negedge clk);
      cycles++;
    end
    if (cycles >= 5000)
      fail("lane 3 read no models for the lone-pixel frame");
    u_mem.stall = 1;
    repeat (300)
      @(posedge clk);
    u_mem.stall = 0;
    release_split();
    wait_drained();
    smooth = 0;
    check_status("after the lone pixel");
  endtask

  // Lane 0: a frame cut after its third pixel, which only its right neighbor makes
  // background. Every pixel has the near sample, models 0 to 2 hold the far one and model 3
  // the near one, so the flags are 1, 1 and 0 whatever the seed. The four beats up to the
  // next tuser are offered back to back, so the cut follows the frame start by a few cycles,
  // before the frame's first read. R is then stalled after models 0 to 2, so the third
  // pixel waits with the cut marker behind it until model 3 arrives.
  task automatic right_neighbor_cut();
    lane_cfg_t cfg = reset_cfg();
    logic [15:0] near = 16'h8C6B;
    logic [15:0] far = 16'h706B;
    logic [255:0] models [4];
    longint first;
    int own_sum;
    int left_sum;
    int right_sum;
    int reads;
    int cycles = 0;
    cfg.base = 40'h01_2000_0000;
    cfg.width = 12'd32;
    cfg.height = 12'd3;
    cfg.t_own = 12'd1000;
    cfg.t_nb = 10'd500;
    cfg.init = 0;
    models[0] = flat_model(far);
    models[1] = flat_model(far);
    models[2] = flat_model(far);
    models[3] = flat_model(near);

    // the case as the reference scores it
    own_sum = bgs_ref_pkg::own_score(near, models[2]);
    left_sum = bgs_ref_pkg::neighbor_score_model(near, models[2], models[1]);
    right_sum = bgs_ref_pkg::neighbor_score_model(near, models[2], models[3]);
    $display("right-neighbor cut: pixel 2 scores own %0d, left %0d, right %0d", own_sum,
             left_sum, right_sum);
    if (own_sum >= int'(cfg.t_own) || left_sum >= int'(cfg.t_nb) || right_sum < int'(cfg.t_nb))
      fail("right-neighbor cut: pixel 2 is not background through its right neighbor alone");

    first = longint'(cfg.base >> 5);
    foreach (models[i]) begin
      u_mem.mem[first + i] = models[i];
      model_preload(0, first + i, models[i]);
    end
    preload(0, cfg.base + 40'd128, 92, 10);
    write_lane(0, cfg);
    commit();

    reads = u_mem.read_history[0].size();
    u_pix0.gap_pct = 0;
    set_hold(0, 1);

    // pixel data {Cr, Cb, Y} with the near sample
    fixed_lane = 0;
    fixed_values = '{24'hB26A8C, 24'hB26A8C, 24'hB26A8C};
    queue_frame(0, '{-3}, 93);
    fixed_lane = -1;
    queue_plain(0, 94);
    set_hold(0, 0);

    // The third beat is already offered when the second is taken, so it still lands.
    while (u_mem.read_history[0].size() < reads + 2 && cycles < 5000) begin
      @(negedge clk);
      cycles++;
    end
    if (cycles >= 5000)
      fail("lane 0 read no models for the right-neighbor cut");
    u_mem.stall = 1;
    repeat (300)
      @(posedge clk);
    u_mem.stall = 0;
    wait_drained();
    u_pix0.gap_pct = 20;
    check_status("after the right-neighbor cut");
  endtask

  // Lane 0: a 44 x 4 frame whose last row is short (20 pixels with tlast), cut by the next
  // tuser right behind it, after zero, one and two full rows. The short row is complete, so
  // its result has both beats and all 44 of its models go back, however late the models of
  // its tail arrive. R is stalled for 300 cycles once the lane has the models up to the
  // short row's pixel 23, so the tail waits. The other lanes stream meanwhile.
  task automatic short_row_cut();
    lane_cfg_t cfg = small_cfg(0, 44, 4, 1);
    longint beats;
    longint models;
    int target;
    int count;
    int cycles;
    write_lane(0, cfg);
    commit();
    u_pix0.gap_pct = 0;
    for (int lane = 0; lane < 4; lane++)
      queue_plain(lane, 95);
    wait_drained();
    cfg.init = 0;
    write_lane(0, cfg);
    commit();

    for (int full = 0; full < 3; full++) begin
      int rows[$];
      repeat (full)
        rows.push_back(44);
      rows.push_back(20);
      beats = u_sink.received[0];
      models = u_mem.models_written[0];
      for (int lane = 1; lane < 4; lane++)
        queue_plain(lane, 96 + full);
      queue_frame(0, rows, 96 + full);
      queue_plain(0, 99 + full);

      // R beats are counted at the falling edge, where the next transfer is already decided
      target = 44 * full + 24;
      count = 0;
      cycles = 0;
      while (count < target && cycles < 5000) begin
        @(negedge clk);
        if (axi_rvalid && axi_rready && axi_rid == 2'd0)
          count++;
        cycles++;
      end
      if (count < target)
        fail($sformatf("lane 0 read %0d models of the short-row frame, waited for %0d", count,
                       target));
      u_mem.stall = 1;
      repeat (300)
        @(posedge clk);
      u_mem.stall = 0;
      wait_drained();
      check_equal($sformatf("lane 0 result beats, short row after %0d full rows and next frame",
                            full), u_sink.received[0] - beats, 2 * (full + 1) + 8);
      check_equal($sformatf("lane 0 models written, short row after %0d full rows and next frame",
                            full), u_mem.models_written[0] - models, 44 * (full + 1) + 176);
    end
    u_pix0.gap_pct = 20;
    check_status("after cuts behind short rows");
  endtask

  // Lane 2: a 1040 x 2 scored frame in which only the row above makes the second row
  // background. Row 0 matches its models, so every line-buffer word holds four copies of the
  // pixel's sample, whose Cr bit 1 (word bit 49) is 0. Row 1 models are 128 away in luma,
  // and T_NB sits between the above score and the score with that bit set. A bit 49 that
  // reads 1 from the fifth bank (columns 1024 to 1039) therefore flags those columns.
  function automatic lane_cfg_t fifth_bank_setup();
    lane_cfg_t cfg = reset_cfg();
    logic [15:0] near = 16'h8C69;
    logic [15:0] far = 16'h0C69;
    logic [255:0] row_models [2];
    logic [63:0] word;
    longint first;
    int own_sums [2];
    int side_sum;
    int above_sum;
    int above_bad;
    cfg.base = 40'h03_2000_0000;
    cfg.width = 12'd1040;
    cfg.height = 12'd2;
    cfg.t_own = 12'd1000;
    cfg.t_nb = 10'd1000;
    cfg.init = 0;
    row_models[0] = flat_model(near);
    row_models[1] = flat_model(far);

    // the case as the reference scores it
    word = {4{near}};
    own_sums[0] = bgs_ref_pkg::own_score(near, row_models[0]);
    own_sums[1] = bgs_ref_pkg::own_score(near, row_models[1]);
    side_sum = bgs_ref_pkg::neighbor_score_model(near, row_models[1], row_models[1]);
    above_sum = bgs_ref_pkg::neighbor_score_line(near, row_models[1], word);
    word[49] = 1'b1;
    above_bad = bgs_ref_pkg::neighbor_score_line(near, row_models[1], word);
    $display("fifth bank: own %0d and %0d, side %0d, above %0d, above with bit 49 set %0d",
             own_sums[0], own_sums[1], side_sum, above_sum, above_bad);
    if (own_sums[0] < int'(cfg.t_own) || own_sums[1] >= int'(cfg.t_own) ||
        side_sum >= int'(cfg.t_nb) || above_sum < int'(cfg.t_nb) || above_bad >= int'(cfg.t_nb))
      fail("fifth bank: row 1 is not background through the row above alone");

    first = longint'(cfg.base >> 5);
    for (int i = 0; i < 2 * 1040; i++) begin
      u_mem.mem[first + i] = row_models[i / 1040];
      model_preload(2, first + i, row_models[i / 1040]);
    end
    return cfg;
  endfunction

  // Lane 3: a 16 x 2 scored frame in which every kernel is 255 or 0, with T_OWN at 3060
  // and T_NB at 1020, so every score that counts sits exactly on its threshold. Each
  // neighbor decides one probe pixel alone (near pixel on a far model, one near neighbor),
  // and the other pixels match their own models. The partial sums of three and four equal
  // kernels (765 and 1020) both have bit 3 set, so a score that loses it falls below.
  function automatic lane_cfg_t exact_score_setup();
    lane_cfg_t cfg = reset_cfg();
    logic [15:0] near = 16'h8C69;
    logic [15:0] far = 16'h0C69;
    // bit x set for a near model at column x of row 0 (row 1 models are all far)
    logic [15:0] near_models = 16'b0000_0000_0100_0010;
    longint first;
    cfg.base = 40'h04_2000_0000;
    cfg.width = 12'd16;
    cfg.height = 12'd2;
    cfg.t_own = 12'd3060;
    cfg.t_nb = 10'd1020;
    cfg.init = 0;
    if (bgs_ref_pkg::kernel(near, near, 16, 2, 2) != 255 ||
        bgs_ref_pkg::kernel(near, far, 16, 2, 2) != 0)
      fail("exact scores: kernels are not 255 and 0");

    first = longint'(cfg.base >> 5);
    for (int i = 0; i < 32; i++) begin
      logic [255:0] word = flat_model(i < 16 && near_models[i] ? near : far);
      u_mem.mem[first + i] = word;
      model_preload(3, first + i, word);
    end
    return cfg;
  endfunction

  // Both groups go in one commit, because a commit also takes the other lanes' staged INIT.
  task automatic hand_set_scores();
    // bit x set for a near pixel at column x, rows 0 and 1
    logic [15:0] near_pixels [2] = '{16'b0000_0000_0110_0110, 16'b0000_0000_0010_0111};
    write_lane(2, fifth_bank_setup());
    write_lane(3, exact_score_setup());
    commit();
    if (init_request[2] || init_request[3])
      fail("hand-set scores: INIT still pending on lane 2 or 3, so a frame would not be scored");

    // pixel data {Cr, Cb, Y} with the near sample
    fixed_lane = 2;
    repeat (2 * 1040)
      fixed_values.push_back(24'h946A8C);
    queue_plain(2, 102);

    // Row 0 probes the left neighbor at x = 2 and the right one at x = 5. Row 1 probes
    // above-right at x = 0 and 5, above at x = 1 and above-left at x = 2.
    fixed_lane = 3;
    for (int y = 0; y < 2; y++)
      for (int x = 0; x < 16; x++)
        fixed_values.push_back(near_pixels[y][x] ? 24'h946A8C : 24'h946A0C);
    queue_plain(3, 102);
    fixed_lane = -1;
    wait_drained(60000);
    check_status("after the hand-set scores");
  endtask

  //----------------------------------------------------------------------------------------
  // STOP between frames and during a frame
  //----------------------------------------------------------------------------------------
  task automatic stop_lane(int lane, bit stop);
    lane_cfg_t cfg = staged[lane];
    cfg.stop = stop;
    write_lane(lane, cfg);
  endtask

  task automatic test_stop();
    int widths[4] = '{32, 24, 16, 20};
    int heights[4] = '{6, 3, 3, 4};
    longint mark;
    set_gaps(10);
    power_on();
    configure_all(widths, heights, 0);
    commit();
    set_init_all(0);
    for (int lane = 0; lane < 4; lane++)
      queue_plain(lane, 0);
    wait_drained();

    // lane 1 stopped in blanking: its pixels are dropped with tready high
    stop_lane(1, 1);
    commit();
    check_idle(4'hF, "lane 1 stopped");
    queue_frame(1, '{24, 24, 24}, 1, 1);
    queue_frame(1, '{24, 24}, 1);
    for (int lane = 0; lane < 4; lane++)
      if (lane != 1)
        queue_plain(lane, 1);
    wait_drained();
    stop_lane(1, 0);
    commit();
    queue_plain(1, 2);
    wait_drained();
    check_status("after STOP between frames");

    // lane 0 stopped after two and a half rows, lane 2 after one row
    mark = taken(0);
    queue_frame(0, '{32, 32, -16}, 3);
    queue_frame(2, '{16}, 3);
    wait_taken(0, mark + 80);
    repeat (600)
      @(posedge clk);
    check_idle(4'hA, "lanes 0 and 2 mid-frame");
    stop_lane(0, 1);
    stop_lane(2, 1);
    commit();
    cut_frame(0);
    cut_frame(2);
    queue_frame(0, '{-16, 32, 32}, 3, 1);
    queue_frame(2, '{16, 16}, 3, 1);
    wait_drained();
    check_idle(4'hF, "lanes 0 and 2 stopped");
    check_status("while stopped");
    stop_lane(0, 0);
    stop_lane(2, 0);
    commit();
    for (int number = 4; number < 6; number++)
      for (int lane = 0; lane < 4; lane++)
        queue_plain(lane, number);
    wait_drained();
    check_status("after STOP during a frame");
  endtask

  //----------------------------------------------------------------------------------------
  // memory stall, then one lane's bursts back to back; error responses
  //----------------------------------------------------------------------------------------
  task automatic test_rqueue();
    int widths[4] = '{64, 64, 64, 64};
    int heights[4] = '{4, 4, 4, 4};
    longint rready_mark;
    set_gaps(0);
    u_sink.ready_pct = 100;
    power_on();
    configure_all(widths, heights, 0);
    commit();
    set_init_all(0);
    for (int lane = 0; lane < 4; lane++)
      queue_plain(lane, 0);
    wait_drained();

    // errors on a few reads of lane 1 and writes of lane 2
    for (int i = 0; i < 6; i++) begin
      logic [1:0] resp = i % 2 ? 2'b11 : 2'b10;
      u_mem.error_read[longint'(staged[1].base >> 5) + 37 * i + 3] = resp;
      u_mem.error_write[longint'(staged[2].base >> 5) + 41 * i + 5] = resp;
    end

    // The queue head is written in the cycle it arrives, so the queue drains a beat a
    // cycle and rready must stay high even while one lane's bursts come back to back.
    u_mem.stall = 1;
    u_mem.ready_pct = 100;
    u_mem.prefer_id = 0;
    rready_mark = u_mem.rready_low;
    for (int number = 1; number < 3; number++)
      for (int lane = 0; lane < 4; lane++)
        queue_plain(lane, number);
    repeat (600)
      @(posedge clk);
    u_mem.stall = 0;
    wait_drained();
    u_mem.prefer_id = -1;
    if (u_mem.rready_low != rready_mark)
      fail($sformatf("rready low in %0d cycles while lane 0's bursts came back to back",
                     u_mem.rready_low - rready_mark));
    check_status("after the stall");

    // Writes held back by a slow wready while every lane produces at full rate, so the
    // writeback buffers are read for W bursts while the lanes still want credits.
    u_mem.ready_pct = 20;
    u_mem.latency_min = 10;
    u_mem.latency_max = 30;
    for (int number = 3; number < 5; number++)
      traffic(number);
    wait_drained(100000);
    u_mem.ready_pct = 100;
    check_status("after slow writes");

    // Pixels pause after the first row while the reads run ahead and fill every read-ahead
    // buffer (256 models), then go on. The second time rst_n ends the paused frames.
    widths = '{64, 64, 64, 64};
    heights = '{8, 8, 8, 8};
    configure_all(widths, heights, 0);
    commit();
    // The pause point steps through eight pixels, because the buffer fills to exactly 256
    // only when the models handed to the lane are a multiple of the burst.
    for (int round = 0; round < 9; round++) begin
      longint mark[4];
      int head = 56 + round % 8;
      for (int lane = 0; lane < 4; lane++) begin
        mark[lane] = taken(lane);
        queue_frame(lane, '{-head}, 5 + round);
      end
      for (int lane = 0; lane < 4; lane++)
        wait_taken(lane, mark[lane] + head);
      repeat (2000)
        @(posedge clk);
      if (round < 8) begin
        for (int lane = 0; lane < 4; lane++)
          queue_frame(lane, '{64 - head, 64, 64, 64, 64, 64, 64, 64}, 5 + round, 1);
        wait_drained();
      end else begin
        assert_clk_reset();
        traffic(14);
        release_clk_reset();
        wait_drained();
        check_status("after rst_n with full read-ahead buffers");
      end
    end
  endtask

  //----------------------------------------------------------------------------------------
  // resets
  //----------------------------------------------------------------------------------------

  // the frame that follows shows the size and base in force
  task automatic check_config_in_force(string when);
    for (int lane = 0; lane < 4; lane++)
      queue_plain(lane, 20);
    wait_drained();
    check_status(when);
  endtask

  task automatic test_reset_clk();
    int widths[4] = '{32, 24, 16, 20};
    int heights[4] = '{4, 3, 5, 4};
    set_gaps(15);
    power_on();
    configure_all(widths, heights, 0);
    commit();
    set_init_all(0);
    commit();
    traffic(0);
    traffic(1);

    // rst_n alone mid-traffic, at its minimum length
    wait_taken(0, 50);
    assert_clk_reset();
    traffic(2);
    release_clk_reset();
    wait_drained();
    check_status("after rst_n mid-traffic");

    // after an odd and after an even number of transfers
    for (int count = 1; count <= 2; count++) begin
      widths = '{16 + 8 * count, 32, 16, 24};
      configure_all(widths, heights, 0);
      repeat (count)
        commit();
      traffic(3);
      wait_taken(1, taken(1) + 20);
      assert_clk_reset();
      traffic(4);
      release_clk_reset(16 + 4 * count);
      wait_drained();
      check_status($sformatf("rst_n after %0d commits", count));
    end

    // a staged write that was never committed is not sent again
    begin
      lane_cfg_t cfg [4];
      for (int lane = 0; lane < 4; lane++) begin
        cfg[lane] = small_cfg(lane, 40, 2, 0);
        write_lane(lane, cfg[lane]);
      end
      assert_clk_reset();
      traffic(5);
      release_clk_reset();
      wait_drained();
      check_status("rst_n with staged writes");
      for (int lane = 0; lane < 4; lane++)
        check_lane_regs(lane, cfg[lane]);
    end

    // rst_n in each cycle of a pixel's evaluation, every lane busy
    set_gaps(0);
    for (int offset = 0; offset < 12; offset++) begin
      traffic(6);
      wait_taken(1, taken(1) + 20);
      repeat (offset)
        @(posedge clk);
      assert_clk_reset();
      traffic(7);
      release_clk_reset();
      wait_drained();
    end
    check_status("after rst_n swept across a pixel");

    // rst_n while the result port is stalled. The sink holds tready low until no lane has
    // taken a pixel for 500 cycles while every lane still has pixels queued, so the lanes
    // wait for result credits and the result port holds a beat with more behind it. After
    // the release the sink takes every beat and nothing is queued for 300 cycles, so a beat
    // kept through the reset arrives with none expected.
    begin
      longint mark [4] = '{-1, -1, -1, -1};
      int still = 0;
      int cycles = 0;
      widths = '{64, 64, 64, 64};
      heights = '{8, 8, 8, 8};
      configure_all(widths, heights, 0);
      commit();
      u_sink.ready_pct = 0;
      traffic(8);
      traffic(9);
      while (still < 500 && cycles < 50000) begin
        bit moved = 0;
        bit waiting = 1;
        @(posedge clk);
        cycles++;
        for (int lane = 0; lane < 4; lane++) begin
          if (taken(lane) != mark[lane])
            moved = 1;
          mark[lane] = taken(lane);
          if (queued(lane) == 0)
            waiting = 0;
        end
        still = (moved || !waiting) ? 0 : still + 1;
      end
      if (still < 500 || !res_tvalid)
        fail("the stalled result port did not hold back the pixel inputs");
      $display("result port stalled: no pixel taken in %0d cycles, %0d pixels still queued, at rst_n",
               still, queued(0) + queued(1) + queued(2) + queued(3));
      assert_clk_reset();
      u_sink.ready_pct = 100;
      release_clk_reset();
      repeat (300)
        @(posedge clk);
      u_sink.ready_pct = 70;
      traffic(10);
      wait_drained();
      check_status("after rst_n with the result port stalled");
    end
  endtask

  // With no commit since hresetn the next frame takes the reset group: an initialization
  // frame at BASE 0 that reads nothing. Three pixels of it are taken and the next tuser
  // cuts it, so the group committed meanwhile applies only after it.
  task automatic reset_group_frame(int number);
    longint mark[4];
    for (int lane = 0; lane < 4; lane++) begin
      mark[lane] = taken(lane);
      queue_frame(lane, '{-3}, number);
    end
    for (int lane = 0; lane < 4; lane++)
      wait_taken(lane, mark[lane] + 3);
    repeat (300)
      @(posedge clk);
  endtask

  task automatic test_reset_fabric();
    int widths[4] = '{32, 24, 16, 20};
    int heights[4] = '{4, 3, 5, 4};
    set_gaps(15);
    power_on();
    configure_all(widths, heights, 0);
    commit();
    set_init_all(0);
    commit();

    // hresetn alone mid-frame: the open frames finish with their latched group
    for (int count = 0; count < 3; count++) begin
      traffic(count);
      wait_taken(2, taken(2) + 30);
      repeat (count)
        commit();
      assert_fabric_reset();
      release_fabric_reset(16 + 8 * count);
      @(posedge hclk);
      for (int lane = 0; lane < 4; lane++)
        check_lane_regs(lane, reset_cfg());
      wait_drained();
      check_status($sformatf("hresetn after %0d more commits", count));
      reset_group_frame(30 + count);

      // the reset group set INIT, so the next frame initializes whatever is written now
      configure_all(widths, heights, 0);
      commit();
      check_config_in_force($sformatf("frames after hresetn %0d", count));
    end

    // A tuser pixel that waits at an idle lane while hresetn is low starts its frame only
    // once the reset group has arrived.
    begin
      longint mark[4];
      assert_fabric_reset();
      repeat (8)
        @(posedge hclk);
      for (int lane = 0; lane < 4; lane++) begin
        mark[lane] = taken(lane);
        queue_frame(lane, '{-3}, 50);
      end
      release_fabric_reset();
      for (int lane = 0; lane < 4; lane++)
        wait_taken(lane, mark[lane] + 3);
      repeat (300)
        @(posedge clk);
      configure_all(widths, heights, 0);
      commit();
      check_config_in_force("after a frame start held by hresetn");
    end
  endtask

  task automatic test_reset_both();
    int widths[4] = '{24, 16, 32, 16};
    int heights[4] = '{3, 4, 2, 2};
    set_gaps(15);

    // random inputs with neither reset asserted, then both
    u_mem.scramble = 1;
    u_sink.scramble = 1;
    u_pix0.scramble = 1;
    u_pix1.scramble = 1;
    u_pix2.scramble = 1;
    u_pix3.scramble = 1;
    rst_n = 1;
    hresetn = 1;
    u_ahb.scramble_cycles(30);
    @(posedge clk);
    #(SKEW);
    rst_n = 0;
    @(posedge hclk);
    #(SKEW);
    hresetn = 0;
    @(posedge clk);
    u_mem.scramble = 0;
    u_sink.scramble = 0;
    u_pix0.scramble = 0;
    u_pix1.scramble = 0;
    u_pix2.scramble = 0;
    u_pix3.scramble = 0;
    power_on();
    check_status("after the first reset");
    configure_all(widths, heights, 0);
    commit();
    set_init_all(0);
    commit();
    traffic(0);
    traffic(1);

    // Both mid-traffic, released in either order. The pixels offered at the release carry
    // no tuser, so they are dropped whatever the configuration.
    for (int order = 0; order < 2; order++) begin
      wait_taken(3, taken(3) + 20);
      fork
        assert_clk_reset();
        assert_fabric_reset();
      join
      for (int lane = 0; lane < 4; lane++)
        queue_frame(lane, '{3}, 0, 1);
      if (order == 0) begin
        release_fabric_reset();
        release_clk_reset(20);
      end else begin
        release_clk_reset();
        release_fabric_reset(24);
      end
      for (int lane = 0; lane < 4; lane++)
        check_lane_regs(lane, reset_cfg());
      wait_drained();
      check_status("after both resets");
      configure_all(widths, heights, 0);
      commit();
      set_init_all(0);
      check_config_in_force("first frames after both resets");
      traffic(order + 3);
    end
    wait_drained();
    check_status("end of reset_both");
  endtask

  // rst_n or hresetn in each hclk cycle of a configuration transfer
  task automatic test_reset_sweep();
    int widths[4] = '{16, 16, 16, 16};
    int heights[4] = '{2, 2, 2, 2};
    logic [31:0] data;
    set_gaps(0);
    power_on();
    configure_all(widths, heights, 0);
    commit();
    set_init_all(0);
    commit();

    for (int offset = 0; offset < 10; offset++) begin
      widths = '{16 + offset, 32 - offset, 16 + 2 * offset, 24};
      heights = '{2, 1 + offset % 3, 2, 1};
      configure_all(widths, heights, 0);
      @(posedge hclk);
      reg_write(REG_CTRL, 32'd1);
      for (int lane = 0; lane < 4; lane++)
        committed[lane] = staged[lane];
      repeat (offset)
        @(posedge hclk);
      assert_clk_reset();
      traffic(offset);
      release_clk_reset();
      wait_drained();
      check_status($sformatf("rst_n %0d cycles into a commit", offset));
    end

    for (int offset = 0; offset < 8; offset++) begin
      configure_all(widths, heights, 0);
      @(posedge hclk);
      reg_write(REG_CTRL, 32'd1);
      repeat (offset)
        @(posedge hclk);
      assert_fabric_reset();
      release_fabric_reset();
      reg_read(REG_CTRL, data);
      reset_group_frame(40 + offset);
      configure_all(widths, heights, 0);
      commit();
      check_config_in_force($sformatf("hresetn %0d cycles into a commit", offset));
    end
  endtask

  task automatic run_test();
    case (test)
      "workload": test_workload();
      "frames": test_frames();
      "registers": test_registers();
      "malformed": test_malformed();
      "stop": test_stop();
      "rqueue": test_rqueue();
      "reset_clk": test_reset_clk();
      "reset_fabric": test_reset_fabric();
      "reset_both": test_reset_both();
      "reset_sweep": test_reset_sweep();
      default: fail($sformatf("unknown test %s", test));
    endcase
  endtask
