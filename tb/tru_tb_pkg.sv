package tru_tb_pkg;

  // SIZES
  localparam int TAG_COUNT = 256;
  localparam int WRITEBACK_IDS = 32;
  localparam int SNOOP_CREDITS = 16;
  localparam int FABRIC_CREDIT_MAX = 31;
  localparam int POOL_ORDERED = 32;
  localparam int POOL_OTHER = 64;
  localparam int POOL_WRITEBACK = 32;
  localparam int POOL_SNOOP_RESPONSE = 64;
  localparam int ORDER_QUEUE_ENTRIES = 64;

  // LINK SLOT KINDS
  localparam logic [2:0] KIND_EMPTY = 3'd0;
  localparam logic [2:0] KIND_ORDERED = 3'd1;
  localparam logic [2:0] KIND_OTHER = 3'd2;
  localparam logic [2:0] KIND_WRITEBACK = 3'd3;
  localparam logic [2:0] KIND_SNOOP_RESPONSE = 3'd4;
  localparam logic [2:0] KIND_CREDIT = 3'd5;
  localparam logic [2:0] KIND_SNOOP = 3'd6;

  // CREDIT CLASSES
  localparam int CLASS_ORDERED = 0;
  localparam int CLASS_OTHER = 1;
  localparam int CLASS_WRITEBACK = 2;
  localparam int CLASS_SNOOP_RESPONSE = 3;

  // REGISTERS
  localparam logic [11:0] REG_INFO = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_TAG_LIMIT = 12'h008;
  localparam logic [11:0] REG_CREDIT_LIMIT_ORDERED = 12'h010;
  localparam logic [11:0] REG_CREDIT_LIMIT_OTHER = 12'h014;
  localparam logic [11:0] REG_CREDIT_LIMIT_WRITEBACK = 12'h018;
  localparam logic [11:0] REG_CREDIT_LIMIT_SNOOP_RESPONSE = 12'h01C;
  localparam logic [11:0] REG_STATUS = 12'h020;
  localparam logic [11:0] REG_ERRORS = 12'h024;
  localparam logic [11:0] REG_DROP_UNALLOCATED = 12'h030;
  localparam logic [11:0] REG_DROP_DUPLICATE = 12'h034;
  localparam logic [11:0] REG_DROP_LINK_DOWN = 12'h038;
  localparam logic [11:0] REG_LINES_RELEASED = 12'h03C;

  // Bits of each register that may read as 1
  function automatic logic [31:0] field_mask(logic [11:0] address);
    case ({address[11:2], 2'b00})
      REG_INFO, REG_ERRORS: return 32'h0000_00FF;
      REG_CTRL: return 32'h0000_000F;
      REG_TAG_LIMIT: return 32'h0000_007F;
      REG_CREDIT_LIMIT_ORDERED, REG_CREDIT_LIMIT_OTHER, REG_CREDIT_LIMIT_WRITEBACK,
      REG_CREDIT_LIMIT_SNOOP_RESPONSE: return 32'h0000_003F;
      REG_STATUS: return 32'h0000_0003;
      REG_DROP_UNALLOCATED, REG_DROP_DUPLICATE, REG_DROP_LINK_DOWN: return 32'h0000_FFFF;
      REG_LINES_RELEASED: return 32'hFFFF_FFFF;
      default: return 32'h0000_0000;
    endcase
  endfunction

  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  // ERRORS BITS
  localparam int ERROR_LINK_DROP = 0;
  localparam int ERROR_REMOTE_CREDIT = 1;
  localparam int ERROR_FAB_REQ = 2;
  localparam int ERROR_FAB_SRSP = 3;
  localparam int ERROR_SNOOP_OVERFLOW = 4;
  localparam int ERROR_BAD_HEADER = 5;
  localparam int ERROR_COMPLETION = 6;
  localparam int ERROR_FAB_CREDIT = 7;

  // Transfers may still leave for this many cycles after pl_state_sts leaves 1.
  localparam int LINK_DROP_BOUND = 8;
  // lp_state_req reads 0 from this many cycles after the drop is sampled.
  localparam int LINK_DROP_REQUEST_BOUND = 4;
  // A beat for a released line's tag may still count as a duplicate this many cycles after the last beat.
  localparam int TAG_FREE_BOUND = 6;
  // A duplicate sent this many cycles ahead of its line's first fab_rdata beat may count as either kind.
  localparam int RELEASE_DROP_LEAD = 2;
  // Outputs are judged against their reset values from this many cycles into a core reset.
  localparam int RESET_SETTLE = 4;

  // PORT BUNDLES
  typedef struct packed {
    logic         lp_valid;
    logic [255:0] lp_data;
    logic [3:0]   lp_state_req;
    logic [2:0]   fab_req_credit;
    logic         fab_srsp_credit;
    logic         fab_out_valid;
    logic [63:0]  fab_out_hdr;
    logic         fab_rdata_valid;
    logic [255:0] fab_rdata;
    logic [25:0]  fab_rdata_id;
    logic         fab_rdata_half;
  } unit_outputs_t;

  typedef struct packed {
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
    logic [3:0]   pl_state_sts;
  } remote_drive_t;

  typedef struct packed {
    logic         fab_req_valid;
    logic [63:0]  fab_req_hdr;
    logic         fab_srsp_valid;
    logic [63:0]  fab_srsp_hdr;
    logic         fab_out_credit;
    logic         fab_rdata_credit;
  } mesh_drive_t;

  // REPORTING
  class report;
    static int errors = 0;
    static int error_limit = 20;
    static longint cycle = 0;
    static bit stop_requested = 0;

    static function void fail(string text);
      errors++;
      $display("BENCH FAIL cycle %0d: %s", cycle, text);
      if (errors >= error_limit) begin
        stop_requested = 1;
      end
    endfunction

    static function void note(string text);
      $display("cycle %0d: %s", cycle, text);
    endfunction
  endclass

  // RANDOM NUMBERS
  // A private xorshift generator keeps every run repeatable from its seed alone.
  class random_source;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) begin
        state = 64'h1;
      end
      repeat (8) void'(next());
    endfunction

    function bit [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int range(int low, int high);
      if (high <= low) begin
        return low;
      end
      return low + int'(next() % 64'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function logic [255:0] wide();
      return {next(), next(), next(), next()};
    endfunction
  endclass

  // RECORDS
  class read_record;
    int           request_class;           // 0 ordered, 1 other
    logic [25:0]  requester;
    logic [33:0]  line;
    longint       fabric_cycle;
    int           tag = -1;
    longint       link_cycle = -1;
    logic [255:0] data [2];
    bit           received [2];
    longint       receive_cycle [2];
    bit           released [2];
    longint       first_out = -1;
    longint       last_out = -1;
    bit           data_wrong;              // a released half differed from the beat accepted for it

    function bit complete();
      return received[0] && received[1];
    endfunction

    function longint complete_cycle();
      return (receive_cycle[0] > receive_cycle[1]) ? receive_cycle[0] : receive_cycle[1];
    endfunction
  endclass

  class writeback_record;
    logic [33:0] line;
    longint      fabric_cycle;
    int          id = -1;
    longint      link_cycle = -1;
  endclass

  class response_record;
    logic [1:0]  code;
    logic [7:0]  snoop_id;
    logic [33:0] line;
    longint      fabric_cycle;
    longint      link_cycle = -1;
  endclass

  class snoop_record;
    logic [1:0]  snoop_type;
    logic [7:0]  snoop_id;
    logic [33:0] line;
    longint      receive_cycle;
    bit          without_credit;
    read_record  blocking [$];
  endclass

  // SCOREBOARD
  // Holds what the mesh and the remote have sent and judges what the unit sends
  // back, at the ports only.
  class board;
    longint now;

    // link state at the pins
    bit     link_active;
    bit     link_active_next;
    longint active_from = -1;
    bit     link_stopped;
    longint stopped_at = -1;
    bit     in_core_reset;
    longint core_reset_from = -1;

    // core copies of the settings
    int     tag_limit;
    int     credit_limit [4];
    bit [2:0] class_enable = 3'b111;
    int     tags_per_bank;

    // requests sent by the mesh and not yet seen on the link
    read_record       read_queue_ordered [$];
    read_record       read_queue_other [$];
    writeback_record  writeback_queue [$];
    response_record   response_queue [$];
    writeback_record  flit_writebacks [$];
    logic [33:0]      uncredited_lines [$];    // headers that the unit must drop

    // reads from acceptance to release
    read_record live_reads [int unsigned];
    read_record ordered_live [$];
    read_record last_read;
    read_record tag_owner [TAG_COUNT];
    longint     tag_free_cycle [TAG_COUNT];
    read_record pending_second;

    // writebacks from acceptance to completion
    writeback_record writeback_by_id [WRITEBACK_IDS];
    int writebacks_open;

    // snoops received by the unit and not yet forwarded
    snoop_record snoops [$];
    int snoop_extra_forwarded;
    int snoop_extra_dropped;

    // credits that the unit holds, as the mesh granted them
    int unit_rdata_credits;
    int unit_out_credits;

    // counters and errors expected in the registers
    int     drops_unallocated;
    int     drops_duplicate;
    int     drops_link_down;
    int     drops_either;                    // beats near a release, counted as either kind
    read_record late_duplicates [$];         // duplicates judged once their line starts
    longint     late_duplicate_cycles [$];
    longint lines_released;
    longint bank_lines_released [4];
    bit [7:0] expected_errors;

    int next_requester = 1;

    // tag return bound
    bit     reuse_check;
    int     reuse_bound;
    int     idle_latency = -1;
    longint reuse_deadlines [$];
    longint reuse_freed [$];
    int     reuse_worst = -1;
    int     reuse_samples;

    // figures
    longint count_rx;
    longint count_tx;
    longint count_lines;
    bit     window_open;

    // totals for the run summary
    int total_reads;
    int total_writebacks;
    int total_responses;
    int total_snoops;
    int total_flits;

    function new(int tags_per_bank_built);
      tags_per_bank = tags_per_bank_built;
      tag_limit = tags_per_bank_built;
      foreach (credit_limit[c]) credit_limit[c] = 32;
      foreach (tag_free_cycle[t]) tag_free_cycle[t] = -1000;
    endfunction

    // Forget every transaction, as a core reset does at both ends.
    function void flush();
      read_queue_ordered.delete();
      read_queue_other.delete();
      writeback_queue.delete();
      response_queue.delete();
      flit_writebacks.delete();
      uncredited_lines.delete();
      live_reads.delete();
      ordered_live.delete();
      foreach (tag_owner[t]) begin
        tag_owner[t] = null;
        tag_free_cycle[t] = -1000;
      end
      pending_second = null;
      foreach (writeback_by_id[i]) writeback_by_id[i] = null;
      writebacks_open = 0;
      snoops.delete();
      snoop_extra_forwarded = 0;
      snoop_extra_dropped = 0;
      unit_rdata_credits = 0;
      unit_out_credits = 0;
      drops_unallocated = 0;
      drops_duplicate = 0;
      drops_link_down = 0;
      drops_either = 0;
      late_duplicates.delete();
      late_duplicate_cycles.delete();
      lines_released = 0;
      foreach (bank_lines_released[b]) bank_lines_released[b] = 0;
      expected_errors = 0;
      reuse_deadlines.delete();
      reuse_freed.delete();
      link_active = 0;
      link_active_next = 0;
      link_stopped = 0;
      active_from = -1;
    endfunction

    function bit judging();
      return !in_core_reset;
    endfunction

    function bit link_down_grace();
      return link_stopped && now <= stopped_at + LINK_DROP_BOUND;
    endfunction

    function int queued_reads();
      return read_queue_ordered.size() + read_queue_other.size();
    endfunction

    function bit quiet();
      return queued_reads() == 0 && writeback_queue.size() == 0 && response_queue.size() == 0
          && live_reads.num() == 0 && writebacks_open == 0 && snoops.size() == 0;
    endfunction

    function string summary();
      return $sformatf("queued reads %0d+%0d, writebacks %0d, responses %0d, open reads %0d, open writebacks %0d, snoops %0d",
                       read_queue_ordered.size(), read_queue_other.size(), writeback_queue.size(),
                       response_queue.size(), live_reads.num(), writebacks_open, snoops.size());
    endfunction

    // MESH SIDE RECORDS
    function read_record accept_read(int request_class, logic [33:0] line, longint cycle);
      read_record r = new;
      r.request_class = request_class;
      r.requester = 26'(next_requester++);
      r.line = line;
      r.fabric_cycle = cycle;
      if (request_class == CLASS_ORDERED) begin
        read_queue_ordered.push_back(r);
        ordered_live.push_back(r);
      end else begin
        read_queue_other.push_back(r);
      end
      live_reads[int'(r.requester)] = r;
      last_read = r;
      total_reads++;
      return r;
    endfunction

    function writeback_record accept_writeback(logic [33:0] line, longint cycle);
      writeback_record w = new;
      w.line = line;
      w.fabric_cycle = cycle;
      writeback_queue.push_back(w);
      writebacks_open++;
      total_writebacks++;
      return w;
    endfunction

    function response_record accept_response(logic [1:0] code, logic [7:0] snoop_id, logic [33:0] line, longint cycle);
      response_record s = new;
      s.code = code;
      s.snoop_id = snoop_id;
      s.line = line;
      s.fabric_cycle = cycle;
      response_queue.push_back(s);
      total_responses++;
      return s;
    endfunction

    // A header on the link that the mesh sent without a credit.
    function bit uncredited(string what, logic [33:0] line);
      foreach (uncredited_lines[i]) begin
        if (uncredited_lines[i] == line) begin
          report::fail($sformatf("%s to line %h reached the link although the mesh sent it without a credit", what, line));
          uncredited_lines.delete(i);
          return 1;
        end
      end
      return 0;
    endfunction

    // WRITEBACK RULE
    // A read or snoop response may not leave before, or in the same flit as, a
    // writeback to its line sampled in an earlier cycle. A writeback sampled in
    // the same cycle as a response, or after the header, may go either way.
    function bit writeback_ahead(writeback_record w, logic [33:0] line, longint fabric_cycle);
      return w.line == line && w.fabric_cycle < fabric_cycle;
    endfunction

    function void check_writeback_order(string what, logic [33:0] line, longint fabric_cycle);
      foreach (writeback_queue[i]) begin
        if (writeback_ahead(writeback_queue[i], line, fabric_cycle)) begin
          report::fail($sformatf("%s to line %h (mesh cycle %0d) sent before the writeback of mesh cycle %0d",
                                 what, line, fabric_cycle, writeback_queue[i].fabric_cycle));
        end
      end
      foreach (flit_writebacks[i]) begin
        if (writeback_ahead(flit_writebacks[i], line, fabric_cycle)) begin
          report::fail($sformatf("%s to line %h (mesh cycle %0d) in the same flit as the writeback of mesh cycle %0d",
                                 what, line, fabric_cycle, flit_writebacks[i].fabric_cycle));
        end
      end
    endfunction

    // READS ON THE LINK
    function read_record take_read(logic [2:0] kind, logic [7:0] tag, logic [33:0] line);
      read_record r;
      int request_class = (kind == KIND_ORDERED) ? CLASS_ORDERED : CLASS_OTHER;
      if (request_class == CLASS_ORDERED) begin
        if ((read_queue_ordered.size() == 0 || read_queue_ordered[0].line != line) && uncredited("ordered read", line)) begin
          return null;
        end
        if (read_queue_ordered.size() == 0) begin
          report::fail($sformatf("ordered read of line %h tag %0d was never requested or was sent twice", line, tag));
          return null;
        end
        if (!resync_reads(read_queue_ordered, line, "ordered")) begin
          return null;
        end
        r = read_queue_ordered.pop_front();
      end else begin
        if ((read_queue_other.size() == 0 || read_queue_other[0].line != line) && uncredited("other read", line)) begin
          return null;
        end
        if (read_queue_other.size() == 0) begin
          report::fail($sformatf("other read of line %h tag %0d was never requested or was sent twice", line, tag));
          return null;
        end
        if (!resync_reads(read_queue_other, line, "other")) begin
          return null;
        end
        r = read_queue_other.pop_front();
      end
      if (!class_enable[request_class]) begin
        report::fail($sformatf("class %0d read sent while the class is disabled", request_class));
      end
      check_writeback_order("read", r.line, r.fabric_cycle);
      if (int'(tag[5:0]) >= tag_limit || int'(tag[5:0]) >= tags_per_bank) begin
        report::fail($sformatf("tag %0d (index %0d) is at or above the tag limit %0d", tag, tag[5:0], tag_limit));
      end
      if (tag_owner[tag] != null) begin
        report::fail($sformatf("tag %0d reused while its line (requester %h) is not released", tag, tag_owner[tag].requester));
      end else if (now <= tag_free_cycle[tag]) begin
        report::fail($sformatf("tag %0d reused in cycle %0d, not after its last beat in cycle %0d", tag, now, tag_free_cycle[tag]));
      end
      r.tag = tag;
      r.link_cycle = now;
      tag_owner[tag] = r;
      if (reuse_deadlines.size() > 0) begin
        int delay = int'(now - reuse_freed[0]);
        if (delay > reuse_worst) begin
          reuse_worst = delay;
        end
        reuse_samples++;
        void'(reuse_deadlines.pop_front());
        void'(reuse_freed.pop_front());
      end
      return r;
    endfunction

    // Realign a class queue with the link after lost headers, so that one loss
    // is reported once.
    function bit resync_reads(ref read_record queue [$], input logic [33:0] line, input string name);
      int found = -1;
      if (queue[0].line == line) begin
        return 1;
      end
      foreach (queue[i]) if (found < 0 && queue[i].line == line) found = i;
      if (found < 0) begin
        report::fail($sformatf("%s read of line %h was never requested, is out of order or was sent twice", name, line));
        return 0;
      end
      report::fail($sformatf("%0d %s reads never reached the link ahead of line %h, the first of line %h from mesh cycle %0d",
                             found, name, line, queue[0].line, queue[0].fabric_cycle));
      repeat (found) begin
        read_record lost = queue.pop_front();
        live_reads.delete(int'(lost.requester));
        foreach (ordered_live[i]) begin
          if (ordered_live[i] == lost) begin
            ordered_live.delete(i);
            break;
          end
        end
      end
      return 1;
    endfunction

    function writeback_record take_writeback(logic [4:0] id, logic [33:0] line);
      writeback_record w;
      if ((writeback_queue.size() == 0 || writeback_queue[0].line != line) && uncredited("writeback", line)) begin
        return null;
      end
      if (writeback_queue.size() == 0) begin
        report::fail($sformatf("writeback of line %h ID %0d was never requested or was sent twice", line, id));
        return null;
      end
      if (writeback_queue[0].line != line) begin
        int found = -1;
        foreach (writeback_queue[i]) if (found < 0 && writeback_queue[i].line == line) found = i;
        if (found < 0) begin
          report::fail($sformatf("writeback of line %h ID %0d was never requested, is out of order or was sent twice", line, id));
          return null;
        end
        report::fail($sformatf("%0d writebacks never reached the link ahead of line %h, the first of line %h from mesh cycle %0d",
                               found, line, writeback_queue[0].line, writeback_queue[0].fabric_cycle));
        repeat (found) begin
          void'(writeback_queue.pop_front());
          writebacks_open--;
        end
      end
      w = writeback_queue.pop_front();
      if (!class_enable[CLASS_WRITEBACK]) begin
        report::fail("writeback sent while writebacks are disabled");
      end
      if (writeback_by_id[id] != null) begin
        report::fail($sformatf("writeback ID %0d reused before its completion", id));
      end
      w.id = id;
      w.link_cycle = now;
      writeback_by_id[id] = w;
      flit_writebacks.push_back(w);
      return w;
    endfunction

    function response_record take_response(logic [1:0] code, logic [7:0] snoop_id, logic [33:0] line);
      response_record s;
      if ((response_queue.size() == 0 || response_queue[0].line != line) && uncredited("snoop response", line)) begin
        return null;
      end
      if (response_queue.size() == 0) begin
        report::fail($sformatf("snoop response for line %h was never sent by the mesh or was sent twice", line));
        return null;
      end
      if (response_queue[0].line != line) begin
        int found = -1;
        foreach (response_queue[i]) if (found < 0 && response_queue[i].line == line) found = i;
        if (found < 0) begin
          report::fail($sformatf("snoop response for line %h was never sent by the mesh, is out of order or was sent twice", line));
          return null;
        end
        report::fail($sformatf("%0d snoop responses never reached the link ahead of line %h, the first of line %h from mesh cycle %0d",
                               found, line, response_queue[0].line, response_queue[0].fabric_cycle));
        repeat (found) void'(response_queue.pop_front());
      end
      s = response_queue.pop_front();
      if (s.code != code || s.snoop_id != snoop_id) begin
        report::fail($sformatf("snoop response to line %h changed: link has code %0d ID %h, mesh sent code %0d ID %h",
                               line, code, snoop_id, s.code, s.snoop_id));
      end
      check_writeback_order("snoop response", s.line, s.fabric_cycle);
      s.link_cycle = now;
      return s;
    endfunction

    // FLITS RECEIVED BY THE UNIT
    // A flit sent in cycle "cycle" (now + 1) is counted the way the unit must count it.
    function bit flit_dropped_link_down();
      if (!link_active_next) begin
        drops_link_down++;
        return 1;
      end
      return 0;
    endfunction

    function void note_beat(int tag, bit half, logic [255:0] data, longint cycle);
      read_record owner = tag_owner[tag];
      if (flit_dropped_link_down()) begin
        return;
      end
      if (owner == null) begin
        // A tag freed in the last few cycles may still be held in its bank.
        if (cycle - tag_free_cycle[tag] <= TAG_FREE_BOUND) begin
          drops_either++;
        end else begin
          drops_unallocated++;
        end
        return;
      end
      if (owner.received[half]) begin
        // A duplicate near its line's release can find its tag already free, so it
        // is judged once the line's first beat has left.
        if (owner.first_out >= 0) begin
          drops_either++;
        end else begin
          late_duplicates.push_back(owner);
          late_duplicate_cycles.push_back(cycle);
        end
        return;
      end
      owner.received[half] = 1;
      owner.data[half] = data;
      owner.receive_cycle[half] = cycle;
    endfunction

    // A beat that the test aims inside a tag's drop window, which no line may take
    // whichever read holds the tag by then.
    function void note_stray();
      if (flit_dropped_link_down()) begin
        return;
      end
      drops_either++;
    endfunction

    // Lines that a snoop received now must wait for.
    function void snapshot(snoop_record s);
      foreach (live_reads[id]) begin
        read_record r = live_reads[id];
        if (r.complete() && r.last_out < 0 && r.line[11:0] == s.line[11:0]) begin
          s.blocking.push_back(r);
        end
      end
    endfunction

    // RELEASED BEATS
    function void check_rdata(unit_outputs_t o);
      read_record r;
      bit half;
      if (pending_second != null) begin
        if (!o.fab_rdata_valid || o.fab_rdata_id != pending_second.requester || pending_second.released[o.fab_rdata_half]) begin
          report::fail($sformatf("second beat of requester %h missing in the cycle after its first (valid %0d id %h half %0d)",
                                 pending_second.requester, o.fab_rdata_valid, o.fab_rdata_id, o.fab_rdata_half));
          pending_second = null;
        end
      end
      if (!o.fab_rdata_valid) begin
        return;
      end
      if (unit_rdata_credits <= 0) begin
        report::fail("fab_rdata beat sent without a fab_rdata credit");
      end else begin
        unit_rdata_credits--;
      end
      if (!live_reads.exists(int'(o.fab_rdata_id))) begin
        report::fail($sformatf("fab_rdata beat for requester %h that has no open read", o.fab_rdata_id));
        return;
      end
      r = live_reads[int'(o.fab_rdata_id)];
      half = o.fab_rdata_half;
      if (r.link_cycle < 0) begin
        report::fail($sformatf("fab_rdata beat for requester %h whose read never reached the link", r.requester));
        return;
      end
      if (r.released[half]) begin
        report::fail($sformatf("half %0d of requester %h released twice", half, r.requester));
        return;
      end
      if (!r.complete() || r.complete_cycle() >= now) begin
        report::fail($sformatf("requester %h tag %0d released before its line was complete", r.requester, r.tag));
      end else if (o.fab_rdata !== r.data[half]) begin
        r.data_wrong = 1;
        report::fail($sformatf("requester %h tag %0d half %0d released with data %h, remote sent %h",
                               r.requester, r.tag, half, o.fab_rdata, r.data[half]));
      end
      r.released[half] = 1;
      if (!r.released[!half]) begin
        r.first_out = now;
        judge_late_duplicates(r);
        pending_second = r;
        if (r.request_class == CLASS_ORDERED) begin
          if (ordered_live.size() > 0 && ordered_live[0] != r) begin
            report::fail($sformatf("ordered line of requester %h (mesh cycle %0d) released ahead of requester %h (mesh cycle %0d)",
                                   r.requester, r.fabric_cycle, ordered_live[0].requester, ordered_live[0].fabric_cycle));
          end
        end
      end else begin
        retire(r);
      end
    endfunction

    function void judge_late_duplicates(read_record r);
      for (int i = late_duplicates.size() - 1; i >= 0; i--) begin
        if (late_duplicates[i] == r) begin
          if (late_duplicate_cycles[i] >= r.first_out - RELEASE_DROP_LEAD) begin
            drops_either++;
          end else begin
            drops_duplicate++;
          end
          late_duplicates.delete(i);
          late_duplicate_cycles.delete(i);
        end
      end
    endfunction

    // Duplicates counted so far, those of lines that have not started included.
    function int duplicates_expected();
      return drops_duplicate + late_duplicates.size();
    endfunction

    function void retire(read_record r);
      pending_second = null;
      r.last_out = now;
      tag_owner[r.tag] = null;
      tag_free_cycle[r.tag] = now;
      live_reads.delete(int'(r.requester));
      foreach (ordered_live[i]) begin
        if (ordered_live[i] == r) begin
          ordered_live.delete(i);
          break;
        end
      end
      lines_released++;
      bank_lines_released[r.tag / 64]++;
      if (window_open) begin
        count_lines++;
      end
      if (reuse_check && reuse_deadlines.size() < ready_reads()) begin
        reuse_deadlines.push_back(now + reuse_bound);
        reuse_freed.push_back(now);
      end
    endfunction

    // Reads that have had time to reach the head of their queue.
    function int ready_reads();
      int count = 0;
      foreach (read_queue_other[i]) begin
        if (read_queue_other[i].fabric_cycle + idle_latency <= now) count++;
      end
      foreach (read_queue_ordered[i]) begin
        if (read_queue_ordered[i].fabric_cycle + idle_latency <= now) count++;
      end
      return count;
    endfunction

    function void check_deadlines();
      if (reuse_deadlines.size() > 0 && now > reuse_deadlines[0]) begin
        report::fail($sformatf("tag freed in cycle %0d was not used by a waiting read by cycle %0d (bound %0d cycles)",
                               reuse_freed[0], reuse_deadlines[0], reuse_bound));
        void'(reuse_deadlines.pop_front());
        void'(reuse_freed.pop_front());
      end
    endfunction

    // FORWARDED SNOOPS
    function void check_snoop_out(unit_outputs_t o);
      snoop_record s;
      if (!o.fab_out_valid) begin
        return;
      end
      if (unit_out_credits <= 0) begin
        report::fail("fab_out snoop sent without a fab_out credit");
      end else begin
        unit_out_credits--;
      end
      // Snoops sent without a credit may have been dropped; skip those that do not match.
      while (snoops.size() > 0 && snoops[0].without_credit && !snoop_matches(snoops[0], o.fab_out_hdr)) begin
        void'(snoops.pop_front());
        snoop_extra_dropped++;
      end
      if (snoops.size() == 0) begin
        report::fail($sformatf("fab_out snoop %h that the remote never sent, or sent once and forwarded twice", o.fab_out_hdr));
        return;
      end
      if (!snoop_matches(snoops[0], o.fab_out_hdr)) begin
        int found = -1;
        foreach (snoops[i]) if (found < 0 && snoop_matches(snoops[i], o.fab_out_hdr)) found = i;
        if (found < 0) begin
          report::fail($sformatf("fab_out snoop %h was never received, is changed or out of order; next received was type %0d ID %h line %h",
                                 o.fab_out_hdr, snoops[0].snoop_type, snoops[0].snoop_id, snoops[0].line));
          return;
        end
        report::fail($sformatf("%0d snoops were never forwarded ahead of fab_out snoop %h, the first received in cycle %0d",
                               found, o.fab_out_hdr, snoops[0].receive_cycle));
        repeat (found) void'(snoops.pop_front());
      end
      s = snoops.pop_front();
      if (s.without_credit) begin
        snoop_extra_forwarded++;
      end
      foreach (s.blocking[i]) begin
        if (s.blocking[i].last_out < 0 || s.blocking[i].last_out >= now) begin
          report::fail($sformatf("snoop ID %h to line %h (received cycle %0d) forwarded before line %h of requester %h, complete in cycle %0d, was released",
                                 s.snoop_id, s.line, s.receive_cycle, s.blocking[i].line, s.blocking[i].requester,
                                 s.blocking[i].complete_cycle()));
        end
      end
    endfunction

    function bit snoop_matches(snoop_record s, logic [63:0] header);
      return header[63:62] == s.snoop_type && header[61:44] == 0 && header[43:36] == s.snoop_id
          && header[35:34] == 0 && header[33:0] == s.line;
    endfunction
  endclass

endpackage
