// Sum-and-max tree: per-pixel scores from the kernels and the two background flags.
// The kernels of one issue cycle are summed per group (own samples and each of the
// five neighbors) and accumulated over the SLOTS cycles of the pixel. A neighbor group
// with no present samples sums to zero, so comparing each neighbor score with T_NB
// gives the same flag as comparing the best present score.
module bgs_lane_tree
  import bgs_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   pipe_clk,
  input  logic [SLOTS-1:0]       issue_onehot,
  input  logic [N_EVAL-1:0]      kernel_valid,
  input  logic [KERNEL_BITS-1:0] kernel [N_EVAL],
  input  logic [11:0]            t_own,
  input  logic [9:0]             t_nb,
  output logic                   flags_valid,
  output logic                   own_background,
  output logic                   neighbor_background
);

  localparam int GROUPS = 1 + NEIGHBORS;
  localparam int KERNEL_DELAY = 5;

  // group of a slot, GROUPS for an unused one
  function automatic int slot_group(input int slot);
    if (slot < N_SAMPLES) begin
      slot_group = 0;
    end else if (slot < 32) begin
      slot_group = 1 + (slot - N_SAMPLES) / 4;
    end else begin
      slot_group = GROUPS;
    end
  endfunction

  function automatic logic [SLOTS-1:0] member_cycles(input int group, input int eval);
    member_cycles = '0;
    for (int c = 0; c < SLOTS; c++) begin
      if (slot_group(c * N_EVAL + eval) == group) begin
        member_cycles[c] = 1'b1;
      end
    end
  endfunction

  logic [SLOTS-1:0] cycle_delay [KERNEL_DELAY];
  logic [SLOTS-1:0] kernel_onehot;
  logic partial_valid;
  logic partial_first;
  logic partial_last;
  logic total_last;
  logic [11:0] partial_sum [GROUPS];
  logic [11:0] partial_next [GROUPS];
  logic [11:0] total [GROUPS];
  logic [NEIGHBORS-1:0] neighbor_over;

  // cycle index beside the evaluator stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < KERNEL_DELAY; i++) begin
        cycle_delay[i] <= '0;
      end
    end else begin
      cycle_delay[0] <= issue_onehot;
      for (int i = 1; i < KERNEL_DELAY; i++) begin
        cycle_delay[i] <= cycle_delay[i - 1];
      end
    end
  end

  assign kernel_onehot = cycle_delay[KERNEL_DELAY - 1];

  // group sums of one cycle
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [N_EVAL-1:0] member;

    for (genvar e = 0; e < N_EVAL; e++) begin : g_member
      localparam logic [SLOTS-1:0] CYCLES = member_cycles(g, e);

      assign member[e] = kernel_valid[e] && (kernel_onehot & CYCLES) != '0;
    end

    always_comb begin
      partial_next[g] = '0;
      for (int e = 0; e < N_EVAL; e++) begin
        if (member_cycles(g, e) != '0 && member[e]) begin
          partial_next[g] = partial_next[g] + 12'(kernel[e]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
      partial_first <= 1'b0;
      partial_last <= 1'b0;
      total_last <= 1'b0;
      flags_valid <= 1'b0;
    end else begin
      partial_valid <= kernel_onehot != '0;
      partial_first <= kernel_onehot[0];
      partial_last <= kernel_onehot[SLOTS - 1];
      total_last <= partial_last;
      flags_valid <= total_last;
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (kernel_onehot != '0) begin
      for (int g = 0; g < GROUPS; g++) begin
        partial_sum[g] <= partial_next[g];
      end
    end
  end

  // accumulate over the pixel
  always_ff @(posedge pipe_clk) begin
    if (partial_valid) begin
      for (int g = 0; g < GROUPS; g++) begin
        total[g] <= (partial_first ? 12'd0 : total[g]) + partial_sum[g];
      end
    end
  end

  // classifier flags, registered together
  for (genvar n = 0; n < NEIGHBORS; n++) begin : g_neighbor
    assign neighbor_over[n] = total[n + 1] >= {2'b00, t_nb};
  end

  always_ff @(posedge pipe_clk) begin
    if (total_last) begin
      own_background <= total[0] >= t_own;
      neighbor_background <= |neighbor_over;
    end
  end

endmodule
