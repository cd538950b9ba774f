// Reset check of bgs_lane from an all-X start, for the RTL or a gate netlist
`timescale 1ps/1ps

module bgs_lane_reset_tb;

  localparam int CLK_PERIOD = 943;
  localparam int HOLD_TIME = 40_000;
  localparam int SETTLE_CYCLES = 4;
  localparam int RUN_CYCLES = 200;

  logic         clk = 1'b0;
  logic         rst_n = 1'bx;
  logic         pix_valid = 1'bx;
  logic [23:0]  pix_data = 'x;
  logic         pix_user = 1'bx;
  logic         pix_last = 1'bx;
  logic         pix_cut = 1'bx;
  logic         mdl_rd_valid = 1'bx;
  logic [255:0] mdl_rd_data = 'x;
  logic         mdl_wr_credit = 1'bx;
  logic         res_credit = 1'bx;
  logic         scan_en = 1'bx;
  logic         test_mode = 1'bx;
  logic [3:0]   scan_in = 'x;

  wire          pix_credit;
  wire          mdl_rd_credit;
  wire          mdl_wr_valid;
  wire [255:0]  mdl_wr_data;
  wire          mdl_wr_end;
  wire          res_valid;
  wire [31:0]   res_data;
  wire          res_user;
  wire          res_last;
  wire          sts_idle;
  wire [15:0]   sts_frames;
  wire [7:0]    sts_short_rows;
  wire [7:0]    sts_long_rows;
  wire [7:0]    sts_cut_frames;
  wire [7:0]    sts_dropped;
  wire [3:0]    scan_out;

  always #(CLK_PERIOD / 2) clk = ~clk;

  bgs_lane dut (
    .clk(clk),
    .rst_n(rst_n),
    .pix_valid(pix_valid),
    .pix_data(pix_data),
    .pix_user(pix_user),
    .pix_last(pix_last),
    .pix_cut(pix_cut),
    .pix_credit(pix_credit),
    .mdl_rd_valid(mdl_rd_valid),
    .mdl_rd_data(mdl_rd_data),
    .mdl_rd_credit(mdl_rd_credit),
    .mdl_wr_valid(mdl_wr_valid),
    .mdl_wr_data(mdl_wr_data),
    .mdl_wr_end(mdl_wr_end),
    .mdl_wr_credit(mdl_wr_credit),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_user(res_user),
    .res_last(res_last),
    .res_credit(res_credit),
    .cfg_width(12'd64),
    .cfg_height(12'd4),
    .cfg_t_own(12'd384),
    .cfg_t_nb(10'd128),
    .cfg_init(1'b1),
    .cfg_bw_init_y(8'd16),
    .cfg_bw_init_c(4'd2),
    .cfg_bw_floor(4'd0),
    .sts_idle(sts_idle),
    .sts_frames(sts_frames),
    .sts_short_rows(sts_short_rows),
    .sts_long_rows(sts_long_rows),
    .sts_cut_frames(sts_cut_frames),
    .sts_dropped(sts_dropped),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // res_user and res_last mean something only with res_valid, so they are judged only
  // while it is high, and an unknown valid makes them unknown too.
  wire user_when_valid = (res_valid !== 1'b0) ? res_user : 1'b0;
  wire last_when_valid = (res_valid !== 1'b0) ? res_last : 1'b0;

  // control outputs
  localparam int N_CONTROL = 8;
  wire [N_CONTROL-1:0] control = {
    pix_credit, mdl_rd_credit, mdl_wr_valid, mdl_wr_end, res_valid, user_when_valid, last_when_valid, sts_idle
  };
  string control_name [N_CONTROL] = '{
    "pix_credit", "mdl_rd_credit", "mdl_wr_valid", "mdl_wr_end", "res_valid", "res_user",
    "res_last", "sts_idle"
  };

  bit checking = 1'b0;
  int checked_cycles = 0;
  int unknown_cycles [N_CONTROL];
  time first_unknown [N_CONTROL];

  // Outputs are sampled half a period after each rising edge.
  always @(negedge clk) begin
    if (checking) begin
      checked_cycles++;
      for (int i = 0; i < N_CONTROL; i++) begin
        if ($isunknown(control[N_CONTROL-1-i])) begin
          if (unknown_cycles[i] == 0) begin
            first_unknown[i] = $time;
          end
          unknown_cycles[i]++;
        end
      end
    end
  end

  int failures;

  initial begin
    // Every register and input starts unknown for two cycles.
    repeat (2) @(posedge clk);
    #(CLK_PERIOD / 4);
    rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    pix_valid = 1'b0;
    pix_data = '0;
    pix_user = 1'b0;
    pix_last = 1'b0;
    pix_cut = 1'b0;
    mdl_rd_valid = 1'b0;
    mdl_rd_data = '0;
    mdl_wr_credit = 1'b0;
    res_credit = 1'b0;

    repeat (SETTLE_CYCLES) @(posedge clk);
    checking = 1'b1;
    #(HOLD_TIME - SETTLE_CYCLES * CLK_PERIOD);
    rst_n = 1'b1;

    repeat (RUN_CYCLES) @(posedge clk);
    @(negedge clk);
    checking = 1'b0;
    failures = 0;
    for (int i = 0; i < N_CONTROL; i++) begin
      if (unknown_cycles[i] != 0) begin
        failures++;
        $display("unknown: %s in %0d of %0d cycles, first at %0t ps", control_name[i], unknown_cycles[i], checked_cycles, first_unknown[i]);
      end
    end
    if (failures == 0) begin
      $display("RESET-CHECK PASS bgs_lane: %0d control outputs known in all %0d cycles", N_CONTROL, checked_cycles);
    end else begin
      $error("RESET-CHECK FAIL bgs_lane: %0d of %0d control outputs unknown after reset", failures, N_CONTROL);
    end
    $finish;
  end

endmodule
