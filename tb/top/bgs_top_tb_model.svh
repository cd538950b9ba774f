// Reference model hookup, included in bgs_top_tb

  bgs_ref_pkg::bgs_lane_ref reference [4];

  // expected DRAM contents by model address (byte address / 32)
  logic [255:0] image [longint];

  function automatic void model_create(int lane);
    reference[lane] = new();
  endfunction

  function automatic void model_preload(int lane, longint index, logic [255:0] word);
    image[index] = word;
  endfunction

  // The reference model indexes its memory from the frame's base, so the image of the
  // lane's region is copied in at every frame start.
  function automatic void model_frame_start(int lane, lane_cfg_t cfg, bit init);
    bgs_ref_pkg::bgs_cfg_t value;
    longint first = longint'(cfg.base >> 5);
    int models = int'(cfg.width) * int'(cfg.height);
    reference[lane].mem.delete();
    for (int i = 0; i < models; i++) begin
      if (image.exists(first + i)) begin
        logic [255:0] word = image[first + i];
        if (u_mem.error_read.exists(first + i))
          word[214] = 1'b0;
        reference[lane].mem[i] = word;
      end
    end
    value.width = cfg.width;
    value.height = cfg.height;
    value.t_own = cfg.t_own;
    value.t_nb = cfg.t_nb;
    value.init = init;
    value.bw_init_y = cfg.bw_init_y;
    value.bw_init_c = cfg.bw_init_c;
    value.bw_floor = '0;
    reference[lane].set_config(value);
  endfunction

  // written models to the memory checker and the image, result beats to the sink
  function automatic void model_collect(int lane);
    while (reference[lane].writes.size() > 0) begin
      bgs_ref_pkg::bgs_write_t item = reference[lane].writes.pop_front();
      bgs_frame frame = frame_record[lane];
      if (item.is_end) begin
        frame.written = frame_written[lane];
        if (!frame.cut && frame.init)
          init_request[lane] = 0;
      end else begin
        u_mem.expect_write[lane].push_back(item.data);
        image[longint'(frame.base >> 5) + longint'(item.index)] = item.data;
        frame_written[lane]++;
      end
    end
    while (reference[lane].results.size() > 0) begin
      bgs_ref_pkg::bgs_result_t item = reference[lane].results.pop_front();
      res_beat_t beat;
      beat.data = item.data;
      beat.user = item.user;
      beat.last = item.last;
      u_sink.expected[lane].push_back(beat);
    end
  endfunction

  function automatic void model_reset(int lane);
    reference[lane].reset();
    image = u_mem.mem;
  endfunction

  task automatic model_check_counters(string when);
    for (int lane = 0; lane < 4; lane++) begin
      reg_expect(lane_reg(lane, LANE_FRAMES), {16'd0, reference[lane].frames},
                 $sformatf("%s: lane %0d FRAMES", when, lane));
      reg_expect(lane_reg(lane, LANE_EVENTS),
                 {reference[lane].dropped, reference[lane].cut_frames,
                  reference[lane].long_rows, reference[lane].short_rows},
                 $sformatf("%s: lane %0d EVENTS", when, lane));
    end
  endtask
