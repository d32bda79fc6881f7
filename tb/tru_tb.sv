`timescale 1ns / 1ps

module tru_tb;
  import tru_tb_pkg::*;
  import tru_tb_remote_pkg::*;
  import tru_tb_mesh_pkg::*;
  import tru_tb_cases_pkg::*;

  // CLOCKS AND RESETS
  real    period_ns;
  int     period_ps;
  logic   clk_core;
  logic   clk_cfg;
  logic   rst_core_n;
  logic   rst_cfg_n;
  longint cycle;
  bit     started;
  bit     ended;

  // UNIT PORTS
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
  logic [11:0]  axi_awaddr;
  logic         axi_wvalid;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bready;
  logic         axi_arvalid;
  logic [11:0]  axi_araddr;
  logic         axi_rready;
  logic         axi_awready;
  logic         axi_wready;
  logic         axi_bvalid;
  logic [1:0]   axi_bresp;
  logic         axi_arready;
  logic         axi_rvalid;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         scan_en;
  logic         test_mode;
  logic [23:0]  scan_in;
  logic [23:0]  scan_out;

  tru_top dut (
    .clk_core        (clk_core),
    .clk_cfg         (clk_cfg),
    .rst_core_n      (rst_core_n),
    .rst_cfg_n       (rst_cfg_n),
    .fab_req_valid   (fab_req_valid),
    .fab_req_hdr     (fab_req_hdr),
    .fab_req_credit  (fab_req_credit),
    .fab_srsp_valid  (fab_srsp_valid),
    .fab_srsp_hdr    (fab_srsp_hdr),
    .fab_srsp_credit (fab_srsp_credit),
    .fab_out_valid   (fab_out_valid),
    .fab_out_hdr     (fab_out_hdr),
    .fab_out_credit  (fab_out_credit),
    .fab_rdata_valid (fab_rdata_valid),
    .fab_rdata       (fab_rdata),
    .fab_rdata_id    (fab_rdata_id),
    .fab_rdata_half  (fab_rdata_half),
    .fab_rdata_credit(fab_rdata_credit),
    .lp_valid        (lp_valid),
    .lp_data         (lp_data),
    .pl_trdy         (pl_trdy),
    .pl_valid        (pl_valid),
    .pl_data         (pl_data),
    .pl_beat         (pl_beat),
    .pl_tag          (pl_tag),
    .pl_half         (pl_half),
    .pl_crd_valid    (pl_crd_valid),
    .pl_crd_class    (pl_crd_class),
    .pl_crd_count    (pl_crd_count),
    .pl_wbc_valid    (pl_wbc_valid),
    .pl_wbc_id       (pl_wbc_id),
    .lp_state_req    (lp_state_req),
    .pl_state_sts    (pl_state_sts),
    .axi_awvalid     (axi_awvalid),
    .axi_awaddr      (axi_awaddr),
    .axi_wvalid      (axi_wvalid),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_bready      (axi_bready),
    .axi_arvalid     (axi_arvalid),
    .axi_araddr      (axi_araddr),
    .axi_rready      (axi_rready),
    .axi_awready     (axi_awready),
    .axi_wready      (axi_wready),
    .axi_bvalid      (axi_bvalid),
    .axi_bresp       (axi_bresp),
    .axi_arready     (axi_arready),
    .axi_rvalid      (axi_rvalid),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  tru_tb_axi axi (
    .clk    (clk_cfg),
    .rst_n  (rst_cfg_n),
    .awvalid(axi_awvalid),
    .awaddr (axi_awaddr),
    .wvalid (axi_wvalid),
    .wdata  (axi_wdata),
    .wstrb  (axi_wstrb),
    .bready (axi_bready),
    .arvalid(axi_arvalid),
    .araddr (axi_araddr),
    .rready (axi_rready),
    .awready(axi_awready),
    .wready (axi_wready),
    .bvalid (axi_bvalid),
    .bresp  (axi_bresp),
    .arready(axi_arready),
    .rvalid (axi_rvalid),
    .rdata  (axi_rdata),
    .rresp  (axi_rresp)
  );

  // BENCH STATE
  random_source rnd;
  random_source remote_random;
  random_source mesh_random;
  board         sb;
  link_partner  remote;
  mesh_model    mesh;
  case_player   player;                        // drives the ports while a model case is replayed
  string        test_name;
  int           seed;
  longint       cycle_limit;
  bit           request_reset_held;            // lp_state_req must read 0 (LINK_EN is 0)
  int           tags_per_bank;
  longint       reset_end;                     // first core cycle out of reset
  bit           probe_reset_edges;

  initial begin
    clk_core = 0;
    clk_cfg = 0;
    rst_core_n = 0;
    rst_cfg_n = 0;
    cycle = 0;
    started = 0;
    ended = 0;
    request_reset_held = 0;
    probe_reset_edges = 0;
    reset_end = 0;
    cycle_limit = 20000;
    fab_req_valid = 0;
    fab_req_hdr = 0;
    fab_srsp_valid = 0;
    fab_srsp_hdr = 0;
    fab_out_credit = 0;
    fab_rdata_credit = 0;
    pl_trdy = 0;
    pl_valid = 0;
    pl_data = 0;
    pl_beat = 0;
    pl_tag = 0;
    pl_half = 0;
    pl_crd_valid = 0;
    pl_crd_class = 0;
    pl_crd_count = 0;
    pl_wbc_valid = 0;
    pl_wbc_id = 0;
    pl_state_sts = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    remote_pending = '0;
    mesh_pending = '0;
  end

  // CLOCK GENERATION
  // clk_cfg toggles on every rising edge of clk_core, so its rising edges are aligned.
  task automatic run_clocks();
    int high_ps = period_ps / 2;
    int low_ps = period_ps - high_ps;
    forever begin
      #(low_ps * 1ps);
      clk_core = 1;
      clk_cfg = !clk_cfg;
      #(high_ps * 1ps);
      clk_core = 0;
    end
  endtask

  // CYCLE STEP
  // Outputs are judged at the rising edge, and the inputs for the next cycle are
  // applied at the falling edge, clear of every clocked process of that edge.
  remote_drive_t remote_pending;
  mesh_drive_t   mesh_pending;

  always @(posedge clk_core) begin
    if (started && !ended) begin
      step();
    end
  end

  always @(negedge clk_core) begin
    if (started && !ended) begin
      pl_trdy = remote_pending.pl_trdy;
      pl_valid = remote_pending.pl_valid;
      pl_data = remote_pending.pl_data;
      pl_beat = remote_pending.pl_beat;
      pl_tag = remote_pending.pl_tag;
      pl_half = remote_pending.pl_half;
      pl_crd_valid = remote_pending.pl_crd_valid;
      pl_crd_class = remote_pending.pl_crd_class;
      pl_crd_count = remote_pending.pl_crd_count;
      pl_wbc_valid = remote_pending.pl_wbc_valid;
      pl_wbc_id = remote_pending.pl_wbc_id;
      pl_state_sts = remote_pending.pl_state_sts;
      fab_req_valid = mesh_pending.fab_req_valid;
      fab_req_hdr = mesh_pending.fab_req_hdr;
      fab_srsp_valid = mesh_pending.fab_srsp_valid;
      fab_srsp_hdr = mesh_pending.fab_srsp_hdr;
      fab_out_credit = mesh_pending.fab_out_credit;
      fab_rdata_credit = mesh_pending.fab_rdata_credit;
    end
  end

  task automatic step();
    unit_outputs_t o;
    remote_drive_t remote_next;
    mesh_drive_t   mesh_next;

    o.lp_valid = lp_valid;
    o.lp_data = lp_data;
    o.lp_state_req = lp_state_req;
    o.fab_req_credit = fab_req_credit;
    o.fab_srsp_credit = fab_srsp_credit;
    o.fab_out_valid = fab_out_valid;
    o.fab_out_hdr = fab_out_hdr;
    o.fab_rdata_valid = fab_rdata_valid;
    o.fab_rdata = fab_rdata;
    o.fab_rdata_id = fab_rdata_id;
    o.fab_rdata_half = fab_rdata_half;

    report::cycle = cycle;
    sb.now = cycle;
    check_control(o);
    if (player != null) begin
      player.observe(o);
      player.drive(remote_next, mesh_next);
    end else begin
      remote.observe(o);
      mesh.observe(o);
      sb.check_deadlines();
      remote.drive(remote_next, o);
      mesh.drive(mesh_next);
    end
    if (probe_reset_edges && (cycle + 1 == reset_end - 2 || cycle + 1 == reset_end - 1)) begin
      probe_last_reset_edges(remote_next, mesh_next);
    end
    sb.link_active = sb.link_active_next;

    remote_pending = remote_next;
    mesh_pending = mesh_next;

    cycle++;
    if (report::stop_requested) begin
      end_run("too many failures");
    end
    if (cycle > cycle_limit) begin
      report::fail($sformatf("watchdog: test %s still running after %0d cycles (%s)", test_name, cycle_limit, sb.summary()));
      end_run("watchdog");
    end
  endtask

  // Transfers on every core input at the third and fourth rising edges after
  // rst_core_n rises, which are still in reset. Each one, if taken, shows later
  // as a header, a count or a credit overflow that the bench does not expect.
  function automatic void probe_last_reset_edges(ref remote_drive_t d, ref mesh_drive_t m);
    m.fab_req_valid = 1;
    m.fab_req_hdr = {2'(CLASS_ORDERED), 26'h3FF_FFFF, 2'b00, rnd.next()[33:0]};
    m.fab_srsp_valid = 1;
    m.fab_out_credit = 1;
    m.fab_rdata_credit = 1;
    d.pl_valid = 1;
    d.pl_beat = 1;
    d.pl_tag = rnd.next()[7:0];
    d.pl_crd_valid = 1;
    d.pl_crd_count = 3'd7;
    d.pl_wbc_valid = 1;
    report::note($sformatf("transfers on every input for cycle %0d, still in reset", cycle + 1));
  endfunction

  // Control outputs: known after reset, at their reset values during a core reset.
  function automatic void check_control(unit_outputs_t o);
    bit settled = !sb.in_core_reset || cycle >= sb.core_reset_from + RESET_SETTLE;
    if (!settled) begin
      return;
    end
    if ($isunknown({o.lp_valid, o.lp_state_req, o.fab_req_credit, o.fab_srsp_credit, o.fab_out_valid, o.fab_rdata_valid})) begin
      report::fail($sformatf("control output unknown: lp_valid %b lp_state_req %b fab_req_credit %b fab_srsp_credit %b fab_out_valid %b fab_rdata_valid %b",
                             o.lp_valid, o.lp_state_req, o.fab_req_credit, o.fab_srsp_credit, o.fab_out_valid, o.fab_rdata_valid));
    end
    if (o.lp_valid === 1'b1 && $isunknown(o.lp_data) || o.fab_out_valid === 1'b1 && $isunknown(o.fab_out_hdr)
        || o.fab_rdata_valid === 1'b1 && $isunknown({o.fab_rdata, o.fab_rdata_id, o.fab_rdata_half})) begin
      report::fail("data output unknown while its valid is high");
    end
    if (sb.in_core_reset) begin
      if (o.lp_valid || o.lp_state_req != 0 || o.fab_req_credit != 0 || o.fab_srsp_credit || o.fab_out_valid || o.fab_rdata_valid) begin
        report::fail($sformatf("output active during the core reset: lp_valid %0d lp_state_req %0d fab_req_credit %b fab_srsp_credit %0d fab_out_valid %0d fab_rdata_valid %0d",
                               o.lp_valid, o.lp_state_req, o.fab_req_credit, o.fab_srsp_credit, o.fab_out_valid, o.fab_rdata_valid));
      end
      return;
    end
    if (o.lp_state_req != 4'd0 && o.lp_state_req != 4'd1) begin
      report::fail($sformatf("lp_state_req is %0d, neither reset nor active", o.lp_state_req));
    end
    if (sb.link_active && !sb.link_stopped && o.lp_state_req != 4'd1) begin
      report::fail($sformatf("lp_state_req is %0d while the link is active", o.lp_state_req));
    end
    if (sb.link_stopped && cycle >= sb.stopped_at + LINK_DROP_REQUEST_BOUND && o.lp_state_req != 4'd0) begin
      report::fail($sformatf("lp_state_req is %0d after the link drop of cycle %0d", o.lp_state_req, sb.stopped_at));
    end
    if (request_reset_held && o.lp_state_req != 4'd0) begin
      report::fail("lp_state_req left reset while CTRL.LINK_EN is 0");
    end
  endfunction

  // END OF A RUN
  function automatic void end_run(string reason);
    if (ended) begin
      return;
    end
    ended = 1;
    $display("summary: test %s seed %0d, %0d cycles, %0d reads, %0d writebacks, %0d snoop responses, %0d snoops, %0d flits taken",
             test_name, seed, cycle, sb.total_reads, sb.total_writebacks, sb.total_responses, sb.total_snoops, sb.total_flits);
    if (report::errors == 0 && reason == "") begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failures (%s)", report::errors, (reason == "") ? "checks" : reason);
    end
    $finish;
  endfunction

  // WAITING
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  // REGISTER ACCESS
  task automatic register_read(input logic [11:0] address, output logic [31:0] value);
    logic [1:0] response;
    axi.read(address, value, response);
    if (response !== RESP_OKAY) begin
      report::fail($sformatf("AXI read of %h answered %0d", address, response));
    end else if ((value & ~field_mask(address)) !== 0) begin
      report::fail($sformatf("AXI read of %h returned %h, with bits set outside its fields", address, value));
    end
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] value, input logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    axi.write(address, value, strobe, response);
    if (response !== RESP_OKAY) begin
      report::fail($sformatf("AXI write of %h answered %0d", address, response));
    end
  endtask

  task automatic register_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask, input string name);
    logic [31:0] value;
    register_read(address, value);
    if ((value & mask) !== (expected & mask)) begin
      report::fail($sformatf("%s reads %h, expected %h (mask %h)", name, value, expected, mask));
    end
  endtask

  // Settings written while the link is not active become the core's copies.
  task automatic set_tag_limit(int value);
    register_write(REG_TAG_LIMIT, value);
    if (!sb.link_active) begin
      sb.tag_limit = (value > tags_per_bank) ? tags_per_bank : value;
    end
  endtask

  task automatic set_ctrl(logic [3:0] value);
    register_write(REG_CTRL, {28'd0, value});
    if (!sb.link_active) begin
      sb.class_enable = value[3:1];
    end
  endtask

  task automatic set_credit_limit(int credit_class, int value);
    register_write(REG_CREDIT_LIMIT_ORDERED + 12'(4 * credit_class), value);
    if (!sb.link_active) begin
      sb.credit_limit[credit_class] = value;
    end
  endtask

  // Errors expected since the last check, then clear them.
  task automatic check_errors(string where);
    logic [31:0] value;
    wait_cycles(12);
    register_read(REG_ERRORS, value);
    if (value[7:0] !== sb.expected_errors) begin
      report::fail($sformatf("%s: ERRORS reads %h, expected %h", where, value[7:0], sb.expected_errors));
    end
    if (value[7:0] != 0) begin
      register_write(REG_ERRORS, value);
      register_read(REG_ERRORS, value);
      if (value[7:0] != 0) begin
        report::fail($sformatf("%s: ERRORS reads %h after writing ones to clear it", where, value[7:0]));
      end
    end
    sb.expected_errors = 0;
  endtask

  task automatic check_counters(string where);
    logic [31:0] unallocated;
    logic [31:0] duplicate;
    logic [31:0] link_down;
    logic [31:0] released;
    wait_cycles(12);
    register_read(REG_DROP_UNALLOCATED, unallocated);
    register_read(REG_DROP_DUPLICATE, duplicate);
    register_read(REG_DROP_LINK_DOWN, link_down);
    register_read(REG_LINES_RELEASED, released);
    if (unallocated[15:0] < sb.drops_unallocated || duplicate[15:0] < sb.duplicates_expected()
        || unallocated[15:0] + duplicate[15:0] != sb.drops_unallocated + sb.duplicates_expected() + sb.drops_either) begin
      report::fail($sformatf("%s: DROP_UNALLOCATED %0d and DROP_DUPLICATE %0d, expected %0d and %0d with %0d more of either kind",
                             where, unallocated[15:0], duplicate[15:0], sb.drops_unallocated, sb.duplicates_expected(),
                             sb.drops_either));
    end
    if (link_down[15:0] != sb.drops_link_down) begin
      report::fail($sformatf("%s: DROP_LINK_DOWN %0d, expected %0d", where, link_down[15:0], sb.drops_link_down));
    end
    if (released != 32'(sb.lines_released)) begin
      report::fail($sformatf("%s: LINES_RELEASED %0d, expected %0d", where, released, sb.lines_released));
    end
  endtask

  // RESETS
  // The fourth rising edge after rst_core_n rises is the last one in reset; the
  // bench drives its first access for the cycle that follows.
  task automatic release_core_reset();
    @(negedge clk_core);
    rst_core_n = 1;
    reset_end = cycle + 4;
    while (cycle < reset_end - 1) begin
      @(negedge clk_core);
    end
    sb.in_core_reset = 0;
  endtask

  task automatic assert_core_reset();
    @(negedge clk_core);
    #((rnd.range(0, period_ps / 2 - 1)) * 1ps);
    rst_core_n = 0;
    sb.in_core_reset = 1;
    sb.core_reset_from = cycle;
    sb.flush();
    remote.flush();
    mesh.flush();
  endtask

  task automatic core_reset(int hold);
    assert_core_reset();
    wait_cycles(hold);
    release_core_reset();
  endtask

  task automatic power_up();
    sb.in_core_reset = 1;
    sb.core_reset_from = 0;
    started = 1;
    wait_cycles(10);
    @(negedge clk_core);
    rst_cfg_n = 1;
    release_core_reset();
  endtask

  // LINK BRING-UP
  task automatic bring_up(bit grant_fabric = 1);
    longint start = cycle;
    if (grant_fabric) begin
      mesh.grant_rdata(FABRIC_CREDIT_MAX - sb.unit_rdata_credits - mesh.rdata_due.size(), cycle + 1);
      mesh.grant_out(FABRIC_CREDIT_MAX - sb.unit_out_credits - mesh.out_due.size(), cycle + 1);
    end
    remote.ready = 1;
    while (!(sb.link_active && mesh.credits_home() && remote.snoop_credits == SNOOP_CREDITS && remote_grants_done())) begin
      @(negedge clk_core);
      if (cycle - start > 400) begin
        report::fail($sformatf("link bring-up incomplete after 400 cycles: active %0d, %s, snoop credits %0d, lp_state_req %0d",
                               sb.link_active, mesh.credit_summary(), remote.snoop_credits, lp_state_req));
        return;
      end
    end
  endtask

  function automatic bit remote_grants_done();
    for (int c = 0; c < 4; c++) begin
      if (remote.credit_due[c].size() != 0 && !remote.credit_hold[c]) return 0;
    end
    return remote.granted_initial;
  endfunction

  // DRAIN
  task automatic stop_traffic();
    mesh.generate_requests = 0;
    mesh.generate_responses = 0;
    remote.snoop_percent = 0;
  endtask

  task automatic drain(int limit, string where);
    longint start = cycle;
    longint last_out = cycle;
    stop_traffic();
    remote.hold_all = 0;
    remote.hold_bank_mask = 0;
    remote.hold_ordered = 0;
    remote.release_held(remote.held_reads.size(), 1);
    foreach (remote.credit_hold[c]) remote.credit_hold[c] = 0;
    remote.completion_hold = 0;
    remote.trdy_mode = 0;
    mesh.rdata_hold = 0;
    mesh.out_hold = 0;
    while (1) begin
      @(negedge clk_core);
      if (fab_out_valid) begin
        last_out = cycle;
      end
      // Snoops sent without a credit that never came out were dropped.
      if (sb.snoops.size() > 0 && cycle - last_out > 100) begin
        bit only_extra = 1;
        foreach (sb.snoops[i]) if (!sb.snoops[i].without_credit) only_extra = 0;
        if (only_extra) begin
          sb.snoop_extra_dropped += sb.snoops.size();
          sb.snoops.delete();
        end
      end
      if (sb.quiet() && mesh.credits_home() && remote.beats.size() == 0 && remote.script.size() == 0
          && remote.snoop_credits == SNOOP_CREDITS + sb.snoop_extra_forwarded && remote.completions.size() == 0
          && mesh.request_script.size() == 0 && mesh.response_script.size() == 0) begin
        break;
      end
      if (cycle - start > limit) begin
        report::fail($sformatf("%s: not everything was released after %0d cycles: %s; %s; remote snoop credits %0d",
                               where, limit, sb.summary(), mesh.credit_summary(), remote.snoop_credits));
        foreach (sb.live_reads[id]) begin
          read_record r = sb.live_reads[id];
          report::note($sformatf("open read requester %h class %0d tag %0d link cycle %0d halves %0d%0d released %0d%0d",
                                 r.requester, r.request_class, r.tag, r.link_cycle, r.received[0], r.received[1],
                                 r.released[0], r.released[1]));
          break;
        end
        return;
      end
    end
  endtask

  task automatic final_checks(string where);
    check_counters(where);
    check_errors(where);
    register_expect(REG_STATUS, sb.link_active ? 32'h1 : 32'h0, 32'h3, "STATUS");
  endtask

  // MEASUREMENTS
  // Latency of one read from fab_req to lp_data in an idle unit; the tag return
  // bound is six cycles plus the part of it after the fab_req pin register.
  task automatic measure_idle_latency();
    int best = 1000;
    for (int n = 0; n < 3; n++) begin
      read_record r;
      longint start = cycle;
      sb.last_read = null;
      mesh.script_request(CLASS_OTHER, rnd.next()[33:0], cycle + 1, 0);
      wait_cycles(2);
      r = sb.last_read;
      while (r != null && r.link_cycle < 0 && cycle - start < 200) begin
        @(negedge clk_core);
      end
      if (r == null || r.link_cycle < 0) begin
        report::fail("idle read never reached lp_data");
        return;
      end
      if (int'(r.link_cycle - r.fabric_cycle) < best) begin
        best = int'(r.link_cycle - r.fabric_cycle);
      end
      drain(300, "idle latency");
    end
    sb.idle_latency = best;
    sb.reuse_bound = 6 + best - 1;
    $display("idle latency fab_req to lp_data %0d cycles; tag reuse bound %0d cycles after the last fab_rdata beat",
             best, sb.reuse_bound);
  endtask

  function automatic int tags_in_use();
    int count = 0;
    foreach (sb.tag_owner[t]) if (sb.tag_owner[t] != null) count++;
    return count;
  endfunction

  // Fill every tag with held reads and keep reads waiting behind them.
  task automatic fill_tags(int extra_other);
    longint start = cycle;
    int capacity = 4 * sb.tag_limit;
    remote.hold_all = 1;
    mesh.weight[CLASS_ORDERED] = 0;
    mesh.weight[CLASS_OTHER] = 100;
    mesh.weight[CLASS_WRITEBACK] = 0;
    mesh.generate_requests = 1;
    while (!(tags_in_use() == capacity && sb.read_queue_other.size() >= extra_other)) begin
      @(negedge clk_core);
      if (cycle - start > 2000) begin
        report::fail($sformatf("tags never all in use: %0d of %0d, %0d reads queued", tags_in_use(), capacity, sb.read_queue_other.size()));
        break;
      end
    end
    mesh.generate_requests = 0;
    wait_cycles(sb.idle_latency + 4);
  endtask

  // Answer one held read at once and measure its tag's loop inside the unit:
  // from the line's last beat on pl_data to the next read with that tag on lp_data.
  task automatic measure_loop(output int unit_share);
    read_record r = remote.release_oldest_held();
    read_record next;
    longint start = cycle;
    unit_share = -1;
    if (r == null) begin
      report::fail("no held read to measure the tag loop with");
      return;
    end
    remote.script_beat(r, 0, cycle + 1);
    remote.script_beat(r, 1, cycle + 2);
    while (cycle - start < 200) begin
      @(negedge clk_core);
      next = sb.tag_owner[r.tag];
      if (r.last_out >= 0 && next != null && next != r) begin
        unit_share = int'(next.link_cycle - r.complete_cycle());
        $display("tag %0d: last beat on pl_data %0d, last beat on fab_rdata %0d, next read on lp_data %0d",
                 r.tag, r.complete_cycle(), r.last_out, next.link_cycle);
        return;
      end
    end
    report::fail($sformatf("tag %0d was not used again by a waiting read", r.tag));
  endtask

  // DEFAULT TRAFFIC
  task automatic mixed_traffic(int snoop_percent);
    mesh.weight[CLASS_ORDERED] = 25;
    mesh.weight[CLASS_OTHER] = 45;
    mesh.weight[CLASS_WRITEBACK] = 30;
    mesh.request_percent = 70;
    mesh.response_percent = 40;
    mesh.generate_requests = 1;
    mesh.generate_responses = 1;
    remote.snoop_percent = snoop_percent;
  endtask

  // ==========================================================================
  // RUNS
  // ==========================================================================

  // WORKLOAD
  task automatic test_workload();
    int unit_share = 0;
    int share;
    longint window_cycles = 2000;
    int rx;
    int tx;
    int lines;

    bring_up();
    measure_idle_latency();

    // tag loop inside the unit, with every tag in use and reads waiting
    fill_tags(8);
    sb.reuse_check = 1;
    for (int n = 0; n < 4; n++) begin
      measure_loop(share);
      if (share > unit_share) unit_share = share;
      wait_cycles(10);
    end
    sb.reuse_check = 0;
    $display("unit share of the tag loop %0d cycles; remote turnaround set to %0d cycles", unit_share, 512 - unit_share);
    drain(3000, "calibration");

    // sustained traffic at the longest round trip for full bandwidth
    remote.turnaround = 512 - unit_share;
    remote.credit_delay_min = 1;
    remote.credit_delay_max = 3;
    remote.completion_delay_min = 8;
    remote.completion_delay_max = 24;
    mesh.rdata_delay_min = 1;
    mesh.rdata_delay_max = 2;
    mesh.weight[CLASS_ORDERED] = 20;
    mesh.weight[CLASS_OTHER] = 50;
    mesh.weight[CLASS_WRITEBACK] = 30;
    mesh.request_percent = 100;
    mesh.response_percent = 100;
    mesh.generate_requests = 1;
    mesh.generate_responses = 1;
    wait_cycles(remote.turnaround + 1100);

    sb.count_rx = 0;
    sb.count_tx = 0;
    sb.count_lines = 0;
    sb.window_open = 1;
    $display("FIGURE window_start_ns %0d", longint'($realtime));
    wait_cycles(int'(window_cycles));
    sb.window_open = 0;
    $display("FIGURE window_end_ns %0d", longint'($realtime));
    rx = int'(sb.count_rx * 1000 / window_cycles);
    tx = int'(sb.count_tx * 1000 / window_cycles);
    lines = int'(sb.count_lines * 1000 / window_cycles);
    $display("FIGURE rx_flits_per_kcycle %0d", rx);
    $display("FIGURE tx_flits_per_kcycle %0d", tx);
    $display("FIGURE lines_per_kcycle %0d", lines);
    $display("FIGURE cycles %0d", window_cycles);
    if (rx < 1000) report::fail($sformatf("rx_flits_per_kcycle %0d is below 1000", rx));
    if (tx < 1000) report::fail($sformatf("tx_flits_per_kcycle %0d is below 1000", tx));
    if (lines < 500) report::fail($sformatf("lines_per_kcycle %0d is below 500", lines));

    drain(3000, "workload");
    final_checks("workload");
  endtask

  // STALLS
  task automatic test_stalls();
    set_tag_limit(100);
    bring_up();
    mixed_traffic(4);
    remote.zero_credit_percent = 5;
    mesh.request_percent = 90;
    mesh.response_percent = 60;

    remote.trdy_mode = 1;
    remote.trdy_low_percent = 30;
    wait_cycles(1200);
    remote.trdy_mode = 2;
    remote.stall_run_min = 5;
    remote.stall_run_max = 60;
    remote.stall_length_min = 20;
    remote.stall_length_max = 160;
    wait_cycles(1500);
    remote.trdy_mode = 3;
    remote.trdy_low_percent = 50;
    remote.stall_length_max = 40;
    wait_cycles(1200);

    drain(3000, "stalls");
    final_checks("stalls");
  endtask

  // SNOOPS
  task automatic test_snoops();
    logic [11:0] partial_two_banks = 12'h3A5;
    logic [11:0] partial_one_bank = 12'h5C3;
    logic [11:0] partial_free = 12'h0F0;
    int banks_seen [4];
    int latency = 12;

    // complete lines held behind zero fab_rdata credits
    bring_up(0);
    mesh.grant_out(FABRIC_CREDIT_MAX, cycle + 1);
    for (int n = 0; n < 4; n++) begin
      mesh.script_request(CLASS_OTHER, {rnd.next()[21:0], partial_two_banks}, cycle + 1, 0);
    end
    for (int n = 0; n < 8; n++) begin
      mesh.script_request(n % 2 == 0 ? CLASS_OTHER : CLASS_ORDERED, {rnd.next()[21:0], partial_one_bank}, cycle + 1, 0);
    end
    remote.delay_min = 1;
    remote.delay_max = 6;
    wait_cycles(120);
    foreach (sb.live_reads[id]) begin
      read_record r = sb.live_reads[id];
      if (!r.complete()) report::fail($sformatf("read of requester %h not complete before the snoops", r.requester));
      if (r.line[11:0] == partial_one_bank) banks_seen[r.tag / 64]++;
    end
    $display("lines with partial %h per bank: %0d %0d %0d %0d", partial_one_bank, banks_seen[0], banks_seen[1], banks_seen[2], banks_seen[3]);
    remote.snoop_pending.push_back(remote.new_snoop({rnd.next()[21:0], partial_free}));
    remote.snoop_pending.push_back(remote.new_snoop({rnd.next()[21:0], partial_two_banks}));
    remote.snoop_pending.push_back(remote.new_snoop({rnd.next()[21:0], partial_one_bank}));
    remote.snoop_pending.push_back(remote.new_snoop({rnd.next()[21:0], partial_two_banks}));
    wait_cycles(60);
    if (sb.snoops.size() != 3) begin
      report::fail($sformatf("%0d snoops waiting behind held lines, expected 3 (the free one forwarded)", sb.snoops.size()));
    end
    mesh.grant_rdata(FABRIC_CREDIT_MAX, cycle + 1);
    drain(600, "held lines");

    // a snoop in each cycle around its line's release
    remote.hold_all = 1;
    begin
      read_record r;
      mesh.script_request(CLASS_OTHER, rnd.next()[33:0], cycle + 1, 0);
      wait_cycles(40);
      r = remote.release_oldest_held();
      if (r != null) begin
        remote.script_beat(r, 0, cycle + 2);
        remote.script_beat(r, 1, cycle + 3);
        wait_cycles(60);
        latency = int'(r.last_out - r.complete_cycle());
      end
      $display("release latency from the last beat on pl_data to the last on fab_rdata: %0d cycles", latency);
    end
    for (int offset = -latency - 1; offset <= 4; offset++) begin
      read_record r;
      longint complete_at;
      longint snoop_at;
      logic [11:0] partial = 12'(12'h700 + offset);
      mesh.script_request((offset % 2 == 0) ? CLASS_ORDERED : CLASS_OTHER, {rnd.next()[21:0], partial}, cycle + 1, 0);
      wait_cycles(40);
      r = remote.release_oldest_held();
      if (r == null) begin
        report::fail("sweep read was not sent");
        continue;
      end
      complete_at = cycle + 3;
      remote.script_beat(r, offset < 0, complete_at - 1);
      remote.script_beat(r, offset >= 0, complete_at);
      // Offsets count from the cycle of the line's last beat on fab_rdata.
      snoop_at = complete_at + latency + offset;
      if (snoop_at <= complete_at) begin
        snoop_at = complete_at + 1;
      end
      remote.script_header(remote.new_snoop({rnd.next()[21:0], partial}), 0, 0, 0, snoop_at, 0, 0);
      wait_cycles(latency + 30);
      $display("snoop received in cycle %0d: line complete in %0d, last fab_rdata beat in %0d (%0d cycles from it)",
               snoop_at, r.complete_cycle(), r.last_out, snoop_at - r.last_out);
    end
    remote.hold_all = 0;
    drain(600, "release sweep");

    // two lines with one partial address, the snoop right behind the second one's last beat
    remote.hold_all = 1;
    for (int n = 0; n < 6; n++) begin
      mesh.script_request(CLASS_OTHER, {rnd.next()[21:0], 12'h444}, cycle + 1, 0);
    end
    wait_cycles(40);
    for (int n = 0; n < 6; n++) begin
      read_record r = remote.release_oldest_held();
      if (r != null) begin
        remote.script_beat(r, n % 2, cycle + 2 + 2 * n);
        remote.script_beat(r, !(n % 2), cycle + 3 + 2 * n);
        if (n % 2 == 1) begin
          remote.script_header(remote.new_snoop({rnd.next()[21:0], 12'h444}), 0, 0, 0, cycle + 4 + 2 * n, 0, 0);
        end
      end
    end
    remote.hold_all = 0;
    drain(600, "snoops behind beats");

    // random snoops over few partial addresses, with fab_rdata credits throttled
    mesh.partial_pool.delete();
    remote.snoop_partials.delete();
    for (int n = 0; n < 4; n++) begin
      logic [11:0] partial = rnd.next()[11:0];
      mesh.partial_pool.push_back(partial);
      remote.snoop_partials.push_back(partial);
    end
    remote.delay_min = 2;
    remote.delay_max = 30;
    mixed_traffic(25);
    mesh.rdata_delay_min = 1;
    mesh.rdata_delay_max = 40;
    mesh.out_delay_min = 1;
    mesh.out_delay_max = 20;
    wait_cycles(2000);
    drain(3000, "random snoops");
    snoop_every_tag(12'h000);
    snoop_every_tag(12'hFFF);
    final_checks("snoops");
  endtask

  // Every tag in turn holds the only complete line, waiting for fab_rdata credits,
  // and a snoop to its partial address arrives right behind its last beat. The
  // reads take the tags in request order after the reset, so a second pass with
  // the partial addresses inverted gives every partial address bit of every tag
  // both values.
  task automatic snoop_every_tag(logic [11:0] invert);
    longint start;
    core_reset(8);
    bring_up(0);
    mesh.grant_out(FABRIC_CREDIT_MAX, cycle + 1);
    mesh.rdata_hold = 1;
    remote.hold_all = 1;
    for (int n = 0; n < TAG_COUNT; n++) begin
      mesh.script_request(CLASS_OTHER, {rnd.next()[21:0], 12'(n) ^ invert}, cycle + 1, 0);
    end
    start = cycle;
    while (tags_in_use() != 4 * sb.tag_limit) begin
      @(negedge clk_core);
      if (cycle - start > 1500) begin
        report::fail($sformatf("only %0d tags in use", tags_in_use()));
        return;
      end
    end
    wait_cycles(20);
    mesh.grant_rdata(2, cycle + 1);
    while (remote.held_reads.size() > 0) begin
      read_record r = remote.release_oldest_held();
      longint complete_at = cycle + 2;
      remote.script_beat(r, r.tag % 2, complete_at - 1);
      remote.script_beat(r, !(r.tag % 2), complete_at);
      remote.script_header(remote.new_snoop({rnd.next()[21:0], r.line[11:0]}), 0, 0, 0, complete_at + 1, 0, 0);
      wait_cycles(20);
      if (sb.snoops.size() != 1 || r.first_out >= 0) begin
        report::fail($sformatf("tag %0d: %0d snoops waiting and line released %0d before any fab_rdata credit",
                               r.tag, sb.snoops.size(), r.first_out >= 0));
      end
      mesh.rdata_release = 2;
      start = cycle;
      while (!(r.last_out >= 0 && sb.snoops.size() == 0) && cycle - start < 60) begin
        @(negedge clk_core);
      end
      if (r.last_out < 0 || sb.snoops.size() != 0) begin
        report::fail($sformatf("tag %0d: line or its snoop not released", r.tag));
        break;
      end
    end
    remote.hold_all = 0;
    mesh.rdata_hold = 0;
    mesh.grant_rdata(FABRIC_CREDIT_MAX - 2, cycle + 1);
    drain(600, "snoop on every tag");
  endtask

  // WRITEBACK TABLE REUSE
  // With the table full of sent writebacks, one completion frees one entry. The
  // next writeback must take it and wait there for a remote credit, and a read and
  // a snoop response to its line sampled in the next cycle must wait for it.
  task automatic reuse_entries();
    int ids [$];
    for (int id = 0; id < WRITEBACK_IDS; id++) begin
      ids.insert(rnd.range(0, ids.size()), id);
    end
    if (remote.unit_credit[CLASS_WRITEBACK] != 0) begin
      report::fail($sformatf("unit still holds %0d remote writeback credits", remote.unit_credit[CLASS_WRITEBACK]));
    end
    foreach (ids[n]) begin
      int id = ids[n];
      logic [33:0] line = rnd.next()[33:0];
      writeback_record waiting;
      read_record follower;
      longint start = cycle;
      if (sb.writeback_by_id[id] == null) begin
        report::fail($sformatf("writeback ID %0d is not open before its reuse", id));
        continue;
      end
      remote.script_completion(id, cycle + 1, 0);
      while (mesh.held[CLASS_WRITEBACK] == 0 && cycle - start < 60) begin
        @(negedge clk_core);
      end
      mesh.script_request(CLASS_WRITEBACK, line, cycle + 1, 0);
      mesh.script_request((n % 2 == 0) ? CLASS_OTHER : CLASS_ORDERED, line, cycle + 2, 0);
      mesh.script_response(line, cycle + 2, 0);
      wait_cycles(3);
      waiting = (sb.writeback_queue.size() > 0) ? sb.writeback_queue[$] : null;
      follower = sb.last_read;
      wait_cycles(40);
      if (waiting == null || waiting.line != line || follower == null || follower.line != line) begin
        report::fail($sformatf("writeback and read to reuse entry %0d were not accepted", id));
        continue;
      end
      if (waiting.link_cycle >= 0 || follower.link_cycle >= 0 || sb.response_queue.size() != 1) begin
        report::fail($sformatf("with no remote writeback credit, reuse of entry %0d: writeback sent %0d, read sent %0d, %0d responses queued",
                               id, waiting.link_cycle >= 0, follower.link_cycle >= 0, sb.response_queue.size()));
      end
      void'(remote.release_credits(CLASS_WRITEBACK, 1, cycle + 1));
      wait_cycles(40);
      if (waiting.id != id || follower.link_cycle < 0 || sb.response_queue.size() != 0) begin
        report::fail($sformatf("after one writeback credit: writeback ID %0d (the only free one was %0d), read sent %0d, %0d responses queued",
                               waiting.id, id, follower.link_cycle >= 0, sb.response_queue.size()));
      end
    end
  endtask

  // Spend the unit's remote credits of every class and hold the returns back.
  task automatic spend_remote_credits();
    longint start = cycle;
    int held [4];
    for (int c = 0; c < 4; c++) begin
      remote.credit_hold[c] = 1;
      held[c] = remote.unit_credit[c];
    end
    for (int n = 0; n < 32; n++) begin
      if (n < held[CLASS_ORDERED]) mesh.script_request(CLASS_ORDERED, rnd.next()[33:0], cycle + 1, 0);
      if (n < held[CLASS_OTHER]) mesh.script_request(CLASS_OTHER, rnd.next()[33:0], cycle + 1, 0);
      if (n < held[CLASS_WRITEBACK]) mesh.script_request(CLASS_WRITEBACK, rnd.next()[33:0], cycle + 1, 0);
      if (n < held[CLASS_SNOOP_RESPONSE]) mesh.script_response(rnd.next()[33:0], cycle + 1, 0);
    end
    while (remote.unit_credit[CLASS_ORDERED] + remote.unit_credit[CLASS_OTHER] + remote.unit_credit[CLASS_WRITEBACK]
           + remote.unit_credit[CLASS_SNOOP_RESPONSE] != 0 || mesh.request_script.size() != 0) begin
      @(negedge clk_core);
      if (cycle - start > 1000) begin
        report::fail("remote credits of the unit not spent");
        return;
      end
    end
    wait_cycles(60);
  endtask

  // WRITEBACK AGE
  // A header waiting for a remote credit of its class is held only by a writeback
  // to its line sampled before it. The header stands behind zero to four others of
  // its class, which fill the head buffer's entries in front of it, and the
  // writeback comes two cycles before it or up to six after it. An older writeback
  // must hold the header while the header stands still in the buffer, and a younger
  // one, which has no credit yet, must not hold it once its credit comes.
  task automatic writeback_age();
    int classes [3] = '{CLASS_ORDERED, CLASS_OTHER, CLASS_SNOOP_RESPONSE};

    spend_remote_credits();
    foreach (classes[i]) begin
      int credit_class = classes[i];
      for (int ahead = 0; ahead <= 4; ahead++) begin
        for (int offset = -2; offset <= 6; offset++) begin
          logic [33:0] line = rnd.next()[33:0];
          writeback_record w;
          read_record r;
          response_record s;
          longint first = cycle + 2;
          if (offset == 0) begin
            continue;
          end
          for (int n = 0; n < ahead; n++) begin
            if (credit_class == CLASS_SNOOP_RESPONSE) begin
              mesh.script_response(rnd.next()[33:0], first + n, 0);
            end else begin
              mesh.script_request(credit_class, rnd.next()[33:0], first + n, 0);
            end
          end
          if (credit_class == CLASS_SNOOP_RESPONSE) begin
            if (offset < 0) begin
              mesh.script_request(CLASS_WRITEBACK, line, first + ahead + offset, 0);
            end
            mesh.script_response(line, first + ahead, 0);
            if (offset > 0) begin
              mesh.script_request(CLASS_WRITEBACK, line, first + ahead + offset, 0);
            end
          end else if (offset < 0) begin
            // one fab_req header a cycle, so the writeback follows the reads ahead
            mesh.script_request(CLASS_WRITEBACK, line, first + ahead, 0);
            mesh.script_request(credit_class, line, first + ahead - offset - 1, 0);
          end else begin
            mesh.script_request(credit_class, line, first + ahead, 0);
            mesh.script_request(CLASS_WRITEBACK, line, first + ahead + offset, 0);
          end
          wait_cycles(ahead + 12);
          w = (sb.writeback_queue.size() > 0) ? sb.writeback_queue[$] : null;
          r = sb.last_read;
          s = (sb.response_queue.size() > 0) ? sb.response_queue[$] : null;
          if (w == null || w.line != line || (credit_class == CLASS_SNOOP_RESPONSE ? (s == null || s.line != line)
                                                                                  : (r == null || r.line != line))) begin
            report::fail($sformatf("class %0d header %0d deep and its writeback %0d cycles later were not accepted",
                                   credit_class, ahead, offset));
            return;
          end

          // credits for the header and those ahead of it, then for the writeback
          if (remote.release_credits(credit_class, ahead + 1, cycle + 1) != ahead + 1) begin
            report::fail($sformatf("remote holds too few class %0d returns", credit_class));
          end
          wait_cycles(30);
          if (offset < 0 && ((credit_class == CLASS_SNOOP_RESPONSE) ? s.link_cycle >= 0 : r.link_cycle >= 0)) begin
            report::fail($sformatf("class %0d header %0d deep left ahead of the writeback to its line sampled %0d cycles before it",
                                   credit_class, ahead, -offset));
          end
          if (offset > 0 && ((credit_class == CLASS_SNOOP_RESPONSE) ? s.link_cycle < 0 : r.link_cycle < 0)) begin
            report::fail($sformatf("class %0d header %0d deep held back by the writeback to its line sampled %0d cycles after it",
                                   credit_class, ahead, offset));
          end
          if (remote.release_credits(CLASS_WRITEBACK, 1, cycle + 1) != 1) begin
            report::fail("remote holds no writeback return");
          end
          wait_cycles(30);
          if (w.link_cycle < 0 || (offset < 0 && ((credit_class == CLASS_SNOOP_RESPONSE) ? s.link_cycle : r.link_cycle) <= w.link_cycle)) begin
            report::fail($sformatf("class %0d header %0d deep and the writeback %0d cycles after it: writeback on the link in cycle %0d, header in %0d",
                                   credit_class, ahead, offset, w.link_cycle,
                                   (credit_class == CLASS_SNOOP_RESPONSE) ? s.link_cycle : r.link_cycle));
          end
        end
      end
    end
    for (int c = 0; c < 4; c++) begin
      remote.credit_hold[c] = 0;
    end
    drain(1000, "writeback age");
  endtask

  // OLDER WRITEBACK BEHIND QUEUED HEADERS
  // With no remote credits, each round queues five or six headers of every class,
  // the last of each to line X, then a writeback W to X, then one more header of
  // each class to X. The head buffers take four, so one or two wait in each queue
  // when W takes its entry. Completions are held, so the rounds of a pass take the
  // writeback table's entries in turn, with the queues' tails at W's allocation
  // moving from round to round. Once each class has its credits, the headers
  // sampled before W must leave and those sampled after it must wait for W.
  task automatic writeback_behind_queues();
    int classes [3] = '{CLASS_ORDERED, CLASS_OTHER, CLASS_SNOOP_RESPONSE};
    int held = 0;

    spend_remote_credits();
    for (int pass = 0; pass < 4; pass++) begin
      longint start = cycle;
      remote.completion_hold = 0;
      while (sb.writebacks_open != 0 && cycle - start < 1000) begin
        @(negedge clk_core);
      end
      remote.completion_hold = 1;
      for (int round = 0; round < WRITEBACK_IDS - 1; round++) begin
        logic [33:0] line = rnd.next()[33:0];
        int ahead [3];
        writeback_record w;
        read_record older_read [2];
        read_record younger_read [2];
        response_record older_response;
        response_record younger_response;
        longint first = cycle + 1;

        w = null;
        older_response = null;
        younger_response = null;
        foreach (older_read[c]) begin
          older_read[c] = null;
          younger_read[c] = null;
        end

        // headers ahead and W, in this order on fab_req
        foreach (classes[i]) begin
          ahead[i] = 5 + (round + pass + i) % 2;
          for (int n = 0; n < ahead[i]; n++) begin
            logic [33:0] target = (n == ahead[i] - 1) ? line : rnd.next()[33:0];
            if (classes[i] == CLASS_SNOOP_RESPONSE) begin
              mesh.script_response(target, first + n, 0);
            end else begin
              mesh.script_request(classes[i], target, first + n, 0);
            end
          end
        end
        mesh.script_request(CLASS_WRITEBACK, line, first, 0);
        start = cycle;
        while (mesh.request_script.size() != 0 || mesh.response_script.size() != 0) begin
          @(negedge clk_core);
          if (cycle - start > 200) begin
            report::fail($sformatf("pass %0d round %0d: headers ahead of W not accepted", pass, round));
            return;
          end
        end
        wait_cycles(2);
        mesh.script_request(CLASS_ORDERED, line, cycle + 1, 0);
        mesh.script_request(CLASS_OTHER, line, cycle + 2, 0);
        mesh.script_response(line, cycle + 1, 0);
        wait_cycles(12);

        foreach (sb.writeback_queue[i]) if (sb.writeback_queue[i].line == line) w = sb.writeback_queue[i];
        for (int c = 0; c < 2; c++) begin
          read_record queue [$] = (c == 0) ? sb.read_queue_ordered : sb.read_queue_other;
          foreach (queue[i]) begin
            if (queue[i].line == line && older_read[c] == null) older_read[c] = queue[i];
            else if (queue[i].line == line) younger_read[c] = queue[i];
          end
        end
        foreach (sb.response_queue[i]) begin
          if (sb.response_queue[i].line == line && older_response == null) older_response = sb.response_queue[i];
          else if (sb.response_queue[i].line == line) younger_response = sb.response_queue[i];
        end
        if (w == null || older_read[0] == null || older_read[1] == null || younger_read[0] == null || younger_read[1] == null
            || older_response == null || younger_response == null) begin
          report::fail($sformatf("pass %0d round %0d: W and the headers to its line are not all queued", pass, round));
          return;
        end

        // credits for every header queued, none for W
        foreach (classes[i]) begin
          if (remote.release_credits(classes[i], ahead[i] + 1, cycle + 1) != ahead[i] + 1) begin
            report::fail($sformatf("remote holds too few class %0d returns", classes[i]));
          end
        end
        wait_cycles(24);
        for (int c = 0; c < 2; c++) begin
          if (older_read[c].link_cycle < 0) begin
            report::fail($sformatf("pass %0d round %0d: class %0d read %0d deep, sampled before W to its line, held by W",
                                   pass, round, c, ahead[c]));
          end
          if (younger_read[c].link_cycle >= 0) begin
            report::fail($sformatf("pass %0d round %0d: class %0d read sampled after W, behind %0d of its class, left before W",
                                   pass, round, c, ahead[c]));
          end
        end
        if (older_response.link_cycle < 0) begin
          report::fail($sformatf("pass %0d round %0d: snoop response %0d deep, sampled before W to its line, held by W",
                                 pass, round, ahead[2]));
        end
        if (younger_response.link_cycle >= 0) begin
          report::fail($sformatf("pass %0d round %0d: snoop response sampled after W, behind %0d others, left before W",
                                 pass, round, ahead[2]));
        end

        // W, then the headers behind it
        if (remote.release_credits(CLASS_WRITEBACK, 1, cycle + 1) != 1) begin
          report::fail("remote holds no writeback return");
        end
        wait_cycles(24);
        if (w.link_cycle < 0 || younger_read[0].link_cycle <= w.link_cycle || younger_read[1].link_cycle <= w.link_cycle
            || younger_response.link_cycle <= w.link_cycle) begin
          report::fail($sformatf("pass %0d round %0d: W on the link in cycle %0d, the later ordered read in %0d, other read in %0d, snoop response in %0d",
                                 pass, round, w.link_cycle, younger_read[0].link_cycle, younger_read[1].link_cycle,
                                 younger_response.link_cycle));
        end
        held++;
      end
    end
    $display("older writeback behind queued headers: %0d rounds", held);
    remote.completion_hold = 0;
    for (int c = 0; c < 4; c++) begin
      remote.credit_hold[c] = 0;
    end
    drain(2000, "older writeback behind queued headers");
  endtask

  // MATCHES OF A SENT WRITEBACK
  // A header waits in head buffer entry 0 to 3 of its class for a remote credit,
  // matched to an older writeback W1 to its line. W1 is sent and completed, and W2
  // to another line takes W1's table entry and waits for a remote credit. The
  // header must then leave on its credit, as its match ended when W1 was sent.
  task automatic stale_matches();
    int classes [3] = '{CLASS_ORDERED, CLASS_OTHER, CLASS_SNOOP_RESPONSE};

    spend_remote_credits();
    foreach (classes[i]) begin
      for (int ahead = 0; ahead <= 3; ahead++) begin
        logic [33:0] line = rnd.next()[33:0];
        writeback_record first;
        writeback_record second;
        read_record r;
        response_record s;
        longint start = cycle;
        longint sent;

        while (sb.writebacks_open != 0 && cycle - start < 1000) begin
          @(negedge clk_core);
        end
        for (int n = 0; n < ahead; n++) begin
          if (classes[i] == CLASS_SNOOP_RESPONSE) begin
            mesh.script_response(rnd.next()[33:0], cycle + 1 + n, 0);
          end else begin
            mesh.script_request(classes[i], rnd.next()[33:0], cycle + 1 + n, 0);
          end
        end
        mesh.script_request(CLASS_WRITEBACK, line, cycle + 1 + ahead, 0);
        if (classes[i] == CLASS_SNOOP_RESPONSE) begin
          mesh.script_response(line, cycle + 3 + ahead, 0);
        end else begin
          mesh.script_request(classes[i], line, cycle + 3 + ahead, 0);
        end
        wait_cycles(ahead + 12);
        first = (sb.writeback_queue.size() > 0) ? sb.writeback_queue[$] : null;
        r = sb.last_read;
        s = (sb.response_queue.size() > 0) ? sb.response_queue[$] : null;
        if (first == null || first.line != line || ((classes[i] == CLASS_SNOOP_RESPONSE) ? (s == null || s.line != line)
                                                                                     : (r == null || r.line != line))) begin
          report::fail($sformatf("class %0d header %0d deep and W1 to its line were not accepted", classes[i], ahead));
          return;
        end

        // W1 sent and completed, then W2 in its entry
        void'(remote.release_credits(CLASS_WRITEBACK, 1, cycle + 1));
        start = cycle;
        while (!(first.link_cycle >= 0 && sb.writebacks_open == 0) && cycle - start < 400) begin
          @(negedge clk_core);
        end
        wait_cycles(8);
        mesh.script_request(CLASS_WRITEBACK, rnd.next()[33:0], cycle + 1, 0);
        wait_cycles(12);
        second = (sb.writeback_queue.size() > 0) ? sb.writeback_queue[$] : null;
        if (first.link_cycle < 0 || second == null || second.link_cycle >= 0) begin
          report::fail($sformatf("class %0d header %0d deep: W1 not sent and completed, or W2 not waiting", classes[i], ahead));
        end

        if (remote.release_credits(classes[i], ahead + 1, cycle + 1) != ahead + 1) begin
          report::fail($sformatf("remote holds too few class %0d returns", classes[i]));
        end
        wait_cycles(30);
        sent = (classes[i] == CLASS_SNOOP_RESPONSE) ? s.link_cycle : r.link_cycle;
        if (sent < 0) begin
          report::fail($sformatf("class %0d header %0d deep still held after W1 to its line was sent, with W2 to another line in W1's entry",
                                 classes[i], ahead));
        end
        void'(remote.release_credits(CLASS_WRITEBACK, 1, cycle + 1));
        wait_cycles(20);
      end
    end
    for (int c = 0; c < 4; c++) begin
      remote.credit_hold[c] = 0;
    end
    drain(1000, "matches of a sent writeback");
  endtask

  // OLD WRITEBACK ACROSS QUEUE WRAPS
  // A writeback that waits for a remote credit while each header queue goes round
  // several times still holds a read and a snoop response to its line sampled
  // after all that traffic.
  task automatic writeback_across_wraps();
    logic [33:0] line = rnd.next()[33:0];
    read_record r;
    response_record s;
    longint start = cycle;

    remote.credit_hold[CLASS_WRITEBACK] = 1;
    while (remote.unit_credit[CLASS_WRITEBACK] != 0) begin
      mesh.script_request(CLASS_WRITEBACK, rnd.next()[33:0], cycle + 1, 0);
      wait_cycles(12);
      if (cycle - start > 1000) begin
        report::fail("remote writeback credits of the unit not spent");
        return;
      end
    end
    mesh.script_request(CLASS_WRITEBACK, line, cycle + 1, 0);
    wait_cycles(20);
    for (int n = 0; n < 300; n++) begin
      mesh.script_request((n % 2) ? CLASS_OTHER : CLASS_ORDERED, rnd.next()[33:0], cycle + 1 + n, 0);
      mesh.script_response(rnd.next()[33:0], cycle + 1 + n, 0);
    end
    wait_cycles(900);
    mesh.script_request(CLASS_OTHER, line, cycle + 1, 0);
    mesh.script_response(line, cycle + 1, 0);
    wait_cycles(200);
    r = sb.last_read;
    s = (sb.response_queue.size() > 0) ? sb.response_queue[$] : null;
    if (r == null || r.line != line || s == null || s.line != line) begin
      report::fail("read and snoop response to the waiting writeback's line were not accepted");
    end else if (r.link_cycle >= 0 || s.link_cycle >= 0) begin
      report::fail($sformatf("after 300 headers of each class, a read (cycle %0d) or response (cycle %0d) passed the older unsent writeback to its line",
                             r.link_cycle, s.link_cycle));
    end
    remote.credit_hold[CLASS_WRITEBACK] = 0;
    drain(2000, "writeback across queue wraps");
  endtask

  // WRITEBACKS
  task automatic test_writebacks();
    logic [33:0] line = rnd.next()[33:0];
    logic [33:0] other = rnd.next()[33:0];

    // remote writeback credits at zero
    remote.grant_total[CLASS_WRITEBACK] = 0;
    bring_up();
    mesh.script_request(CLASS_WRITEBACK, line, cycle + 1, 0);
    mesh.script_request(CLASS_OTHER, line, cycle + 2, 0);
    mesh.script_response(line, cycle + 3, 0);
    mesh.script_request(CLASS_ORDERED, other, cycle + 4, 0);
    mesh.script_request(CLASS_OTHER, rnd.next()[33:0], cycle + 5, 0);
    wait_cycles(80);
    if (sb.writeback_queue.size() != 1 || sb.read_queue_other.size() != 2 || sb.response_queue.size() != 1) begin
      report::fail($sformatf("with no writeback credit: %0d writebacks, %0d other reads, %0d responses still queued, expected 1, 2, 1",
                             sb.writeback_queue.size(), sb.read_queue_other.size(), sb.response_queue.size()));
    end
    if (sb.read_queue_ordered.size() != 0) begin
      report::fail("an ordered read to another line waited behind a writeback that has no credit");
    end
    // completions that name no sent writeback, one of them the unsent one's entry
    for (int id = 0; id < WRITEBACK_IDS; id++) begin
      remote.script_completion(id, cycle + 1, 0);
    end
    wait_cycles(40);
    check_errors("completions while the only writeback is unsent");
    for (int n = 0; n < 32; n += 7) begin
      remote.script_credit(CLASS_WRITEBACK, (32 - n < 7) ? 32 - n : 7, cycle + 1, 0);
    end
    remote.grant_total[CLASS_WRITEBACK] = 32;
    drain(600, "writeback credits at zero");

    // a writeback and later requests to its line, one to three cycles apart
    for (int n = 0; n < 24; n++) begin
      logic [33:0] target = rnd.next()[33:0];
      int gap = 1 + n % 3;
      mesh.script_request(CLASS_WRITEBACK, target, cycle + 1, 0);
      if (n % 2 == 0) begin
        mesh.script_request(n % 4 == 0 ? CLASS_ORDERED : CLASS_OTHER, target, cycle + 1 + gap, 0);
        mesh.script_response(target, cycle + 2 + gap, 0);
      end else begin
        mesh.script_response(target, cycle + 1 + gap, 0);
        mesh.script_request(CLASS_OTHER, target, cycle + 2 + gap, 0);
      end
      wait_cycles(rnd.range(1, 12));
    end
    drain(1000, "writeback then read");

    // writebacks until the pool is empty, completions and remote writeback credits held
    remote.completion_hold = 1;
    remote.credit_hold[CLASS_WRITEBACK] = 1;
    mesh.weight[CLASS_ORDERED] = 0;
    mesh.weight[CLASS_OTHER] = 0;
    mesh.weight[CLASS_WRITEBACK] = 100;
    mesh.generate_requests = 1;
    wait_cycles(150);
    mesh.generate_requests = 0;
    if (mesh.held[CLASS_WRITEBACK] != 0 || sb.writebacks_open != POOL_WRITEBACK) begin
      report::fail($sformatf("writeback pool not empty with completions held: mesh holds %0d, %0d open",
                             mesh.held[CLASS_WRITEBACK], sb.writebacks_open));
    end
    mesh.script_request(CLASS_WRITEBACK, rnd.next()[33:0], cycle + 1, 1, 1);
    wait_cycles(10);
    check_errors("writeback with the table full");
    // reads and responses to lines whose writebacks were sent and not completed may go
    for (int id = 0; id < 4; id++) begin
      if (sb.writeback_by_id[id * 8] != null) begin
        mesh.script_request(CLASS_OTHER, sb.writeback_by_id[id * 8].line, cycle + 1, 0);
        mesh.script_response(sb.writeback_by_id[id * 8].line, cycle + 1, 0);
      end
    end
    wait_cycles(100);
    if (sb.read_queue_other.size() != 0 || sb.response_queue.size() != 0) begin
      report::fail("reads or responses to lines with sent writebacks waited for the completion");
    end
    reuse_entries();
    remote.completion_hold = 0;
    remote.credit_hold[CLASS_WRITEBACK] = 0;
    drain(800, "writeback pool");

    writeback_age();
    writeback_behind_queues();
    stale_matches();
    writeback_across_wraps();

    // random mix over few lines, with writeback credits and completions throttled
    mesh.address_pool.delete();
    for (int n = 0; n < 6; n++) mesh.address_pool.push_back(rnd.next()[33:0]);
    mesh.address_pool_percent = 70;
    mixed_traffic(5);
    remote.completion_delay_min = 1;
    remote.completion_delay_max = 120;
    for (int n = 0; n < 10; n++) begin
      remote.credit_hold[CLASS_WRITEBACK] = rnd.chance(50);
      remote.trdy_mode = rnd.chance(30) ? 1 : 0;
      wait_cycles(rnd.range(50, 250));
    end
    remote.credit_hold[CLASS_WRITEBACK] = 0;
    drain(2000, "writeback mix");
    final_checks("writebacks");
  endtask

  // BEATS FOR FREE TAGS
  // Two reads hold their tags, so their notices have passed through the banks,
  // and every other tag gets one beat, which must be dropped and counted as
  // unallocated. The beat must leave nothing behind in its tag: every tag then
  // carries a line of its own.
  task automatic beats_for_free_tags();
    int sent = 0;
    longint start;

    remote.hold_all = 1;
    mesh.script_request(CLASS_OTHER, rnd.next()[33:0], cycle + 1, 0);
    mesh.script_request(CLASS_ORDERED, rnd.next()[33:0], cycle + 2, 0);
    wait_cycles(40);
    for (int t = 0; t < TAG_COUNT; t++) begin
      if (sb.tag_owner[t] == null) begin
        remote.script_raw_beat(t, (t / 2) % 2, rnd.wide(), cycle + 1 + sent, 0);
        sent++;
      end
    end
    start = cycle;
    while (remote.script.size() != 0 && cycle - start < 2 * TAG_COUNT) begin
      @(negedge clk_core);
    end
    check_counters($sformatf("%0d beats for free tags", sent));
    remote.hold_all = 0;
    remote.release_held(remote.held_reads.size(), 1);
    fill_tags(0);
    remote.hold_all = 0;
    remote.release_held(remote.held_reads.size(), 1);
    drain(2000, "every tag after beats for free tags");
    check_counters("every tag after beats for free tags");
  endtask

  // TAGS FREED ALONE
  // Every tag is held and reads wait, and one line at a time is answered, so its
  // tag is the only free one and the next read must carry it within 6 + L - 1
  // cycles of the line's last fab_rdata beat. The first pass frees every tag in
  // allocation order. The second frees the last index of each bank right after a
  // tag of each bank was taken again, so that it meets every position of the
  // allocation rotation.
  task automatic tags_freed_alone();
    int capacity = 4 * sb.tag_limit;
    int order [$];
    int judged = 0;
    int skipped = 0;
    int misses = 0;
    int worst = -1;
    int worst_tag = -1;
    string missed = "";

    fill_tags(4);
    mesh.generate_requests = 1;
    foreach (remote.held_reads[i]) order.push_back(remote.held_reads[i].tag);
    for (int bank = 0; bank < 4; bank++) begin
      for (int previous = 0; previous < 4; previous++) begin
        order.push_back(64 * previous + 4 * bank + previous);
        order.push_back(64 * bank + sb.tag_limit - 1);
      end
    end

    foreach (order[n]) begin
      int tag = order[n];
      read_record r;
      read_record next;
      longint start = cycle;
      longint deadline;
      int waiting;
      bit alone;

      while (tags_in_use() != capacity && cycle - start < 40) begin
        @(negedge clk_core);
      end
      alone = tags_in_use() == capacity;
      r = remote.take_held_tag(tag);
      if (r == null) begin
        report::fail($sformatf("tag %h is not held by a read, so it cannot be freed alone", 8'(tag)));
        break;
      end
      remote.script_beat(r, 0, cycle + 1);
      remote.script_beat(r, 1, cycle + 2);
      start = cycle;
      while (r.last_out < 0 && cycle - start < 200) begin
        @(negedge clk_core);
      end
      if (r.last_out < 0) begin
        report::fail($sformatf("line of tag %h not released within 200 cycles of its beats", 8'(tag)));
        break;
      end

      // A read that reached fab_req late can take the tag no earlier than L after it.
      waiting = sb.read_queue_other.size();
      deadline = r.last_out + sb.reuse_bound;
      if (waiting > 0 && sb.read_queue_other[0].fabric_cycle + sb.idle_latency > deadline) begin
        deadline = sb.read_queue_other[0].fabric_cycle + sb.idle_latency;
      end
      while (sb.tag_owner[tag] == null && cycle <= deadline + 60) begin
        @(negedge clk_core);
      end
      next = sb.tag_owner[tag];
      if (!alone) begin
        skipped++;
        continue;
      end
      judged++;
      if (waiting == 0) begin
        report::fail($sformatf("no read waited when tag %h was freed alone", 8'(tag)));
      end
      if (next == null || next.link_cycle > deadline) begin
        misses++;
        missed = {missed, $sformatf(" %h", 8'(tag))};
        if (misses <= 4) begin
          report::fail($sformatf("tag %h (bank %0d index %0d) freed alone, %0d reads waiting: last beat on fab_rdata in cycle %0d, %s, bound cycle %0d (6 + L - 1 after it, L %0d)",
                                 8'(tag), tag / 64, tag % 64, waiting, r.last_out,
                                 (next == null) ? $sformatf("no read with it on lp_data by cycle %0d", cycle - 1)
                                                : $sformatf("on lp_data again in cycle %0d", next.link_cycle),
                                 deadline, sb.idle_latency));
        end
      end else if (int'(next.link_cycle - r.last_out) > worst) begin
        worst = int'(next.link_cycle - r.last_out);
        worst_tag = tag;
      end
    end
    mesh.generate_requests = 0;
    $display("tags freed alone: %0d judged, %0d past the bound%s, longest in bound %0d cycles (tag %h) from the last fab_rdata beat to lp_data, bound %0d",
             judged, misses, (misses > 0) ? {" (", missed.substr(1, missed.len() - 1), ")"} : "", worst, 8'(worst_tag),
             sb.reuse_bound);
    if (misses > 4) begin
      report::fail($sformatf("%0d of %0d tags freed alone were not on lp_data again within %0d cycles:%s", misses, judged,
                             sb.reuse_bound, missed));
    end
    if (skipped > misses) begin
      report::fail($sformatf("%0d tags were freed while another was still free, after %0d misses", skipped, misses));
    end
    remote.hold_all = 0;
    remote.release_held(remote.held_reads.size(), 1);
    drain(3000, "tags freed alone");
  endtask

  // BANKS
  // The order queue fills in about 250 cycles from an idle unit.
  localparam int ORDER_FULL_WAIT = 1500;

  task automatic test_banks();
    int ordered_seen;
    int ordered_last;
    int ordered_queued;
    longint step_start;
    longint quiet_since;
    longint other_before;
    int other_released;

    bring_up();
    beats_for_free_tags();

    // order queue full, other reads still flowing
    step_start = cycle;
    remote.hold_ordered = 1;
    remote.delay_min = 2;
    remote.delay_max = 30;
    mesh.weight[CLASS_ORDERED] = 50;
    mesh.weight[CLASS_OTHER] = 50;
    mesh.weight[CLASS_WRITEBACK] = 0;
    mesh.request_percent = 100;
    mesh.generate_requests = 1;
    ordered_last = -1;
    quiet_since = cycle;
    while (cycle - quiet_since < 120) begin
      wait_cycles(10);
      ordered_seen = remote.held_reads.size();
      if (ordered_seen != ordered_last) begin
        ordered_last = ordered_seen;
        quiet_since = cycle;
      end
      if (cycle - step_start > ORDER_FULL_WAIT) break;
    end
    ordered_queued = sb.read_queue_ordered.size();
    $display("ordered reads sent and held when they stopped: %0d, %0d more queued, %0d cycles into the step",
             ordered_seen, ordered_queued, cycle - step_start);
    if (ordered_seen != ORDER_QUEUE_ENTRIES || ordered_queued == 0) begin
      report::fail($sformatf("order queue not full: %0d ordered reads held and %0d queued behind them %0d cycles into the step, expected %0d held and more queued",
                             ordered_seen, ordered_queued, cycle - step_start, ORDER_QUEUE_ENTRIES));
    end
    other_before = sb.lines_released;
    wait_cycles(400);
    other_released = int'(sb.lines_released - other_before);
    $display("other lines released in 400 cycles with ordered reads stopped: %0d", other_released);
    if (other_released < 100) begin
      report::fail($sformatf("only %0d other lines released in 400 cycles while ordered reads were stopped", other_released));
    end
    mesh.generate_requests = 0;
    remote.hold_ordered = 0;
    remote.release_held(remote.held_reads.size(), 2);
    drain(2000, "order queue full");
    measure_idle_latency();
    tags_freed_alone();
    second_candidate_patterns();

    // no tags: reads wait while the other classes flow
    set_tag_limit(0);
    core_reset(8);
    sb.tag_limit = 0;
    bring_up();
    mixed_traffic(0);
    wait_cycles(300);
    if (sb.total_reads == 0 || sb.read_queue_ordered.size() + sb.read_queue_other.size() != sb.live_reads.num()) begin
      report::fail($sformatf("with TAG_LIMIT 0: %0d reads open, %0d still queued", sb.live_reads.num(), sb.queued_reads()));
    end
    // a burst can queue several, so the age of the oldest tells a stop
    if ((sb.writeback_queue.size() > 0 && cycle - sb.writeback_queue[0].fabric_cycle > 64)
        || (sb.response_queue.size() > 0 && cycle - sb.response_queue[0].fabric_cycle > 64)) begin
      report::fail($sformatf("writebacks or snoop responses stopped while reads waited for tags: oldest queued since cycles %0d and %0d",
                             sb.writeback_queue.size() > 0 ? sb.writeback_queue[0].fabric_cycle : -1,
                             sb.response_queue.size() > 0 ? sb.response_queue[0].fabric_cycle : -1));
    end
    stop_traffic();
    wait_cycles(50);

    // one tag a bank: the tag return bound
    set_tag_limit(1);
    core_reset(8);
    sb.tag_limit = 1;
    bring_up();
    measure_idle_latency();
    remote.hold_bank_mask = 4'b1110;
    remote.delay_min = 1;
    remote.delay_max = 8;
    mesh.weight[CLASS_ORDERED] = 0;
    mesh.weight[CLASS_OTHER] = 100;
    mesh.weight[CLASS_WRITEBACK] = 0;
    mesh.generate_requests = 1;
    wait_cycles(60);
    sb.reuse_check = 1;
    wait_cycles(800);
    sb.reuse_check = 0;
    $display("tag reuse after the last fab_rdata beat: %0d samples, longest %0d cycles (bound %0d)",
             sb.reuse_samples, sb.reuse_worst, sb.reuse_bound);
    if (sb.reuse_samples < 20) begin
      report::fail($sformatf("only %0d tag reuses measured", sb.reuse_samples));
    end
    drain(1000, "tag return");

    // four tags a bank, banks 1 to 3 held by slow reads
    set_tag_limit(4);
    core_reset(8);
    sb.tag_limit = 4;
    bring_up();
    remote.hold_bank_mask = 4'b1110;
    remote.delay_min = 1;
    remote.delay_max = 4;
    for (int n = 0; n < 16; n++) begin
      mesh.script_request(CLASS_OTHER, rnd.next()[33:0], cycle + 1, 0);
    end
    wait_cycles(120);
    if (remote.held_reads.size() != 12) begin
      report::fail($sformatf("%0d reads held in banks 1 to 3, expected 12", remote.held_reads.size()));
    end

    // beats of one line aimed at each cycle of another line's release in bank 0
    remote.hold_all = 1;
    for (int offset = 0; offset <= 20; offset++) begin
      read_record first;
      read_record second;
      longint complete_at;
      mesh.script_request(CLASS_OTHER, rnd.next()[33:0], cycle + 1, 0);
      mesh.script_request(CLASS_OTHER, rnd.next()[33:0], cycle + 2, 0);
      wait_cycles(30);
      first = remote.take_held_in_bank(0);
      second = remote.take_held_in_bank(0);
      if (first == null || second == null) begin
        report::fail("two reads in bank 0 were not sent");
        break;
      end
      complete_at = cycle + 3;
      remote.script_beat(first, offset % 2, complete_at - 1);
      remote.script_beat(first, !(offset % 2), complete_at);
      remote.script_beat(second, (offset / 2) % 2, complete_at + offset);
      remote.script_beat(second, !((offset / 2) % 2), complete_at + offset + 1);
      wait_cycles(50);
      if (first.last_out < 0 || second.last_out < 0) begin
        report::fail($sformatf("lines aimed at a release (offset %0d) were not both released", offset));
      end
    end
    remote.hold_all = 0;

    // bursts into bank 0 while it releases, every new tag from bank 0 and each
    // within the tag return bound
    remote.delay_min = 1;
    remote.delay_max = 14;
    remote.duplicate_percent = 5;
    mixed_traffic(0);
    mesh.weight[CLASS_ORDERED] = 0;
    mesh.weight[CLASS_OTHER] = 85;
    mesh.weight[CLASS_WRITEBACK] = 15;
    mesh.request_percent = 100;
    wait_cycles(100);
    sb.reuse_samples = 0;
    sb.reuse_worst = -1;
    sb.reuse_check = 1;
    wait_cycles(1400);
    sb.reuse_check = 0;
    $display("bank 0 alone: %0d tag reuses, longest %0d cycles after the last fab_rdata beat (bound %0d)",
             sb.reuse_samples, sb.reuse_worst, sb.reuse_bound);
    if (sb.reuse_samples < 100) begin
      report::fail($sformatf("only %0d tag reuses in bank 0 while it releases", sb.reuse_samples));
    end
    remote.duplicate_percent = 0;
    drain(2000, "bank bursts");

    final_checks("banks");
  endtask

  // CORE RESET
  task automatic test_core_reset();
    logic [31:0] value;
    logic [1:0] response;

    set_tag_limit(48);
    bring_up();
    mixed_traffic(6);
    remote.trdy_mode = 1;
    remote.trdy_low_percent = 15;
    wait_cycles(700);

    // reset in mid-traffic, then an access on every port in the first cycle after it
    assert_core_reset();
    stop_traffic();
    wait_cycles(9);
    remote.ready = 1;
    remote.grant_delay = 0;
    remote.probe_edges = 1;
    remote.trdy_mode = 0;
    probe_reset_edges = 1;
    fork
      release_core_reset();
      begin
        // rst_core_n rises in this cycle, so the first cycle after the reset is three later.
        @(negedge clk_core);
        // The mesh holds no credit yet, and the empty queues take these.
        mesh.script_request(CLASS_OTHER, rnd.next()[33:0], cycle + 3, 1);
        mesh.script_response(rnd.next()[33:0], cycle + 3, 1);
        mesh.script_request(3, rnd.next()[33:0], cycle + 4, 1);
        mesh.grant_out(1, cycle + 3);
        mesh.grant_rdata(1, cycle + 3);
        mesh.grant_rdata(1, cycle + 8);
        remote.script_raw_beat(rnd.range(0, 255), 0, rnd.wide(), cycle + 3, 1);
        remote.script_credit(CLASS_ORDERED, 3, cycle + 3, 1);
        remote.script_completion(5, cycle + 3, 1);
      end
    join
    probe_reset_edges = 0;
    @(negedge clk_core);
    axi.read(REG_INFO, value, response, 0, 0, 1);
    if (response !== RESP_OKAY || value[7:0] != 8'(tags_per_bank)) begin
      report::fail($sformatf("INFO read in the first cycle after the core reset: %h, response %0d", value, response));
    end
    while (!sb.link_active && cycle < reset_end + 200) begin
      @(negedge clk_core);
    end
    wait_cycles(40);
    $display("link edge probes: %0d flits dropped as link down, %0d beats for a free tag",
             sb.drops_link_down, sb.drops_unallocated + sb.drops_either);

    // exactly two fab_rdata credits and one fab_out credit so far, for the read of the first cycle and one snoop
    remote.snoop_pending.push_back(remote.new_snoop(rnd.next()[33:0]));
    wait_cycles(150);
    if (sb.lines_released != 1 || sb.snoops.size() != 0 || sb.response_queue.size() != 0) begin
      report::fail($sformatf("after the reset: %0d lines released, %0d snoops and %0d snoop responses waiting, expected 1, 0 and 0; an access of the first cycle was lost",
                             sb.lines_released, sb.snoops.size(), sb.response_queue.size()));
    end
    mesh.grant_rdata(FABRIC_CREDIT_MAX - 2, cycle + 1);
    mesh.grant_out(FABRIC_CREDIT_MAX - 1, cycle + 1);
    check_counters("first cycles after the core reset");
    check_errors("first cycles after the core reset");

    // traffic again, then a second reset under stalls
    remote.grant_delay = 3;
    mixed_traffic(6);
    remote.trdy_mode = 2;
    wait_cycles(800);
    assert_core_reset();
    stop_traffic();
    wait_cycles(12);
    release_core_reset();
    bring_up();
    mixed_traffic(6);
    wait_cycles(800);
    drain(3000, "after core reset");
    reset_during_notices();
    final_checks("core_reset");
  endtask

  // CORE RESET WITH NOTICES ON THEIR WAY
  // Four reads, one a bank, are accepted and a core reset comes zero to fifteen
  // cycles later, so that in some pass each bank's notice is in its opening delay
  // at the reset. After the reset no tag is allocated, and a beat for any of the
  // reads' tags must be dropped and counted as unallocated. A first pass without
  // a reset finds the tags, which the unit gives in the same order after every
  // reset.
  task automatic reset_during_notices();
    int tags [$];

    for (int delay = -1; delay < 16; delay++) begin
      assert_core_reset();
      stop_traffic();
      wait_cycles(8);
      release_core_reset();
      bring_up();
      foreach (tags[n]) begin
        remote.script_raw_beat(tags[n], n % 2, rnd.wide(), cycle + 1 + n, 0);
      end
      wait_cycles(10);
      if (delay >= 0) begin
        check_counters($sformatf("beats for the tags of reads accepted %0d cycles before the core reset", delay));
      end
      remote.hold_all = 1;
      for (int n = 0; n < 4; n++) begin
        mesh.script_request(CLASS_OTHER, rnd.next()[33:0], cycle + 1 + n, 0);
      end
      if (delay < 0) begin
        wait_cycles(40);
        foreach (sb.tag_owner[t]) if (sb.tag_owner[t] != null) tags.push_back(t);
        if (tags.size() != 4) begin
          report::fail($sformatf("%0d tags in use for four reads after the core reset", tags.size()));
        end
      end else begin
        wait_cycles(delay);
      end
    end
    assert_core_reset();
    stop_traffic();
    wait_cycles(8);
    release_core_reset();
    remote.hold_all = 0;
    bring_up();
  endtask

  // CONFIGURATION RESET
  task automatic test_cfg_reset();
    logic [31:0] value;
    logic [1:0] response;
    int on_link;

    set_credit_limit(CLASS_OTHER, 8);
    remote.grant_total[CLASS_OTHER] = 8;
    set_tag_limit(32);
    bring_up();
    mixed_traffic(6);
    wait_cycles(600);

    // configuration reset alone, traffic going on
    @(negedge clk_core);
    #((rnd.range(0, period_ps - 1)) * 1ps);
    rst_cfg_n = 0;
    repeat (6) @(posedge clk_cfg);
    #1ps;
    rst_cfg_n = 1;
    fork
      begin
        axi.read(REG_CREDIT_LIMIT_OTHER, value, response, 0, 0, 1);
        if (response !== RESP_OKAY || value[5:0] != 6'd32) begin
          report::fail($sformatf("CREDIT_LIMIT_OTHER read right after the configuration reset: %h, response %0d", value, response));
        end
      end
      begin
        axi.write(REG_CREDIT_LIMIT_ORDERED, 20, 4'hF, response, 0, 0, 0, 1);
        if (response !== RESP_OKAY) begin
          report::fail($sformatf("CREDIT_LIMIT_ORDERED write right after the configuration reset answered %0d", response));
        end
      end
    join
    register_expect(REG_CTRL, 32'hF, 32'hF, "CTRL after the configuration reset");
    register_expect(REG_TAG_LIMIT, tags_per_bank, 32'h7F, "TAG_LIMIT after the configuration reset");
    register_expect(REG_CREDIT_LIMIT_ORDERED, 20, 32'h3F, "CREDIT_LIMIT_ORDERED after the write");
    register_expect(REG_CREDIT_LIMIT_WRITEBACK, 32, 32'h3F, "CREDIT_LIMIT_WRITEBACK after the configuration reset");
    wait_cycles(800);
    drain(3000, "configuration reset");
    check_errors("traffic across the configuration reset");

    // the core still counts other-read credits up to 8
    remote.script_credit(CLASS_OTHER, 1, cycle + 1, 0);
    wait_cycles(4);
    check_errors("credit beyond the limit of 8");
    remote.credit_hold[CLASS_OTHER] = 1;
    for (int n = 0; n < 12; n++) begin
      mesh.script_request(CLASS_OTHER, rnd.next()[33:0], cycle + 1, 0);
    end
    wait_cycles(100);
    on_link = 12 - sb.read_queue_other.size();
    if (on_link != 8) begin
      report::fail($sformatf("%0d other reads sent against a limit of 8 remote credits", on_link));
    end
    remote.credit_hold[CLASS_OTHER] = 0;
    drain(1000, "limit of 8");
    final_checks("cfg_reset");
  endtask

  // LINK DROP
  task automatic test_link_drop();
    int link_down_flits = 0;

    bring_up();
    mixed_traffic(6);
    wait_cycles(600);

    // pl_state_sts leaves active in mid-traffic; the mesh goes on with the credits it holds
    remote.snoop_percent = 0;
    remote.beats.delete();
    remote.hold_all = 1;
    wait_cycles(3);
    remote.force_state = 1;
    remote.forced_state = 4'(rnd.chance(50) ? 0 : rnd.range(2, 15));
    wait_cycles(LINK_DROP_BOUND + 20);
    if (!sb.link_stopped) begin
      report::fail("link drop not seen");
    end
    wait_cycles(100);
    stop_traffic();
    // flits and sideband while stopped are dropped
    for (int n = 0; n < 5; n++) begin
      remote.script_raw_beat(rnd.range(0, 255), n % 2, rnd.wide(), cycle + 1 + n, 1);
      remote.script_credit(n % 4, 2, cycle + 1 + n, 1);
    end
    remote.script_header(remote.new_snoop(rnd.next()[33:0]), 0, 0, 0, cycle + 7, 1, 1);
    link_down_flits = 6;
    wait_cycles(20);
    remote.forced_state = 4'd1;
    wait_cycles(100);
    if (sb.drops_link_down != link_down_flits) begin
      report::fail($sformatf("bench counted %0d dropped flits, sent %0d", sb.drops_link_down, link_down_flits));
    end
    sb.expected_errors[ERROR_LINK_DROP] = 1;
    register_expect(REG_STATUS, 32'h2, 32'h3, "STATUS after the link drop");
    check_counters("link drop");
    check_errors("link drop");
    register_expect(REG_STATUS, 32'h2, 32'h3, "STATUS after clearing ERRORS");
    register_write(REG_CTRL, 32'hE);
    wait_cycles(100);

    // a core reset with LINK_EN at 0 keeps the link in reset
    remote.force_state = 0;
    remote.hold_all = 0;
    core_reset(8);
    request_reset_held = 1;
    remote.ready = 1;
    wait_cycles(150);
    register_expect(REG_STATUS, 32'h0, 32'h3, "STATUS after the core reset");
    register_expect(REG_ERRORS, 32'h0, 32'hFF, "ERRORS after the core reset");
    request_reset_held = 0;

    // other reads and writebacks disabled: they wait, the rest flows
    set_ctrl(4'h3);
    bring_up();
    mixed_traffic(6);
    wait_cycles(400);
    set_ctrl(4'hF);
    wait_cycles(100);
    if (sb.read_queue_other.size() == 0 || sb.writeback_queue.size() == 0 || sb.lines_released < 100) begin
      report::fail($sformatf("with other reads and writebacks disabled: %0d other reads and %0d writebacks queued, %0d ordered lines released",
                             sb.read_queue_other.size(), sb.writeback_queue.size(), sb.lines_released));
    end
    stop_traffic();
    assert_core_reset();
    wait_cycles(8);
    release_core_reset();
    sb.class_enable = 3'b111;
    bring_up();

    // clearing LINK_EN while active changes nothing
    register_write(REG_CTRL, 32'hE);
    mixed_traffic(6);
    wait_cycles(600);
    drain(3000, "after link drop");
    register_write(REG_CTRL, 32'hF);
    final_checks("link_drop");
  endtask

  // ERRORS AND REGISTERS
  task automatic register_tests();
    logic [31:0] value;
    logic [1:0] response;
    logic [11:0] unmapped [6] = '{12'h00C, 12'h028, 12'h02C, 12'h040, 12'h800, 12'hFFC};

    register_expect(REG_INFO, tags_per_bank, 32'hFF, "INFO");
    register_expect(REG_CTRL, 32'hF, 32'hF, "CTRL reset");
    register_expect(REG_TAG_LIMIT, tags_per_bank, 32'h7F, "TAG_LIMIT reset");
    for (int c = 0; c < 4; c++) begin
      register_expect(REG_CREDIT_LIMIT_ORDERED + 12'(4 * c), 32, 32'h3F, "CREDIT_LIMIT reset");
    end
    register_expect(REG_STATUS, 0, 32'h3, "STATUS reset");
    register_expect(REG_ERRORS, 0, 32'hFF, "ERRORS reset");
    register_expect(REG_DROP_UNALLOCATED, 0, 32'hFFFF, "DROP_UNALLOCATED reset");
    register_expect(REG_DROP_DUPLICATE, 0, 32'hFFFF, "DROP_DUPLICATE reset");
    register_expect(REG_DROP_LINK_DOWN, 0, 32'hFFFF, "DROP_LINK_DOWN reset");
    register_expect(REG_LINES_RELEASED, 0, 32'hFFFFFFFF, "LINES_RELEASED reset");

    // read and write, strobes, address bits [1:0]
    register_write(REG_CTRL, 32'h5);
    register_expect(REG_CTRL, 32'h5, 32'hF, "CTRL written");
    register_write(REG_CTRL, 32'hFFFF_FFFA, 4'b1110);
    register_expect(REG_CTRL, 32'h5, 32'hF, "CTRL after a write without byte 0");
    register_write(REG_CTRL, 32'hF);
    register_write(REG_CREDIT_LIMIT_WRITEBACK, 32'h11, 4'b0000);
    register_expect(REG_CREDIT_LIMIT_WRITEBACK, 32, 32'h3F, "CREDIT_LIMIT_WRITEBACK after a write with no strobe");
    register_write(REG_CREDIT_LIMIT_WRITEBACK, 32'h3F);
    register_expect(REG_CREDIT_LIMIT_WRITEBACK, 63, 32'h3F, "CREDIT_LIMIT_WRITEBACK at 63");
    register_write(REG_CREDIT_LIMIT_WRITEBACK + 12'h3, 32);
    register_expect(REG_CREDIT_LIMIT_WRITEBACK + 12'h1, 32, 32'h3F, "CREDIT_LIMIT_WRITEBACK through address bits [1:0]");
    register_write(REG_TAG_LIMIT, 32'h7F);
    register_expect(REG_TAG_LIMIT + 12'h2, 32'h7F, 32'h7F, "TAG_LIMIT at 127");
    register_write(REG_TAG_LIMIT, tags_per_bank);

    // read-only registers ignore writes
    register_write(REG_INFO, 32'h5A);
    register_expect(REG_INFO, tags_per_bank, 32'hFF, "INFO after a write");
    register_write(REG_STATUS, 32'h3);
    register_expect(REG_STATUS, 0, 32'h3, "STATUS after a write");
    register_write(REG_LINES_RELEASED, 32'h1234);
    register_expect(REG_LINES_RELEASED, 0, 32'hFFFFFFFF, "LINES_RELEASED after a write");

    // unmapped addresses
    foreach (unmapped[i]) begin
      axi.write(unmapped[i], 32'hFFFF_FFFF, 4'hF, response);
      if (response !== RESP_SLVERR) report::fail($sformatf("write to unmapped %h answered %0d", unmapped[i], response));
      axi.read(unmapped[i], value, response);
      if (response !== RESP_SLVERR || value !== 0) begin
        report::fail($sformatf("read of unmapped %h answered %0d with %h", unmapped[i], response, value));
      end
    end
    register_expect(REG_CTRL, 32'hF, 32'hF, "CTRL after unmapped writes");
    register_expect(REG_TAG_LIMIT, tags_per_bank, 32'h7F, "TAG_LIMIT after unmapped writes");
    for (int c = 0; c < 4; c++) begin
      register_expect(REG_CREDIT_LIMIT_ORDERED + 12'(4 * c), 32, 32'h3F, "CREDIT_LIMIT after unmapped writes");
    end

    // address and data in either order, a late bready, and a read beside a write
    axi.write(REG_CREDIT_LIMIT_SNOOP_RESPONSE, 40, 4'hF, response, 3, 0, 0);
    if (response !== RESP_OKAY) report::fail("write with late address failed");
    axi.write(REG_CREDIT_LIMIT_SNOOP_RESPONSE, 41, 4'hF, response, 0, 4, 2);
    if (response !== RESP_OKAY) report::fail("write with late data failed");
    fork
      begin
        logic [1:0] write_response;
        axi.write(REG_CREDIT_LIMIT_SNOOP_RESPONSE, 32, 4'hF, write_response, 1, 2, 1);
        if (write_response !== RESP_OKAY) report::fail("write beside a read failed");
      end
      begin
        logic [31:0] read_value;
        logic [1:0] read_response;
        axi.read(REG_INFO, read_value, read_response, 0, 3);
        if (read_response !== RESP_OKAY || read_value[7:0] != 8'(tags_per_bank)) report::fail("read beside a write failed");
      end
    join
    register_expect(REG_CREDIT_LIMIT_SNOOP_RESPONSE, 32, 32'h3F, "CREDIT_LIMIT_SNOOP_RESPONSE after ordered writes");
  endtask

  // A duplicate beat aimed at each cycle around its line's release, each
  // judged alone. Only near the release may it count in either counter.
  task automatic duplicates_around_release();
    int latency = -1;
    logic [31:0] unallocated_before;
    logic [31:0] duplicate_before;
    logic [31:0] unallocated_after;
    logic [31:0] duplicate_after;

    remote.hold_all = 1;
    for (int offset = -5; offset <= TAG_FREE_BOUND + 4; offset++) begin
      read_record r;
      longint complete_at;
      int fixed_unallocated;
      int fixed_duplicate;
      int either;
      int added_unallocated;
      int added_duplicate;
      mesh.script_request(CLASS_OTHER, rnd.next()[33:0], cycle + 1, 0);
      wait_cycles(30);
      r = remote.release_oldest_held();
      if (r == null) begin
        report::fail("read for the duplicate sweep was not sent");
        break;
      end
      register_read(REG_DROP_UNALLOCATED, unallocated_before);
      register_read(REG_DROP_DUPLICATE, duplicate_before);
      fixed_unallocated = sb.drops_unallocated;
      fixed_duplicate = sb.drops_duplicate;
      either = sb.drops_either;
      complete_at = cycle + 3;
      remote.script_beat(r, offset & 1, complete_at - 1);
      remote.script_beat(r, !(offset & 1), complete_at);
      // The first iteration measures when the line starts; the later ones aim at it.
      if (latency >= 0) begin
        remote.script_raw_beat(r.tag, offset & 1, rnd.wide(), complete_at + latency + offset, 0);
      end
      wait_cycles(60);
      if (latency < 0) begin
        latency = int'(r.first_out - complete_at);
        continue;
      end
      register_read(REG_DROP_UNALLOCATED, unallocated_after);
      register_read(REG_DROP_DUPLICATE, duplicate_after);
      added_unallocated = int'(unallocated_after[15:0] - unallocated_before[15:0]);
      added_duplicate = int'(duplicate_after[15:0] - duplicate_before[15:0]);
      $display("duplicate beat %0d cycles from its line's first fab_rdata beat: DROP_UNALLOCATED +%0d, DROP_DUPLICATE +%0d",
               offset, added_unallocated, added_duplicate);
      if (added_unallocated + added_duplicate != 1
          || added_unallocated < sb.drops_unallocated - fixed_unallocated
          || added_duplicate < sb.drops_duplicate - fixed_duplicate) begin
        report::fail($sformatf("duplicate beat %0d cycles from its line's first fab_rdata beat counted %0d for a free tag and %0d duplicate; expected %0d, %0d or %0d of either",
                               offset, added_unallocated, added_duplicate, sb.drops_unallocated - fixed_unallocated,
                               sb.drops_duplicate - fixed_duplicate, sb.drops_either - either));
      end
    end
    remote.hold_all = 0;
  endtask

  task automatic test_errors();
    int on_link;
    int waiting;
    longint released_before;

    register_tests();
    set_credit_limit(CLASS_ORDERED, 8);
    remote.grant_total[CLASS_ORDERED] = 8;
    bring_up();
    check_errors("after bring-up");

    // remote credits of each class at their limit, then one more
    for (int c = 0; c < 4; c++) begin
      remote.script_credit(c, 1, cycle + 1, 0);
      check_errors($sformatf("remote credit of class %0d beyond the limit", c));
    end

    // remote credits at zero: eight ordered reads go, the rest wait
    remote.credit_hold[CLASS_ORDERED] = 1;
    for (int n = 0; n < 12; n++) begin
      mesh.script_request(CLASS_ORDERED, rnd.next()[33:0], cycle + 1, 0);
    end
    wait_cycles(100);
    on_link = 12 - sb.read_queue_ordered.size();
    if (on_link != 8) report::fail($sformatf("%0d ordered reads sent against 8 remote credits", on_link));

    // ordered queue full: a request without a credit and a class-3 request are dropped
    while (mesh.held[CLASS_ORDERED] > 0) begin
      mesh.script_request(CLASS_ORDERED, rnd.next()[33:0], cycle + 1, 0);
      wait_cycles(2);
    end
    wait_cycles(20);
    mesh.script_request(CLASS_ORDERED, rnd.next()[33:0], cycle + 1, 1, 1);
    mesh.script_request(3, rnd.next()[33:0], cycle + 2, 1);
    wait_cycles(10);
    check_errors("request without a credit and class 3");
    remote.credit_hold[CLASS_ORDERED] = 0;
    drain(1500, "ordered credits");

    // snoop response queue full, then one without a credit
    remote.credit_hold[CLASS_SNOOP_RESPONSE] = 1;
    mesh.generate_responses = 1;
    mesh.response_percent = 100;
    wait_cycles(200);
    mesh.generate_responses = 0;
    if (mesh.held[CLASS_SNOOP_RESPONSE] != 0) begin
      report::fail($sformatf("mesh still holds %0d snoop response credits with the remote's held", mesh.held[CLASS_SNOOP_RESPONSE]));
    end
    mesh.script_response(rnd.next()[33:0], cycle + 1, 1, 1);
    wait_cycles(10);
    check_errors("snoop response without a credit");
    remote.credit_hold[CLASS_SNOOP_RESPONSE] = 0;
    drain(1500, "snoop response credits");

    // a completion that names no sent writeback
    remote.script_completion(rnd.range(0, 31), cycle + 1, 0);
    check_errors("unknown completion");

    // fab_rdata and fab_out credits at 31, then one more
    mesh.grant_rdata(1, cycle + 1);
    mesh.grant_out(1, cycle + 1);
    check_errors("fabric credits beyond 31");

    // 31 fab_rdata credits release 15 lines; duplicates for the waiting lines are dropped
    mesh.rdata_hold = 1;
    remote.delay_min = 1;
    remote.delay_max = 6;
    released_before = sb.lines_released;
    for (int n = 0; n < 20; n++) begin
      mesh.script_request(CLASS_OTHER, rnd.next()[33:0], cycle + 1, 0);
    end
    wait_cycles(200);
    if (sb.lines_released - released_before != 15) begin
      report::fail($sformatf("%0d lines released against 31 fab_rdata credits, expected 15", sb.lines_released - released_before));
    end
    waiting = 0;
    foreach (sb.live_reads[id]) begin
      read_record r = sb.live_reads[id];
      if (r.complete()) begin
        remote.script_raw_beat(r.tag, waiting % 2, rnd.wide(), cycle + 1 + waiting, 0);
        waiting++;
      end
    end
    // beats for tags that are free, and for one far above the limit of any bank
    for (int n = 0; n < 3; n++) begin
      int tag = rnd.range(0, 255);
      while (sb.tag_owner[tag] != null) tag = rnd.range(0, 255);
      remote.script_raw_beat(tag, n % 2, rnd.wide(), cycle + 10 + n, 0);
    end
    wait_cycles(30);
    // duplicates while the lines leave
    mesh.rdata_hold = 0;
    foreach (sb.live_reads[id]) begin
      read_record r = sb.live_reads[id];
      if (r.complete()) begin
        remote.script_raw_beat(r.tag, 0, rnd.wide(), cycle + 1, 0);
        remote.script_raw_beat(r.tag, 1, rnd.wide(), cycle + 2, 0);
      end
    end
    drain(800, "fab_rdata credits");
    check_counters("drops");
    duplicates_around_release();

    // bad header kinds beside snoops, and snoop queue overflow
    remote.script_header({KIND_OTHER, 61'h1234}, remote.new_snoop(rnd.next()[33:0]), 0,
                         {3'd7, 61'h55}, cycle + 1, 0, 0);
    remote.script_header(0, {KIND_CREDIT, 27'd3, 34'd0}, remote.new_snoop(rnd.next()[33:0]),
                         {KIND_SNOOP_RESPONSE, 61'h77}, cycle + 2, 0, 0);
    remote.script_header({KIND_WRITEBACK, 61'h9}, {KIND_ORDERED, 61'h3}, 0, 0, cycle + 3, 0, 0);
    wait_cycles(40);
    check_errors("bad header kinds");

    mesh.out_hold = 1;
    for (int n = 0; n < FABRIC_CREDIT_MAX + SNOOP_CREDITS; n++) begin
      remote.snoop_pending.push_back(remote.new_snoop(rnd.next()[33:0]));
    end
    wait_cycles(200);
    if (sb.unit_out_credits != 0 || sb.snoops.size() != SNOOP_CREDITS) begin
      report::fail($sformatf("expected the unit out of fab_out credits with 16 snoops waiting: %0d credits, %0d snoops",
                             sb.unit_out_credits, sb.snoops.size()));
    end
    for (int n = 0; n < 4; n++) begin
      remote.script_header(remote.new_snoop(rnd.next()[33:0]), 0, 0, 0, cycle + 1 + n, 0, 1);
    end
    wait_cycles(20);
    mesh.out_hold = 0;
    drain(1500, "snoop overflow");
    $display("snoops sent without a credit: %0d forwarded, %0d dropped", sb.snoop_extra_forwarded, sb.snoop_extra_dropped);
    // The queue holds 16 snoops, so all four beyond it are dropped.
    if (sb.snoop_extra_dropped != 4 || sb.snoop_extra_forwarded != 0) begin
      report::fail($sformatf("of four snoops beyond a full snoop queue of 16, %0d were forwarded", sb.snoop_extra_forwarded));
    end
    sb.expected_errors[ERROR_SNOOP_OVERFLOW] = 1;
    check_errors("snoop overflow");

    // ERRORS clears only where ones are written with their strobe
    mesh.script_request(3, rnd.next()[33:0], cycle + 1, 1);
    remote.script_completion(rnd.range(0, 31), cycle + 1, 0);
    wait_cycles(20);
    register_write(REG_ERRORS, 32'hFF, 4'b0000);
    register_expect(REG_ERRORS, 32'h44, 32'hFF, "ERRORS after a write with no strobe");
    register_write(REG_ERRORS, 32'h04);
    register_expect(REG_ERRORS, 32'h40, 32'hFF, "ERRORS after clearing FAB_REQ alone");
    register_write(REG_ERRORS, 32'h40);
    register_expect(REG_ERRORS, 32'h00, 32'hFF, "ERRORS after clearing COMPLETION");
    sb.expected_errors = 0;

    mixed_traffic(6);
    remote.duplicate_percent = 3;
    remote.zero_credit_percent = 10;
    wait_cycles(600);
    remote.duplicate_percent = 0;
    drain(2000, "errors");
    final_checks("errors");
  endtask

  // RELEASE FAIRNESS
  // Shared picks between the order queue head and the bank offers give the only
  // other line a pick within a few releases. The bound leaves room for lines
  // picked ahead of it and for an uneven share.
  localparam int ORDERED_SHARE_BOUND = 32;
  // The interface's bound on other lines: at most 65 of its bank and 517 in all
  // start before a complete line, plus one for each later beat on pl_data of the
  // same bank and half as the beat before it.
  localparam int RELEASE_BOUND_BANK = 65;
  localparam int RELEASE_BOUND_TOTAL = 517;
  // A forwarded snoop follows the last beat of the line it waits for by this many cycles at most.
  localparam int SNOOP_FOLLOW_BOUND = 32;

  // One other line complete while ordered lines keep coming, and a snoop to its line.
  task automatic test_ordered_stream();
    logic [33:0] line_a = {rnd.next()[21:0], 12'hA5A};
    read_record  held;
    longint      start;
    longint      grant_cycle;
    longint      released_before;
    longint      snoop_out = -1;
    int          snoops_before;
    int          ordered_released;
    int          window = 1000;
    bit          reported = 0;

    bring_up(0);
    mesh.grant_out(FABRIC_CREDIT_MAX, cycle + 1);
    remote.turnaround = 2;
    mesh.partial_pool.delete();
    for (int n = 1; n <= 4; n++) begin
      mesh.partial_pool.push_back(12'(12'h100 * n));
    end
    mesh.script_request(CLASS_OTHER, line_a, cycle + 1, 0);
    wait_cycles(3);
    held = sb.last_read;
    start = cycle;
    while (held == null || !held.complete()) begin
      @(negedge clk_core);
      if (cycle - start > 200) begin
        report::fail("other read to line A never completed");
        return;
      end
    end
    $display("line A %h requester %h tag %0d complete in cycle %0d", held.line, held.requester, held.tag,
             held.complete_cycle());

    // ordered reads in every cycle with a credit, fab_rdata credits held back
    mesh.weight[CLASS_ORDERED] = 100;
    mesh.weight[CLASS_OTHER] = 0;
    mesh.weight[CLASS_WRITEBACK] = 0;
    mesh.request_percent = 100;
    mesh.generate_requests = 1;
    wait_cycles(200);

    // fab_rdata credits returned at once, and a snoop to line A
    mesh.rdata_delay_min = 1;
    mesh.rdata_delay_max = 1;
    mesh.grant_rdata(FABRIC_CREDIT_MAX, cycle + 1);
    snoops_before = sb.total_snoops;
    remote.snoop_pending.push_back(remote.new_snoop(line_a));
    grant_cycle = cycle;
    released_before = sb.lines_released;
    while (cycle - grant_cycle < window) begin
      @(negedge clk_core);
      if (held.last_out < 0 && !reported && sb.lines_released - released_before >= ORDERED_SHARE_BOUND) begin
        report::fail($sformatf("other line A of requester %h (tag %0d, complete in cycle %0d) still held after %0d lines left fab_rdata (bound %0d) while ordered lines kept coming",
                               held.requester, held.tag, held.complete_cycle(), sb.lines_released - released_before,
                               ORDERED_SHARE_BOUND));
        reported = 1;
      end
      if (snoop_out < 0 && sb.total_snoops > snoops_before && sb.snoops.size() == 0) begin
        snoop_out = cycle - 1;
      end
    end
    ordered_released = int'(sb.lines_released - released_before) - (held.last_out >= 0 ? 1 : 0);
    $display("in %0d cycles after the fab_rdata grant: %0d ordered lines released, line A last beat in cycle %0d, snoop to line A forwarded by cycle %0d",
             window, ordered_released, held.last_out, snoop_out);
    if (ordered_released < window * 2 / 5) begin
      report::fail($sformatf("only %0d ordered lines released in %0d cycles; the ordered stream stalled", ordered_released, window));
    end
    if (held.last_out < 0) begin
      report::fail($sformatf("other line A of requester %h never released in %0d cycles of ordered traffic", held.requester, window));
    end
    if (snoop_out < 0) begin
      report::fail($sformatf("snoop to line A %h never reached fab_out in %0d cycles", line_a, window));
    end else if (held.last_out >= 0 && (snoop_out <= held.last_out || snoop_out > held.last_out + SNOOP_FOLLOW_BOUND)) begin
      report::fail($sformatf("snoop to line A forwarded by cycle %0d, line A's last beat in cycle %0d (expected after it, within %0d cycles)",
                             snoop_out, held.last_out, SNOOP_FOLLOW_BOUND));
    end

    mesh.generate_requests = 0;
    mesh.partial_pool.delete();
    drain(2000, "ordered stream");
    final_checks("ordered stream");
    remote.turnaround = 0;
  endtask

  // Other reads only, with a steady backlog and fab_rdata credits granted one
  // every credit_spacing cycles. Every complete line must leave within the bound.
  task automatic test_backlog(int credit_spacing);
    longint complete_total [int];
    longint complete_bank [int];
    longint complete_pairs [int];
    longint same_half_pairs = 0;
    int     last_beat_slot = -1;
    bit     reported [int];
    int     stuck = 0;
    longint worst_total = 0;
    longint worst_bank = 0;
    longint released_before;
    int     length = 3000;

    remote.delay_min = 0;
    remote.delay_max = 3;
    bring_up(0);
    mesh.grant_out(FABRIC_CREDIT_MAX, cycle + 1);
    mesh.rdata_hold = 1;
    mesh.rdata_release = 0;
    mesh.grant_rdata(FABRIC_CREDIT_MAX, cycle + 1);
    mesh.weight[CLASS_ORDERED] = 0;
    mesh.weight[CLASS_OTHER] = 100;
    mesh.weight[CLASS_WRITEBACK] = 0;
    mesh.request_percent = 100;
    mesh.generate_requests = 1;
    released_before = sb.lines_released;
    for (int n = 0; n < length; n++) begin
      @(negedge clk_core);
      if (n % credit_spacing == 0) begin
        mesh.rdata_release = 1;
      end
      if (pl_valid && pl_beat) begin
        if ({pl_tag[7:6], pl_half} == last_beat_slot) begin
          same_half_pairs++;
        end
        last_beat_slot = {pl_tag[7:6], pl_half};
      end else begin
        last_beat_slot = -1;
      end
      foreach (sb.live_reads[id]) begin
        read_record r = sb.live_reads[id];
        longint total;
        longint bank;
        if (!r.complete()) begin
          continue;
        end
        if (!complete_total.exists(id)) begin
          complete_total[id] = sb.lines_released;
          complete_bank[id] = sb.bank_lines_released[r.tag / 64];
          complete_pairs[id] = same_half_pairs;
          continue;
        end
        total = sb.lines_released - complete_total[id];
        bank = sb.bank_lines_released[r.tag / 64] - complete_bank[id];
        if (total > worst_total) worst_total = total;
        if (bank > worst_bank) worst_bank = bank;
        if (!reported.exists(id)
            && (total > RELEASE_BOUND_TOTAL + same_half_pairs - complete_pairs[id] || bank > RELEASE_BOUND_BANK)) begin
          reported[id] = 1;
          stuck++;
          if (stuck <= 4) begin
            report::fail($sformatf("credit every %0d cycles: line of tag %h (requester %h), complete in cycle %0d, still held after %0d lines of its bank and %0d in all left (bounds %0d and %0d)",
                                   credit_spacing, 8'(r.tag), r.requester, r.complete_cycle(), bank, total,
                                   RELEASE_BOUND_BANK, RELEASE_BOUND_TOTAL));
          end
        end
      end
    end
    $display("credit every %0d cycles: %0d lines released in %0d cycles, longest wait %0d lines of its bank and %0d in all, %0d lines past the bound",
             credit_spacing, sb.lines_released - released_before, length, worst_bank, worst_total, stuck);
    if (stuck > 4) begin
      report::fail($sformatf("credit every %0d cycles: %0d complete lines in all were held past the bound", credit_spacing, stuck));
    end
    if (sb.lines_released - released_before < length / (2 * credit_spacing) - FABRIC_CREDIT_MAX) begin
      report::fail($sformatf("credit every %0d cycles: only %0d lines released in %0d cycles", credit_spacing,
                             sb.lines_released - released_before, length));
    end
    drain(3000, $sformatf("backlog with a credit every %0d cycles", credit_spacing));
    final_checks($sformatf("backlog with a credit every %0d cycles", credit_spacing));
    remote.delay_min = 4;
    remote.delay_max = 40;
  endtask

  // ONE BANK ALONE
  // Banks 1 to 3 fill with held reads, so every new tag comes from bank 0, and
  // the remote answers each bank 0 read in the two cycles after it leaves
  // lp_data. Half 0 always goes first, because two beats in a row for one bank
  // and half would hold the bank back for a pick. At one line every two cycles
  // the window holds 2000 lines. The limit lets 20 picks go unused, while one
  // line every four cycles gives 250 per kcycle.
  localparam int ONE_BANK_WINDOW = 4000;
  localparam int ONE_BANK_LINES_MIN = 495;

  task automatic test_one_bank_rate();
    longint complete_bank [int];
    bit     reported [int];
    longint start;
    longint released_before;
    longint bank_before;
    longint reads_before;
    longint worst_bank = 0;
    int     late = 0;
    int     lines;
    int     rate;

    bring_up();
    mesh.rdata_delay_min = 1;
    mesh.rdata_delay_max = 1;
    remote.turnaround = 2;
    remote.first_half = 0;
    remote.hold_bank_mask = 4'b1110;
    mesh.weight[CLASS_ORDERED] = 0;
    mesh.weight[CLASS_OTHER] = 100;
    mesh.weight[CLASS_WRITEBACK] = 0;
    mesh.request_percent = 100;
    mesh.generate_requests = 1;
    start = cycle;
    while (remote.held_reads.size() < 3 * sb.tag_limit) begin
      @(negedge clk_core);
      if (cycle - start > 3000) begin
        report::fail($sformatf("banks 1 to 3 hold %0d reads after 3000 cycles, expected %0d", remote.held_reads.size(),
                               3 * sb.tag_limit));
        break;
      end
    end
    $display("banks 1 to 3 full of held reads %0d cycles after the reads started", cycle - start);
    wait_cycles(200);

    // lines of bank 0 over the window, each within its bank's wait bound
    released_before = sb.lines_released;
    bank_before = sb.bank_lines_released[0];
    reads_before = sb.total_reads;
    for (int n = 0; n < ONE_BANK_WINDOW; n++) begin
      @(negedge clk_core);
      foreach (sb.live_reads[id]) begin
        read_record r = sb.live_reads[id];
        longint bank;
        if (!r.complete() || r.tag / 64 != 0) begin
          continue;
        end
        if (!complete_bank.exists(id)) begin
          complete_bank[id] = sb.bank_lines_released[0];
          continue;
        end
        bank = sb.bank_lines_released[0] - complete_bank[id];
        if (bank > worst_bank) worst_bank = bank;
        if (bank > RELEASE_BOUND_BANK && !reported.exists(id)) begin
          reported[id] = 1;
          late++;
          if (late <= 4) begin
            report::fail($sformatf("bank 0 alone: line of tag %h (requester %h), complete in cycle %0d, still held after %0d lines of its bank left (bound %0d)",
                                   8'(r.tag), r.requester, r.complete_cycle(), bank, RELEASE_BOUND_BANK));
          end
        end
      end
    end
    lines = int'(sb.lines_released - released_before);
    rate = lines * 1000 / ONE_BANK_WINDOW;
    $display("bank 0 alone: %0d lines released in %0d cycles (%0d of bank 0), %0d lines per kcycle, %0d reads accepted, longest wait %0d lines of its bank, %0d lines past the bound",
             lines, ONE_BANK_WINDOW, sb.bank_lines_released[0] - bank_before, rate, sb.total_reads - reads_before,
             worst_bank, late);
    if (rate < ONE_BANK_LINES_MIN) begin
      report::fail($sformatf("bank 0 alone released %0d lines per kcycle, expected one line every two cycles (at least %0d)",
                             rate, ONE_BANK_LINES_MIN));
    end
    if (late > 4) begin
      report::fail($sformatf("bank 0 alone: %0d complete lines were held past the bound", late));
    end

    mesh.generate_requests = 0;
    drain(3000, "bank 0 alone");
    final_checks("bank 0 alone");
    remote.turnaround = 0;
    remote.first_half = -1;
  endtask

  // SECOND CANDIDATE
  // Every tag is held by a read, and one bank gets the lines of a pattern at one
  // beat a cycle, half 0 first. The first line becomes the offer and is the only
  // one at or above it, so the second candidate of the next pick lies below the
  // offer and that of the pick after comes from the wrap of the search. Pairs of
  // indices under 63 walk through every position of both. The bank releases
  // alone, so its lines must start one every two cycles.
  localparam int PATTERN_TOP = 63;

  task automatic second_candidate_pattern(int bank, int indices [$], inout int rounds, inout int slow);
    read_record lines [$];
    longint first;
    longint last;
    longint start;
    string starts = "";
    int missing = 0;
    bit done;

    fill_tags(0);
    foreach (indices[k]) begin
      read_record r = remote.take_held_tag(64 * bank + indices[k]);
      if (r == null) begin
        report::fail($sformatf("tag %h is not held by a read, so the pattern cannot be set up", 8'(64 * bank + indices[k])));
        return;
      end
      remote.script_beat(r, 0, cycle + 1 + 2 * k);
      remote.script_beat(r, 1, cycle + 2 + 2 * k);
      lines.push_back(r);
    end

    start = cycle;
    done = 0;
    while (!done && cycle - start < 100) begin
      @(negedge clk_core);
      done = 1;
      foreach (lines[k]) if (lines[k].last_out < 0) done = 0;
    end
    rounds++;

    // one line every two cycles, none left behind
    first = -1;
    last = -1;
    foreach (lines[k]) begin
      if (lines[k].first_out < 0) begin
        missing++;
        starts = {starts, $sformatf(" %0d:none", indices[k])};
        continue;
      end
      if (first < 0 || lines[k].first_out < first) first = lines[k].first_out;
      if (lines[k].first_out > last) last = lines[k].first_out;
      starts = {starts, $sformatf(" %0d:%0d", indices[k], lines[k].first_out)};
    end
    if (missing > 0 || last - first != 2 * (lines.size() - 1)) begin
      slow++;
      if (slow <= 4) begin
        report::fail($sformatf("bank %0d alone released pattern %p with %0d lines missing in %0d cycles, expected one line every two cycles (%0d); starts (index:cycle)%s",
                               bank, indices, missing, last - first + 2, 2 * lines.size(), starts));
      end
    end
  endtask

  task automatic second_candidate_patterns();
    int rounds = 0;
    int slow = 0;
    longint released_before = sb.lines_released;
    longint step_start = cycle;

    for (int bank = 0; bank < 4; bank++) begin
      for (int index = 0; index + 1 < PATTERN_TOP; index++) begin
        second_candidate_pattern(bank, '{PATTERN_TOP, index, index + 1}, rounds, slow);
      end
      second_candidate_pattern(bank, '{PATTERN_TOP, 24}, rounds, slow);
      second_candidate_pattern(bank, '{40, 10, 25}, rounds, slow);
      second_candidate_pattern(bank, '{60, 40, 49}, rounds, slow);
    end
    $display("second candidate: %0d patterns, %0d lines in %0d cycles, %0d patterns slower than one line every two cycles",
             rounds, sb.lines_released - released_before, cycle - step_start, slow);
    if (slow > 4) begin
      report::fail($sformatf("%0d of %0d patterns were slower than one line every two cycles", slow, rounds));
    end
    remote.hold_all = 0;
    remote.release_held(remote.held_reads.size(), 1);
    drain(3000, "second candidate");
  endtask

  task automatic test_fairness();
    test_ordered_stream();
    core_reset(8);
    test_backlog(2);
    core_reset(8);
    test_backlog(3);
    core_reset(8);
    test_one_bank_rate();
  endtask

  // STRAY BEATS ON A REUSED TAG
  // One tag a bank. The line of tag 0x40 completes while a read waits for a tag,
  // and a second beat for one of its halves follows its last fab_rdata beat by
  // offset cycles. Up to TAG_FREE_BOUND cycles it must be dropped and counted,
  // and the waiting read, which takes tag 0x40, must carry its own beats alone.
  task automatic test_stray_beats();
    localparam logic [7:0] TAG = 8'h40;
    int latency = -1;

    set_tag_limit(1);
    core_reset(8);
    sb.tag_limit = 1;
    bring_up();
    remote.hold_all = 1;
    for (int n = 0; n < 4; n++) begin
      mesh.script_request(CLASS_OTHER, rnd.next()[33:0], cycle + 1 + 2 * n, 0);
    end
    wait_cycles(60);
    if (tags_in_use() != 4) begin
      report::fail($sformatf("%0d of 4 tags in use before the stray beats", tags_in_use()));
      return;
    end

    for (int offset = -1; offset <= TAG_FREE_BOUND; offset++) begin
      read_record old_line;
      read_record waiting;
      read_record next_line;
      longint complete_at;
      longint start;
      longint own_at;
      bit half = offset & 1;
      logic [31:0] unallocated_before;
      logic [31:0] duplicate_before;
      logic [31:0] unallocated_after;
      logic [31:0] duplicate_after;
      int added;
      string outcome;

      // tag 0x40 held by an incomplete line, and one read waiting for a tag
      if (sb.tag_owner[TAG] == null) begin
        mesh.script_request(CLASS_OTHER, rnd.next()[33:0], cycle + 1, 0);
        wait_cycles(40);
      end
      mesh.script_request(CLASS_OTHER, rnd.next()[33:0], cycle + 1, 0);
      wait_cycles(3);
      waiting = sb.last_read;
      wait_cycles(30);
      old_line = sb.tag_owner[TAG];
      if (old_line == null || remote.take_held_in_bank(1) != old_line || waiting.link_cycle >= 0) begin
        report::fail($sformatf("offset %0d: tag %h not held with a read waiting", offset, TAG));
        break;
      end
      register_read(REG_DROP_UNALLOCATED, unallocated_before);
      register_read(REG_DROP_DUPLICATE, duplicate_before);

      // the old line, then the stray; the first pass measures the release
      complete_at = cycle + 3;
      remote.script_beat(old_line, !half, complete_at - 1);
      remote.script_beat(old_line, half, complete_at);
      if (latency >= 0) begin
        remote.script_stray_beat(TAG, half, rnd.wide(), complete_at + latency + offset);
      end

      // the waiting read takes the tag, and its own beats follow its flit and the drop window
      start = cycle;
      while (waiting.link_cycle < 0 && cycle - start < 100) begin
        @(negedge clk_core);
      end
      if (waiting.tag != TAG || old_line.last_out < 0) begin
        report::fail($sformatf("offset %0d: the waiting read took tag %h, line of tag %h released in cycle %0d",
                               offset, 8'(waiting.tag), TAG, old_line.last_out));
        break;
      end
      next_line = remote.take_held_in_bank(1);
      if (next_line != waiting) begin
        report::fail($sformatf("offset %0d: the read that took tag %h is not held by the remote", offset, TAG));
        break;
      end
      own_at = (waiting.link_cycle + 1 > old_line.last_out + TAG_FREE_BOUND + 1) ? waiting.link_cycle + 1
                                                                                  : old_line.last_out + TAG_FREE_BOUND + 1;
      if (own_at <= cycle) own_at = cycle + 1;
      remote.script_beat(waiting, half, own_at);
      remote.script_beat(waiting, !half, own_at + 1);
      wait_cycles(60);
      if (latency < 0) begin
        latency = int'(old_line.last_out - complete_at);
        $display("line of tag %h: last beat on pl_data in cycle %0d, last on fab_rdata %0d cycles later, next read on lp_data %0d cycles after that",
                 TAG, complete_at, latency, waiting.link_cycle - old_line.last_out);
        continue;
      end

      register_read(REG_DROP_UNALLOCATED, unallocated_after);
      register_read(REG_DROP_DUPLICATE, duplicate_after);
      added = int'(unallocated_after[15:0] - unallocated_before[15:0]) + int'(duplicate_after[15:0] - duplicate_before[15:0]);
      outcome = "released with its own data";
      if (waiting.last_out < 0) outcome = "not released";
      else if (waiting.data_wrong) outcome = "released with the wrong data";
      $display("stray beat %0d cycles after the last fab_rdata beat of tag %h (aimed at %0d): next read on lp_data %0d cycles after it, %0d beats dropped, line %s",
               complete_at + latency + offset - old_line.last_out, TAG, offset, waiting.link_cycle - old_line.last_out, added,
               outcome);
      if (complete_at + latency + offset - old_line.last_out != offset) begin
        report::fail($sformatf("stray beat aimed at %0d cycles after the last beat landed %0d cycles after it", offset,
                               complete_at + latency + offset - old_line.last_out));
      end
      if (added != 1) begin
        report::fail($sformatf("stray beat %0d cycles after the last beat of tag %h: %0d beats dropped and counted, expected 1 (the stray alone)",
                               offset, TAG, added));
      end
      if (waiting.last_out < 0 || waiting.data_wrong) begin
        report::fail($sformatf("stray beat %0d cycles after the last beat of tag %h: the next read on that tag (requester %h) %s",
                               offset, TAG, waiting.requester, outcome));
      end
    end
    remote.hold_all = 0;
    drain(1000, "stray beats");
    final_checks("stray beats");
    set_tag_limit(tags_per_bank);
  endtask

  // WRITEBACKS ACCEPTED AFTER A HEADER
  // One remote writeback credit, returned every 40 cycles. W1 waits for it, a read
  // and a snoop response to its line follow, and younger writebacks to the line
  // keep coming every 20 cycles. The read and the response wait for W1 alone.
  localparam int WRITEBACK_FOLLOW_BOUND = 32;  // cycles from W1's flit to the headers behind it

  task automatic writeback_age_round(int read_class);
    logic [33:0] line_a = rnd.next()[33:0];
    logic [33:0] line_b = rnd.next()[33:0];
    longint start;
    writeback_record first;
    read_record read;
    response_record response;
    int younger = 0;
    int length = 600;

    remote.credit_hold[CLASS_WRITEBACK] = 1;
    start = cycle;
    mesh.script_request(CLASS_WRITEBACK, line_b, start + 1, 0);
    mesh.script_request(CLASS_WRITEBACK, line_a, start + 20, 0);
    mesh.script_request(read_class, line_a, start + 25, 0);
    mesh.script_response(line_a, start + 25, 0);
    for (longint due = start + 30; due < start + length; due += 20) begin
      mesh.script_request(CLASS_WRITEBACK, line_a, due, 0);
      younger++;
    end
    wait_cycles(27);
    foreach (sb.writeback_queue[i]) begin
      if (sb.writeback_queue[i].line == line_a && sb.writeback_queue[i].fabric_cycle == start + 20) first = sb.writeback_queue[i];
    end
    read = sb.last_read;
    response = (sb.response_queue.size() > 0) ? sb.response_queue[$] : null;
    if (first == null || read == null || read.line != line_a || response == null || response.line != line_a) begin
      report::fail($sformatf("class %0d: W1, the read or the snoop response to line A was not accepted", read_class));
      return;
    end

    while (cycle - start < length) begin
      @(negedge clk_core);
      if (cycle - start >= 60 && (cycle - start - 60) % 40 == 0) begin
        void'(remote.release_credits(CLASS_WRITEBACK, 1, cycle + 1));
      end
      if (first.link_cycle >= 0 && cycle > first.link_cycle + WRITEBACK_FOLLOW_BOUND) begin
        break;
      end
    end
    $display("class %0d: W1 on the link in cycle %0d, read in %0d, snoop response in %0d (cycles from the start of the round)",
             read_class, first.link_cycle - start, (read.link_cycle < 0) ? -1 : read.link_cycle - start,
             (response.link_cycle < 0) ? -1 : response.link_cycle - start);
    if (first.link_cycle < 0) begin
      report::fail($sformatf("class %0d: W1 to line A never reached the link", read_class));
    end else begin
      if (read.link_cycle < 0) begin
        report::fail($sformatf("class %0d: read to line A, accepted after W1, not on the link %0d cycles after W1 (cycle %0d) while younger writebacks to the line kept coming",
                               read_class, WRITEBACK_FOLLOW_BOUND, first.link_cycle));
      end else if (read.link_cycle <= first.link_cycle) begin
        report::fail($sformatf("class %0d: read to line A on the link in cycle %0d, not after W1's flit of cycle %0d",
                               read_class, read.link_cycle, first.link_cycle));
      end
      if (response.link_cycle < 0) begin
        report::fail($sformatf("class %0d: snoop response to line A, accepted after W1, not on the link %0d cycles after W1 (cycle %0d) while younger writebacks to the line kept coming",
                               read_class, WRITEBACK_FOLLOW_BOUND, first.link_cycle));
      end else if (response.link_cycle <= first.link_cycle) begin
        report::fail($sformatf("class %0d: snoop response to line A on the link in cycle %0d, not after W1's flit of cycle %0d",
                               read_class, response.link_cycle, first.link_cycle));
      end
    end
    mesh.request_script.delete();
    drain(1500, "writebacks accepted after a header");
  endtask

  task automatic test_writeback_age();
    remote.grant_total[CLASS_WRITEBACK] = 1;
    bring_up();
    writeback_age_round(CLASS_OTHER);
    writeback_age_round(CLASS_ORDERED);
    final_checks("writebacks accepted after a header");
    remote.grant_total[CLASS_WRITEBACK] = 32;
  endtask

  task automatic test_late_arrivals();
    test_stray_beats();
    core_reset(8);
    sb.tag_limit = tags_per_bank;
    test_writeback_age();
  endtask

  // MODEL CASES
  logic [127:0] case_stim [STIM_WORDS];
  logic [127:0] case_link [LIST_WORDS];
  logic [31:0]  case_after [LIST_WORDS];
  logic [127:0] case_rdata [LIST_WORDS];
  logic [127:0] case_fabout [LIST_WORDS];
  logic [15:0]  case_follow [LIST_WORDS];
  logic [63:0]  case_final [FINAL_WORDS];

  task automatic read_case_files(string name);
    string base = {"tests/cases/", name};
    foreach (case_stim[i]) case_stim[i] = '1;
    foreach (case_link[i]) case_link[i] = '1;
    foreach (case_after[i]) case_after[i] = '1;
    foreach (case_rdata[i]) case_rdata[i] = '1;
    foreach (case_fabout[i]) case_fabout[i] = '1;
    foreach (case_follow[i]) case_follow[i] = '1;
    foreach (case_final[i]) case_final[i] = '1;
    $readmemh({base, ".stim.hex"}, case_stim);
    $readmemh({base, ".link.hex"}, case_link);
    $readmemh({base, ".after.hex"}, case_after);
    $readmemh({base, ".rdata.hex"}, case_rdata);
    $readmemh({base, ".fabout.hex"}, case_fabout);
    $readmemh({base, ".follow.hex"}, case_follow);
    $readmemh({base, ".final.hex"}, case_final);
    // Every file ends in a word of ones, so an unread file leaves nothing to replay.
    if (case_stim[0] === '1 || case_final[0] === '1) begin
      report::fail($sformatf("case %s: stimulus or final values not read from %s.*.hex", name, base));
    end
  endtask

  task automatic wait_settled(string where);
    longint start = cycle;
    while (!player.settled()) begin
      @(negedge clk_core);
      if (cycle - start > 4000) begin
        report::fail($sformatf("case %s: the unit never settles (%s)", player.name, where));
        return;
      end
    end
  endtask

  task automatic wait_case_event(logic [7:0] op, int name);
    longint start = cycle;
    while (!(op == OP_AWAIT_SNOOP ? player.snoop_seen(name) : player.line_seen(name)) && !player.settled()) begin
      @(negedge clk_core);
      if (cycle - start > 4000) begin
        break;
      end
    end
  endtask

  // Both resets, as at power-up, so that each case starts from the model's first state.
  task automatic case_power_up();
    @(negedge clk_core);
    rst_core_n = 0;
    rst_cfg_n = 0;
    sb.in_core_reset = 1;
    sb.core_reset_from = cycle;
    sb.flush();
    wait_cycles(10);
    @(negedge clk_core);
    rst_cfg_n = 1;
    release_core_reset();
    wait_cycles(4);
  endtask

  task automatic case_cfg_reset();
    @(negedge clk_core);
    rst_cfg_n = 0;
    repeat (3) @(posedge clk_cfg);
    #1ps;
    rst_cfg_n = 1;
    player.reset_configuration();
    repeat (3) @(posedge clk_cfg);
  endtask

  task automatic run_case(string name);
    logic [31:0] finals [int];
    logic [11:0] final_registers [6] = '{REG_STATUS, REG_ERRORS, REG_DROP_UNALLOCATED, REG_DROP_DUPLICATE,
                                         REG_DROP_LINK_DOWN, REG_LINES_RELEASED};
    int steps = 0;

    player = new(sb, name);
    read_case_files(name);
    player.load(case_link, case_after, case_rdata, case_fabout, case_follow, case_final);
    case_power_up();
    for (int i = 0; i < STIM_WORDS; i++) begin
      logic [7:0]  op = case_stim[i][127:120];
      logic [7:0]  flags = case_stim[i][119:112];
      int          target = int'(case_stim[i][111:96]);
      logic [31:0] argument = case_stim[i][95:64];
      logic [63:0] value = case_stim[i][63:0];
      logic [31:0] data;
      logic [1:0]  response;
      if (op == OP_END) begin
        break;
      end
      if ((flags & FLAG_CONCURRENT) == 0) begin
        wait_settled($sformatf("before word %0d", i));
      end
      steps++;
      case (op)
        OP_REQ, OP_SRSP: player.add_header(op, flags, i, value);
        OP_BEAT: player.add_beat(flags, target, argument, value[0]);
        OP_COMPLETE: player.add_completion(flags, target);
        OP_SLOT: player.add_slot(value);
        OP_FLIT: player.add_flit();
        OP_CREDIT: player.add_credit(target, int'(argument));
        OP_RDATA_CREDIT: player.rdata_pulses += int'(argument);
        OP_OUT_CREDIT: player.out_pulses += int'(argument);
        OP_LINK: player.link_status = 4'(argument);
        OP_TRDY: begin
          player.trdy_pattern = argument;
          player.trdy_start = cycle + 1;
        end
        OP_WRITE: begin
          axi.write(argument[11:0], value[31:0], value[35:32], response);
          if (response !== value[41:40]) begin
            player.fail($sformatf("write of %h answered %0d, the model %0d", argument[11:0], response, value[41:40]));
          end
          if (response === RESP_OKAY) begin
            player.register_written(argument[11:0], value[31:0], value[35:32]);
          end
        end
        OP_READ: begin
          axi.read(argument[11:0], data, response);
          if (response !== value[41:40] || data !== value[31:0]) begin
            player.fail($sformatf("read of %h gave %h (response %0d), the model %h (response %0d)",
                                  argument[11:0], data, response, value[31:0], value[41:40]));
          end
        end
        OP_RESET_CORE: begin
          assert_core_reset();
          player.reset_core();
          wait_cycles(8);
          release_core_reset();
        end
        OP_RESET_CFG: case_cfg_reset();
        OP_AWAIT_SNOOP, OP_AWAIT_LINE: wait_case_event(op, target);
        OP_SETTLE: wait_settled("settle step");
        default: player.fail($sformatf("word %0d has the unknown opcode %h", i, op));
      endcase
      if (op != OP_SLOT) begin
        @(negedge clk_core);
      end
    end
    wait_settled("end");
    foreach (final_registers[i]) begin
      logic [31:0] value;
      register_read(final_registers[i], value);
      finals[int'(final_registers[i])] = value;
    end
    player.finish(finals);
    $display("case %s: %0d steps, %0d flits, %0d lines, %0d snoops, %0d of %0d writeback pairs in force, ended in cycle %0d",
             name, steps, player.flits, player.lines_seen, player.snoops_seen, player.pairs_in_force,
             player.after_later.size(), cycle);
  endtask

  task automatic test_cases();
    string names [$] = '{"basic_traffic", "ordered_release", "writeback_order", "snoop_hold", "drops_and_errors",
                         "one_bank_tags", "link_drop", "resets", "stalls"};
    foreach (names[i]) begin
      run_case(names[i]);
    end
    player = null;
    $display("%0d model cases replayed", names.size());
  endtask

  // ==========================================================================
  // PROGRAM
  // ==========================================================================
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.943;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    tags_per_bank = tru_pkg::TAGS_PER_BANK;
    rnd = new(64'(seed) * 64'h1000_0001 + 64'(test_name.len()));
    sb = new(tags_per_bank);
    remote_random = new(64'(seed) + 64'h55);
    mesh_random = new(64'(seed) + 64'hAA);
    remote = new(sb, remote_random);
    mesh = new(sb, mesh_random);
    $display("test %s seed %0d period %0d ps", test_name, seed, period_ps);

    fork
      run_clocks();
    join_none
    power_up();

    case (test_name)
      "workload":   begin cycle_limit = 14000; test_workload(); end
      "stalls":     begin cycle_limit = 12000; test_stalls(); end
      "snoops":     begin cycle_limit = 34000; test_snoops(); end
      "writebacks": begin cycle_limit = 40000; test_writebacks(); end
      "banks":      begin cycle_limit = 40000; test_banks(); end
      "core_reset": begin cycle_limit = 12000; test_core_reset(); end
      "cfg_reset":  begin cycle_limit = 12000; test_cfg_reset(); end
      "link_drop":  begin cycle_limit = 12000; test_link_drop(); end
      "errors":     begin cycle_limit = 14000; test_errors(); end
      "cases":      begin cycle_limit = 30000; test_cases(); end
      "ordered_stream": begin cycle_limit = 6000; test_ordered_stream(); end
      "backlog":    begin cycle_limit = 12000; test_backlog(2); end
      "fairness":   begin cycle_limit = 24000; test_fairness(); end
      "stray_beats": begin cycle_limit = 4000; test_stray_beats(); end
      "writeback_age": begin cycle_limit = 4000; test_writeback_age(); end
      "late_arrivals": begin cycle_limit = 6000; test_late_arrivals(); end
      default: report::fail($sformatf("unknown test %s", test_name));
    endcase
    end_run("");
  end

endmodule
