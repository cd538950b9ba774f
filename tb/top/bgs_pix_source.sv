// AXI4-Stream pixel source with random gaps
`timescale 1ns/1ps
module bgs_pix_source
  import bgs_top_tb_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  output logic        tvalid,
  input  logic        tready,
  output logic [23:0] tdata,
  output logic        tuser,
  output logic        tlast
);

  int gap_pct = 20;
  bit hold = 0;
  pix_beat_t queue [$];
  longint taken = 0;
  longint taken_total = 0;
  int rst_cycles = 0;
  int errors = 0;
  bit scramble = 0;

  // a beat stays offered until it is taken, so the next is chosen only after a transfer
  always @(posedge clk) begin
    if (scramble) begin
      {tvalid, tdata, tuser, tlast} <= 27'($urandom);
    end else if (!rst_n) begin
      rst_cycles++;
      if (rst_cycles == 1)
        queue.delete();
      tvalid <= 0;
      tdata <= 24'($urandom);
      tuser <= 1'($urandom);
      tlast <= 1'($urandom);
      if (rst_cycles > 8 && tready) begin
        errors++;
        $display("BENCH FAIL pix%0d t=%0t: tready high during rst_n", LANE, $realtime);
      end
    end else begin
      rst_cycles = 0;
      if (tvalid && tready) begin
        void'(queue.pop_front());
        taken++;
        taken_total++;
      end
      if ((!tvalid || tready) ) begin
        if (queue.size() > 0 && !hold && $urandom_range(99) >= gap_pct) begin
          tvalid <= 1;
          {tdata, tuser, tlast} <= queue[0];
        end else begin
          tvalid <= 0;
        end
      end
    end
  end

  function automatic bit idle();
    return queue.size() == 0;
  endfunction

endmodule
