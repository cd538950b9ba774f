// Kernel evaluator: one sample against the pixel, one result per cycle.
// The operand register is loaded only for a used slot, and every later stage is
// clocked only when the stage before it holds a valid operand, so idle slots cost no
// clock power. The pixel and the scales are shared registers that travel beside the
// evaluators and meet the stage that needs them.
module bgs_lane_eval
  import bgs_pkg::*;
  import bgs_tables_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   load,
  input  logic [15:0]            operand,
  input  logic [15:0]            pixel,
  input  logic [13:0]            scale_y,
  input  logic [13:0]            scale_cb,
  input  logic [13:0]            scale_cr,
  output logic                   kernel_valid,
  output logic [KERNEL_BITS-1:0] kernel
);

  logic operand_clk;
  logic diff_clk;
  logic square_clk;
  logic term_clk;
  logic kernel_clk;

  logic operand_valid;
  logic diff_valid;
  logic square_valid;
  logic term_valid;

  logic [15:0] sample;
  logic [7:0] diff_y;
  logic [3:0] diff_cb;
  logic [3:0] diff_cr;
  logic [15:0] square_y;
  logic [7:0] square_cb;
  logic [7:0] square_cr;
  logic [5:0] term_y;
  logic [5:0] term_cb;
  logic [5:0] term_cr;

  logic [29:0] product_y;
  logic [21:0] product_cb;
  logic [21:0] product_cr;
  logic [7:0] exponent_sum;
  logic [5:0] exponent;

  // stage valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      diff_valid <= 1'b0;
      square_valid <= 1'b0;
      term_valid <= 1'b0;
      kernel_valid <= 1'b0;
    end else begin
      operand_valid <= load;
      diff_valid <= operand_valid;
      square_valid <= diff_valid;
      term_valid <= square_valid;
      kernel_valid <= term_valid;
    end
  end

  // stage clocks
  bgs_clock_gate u_operand_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (operand_clk)
  );

  bgs_clock_gate u_diff_gate (
    .clk       (clk),
    .enable    (operand_valid),
    .scan_en   (scan_en),
    .gated_clk (diff_clk)
  );

  bgs_clock_gate u_square_gate (
    .clk       (clk),
    .enable    (diff_valid),
    .scan_en   (scan_en),
    .gated_clk (square_clk)
  );

  bgs_clock_gate u_term_gate (
    .clk       (clk),
    .enable    (square_valid),
    .scan_en   (scan_en),
    .gated_clk (term_clk)
  );

  bgs_clock_gate u_kernel_gate (
    .clk       (clk),
    .enable    (term_valid),
    .scan_en   (scan_en),
    .gated_clk (kernel_clk)
  );

  // operand
  always_ff @(posedge operand_clk) begin
    sample <= operand;
  end

  // absolute differences
  always_ff @(posedge diff_clk) begin
    diff_y <= (pixel[15:8] >= sample[15:8]) ? pixel[15:8] - sample[15:8] : sample[15:8] - pixel[15:8];
    diff_cb <= (pixel[7:4] >= sample[7:4]) ? pixel[7:4] - sample[7:4] : sample[7:4] - pixel[7:4];
    diff_cr <= (pixel[3:0] >= sample[3:0]) ? pixel[3:0] - sample[3:0] : sample[3:0] - pixel[3:0];
  end

  // squares
  always_ff @(posedge square_clk) begin
    square_y <= diff_y * diff_y;
    square_cb <= diff_cb * diff_cb;
    square_cr <= diff_cr * diff_cr;
  end

  // scaled terms, saturated at 63
  assign product_y = square_y * scale_y;
  assign product_cb = square_cb * scale_cb;
  assign product_cr = square_cr * scale_cr;

  always_ff @(posedge term_clk) begin
    term_y <= (product_y[29:18] != '0) ? 6'd63 : product_y[17:12];
    term_cb <= (product_cb[21:18] != '0) ? 6'd63 : product_cb[17:12];
    term_cr <= (product_cr[21:18] != '0) ? 6'd63 : product_cr[17:12];
  end

  // exponent and Gaussian lookup
  assign exponent_sum = {2'b00, term_y} + {2'b00, term_cb} + {2'b00, term_cr};
  assign exponent = (exponent_sum > 8'd63) ? 6'd63 : exponent_sum[5:0];

  always_ff @(posedge kernel_clk) begin
    kernel <= gauss_lookup(exponent);
  end

endmodule
