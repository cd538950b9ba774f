// Model window (left, own, right) and line-buffer window (above-left, above).
// At a column start the right model becomes the own model and the old own model leaves
// its four newest background samples as the left neighbor. The right model is refilled
// from the model FIFO whenever the control asks, also in the middle of a pixel when the
// right neighbor is absent.
module bgs_lane_window
  import bgs_pkg::*;
(
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic                    start,
  input  logic                    right_load,
  input  logic [MODEL_BITS-1:0]   fifo_model,
  input  logic                    above_shift,
  input  logic [LB_WORD_BITS-1:0] line_read_data,
  output logic [MODEL_BITS-1:0]   own_model,
  output logic                    own_usable,
  output logic [63:0]             left_samples,
  output logic [63:0]             right_samples,
  output logic [63:0]             above_left_samples,
  output logic [63:0]             above_samples
);

  logic own_clk;
  logic right_clk;
  logic above_clk;
  logic [MODEL_BITS-1:0] right_model;
  logic [63:0] own_newest;

  // window load clocks
  bgs_clock_gate u_own_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (own_clk)
  );

  bgs_clock_gate u_right_gate (
    .clk       (clk),
    .enable    (right_load),
    .scan_en   (scan_en),
    .gated_clk (right_clk)
  );

  bgs_clock_gate u_above_gate (
    .clk       (clk),
    .enable    (above_shift),
    .scan_en   (scan_en),
    .gated_clk (above_clk)
  );

  // model window
  bgs_lane_newest u_own_newest (
    .background (own_model[95:0]),
    .pointer    (own_model[BG_PTR_LSB +: 3]),
    .newest     (own_newest)
  );

  bgs_lane_newest u_right_newest (
    .background (right_model[95:0]),
    .pointer    (right_model[BG_PTR_LSB +: 3]),
    .newest     (right_samples)
  );

  always_ff @(posedge own_clk) begin
    own_model <= right_model;
    left_samples <= own_newest;
  end

  always_ff @(posedge right_clk) begin
    right_model <= fifo_model;
  end

  assign own_usable = own_model[VALID_BIT] && own_model[BG_PTR_LSB +: 3] < 3'd6 && own_model[BL_PTR_LSB +: 3] < 3'd6;

  // line-buffer window
  always_ff @(posedge above_clk) begin
    above_left_samples <= above_samples;
    above_samples <= line_read_data;
  end

endmodule
