// Shared types of the top-level testbench
package bgs_top_tb_pkg;

  // per-lane configuration as the register block holds it
  typedef struct packed {
    logic [39:0] base;
    logic [11:0] width;
    logic [11:0] height;
    logic [11:0] t_own;
    logic [9:0]  t_nb;
    logic        init;
    logic        stop;
    logic [7:0]  bw_init_y;
    logic [3:0]  bw_init_c;
  } lane_cfg_t;

  function automatic lane_cfg_t reset_cfg();
    lane_cfg_t cfg;
    cfg.base = '0;
    cfg.width = 12'd2048;
    cfg.height = 12'd1536;
    cfg.t_own = 12'd384;
    cfg.t_nb = 10'd128;
    cfg.init = 1'b1;
    cfg.stop = 1'b0;
    cfg.bw_init_y = 8'd16;
    cfg.bw_init_c = 4'd2;
    return cfg;
  endfunction

  // One frame as the memory sees it. The written count is lowered when the frame is cut.
  class bgs_frame;
    int          lane;
    int          number;
    logic [39:0] base;
    int          models;
    int          written;
    bit          init;
    bit          cut;
    longint      write_start;

    function new(int lane, int number, logic [39:0] base, int models, bit init);
      this.lane = lane;
      this.number = number;
      this.base = base;
      this.models = models;
      this.written = models;
      this.init = init;
      this.cut = 0;
      this.write_start = 0;
    endfunction
  endclass

  typedef struct packed {
    logic [31:0] data;
    logic        user;
    logic        last;
  } res_beat_t;

  typedef struct packed {
    logic [23:0] data;
    logic        user;
    logic        last;
  } pix_beat_t;

endpackage
