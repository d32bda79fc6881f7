`timescale 1ns / 1ps

module tru_tb_axi
  import tru_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  output logic        awvalid,
  output logic [11:0] awaddr,
  output logic        wvalid,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        bready,
  output logic        arvalid,
  output logic [11:0] araddr,
  output logic        rready,
  input  logic        awready,
  input  logic        wready,
  input  logic        bvalid,
  input  logic [1:0]  bresp,
  input  logic        arready,
  input  logic        rvalid,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  localparam int TIMEOUT = 400;                // clk_cfg cycles for one handshake

  int  reset_edges;
  int  edges_after_reset;                     // rising edges since rst_n rose
  bit  write_address_done;
  bit  write_data_done;
  int  writes_open;
  int  reads_open;
  bit  b_stalled;
  bit  r_stalled;
  logic [1:0]  b_held;
  logic [1:0]  r_held_resp;
  logic [31:0] r_held_data;
  bit  address_now;
  bit  data_now;
  int  open_writes;
  int  open_reads;

  initial begin
    awvalid = 0;
    wvalid = 0;
    bready = 0;
    arvalid = 0;
    rready = 0;
    awaddr = 0;
    wdata = 0;
    wstrb = 0;
    araddr = 0;
    reset_edges = 0;
    edges_after_reset = 0;
    write_address_done = 0;
    write_data_done = 0;
    writes_open = 0;
    reads_open = 0;
    b_stalled = 0;
    r_stalled = 0;
  end

  // WRITE
  // Requests change at the falling edge of clk and handshakes are judged at the
  // rising edge, so no drive can race the slave's clocked logic.
  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       output logic [1:0] response,
                       input int address_delay = 0, input int data_delay = 0, input int ready_delay = 0,
                       input bit immediate = 0);
    int address_wait = address_delay;
    int data_wait = data_delay;
    int ready_wait = ready_delay;
    bit address_done = 0;
    bit data_done = 0;
    int guard = 0;

    response = 2'bxx;
    if (!immediate) begin
      @(negedge clk);
    end
    while (!(address_done && data_done)) begin
      awvalid = !address_done && address_wait == 0;
      awaddr = awvalid ? address : 12'($urandom);
      wvalid = !data_done && data_wait == 0;
      wdata = wvalid ? data : $urandom;
      wstrb = wvalid ? strobe : 4'($urandom);
      bready = 0;
      @(posedge clk);
      if (awvalid && awready) address_done = 1;
      if (wvalid && wready) data_done = 1;
      if (address_wait > 0) address_wait--;
      if (data_wait > 0) data_wait--;
      guard++;
      @(negedge clk);
      if (guard > TIMEOUT) begin
        report::fail($sformatf("AXI write to %h not accepted (awready/wready low)", address));
        awvalid = 0;
        wvalid = 0;
        return;
      end
    end
    awvalid = 0;
    wvalid = 0;
    guard = 0;
    forever begin
      bready = (ready_wait == 0);
      @(posedge clk);
      if (bvalid && bready) break;
      if (ready_wait > 0) ready_wait--;
      guard++;
      @(negedge clk);
      if (guard > TIMEOUT) begin
        report::fail($sformatf("AXI write to %h got no response", address));
        bready = 0;
        return;
      end
    end
    response = bresp;
    @(negedge clk);
    bready = 0;
  endtask

  // READ
  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                      input int address_delay = 0, input int ready_delay = 0, input bit immediate = 0);
    int address_wait = address_delay;
    int ready_wait = ready_delay;
    int guard = 0;

    data = 'x;
    response = 2'bxx;
    if (!immediate) begin
      @(negedge clk);
    end
    forever begin
      arvalid = (address_wait == 0);
      araddr = arvalid ? address : 12'($urandom);
      rready = 0;
      @(posedge clk);
      if (arvalid && arready) break;
      if (address_wait > 0) address_wait--;
      guard++;
      @(negedge clk);
      if (guard > TIMEOUT) begin
        report::fail($sformatf("AXI read of %h not accepted (arready low)", address));
        arvalid = 0;
        return;
      end
    end
    @(negedge clk);
    arvalid = 0;
    guard = 0;
    forever begin
      rready = (ready_wait == 0);
      @(posedge clk);
      if (rvalid && rready) break;
      if (ready_wait > 0) ready_wait--;
      guard++;
      @(negedge clk);
      if (guard > TIMEOUT) begin
        report::fail($sformatf("AXI read of %h got no data", address));
        rready = 0;
        return;
      end
    end
    data = rdata;
    response = rresp;
    @(negedge clk);
    rready = 0;
  endtask

  // PROTOCOL CHECKS
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_edges <= reset_edges + 1;
      if (reset_edges >= 2 && (awready || wready || arready || bvalid || rvalid)) begin
        report::fail($sformatf("AXI outputs active during the configuration reset (awready %0d wready %0d arready %0d bvalid %0d rvalid %0d)",
                               awready, wready, arready, bvalid, rvalid));
      end
      write_address_done <= 0;
      write_data_done <= 0;
      writes_open <= 0;
      reads_open <= 0;
      b_stalled <= 0;
      r_stalled <= 0;
      edges_after_reset <= 0;
    end else begin
      reset_edges <= 0;
      // The second rising edge after rst_n rises is the last one in reset.
      if (edges_after_reset < 2) begin
        if ((awvalid && awready) || (wvalid && wready) || (arvalid && arready) || bvalid || rvalid) begin
          report::fail($sformatf("AXI transfer at rising edge %0d after the configuration reset, which is still in reset (awready %0d wready %0d arready %0d bvalid %0d rvalid %0d)",
                                 edges_after_reset + 1, awready, wready, arready, bvalid, rvalid));
        end
        edges_after_reset <= edges_after_reset + 1;
      end
      if ($isunknown({awready, wready, arready, bvalid, rvalid})) begin
        report::fail("AXI control output unknown");
      end
      if (bvalid && $isunknown(bresp) || rvalid && $isunknown({rresp, rdata})) begin
        report::fail("AXI response unknown while valid");
      end

      if (b_stalled && (!bvalid || bresp != b_held)) begin
        report::fail("AXI write response changed before bready");
      end
      if (r_stalled && (!rvalid || rresp != r_held_resp || rdata != r_held_data)) begin
        report::fail("AXI read response changed before rready");
      end
      b_stalled <= bvalid && !bready;
      b_held <= bresp;
      r_stalled <= rvalid && !rready;
      r_held_resp <= rresp;
      r_held_data <= rdata;

      // A write is performed once both its address and its data are held.
      address_now = write_address_done || (awvalid && awready);
      data_now = write_data_done || (wvalid && wready);
      open_writes = writes_open;
      if (address_now && data_now) begin
        open_writes++;
        address_now = 0;
        data_now = 0;
      end
      if (bvalid && writes_open == 0) begin
        report::fail("AXI bvalid without a write whose address and data were both accepted");
      end
      if (bvalid && bready) begin
        open_writes--;
      end
      write_address_done <= address_now;
      write_data_done <= data_now;
      writes_open <= open_writes;

      open_reads = reads_open + ((arvalid && arready) ? 1 : 0);
      if (rvalid && reads_open == 0) begin
        report::fail("AXI rvalid without an accepted read");
      end
      if (rvalid && rready) begin
        open_reads--;
      end
      reads_open <= open_reads;
    end
  end

endmodule
