// Hand-computed cases for the reference model
module bgs_ref_check;
  import bgs_ref_pkg::*;

  int errors;
  int offset;

  task automatic expect_int(string what, longint got, longint want);
    if (got != want + offset) begin
      $display("MISMATCH %s: got %0d, expected %0d", what, got, want + offset);
      errors++;
    end
  endtask

  function automatic bit [255:0] model_of(bit [15:0] samples[12], int bwy, int bwcb, int bwcr,
                                          int bg, int bl, bit valid);
    bit [255:0] m;
    m = '0;
    for (int i = 0; i < 12; i++)
      m[16 * i +: 16] = samples[i];
    m[199:192] = 8'(bwy);
    m[203:200] = 4'(bwcb);
    m[207:204] = 4'(bwcr);
    m[210:208] = 3'(bg);
    m[213:211] = 3'(bl);
    m[214] = valid;
    return m;
  endfunction

  initial begin
    bit [15:0]   samples[12];
    bit [255:0]  m;
    bit [255:0]  want;
    bgs_cfg_t    cfg;
    bgs_lane_ref lane;
    int          count;

    errors = 0;

    // +break_expect moves every expected value by one, to show that the checks fail
    offset = $test$plusargs("break_expect") ? 1 : 0;

    // tables
    expect_int("S[0]", scale_entry(0), 15152);
    expect_int("S[1]", scale_entry(1), 15152);
    expect_int("S[2]", scale_entry(2), 3788);
    expect_int("S[3]", scale_entry(3), 1684);
    expect_int("S[8]", scale_entry(8), 237);
    expect_int("S[15]", scale_entry(15), 67);
    expect_int("S[255]", scale_entry(255), 0);
    expect_int("G[0]", gauss_entry(0), 255);
    expect_int("G[1]", gauss_entry(1), 225);
    expect_int("G[2]", gauss_entry(2), 199);
    expect_int("G[6]", gauss_entry(6), 120);
    expect_int("G[8]", gauss_entry(8), 94);
    expect_int("G[63]", gauss_entry(63), 0);

    // worked example of the specification
    expect_int("worked example K", kernel(16'h8053, 16'h7A52, 8, 2, 2), 199);

    // pixel sample from the stream's channel order
    expect_int("pixel sample", pixel_sample(24'hC3_5A_80), 16'h805C);

    // kernel limits
    expect_int("K equal", kernel(16'h1234, 16'h1234, 0, 0, 0), 255);
    expect_int("K far, wide", kernel(16'hFFFF, 16'h0000, 255, 15, 15), 120);
    expect_int("K far, narrow", kernel(16'hFF00, 16'h0000, 0, 0, 0), 0);

    // own score and newest background order
    for (int i = 0; i < 12; i++)
      samples[i] = 16'(16'h1000 * i + 16'h0011);
    m = model_of(samples, 16, 2, 2, 2, 0, 1);
    expect_int("newest bg 1", newest_background(m, 1), 16'h1011);
    expect_int("newest bg 4", newest_background(m, 4), 16'h4011);
    expect_int("own score equal", own_score(16'h5011, model_of('{default: 16'h5011}, 16, 2, 2, 0, 0, 1)), 3060);
    expect_int("line word", line_word(m), 64'h4011_5011_0011_1011);

    // usable
    expect_int("usable", usable(m), 1);
    expect_int("bg_ptr 6", usable(model_of(samples, 16, 2, 2, 6, 0, 1)), 0);
    expect_int("bl_ptr 7", usable(model_of(samples, 16, 2, 2, 0, 7, 1)), 0);
    expect_int("valid 0", usable(model_of(samples, 16, 2, 2, 0, 0, 0)), 0);

    // update: newest blind is sample 10, Y rises, Cb holds at its limit, Cr rises
    samples[10] = 16'h8000;
    m = model_of(samples, 10, 15, 0, 5, 5, 1);
    m[255:215] = '1;
    want = m;
    want[255:215] = '0;
    want[16 * 5 +: 16] = 16'h90F1;
    want[16 * 11 +: 16] = 16'h90F1;
    want[199:192] = 11;
    want[203:200] = 15;
    want[207:204] = 1;
    want[210:208] = 0;
    want[213:211] = 0;
    expect_int("update background", update_model(16'h90F1, m, 1) == want, 1);

    // foreground keeps the background set, bandwidths fall
    m = model_of(samples, 200, 15, 9, 1, 2, 1);
    want = m;
    want[16 * 8 +: 16] = 16'h80F0;
    want[199:192] = 199;
    want[203:200] = 14;
    want[207:204] = 8;
    want[213:211] = 3;
    expect_int("update foreground", update_model(16'h80F0, m, 0) == want, 1);

    // new model
    cfg = '0;
    cfg.bw_init_y = 8'h2A;
    cfg.bw_init_c = 4'h3;
    want = '0;
    for (int i = 0; i < 12; i++)
      want[16 * i +: 16] = 16'hABCD;
    want[207:192] = 16'h332A;
    want[214] = 1;
    expect_int("new model", new_model(16'hABCD, cfg) == want, 1);

    // stream: 40 wide, only models 1 and 33 usable, thresholds pass every scored pixel
    lane = new();
    cfg = '0;
    cfg.width = 40;
    cfg.height = 3;
    cfg.t_own = 4095;
    cfg.t_nb = 1023;
    cfg.bw_init_y = 16;
    cfg.bw_init_c = 2;
    lane.set_config(cfg);
    for (int i = 0; i < 120; i++)
      lane.mem[i] = ((i % 40) == 1 || (i % 40) == 33) ? model_of(samples, 16, 2, 2, 0, 0, 1) : '0;
    for (int x = 0; x < 40; x++)
      lane.pixel(24'h102030, x == 0, x == 39);
    expect_int("row beats", lane.results.size(), 2);
    expect_int("beat 0", lane.results[0].data, 32'h0000_0002);
    expect_int("beat 0 user", lane.results[0].user, 1);
    expect_int("beat 0 last", lane.results[0].last, 0);
    expect_int("beat 1", lane.results[1].data, 32'h0000_0002);
    expect_int("beat 1 user", lane.results[1].user, 0);
    expect_int("beat 1 last", lane.results[1].last, 1);
    expect_int("row writes", lane.writes.size(), 40);

    // short row: pixel 33 completed by pass-through with its model unchanged
    lane.mem[73][255:215] = 41'h1_2345_6789;
    for (int x = 0; x <= 20; x++)
      lane.pixel(24'h102030, 0, x == 20);
    expect_int("short row beat 0", lane.results[2].data, 32'h0000_0002);
    expect_int("short row beat 1", lane.results[3].data, 32'h0000_0000);
    expect_int("short rows", lane.short_rows, 1);
    expect_int("pass-through kept", lane.writes[73].data == lane.read_model(73), 1);
    expect_int("pass-through reserved", lane.writes[73].data[255:215], 41'h1_2345_6789);

    // cut after six pixels of row 2: the row ends with its partly filled beat
    for (int x = 0; x < 6; x++)
      lane.pixel(24'h102030, 0, 0);
    lane.cut();
    expect_int("cut beats", lane.results.size(), 5);
    expect_int("cut beat 0", lane.results[4].data, 32'h0000_0002);
    expect_int("cut beat 0 last", lane.results[4].last, 1);
    expect_int("cut writes", lane.writes.size(), 40 + 40 + 6 + 1);
    expect_int("cut end marker", lane.writes[86].is_end, 1);
    expect_int("cut frames", lane.cut_frames, 1);
    expect_int("frames", lane.frames, 0);
    expect_int("idle", lane.idle(), 1);

    // cut after 32 pixels: the full first beat, then an empty beat with tlast
    lane.set_config(cfg);
    lane.results.delete();
    for (int x = 0; x < 32; x++)
      lane.pixel(24'h102030, x == 0, 0);
    lane.cut();
    expect_int("cut at 32 beats", lane.results.size(), 2);
    expect_int("cut at 32 beat 0 last", lane.results[0].last, 0);
    expect_int("cut at 32 beat 1", lane.results[1].data, 0);
    expect_int("cut at 32 beat 1 last", lane.results[1].last, 1);
    expect_int("cut frames", lane.cut_frames, 2);


    // the last pixel before a cut keeps its right neighbor
    cfg.height = 2;
    cfg.t_nb = 1000;
    lane.set_config(cfg);
    lane.results.delete();
    lane.mem[0] = model_of('{default: 16'h1234}, 16, 2, 2, 0, 0, 1);
    lane.mem[1] = lane.mem[0];
    lane.mem[2] = '0;
    lane.pixel(24'h40_30_12, 1, 0);
    lane.cut();
    expect_int("cut, right neighbor seen", lane.results[0].data, 32'h0000_0000);
    lane.results.delete();
    lane.pixel(24'h40_30_12, 1, 0);
    lane.pixel(24'h40_30_12, 0, 0);
    lane.cut();
    expect_int("cut, left neighbor seen", lane.results[0].data, 32'h0000_0000);

    // without the right neighbor the same pixel is foreground
    lane.mem[1] = '0;
    lane.results.delete();
    lane.pixel(24'h40_30_12, 1, 0);
    lane.cut();
    expect_int("cut, right neighbor invalid", lane.results[0].data, 32'h0000_0001);
    cfg.t_nb = 1023;

    // a pix_user pixel inside an open frame is an ordinary pixel
    cfg.height = 1;
    lane.set_config(cfg);
    lane.writes.delete();
    for (int x = 0; x < 40; x++)
      lane.pixel(24'h40_30_12, x == 0 || x == 7, x == 39);
    expect_int("pix_user inside a frame", lane.writes.size(), 41);
    expect_int("pix_user inside a frame, cuts", lane.cut_frames, 5);

    // pixels outside a frame, then an initialization frame with a short row
    lane.pixel(24'h0, 0, 0);
    lane.pixel(24'h0, 0, 1);
    expect_int("dropped", lane.dropped, 2);
    cfg.init = 1;
    cfg.height = 2;
    lane.set_config(cfg);
    lane.writes.delete();
    lane.results.delete();
    for (int x = 0; x < 40; x++)
      lane.pixel(24'hC3_5A_80, x == 0, x == 39);
    for (int x = 0; x < 10; x++)
      lane.pixel(24'hC3_5A_80, 0, x == 9);
    expect_int("init writes", lane.writes.size(), 81);
    expect_int("init model", lane.writes[0].data == new_model(16'h805C, cfg), 1);
    expect_int("init pass-through zero", lane.writes[79].data == '0, 1);
    count = 0;
    foreach (lane.results[k])
      count += $countones(lane.results[k].data);
    expect_int("init flags", count, 0);
    expect_int("frames after init", lane.frames, 2);

    // long row then extra rows
    cfg.init = 0;
    cfg.width = 16;
    cfg.height = 1;
    lane.set_config(cfg);
    for (int x = 0; x < 20; x++)
      lane.pixel(24'h0, x == 0, x == 19);
    expect_int("long rows", lane.long_rows, 0);
    expect_int("dropped after frame", lane.dropped, 6);
    cfg.height = 2;
    lane.set_config(cfg);
    for (int x = 0; x < 20; x++)
      lane.pixel(24'h0, x == 0, x == 19);
    expect_int("long rows", lane.long_rows, 1);
    expect_int("open after long row", lane.frame_open, 1);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d mismatches", errors);
      $error("reference model check failed");
    end
    $finish;
  end

endmodule
