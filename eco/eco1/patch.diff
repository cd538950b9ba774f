diff --git a/doc/plan.rst b/doc/plan.rst
index 293ca51..83e1474 100644
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -36,9 +36,10 @@ bits        field          meaning
                            when read
 ==========  =============  ==============================================================
 
-Samples 0 to 5 are the background set, replaced only on background. Samples 6 to 11 are the
-blind set, replaced every frame. A model is usable when ``valid`` is 1 and both pointers are
-below 6; any other model is treated as invalid.
+Samples 0 to 5 are the background set, replaced only when the own model or the best
+neighbor finds background. Samples 6 to 11 are the blind set, replaced every frame. A model
+is usable when ``valid`` is 1 and both pointers are below 6; any other model is treated as
+invalid.
 
 The ``j``-th newest background sample (``j`` = 1 to 4) is sample ``(bg_ptr + 6 - j) mod 6``.
 The newest blind sample is sample ``6 + (bl_ptr + 5) mod 6``, the previous frame's value.
@@ -99,9 +100,9 @@ For a pixel with a usable own model, in this order, all from the model as read:
 #. Bandwidths: with ``a_c = |p_c - n_c|``, where ``n`` is the newest blind sample,
    ``bw_c`` rises by 1 when ``a_c > bw_c`` (and ``bw_c`` is below 255 for Y or 15 for chroma),
    falls by 1 when ``a_c < bw_c``, and stays otherwise.
-#. Background set: when ``own >= T_OWN`` (own background), sample ``bg_ptr`` becomes ``p``
-   and ``bg_ptr`` steps to ``(bg_ptr + 1) mod 6``. In the ECO 1 revision the condition is
-   ``own >= T_OWN`` or ``best >= T_NB``.
+#. Background set: when ``own >= T_OWN`` or ``best >= T_NB`` (own or neighbor background),
+   sample ``bg_ptr`` becomes ``p`` and ``bg_ptr`` steps to ``(bg_ptr + 1) mod 6``. A pixel that
+   only its best neighbor finds background is flagged 0 and still updates this set.
 #. Blind set: sample ``6 + bl_ptr`` becomes ``p`` and ``bl_ptr`` steps to
    ``(bl_ptr + 1) mod 6``.
 #. ``valid`` is 1 and the reserved bits are 0.
@@ -370,7 +371,10 @@ ECO provisions
 --------------
 
 ECO 1 changes one decision in the update stage. The own-background and neighbor-background
-flags are registered at the same stage in the base, so the change is a few gates there.
+flags are registered at the same stage in the base, so the change is a few gates there. In
+this revision the update stage's flags FIFO stores own or neighbor background in place of
+own background. The result flag (neither) comes out the same, and the change is one gate in
+front of the FIFO.
 ECO 2 uses the lane port ``cfg_bw_floor``, present and unread in the base, and the reserved
 field MODE[27:24]. Its path from the register block through the handshake and the shadow
 registers exists in the base, tied to zero at the register block and kept by synthesis.
diff --git a/model/bgs_ref_pkg.sv b/model/bgs_ref_pkg.sv
index 3634cc6..6aa73f2 100644
--- a/model/bgs_ref_pkg.sv
+++ b/model/bgs_ref_pkg.sv
@@ -426,7 +426,7 @@ package bgs_ref_pkg;
           end
 
           flag = (own_sum < cfg.t_own) && (best < cfg.t_nb);
-          updated = update_model(p, own, own_sum >= cfg.t_own);
+          updated = update_model(p, own, own_sum >= cfg.t_own || best >= cfg.t_nb);
         end
       end
 
diff --git a/rtl/lane/bgs_lane_update.sv b/rtl/lane/bgs_lane_update.sv
index f8c11de..1f2bbca 100644
--- a/rtl/lane/bgs_lane_update.sv
+++ b/rtl/lane/bgs_lane_update.sv
@@ -100,7 +100,7 @@ module bgs_lane_update
   logic end_pending;
   logic flags_ready;
   logic [1:0] flags;
-  logic own_bg;
+  logic any_bg;
   logic neighbor_bg;
   logic write_credit_in;
   logic result_credit_in;
@@ -212,7 +212,7 @@ module bgs_lane_update
     .rst_n      (rst_n),
     .scan_en    (scan_en),
     .push       (flags_valid),
-    .push_data  ({own_background, neighbor_background}),
+    .push_data  ({own_background || neighbor_background, neighbor_background}),
     .pop        (fire),
     .head_valid (flags_ready),
     .head_data  (flags),
@@ -221,7 +221,7 @@ module bgs_lane_update
     .credit     ()
   );
 
-  assign own_bg = flags[1];
+  assign any_bg = flags[1];
   assign neighbor_bg = flags[0];
 
   // output credits
@@ -244,8 +244,9 @@ module bgs_lane_update
     end
   end
 
-  // ECO 1 adds neighbor_bg to this condition.
-  assign background_replace = own_bg;
+  // Bit 1 of the flags is stored as own or neighbor background, so the result flag below
+  // comes out the same and the decision stays one flop from the FIFO.
+  assign background_replace = any_bg;
 
   // sample replacement
   assign bg_pointer = model[BG_PTR_LSB +: 3];
@@ -334,7 +335,7 @@ module bgs_lane_update
     mdl_wr_data <= out_model;
     line_write_column <= column;
     line_write_data <= out_word;
-    result_flag <= scored && own_ok && !own_bg && !neighbor_bg;
+    result_flag <= scored && own_ok && !any_bg && !neighbor_bg;
     result_bit <= column[4:0];
     result_close <= beat_close;
     result_last <= row_last;
diff --git a/tb/lane/README.rst b/tb/lane/README.rst
index 721b1d7..dc04b0d 100644
--- a/tb/lane/README.rst
+++ b/tb/lane/README.rst
@@ -75,7 +75,8 @@ plusargs                   contents
                            ``FIGURE cycles_per_pixel`` over rows 1 to 5 (goal at most 3.0)
 ``+test=frames``           six back-to-back frames of 48 x 3, 40 x 1, 16 x 6 (twice), 33 x 4
                            and 16 x 1 with new thresholds and bandwidths each time, then a
-                           1900 x 3 frame whose row 1 rests on the line buffer
+                           1900 x 3 frame whose row 1 rests on the line buffer, and last
+                           the ``neighbor`` frame
 ``+test=rows``             short rows (down to one pixel), long rows, a short and a long last
                            row, a ``pix_user`` pixel inside a frame, a long row whose six
                            extra pixels come after an idle gap, and a 2048 x 3 frame with a
@@ -102,8 +103,17 @@ plusargs                   contents
                            pixels, so every 8-bit counter wraps
 ``+test=stalls +seed=2``   twelve random frames with stalls on every interface
 ``+test=random +seed=3``   sixteen random frames with stalls on every interface
+``+test=neighbor``         a 12 x 3 frame that is background through its neighbors alone
+                           (also the end of ``frames``, so not a sign-off run of its own)
 =========================  ===================================================================
 
+In the ``neighbor`` frame the pixels form a checkerboard of two lumas 128 apart, and every
+model holds the other luma in all twelve samples, so its own score is 0 while the left and
+right models match the pixel. Every pixel is flagged 0 and replaces its background sample
+``bg_ptr``, which runs through 0 to 5 along each row. Besides the model comparison, the
+bench checks in the written models that ``bg_ptr`` has stepped and that the sample it
+pointed to now holds the pixel.
+
 The wide frames and the one-sample frame are built so that a flag depends on one part of
 the lane. In the 1900 x 3 frame and in the last row of the 2048 x 3 frame every sample of
 the own model lies 128 away from its pixel in luma, as do those of the left and right
diff --git a/tb/lane/bgs_lane_tb.sv b/tb/lane/bgs_lane_tb.sv
index f574904..e4a34f3 100644
--- a/tb/lane/bgs_lane_tb.sv
+++ b/tb/lane/bgs_lane_tb.sv
@@ -805,6 +805,44 @@ module bgs_lane_tb;
     fill_dram_unmatched(1900, 3, 1);
     plain_frame(cfg, 5);
     plain_frame(stim.make_cfg(16, 2, 1'b0), 20);
+    run_neighbor();
+  endtask
+
+  // Background through the neighbors alone. Each model holds the other luma of the
+  // checkerboard, so the own score is 0, while the left and right models match the pixel in
+  // all four newest background samples. Every pixel is flagged 0 and replaces its background
+  // sample bg_ptr, and bg_ptr runs through 0 to 5 along each row.
+  task automatic run_neighbor();
+    bgs_cfg_t  cfg;
+    bit [15:0] pixel[int];
+    int        pointer[int];
+    int        index;
+    cfg = stim.make_cfg(12, 3, 1'b0);
+    cfg.t_own = 384;
+    cfg.t_nb = 128;
+    planned_pixel.delete();
+    for (int y = 0; y < 3; y++) begin
+      for (int x = 0; x < 12; x++) begin
+        index = y * 12 + x;
+        planned_pixel[index] = stim.checker_pixel(x, y);
+        pixel[index] = pixel_sample(planned_pixel[index]);
+        pointer[index] = (x + 2 * y) % 6;
+        dram[index] = stim.other_luma_model(planned_pixel[index], pointer[index]);
+        ref_lane.mem[index] = dram[index];
+      end
+    end
+    plain_frame(cfg, 0);
+    planned_pixel.delete();
+    wait_quiet();
+    phase = "neighbor background";
+    foreach (pointer[i]) begin
+      if (dram[i][210:208] != 3'((pointer[i] + 1) % 6))
+        fail($sformatf("model %0d: bg_ptr %0d after %0d, expected a step on neighbor background",
+                       i, dram[i][210:208], pointer[i]));
+      if (dram[i][16 * pointer[i] +: 16] != pixel[i])
+        fail($sformatf("model %0d: background sample %0d is %04h, expected the pixel %04h",
+                       i, pointer[i], dram[i][16 * pointer[i] +: 16], pixel[i]));
+    end
   endtask
 
   task automatic run_rows();
@@ -1119,7 +1157,7 @@ module bgs_lane_tb;
         junk_cfg = 1'b1;
         scramble_cfg = 1'b1;
       end
-      "cut", "init", "rows", "extra", "invalid", "reset", "counters": begin
+      "cut", "init", "rows", "extra", "invalid", "reset", "counters", "neighbor": begin
         if (seed > 1) begin
           pix_stall_pct = 20;
           rd_stall_pct = 20;
@@ -1156,6 +1194,7 @@ module bgs_lane_tb;
       "invalid":  run_invalid();
       "reset":    run_reset();
       "counters": run_counters();
+      "neighbor": run_neighbor();
       "stalls":   run_random(12);
       "random":   run_random(16);
       default: ;
diff --git a/tb/lane/bgs_lane_tb_pkg.sv b/tb/lane/bgs_lane_tb_pkg.sv
index e37849e..2a2b473 100644
--- a/tb/lane/bgs_lane_tb_pkg.sv
+++ b/tb/lane/bgs_lane_tb_pkg.sv
@@ -127,6 +127,26 @@ package bgs_lane_tb_pkg;
       return m;
     endfunction
 
+    // checkerboard of two lumas 128 apart, the same chroma everywhere
+    function bit [23:0] checker_pixel(int x, int y);
+      return {8'hA6, 8'h5C, (x + y) % 2 == 1 ? 8'hB4 : 8'h34};
+    endfunction
+
+    // every sample holds the other luma of the checkerboard, so the own score is 0
+    function bit [255:0] other_luma_model(bit [23:0] pixel, int pointer);
+      bit [255:0] m;
+      m = '0;
+      for (int i = 0; i < 12; i++)
+        m[16 * i +: 16] = pixel_sample(pixel) ^ 16'h8000;
+      m[199:192] = 8'd4;
+      m[203:200] = 4'd1;
+      m[207:204] = 4'd1;
+      m[210:208] = 3'(pointer);
+      m[213:211] = 3'(range(0, 5));
+      m[214] = 1'b1;
+      return m;
+    endfunction
+
     function bgs_cfg_t make_cfg(int width, int height, bit init);
       bgs_cfg_t c;
       c.width = 12'(width);
diff --git a/tb/top/README.rst b/tb/top/README.rst
index 5069838..0c97121 100644
--- a/tb/top/README.rst
+++ b/tb/top/README.rst
@@ -113,7 +113,8 @@ frames            back-to-back frames of 16 x 4, 17 x 3, 40 x 3 and 33 x 2, then
                   group), then INIT written in blanking. Then smooth scenes with T_OWN at
                   4095 and T_NB stepped from 100 to 950 over six frames, lane 3 with 90%
                   gaps, and last an initialization frame and a scored frame of 1100, 1040,
-                  1280 and 1300 x 2 (lane 2 reaches the fifth line-buffer bank)
+                  1280 and 1300 x 2 (lane 2 reaches the fifth line-buffer bank). Last,
+                  the ``neighbor`` frames and the above-left frames (below)
 registers         register map, AHB-Lite responses and pipelined pairs, the queued COMMIT,
                   a staged write that waits for the next commit, the idle flags
 malformed         pixels before any ``tuser``, short rows (also in an initialization
@@ -146,6 +147,12 @@ reset_both        random inputs with no reset asserted, then both resets; both a
 reset_sweep       ``rst_n`` 0 to 9 ``hclk`` cycles after a COMMIT, and ``hresetn`` 0 to 7
                   cycles after one, each followed by frames that show the group in force
                   (after ``hresetn`` the reset group first, then a new commit)
+neighbor          after power-on and an initialization frame, an 18 x 2 frame on every
+                  lane that is background through its neighbors alone: a checkerboard of
+                  two lumas 128 apart over models that hold the other luma. The memory
+                  must then show every model's ``bg_ptr`` stepped and the sample it pointed
+                  to replaced by the pixel. Then the above-left frames. Also the end of
+                  ``frames``, so not a sign-off run of its own
 ================  ==========================================================================
 
 The lone-pixel frames put a pixel alone in lane 3's pixel FIFO while it waits for its right
@@ -232,6 +239,19 @@ set (765 and 1020 for three and four), so a score tree that loses that bit score
 probe is then flagged, or a pixel on its own model is written back without the background
 update.
 
+The above-left frames let the above-left neighbor decide a flag alone, so that a wrong bit
+in one of its samples shows. Every lane gets a 16 x 2 frame with T_OWN 4095 and T_NB 128.
+Every model has bandwidths 1 and twelve samples of 0x105A. Models 0, 3, 6, 9 and 12 of
+row 0 also hold 0x345A as their newest background sample j (1, 2, 3, 4 and 1 again), which
+puts it into slot j - 1 of their line-buffer word. Row 0 and most of row 1 have the sample
+0x805A, which nothing in the frame matches, so row 0 is foreground and its words are
+written as read. Pixels 1, 4, 7, 10 and 13 of row 1 have the sample 0x345A. Each scores
+255 against its above-left word and 0 against its own model and the four other
+neighbors, so it is flagged 0 and replaces background sample ``bg_ptr``. With the luma of
+that one slot 2 away the score is 44, below T_NB, and the pixel is flagged 1. The bench
+computes these scores with the reference's functions and fails if the case no longer
+holds.
+
 The stalled result port: 64 x 8 scored frames, two at every lane, are queued with no gaps
 while the sink holds ``res_tready`` low. Once no lane has taken a pixel for 500 cycles while
 every lane still has pixels queued, the lanes are waiting for result credits, so the result
@@ -332,9 +352,9 @@ mutants were added to the caught list by the phases above:
 ===========================================  ===============  ============================
 mutant                                       caught by        phase
 ===========================================  ===============  ============================
-above-left sample 3, luma bit, lane 0        reset_fabric     its first frames (frames
-                                                              fails too, at the threshold
-                                                              steps)
+above-left sample 3, luma bit, lane 0        frames           above-left frames (before
+                                                              ECO 1, reset_fabric's first
+                                                              frames)
 line-buffer bank 4 data bit 49, lane 2       frames           1280 x 2 frames
 ``hresetn`` clearing the clk-side link       reset_fabric     frame start held by hresetn
 read-ahead count bit 8, lane 1               rqueue           full read-ahead buffers
@@ -381,6 +401,18 @@ valid, so with the fix in place it can no longer change the design's behaviour,
 can catch it. It is not counted as caught for the fixed RTL, and the mutant check has not
 been run again since the fix.
 
+The above-left mutant holds bit 57 of ``above_left_samples`` in lane 0 at 1, which moves
+the luma of the fourth slot up by 2 wherever its bit 1 is 0. Before ECO 1, ``reset_fabric``
+caught it at one pixel of lane 0's first 32 x 4 frame (row 2, x = 24), whose above-left
+word scored 544 against a T_NB of 548, and 563 with the mutant. With ECO 1 the pixel above
+and left of it is background through a neighbor, so it replaces a background sample and
+enters slot 0 of its own line-buffer word. The same pixel then scores 438, and 457 with
+the mutant, and none of the twelve sign-off runs caught the mutant. The random scenes reach
+the above-left neighbor in every scored frame of two rows or more, but only such a near
+miss at T_NB shows a small error in one slot, so the above-left frames build the case on
+purpose. ``frames`` with seeds 1 and 2 then fails with the mutant at lane 0 result beat
+234 (``got 0000df6d``, ``expected 0000db6d``, pixel 10 of row 1).
+
 These three survive:
 
 - Mutant 9, lane 1's write credit given while the W fetch reads its writeback buffer. The
diff --git a/tb/top/bgs_top_tb.sv b/tb/top/bgs_top_tb.sv
index a7d3d17..6df338a 100644
--- a/tb/top/bgs_top_tb.sv
+++ b/tb/top/bgs_top_tb.sv
@@ -270,10 +270,21 @@ module bgs_top_tb;
   // little noise, so neighbors and samples stay within reach of the kernel.
   bit smooth = 0;
 
+  // Set for a checkerboard of two lumas 128 apart with the same chroma everywhere.
+  bit checkerboard = 0;
+
+  // Set for the above-left frames: luma 0x34 in columns 1, 4, 7, 10 and 13 of row 1, luma
+  // 0x80 everywhere else, the same chroma everywhere.
+  bit above_left_pattern = 0;
+
   function automatic logic [23:0] pixel_value(int lane, int x, int y, int frame);
     logic [7:0] luma;
     logic [7:0] cb;
     logic [7:0] cr;
+    if (checkerboard)
+      return {8'hA6, 8'h5C, (x + y) % 2 == 1 ? 8'hB4 : 8'h34};
+    if (above_left_pattern)
+      return {8'hA6, 8'h5C, (y == 1 && x % 3 == 1 && x < 14) ? 8'h34 : 8'h80};
     if (smooth) begin
       luma = 8'(60 + x / 3 + 4 * y + 29 * lane + $urandom_range(6));
       cb = 8'(64 + 16 * ((x / 16 + y) % 4) + $urandom_range(20));
diff --git a/tb/top/bgs_top_tb_tests.svh b/tb/top/bgs_top_tb_tests.svh
index d5d0ec4..d27cb3b 100644
--- a/tb/top/bgs_top_tb_tests.svh
+++ b/tb/top/bgs_top_tb_tests.svh
@@ -232,6 +232,142 @@
     wait_drained(100000);
     smooth = 0;
     check_status("after wide frames");
+    neighbor_frames();
+    above_left_frames();
+  endtask
+
+  // the neighbor frames alone, after the initialization frame that follows power-on
+  task automatic test_neighbor();
+    int widths[4] = '{16, 16, 16, 16};
+    int heights[4] = '{1, 1, 1, 1};
+    power_on();
+    configure_all(widths, heights, 1);
+    commit();
+    traffic(0);
+    wait_drained();
+    neighbor_frames();
+    above_left_frames();
+  endtask
+
+  // Background through the neighbors alone. Every model holds the other luma of the
+  // checkerboard in all its samples, so the own score is 0 and the left and right models
+  // match the pixel. Each pixel is flagged 0, its background sample bg_ptr becomes the
+  // pixel and bg_ptr steps, which the memory shows after the frame.
+  task automatic neighbor_frames();
+    logic [39:0] base[4];
+    checkerboard = 1;
+    for (int lane = 0; lane < 4; lane++) begin
+      lane_cfg_t cfg = small_cfg(lane, 18, 2, 0);
+      cfg.t_own = 384;
+      cfg.t_nb = 128;
+      base[lane] = cfg.base;
+      for (int i = 0; i < 36; i++) begin
+        longint index = longint'(cfg.base >> 5) + i;
+        logic [255:0] word = '0;
+        logic [23:0] pixel = pixel_value(lane, i % 18, i / 18, 0);
+        for (int s = 0; s < 12; s++)
+          word[16 * s +: 16] = {pixel[7:0] ^ 8'h80, pixel[15:12], pixel[23:20]};
+        word[199:192] = 8'd4;
+        word[203:200] = 4'd1;
+        word[207:204] = 4'd1;
+        word[210:208] = 3'(i % 6);
+        word[213:211] = 3'($urandom_range(5));
+        word[214] = 1'b1;
+        u_mem.mem[index] = word;
+        model_preload(lane, index, word);
+      end
+      write_lane(lane, cfg);
+    end
+    commit();
+    traffic(22);
+    wait_drained();
+    for (int lane = 0; lane < 4; lane++) begin
+      for (int i = 0; i < 36; i++) begin
+        logic [255:0] word = u_mem.read_word(base[lane] + 40'(32 * i));
+        logic [23:0] pixel = pixel_value(lane, i % 18, i / 18, 0);
+        int pointer = i % 6;
+        check_equal($sformatf("lane %0d model %0d bg_ptr after neighbor background", lane, i),
+                    word[210:208], (pointer + 1) % 6);
+        check_equal($sformatf("lane %0d model %0d background sample %0d", lane, i, pointer),
+                    word[16 * pointer +: 16], {pixel[7:0], pixel[15:12], pixel[23:20]});
+      end
+    end
+    checkerboard = 0;
+    check_status("after neighbor frames");
+  endtask
+
+  // Background through the above-left neighbor alone. Every model has luma bandwidth 1 and
+  // samples of luma 0x10, far from both pixel lumas. Models 0, 3, 6, 9 and 12 of row 0 also
+  // hold the pixel luma 0x34 as their newest background sample j (1 to 4, then 1 again), so
+  // it reaches slot j - 1 of their line-buffer word. The pixel below and right of each scores
+  // 255 against that word and 0 against every other neighbor, so it is flagged 0 and, in
+  // this revision, replaces a background sample. A luma off by 2 in that slot drops the
+  // score to 44, below T_NB.
+  task automatic above_left_frames();
+    logic [15:0] far = 16'h105A;
+    logic [15:0] near = 16'h345A;
+    logic [15:0] pixel = 16'h805A;
+    above_left_pattern = 1;
+    for (int lane = 0; lane < 4; lane++) begin
+      lane_cfg_t cfg = small_cfg(lane, 16, 2, 0);
+      logic [255:0] models [32];
+      cfg.t_own = 12'hFFF;
+      cfg.t_nb = 10'd128;
+      for (int i = 0; i < 32; i++) begin
+        longint index = longint'(cfg.base >> 5) + i;
+        int pointer = $urandom_range(5);
+        models[i] = '0;
+        for (int s = 0; s < 12; s++)
+          models[i][16 * s +: 16] = far;
+        if (i < 15 && i % 3 == 0)
+          models[i][16 * ((pointer + 5 - i / 3 % 4) % 6) +: 16] = near;
+        models[i][199:192] = 8'd1;
+        models[i][203:200] = 4'd1;
+        models[i][207:204] = 4'd1;
+        models[i][210:208] = 3'(pointer);
+        models[i][213:211] = 3'($urandom_range(5));
+        models[i][214] = 1'b1;
+        u_mem.mem[index] = models[i];
+        model_preload(lane, index, models[i]);
+      end
+
+      // the case as the reference scores it, with row 0 not background
+      for (int x = 0; x < 16; x++) begin
+        logic [255:0] own = models[16 + x];
+        logic [63:0] word = bgs_ref_pkg::line_word(models[x]);
+        int others = 0;
+        int near_score;
+        int moved_score;
+        if (x > 0)
+          others = bgs_ref_pkg::neighbor_score_model(pixel, models[x], models[x - 1]);
+        if (x < 15)
+          others += bgs_ref_pkg::neighbor_score_model(pixel, models[x], models[x + 1]);
+        if (others >= int'(cfg.t_nb))
+          fail($sformatf("above-left frames: row 0 pixel %0d is background", x));
+        if (x % 3 != 1)
+          continue;
+
+        others = bgs_ref_pkg::own_score(near, own);
+        others += bgs_ref_pkg::neighbor_score_model(near, own, models[16 + x - 1]);
+        others += bgs_ref_pkg::neighbor_score_model(near, own, models[16 + x + 1]);
+        others += bgs_ref_pkg::neighbor_score_line(near, own, word);
+        others += bgs_ref_pkg::neighbor_score_line(near, own, bgs_ref_pkg::line_word(models[x + 1]));
+        word = bgs_ref_pkg::line_word(models[x - 1]);
+        near_score = bgs_ref_pkg::neighbor_score_line(near, own, word);
+        word[16 * (x / 3 % 4) + 8 +: 8] += 8'd2;
+        moved_score = bgs_ref_pkg::neighbor_score_line(near, own, word);
+        if (others != 0 || near_score < int'(cfg.t_nb) || moved_score >= int'(cfg.t_nb))
+          fail($sformatf("above-left frames: row 1 pixel %0d scores %0d elsewhere, %0d above-left and %0d with the luma moved",
+                         x, others, near_score, moved_score));
+      end
+
+      write_lane(lane, cfg);
+    end
+    commit();
+    traffic(23);
+    wait_drained();
+    above_left_pattern = 0;
+    check_status("after above-left frames");
   endtask
 
   //----------------------------------------------------------------------------------------
@@ -1164,6 +1300,7 @@
       "reset_fabric": test_reset_fabric();
       "reset_both": test_reset_both();
       "reset_sweep": test_reset_sweep();
+      "neighbor": test_neighbor();
       default: fail($sformatf("unknown test %s", test));
     endcase
   endtask
