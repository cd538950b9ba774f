// Kernel evaluator: one sample against the pixel, one result per cycle.
// The stages are the luma square with both chroma terms, the luma scale products, the
// saturated terms and the Gaussian lookup. The operand register is loaded only for a
// used slot, and every later stage is clocked only when the stage before it holds a
// valid operand, so idle slots cost no clock power. The chroma terms come from shared
// registers beside the array.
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
  input  logic [5:0]             term_cb [16],
  input  logic [5:0]             term_cr [16],
  output logic                   kernel_valid,
  output logic [KERNEL_BITS-1:0] kernel
);

  logic operand_clk;
  logic square_clk;
  logic partial_clk;
  logic term_clk;
  logic kernel_clk;

  logic operand_valid;
  logic square_valid;
  logic partial_valid;
  logic term_valid;

  logic [15:0] sample;
  logic [15:0] pixel_copy;
  logic [13:0] scale_copy;
  logic [7:0] diff_y;
  logic [3:0] diff_cb;
  logic [3:0] diff_cr;
  logic [15:0] square_y;
  logic [5:0] chroma_term_cb;
  logic [5:0] chroma_term_cr;
  logic [21:0] product_high;
  logic [21:0] product_low;
  logic over_y;
  logic [9:0] high_y;
  logic [9:0] low_y;
  logic [6:0] partial_chroma;
  logic [10:0] sum_y;
  logic [5:0] term_y;
  logic [6:0] term_chroma;
  logic [7:0] exponent_sum;
  logic [5:0] exponent;

  // stage valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      square_valid <= 1'b0;
      partial_valid <= 1'b0;
      term_valid <= 1'b0;
      kernel_valid <= 1'b0;
    end else begin
      operand_valid <= load;
      square_valid <= operand_valid;
      partial_valid <= square_valid;
      term_valid <= partial_valid;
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

  bgs_clock_gate u_square_gate (
    .clk       (clk),
    .enable    (operand_valid),
    .scan_en   (scan_en),
    .gated_clk (square_clk)
  );

  bgs_clock_gate u_partial_gate (
    .clk       (clk),
    .enable    (square_valid),
    .scan_en   (scan_en),
    .gated_clk (partial_clk)
  );

  bgs_clock_gate u_term_gate (
    .clk       (clk),
    .enable    (partial_valid),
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
  // Every evaluator keeps its own copy of the pixel and the luma scale, so the shared
  // registers drive one load per evaluator instead of the whole arithmetic.
  always_ff @(posedge operand_clk) begin
    sample <= operand;
    pixel_copy <= pixel;
  end

  // distances, luma square and chroma terms
  assign diff_y = (pixel_copy[15:8] >= sample[15:8]) ? pixel_copy[15:8] - sample[15:8] : sample[15:8] - pixel_copy[15:8];
  assign diff_cb = (pixel_copy[7:4] >= sample[7:4]) ? pixel_copy[7:4] - sample[7:4] : sample[7:4] - pixel_copy[7:4];
  assign diff_cr = (pixel_copy[3:0] >= sample[3:0]) ? pixel_copy[3:0] - sample[3:0] : sample[3:0] - pixel_copy[3:0];

  always_ff @(posedge square_clk) begin
    scale_copy <= scale_y;
    square_y <= diff_y * diff_y;
    chroma_term_cb <= term_cb[diff_cb];
    chroma_term_cr <= term_cr[diff_cr];
  end

  // scale products
  // The luma product is split at bit 8 of the square to halve the multiplier depth.
  // Only bits 8 and up of the low half can reach bit 12 of the sum, and anything at
  // bit 18 or above saturates, so each half keeps ten bits and an overflow.
  assign product_high = square_y[15:8] * scale_copy;
  assign product_low = square_y[7:0] * scale_copy;

  always_ff @(posedge partial_clk) begin
    over_y <= product_high[21:10] != '0 || product_low[21:18] != '0;
    high_y <= product_high[9:0];
    low_y <= product_low[17:8];
    partial_chroma <= {1'b0, chroma_term_cb} + {1'b0, chroma_term_cr};
  end

  // terms, saturated at 63
  assign sum_y = {1'b0, high_y} + {1'b0, low_y};

  always_ff @(posedge term_clk) begin
    term_y <= (over_y || sum_y[10]) ? 6'd63 : sum_y[9:4];
    term_chroma <= partial_chroma;
  end

  // exponent and Gaussian lookup
  assign exponent_sum = {2'b00, term_y} + {1'b0, term_chroma};
  assign exponent = (exponent_sum > 8'd63) ? 6'd63 : exponent_sum[5:0];

  always_ff @(posedge kernel_clk) begin
    kernel <= gauss_lookup(exponent);
  end

endmodule
