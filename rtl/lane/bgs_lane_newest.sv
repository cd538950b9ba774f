// Four newest background samples of a model, newest in the low bits
module bgs_lane_newest (
  input  logic [95:0] background,
  input  logic [2:0]  pointer,
  output logic [63:0] newest
);

  for (genvar j = 1; j <= 4; j++) begin : g_newest
    always_comb begin
      case (pointer)
        3'd0: newest[16 * j - 1 -: 16] = background[16 * ((6 - j) % 6) +: 16];
        3'd1: newest[16 * j - 1 -: 16] = background[16 * ((7 - j) % 6) +: 16];
        3'd2: newest[16 * j - 1 -: 16] = background[16 * ((8 - j) % 6) +: 16];
        3'd3: newest[16 * j - 1 -: 16] = background[16 * ((9 - j) % 6) +: 16];
        3'd4: newest[16 * j - 1 -: 16] = background[16 * ((10 - j) % 6) +: 16];
        default: newest[16 * j - 1 -: 16] = background[16 * ((11 - j) % 6) +: 16];
      endcase
    end
  end

endmodule
