// Top-level types shared by the bgs_top units
package bgs_top_pkg;

  // One lane's share of the configuration group (96 bits)
  typedef struct packed {
    logic [31:0] base;
    logic [11:0] width;
    logic [11:0] height;
    logic [11:0] t_own;
    logic [9:0]  t_nb;
    logic        init;
    logic        stop;
    logic [7:0]  bw_init_y;
    logic [3:0]  bw_init_c;
    logic [3:0]  bw_floor;
  } lane_cfg_t;

  // One lane's status snapshot (65 bits)
  typedef struct packed {
    logic        idle;
    logic [15:0] frames;
    logic [7:0]  short_rows;
    logic [7:0]  long_rows;
    logic [7:0]  cut_frames;
    logic [7:0]  dropped;
    logic [7:0]  read_errors;
    logic [7:0]  write_errors;
  } lane_status_t;

  // Register reset values
  localparam lane_cfg_t CFG_RESET = '{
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

  localparam logic [31:0] ID_VALUE = 32'h5A42_0001;

endpackage
