// ============================================================================
// ofb_tb_ahb.sv : AHB-Lite master and bus model
// ============================================================================

`timescale 1ns/1ps

module ofb_tb_ahb (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);

  import ofb_tb_pkg::*;

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] BUSY   = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ    = 2'b11;
  localparam int WAIT_LIMIT = 4000;

  function automatic bit busy();
    return request;
  endfunction

  // One slave on the bus: outside this slave's data phase the bus drives
  // hready high, as it does after another slave's transfer.
  bit data_phase = 0;
  assign hready = data_phase ? hreadyout : 1'b1;

  int transfers = 0;
  bit trace = 0;

  // A master that hresetn resets never waits for a response across the
  // reset. With drop_at_reset set, a single transfer whose data phase is
  // open at an edge that sees the pin low is given up: it ends as
  // AHB_ABORTED once the slave has closed the data phase or an edge has
  // seen the pin high again, so the next one can start in the first cycle
  // after the reset.
  bit drop_at_reset = 0;
  bit in_reset = 0;

  always @(posedge hclk) in_reset = (hresetn !== 1'b1);

  initial trace = $test$plusargs("ahb_trace");

  always @(posedge hclk)
    if (trace)
      $display("AHB %0t hresetn %b hsel %b htrans %b haddr %03h hwrite %b hready %b | hreadyout %b hresp %b hrdata %08h",
               $time, hresetn, hsel, htrans, haddr, hwrite, hready, hreadyout, hresp, hrdata);

  initial begin
    hsel   = 1'b0;
    haddr  = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize  = 3'd2;
    hburst = 3'd0;
    hprot  = 4'b0011;
    hwdata = '0;
  end

  task automatic go_idle();
    hsel   = 1'b0;
    htrans = IDLE;
    hwrite = 1'b0;
  endtask

  logic [1:0] next_trans = NONSEQ;

  task automatic address_phase(bit write, logic [11:0] addr, logic [2:0] size);
    hsel   = 1'b1;
    htrans = next_trans;
    haddr  = addr;
    hwrite = write;
    hsize  = size;
    hburst = 3'(prng_range(0, 1));
    hprot  = 4'(prng_range(0, 15));
  endtask

  // --------------------------------------------------------------------------
  // Single transfer
  // --------------------------------------------------------------------------
  // One process carries out every single transfer; callers post a request
  // and wait. Tasks with delays are inlined at each call, so this keeps the
  // bench small to build.
  bit          request  = 0;
  bit          req_write;
  logic [11:0] req_addr;
  logic [31:0] req_wdata;
  logic [2:0]  req_size;
  bit          req_immediate;
  logic [31:0] rsp_data;
  ahb_resp_e   rsp_resp;
  int          rsp_waits;

  // Starts at the next falling edge of hclk, or at once with immediate set
  // (the caller is then at a falling edge). Returns at a falling edge.
  task automatic access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                        input logic [2:0] size, input bit immediate,
                        output logic [31:0] rdata, output ahb_resp_e resp, output int waits);
    wait (request == 0);
    req_write = write;
    req_addr = addr;
    req_wdata = wdata;
    req_size = size;
    req_immediate = immediate;
    request = 1;
    wait (request == 0);
    rdata = rsp_data;
    resp = rsp_resp;
    waits = rsp_waits;
  endtask

  initial forever begin
    wait (request == 1);
    serve();
    request = 0;
  end

  task automatic serve();
    bit error_first = 0;
    rsp_data  = '0;
    rsp_waits = 0;
    rsp_resp  = AHB_ABORTED;
    if (!req_immediate) @(negedge hclk);
    data_phase = 0;
    address_phase(req_write, req_addr, req_size);
    @(negedge hclk);
    go_idle();
    data_phase = 1;
    hwdata = req_write ? req_wdata : 32'(prng_next());
    forever begin
      if (drop_at_reset && in_reset) begin
        while (hreadyout !== 1'b1 && in_reset) @(negedge hclk);
        data_phase = 0;
        return;
      end
      if (hreadyout === 1'b1) begin
        rsp_data = hrdata;
        if (hresp === 1'b1) begin
          rsp_resp = AHB_ERROR;
          if (!error_first)
            fail($sformatf("AHB 0x%03h: ERROR response without its first cycle", req_addr));
        end else begin
          rsp_resp = AHB_OKAY;
          if (error_first)
            fail($sformatf("AHB 0x%03h: ERROR first cycle followed by OKAY", req_addr));
        end
        break;
      end
      if (hresp === 1'b1) error_first = 1;
      else if (error_first)
        fail($sformatf("AHB 0x%03h: ERROR first cycle not followed by the second", req_addr));
      rsp_waits++;
      if (rsp_waits > WAIT_LIMIT) begin
        fail($sformatf("AHB 0x%03h: hreadyout low for %0d cycles", req_addr, rsp_waits));
        data_phase = 0;
        return;
      end
      // A reset does not end the transfer: the slave completes an access
      // that it has captured once its reset is over.
      @(negedge hclk);
    end
    @(negedge hclk);
    data_phase = 0;
    transfers++;
  endtask

  // Checks a completed read against a value under a mask
  function automatic void check_read(logic [11:0] addr, logic [31:0] data, ahb_resp_e resp,
                                     logic [31:0] expected, logic [31:0] mask, string what);
    if (resp != AHB_OKAY)
      fail($sformatf("%s: read of 0x%03h got %s", what, addr, resp.name()));
    else if ((data & mask) != (expected & mask))
      fail($sformatf("%s: 0x%03h read %08h, expected %08h under mask %08h",
                     what, addr, data, expected, mask));
  endfunction

  task automatic read(input logic [11:0] addr, output logic [31:0] data, output ahb_resp_e resp);
    int waits;
    access(1'b0, addr, '0, 3'd2, 1'b0, data, resp, waits);
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] data, output ahb_resp_e resp);
    logic [31:0] unused;
    int waits;
    access(1'b1, addr, data, 3'd2, 1'b0, unused, resp, waits);
  endtask

  // Reads and expects OKAY with the given value under mask
  task automatic read_expect(input logic [11:0] addr, input logic [31:0] expected,
                             input logic [31:0] mask, input string what);
    logic [31:0] data;
    ahb_resp_e   resp;
    read(addr, data, resp);
    check_read(addr, data, resp, expected, mask, what);
  endtask

  task automatic write_expect(input logic [11:0] addr, input logic [31:0] data,
                              input ahb_resp_e expected, input string what);
    ahb_resp_e resp;
    write(addr, data, resp);
    if (resp != expected)
      fail($sformatf("%s: write of 0x%03h got %s, expected %s",
                     what, addr, resp.name(), expected.name()));
  endtask

  // --------------------------------------------------------------------------
  // Pipelined transfers
  // --------------------------------------------------------------------------
  // Each address phase overlaps the previous data phase, as a real master
  // issues them. Every transfer must complete with OKAY.
  // With burst set the beats after the first are SEQ of an INCR burst
  task automatic pipelined(input bit write_list [$], input logic [11:0] addr_list [$],
                           input logic [31:0] data_list [$], input bit burst,
                           output logic [31:0] read_list [$]);
    int count = addr_list.size();
    int waits;
    read_list.delete();
    @(negedge hclk);
    data_phase = 0;
    address_phase(write_list[0], addr_list[0], 3'd2);
    if (burst) hburst = 3'b001;
    @(negedge hclk);
    for (int i = 0; i < count; i++) begin
      data_phase = 1;
      hwdata = write_list[i] ? data_list[i] : 32'h0;
      if (i + 1 < count) begin
        address_phase(write_list[i + 1], addr_list[i + 1], 3'd2);
        if (burst) begin
          htrans = SEQ;
          hburst = 3'b001;
        end
      end else go_idle();
      waits = 0;
      while (hreadyout !== 1'b1) begin
        waits++;
        if (waits > WAIT_LIMIT) begin
          fail("AHB pipelined: hreadyout stuck low");
          data_phase = 0;
          go_idle();
          return;
        end
        @(negedge hclk);
      end
      if (hresp === 1'b1)
        fail($sformatf("AHB pipelined: transfer %0d to 0x%03h got ERROR", i, addr_list[i]));
      read_list.push_back(hrdata);
      @(negedge hclk);
    end
    data_phase = 0;
    transfers += count;
  endtask

  // --------------------------------------------------------------------------
  // Idle and busy transfers
  // --------------------------------------------------------------------------
  // An IDLE or BUSY transfer with the slave selected gets a zero wait OKAY.
  task automatic idle_selected(input logic [11:0] addr, input logic [1:0] trans);
    @(negedge hclk);
    data_phase = 0;
    hsel   = 1'b1;
    htrans = trans;
    haddr  = addr;
    hwrite = 1'b1;
    hsize  = 3'd2;
    @(negedge hclk);
    go_idle();
    data_phase = 1;
    if (hreadyout !== 1'b1 || hresp !== 1'b0)
      fail($sformatf("AHB IDLE to 0x%03h: response hreadyout %b hresp %b, expected zero wait OKAY",
                     addr, hreadyout, hresp));
    @(negedge hclk);
    data_phase = 0;
  endtask

  // A transfer with hsel low is for another slave and must change nothing.
  task automatic unselected_write(input logic [11:0] addr, input logic [31:0] data);
    @(negedge hclk);
    data_phase = 0;
    hsel   = 1'b0;
    htrans = NONSEQ;
    haddr  = addr;
    hwrite = 1'b1;
    hsize  = 3'd2;
    @(negedge hclk);
    go_idle();
    hwdata = data;
    @(negedge hclk);
  endtask

endmodule
