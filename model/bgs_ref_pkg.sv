// Bit-accurate reference model of one lane, for the lane and top testbenches
//
// API
//   bgs_ref_pkg::bgs_lane_ref lane = new();
//   lane.mem[i]              model memory image, by model index i = y * WIDTH + x
//                            (a missing entry reads as all zeros, so it is invalid)
//   lane.set_config(cfg)     configuration, a bgs_cfg_t; latched at the next frame start
//   lane.pixel(data, user, last)
//                            one pixel as the lane takes it (pix_data, pix_user, pix_last)
//   lane.cut()               a pix_cut marker; stop() is the same at the lane ports
//   lane.reset()             rst_n: frame state, counters and queues cleared, mem kept
//   lane.read_model(i)       the model the lane must receive as model i of the open frame,
//                            that is mem[i] as it was at the frame start
//   lane.models_to_read()    models the latest frame reads (0 in an initialization frame)
//   lane.writes              expected mdl_wr stream, bgs_write_t: {is_end, index, data}
//                            (is_end marks mdl_wr_end after the frame's last model)
//   lane.results             expected res stream, bgs_result_t: {data, user, last}
//   lane.frames, short_rows, long_rows, cut_frames, dropped
//                            expected sts_ counters, wrapping at their port widths
//   lane.idle()              sts_idle once the lane has caught up with its input
//   lane.frame_open, row, column, frame_models
//                            progress of the open frame
// Outputs are pushed as soon as the input that completes them is given (a result beat
// after its 32nd pixel), so a bench pops writes and results in order as the design
// produces them. A cut ends the open row with the beat that holds its first missing pixel,
// with zero flags from that pixel on and tlast. A pix_user pixel inside an open frame is
// taken as an ordinary pixel.
//
// Package functions for single checks: pixel_sample, kernel, own_score,
// neighbor_score_model, neighbor_score_line, usable, newest_background, update_model,
// new_model, line_word, scale_entry, gauss_entry.
package bgs_ref_pkg;

  typedef struct packed {
    logic [11:0] width;
    logic [11:0] height;
    logic [11:0] t_own;
    logic [9:0]  t_nb;
    logic        init;
    logic [7:0]  bw_init_y;
    logic [3:0]  bw_init_c;
    logic [3:0]  bw_floor;
  } bgs_cfg_t;

  typedef struct {
    bit          is_end;
    int unsigned index;
    bit [255:0]  data;
  } bgs_write_t;

  typedef struct {
    bit [31:0] data;
    bit        user;
    bit        last;
  } bgs_result_t;

  // tables
  int unsigned scale_table[256];
  int unsigned gauss_table[64];
  bit          tables_built;

  function automatic void build_tables();
    real value;
    scale_table[0] = 15152;
    for (int b = 1; b < 256; b++) begin
      value = 15152.0 / real'(b * b);
      scale_table[b] = int'($floor(value + 0.5));
    end
    for (int i = 0; i < 64; i++) begin
      value = 255.0 * $exp(-real'(i) / 8.0);
      gauss_table[i] = int'($floor(value + 0.5));
    end
    tables_built = 1;
  endfunction

  function automatic int unsigned scale_entry(int b);
    if (!tables_built)
      build_tables();
    return scale_table[b];
  endfunction

  function automatic int unsigned gauss_entry(int i);
    if (!tables_built)
      build_tables();
    return gauss_table[i];
  endfunction

  // model word fields
  function automatic bit [15:0] sample(bit [255:0] m, int i);
    return m[16 * i +: 16];
  endfunction

  function automatic int bw_y(bit [255:0] m);
    return int'(m[199:192]);
  endfunction

  function automatic int bw_cb(bit [255:0] m);
    return int'(m[203:200]);
  endfunction

  function automatic int bw_cr(bit [255:0] m);
    return int'(m[207:204]);
  endfunction

  function automatic int bg_ptr(bit [255:0] m);
    return int'(m[210:208]);
  endfunction

  function automatic int bl_ptr(bit [255:0] m);
    return int'(m[213:211]);
  endfunction

  function automatic bit usable(bit [255:0] m);
    return m[214] && bg_ptr(m) < 6 && bl_ptr(m) < 6;
  endfunction

  // j = 1 is the newest
  function automatic bit [15:0] newest_background(bit [255:0] m, int j);
    return sample(m, (bg_ptr(m) + 6 - j) % 6);
  endfunction

  // {Y, Cb[7:4], Cr[7:4]} from pix_data
  function automatic bit [15:0] pixel_sample(bit [23:0] data);
    return {data[7:0], data[15:12], data[23:20]};
  endfunction

  // kernel
  function automatic int channel_term(int p, int s, int bw);
    longint d;
    longint q;
    longint t;
    d = (p > s) ? p - s : s - p;
    q = d * d;
    t = (q * longint'(scale_entry(bw))) >>> 12;
    return (t > 63) ? 63 : int'(t);
  endfunction

  function automatic int kernel(bit [15:0] p, bit [15:0] s, int bw_luma, int bw_cb_, int bw_cr_);
    int e;
    e = channel_term(p[15:8], s[15:8], bw_luma)
      + channel_term(p[7:4], s[7:4], bw_cb_)
      + channel_term(p[3:0], s[3:0], bw_cr_);
    if (e > 63)
      e = 63;
    return int'(gauss_entry(e));
  endfunction

  // scores use the own model's bandwidths
  function automatic int own_score(bit [15:0] p, bit [255:0] own);
    int sum = 0;
    for (int i = 0; i < 12; i++)
      sum += kernel(p, sample(own, i), bw_y(own), bw_cb(own), bw_cr(own));
    return sum;
  endfunction

  function automatic int neighbor_score_model(bit [15:0] p, bit [255:0] own, bit [255:0] neighbor);
    int sum = 0;
    for (int j = 1; j <= 4; j++)
      sum += kernel(p, newest_background(neighbor, j), bw_y(own), bw_cb(own), bw_cr(own));
    return sum;
  endfunction

  function automatic int neighbor_score_line(bit [15:0] p, bit [255:0] own, bit [63:0] word);
    int sum = 0;
    for (int j = 0; j < 4; j++)
      sum += kernel(p, word[16 * j +: 16], bw_y(own), bw_cb(own), bw_cr(own));
    return sum;
  endfunction

  function automatic bit [63:0] line_word(bit [255:0] m);
    bit [63:0] word;
    for (int j = 1; j <= 4; j++)
      word[16 * (j - 1) +: 16] = newest_background(m, j);
    return word;
  endfunction

  // update
  function automatic int step_bandwidth(int p, int n, int bw, int top);
    int a;
    a = (p > n) ? p - n : n - p;
    if (a > bw && bw < top)
      return bw + 1;
    if (a < bw)
      return bw - 1;
    return bw;
  endfunction

  function automatic bit [255:0] update_model(bit [15:0] p, bit [255:0] m, bit background);
    bit [255:0] result;
    bit [15:0]  newest_blind;
    int         bg;
    int         bl;
    bg = bg_ptr(m);
    bl = bl_ptr(m);
    newest_blind = sample(m, 6 + (bl + 5) % 6);
    result = '0;
    result[191:0] = m[191:0];
    result[199:192] = 8'(step_bandwidth(p[15:8], newest_blind[15:8], bw_y(m), 255));
    result[203:200] = 4'(step_bandwidth(p[7:4], newest_blind[7:4], bw_cb(m), 15));
    result[207:204] = 4'(step_bandwidth(p[3:0], newest_blind[3:0], bw_cr(m), 15));
    if (background) begin
      result[16 * bg +: 16] = p;
      bg = (bg + 1) % 6;
    end
    result[16 * (6 + bl) +: 16] = p;
    bl = (bl + 1) % 6;
    result[210:208] = 3'(bg);
    result[213:211] = 3'(bl);
    result[214] = 1'b1;
    return result;
  endfunction

  function automatic bit [255:0] new_model(bit [15:0] p, bgs_cfg_t cfg);
    bit [255:0] result;
    result = '0;
    for (int i = 0; i < 12; i++)
      result[16 * i +: 16] = p;
    result[199:192] = cfg.bw_init_y;
    result[203:200] = cfg.bw_init_c;
    result[207:204] = cfg.bw_init_c;
    result[214] = 1'b1;
    return result;
  endfunction

  class bgs_lane_ref;

    bit [255:0]  mem[int unsigned];
    bgs_write_t  writes[$];
    bgs_result_t results[$];

    bit [15:0] frames;
    bit [7:0]  short_rows;
    bit [7:0]  long_rows;
    bit [7:0]  cut_frames;
    bit [7:0]  dropped;

    bgs_cfg_t    cfg_next;
    bgs_cfg_t    cfg;
    bit          frame_open;
    int          row;
    int          column;
    int unsigned frame_models;

    // per-frame state
    protected bit [255:0] as_read[int unsigned];
    protected bit         long_tail;
    protected bit         long_counted;
    protected bit         first_beat;
    protected int         beats_sent;
    protected bit         row_flags[2048];
    protected bit         scored_prev[2048];
    protected bit         scored_this[2048];
    protected bit [63:0]  line_prev[2048];
    protected bit [63:0]  line_this[2048];

    function new();
      if (!tables_built)
        build_tables();
      reset();
    endfunction

    function void reset();
      writes.delete();
      results.delete();
      as_read.delete();
      frames = 0;
      short_rows = 0;
      long_rows = 0;
      cut_frames = 0;
      dropped = 0;
      frame_open = 0;
      row = 0;
      column = 0;
      long_tail = 0;
    endfunction

    function void set_config(bgs_cfg_t value);
      cfg_next = value;
    endfunction

    function bit idle();
      return !frame_open;
    endfunction

    function int unsigned models_to_read();
      if (cfg.init)
        return 0;
      return frame_models;
    endfunction

    // memory as at the frame start, kept on first use
    function bit [255:0] read_model(int unsigned index);
      if (!as_read.exists(index))
        as_read[index] = mem.exists(index) ? mem[index] : '0;
      return as_read[index];
    endfunction

    function void pixel(bit [23:0] data, bit user, bit last);
      if (!frame_open) begin
        if (!user) begin
          dropped++;
          return;
        end
        start_frame();
      end

      // long row: drop up to and including tlast
      if (long_tail) begin
        if (!long_counted) begin
          long_rows++;
          long_counted = 1;
        end
        if (last)
          long_tail = 0;
        return;
      end

      take_pixel(pixel_sample(data));
      if (column % 32 == 31)
        emit_beats(column / 32 + 1, 1'b0);
      if (column == cfg.width - 1) begin
        finish_row();
        if (!last && frame_open) begin
          long_tail = 1;
          long_counted = 0;
        end
      end else if (last) begin
        short_rows++;
        for (int x = column + 1; x < cfg.width; x++)
          pass_through(x);
        finish_row();
      end else begin
        column++;
      end
    endfunction

    function void cut();
      if (!frame_open)
        return;
      if (column > 0)
        emit_beats(column / 32 + 1, 1'b1);
      cut_frames++;
      close_frame();
    endfunction

    function void stop();
      cut();
    endfunction

    protected function void start_frame();
      cfg = cfg_next;
      frame_open = 1;
      row = 0;
      column = 0;
      long_tail = 0;
      first_beat = 1;
      beats_sent = 0;
      frame_models = cfg.width * cfg.height;
      as_read.delete();
      foreach (row_flags[x]) begin
        row_flags[x] = 0;
        scored_this[x] = 0;
      end
    endfunction

    protected function void write_model(int unsigned index, bit [255:0] value);
      bgs_write_t item;
      mem[index] = value;
      item.is_end = 0;
      item.index = index;
      item.data = value;
      writes.push_back(item);
    endfunction

    protected function void take_pixel(bit [15:0] p);
      int unsigned index;
      bit [255:0]  own;
      bit [255:0]  updated;
      bit [255:0]  neighbor;
      int          own_sum;
      int          best;
      int          score;
      bit          flag;
      int          x;

      index = row * cfg.width + column;
      flag = 0;
      if (cfg.init) begin
        updated = new_model(p, cfg);
      end else begin
        own = read_model(index);
        if (!usable(own)) begin
          updated = new_model(p, cfg);
        end else begin
          own_sum = own_score(p, own);
          best = 0;

          // left and right from the models as read
          if (column > 0) begin
            neighbor = read_model(index - 1);
            if (usable(neighbor)) begin
              score = neighbor_score_model(p, own, neighbor);
              if (score > best)
                best = score;
            end
          end
          if (column < cfg.width - 1) begin
            neighbor = read_model(index + 1);
            if (usable(neighbor)) begin
              score = neighbor_score_model(p, own, neighbor);
              if (score > best)
                best = score;
            end
          end

          // above row from the line buffer
          if (row > 0) begin
            for (int dx = -1; dx <= 1; dx++) begin
              x = column + dx;
              if (x >= 0 && x < cfg.width && scored_prev[x]) begin
                score = neighbor_score_line(p, own, line_prev[x]);
                if (score > best)
                  best = score;
              end
            end
          end

          flag = (own_sum < cfg.t_own) && (best < cfg.t_nb);
          updated = update_model(p, own, own_sum >= cfg.t_own);
        end
      end

      write_model(index, updated);
      row_flags[column] = flag;
      scored_this[column] = 1;
      line_this[column] = line_word(updated);
    endfunction

    // short row: model back unchanged, or all zeros in an initialization frame
    protected function void pass_through(int x);
      int unsigned index;
      index = row * cfg.width + x;
      if (cfg.init)
        write_model(index, '0);
      else
        write_model(index, read_model(index));
      row_flags[x] = 0;
      scored_this[x] = 0;
    endfunction

    // result beats of the row up to beat count - 1, each once
    protected function void emit_beats(int count, bit ends_row);
      bgs_result_t beat;
      int beats;
      beats = (cfg.width + 31) / 32;
      for (int k = beats_sent; k < count; k++) begin
        for (int b = 0; b < 32; b++) begin
          beat.data[b] = (32 * k + b < cfg.width) ? row_flags[32 * k + b] : 1'b0;
        end
        beat.user = first_beat;
        beat.last = (k == beats - 1) || (ends_row && k == count - 1);
        first_beat = 0;
        results.push_back(beat);
      end
      if (count > beats_sent)
        beats_sent = count;
    endfunction

    protected function void finish_row();
      emit_beats((cfg.width + 31) / 32, 1'b1);
      beats_sent = 0;
      for (int x = 0; x < 2048; x++) begin
        scored_prev[x] = scored_this[x];
        line_prev[x] = line_this[x];
        scored_this[x] = 0;
        row_flags[x] = 0;
      end
      row++;
      column = 0;
      if (row == cfg.height) begin
        frames++;
        close_frame();
      end
    endfunction

    protected function void close_frame();
      bgs_write_t item;
      item.is_end = 1;
      item.index = 0;
      item.data = '0;
      writes.push_back(item);
      frame_open = 0;
      long_tail = 0;
      column = 0;
      beats_sent = 0;
    endfunction

  endclass

endpackage
