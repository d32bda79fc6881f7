`timescale 1ps / 1ps

module tru_xcheck_tb;
  import tru_pkg::*;

  localparam int CORE_HIGH_PS = 471;
  localparam int CORE_LOW_PS = 472;
  localparam int RESET_CYCLES = 16;
  localparam int CHECK_CYCLES = 500;
  localparam int LINK_DELAY = 8;                 // remote answers lp_state_req after this many cycles
  localparam logic [11:0] STATUS_ADDRESS = 12'h020;

  // UNIT PORTS
  logic         clk_core;
  logic         clk_cfg;
  logic         rst_core_n;
  logic         rst_cfg_n;
  logic         fab_req_valid;
  logic [63:0]  fab_req_hdr;
  logic [2:0]   fab_req_credit;
  logic         fab_srsp_valid;
  logic [63:0]  fab_srsp_hdr;
  logic         fab_srsp_credit;
  logic         fab_out_valid;
  logic [63:0]  fab_out_hdr;
  logic         fab_out_credit;
  logic         fab_rdata_valid;
  logic [255:0] fab_rdata;
  logic [25:0]  fab_rdata_id;
  logic         fab_rdata_half;
  logic         fab_rdata_credit;
  logic         lp_valid;
  logic [255:0] lp_data;
  logic         pl_trdy;
  logic         pl_valid;
  logic [255:0] pl_data;
  logic         pl_beat;
  logic [7:0]   pl_tag;
  logic         pl_half;
  logic         pl_crd_valid;
  logic [1:0]   pl_crd_class;
  logic [2:0]   pl_crd_count;
  logic         pl_wbc_valid;
  logic [4:0]   pl_wbc_id;
  logic [3:0]   lp_state_req;
  logic [3:0]   pl_state_sts;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [11:0]  axi_awaddr;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [11:0]  axi_araddr;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         scan_en;
  logic         test_mode;
  logic [23:0]  scan_in;
  logic [23:0]  scan_out;

  tru_top dut (.*);

  // CLOCKS
  // Both clocks change in one process, so a rising edge of clk_cfg falls in the
  // same delta cycle as the clk_core edge that it is aligned with.
  initial begin
    clk_core = 1'b0;
    clk_cfg = 1'b0;
    forever begin
      #CORE_LOW_PS;
      clk_core = 1'b1;
      clk_cfg = !clk_cfg;
      #CORE_HIGH_PS;
      clk_core = 1'b0;
    end
  end

  // IDLE INPUTS
  initial begin
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    fab_req_valid = 1'b0;
    fab_req_hdr = '0;
    fab_srsp_valid = 1'b0;
    fab_srsp_hdr = '0;
    fab_out_credit = 1'b0;
    fab_rdata_credit = 1'b0;
    pl_trdy = 1'b1;
    pl_valid = 1'b0;
    pl_data = '0;
    pl_beat = 1'b0;
    pl_tag = '0;
    pl_half = 1'b0;
    pl_crd_valid = 1'b0;
    pl_crd_class = '0;
    pl_crd_count = '0;
    pl_wbc_valid = 1'b0;
    pl_wbc_id = '0;
    pl_state_sts = LINK_RESET;
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b1;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
  end

  // CONTROL OUTPUTS
  // Every output except the data fields, which are checked only while their valid is high.
  function automatic bit unknown(input logic [255:0] value);
    return (^value) === 1'bx;
  endfunction

  int cycle;
  int failures;

  task automatic expect_known(input string name, input logic [255:0] value, input int width);
    string text;
    if (unknown(value)) begin
      failures++;
      if (failures <= 20) begin
        text = "";
        for (int i = width - 1; i >= 0; i--) begin
          text = {text, $sformatf("%b", value[i])};
        end
        $display("XCHECK cycle %0d: %s = %0d'b%s", cycle, name, width, text);
      end
    end
  endtask

  task automatic check_outputs();
    expect_known("lp_valid", 256'(lp_valid), 1);
    expect_known("lp_state_req", 256'(lp_state_req), 4);
    expect_known("fab_req_credit", 256'(fab_req_credit), 3);
    expect_known("fab_srsp_credit", 256'(fab_srsp_credit), 1);
    expect_known("fab_out_valid", 256'(fab_out_valid), 1);
    expect_known("fab_rdata_valid", 256'(fab_rdata_valid), 1);
    expect_known("axi_awready", 256'(axi_awready), 1);
    expect_known("axi_wready", 256'(axi_wready), 1);
    expect_known("axi_bvalid", 256'(axi_bvalid), 1);
    expect_known("axi_bresp", 256'(axi_bresp), 2);
    expect_known("axi_arready", 256'(axi_arready), 1);
    expect_known("axi_rvalid", 256'(axi_rvalid), 1);
    expect_known("axi_rresp", 256'(axi_rresp), 2);

    if (lp_valid === 1'b1) begin
      expect_known("lp_data", lp_data, 256);
    end
    if (fab_out_valid === 1'b1) begin
      expect_known("fab_out_hdr", 256'(fab_out_hdr), 64);
    end
    if (fab_rdata_valid === 1'b1) begin
      expect_known("fab_rdata", fab_rdata, 256);
      expect_known("fab_rdata_id", 256'(fab_rdata_id), 26);
      expect_known("fab_rdata_half", 256'(fab_rdata_half), 1);
    end
    if (axi_rvalid === 1'b1) begin
      expect_known("axi_rdata", 256'(axi_rdata), 32);
    end
  endtask

  // REMOTE LINK STATE
  int request_cycles;
  int link_up_cycle;

  task automatic drive_link();
    if (lp_state_req === LINK_ACTIVE) begin
      request_cycles++;
    end else begin
      request_cycles = 0;
    end
    pl_state_sts = (request_cycles >= LINK_DELAY) ? LINK_ACTIVE : LINK_RESET;
    if (link_up_cycle < 0 && pl_state_sts == LINK_ACTIVE) begin
      link_up_cycle = cycle;
    end
  endtask

  // STATUS READ
  // Steps run at the clk_core falling edges after which clk_cfg rises.
  typedef enum {READ_WAIT, READ_ADDRESS, READ_DATA, READ_DONE} read_state_t;
  read_state_t read_state;
  bit address_taken;
  int read_cycle;
  logic [31:0] status_value;
  logic [1:0] status_response;

  task automatic drive_read();
    case (read_state)
      READ_WAIT: begin
        if (link_up_cycle >= 0 && cycle >= link_up_cycle + 20) begin
          axi_araddr = STATUS_ADDRESS;
          axi_arvalid = 1'b1;
          read_state = READ_ADDRESS;
        end
      end
      READ_ADDRESS: begin
        if (address_taken) begin
          axi_arvalid = 1'b0;
          axi_araddr = '0;
          read_state = READ_DATA;
        end
      end
      READ_DATA: begin
        if (axi_rvalid === 1'b1) begin
          status_value = axi_rdata;
          status_response = axi_rresp;
          read_cycle = cycle;
          read_state = READ_DONE;
        end
      end
      default: ;
    endcase
    address_taken = axi_arvalid && axi_arready === 1'b1;
  endtask

  // ACTIVITY
  int credit_pulses;
  int flits;

  task automatic count_activity();
    for (int k = 0; k < 3; k++) begin
      credit_pulses += int'(fab_req_credit[k] === 1'b1);
    end
    credit_pulses += int'(fab_srsp_credit === 1'b1);
    flits += int'(lp_valid === 1'b1 && pl_trdy);
  endtask

  // SEQUENCE
  // Outputs settle after the rising edge, so they are checked and the inputs
  // changed at the falling edge.
  initial begin
    cycle = 0;
    failures = 0;
    request_cycles = 0;
    link_up_cycle = -1;
    read_state = READ_WAIT;
    address_taken = 1'b0;
    read_cycle = -1;
    credit_pulses = 0;
    flits = 0;

    repeat (RESET_CYCLES) @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;

    for (cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      check_outputs();
      count_activity();
      drive_link();
      if (!clk_cfg) begin
        drive_read();
      end
      @(negedge clk_core);
    end

    $display("XCHECK pl_state_sts active from cycle %0d, STATUS read 0x%08h response %0d at cycle %0d",
             link_up_cycle, status_value, status_response, read_cycle);
    $display("XCHECK %0d fabric credit pulses, %0d flits sent", credit_pulses, flits);
    if (link_up_cycle < 0) begin
      $fatal(1, "XCHECK FAIL: the link never became active");
    end
    if (read_state != READ_DONE || status_response !== 2'b00 || status_value[0] !== 1'b1) begin
      $fatal(1, "XCHECK FAIL: the STATUS read did not return OKAY with the link active");
    end
    if (failures > 0) begin
      $fatal(1, "XCHECK FAIL: %0d unknown output values in %0d cycles after reset", failures, CHECK_CYCLES);
    end
    $display("XCHECK PASS: no control output unknown in %0d cycles after reset", CHECK_CYCLES);
    $finish;
  end

endmodule
