// Stimulus for the lane testbench
package bgs_lane_tb_pkg;
  import bgs_ref_pkg::*;

  // Each process of the bench has its own xorshift generator, so a seed gives the same
  // stimulus in every simulator and no state is left uninitialised.
  class bgs_lane_stimulus;

    longint unsigned rng_state;

    function new(int unsigned seed);
      rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) << 20) ^ longint'(seed);
    endfunction

    function int unsigned rand32();
      rng_state ^= rng_state << 13;
      rng_state ^= rng_state >> 7;
      rng_state ^= rng_state << 17;
      return rng_state[47:16];
    endfunction

    function int range(int low, int high);
      return low + int'(rand32() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(rand32() % 100) < percent;
    endfunction

    // one call a word, because simulators order the calls inside a concatenation differently
    function bit [255:0] random_word();
      bit [255:0] word;
      for (int i = 0; i < 8; i++)
        word[32 * i +: 32] = rand32();
      return word;
    endfunction

    // scene: smooth background with noise and foreground blobs
    function bit [23:0] background_at(int x, int y);
      bit [7:0] luma;
      bit [7:0] cb;
      bit [7:0] cr;
      luma = 8'((x * 5 + y * 3 + 40) % 230);
      cb = 8'((x * 2 + y * 7 + 90) % 256);
      cr = 8'((200 - x - y * 2) % 256);
      return {cr, cb, luma};
    endfunction

    function bit [23:0] scene_pixel(int x, int y, int fg_pct);
      bit [23:0] value;
      if (chance(fg_pct))
        return 24'(rand32());
      value = background_at(x, y);
      value[7:0] = 8'(int'(value[7:0]) + range(0, 6));
      value[15:8] = value[15:8] ^ 8'(rand32() % 16);
      value[23:16] = value[23:16] ^ 8'(rand32() % 16);
      return value;
    endfunction

    function bit [255:0] scene_model(int x, int y);
      bit [255:0] m;
      m = random_word();
      for (int i = 0; i < 12; i++)
        if (chance(20))
          m[16 * i +: 16] = 16'(rand32());
        else
          m[16 * i +: 16] = pixel_sample(scene_pixel(x, y, 0));
      m[199:192] = 8'(range(0, 40));
      m[203:200] = 4'(range(0, 6));
      m[207:204] = 4'(range(0, 6));
      m[210:208] = 3'(range(0, 5));
      m[213:211] = 3'(range(0, 5));
      m[214] = 1'b1;
      return m;
    endfunction

    function bit [255:0] invalid_model(int x, int y);
      bit [255:0] m;
      int kind;
      m = scene_model(x, y);
      kind = range(0, 3);
      case (kind)
        0: m[214] = 1'b0;
        1: m[210:208] = 3'(range(6, 7));
        2: m[213:211] = 3'(range(6, 7));
        default: begin
          m[214] = 1'b0;
          m[210:208] = 3'd7;
        end
      endcase
      return m;
    endfunction

    // Every sample sits 128 away from the scene in luma, so only the neighbors can make
    // the pixel background.
    function bit [255:0] unmatched_model(int x, int y);
      bit [255:0] m;
      m = scene_model(x, y);
      for (int i = 0; i < 12; i++)
        m[16 * i +: 16] = pixel_sample(scene_pixel(x, y, 0)) ^ 16'h8000;
      m[199:192] = 8'(range(16, 40));
      m[203:200] = 4'(range(2, 6));
      m[207:204] = 4'(range(2, 6));
      return m;
    endfunction

    // grid with no two pixels of a 3 x 2 neighborhood closer than 37 in luma
    function bit [23:0] grid_pixel(int x, int y);
      bit [23:0] value;
      value = 24'(rand32());
      value[7:0] = 8'(x * 37 + y * 74 + 20);
      return value;
    endfunction

    // one sample equal to the pixel, the others 128 away in luma
    function bit [255:0] single_match_model(bit [23:0] pixel, int index);
      bit [255:0] m;
      m = '0;
      for (int i = 0; i < 12; i++)
        m[16 * i +: 16] = pixel_sample(pixel) ^ (i == index ? 16'h0000 : 16'h8000);
      m[199:192] = 8'd4;
      m[203:200] = 4'd1;
      m[207:204] = 4'd1;
      m[210:208] = 3'(range(0, 5));
      m[213:211] = 3'(range(0, 5));
      m[214] = 1'b1;
      return m;
    endfunction

    function bgs_cfg_t make_cfg(int width, int height, bit init);
      bgs_cfg_t c;
      c.width = 12'(width);
      c.height = 12'(height);
      c.t_own = 12'(range(200, 900));
      c.t_nb = 10'(range(60, 400));
      c.init = init;
      c.bw_init_y = 8'(range(1, 255));
      c.bw_init_c = 4'(range(1, 15));
      c.bw_floor = 4'(rand32());
      return c;
    endfunction

  endclass

endpackage
