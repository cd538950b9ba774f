// AHB-Lite master for the register block, with the one-wait-state response checks
`timescale 1ns/1ps
module bgs_ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  int errors = 0;
  bit in_data = 0;
  int rst_cycles = 0;
  int run_cycles = 0;
  bit scramble = 0;
  bit trace = 0;

  initial trace = $test$plusargs("ahb_trace");

  assign hready = hreadyout;

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL ahb t=%0t: %s", $realtime, text);
  endfunction

  initial begin
    hsel = 0;
    haddr = 0;
    htrans = 0;
    hwrite = 0;
    hsize = 3'd2;
    hwdata = 0;
  end

  // Idle and reset response, sampled mid-cycle to stay clear of the transfer task's edges
  always @(negedge hclk) begin
    if (scramble) begin
      rst_cycles = 0;
      run_cycles = 0;
    end else if (!hresetn) begin
      if (trace)
        $display("ahb t=%0t: hresetn low, hreadyout %b hresp %b", $realtime, hreadyout, hresp);
      rst_cycles++;
      run_cycles = 0;
      if (rst_cycles > 4 && (hreadyout !== 1'b1 || hresp !== 1'b0))
        fail("hreadyout low or hresp ERROR during hresetn");
    end else begin
      rst_cycles = 0;
      run_cycles++;
      if (trace)
        $display("ahb t=%0t: hsel %b htrans %b haddr %03h hsize %0d | hreadyout %b hresp %b hrdata %08h",
                 $realtime, hsel, htrans, haddr, hsize, hreadyout, hresp, hrdata);
      if (run_cycles > 1 && !in_data && (hreadyout !== 1'b1 || hresp !== 1'b0))
        fail("hreadyout low or hresp ERROR with no transfer in its data phase");
    end
  end

  // Inputs change a little after the rising edge and outputs are sampled at the falling
  // edge, so no sample races the design's flops. A transfer starts just after a rising
  // edge and returns just after the edge that ends its data phase.
  localparam real SKEW = 0.2;

  // One process runs every transfer and the callers only post a request and wait. This
  // keeps a single copy of the protocol code, because Verilator inlines each task call
  // into its caller.
  logic [11:0] request_addr [2];
  bit          request_write [2];
  logic [2:0]  request_size;
  logic [31:0] request_wdata [2];
  bit          request_pair;
  logic [31:0] response_rdata [2];
  bit          response_error;
  int          issued = 0;
  int          served = 0;

  initial begin
    forever begin
      wait (issued != served);
      if (request_pair)
        run_pair();
      else
        run_single();
      served++;
    end
  end

  task automatic run_single();
    logic [11:0] addr = request_addr[0];
    logic [2:0] size = request_size;
    #(SKEW);
    hsel = 1;
    htrans = 2'b10;
    haddr = addr;
    hwrite = request_write[0];
    hsize = size;
    @(posedge hclk);
    #(SKEW);
    in_data = 1;
    hsel = 1'($urandom);
    htrans = 2'b00;
    haddr = 12'($urandom);
    hwrite = 1'($urandom);
    hwdata = request_wdata[0];
    @(negedge hclk);
    if (hreadyout !== 1'b0)
      fail($sformatf("no wait state on the transfer to 0x%03h", addr));
    if (hresp !== (size != 3'd2))
      fail($sformatf("hresp %b in the first data cycle of a size-%0d transfer to 0x%03h",
                     hresp, size, addr));
    @(negedge hclk);
    if (hreadyout !== 1'b1)
      fail($sformatf("hreadyout low in the second data cycle to 0x%03h", addr));
    if (hresp !== (size != 3'd2))
      fail($sformatf("hresp %b in the second data cycle of a size-%0d transfer to 0x%03h",
                     hresp, size, addr));
    response_rdata[0] = hrdata;
    response_error = hresp;
    @(posedge hclk);
    in_data = 0;
  endtask

  // The second address phase lies under the first data phase, so the second address is
  // held through the wait state and taken with hready high.
  task automatic run_pair();
    #(SKEW);
    hsel = 1;
    htrans = 2'b10;
    haddr = request_addr[0];
    hwrite = request_write[0];
    hsize = 3'd2;
    @(posedge hclk);
    #(SKEW);
    in_data = 1;
    haddr = request_addr[1];
    hwrite = request_write[1];
    hwdata = request_wdata[0];
    for (int i = 0; i < 2; i++) begin
      if (i == 1) begin
        @(posedge hclk);
        #(SKEW);
        hsel = 1'($urandom);
        htrans = 2'b00;
        haddr = 12'($urandom);
        hwrite = 1'($urandom);
        hwdata = request_wdata[1];
      end
      @(negedge hclk);
      if (hreadyout !== 1'b0 || hresp !== 1'b0)
        fail($sformatf("first data cycle of pipelined transfer %0d to 0x%03h: hreadyout %b hresp %b",
                       i, request_addr[i], hreadyout, hresp));
      @(negedge hclk);
      if (hreadyout !== 1'b1 || hresp !== 1'b0)
        fail($sformatf("second data cycle of pipelined transfer %0d to 0x%03h: hreadyout %b hresp %b",
                       i, request_addr[i], hreadyout, hresp));
      response_rdata[i] = hrdata;
    end
    @(posedge hclk);
    in_data = 0;
  endtask

  task automatic transfer(input logic [11:0] addr, input bit write, input logic [2:0] size,
                          input logic [31:0] wdata, output logic [31:0] rdata,
                          output bit error);
    request_addr[0] = addr;
    request_write[0] = write;
    request_size = size;
    request_wdata[0] = wdata;
    request_pair = 0;
    issued++;
    wait (served == issued);
    rdata = response_rdata[0];
    error = response_error;
  endtask

  task automatic transfer_pair(input logic [11:0] addr1, input bit write1,
                               input logic [31:0] wdata1, output logic [31:0] rdata1,
                               input logic [11:0] addr2, input bit write2,
                               input logic [31:0] wdata2, output logic [31:0] rdata2);
    request_addr = '{addr1, addr2};
    request_write = '{write1, write2};
    request_wdata = '{wdata1, wdata2};
    request_pair = 1;
    issued++;
    wait (served == issued);
    rdata1 = response_rdata[0];
    rdata2 = response_rdata[1];
  endtask

  // random inputs before the first reset
  task automatic scramble_cycles(input int cycles);
    scramble = 1;
    repeat (cycles) begin
      #(SKEW);
      {hsel, haddr, htrans, hwrite, hsize, hwdata} = 51'({$urandom, $urandom});
      @(posedge hclk);
    end
    #(SKEW);
    hsel = 0;
    htrans = 2'b00;
    hsize = 3'd2;
    scramble = 0;
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    transfer(addr, 1, 3'd2, data, rdata, error);
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] data);
    bit error;
    transfer(addr, 0, 3'd2, 32'($urandom), data, error);
  endtask

endmodule
