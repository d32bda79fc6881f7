package tru_tb_cases_pkg;
  import tru_tb_pkg::*;

  // CASE FILES
  // Items of a case are named by the index of their word in the stimulus file.
  localparam int STIM_WORDS = 1024;
  localparam int LIST_WORDS = 512;
  localparam int FINAL_WORDS = 64;
  localparam int NO_REF = 16'hFFFF;

  // STIMULUS OPCODES
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_LINK = 8'h03;
  localparam logic [7:0] OP_RESET_CORE = 8'h04;
  localparam logic [7:0] OP_RESET_CFG = 8'h05;
  localparam logic [7:0] OP_CREDIT = 8'h06;
  localparam logic [7:0] OP_RDATA_CREDIT = 8'h07;
  localparam logic [7:0] OP_OUT_CREDIT = 8'h08;
  localparam logic [7:0] OP_REQ = 8'h10;
  localparam logic [7:0] OP_SRSP = 8'h11;
  localparam logic [7:0] OP_BEAT = 8'h20;
  localparam logic [7:0] OP_COMPLETE = 8'h21;
  localparam logic [7:0] OP_SLOT = 8'h30;
  localparam logic [7:0] OP_FLIT = 8'h31;
  localparam logic [7:0] OP_TRDY = 8'h40;
  localparam logic [7:0] OP_AWAIT_SNOOP = 8'h50;
  localparam logic [7:0] OP_AWAIT_LINE = 8'h51;
  localparam logic [7:0] OP_SETTLE = 8'h60;
  localparam logic [7:0] OP_END = 8'hFF;

  localparam logic [7:0] FLAG_CONCURRENT = 8'h01;
  localparam logic [7:0] FLAG_FORCE = 8'h02;
  localparam logic [7:0] FLAG_RAW = 8'h04;

  // FINAL KEYS
  localparam int KEY_REQUEST_CREDITS = 'h100;
  localparam int KEY_RESPONSE_CREDITS = 'h103;
  localparam int KEY_SNOOP_GRANTS = 'h104;
  localparam int KEY_REMOTE_CREDITS = 'h110;
  localparam int KEY_LINES = 'h120;
  localparam int KEY_SNOOPS = 'h121;
  localparam int KEY_LINK_HEADERS = 'h122;

  // Cycles without a transfer at any port after which the unit counts as settled.
  localparam int QUIET_CYCLES = 48;

  // Beat data of the model: word i of the beat is the seed plus i.
  function automatic logic [255:0] beat_data(logic [31:0] seed);
    logic [255:0] data;
    for (int word = 0; word < 8; word++) begin
      data[32 * word +: 32] = seed + 32'(word);
    end
    return data;
  endfunction

  // ITEMS WAITING IN THE MESH AND THE REMOTE
  class case_header;
    int          step;
    bit          response;
    bit          forced;
    int          request_class;
    logic [63:0] header;
  endclass

  class case_flit;
    bit          beat;
    int          step;                     // the read of a beat
    bit          raw;
    int          tag;
    bit          half;
    logic [31:0] seed;
    logic [63:0] slots [4];
  endclass

  class case_completion;
    int step;
    bit raw;
    int id;
  endclass

  class case_writeback;
    int          step;
    logic [33:0] line;
    longint      accepted;
  endclass

  // EXPECTED OUTCOME
  class expected_header;
    int          step;
    int          same_tag_as;
    logic [63:0] slot;
  endclass

  class expected_line;
    int           step;
    bit           ordered;
    logic [31:0]  seed [2];
    logic [25:0]  requester;
    bit           matched;
  endclass

  class expected_snoop;
    int          step;
    logic [63:0] header;
    int          follow [$];
  endclass

  // Replays one case of the reference model at the ports. Tags other than those
  // the model finds fixed, writeback IDs, the order of other lines and of halves,
  // and how headers and grants share flits are left free.
  class case_player;
    board   sb;
    string  name;

    // expected outcome
    expected_header link_expected [8][$];   // by slot kind
    int             after_later [$];
    int             after_earlier [$];
    expected_line   lines [$];
    expected_snoop  snoops [$];
    int             finals [int];

    // mesh, remote and link state driven by the case
    case_header     mesh_queue [$];
    case_flit       rx_queue [$];
    int             credit_classes [$];
    int             credit_counts [$];
    case_completion completion_queue [$];
    case_writeback  writebacks [$];
    case_writeback  flit_writebacks [$];
    logic [63:0]    slot_buffer [$];
    logic [3:0]     link_status;
    logic [31:0]    trdy_pattern = 32'hFFFF_FFFF;
    longint         trdy_start;
    int             rdata_pulses;
    int             out_pulses;
    int             mesh_credit [4];         // request classes, snoop response last

    // what was seen
    longint accepted [int];                  // by stimulus step
    int     read_tag [int];
    longint read_sent [int];
    int     writeback_id [int];
    longint writeback_sent [int];
    int     link_flit [int];
    longint line_out [int];                  // cycle of a line's last beat on fab_rdata
    int     tag_owner [int];
    int     flits;
    int     kind_count [8];
    int     request_credits [3];
    int     response_credits;
    int     snoop_grants;
    int     lines_seen;
    int     ordered_next;
    int     snoops_seen;
    int     pairs_in_force;
    int     rdata_credits;
    int     out_credits;
    bit     first_beat_seen;
    logic [25:0]  first_id;
    bit           first_half;
    logic [255:0] first_data;

    // remote credit counts of the unit, as the remote sees them
    int     remote_credit [4];
    int     register_credit_limit [4];
    int     copy_credit_limit [4];
    int     register_tag_limit;
    int     copy_tag_limit;

    // link state at the pins
    logic [3:0] sts_now;
    bit         trdy_now;
    bit         held_valid;
    logic [255:0] held_data;
    longint     last_activity;

    function new(board scoreboard, string case_name);
      sb = scoreboard;
      name = case_name;
      reset_configuration();
      reset_core();
      copy_tag_limit = register_tag_limit;
      copy_credit_limit = register_credit_limit;
      last_activity = sb.now;
    endfunction

    function void reset_configuration();
      register_tag_limit = sb.tags_per_bank;
      foreach (register_credit_limit[c]) register_credit_limit[c] = 32;
    endfunction

    // A core reset also resets the link partner's state, as the model's harness does.
    function void reset_core();
      link_status = 4'd0;
      rdata_pulses = 0;
      out_pulses = 0;
      foreach (mesh_credit[c]) mesh_credit[c] = 0;
      foreach (remote_credit[c]) remote_credit[c] = 0;
      rx_queue.delete();
      credit_classes.delete();
      credit_counts.delete();
      completion_queue.delete();
      tag_owner.delete();
      rdata_credits = 0;
      out_credits = 0;
      first_beat_seen = 0;
      held_valid = 0;
      sb.link_active = 0;
      sb.link_active_next = 0;
      sb.link_stopped = 0;
      sb.active_from = -1;
    endfunction

    function void fail(string text);
      report::fail($sformatf("case %s: %s", name, text));
    endfunction

    // LOADING
    function void load(input logic [127:0] link_words [LIST_WORDS], input logic [31:0] after_words [LIST_WORDS],
                       input logic [127:0] rdata_words [LIST_WORDS], input logic [127:0] fabout_words [LIST_WORDS],
                       input logic [15:0] follow_words [LIST_WORDS], input logic [63:0] final_words [FINAL_WORDS]);
      for (int i = 0; i < LIST_WORDS && link_words[i] !== '1; i++) begin
        expected_header h = new;
        h.step = int'(link_words[i][127:112]);
        h.same_tag_as = int'(link_words[i][111:96]);
        h.slot = link_words[i][63:0];
        link_expected[h.slot[63:61]].push_back(h);
      end
      for (int i = 0; i < LIST_WORDS && after_words[i] !== '1; i++) begin
        after_later.push_back(int'(after_words[i][31:16]));
        after_earlier.push_back(int'(after_words[i][15:0]));
      end
      for (int i = 0; i < LIST_WORDS && rdata_words[i] !== '1; i++) begin
        expected_line l = new;
        l.step = int'(rdata_words[i][127:112]);
        l.ordered = rdata_words[i][96];
        l.seed[0] = rdata_words[i][95:64];
        l.seed[1] = rdata_words[i][63:32];
        l.requester = rdata_words[i][25:0];
        lines.push_back(l);
      end
      for (int i = 0; i < LIST_WORDS && fabout_words[i] !== '1; i++) begin
        expected_snoop s = new;
        int count = int'(fabout_words[i][111:96]);
        int first = int'(fabout_words[i][95:64]);
        s.step = int'(fabout_words[i][127:112]);
        s.header = fabout_words[i][63:0];
        for (int n = 0; n < count; n++) begin
          s.follow.push_back(int'(follow_words[first + n]));
        end
        snoops.push_back(s);
      end
      for (int i = 0; i < FINAL_WORDS && final_words[i] !== '1; i++) begin
        finals[int'(final_words[i][63:48])] = int'(final_words[i][31:0]);
      end
    endfunction

    // STIMULUS STEPS
    function void add_header(logic [7:0] op, logic [7:0] flags, int word_index, logic [63:0] header);
      case_header h = new;
      h.step = word_index;
      h.response = op == OP_SRSP;
      h.forced = (flags & FLAG_FORCE) != 0;
      h.request_class = h.response ? CLASS_SNOOP_RESPONSE : int'(header[63:62]);
      h.header = header;
      mesh_queue.push_back(h);
    endfunction

    function void add_beat(logic [7:0] flags, int target, logic [31:0] seed, bit half);
      case_flit f = new;
      f.beat = 1;
      f.raw = (flags & FLAG_RAW) != 0;
      f.step = target;
      f.tag = target;
      f.seed = seed;
      f.half = half;
      rx_queue.push_back(f);
    endfunction

    function void add_slot(logic [63:0] slot);
      slot_buffer.push_back(slot);
    endfunction

    function void add_flit();
      case_flit f = new;
      f.beat = 0;
      foreach (f.slots[i]) begin
        f.slots[i] = (i < slot_buffer.size()) ? slot_buffer[i] : 64'd0;
      end
      slot_buffer.delete();
      rx_queue.push_back(f);
    endfunction

    function void add_completion(logic [7:0] flags, int target);
      case_completion c = new;
      c.raw = (flags & FLAG_RAW) != 0;
      c.step = target;
      c.id = target;
      completion_queue.push_back(c);
    endfunction

    function void add_credit(int credit_class, int count);
      credit_classes.push_back(credit_class);
      credit_counts.push_back(count);
    endfunction

    // Settings that the core copies while the link is not active
    function void register_written(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
      if (!strobe[0]) begin
        return;
      end
      case ({address[11:2], 2'b00})
        REG_TAG_LIMIT: register_tag_limit = int'(data[6:0]);
        REG_CREDIT_LIMIT_ORDERED, REG_CREDIT_LIMIT_OTHER, REG_CREDIT_LIMIT_WRITEBACK,
        REG_CREDIT_LIMIT_SNOOP_RESPONSE: register_credit_limit[address[3:2]] = int'(data[5:0]);
        default: ;
      endcase
    endfunction

    function bit settled();
      return sb.now - last_activity >= QUIET_CYCLES;
    endfunction

    function bit snoop_seen(int step);
      foreach (snoops[i]) begin
        if (snoops[i].step == step) begin
          return i < snoops_seen;
        end
      end
      return 0;
    endfunction

    function bit line_seen(int step);
      return line_out.exists(step);
    endfunction

    // OBSERVE THE UNIT
    function void observe(unit_outputs_t o);
      bit next_active = sb.link_active;
      if (sb.in_core_reset) begin
        held_valid = 0;
        sb.link_active_next = 0;
        return;
      end

      // link state
      if (sb.link_active) begin
        if (sts_now != 4'd1) begin
          next_active = 0;
          sb.link_stopped = 1;
          sb.stopped_at = sb.now;
        end
      end else if (!sb.link_stopped && sts_now == 4'd1 && o.lp_state_req == 4'd1) begin
        next_active = 1;
        sb.active_from = sb.now + 1;
      end
      sb.link_active_next = next_active;
      if (!sb.link_active) begin
        copy_tag_limit = register_tag_limit;
        copy_credit_limit = register_credit_limit;
      end

      if (o.lp_valid || o.fab_rdata_valid || o.fab_out_valid || o.fab_req_credit != 0 || o.fab_srsp_credit) begin
        last_activity = sb.now;
      end

      // link transmit
      if (held_valid && (!o.lp_valid || o.lp_data !== held_data)) begin
        fail("lp_valid or lp_data changed under a stall");
      end
      if (o.lp_valid && !sb.link_active && !sb.link_down_grace()) begin
        fail("lp_valid high while the link is not active");
      end else if (o.lp_valid && trdy_now) begin
        take_flit(o.lp_data);
      end
      held_valid = o.lp_valid && !trdy_now;
      held_data = o.lp_data;

      // fabric outputs
      for (int c = 0; c < 3; c++) begin
        if (o.fab_req_credit[c]) begin
          credit_out(c);
        end
      end
      if (o.fab_srsp_credit) begin
        credit_out(CLASS_SNOOP_RESPONSE);
      end
      take_rdata(o);
      take_snoop(o);
    endfunction

    function void credit_out(int credit_class);
      if (!sb.link_active) begin
        fail($sformatf("fabric credit of class %0d returned while the link is not active", credit_class));
      end
      mesh_credit[credit_class]++;
      if (credit_class == CLASS_SNOOP_RESPONSE) begin
        response_credits++;
      end else begin
        request_credits[credit_class]++;
      end
    endfunction

    function void take_flit(logic [255:0] data);
      bit empty_seen = 0;
      flits++;
      flit_writebacks.delete();
      if (data[63:61] == KIND_EMPTY) begin
        fail($sformatf("flit with an empty slot 0 sent: %h", data));
      end
      for (int i = 0; i < 4; i++) begin
        logic [63:0] slot = data[64 * i +: 64];
        logic [2:0] kind = slot[63:61];
        if (kind == KIND_EMPTY) begin
          if (slot != 0) begin
            fail($sformatf("empty slot %0d is not all zero: %h", i, slot));
          end
          empty_seen = 1;
          continue;
        end
        if (empty_seen) begin
          fail($sformatf("slot %0d holds kind %0d after an empty slot", i, kind));
        end
        kind_count[kind]++;
        case (kind)
          KIND_ORDERED, KIND_OTHER, KIND_WRITEBACK, KIND_SNOOP_RESPONSE: take_header(kind, slot);
          KIND_CREDIT: begin
            if (slot[60:39] != 0 || slot[33:0] != 0 || slot[38:34] < 1 || slot[38:34] > 16) begin
              fail($sformatf("credit grant slot %h", slot));
            end
            snoop_grants += int'(slot[38:34]);
          end
          default: fail($sformatf("slot %0d has kind %0d, which the unit never sends: %h", i, kind, slot));
        endcase
      end
    endfunction

    function void take_header(logic [2:0] kind, logic [63:0] slot);
      expected_header h;
      int credit_class = (kind == KIND_ORDERED) ? CLASS_ORDERED : (kind == KIND_OTHER) ? CLASS_OTHER
                       : (kind == KIND_WRITEBACK) ? CLASS_WRITEBACK : CLASS_SNOOP_RESPONSE;
      logic [63:0] mask = (kind == KIND_ORDERED || kind == KIND_OTHER) ? ~(64'hFF << 34)
                        : (kind == KIND_WRITEBACK) ? ~(64'h1F << 34) : '1;
      if (remote_credit[credit_class] <= 0) begin
        fail($sformatf("kind %0d header %h sent without a remote credit", kind, slot));
      end else begin
        remote_credit[credit_class]--;
      end
      if (link_expected[kind].size() == 0) begin
        fail($sformatf("kind %0d header %h, which the model does not send", kind, slot));
        return;
      end
      h = link_expected[kind].pop_front();
      if ((slot & mask) !== (h.slot & mask)) begin
        fail($sformatf("kind %0d header %h where the model sends %h (step %0d)", kind, slot, h.slot, h.step));
      end
      link_flit[h.step] = flits;
      check_writebacks(h.step, slot[33:0], kind);
      if (kind == KIND_WRITEBACK) begin
        writeback_id[h.step] = int'(slot[38:34]);
        writeback_sent[h.step] = sb.now;
        foreach (writebacks[i]) begin
          if (writebacks[i].step == h.step) begin
            flit_writebacks.push_back(writebacks[i]);
            writebacks.delete(i);
            break;
          end
        end
      end else if (kind != KIND_SNOOP_RESPONSE) begin
        int tag = int'(slot[41:34]);
        if (int'(tag[5:0]) >= copy_tag_limit || int'(tag[5:0]) >= sb.tags_per_bank) begin
          fail($sformatf("tag %h of step %0d is at or above the tag limit %0d", tag, h.step, copy_tag_limit));
        end
        if (tag_owner.exists(tag)) begin
          fail($sformatf("tag %h of step %0d is still held by the line of step %0d", tag, h.step, tag_owner[tag]));
        end
        if (h.same_tag_as != NO_REF && (!read_tag.exists(h.same_tag_as) || read_tag[h.same_tag_as] != tag)) begin
          fail($sformatf("read of step %0d has tag %h, not the tag of step %0d, the only one free", h.step, tag, h.same_tag_as));
        end
        read_tag[h.step] = tag;
        read_sent[h.step] = sb.now;
        tag_owner[tag] = h.step;
      end
    endfunction

    // A read or response may not share a flit with, or go ahead of, a writeback to
    // its line that was accepted in an earlier cycle.
    function void check_writebacks(int header_name, logic [33:0] line, logic [2:0] kind);
      if (kind == KIND_WRITEBACK || !accepted.exists(header_name)) begin
        return;
      end
      foreach (writebacks[i]) begin
        if (writebacks[i].line == line && writebacks[i].accepted < accepted[header_name]) begin
          fail($sformatf("kind %0d header of step %0d sent before the writeback of step %0d to line %h",
                         kind, header_name, writebacks[i].step, line));
        end
      end
      foreach (flit_writebacks[i]) begin
        if (flit_writebacks[i].line == line && flit_writebacks[i].accepted < accepted[header_name]) begin
          fail($sformatf("kind %0d header of step %0d in the flit of the writeback of step %0d to line %h",
                         kind, header_name, flit_writebacks[i].step, line));
        end
      end
    endfunction

    function void take_rdata(unit_outputs_t o);
      if (first_beat_seen) begin
        first_beat_seen = 0;
        if (!o.fab_rdata_valid || o.fab_rdata_id != first_id || o.fab_rdata_half == first_half) begin
          fail($sformatf("second beat of requester %h missing in the cycle after its first", first_id));
          return;
        end
        use_rdata_credit();
        match_line(first_id, first_half ? o.fab_rdata : first_data, first_half ? first_data : o.fab_rdata);
        return;
      end
      if (!o.fab_rdata_valid) begin
        return;
      end
      if (rdata_credits < 2) begin
        fail($sformatf("line of requester %h started with %0d fab_rdata credits", o.fab_rdata_id, rdata_credits));
      end
      use_rdata_credit();
      first_beat_seen = 1;
      first_id = o.fab_rdata_id;
      first_half = o.fab_rdata_half;
      first_data = o.fab_rdata;
    endfunction

    function void use_rdata_credit();
      if (rdata_credits > 0) begin
        rdata_credits--;
      end
    endfunction

    function void match_line(logic [25:0] requester, logic [255:0] half0, logic [255:0] half1);
      lines_seen++;
      foreach (lines[i]) begin
        expected_line l = lines[i];
        if (!l.matched && l.requester == requester && beat_data(l.seed[0]) == half0 && beat_data(l.seed[1]) == half1) begin
          l.matched = 1;
          line_out[l.step] = sb.now;
          if (read_tag.exists(l.step)) begin
            tag_owner.delete(read_tag[l.step]);
          end
          if (l.ordered) begin
            int position = 0;
            for (int k = 0; k < i; k++) begin
              if (lines[k].ordered) position++;
            end
            if (position != ordered_next) begin
              fail($sformatf("ordered line of step %0d released as ordered line %0d; the model releases it as %0d",
                             l.step, ordered_next, position));
            end
            ordered_next++;
          end
          return;
        end
      end
      fail($sformatf("line of requester %h released with data %h / %h, which the model does not release",
                     requester, half0[31:0], half1[31:0]));
    endfunction

    function void take_snoop(unit_outputs_t o);
      expected_snoop s;
      if (!o.fab_out_valid) begin
        return;
      end
      if (out_credits <= 0) begin
        fail("fab_out snoop sent without a fab_out credit");
      end else begin
        out_credits--;
      end
      if (snoops_seen >= snoops.size()) begin
        fail($sformatf("fab_out snoop %h, which the model does not forward", o.fab_out_hdr));
        return;
      end
      s = snoops[snoops_seen];
      snoops_seen++;
      if (o.fab_out_hdr !== s.header) begin
        fail($sformatf("fab_out snoop %h where the model forwards %h (step %0d)", o.fab_out_hdr, s.header, s.step));
      end
      foreach (s.follow[i]) begin
        if (!line_out.exists(s.follow[i]) || line_out[s.follow[i]] >= sb.now) begin
          fail($sformatf("snoop of step %0d forwarded before the line of step %0d left fab_rdata", s.step, s.follow[i]));
        end
      end
    endfunction

    // DRIVE THE NEXT CYCLE
    function void drive(output remote_drive_t d, output mesh_drive_t m);
      longint next_cycle = sb.now + 1;
      d = '0;
      m = '0;
      d.pl_trdy = trdy_pattern[(next_cycle - trdy_start) % 32];
      d.pl_state_sts = sb.in_core_reset ? 4'd0 : link_status;
      trdy_now = d.pl_trdy;
      sts_now = d.pl_state_sts;
      if (sb.in_core_reset) begin
        return;
      end
      drive_mesh(m, next_cycle);
      drive_remote(d, next_cycle);
    endfunction

    function void drive_mesh(ref mesh_drive_t m, input longint next_cycle);
      for (int port = 0; port < 2; port++) begin
        foreach (mesh_queue[i]) begin
          case_header h = mesh_queue[i];
          if (h.response != port) begin
            continue;
          end
          if (!h.forced && (h.request_class > CLASS_SNOOP_RESPONSE || mesh_credit[h.request_class] <= 0)) begin
            continue;
          end
          if (!h.forced) begin
            mesh_credit[h.request_class]--;
          end
          if (h.response) begin
            m.fab_srsp_valid = 1;
            m.fab_srsp_hdr = h.header;
          end else begin
            m.fab_req_valid = 1;
            m.fab_req_hdr = h.header;
          end
          accepted[h.step] = int'(next_cycle);
          if (!h.response && h.request_class == CLASS_WRITEBACK) begin
            case_writeback w = new;
            w.step = h.step;
            w.line = h.header[33:0];
            w.accepted = next_cycle;
            writebacks.push_back(w);
          end
          mesh_queue.delete(i);
          last_activity = sb.now;
          break;
        end
      end
      if (rdata_pulses > 0) begin
        rdata_pulses--;
        m.fab_rdata_credit = 1;
        rdata_credits = (rdata_credits < FABRIC_CREDIT_MAX) ? rdata_credits + 1 : FABRIC_CREDIT_MAX;
        last_activity = sb.now;
      end
      if (out_pulses > 0) begin
        out_pulses--;
        m.fab_out_credit = 1;
        out_credits = (out_credits < FABRIC_CREDIT_MAX) ? out_credits + 1 : FABRIC_CREDIT_MAX;
        last_activity = sb.now;
      end
    endfunction

    function void drive_remote(ref remote_drive_t d, input longint next_cycle);
      // A named beat waits until its read has left lp_data in an earlier cycle.
      if (rx_queue.size() > 0) begin
        case_flit f = rx_queue[0];
        if (!f.beat) begin
          d.pl_valid = 1;
          d.pl_data = {f.slots[3], f.slots[2], f.slots[1], f.slots[0]};
          void'(rx_queue.pop_front());
          last_activity = sb.now;
        end else if (f.raw || (read_sent.exists(f.step) && read_sent[f.step] < next_cycle)) begin
          d.pl_valid = 1;
          d.pl_beat = 1;
          d.pl_tag = 8'(f.raw ? f.tag : read_tag[f.step]);
          d.pl_half = f.half;
          d.pl_data = beat_data(f.seed);
          void'(rx_queue.pop_front());
          last_activity = sb.now;
        end
      end
      if (credit_classes.size() > 0) begin
        int credit_class = credit_classes.pop_front();
        int count = credit_counts.pop_front();
        d.pl_crd_valid = 1;
        d.pl_crd_class = 2'(credit_class);
        d.pl_crd_count = 3'(count);
        if (sb.link_active_next) begin
          remote_credit[credit_class] += count;
          if (remote_credit[credit_class] > copy_credit_limit[credit_class]) begin
            remote_credit[credit_class] = copy_credit_limit[credit_class];
          end
        end
        last_activity = sb.now;
      end
      if (completion_queue.size() > 0) begin
        case_completion c = completion_queue[0];
        if (c.raw || (writeback_sent.exists(c.step) && writeback_sent[c.step] < next_cycle)) begin
          d.pl_wbc_valid = 1;
          d.pl_wbc_id = 5'(c.raw ? c.id : writeback_id[c.step]);
          void'(completion_queue.pop_front());
          last_activity = sb.now;
        end
      end
    endfunction

    // FINAL COMPARISON
    function void finish(logic [31:0] registers [int]);
      foreach (registers[address]) begin
        if (!finals.exists(address)) begin
          fail($sformatf("the model gives no final value of register %h", address));
        end else if (registers[address] !== 32'(finals[address])) begin
          fail($sformatf("register %h reads %h at the end, the model %h", address, registers[address], finals[address]));
        end
      end
      for (int c = 0; c < 3; c++) begin
        compare(KEY_REQUEST_CREDITS + c, request_credits[c], $sformatf("fab_req_credit pulses of class %0d", c));
      end
      compare(KEY_RESPONSE_CREDITS, response_credits, "fab_srsp_credit pulses");
      compare(KEY_SNOOP_GRANTS, snoop_grants, "snoop credits granted");
      for (int c = 0; c < 4; c++) begin
        compare(KEY_REMOTE_CREDITS + c, remote_credit[c], $sformatf("remote credits of class %0d left", c));
      end
      compare(KEY_LINES, lines_seen, "lines released");
      compare(KEY_SNOOPS, snoops_seen, "snoops forwarded");
      compare(KEY_LINK_HEADERS + 0, kind_count[KIND_ORDERED], "ordered reads sent");
      compare(KEY_LINK_HEADERS + 1, kind_count[KIND_OTHER], "other reads sent");
      compare(KEY_LINK_HEADERS + 2, kind_count[KIND_WRITEBACK], "writebacks sent");
      compare(KEY_LINK_HEADERS + 3, kind_count[KIND_SNOOP_RESPONSE], "snoop responses sent");
      foreach (link_expected[kind]) begin
        foreach (link_expected[kind][i]) begin
          fail($sformatf("kind %0d header of step %0d never sent", kind, link_expected[kind][i].step));
        end
      end
      foreach (lines[i]) begin
        if (!lines[i].matched) begin
          fail($sformatf("line of step %0d (requester %h) never released", lines[i].step, lines[i].requester));
        end
      end
      for (int i = snoops_seen; i < snoops.size(); i++) begin
        fail($sformatf("snoop of step %0d never forwarded", snoops[i].step));
      end
      // Pairs the model orders apply only where the mesh sent them in the same order.
      foreach (after_later[i]) begin
        int later = after_later[i];
        int earlier = after_earlier[i];
        if (!accepted.exists(later) || !accepted.exists(earlier) || accepted[earlier] >= accepted[later]) begin
          continue;
        end
        pairs_in_force++;
        if (!link_flit.exists(later) || !link_flit.exists(earlier) || link_flit[later] <= link_flit[earlier]) begin
          fail($sformatf("header of step %0d not in a later flit than the writeback of step %0d", later, earlier));
        end
      end
    endfunction

    function void compare(int key, int seen, string what);
      if (!finals.exists(key)) begin
        fail($sformatf("the model gives no figure for %s", what));
      end else if (seen != finals[key]) begin
        fail($sformatf("%s: %0d, the model %0d", what, seen, finals[key]));
      end
    endfunction
  endclass

endpackage
