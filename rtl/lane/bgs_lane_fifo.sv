// Register FIFO with a credit pulse for every freed entry, one clock gate per entry
module bgs_lane_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter int POINTER_BITS = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             next_valid,
  output logic [WIDTH-1:0] next_data,
  output logic             credit
);

  logic [WIDTH-1:0] entry [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] next_pointer;
  logic [POINTER_BITS:0] count;

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
    if (pointer == POINTER_BITS'(DEPTH - 1)) begin
      advance = '0;
    end else begin
      advance = pointer + 1'b1;
    end
  endfunction

  // storage
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic [WIDTH-1:0] data;

    bgs_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (push && write_pointer == POINTER_BITS'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= push_data;
    end

    assign entry[i] = data;
  end

  // pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      credit <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= advance(write_pointer);
      end
      if (pop) begin
        read_pointer <= advance(read_pointer);
      end
      count <= count + (POINTER_BITS + 1)'(push) - (POINTER_BITS + 1)'(pop);
      credit <= pop;
    end
  end

  assign next_pointer = advance(read_pointer);
  assign head_valid = count != '0;
  assign next_valid = count > (POINTER_BITS + 1)'(1);
  // one-hot reads, because DEPTH need not be a power of two
  always_comb begin
    head_data = '0;
    next_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_data = head_data | ({WIDTH{read_pointer == POINTER_BITS'(i)}} & entry[i]);
      next_data = next_data | ({WIDTH{next_pointer == POINTER_BITS'(i)}} & entry[i]);
    end
  end

endmodule
