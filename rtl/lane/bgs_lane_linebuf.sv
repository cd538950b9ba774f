// Line buffer: eight 256x64 macros, one word per column of the previous row.
// A read has the port in its cycle, and queued writes drain in the other cycles.
// The read data leave through the bank select without a register, because the
// operand registers capture them in the cycle after the address.
module bgs_lane_linebuf
  import bgs_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    read_next,
  input  logic [COLUMN_BITS-1:0]  read_column,
  output logic [LB_WORD_BITS-1:0] read_data,
  input  logic                    write,
  input  logic [COLUMN_BITS-1:0]  write_column,
  input  logic [LB_WORD_BITS-1:0] write_data
);

  localparam int ENTRY_BITS = COLUMN_BITS + LB_WORD_BITS;

  logic queue_valid;
  logic [ENTRY_BITS-1:0] queue_head;
  logic queue_pop;
  logic [COLUMN_BITS-1:0] queue_column;
  logic [LB_WORD_BITS-1:0] queue_word;
  logic [LB_BANKS-1:0] port_enable;
  logic port_write;
  logic [7:0] port_address;
  logic [LB_WORD_BITS-1:0] port_data;
  logic [2:0] port_bank;
  logic [2:0] read_bank;
  logic [LB_WORD_BITS-1:0] bank_data [LB_BANKS];

  // write queue
  bgs_lane_fifo #(
    .WIDTH        (ENTRY_BITS),
    .DEPTH        (LB_WRITE_DEPTH),
    .POINTER_BITS (2)
  ) u_write_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (write),
    .push_data  ({write_column, write_data}),
    .pop        (queue_pop),
    .head_valid (queue_valid),
    .head_data  (queue_head),
    .next_valid (),
    .next_data  (),
    .credit     ()
  );

  assign queue_column = queue_head[ENTRY_BITS-1 -: COLUMN_BITS];
  assign queue_word = queue_head[LB_WORD_BITS-1:0];
  assign queue_pop = queue_valid && !read_next;

  // Macro inputs leave flops, because the address and data nets reach both macro
  // columns. A read is therefore set up in the cycle before its port cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_enable <= '0;
      port_write <= 1'b0;
    end else begin
      for (int b = 0; b < LB_BANKS; b++) begin
        port_enable[b] <= read_next ? read_column[10:8] == 3'(b) : queue_pop && queue_column[10:8] == 3'(b);
      end
      port_write <= queue_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (read_next) begin
      port_address <= read_column[7:0];
      port_bank <= read_column[10:8];
    end else if (queue_pop) begin
      port_address <= queue_column[7:0];
      port_data <= queue_word;
    end
  end

  // macros
  for (genvar b = 0; b < LB_BANKS; b++) begin : g_bank
    bgs_sram_256x64 u_sram (
      .clk   (clk),
      .ce    (port_enable[b]),
      .we    (port_write),
      .addr  (port_address),
      .wdata (port_data),
      .rdata (bank_data[b])
    );
  end

  // bank select
  always_ff @(posedge clk) begin
    if (port_enable != '0 && !port_write) begin
      read_bank <= port_bank;
    end
  end

  assign read_data = bank_data[read_bank];

endmodule
