// AXI4 slave memory with the interface's burst, region and ordering checks
`timescale 1ns/1ps
module bgs_axi_mem
  import bgs_top_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         arvalid,
  output logic         arready,
  input  logic [1:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  output logic         rvalid,
  input  logic         rready,
  output logic [1:0]   rid,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,

  input  logic         awvalid,
  output logic         awready,
  input  logic [1:0]   awid,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic         wvalid,
  output logic         wready,
  input  logic [255:0] wdata,
  input  logic         wlast,
  output logic         bvalid,
  input  logic         bready,
  output logic [1:0]   bid,
  output logic [1:0]   bresp
);

  // knobs set by the test
  int ready_pct = 80;
  int latency_min = 20;
  int latency_max = 60;
  bit stall = 0;
  int prefer_id = -1;
  bit check_data = 1;
  bit scramble = 0;

  // R return mode: beats of the ready IDs interleaved at random, or each burst whole in
  // the order of the AR requests after a fixed latency. ack_latency fixes the B delay after
  // the last W beat when it is not negative.
  bit whole_bursts = 0;
  int read_latency = 40;
  int ack_latency = -1;

  // memory, and the error response (SLVERR or DECERR) of chosen addresses, indexed by
  // model (byte address / 32)
  logic [255:0] mem [longint];
  logic [1:0] error_read [longint];
  logic [1:0] error_write [longint];

  // frames scheduled per lane, and the expected write data from the reference model
  bgs_frame frames [4][$];
  logic [255:0] expect_write [4][$];

  // counters the register block must match
  int read_errors [4];
  int write_errors [4];
  longint models_written [4];
  longint models_acked [4];
  int errors = 0;
  longint cycle = 0;
  longint read_beats = 0;
  longint write_beats = 0;
  longint rready_low = 0;

  // read and write progress per lane
  int read_frame [4];
  int read_burst [4];
  int write_frame [4];
  int write_burst [4];

  typedef struct {
    int          lane;
    logic [39:0] addr;
    int          len;
    int          beat;
    longint      due;
    logic [1:0]  resp;
  } burst_t;

  burst_t read_pending [4][$];
  burst_t write_pending [$];
  burst_t ack_pending [4][$];
  longint read_history [4][$];
  int read_order [$];

  // held outputs and the last sampled inputs
  logic         ar_seen_valid;
  logic [43:0]  ar_seen;
  logic         aw_seen_valid;
  logic [43:0]  aw_seen;
  logic         w_seen_valid;
  logic [256:0] w_seen;
  bit           w_in_burst = 0;
  int           rst_cycles = 0;
  int           run_cycles = 0;

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL axi t=%0t: %s", $realtime, text);
  endfunction

  function automatic logic [255:0] read_word(logic [39:0] addr);
    longint index = longint'(addr >> 5);
    if (mem.exists(index))
      return mem[index];
    return '0;
  endfunction

  function automatic bit chance(int pct);
    return ($urandom_range(99) < pct);
  endfunction

  function automatic void clear_all();
    for (int lane = 0; lane < 4; lane++) begin
      frames[lane].delete();
      expect_write[lane].delete();
      read_pending[lane].delete();
      ack_pending[lane].delete();
      read_history[lane].delete();
      read_frame[lane] = 0;
      read_burst[lane] = 0;
      write_frame[lane] = 0;
      write_burst[lane] = 0;
      models_written[lane] = 0;
      models_acked[lane] = 0;
      read_errors[lane] = 0;
      write_errors[lane] = 0;
    end
    write_pending.delete();
    read_order.delete();
  endfunction

  initial clear_all();

  // frame scheduling from the test
  function automatic void add_frame(bgs_frame frame);
    int lane = frame.lane;
    longint start = 0;
    foreach (frames[lane][i])
      start += frames[lane][i].written;
    frame.write_start = start;
    frames[lane].push_back(frame);
  endfunction

  // write starts are sums of the earlier frames' counts, which change when a frame is cut
  function automatic longint write_start_of(int lane, int index);
    longint start = 0;
    for (int i = 0; i < index; i++)
      start += frames[lane][i].written;
    return start;
  endfunction

  function automatic int burst_len(int count, int burst);
    int left = count - 8 * burst;
    return (left > 8 ? 8 : left) - 1;
  endfunction

  // AR against the lane's frame sequence
  function automatic void check_read(int lane, logic [39:0] addr, int len);
    int index = read_frame[lane];
    int burst = read_burst[lane];
    forever begin
      bgs_frame frame;
      if (index >= frames[lane].size()) begin
        fail($sformatf("lane %0d read 0x%010h len %0d with no frame open", lane, addr, len));
        return;
      end
      frame = frames[lane][index];
      if (!frame.init && burst * 8 < frame.models && addr == frame.base + 40'(256 * burst))
        break;
      if (!frame.init && burst * 8 < frame.models && !frame.cut) begin
        fail($sformatf("lane %0d frame %0d read 0x%010h, expected 0x%010h (burst %0d)",
                       lane, frame.number, addr, frame.base + 40'(256 * burst), burst));
        return;
      end
      index++;
      burst = 0;
    end
    // A cut frame may end its reads with a short burst, after which it reads no more.
    if (frames[lane][index].cut && len < burst_len(frames[lane][index].models, burst)) begin
      read_frame[lane] = index;
      read_burst[lane] = (frames[lane][index].models + 7) / 8;
      if (burst == 0 && models_acked[lane] != write_start_of(lane, index))
        fail($sformatf("lane %0d frame %0d first read with %0d of %0d earlier writes acknowledged",
                       lane, frames[lane][index].number, models_acked[lane],
                       write_start_of(lane, index)));
      return;
    end
    if (len != burst_len(frames[lane][index].models, burst))
      fail($sformatf("lane %0d frame %0d read burst %0d has len %0d, expected %0d", lane,
                     frames[lane][index].number, burst, len,
                     burst_len(frames[lane][index].models, burst)));
    if (burst == 0 && models_acked[lane] != write_start_of(lane, index))
      fail($sformatf("lane %0d frame %0d first read with %0d of %0d earlier writes acknowledged",
                     lane, frames[lane][index].number, models_acked[lane],
                     write_start_of(lane, index)));
    read_frame[lane] = index;
    read_burst[lane] = burst + 1;
  endfunction

  // AW against the lane's frame sequence
  function automatic void check_write(int lane, logic [39:0] addr, int len);
    int index = write_frame[lane];
    int burst = write_burst[lane];
    bgs_frame frame;
    while (index < frames[lane].size() && burst * 8 >= frames[lane][index].written) begin
      index++;
      burst = 0;
    end
    if (index >= frames[lane].size()) begin
      fail($sformatf("lane %0d write 0x%010h len %0d beyond every scheduled frame", lane,
                     addr, len));
      return;
    end
    frame = frames[lane][index];
    if (addr != frame.base + 40'(256 * burst) || len != burst_len(frame.written, burst))
      fail($sformatf("lane %0d frame %0d write 0x%010h len %0d, expected 0x%010h len %0d",
                     lane, frame.number, addr, len, frame.base + 40'(256 * burst),
                     burst_len(frame.written, burst)));
    write_frame[lane] = index;
    write_burst[lane] = burst + 1;
  endfunction

  // The shared R write queue drains at least two beats in three cycles, so it can hold
  // more than four entries only after five or more beats in the last 32 cycles.
  function automatic bit rready_low_allowed();
    int beats = 0;
    for (int lane = 0; lane < 4; lane++)
      beats += read_history[lane].size();
    return beats >= 5;
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (scramble) begin
      {arready, awready, wready, rvalid, bvalid, rid, rresp, rlast, bid, bresp} <= 14'($urandom);
      rdata <= {8{$urandom}};
    end else if (!rst_n) begin
      rst_cycles++;
      run_cycles = 0;
      if (rst_cycles == 1)
        clear_all();
      arready <= 0;
      awready <= 0;
      wready <= 0;
      rvalid <= 0;
      bvalid <= 0;
      rid <= 0;
      rdata <= 0;
      rresp <= 0;
      rlast <= 0;
      bid <= 0;
      bresp <= 0;
      ar_seen_valid = 0;
      aw_seen_valid = 0;
      w_seen_valid = 0;
      w_in_burst = 0;
      if (rst_cycles > 8) begin
        if (arvalid || awvalid || wvalid)
          fail("AXI4 valid output high during rst_n");
        if (rready || bready)
          fail("rready or bready high during rst_n");
      end
    end else begin
      rst_cycles = 0;
      run_cycles++;

      // source stability while not accepted
      if (ar_seen_valid && !(arvalid && {arid, araddr, arlen[1:0]} == ar_seen))
        fail("AR changed or dropped before arready");
      if (aw_seen_valid && !(awvalid && {awid, awaddr, awlen[1:0]} == aw_seen))
        fail("AW changed or dropped before awready");
      if (w_seen_valid && !(wvalid && {wlast, wdata} == w_seen))
        fail("W changed or dropped before wready");
      if (w_in_burst && !wvalid)
        fail("gap in a W burst");
      if (run_cycles > 8 && !bready)
        fail("bready low out of reset");

      for (int lane = 0; lane < 4; lane++)
        while (read_history[lane].size() > 0 && read_history[lane][0] < cycle - 32)
          void'(read_history[lane].pop_front());
      if (!rready && !rready_low_allowed() && run_cycles > 8)
        fail("rready low with no write queue near full");

      // AR
      if (arvalid && arready) begin
        burst_t burst;
        if (arlen > 7)
          fail($sformatf("arlen %0d", arlen));
        if (araddr[7:0] != 0)
          fail($sformatf("araddr 0x%010h not on a 256-byte boundary", araddr));
        check_read(arid, araddr, arlen);
        burst.lane = arid;
        burst.addr = araddr;
        burst.len = arlen;
        burst.beat = 0;
        if (whole_bursts)
          burst.due = cycle + read_latency;
        else
          burst.due = cycle + $urandom_range(latency_max, latency_min);
        burst.resp = 2'b00;
        read_pending[arid].push_back(burst);
        read_order.push_back(arid);
      end
      ar_seen_valid = arvalid && !arready;
      ar_seen = {arid, araddr, arlen[1:0]};

      // AW
      if (awvalid && awready) begin
        burst_t burst;
        if (awlen > 7)
          fail($sformatf("awlen %0d", awlen));
        if (awaddr[7:0] != 0)
          fail($sformatf("awaddr 0x%010h not on a 256-byte boundary", awaddr));
        check_write(awid, awaddr, awlen);
        burst.lane = awid;
        burst.addr = awaddr;
        burst.len = awlen;
        burst.beat = 0;
        burst.due = 0;
        burst.resp = 2'b00;
        write_pending.push_back(burst);
      end
      aw_seen_valid = awvalid && !awready;
      aw_seen = {awid, awaddr, awlen[1:0]};

      // W
      if (wvalid && wready) begin
        burst_t burst;
        longint index;
        int lane;
        burst = write_pending[0];
        index = longint'((burst.addr >> 5) + burst.beat);
        lane = burst.lane;
        if (wlast != (burst.beat == burst.len))
          fail($sformatf("lane %0d wlast %0b on beat %0d of len %0d", lane, wlast, burst.beat,
                         burst.len));
        if (check_data) begin
          if (expect_write[lane].size() == 0)
            fail($sformatf("lane %0d wrote model at 0x%010h with none expected", lane,
                           index << 5));
          else begin
            logic [255:0] expected;
            expected = expect_write[lane].pop_front();
            if (wdata !== expected)
              fail($sformatf("lane %0d model at 0x%010h (model %0d of the lane's writes)\n  got      %064h\n  expected %064h",
                             lane, index << 5, models_written[lane], wdata, expected));
          end
        end
        mem[index] = wdata;
        if (error_write.exists(index) && burst.resp == 2'b00)
          burst.resp = error_write[index];
        models_written[lane]++;
        burst.beat++;
        write_pending[0] = burst;
        if (burst.beat > burst.len) begin
          if (ack_latency >= 0)
            burst.due = cycle + ack_latency;
          else
            burst.due = cycle + $urandom_range(latency_max / 2, latency_min / 2);
          ack_pending[lane].push_back(burst);
          void'(write_pending.pop_front());
        end
      end
      w_seen_valid = wvalid && !wready;
      w_seen = {wlast, wdata};
      if (wvalid && wready)
        w_in_burst = !wlast;

      // R
      if (!rready)
        rready_low++;
      if (rvalid && rready)
        read_beats++;
      if (wvalid && wready)
        write_beats++;
      if (rvalid && rready) begin
        burst_t burst;
        burst = read_pending[rid][0];
        read_history[rid].push_back(cycle);
        burst.beat++;
        if (burst.beat > burst.len) begin
          void'(read_pending[rid].pop_front());
          foreach (read_order[i])
            if (read_order[i] == rid) begin
              read_order.delete(i);
              break;
            end
        end else
          read_pending[rid][0] = burst;
      end
      if (!rvalid || rready) begin
        int ready_lanes[$];
        int lane;
        ready_lanes.delete();
        if (whole_bursts) begin
          if (read_order.size() > 0 && read_pending[read_order[0]][0].due <= cycle)
            ready_lanes.push_back(read_order[0]);
        end else begin
          for (int id = 0; id < 4; id++)
            if (read_pending[id].size() > 0 && read_pending[id][0].due <= cycle)
              ready_lanes.push_back(id);
        end
        if (stall || ready_lanes.size() == 0)
          rvalid <= 0;
        else begin
          burst_t burst;
          longint index;
          lane = ready_lanes[$urandom_range(ready_lanes.size() - 1)];
          foreach (ready_lanes[i])
            if (ready_lanes[i] == prefer_id)
              lane = prefer_id;
          burst = read_pending[lane][0];
          index = longint'((burst.addr >> 5) + burst.beat);
          rvalid <= 1;
          rid <= 2'(lane);
          rdata <= read_word(burst.addr + 40'(32 * burst.beat));
          rresp <= error_read.exists(index) ? error_read[index] : 2'b00;
          rlast <= (burst.beat == burst.len);
          if (error_read.exists(index))
            read_errors[lane]++;
        end
      end

      // B
      if (bvalid && bready) begin
        burst_t burst;
        burst = ack_pending[bid][0];
        models_acked[bid] += burst.len + 1;
        void'(ack_pending[bid].pop_front());
      end
      if (!bvalid || bready) begin
        int ready_lanes[$];
        ready_lanes.delete();
        for (int id = 0; id < 4; id++)
          if (ack_pending[id].size() > 0 && (ack_pending[id][0].due) <= cycle)
            ready_lanes.push_back(id);
        if (ready_lanes.size() == 0)
          bvalid <= 0;
        else begin
          int lane;
          logic [1:0] resp;
          lane = ready_lanes[$urandom_range(ready_lanes.size() - 1)];
          resp = ack_pending[lane][0].resp;
          bvalid <= 1;
          bid <= 2'(lane);
          bresp <= resp;
          if (resp != 2'b00)
            write_errors[lane]++;
        end
      end

      // ready choices for the next cycle
      arready <= chance(ready_pct);
      awready <= chance(ready_pct);
      wready <= chance(ready_pct) && write_pending.size() > 0;
    end
  end

endmodule
