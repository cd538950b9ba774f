// Result stream sink: random tready and a comparison per lane (tid)
`timescale 1ns/1ps
module bgs_res_sink
  import bgs_top_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tvalid,
  output logic        tready,
  input  logic [31:0] tdata,
  input  logic [1:0]  tid,
  input  logic        tuser,
  input  logic        tlast
);

  int ready_pct = 70;
  bit check_data = 1;
  res_beat_t expected [4][$];
  longint received [4];
  int errors = 0;
  bit scramble = 0;

  int rst_cycles = 0;
  bit seen_valid = 0;
  logic [36:0] seen;

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL res t=%0t: %s", $realtime, text);
  endfunction

  function automatic void clear();
    for (int lane = 0; lane < 4; lane++) begin
      expected[lane].delete();
      received[lane] = 0;
    end
    seen_valid = 0;
  endfunction

  always @(posedge clk) begin
    if (scramble) begin
      tready <= 1'($urandom);
    end else if (!rst_n) begin
      rst_cycles++;
      if (rst_cycles == 1)
        clear();
      tready <= 0;
      if (rst_cycles > 8 && tvalid)
        fail("res_tvalid high during rst_n");
    end else begin
      rst_cycles = 0;
      if (seen_valid && !(tvalid && {tid, tuser, tlast, tdata} == seen))
        fail("result beat changed or dropped before tready");

      if (tvalid && tready) begin
        if (expected[tid].size() == 0)
          fail($sformatf("lane %0d result beat %08h user %0b last %0b with none expected",
                         tid, tdata, tuser, tlast));
        else begin
          res_beat_t beat;
          beat = expected[tid].pop_front();
          if (!check_data)
            beat.data = tdata;
          if ({tdata, tuser, tlast} !== {beat.data, beat.user, beat.last})
            fail($sformatf("lane %0d result beat %0d: got %08h user %0b last %0b, expected %08h user %0b last %0b",
                           tid, received[tid], tdata, tuser, tlast, beat.data, beat.user,
                           beat.last));
        end
        received[tid]++;
      end
      seen_valid = tvalid && !tready;
      seen = {tid, tuser, tlast, tdata};
      tready <= ($urandom_range(99) < ready_pct);
    end
  end

endmodule
