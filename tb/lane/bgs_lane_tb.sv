// Lane testbench: plays the top at the lane ports and checks against the reference model
module bgs_lane_tb;
  import bgs_ref_pkg::*;
  import bgs_lane_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // clock and reset
  logic clk = 1'b0;
  logic rst_n;
  real  period_ns;

  // lane ports
  logic         pix_valid;
  logic [23:0]  pix_data;
  logic         pix_user;
  logic         pix_last;
  logic         pix_cut;
  logic         pix_credit;
  logic         mdl_rd_valid;
  logic [255:0] mdl_rd_data;
  logic         mdl_rd_credit;
  logic         mdl_wr_valid;
  logic [255:0] mdl_wr_data;
  logic         mdl_wr_end;
  logic         mdl_wr_credit;
  logic         res_valid;
  logic [31:0]  res_data;
  logic         res_user;
  logic         res_last;
  logic         res_credit;
  logic [11:0]  cfg_width;
  logic [11:0]  cfg_height;
  logic [11:0]  cfg_t_own;
  logic [9:0]   cfg_t_nb;
  logic         cfg_init;
  logic [7:0]   cfg_bw_init_y;
  logic [3:0]   cfg_bw_init_c;
  logic [3:0]   cfg_bw_floor;
  logic         sts_idle;
  logic [15:0]  sts_frames;
  logic [7:0]   sts_short_rows;
  logic [7:0]   sts_long_rows;
  logic [7:0]   sts_cut_frames;
  logic [7:0]   sts_dropped;
  logic         scan_en;
  logic         test_mode;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;

  bgs_lane dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pix_valid      (pix_valid),
    .pix_data       (pix_data),
    .pix_user       (pix_user),
    .pix_last       (pix_last),
    .pix_cut        (pix_cut),
    .pix_credit     (pix_credit),
    .mdl_rd_valid   (mdl_rd_valid),
    .mdl_rd_data    (mdl_rd_data),
    .mdl_rd_credit  (mdl_rd_credit),
    .mdl_wr_valid   (mdl_wr_valid),
    .mdl_wr_data    (mdl_wr_data),
    .mdl_wr_end     (mdl_wr_end),
    .mdl_wr_credit  (mdl_wr_credit),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .res_user       (res_user),
    .res_last       (res_last),
    .res_credit     (res_credit),
    .cfg_width      (cfg_width),
    .cfg_height     (cfg_height),
    .cfg_t_own      (cfg_t_own),
    .cfg_t_nb       (cfg_t_nb),
    .cfg_init       (cfg_init),
    .cfg_bw_init_y  (cfg_bw_init_y),
    .cfg_bw_init_c  (cfg_bw_init_c),
    .cfg_bw_floor   (cfg_bw_floor),
    .sts_idle       (sts_idle),
    .sts_frames     (sts_frames),
    .sts_short_rows (sts_short_rows),
    .sts_long_rows  (sts_long_rows),
    .sts_cut_frames (sts_cut_frames),
    .sts_dropped    (sts_dropped),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // run settings
  string       test_name;
  int unsigned seed;
  int          pix_latency;
  int          rd_latency;
  int          pix_stall_pct;
  int          rd_stall_pct;
  int          rd_start_max;
  int          wr_credit_min;
  int          wr_credit_max;
  int          res_credit_min;
  int          res_credit_max;
  int          gap_max;
  bit          junk_cfg;
  bit          scramble_cfg;
  longint      max_cycles;

  // credits held by the top after reset
  localparam int PIX_CREDITS_TB = 4;
  localparam int MDL_CREDITS_TB = 4;
  localparam int WR_CREDITS_TB = 4;
  localparam int RES_CREDITS_TB = 2;

  localparam int RESET_LENGTH = 16;
  localparam int RESET_SETTLE = 6;

  // bench state
  bgs_lane_stimulus stim;
  bgs_lane_stimulus supply_random;
  bgs_lane_stimulus sink_random;
  bgs_lane_stimulus config_random;
  bgs_lane_ref ref_lane;
  bit [255:0]  dram[int unsigned];
  longint      cycle;
  bit          checking;
  longint      last_progress;
  string       phase;

  int          pix_credits;
  longint      pix_credit_due[$];
  int          rd_credits;
  longint      rd_credit_due[$];
  int          wr_credits_held;
  longint      wr_credit_due[$];
  int          res_credits_held;
  longint      res_credit_due[$];

  bit          supply_active;
  longint      supply_start;
  int unsigned supply_next;
  int unsigned supply_total;

  int unsigned writes_seen;
  int unsigned results_seen;
  int unsigned frame_writes;
  logic [15:0] last_frames;
  logic [7:0]  last_short;
  logic [7:0]  last_long;
  logic [7:0]  last_cut;
  logic [7:0]  last_dropped;
  bit          counters_known;
  bit          expect_idle;
  longint      idle_from;
  bit          cfg_watch;
  bit          cfg_taken;

  // workload figure
  longint      pixels_sent;
  longint      measure_start_cycle;
  longint      measure_start_pixels;

  // failure
  task automatic fail(string message);
    $display("[%0d] BENCH FAIL: %s", cycle, message);
    $display("  test %s seed %0d phase %s", test_name, seed, phase);
    $display("  expected writes pending %0d, results pending %0d, writes seen %0d, results seen %0d",
             ref_lane.writes.size(), ref_lane.results.size(), writes_seen, results_seen);
    $display("  frame open %0d row %0d column %0d, models supplied %0d of %0d, credits pix %0d model %0d",
             ref_lane.frame_open, ref_lane.row, ref_lane.column, supply_next, supply_total,
             pix_credits, rd_credits);
    $error("lane bench failed");
    $finish;
  endtask

  // clock
  initial begin
    real high_ns;
    period_ns = 0.943;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // DRAM image laid out for one frame size
  task automatic fill_dram(int width, int height, int invalid_pct);
    for (int y = 0; y < height; y++) begin
      for (int x = 0; x < width; x++) begin
        if (stim.chance(invalid_pct))
          dram[y * width + x] = stim.invalid_model(x, y);
        else
          dram[y * width + x] = stim.scene_model(x, y);
        ref_lane.mem[y * width + x] = dram[y * width + x];
      end
    end
  endtask

  // rows of models that never match their pixel, so those pixels rest on their neighbors
  task automatic fill_dram_unmatched(int width, int height, int unmatched_row);
    for (int y = 0; y < height; y++) begin
      for (int x = 0; x < width; x++) begin
        if (y == unmatched_row)
          dram[y * width + x] = stim.unmatched_model(x, y);
        else
          dram[y * width + x] = stim.scene_model(x, y);
        ref_lane.mem[y * width + x] = dram[y * width + x];
      end
    end
  endtask

  // pixels planned with their models, used by send_frame in place of the scene
  bit [23:0] planned_pixel[int];

  // Each model matches its pixel in one sample only, sample y mod 12 in row y. With
  // T_OWN above one kernel and T_NB below it, a pixel is foreground unless a neighbor
  // that is absent still adds a kernel.
  task automatic fill_dram_single_match(int width, int height);
    planned_pixel.delete();
    for (int y = 0; y < height; y++) begin
      for (int x = 0; x < width; x++) begin
        planned_pixel[y * width + x] = stim.grid_pixel(x, y);
        dram[y * width + x] = stim.single_match_model(planned_pixel[y * width + x], y % 12);
        ref_lane.mem[y * width + x] = dram[y * width + x];
      end
    end
  endtask

  // default stimulus on every input
  initial begin
    rst_n = 1'b0;
    pix_valid = 1'b0;
    pix_data = '0;
    pix_user = 1'b0;
    pix_last = 1'b0;
    pix_cut = 1'b0;
    mdl_rd_valid = 1'b0;
    mdl_rd_data = '0;
    mdl_wr_credit = 1'b0;
    res_credit = 1'b0;
    cfg_width = 12'd64;
    cfg_height = 12'd4;
    cfg_t_own = 12'd384;
    cfg_t_nb = 10'd128;
    cfg_init = 1'b1;
    cfg_bw_init_y = 8'd16;
    cfg_bw_init_c = 4'd2;
    cfg_bw_floor = 4'd0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    cycle = 0;
    checking = 1'b0;
    counters_known = 1'b0;
    expect_idle = 1'b0;
    idle_from = longint'(1) << 62;
    cfg_watch = 1'b0;
    cfg_taken = 1'b0;
    supply_active = 1'b0;
    supply_next = 0;
    supply_total = 0;
    writes_seen = 0;
    results_seen = 0;
    pixels_sent = 0;
    last_progress = 0;
    phase = "reset";
  end

  // peers back to their reset state
  task automatic reset_peers();
    pix_credits = PIX_CREDITS_TB;
    rd_credits = MDL_CREDITS_TB;
    wr_credits_held = 0;
    res_credits_held = 0;
    pix_credit_due.delete();
    rd_credit_due.delete();
    wr_credit_due.delete();
    res_credit_due.delete();
    supply_active = 1'b0;
    supply_next = 0;
    supply_total = 0;
  endtask

  // Outputs are judged only from RESET_SETTLE cycles into the reset, so that a netlist
  // started from random state has had its reset applied.
  task automatic apply_reset();
    phase = "reset";
    checking = 1'b0;
    expect_idle = 1'b0;
    cfg_watch = 1'b0;
    cfg_taken = 1'b0;
    idle_from = longint'(1) << 62;
    rst_n <= 1'b0;
    for (int i = 0; i < RESET_LENGTH; i++) begin
      tick();
      if (i >= RESET_SETTLE &&
          (pix_credit !== 1'b0 || mdl_rd_credit !== 1'b0 || mdl_wr_valid !== 1'b0 ||
           mdl_wr_end !== 1'b0 || res_valid !== 1'b0))
        fail($sformatf("output active in reset: pix_credit %b mdl_rd_credit %b mdl_wr_valid %b mdl_wr_end %b res_valid %b",
                       pix_credit, mdl_rd_credit, mdl_wr_valid, mdl_wr_end, res_valid));
    end
    reset_peers();
    ref_lane.reset();
    ref_lane.mem.delete();
    foreach (dram[i])
      ref_lane.mem[i] = dram[i];
    rst_n <= 1'b1;
    checking = 1'b1;
    last_progress = cycle;
  endtask

  // The bench samples and drives on the falling edge. Flops behind the lane's clock gates
  // see a derived clock, and driving on the rising edge would race them.

  // +trace prints the ports every cycle
  bit trace;

  always @(negedge clk) begin
    if (trace && checking)
      $display("[%0d] pix %b%b%b%b %06h credit %b | rd %b credit %b | wr %b end %b credit %b | res %b %08h %b%b credit %b | idle %b",
               cycle, pix_valid, pix_cut, pix_user, pix_last, pix_data, pix_credit,
               mdl_rd_valid, mdl_rd_credit, mdl_wr_valid, mdl_wr_end, mdl_wr_credit,
               res_valid, res_data, res_user, res_last, res_credit, sts_idle);
  end

  // cycle count and watchdogs
  always @(posedge clk)
    cycle <= cycle + 1;

  always @(negedge clk) begin
    if (cycle > max_cycles)
      fail($sformatf("watchdog: %0d cycles", cycle));
    if (checking && cycle - last_progress > 4000)
      fail("no progress for 4000 cycles");
  end

  // credits returned by the lane
  always @(negedge clk) begin
    if (checking) begin
      if (pix_credit === 1'b1) begin
        pix_credit_due.push_back(cycle + pix_latency);
        last_progress = cycle;

        // The first credit after a frame's first pixel shows that the lane has taken it,
        // and with it the cfg_ inputs.
        if (cfg_watch) begin
          cfg_watch = 1'b0;
          cfg_taken = 1'b1;
        end
      end else if (pix_credit !== 1'b0) begin
        fail("pix_credit unknown");
      end
      if (mdl_rd_credit === 1'b1) begin
        rd_credit_due.push_back(cycle + rd_latency);
        last_progress = cycle;
      end else if (mdl_rd_credit !== 1'b0) begin
        fail("mdl_rd_credit unknown");
      end
      if (pix_credits + pix_credit_due.size() > PIX_CREDITS_TB)
        fail("pix_credit returned more credits than pixels sent");
      if (rd_credits + rd_credit_due.size() > MDL_CREDITS_TB)
        fail("mdl_rd_credit returned more credits than models sent");
    end
  end

  // model supplier: frame order, at the top's latency
  always @(negedge clk) begin
    mdl_rd_valid <= 1'b0;
    if (checking) begin
      mdl_rd_data <= supply_random.random_word();
      while (rd_credit_due.size() > 0 && rd_credit_due[0] <= cycle) begin
        void'(rd_credit_due.pop_front());
        rd_credits++;
      end
      if (supply_active && supply_next < supply_total && rd_credits > 0 && cycle >= supply_start &&
          !supply_random.chance(rd_stall_pct)) begin
        mdl_rd_valid <= 1'b1;
        mdl_rd_data <= ref_lane.read_model(supply_next);
        supply_next++;
        rd_credits--;
      end
    end
  end

  // model sink and result sink
  always @(negedge clk) begin
    bgs_write_t  expected_write;
    bgs_result_t expected_beat;

    mdl_wr_credit <= 1'b0;
    res_credit <= 1'b0;
    if (checking) begin
      if (mdl_wr_valid !== 1'b0 && mdl_wr_valid !== 1'b1)
        fail("mdl_wr_valid unknown");
      if (mdl_wr_end !== 1'b0 && mdl_wr_end !== 1'b1)
        fail("mdl_wr_end unknown");
      if (res_valid !== 1'b0 && res_valid !== 1'b1)
        fail("res_valid unknown");

      // written models
      if (mdl_wr_valid && mdl_wr_end)
        fail("mdl_wr_end in the same cycle as mdl_wr_valid");
      if (mdl_wr_valid) begin
        last_progress = cycle;
        if (wr_credits_held >= WR_CREDITS_TB)
          fail("mdl_wr_valid without a write credit");
        wr_credits_held++;
        wr_credit_due.push_back(cycle + sink_random.range(wr_credit_min, wr_credit_max));
        if (ref_lane.writes.size() == 0)
          fail("model written, none expected");
        expected_write = ref_lane.writes.pop_front();
        if (expected_write.is_end)
          fail($sformatf("model written where mdl_wr_end was expected, after %0d models of the frame", frame_writes));
        if (mdl_wr_data !== expected_write.data)
          fail($sformatf("model %0d written as\n    %064h\n  expected\n    %064h",
                         expected_write.index, mdl_wr_data, expected_write.data));
        dram[expected_write.index] = mdl_wr_data;
        writes_seen++;
        frame_writes++;
        if (sts_idle !== 1'b0)
          fail("sts_idle high while a model of the frame is written");
      end
      if (mdl_wr_end) begin
        last_progress = cycle;
        if (ref_lane.writes.size() == 0)
          fail("mdl_wr_end, none expected");
        expected_write = ref_lane.writes.pop_front();
        if (!expected_write.is_end)
          fail($sformatf("mdl_wr_end where model %0d was expected", expected_write.index));
        frame_writes = 0;

        // sts_idle may take one register stage more than mdl_wr_end
        idle_from = cycle + 2;
      end

      // result beats
      if (res_valid) begin
        last_progress = cycle;
        if (res_credits_held >= RES_CREDITS_TB)
          fail("res_valid without a result credit");
        res_credits_held++;
        res_credit_due.push_back(cycle + sink_random.range(res_credit_min, res_credit_max));
        if (ref_lane.results.size() == 0)
          fail($sformatf("result beat %08h user %b last %b, none expected", res_data, res_user, res_last));
        expected_beat = ref_lane.results.pop_front();
        if (res_data !== expected_beat.data || res_user !== expected_beat.user || res_last !== expected_beat.last)
          fail($sformatf("result beat %0d: data %08h user %b last %b, expected %08h user %b last %b",
                         results_seen, res_data, res_user, res_last,
                         expected_beat.data, expected_beat.user, expected_beat.last));
        results_seen++;
      end

      // credits back to the lane, one pulse a cycle
      if (wr_credit_due.size() > 0 && wr_credit_due[0] <= cycle) begin
        void'(wr_credit_due.pop_front());
        wr_credits_held--;
        mdl_wr_credit <= 1'b1;
      end
      if (res_credit_due.size() > 0 && res_credit_due[0] <= cycle) begin
        void'(res_credit_due.pop_front());
        res_credits_held--;
        res_credit <= 1'b1;
      end
    end
  end

  // status counters step by at most one and never run ahead of the model
  function automatic bit counter_ok(int width, longint dut_now, longint dut_before, longint expected, int slack);
    longint modulus;
    longint step;
    longint behind;
    modulus = longint'(1) << width;
    step = (dut_now - dut_before + modulus) % modulus;
    behind = (expected - dut_now + modulus) % modulus;
    return step <= 1 && behind <= slack;
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      if ($isunknown({sts_idle, sts_frames, sts_short_rows, sts_long_rows, sts_cut_frames, sts_dropped}))
        fail("status output unknown");
      if (counters_known) begin
        if (!counter_ok(16, sts_frames, last_frames, ref_lane.frames, 1))
          fail($sformatf("sts_frames %0d after %0d, model %0d", sts_frames, last_frames, ref_lane.frames));
        if (!counter_ok(8, sts_short_rows, last_short, ref_lane.short_rows, 2))
          fail($sformatf("sts_short_rows %0d after %0d, model %0d", sts_short_rows, last_short, ref_lane.short_rows));
        if (!counter_ok(8, sts_long_rows, last_long, ref_lane.long_rows, 2))
          fail($sformatf("sts_long_rows %0d after %0d, model %0d", sts_long_rows, last_long, ref_lane.long_rows));
        if (!counter_ok(8, sts_cut_frames, last_cut, ref_lane.cut_frames, 1))
          fail($sformatf("sts_cut_frames %0d after %0d, model %0d", sts_cut_frames, last_cut, ref_lane.cut_frames));
        if (!counter_ok(8, sts_dropped, last_dropped, ref_lane.dropped, 16))
          fail($sformatf("sts_dropped %0d after %0d, model %0d", sts_dropped, last_dropped, ref_lane.dropped));
      end
      if ((expect_idle || cycle >= idle_from) && sts_idle !== 1'b1)
        fail("sts_idle low with no frame open");
      last_frames <= sts_frames;
      last_short <= sts_short_rows;
      last_long <= sts_long_rows;
      last_cut <= sts_cut_frames;
      last_dropped <= sts_dropped;
      counters_known <= 1'b1;
    end else begin
      counters_known <= 1'b0;
    end
  end

  // exact status once the lane has caught up
  task automatic wait_quiet();
    phase = "waiting for the lane to drain";
    while (ref_lane.writes.size() > 0 || ref_lane.results.size() > 0 ||
           (supply_active && supply_next < supply_total) ||
           pix_credits + pix_credit_due.size() < PIX_CREDITS_TB ||
           rd_credits + rd_credit_due.size() < MDL_CREDITS_TB)
      tick();
    repeat (8) tick();
    check_status();
    expect_idle = 1'b1;
  endtask

  task automatic check_status();
    if (sts_frames !== ref_lane.frames || sts_short_rows !== ref_lane.short_rows ||
        sts_long_rows !== ref_lane.long_rows || sts_cut_frames !== ref_lane.cut_frames ||
        sts_dropped !== ref_lane.dropped)
      fail($sformatf("status frames %0d short %0d long %0d cut %0d dropped %0d, expected %0d %0d %0d %0d %0d",
                     sts_frames, sts_short_rows, sts_long_rows, sts_cut_frames, sts_dropped,
                     ref_lane.frames, ref_lane.short_rows, ref_lane.long_rows, ref_lane.cut_frames,
                     ref_lane.dropped));
    if (sts_idle !== 1'b1)
      fail("sts_idle low after the frame");
  endtask

  // Every wait of the pixel source goes through tick, which ends the beat of the cycle
  // before and takes the credits that have come back. It runs 1 ps after the falling edge,
  // once the sinks and the supplier have seen that edge, so the order of the bench's own
  // processes never changes the stimulus.
  task automatic tick();
    @(negedge clk);
    #0.001;
    pix_valid <= 1'b0;
    pix_cut <= 1'b0;
    pix_data <= 24'(stim.rand32());
    pix_user <= 1'(stim.rand32());
    pix_last <= 1'(stim.rand32());
    while (pix_credit_due.size() > 0 && pix_credit_due[0] <= cycle) begin
      void'(pix_credit_due.pop_front());
      pix_credits++;
    end
    if (scramble_cfg && cfg_taken && config_random.chance(4))
      scramble_config();
  endtask

  // Once the lane holds the frame's configuration, its cfg_ inputs must have no effect.
  // Each field takes zero, all ones or a random value, because the extremes flip the most
  // flags.
  function automatic bit [11:0] junk_field();
    case (config_random.range(0, 2))
      0: return '0;
      1: return '1;
      default: return 12'(config_random.rand32());
    endcase
  endfunction

  task automatic scramble_config();
    cfg_width <= junk_field();
    cfg_height <= junk_field();
    cfg_t_own <= junk_field();
    cfg_t_nb <= 10'(junk_field());
    cfg_init <= 1'(junk_field());
    cfg_bw_init_y <= 8'(junk_field());
    cfg_bw_init_c <= 4'(junk_field());
    cfg_bw_floor <= 4'(junk_field());
  endtask

  // the lane has taken every pixel sent, then a gap with no pixel
  task automatic idle_gap(int cycles);
    while (pix_credits + pix_credit_due.size() < PIX_CREDITS_TB)
      tick();
    repeat (cycles) tick();
  endtask

  // pixel source
  task automatic send_beat(bit [23:0] data, bit user, bit last, bit cut);
    forever begin
      tick();
      if (pix_credits > 0 && !stim.chance(pix_stall_pct))
        break;
    end
    pix_credits--;
    pix_valid <= 1'b1;
    pix_cut <= cut;
    pix_data <= data;
    pix_user <= cut ? 1'b0 : user;
    pix_last <= cut ? 1'b0 : last;
    if (cut) begin
      ref_lane.cut();
    end else begin
      if (user && !ref_lane.frame_open)
        idle_from = longint'(1) << 62;
      ref_lane.pixel(data, user, last);
      pixels_sent++;
    end
    expect_idle = expect_idle && !ref_lane.frame_open;
  endtask

  // frame start as the top makes it: previous frame drained, configuration latched
  task automatic start_frame(bgs_cfg_t cfg, bit [23:0] data, bit last);
    wait_quiet();
    cfg_taken = 1'b0;
    if (junk_cfg) begin
      cfg_width <= 12'(stim.rand32());
      cfg_height <= 12'(stim.rand32());
      cfg_t_own <= 12'(stim.rand32());
      cfg_t_nb <= 10'(stim.rand32());
      cfg_init <= 1'(stim.rand32());
      cfg_bw_init_y <= 8'(stim.rand32());
      cfg_bw_init_c <= 4'(stim.rand32());
      repeat (stim.range(1, 4)) tick();
    end
    cfg_width <= cfg.width;
    cfg_height <= cfg.height;
    cfg_t_own <= cfg.t_own;
    cfg_t_nb <= cfg.t_nb;
    cfg_init <= cfg.init;
    cfg_bw_init_y <= cfg.bw_init_y;
    cfg_bw_init_c <= cfg.bw_init_c;
    cfg_bw_floor <= cfg.bw_floor;
    ref_lane.set_config(cfg);
    repeat (stim.range(1, gap_max)) tick();
    send_beat(data, 1'b1, last, 1'b0);
    cfg_watch = 1'b1;
    supply_total = ref_lane.models_to_read();
    supply_next = 0;
    supply_start = cycle + stim.range(0, rd_start_max);
    supply_active = 1'b1;
    frame_writes = 0;
  endtask


  // After a cut the supplier delivers the models up to the end of the open row, more than
  // the top sends, and drops the rest.
  task automatic cut_frame(int unsigned row_end);
    phase = "cut";
    send_beat(24'(stim.rand32()), 1'b0, 1'b0, 1'b1);
    if (supply_total > row_end)
      supply_total = row_end;
  endtask

  // A pix_cut with no frame open, after the last frame has ended
  task automatic stray_cut();
    wait_quiet();
    phase = "cut with no frame open";
    send_beat(24'(stim.rand32()), 1'b0, 1'b0, 1'b1);
  endtask


  // a pix_user pixel inside the next frame, which the lane takes as an ordinary pixel
  int user_row = -1;
  int user_column = -1;

  // an idle gap before one pixel of the next frame
  int gap_row = -1;
  int gap_column = -1;

  // one frame: row lengths, an optional cut after cut_pixels of row cut_row, extra rows
  task automatic send_frame(bgs_cfg_t cfg, int row_length[$], int cut_row, int cut_pixels,
                            int extra_rows, int fg_pct);
    int rows;
    rows = row_length.size();
    phase = $sformatf("frame %0dx%0d init %0d", cfg.width, cfg.height, cfg.init);
    for (int y = 0; y < rows; y++) begin
      for (int x = 0; x < row_length[y]; x++) begin
        bit [23:0] data;
        if (y == cut_row && x == cut_pixels)
          break;
        if (planned_pixel.exists(y * cfg.width + x) && x < cfg.width)
          data = planned_pixel[y * cfg.width + x];
        else
          data = stim.scene_pixel(x, y, fg_pct);
        if (y == gap_row && x == gap_column)
          idle_gap(16);
        if (y == 0 && x == 0)
          start_frame(cfg, data, row_length[y] == 1);
        else
          send_beat(data, y == user_row && x == user_column, x == row_length[y] - 1, 1'b0);
      end
      if (y == cut_row) begin
        cut_frame((y + 1) * cfg.width);
        return;
      end
    end
    for (int y = 0; y < extra_rows; y++)
      for (int x = 0; x < cfg.width; x++)
        send_beat(stim.scene_pixel(x, y, fg_pct), 1'b0, x == cfg.width - 1, 1'b0);
  endtask

  task automatic plain_frame(bgs_cfg_t cfg, int fg_pct);
    int row_length[$];
    for (int y = 0; y < cfg.height; y++)
      row_length.push_back(cfg.width);
    send_frame(cfg, row_length, -1, 0, 0, fg_pct);
  endtask

  task automatic drop_pixels(int count);
    phase = "pixels outside a frame";
    for (int i = 0; i < count; i++)
      send_beat(24'(stim.rand32()), 1'b0, stim.chance(30), 1'b0);
  endtask

  // random frame with every malformation
  task automatic random_frame();
    int       width;
    int       height;
    int       row_length[$];
    int       cut_row;
    int       cut_pixels;
    int       extra_rows;
    bgs_cfg_t cfg;
    int       widths[8] = '{16, 17, 31, 32, 33, 40, 64, 100};

    width = widths[stim.range(0, 7)];
    height = stim.range(1, 5);
    cfg = stim.make_cfg(width, height, stim.chance(15));
    if (stim.chance(50))
      fill_dram(width, height, stim.range(0, 30));
    for (int y = 0; y < height; y++) begin
      if (stim.chance(15))
        row_length.push_back(stim.range(1, width - 1));
      else if (stim.chance(15))
        row_length.push_back(stim.range(width + 1, width + 9));
      else
        row_length.push_back(width);
    end
    cut_row = -1;
    cut_pixels = 0;
    extra_rows = 0;
    if (stim.chance(25)) begin
      cut_row = stim.range(0, height - 1);
      cut_pixels = (row_length[cut_row] < width ? row_length[cut_row] : width) - 1;
      if (cut_row == 0)
        cut_pixels = stim.range(1, cut_pixels > 1 ? cut_pixels : 1);
      else
        cut_pixels = stim.range(0, cut_pixels);
      if (cut_pixels >= row_length[cut_row] && cut_row == height - 1)
        cut_row = -1;
    end else if (stim.chance(20)) begin
      extra_rows = stim.range(1, 2);
    end
    send_frame(cfg, row_length, cut_row, cut_pixels, extra_rows, stim.range(0, 40));
    if (stim.chance(15))
      drop_pixels(stim.range(1, 5));
  endtask

  // runs
  task automatic run_workload();
    bgs_cfg_t cfg;
    longint   cycles;
    longint   pixels;
    real      figure;
    cfg = stim.make_cfg(256, 7, 1'b0);
    cfg.t_own = 384;
    cfg.t_nb = 128;
    fill_dram(256, 7, 0);

    // steady state: rows 1 to 5, after the frame-start stall
    fork
      plain_frame(cfg, 15);
      begin
        while (pixels_sent < 256)
          @(negedge clk);
        measure_start_cycle = cycle;
        measure_start_pixels = pixels_sent;
        while (pixels_sent < 6 * 256)
          @(negedge clk);
        cycles = cycle - measure_start_cycle;
        pixels = pixels_sent - measure_start_pixels;
      end
    join
    figure = real'(cycles) / real'(pixels);
    $display("FIGURE cycles_per_pixel %0.3f", figure);
    wait_quiet();
  endtask

  task automatic run_frames();
    bgs_cfg_t cfg;
    fill_dram(48, 3, 5);
    plain_frame(stim.make_cfg(48, 3, 1'b0), 20);
    cfg = stim.make_cfg(40, 1, 1'b0);
    fill_dram(40, 1, 5);
    plain_frame(cfg, 20);
    fill_dram(16, 6, 5);
    plain_frame(stim.make_cfg(16, 6, 1'b0), 20);
    plain_frame(stim.make_cfg(16, 6, 1'b0), 30);
    fill_dram(33, 4, 5);
    plain_frame(stim.make_cfg(33, 4, 1'b0), 20);
    plain_frame(stim.make_cfg(16, 1, 1'b0), 20);

    // Wider than 1024 and into the eighth line-buffer bank. Row 1 can only be background
    // through its above neighbors, so every line-buffer word and the scored count of
    // row 0 show in its flags.
    cfg = stim.make_cfg(1900, 3, 1'b0);
    cfg.t_nb = 128;
    fill_dram_unmatched(1900, 3, 1);
    plain_frame(cfg, 5);
    plain_frame(stim.make_cfg(16, 2, 1'b0), 20);
  endtask

  task automatic run_rows();
    bgs_cfg_t cfg;
    fill_dram(40, 6, 3);
    send_frame(stim.make_cfg(40, 6, 1'b0), '{40, 17, 55, 1, 39, 40}, -1, 0, 0, 20);
    plain_frame(stim.make_cfg(40, 3, 1'b0), 20);
    fill_dram(16, 4, 3);
    send_frame(stim.make_cfg(16, 4, 1'b0), '{25, 16, 15, 16}, -1, 0, 0, 20);
    send_frame(stim.make_cfg(16, 3, 1'b0), '{16, 16, 9}, -1, 0, 0, 20);
    send_frame(stim.make_cfg(16, 3, 1'b0), '{16, 18, 23}, -1, 0, 0, 20);
    user_row = 1;
    user_column = 5;
    plain_frame(stim.make_cfg(16, 4, 1'b0), 20);
    user_row = -1;
    plain_frame(stim.make_cfg(16, 2, 1'b0), 20);

    // long row whose extra pixels arrive after an idle gap
    fill_dram(16, 3, 3);
    gap_row = 1;
    gap_column = 16;
    send_frame(stim.make_cfg(16, 3, 1'b0), '{16, 22, 16}, -1, 0, 0, 20);
    gap_row = -1;

    // full width with a short row of 1100 pixels, then a row that rests on its above
    // neighbors
    cfg = stim.make_cfg(2048, 3, 1'b0);
    cfg.t_nb = 128;
    fill_dram_unmatched(2048, 3, 2);
    send_frame(cfg, '{2048, 1100, 2048}, -1, 0, 0, 5);
    plain_frame(stim.make_cfg(16, 2, 1'b0), 20);
  endtask

  task automatic run_extra();
    drop_pixels(5);
    fill_dram(32, 3, 3);
    send_frame(stim.make_cfg(32, 3, 1'b0), '{32, 32, 32}, -1, 0, 2, 20);
    drop_pixels(3);
    stray_cut();
    send_frame(stim.make_cfg(32, 3, 1'b0), '{32, 32, 32}, -1, 0, 1, 20);
    stray_cut();
    drop_pixels(2);
    plain_frame(stim.make_cfg(32, 3, 1'b0), 20);
  endtask

  task automatic run_cut();
    fill_dram(48, 6, 3);
    send_frame(stim.make_cfg(48, 6, 1'b0), '{48, 48, 48, 48, 48, 48}, 2, 13, 0, 20);
    plain_frame(stim.make_cfg(48, 6, 1'b0), 20);
    send_frame(stim.make_cfg(48, 6, 1'b0), '{48, 48, 48, 48, 48, 48}, 3, 0, 0, 20);
    plain_frame(stim.make_cfg(48, 6, 1'b0), 20);
    send_frame(stim.make_cfg(48, 6, 1'b0), '{48, 48, 48, 48, 48, 48}, 0, 1, 0, 20);
    send_frame(stim.make_cfg(48, 6, 1'b0), '{48, 30, 48, 48, 48, 48}, 2, 40, 0, 20);
    send_frame(stim.make_cfg(48, 6, 1'b0), '{48, 48, 48, 48, 48, 48}, 1, 32, 0, 20);
    plain_frame(stim.make_cfg(48, 6, 1'b0), 20);
    run_short_row_cuts();
  endtask

  // The supplier is held for 4 to 12 cycles before each model of a short row's tail, so
  // the pass-through runs dry again and again with the cut marker waiting behind it.
  // Returns how many of those holds began after the marker was sent.
  task automatic hold_tail_models(longint pixels_before, bit [7:0] cuts_before,
                                  int unsigned tail_first, int unsigned tail_end,
                                  output int holds_behind_cut);
    int saved_stall;
    holds_behind_cut = 0;
    while (pixels_sent == pixels_before) begin
      @(negedge clk);
      #0.001;
    end
    @(negedge clk);
    #0.001;

    saved_stall = rd_stall_pct;
    for (int unsigned index = tail_first; index < tail_end; index++) begin
      while (supply_next < index) begin
        @(negedge clk);
        #0.001;
      end
      if (ref_lane.cut_frames != cuts_before)
        holds_behind_cut++;
      rd_stall_pct = 100;
      repeat (4 + 4 * (index % 3)) @(negedge clk);
      #0.001;
      rd_stall_pct = saved_stall;
    end
  endtask

  // A short row of a normal frame with the next frame's tuser right behind its tlast. The
  // row is complete, so all of its models come back unchanged and all of its result beats
  // go out, and only the row after it is cut.
  task automatic short_row_then_cut(int width, int height, int short_row, int short_length);
    bgs_cfg_t    cfg;
    int          row_length[$];
    int          beats;
    int unsigned tail_first;
    int unsigned tail_end;
    bit [255:0]  tail_before[int unsigned];
    int unsigned writes_before;
    longint      pixels_before;
    bit [15:0]   frames_before;
    bit [7:0]    short_before;
    bit [7:0]    cuts_before;
    int          beats_seen;
    int          holds_behind_cut;
    bit          done;

    beats = (width + 31) / 32;
    tail_first = short_row * width + short_length;
    tail_end = (short_row + 1) * width;
    for (int y = 0; y < height; y++)
      row_length.push_back(y == short_row ? short_length : width);
    cfg = stim.make_cfg(width, height, 1'b0);

    wait_quiet();
    for (int unsigned i = tail_first; i < tail_end; i++)
      tail_before[i] = dram[i];
    writes_before = writes_seen;
    pixels_before = pixels_sent;
    frames_before = sts_frames;
    short_before = sts_short_rows;
    cuts_before = ref_lane.cut_frames;
    beats_seen = 0;
    done = 1'b0;

    fork
      begin
        send_frame(cfg, row_length, short_row, short_length, 0, 20);
        wait_quiet();
        done = 1'b1;
      end
      hold_tail_models(pixels_before, cuts_before, tail_first, tail_end, holds_behind_cut);

      // result beats against the frame rules
      while (!done) begin
        @(negedge clk);
        #0.001;
        if (res_valid === 1'b1) begin
          int column;
          if (beats_seen >= (short_row + 1) * beats)
            fail($sformatf("result beat %0d after the short row of a cut frame", beats_seen));
          if (res_user !== (beats_seen == 0) || res_last !== (beats_seen % beats == beats - 1))
            fail($sformatf("result beat %0d of row %0d with user %b last %b", beats_seen,
                           beats_seen / beats, res_user, res_last));
          for (int b = 0; b < 32; b++) begin
            column = 32 * (beats_seen % beats) + b;
            if (res_data[b] !== 1'b0 && (column >= width ||
                (beats_seen / beats == short_row && column >= short_length)))
              fail($sformatf("flag set for column %0d of row %0d, past the short row's end",
                             column, beats_seen / beats));
          end
          beats_seen++;
        end
      end
    join

    phase = $sformatf("short row %0d of %0d pixels cut at %0dx%0d", short_row, short_length,
                      width, height);
    if (holds_behind_cut < int'(tail_end - tail_first) - 1)
      fail($sformatf("cut marker sent late, only %0d of %0d tail models held behind it",
                     holds_behind_cut, tail_end - tail_first));
    if (beats_seen != (short_row + 1) * beats)
      fail($sformatf("%0d result beats, expected %0d", beats_seen, (short_row + 1) * beats));
    if (writes_seen - writes_before != tail_end)
      fail($sformatf("%0d models written, expected %0d", writes_seen - writes_before, tail_end));
    for (int unsigned i = tail_first; i < tail_end; i++)
      if (dram[i] !== tail_before[i])
        fail($sformatf("model %0d of the short row's tail changed", i));
    if (sts_frames !== frames_before || sts_short_rows !== short_before + 8'd1 ||
        sts_cut_frames !== cuts_before + 8'd1)
      fail($sformatf("frames %0d short %0d cut %0d, expected %0d %0d %0d", sts_frames,
                     sts_short_rows, sts_cut_frames, frames_before, short_before + 8'd1,
                     cuts_before + 8'd1));
  endtask

  // short rows cut at once, each followed by a normal frame that reads their models
  task automatic run_short_row_cuts();
    fill_dram(44, 4, 0);
    for (int row = 0; row < 3; row++) begin
      short_row_then_cut(44, 4, row, 20);
      plain_frame(stim.make_cfg(44, 4, 1'b0), 20);
    end
    fill_dram(70, 3, 0);
    short_row_then_cut(70, 3, 0, 9);
    plain_frame(stim.make_cfg(70, 3, 1'b0), 20);
    short_row_then_cut(70, 3, 1, 40);
    plain_frame(stim.make_cfg(70, 3, 1'b0), 20);
  endtask

  task automatic run_init();
    bgs_cfg_t cfg;
    cfg = stim.make_cfg(40, 4, 1'b1);
    send_frame(cfg, '{40, 23, 40, 40}, -1, 0, 0, 20);
    plain_frame(stim.make_cfg(40, 4, 1'b0), 20);
    send_frame(stim.make_cfg(40, 4, 1'b1), '{40, 40, 40, 40}, 1, 20, 0, 20);
    plain_frame(stim.make_cfg(40, 4, 1'b1), 20);
    send_frame(stim.make_cfg(40, 4, 1'b0), '{40, 40, 12, 40}, -1, 0, 0, 20);
    plain_frame(stim.make_cfg(40, 4, 1'b0), 20);
  endtask

  task automatic run_invalid();
    bgs_cfg_t cfg;
    fill_dram(40, 5, 35);
    plain_frame(stim.make_cfg(40, 5, 1'b0), 20);
    fill_dram(40, 5, 60);
    send_frame(stim.make_cfg(40, 5, 1'b0), '{40, 10, 40, 40, 40}, -1, 0, 0, 20);
    plain_frame(stim.make_cfg(40, 5, 1'b0), 20);

    // absent neighbors at every edge, with the one matching sample on each evaluator
    cfg = stim.make_cfg(16, 12, 1'b0);
    cfg.t_own = 384;
    cfg.t_nb = 128;
    fill_dram_single_match(16, 12);
    plain_frame(cfg, 0);
    planned_pixel.delete();
    plain_frame(stim.make_cfg(16, 12, 1'b0), 20);
  endtask

  task automatic run_reset();
    bgs_cfg_t cfg;
    fill_dram(40, 4, 5);
    plain_frame(stim.make_cfg(40, 4, 1'b0), 20);
    cfg = stim.make_cfg(40, 4, 1'b0);
    fork
      send_frame(cfg, '{40, 40, 40, 40}, -1, 0, 0, 20);
      while (ref_lane.row < 2)
        @(negedge clk);
    join_any
    disable fork;
    tick();
    apply_reset();
    drop_pixels(4);
    plain_frame(stim.make_cfg(40, 4, 1'b0), 20);
    send_frame(stim.make_cfg(40, 4, 1'b0), '{40, 40, 40, 40}, 1, 7, 0, 20);
    apply_reset();
    plain_frame(stim.make_cfg(40, 4, 1'b0), 20);
  endtask

  // every 8-bit event counter wraps
  task automatic run_counters();
    int row_length[$];
    fill_dram(16, 520, 3);
    for (int y = 0; y < 519; y++)
      if (y % 2 == 0)
        row_length.push_back(stim.range(1, 15));
      else
        row_length.push_back(stim.range(17, 20));
    row_length.push_back(16);
    send_frame(stim.make_cfg(16, 520, 1'b0), row_length, -1, 0, 0, 20);
    for (int f = 0; f < 260; f++) begin
      bgs_cfg_t cfg;
      int       cut_pixels;
      cfg = stim.make_cfg(16, 2, f % 2 == 1);
      cut_pixels = stim.range(1, 15);
      send_frame(cfg, '{16, 16}, 0, cut_pixels, 0, 20);
    end
    drop_pixels(300);
    plain_frame(stim.make_cfg(16, 3, 1'b0), 20);
  endtask

  task automatic run_random(int frames);
    fill_dram(100, 5, 5);
    for (int f = 0; f < frames; f++)
      random_frame();
    plain_frame(stim.make_cfg(40, 3, 1'b0), 20);
  endtask

  // main
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    trace = $test$plusargs("trace");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    stim = new(seed);
    supply_random = new(seed + 1000);
    sink_random = new(seed + 2000);
    config_random = new(seed + 3000);

    pix_latency = 1;
    rd_latency = 3;
    pix_stall_pct = 0;
    rd_stall_pct = 0;
    rd_start_max = 0;
    wr_credit_min = 1;
    wr_credit_max = 6;
    res_credit_min = 1;
    res_credit_max = 6;
    gap_max = 4;
    junk_cfg = 1'b0;
    scramble_cfg = 1'b0;
    max_cycles = 200000;

    case (test_name)
      "workload": begin
        wr_credit_max = 2;
        res_credit_max = 2;
      end
      "frames": begin
        junk_cfg = 1'b1;
        scramble_cfg = 1'b1;
      end
      "stalls", "random": begin
        pix_latency = 2;
        rd_latency = stim.range(3, 6);
        pix_stall_pct = 30;
        rd_stall_pct = 30;
        rd_start_max = 20;
        wr_credit_max = 12;
        res_credit_max = 12;
        gap_max = 12;
        junk_cfg = 1'b1;
        scramble_cfg = 1'b1;
      end
      "cut", "init", "rows", "extra", "invalid", "reset", "counters": begin
        if (seed > 1) begin
          pix_stall_pct = 20;
          rd_stall_pct = 20;
          rd_start_max = 10;
          wr_credit_max = 10;
          res_credit_max = 10;
        end
      end
      default: begin
        $display("BENCH FAIL: unknown test %s", test_name);
        $error("unknown test");
        $finish;
      end
    endcase

    ref_lane = new();
    reset_peers();
    $display("lane bench: test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    // A four-state simulator may see a falling edge at time 0. Starting after the first
    // rising edge keeps the cycle count the same in every simulator.
    @(posedge clk);

    apply_reset();
    wait_quiet();

    case (test_name)
      "workload": run_workload();
      "frames":   run_frames();
      "rows":     run_rows();
      "extra":    run_extra();
      "cut":      run_cut();
      "init":     run_init();
      "invalid":  run_invalid();
      "reset":    run_reset();
      "counters": run_counters();
      "stalls":   run_random(12);
      "random":   run_random(16);
      default: ;
    endcase

    wait_quiet();
    repeat (20) tick();
    check_status();
    $display("lane bench: %0d models and %0d result beats checked in %0d cycles",
             writes_seen, results_seen, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
