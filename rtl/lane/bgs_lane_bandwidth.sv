// Bandwidth step: up by one below the distance, down by one above it
module bgs_lane_bandwidth #(
  parameter int BITS = 8
) (
  input  logic [BITS-1:0] bandwidth,
  input  logic [BITS-1:0] distance,
  output logic [BITS-1:0] next
);

  always_comb begin
    if (distance > bandwidth && bandwidth != '1) begin
      next = bandwidth + 1'b1;
    end else if (distance < bandwidth) begin
      next = bandwidth - 1'b1;
    end else begin
      next = bandwidth;
    end
  end

endmodule
