// rtl/lane/bgs_lane_result.sv with res_valid left out of the reset, a bad input of the reset check
// Result packer: 32 flags per beat, bit 0 leftmost
module bgs_lane_result (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        result_valid,
  input  logic        result_flag,
  input  logic [4:0]  result_bit,
  input  logic        result_close,
  input  logic        result_last,
  input  logic        result_first,
  output logic        res_valid,
  output logic [31:0] res_data,
  output logic        res_user,
  output logic        res_last
);

  logic [31:0] flags;
  logic [31:0] merged;
  logic user_pending;
  logic user_next;

  assign merged = flags | (32'(result_flag) << result_bit);
  assign user_next = user_pending || result_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flags <= '0;
      user_pending <= 1'b0;
    end else begin
      res_valid <= result_valid && result_close;
      if (result_valid) begin
        if (result_close) begin
          flags <= '0;
          user_pending <= 1'b0;
        end else begin
          flags <= merged;
          user_pending <= user_next;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid && result_close) begin
      res_data <= merged;
      res_user <= user_next;
      res_last <= result_last;
    end
  end

endmodule
