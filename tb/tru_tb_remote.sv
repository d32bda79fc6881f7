package tru_tb_remote_pkg;
  import tru_tb_pkg::*;

  typedef enum int {FLIT_READ_BEAT, FLIT_RAW_BEAT, FLIT_HEADER} flit_kind_t;

  class beat_item;
    longint     due;
    read_record read;
    bit         half;
  endclass

  class scripted_flit;
    flit_kind_t   kind;
    longint       due;
    read_record   owner;                       // a duplicate goes only while this read owns the tag
    bit           any_state;                   // sent even while the link is not active
    read_record   read;
    bit           half;
    int           tag;
    logic [255:0] data;
    logic [63:0]  slots [4];
    bit           without_credit;
    bit           stray;                       // inside its tag's drop window
  endclass

  class sideband_item;
    longint     due;
    bit         any_state;
    bit         completion;                    // 1 for pl_wbc, 0 for pl_crd
    int         credit_class;
    int         count;
    int         id;
  endclass

  class completion_item;
    longint due;
    int     id;
  endclass

  // The remote link partner takes flits on lp_*, answers reads with beats,
  // returns credits and completions on the sideband and sends snoops.
  class link_partner;
    board         sb;
    random_source rnd;

    // LINK STATE KNOBS
    bit       ready;                           // answer lp_state_req
    bit       force_state;
    logic [3:0] forced_state = 4'd0;
    bit       probe_edges;                    // beats and a credit around the cycle the link turns active
    int       grant_delay = 3;

    // TRANSMIT READY PATTERN
    int  trdy_mode;                            // 0 ready, 1 single-cycle stalls, 2 long stalls, 3 both
    int  trdy_low_percent = 20;
    int  stall_run_min = 10, stall_run_max = 80;
    int  stall_length_min = 20, stall_length_max = 150;
    int  trdy_count;
    bit  trdy_now;
    bit  trdy_long_low;

    // READ ANSWERS
    int  turnaround;                           // fixed: last beat this many cycles after lp_data
    int  first_half = -1;                      // half sent first at a fixed turnaround, -1 for either
    int  delay_min = 4, delay_max = 40;        // otherwise each beat independently
    bit  hold_all;
    int  hold_bank_mask;
    bit  hold_ordered;
    int  duplicate_percent;
    read_record held_reads [$];
    beat_item   beats [$];

    // CREDITS AND COMPLETIONS
    int  grant_total [4];
    int  credit_delay_min = 1, credit_delay_max = 8;
    bit  credit_hold [4];
    int  completion_delay_min = 4, completion_delay_max = 40;
    bit  completion_hold;
    int  zero_credit_percent;                  // returns of zero credits, which change nothing
    longint credit_due [4][$];
    completion_item completions [$];
    int  credit_next_class;
    int  unit_credit [4];                      // remote credits the unit holds
    bit  granted_initial;

    // SNOOPS
    int  snoop_credits;
    int  snoop_percent;
    logic [11:0] snoop_partials [$];
    int  snoop_next_id;
    logic [63:0] snoop_pending [$];

    // SCRIPTED TRAFFIC
    scripted_flit script [$];
    sideband_item side_script [$];

    // TRANSMIT CHECKS
    bit           previous_valid;
    logic [255:0] previous_data;
    logic [3:0]   sts_now = 4'd0;

    function new(board scoreboard, random_source source);
      sb = scoreboard;
      rnd = source;
      grant_total[CLASS_ORDERED] = 32;
      grant_total[CLASS_OTHER] = 32;
      grant_total[CLASS_WRITEBACK] = 32;
      grant_total[CLASS_SNOOP_RESPONSE] = 32;
      trdy_now = 1;
    endfunction

    // Drop tags, credits and pending work, as at a link reset.
    function void flush();
      held_reads.delete();
      beats.delete();
      foreach (credit_due[c]) credit_due[c].delete();
      completions.delete();
      foreach (unit_credit[c]) unit_credit[c] = 0;
      granted_initial = 0;
      snoop_credits = 0;
      snoop_pending.delete();
      script.delete();
      side_script.delete();
      previous_valid = 0;
    endfunction

    // OBSERVE THE UNIT
    function void observe(unit_outputs_t o);
      bit next_active = sb.link_active;

      if (sb.in_core_reset) begin
        previous_valid = 0;
        sb.link_active_next = 0;
        return;
      end

      // Link state: active from the cycle after pl_state_sts reads 1 while lp_state_req is 1.
      if (sb.link_active) begin
        if (sts_now != 4'd1) begin
          next_active = 0;
          sb.link_stopped = 1;
          sb.stopped_at = sb.now;
          report::note($sformatf("link drop seen at the pins (pl_state_sts %0d)", sts_now));
        end
      end else if (!sb.link_stopped && sts_now == 4'd1 && o.lp_state_req == 4'd1) begin
        next_active = 1;
        sb.active_from = sb.now + 1;
        report::note($sformatf("link active from cycle %0d", sb.now + 1));
      end
      sb.link_active_next = next_active;

      if (sb.judging()) begin
        check_transmit(o);
      end
      previous_valid = o.lp_valid && !trdy_now;
      previous_data = o.lp_data;
    endfunction

    function void check_transmit(unit_outputs_t o);
      if (previous_valid) begin
        if (!o.lp_valid || o.lp_data !== previous_data) begin
          report::fail($sformatf("lp_valid or lp_data changed under a stall (valid %0d)", o.lp_valid));
        end
      end
      if (o.lp_valid && !sb.link_active && !sb.link_down_grace()) begin
        report::fail("lp_valid high while the link is not active");
        return;
      end
      if (o.lp_valid && trdy_now && sb.link_active) begin
        take_flit(o.lp_data);
      end
    endfunction

    // A flit taken from lp_data.
    function void take_flit(logic [255:0] data);
      bit empty_seen = 0;
      sb.flit_writebacks.delete();
      if (data[63:61] == KIND_EMPTY && data[127:125] == KIND_EMPTY && data[191:189] == KIND_EMPTY
          && data[255:253] == KIND_EMPTY) begin
        report::fail($sformatf("flit with every slot empty sent: %h", data));
      end
      sb.total_flits++;
      if (sb.window_open) begin
        sb.count_tx++;
      end
      for (int i = 0; i < 4; i++) begin
        logic [63:0] slot = data[64 * i +: 64];
        logic [2:0] kind = slot[63:61];
        if (kind == KIND_EMPTY) begin
          if (slot != 0) begin
            report::fail($sformatf("empty slot %0d is not all zero: %h", i, slot));
          end
          empty_seen = 1;
          continue;
        end
        if (empty_seen) begin
          report::fail($sformatf("slot %0d holds kind %0d after an empty slot", i, kind));
        end
        case (kind)
          KIND_ORDERED, KIND_OTHER: begin
            if (slot[60:42] != 0) begin
              report::fail($sformatf("read slot %0d has unused field bits set: %h", i, slot));
            end
            take_read(kind, slot[41:34], slot[33:0]);
          end
          KIND_WRITEBACK: begin
            if (slot[60:39] != 0) begin
              report::fail($sformatf("writeback slot %0d has unused field bits set: %h", i, slot));
            end
            use_credit(CLASS_WRITEBACK, "writeback");
            if (sb.take_writeback(slot[38:34], slot[33:0]) != null) begin
              return_credit_later(CLASS_WRITEBACK);
              schedule_completion(int'(slot[38:34]));
            end
          end
          KIND_SNOOP_RESPONSE: begin
            if (slot[60:44] != 0) begin
              report::fail($sformatf("snoop response slot %0d has unused field bits set: %h", i, slot));
            end
            use_credit(CLASS_SNOOP_RESPONSE, "snoop response");
            void'(sb.take_response(slot[43:42], slot[41:34], slot[33:0]));
            return_credit_later(CLASS_SNOOP_RESPONSE);
          end
          KIND_CREDIT: begin
            int count = int'(slot[38:34]);
            if (slot[60:39] != 0 || slot[33:0] != 0) begin
              report::fail($sformatf("credit grant slot %0d has unused bits set: %h", i, slot));
            end
            if (count < 1 || count > 16) begin
              report::fail($sformatf("credit grant slot %0d grants %0d snoop credits", i, count));
            end
            snoop_credits += count;
            if (snoop_credits > SNOOP_CREDITS + sb.snoop_extra_forwarded) begin
              report::fail($sformatf("remote holds %0d snoop credits, more than the %0d granted",
                                     snoop_credits, SNOOP_CREDITS + sb.snoop_extra_forwarded));
            end
          end
          default: begin
            report::fail($sformatf("slot %0d has kind %0d, which the unit never sends: %h", i, kind, slot));
          end
        endcase
      end
      sb.flit_writebacks.delete();
    endfunction

    function void use_credit(int credit_class, string what);
      if (unit_credit[credit_class] <= 0) begin
        report::fail($sformatf("%s sent without a remote credit of class %0d", what, credit_class));
      end else begin
        unit_credit[credit_class]--;
      end
    endfunction

    function void take_read(logic [2:0] kind, logic [7:0] tag, logic [33:0] line);
      read_record r;
      int credit_class = (kind == KIND_ORDERED) ? CLASS_ORDERED : CLASS_OTHER;
      use_credit(credit_class, (kind == KIND_ORDERED) ? "ordered read" : "other read");
      r = sb.take_read(kind, tag, line);
      return_credit_later(credit_class);
      if (r == null) begin
        return;
      end
      if (hold_all || hold_bank_mask[tag[7:6]] || (hold_ordered && r.request_class == CLASS_ORDERED)) begin
        held_reads.push_back(r);
        return;
      end
      answer(r);
    endfunction

    // READ ANSWERS
    function void answer(read_record r);
      longint earliest = (r.link_cycle + 1 > sb.now + 1) ? r.link_cycle + 1 : sb.now + 1;
      if (turnaround > 0) begin
        bit first = rnd.chance(50);
        longint last = r.link_cycle + turnaround;
        if (first_half >= 0) begin
          first = first_half[0];
        end
        if (last - 1 < earliest) begin
          last = earliest + 1;
        end
        add_beat(r, first, last - 1);
        add_beat(r, !first, last);
      end else begin
        add_beat(r, 0, earliest + rnd.range(delay_min, delay_max));
        add_beat(r, 1, earliest + rnd.range(delay_min, delay_max));
      end
    endfunction

    function void add_beat(read_record r, bit half, longint due);
      beat_item item = new;
      int position = beats.size();
      item.due = due;
      item.read = r;
      item.half = half;
      while (position > 0 && beats[position - 1].due > due) begin
        position--;
      end
      beats.insert(position, item);
    endfunction

    // Answer held reads, in random order, from the next cycle.
    function void release_held(int count, int spacing);
      longint at = sb.now + 2;
      for (int n = 0; n < count && held_reads.size() > 0; n++) begin
        int pick = rnd.range(0, held_reads.size() - 1);
        read_record r = held_reads[pick];
        bit first = rnd.chance(50);
        held_reads.delete(pick);
          add_beat(r, first, at);
        add_beat(r, !first, at + 1);
        at += spacing;
      end
    endfunction

    function read_record take_held_in_bank(int bank);
      foreach (held_reads[i]) begin
        if (held_reads[i].tag / 64 == bank) begin
          read_record r = held_reads[i];
          held_reads.delete(i);
          return r;
        end
      end
      return null;
    endfunction

    function read_record take_held_tag(int tag);
      foreach (held_reads[i]) begin
        if (held_reads[i].tag == tag) begin
          read_record r = held_reads[i];
          held_reads.delete(i);
          return r;
        end
      end
      return null;
    endfunction

    function read_record release_oldest_held();
      read_record r;
      if (held_reads.size() == 0) begin
        return null;
      end
      r = held_reads.pop_front();
      return r;
    endfunction

    // CREDITS AND COMPLETIONS
    function void return_credit_later(int credit_class);
      longint due = sb.now + rnd.range(credit_delay_min, credit_delay_max);
      int position = credit_due[credit_class].size();
      while (position > 0 && credit_due[credit_class][position - 1] > due) begin
        position--;
      end
      credit_due[credit_class].insert(position, due);
    endfunction

    function void schedule_completion(int id);
      completion_item item = new;
      int position = completions.size();
      item.due = sb.now + rnd.range(completion_delay_min, completion_delay_max);
      item.id = id;
      while (position > 0 && completions[position - 1].due > item.due) begin
        position--;
      end
      completions.insert(position, item);
    endfunction

    function void grant_initial();
      for (int c = 0; c < 4; c++) begin
        for (int n = 0; n < grant_total[c]; n++) begin
          credit_due[c].push_back(sb.active_from + grant_delay);
        end
      end
      granted_initial = 1;
    endfunction

    // The unit counts a return up to its limit; beyond it the count saturates with an error.
    function void credit_arrives(int credit_class, int count);
      if (!sb.link_active_next) begin
        return;
      end
      unit_credit[credit_class] += count;
      if (unit_credit[credit_class] > sb.credit_limit[credit_class]) begin
        unit_credit[credit_class] = sb.credit_limit[credit_class];
        sb.expected_errors[ERROR_REMOTE_CREDIT] = 1;
      end
    endfunction

    function void completion_arrives(int id);
      writeback_record w;
      if (!sb.link_active_next) begin
        return;
      end
      w = sb.writeback_by_id[id];
      if (w == null) begin
        sb.expected_errors[ERROR_COMPLETION] = 1;
        return;
      end
      sb.writeback_by_id[id] = null;
      sb.writebacks_open--;
    endfunction

    // SCRIPTING FOR THE TESTS
    function void script_beat(read_record r, bit half, longint due);
      scripted_flit f = new;
      f.kind = FLIT_READ_BEAT;
      f.read = r;
      f.half = half;
      f.due = due;
      script.push_back(f);
    endfunction

    function void script_raw_beat(int tag, bit half, logic [255:0] data, longint due, bit any_state);
      scripted_flit f = new;
      f.kind = FLIT_RAW_BEAT;
      f.tag = tag;
      f.half = half;
      f.data = data;
      f.due = due;
      f.any_state = any_state;
      script.push_back(f);
    endfunction

    function void script_stray_beat(int tag, bit half, logic [255:0] data, longint due);
      script_raw_beat(tag, half, data, due, 0);
      script[$].stray = 1;
    endfunction

    function void script_header(logic [63:0] slot0, logic [63:0] slot1, logic [63:0] slot2, logic [63:0] slot3,
                                longint due, bit any_state, bit without_credit);
      scripted_flit f = new;
      f.kind = FLIT_HEADER;
      f.slots[0] = slot0;
      f.slots[1] = slot1;
      f.slots[2] = slot2;
      f.slots[3] = slot3;
      f.due = due;
      f.any_state = any_state;
      f.without_credit = without_credit;
      script.push_back(f);
    endfunction

    function void script_credit(int credit_class, int count, longint due, bit any_state);
      sideband_item s = new;
      s.completion = 0;
      s.credit_class = credit_class;
      s.count = count;
      s.due = due;
      s.any_state = any_state;
      side_script.push_back(s);
    endfunction

    // Hand the unit credits of a class from the returns held back, so that the
    // unit never holds more than the remote has granted.
    function int release_credits(int credit_class, int count, longint due);
      int released = (count < credit_due[credit_class].size()) ? count : credit_due[credit_class].size();
      int left = released;
      repeat (released) void'(credit_due[credit_class].pop_front());
      while (left > 0) begin
        script_credit(credit_class, (left < 7) ? left : 7, due, 0);
        left -= 7;
      end
      return released;
    endfunction

    function void script_completion(int id, longint due, bit any_state);
      sideband_item s = new;
      s.completion = 1;
      s.id = id;
      s.due = due;
      s.any_state = any_state;
      side_script.push_back(s);
    endfunction

    function logic [63:0] snoop_slot(logic [1:0] snoop_type, logic [7:0] snoop_id, logic [33:0] line);
      return {KIND_SNOOP, 17'd0, snoop_type, snoop_id, line};
    endfunction

    function logic [63:0] new_snoop(logic [33:0] line);
      logic [63:0] slot = snoop_slot(rnd.range(0, 3), 8'(snoop_next_id), line);
      snoop_next_id++;
      return slot;
    endfunction

    // DRIVE THE NEXT CYCLE
    function void drive(output remote_drive_t d, input unit_outputs_t o);
      logic [255:0] filler = rnd.wide();
      d = '0;
      d.pl_data = filler;
      d.pl_tag = filler[7:0];
      d.pl_half = filler[8];
      d.pl_crd_class = filler[10:9];
      d.pl_crd_count = filler[13:11];
      d.pl_wbc_id = filler[18:14];

      d.pl_trdy = next_trdy();
      d.pl_state_sts = next_state(o);
      probe_link_edge(o, d.pl_state_sts);

      if (sb.link_active_next && !granted_initial && sb.active_from >= 0) begin
        grant_initial();
      end
      if (!sb.in_core_reset) begin
        drive_flit(d);
        drive_sideband(d);
      end
      trdy_now = d.pl_trdy;
      sts_now = d.pl_state_sts;
    endfunction

    function logic [3:0] next_state(unit_outputs_t o);
      if (force_state) begin
        return forced_state;
      end
      if (sb.in_core_reset) begin
        return 4'd0;
      end
      if (ready && o.lp_state_req == 4'd1) begin
        return 4'd1;
      end
      return 4'd0;
    endfunction

    // The next cycle has pl_state_sts and lp_state_req at 1 and the link still
    // not active: a beat and a credit there must be dropped, and a beat in the
    // first active cycle counts as one for a free tag.
    function void probe_link_edge(unit_outputs_t o, logic [3:0] state);
      scripted_flit first = new;
      scripted_flit second = new;
      sideband_item credit = new;
      if (!(probe_edges && !sb.link_active_next && !sb.link_stopped && state == 4'd1 && o.lp_state_req == 4'd1)) begin
        return;
      end
      probe_edges = 0;
      first.kind = FLIT_RAW_BEAT;
      first.tag = rnd.range(0, 255);
      first.data = rnd.wide();
      first.due = sb.now + 1;
      first.any_state = 1;
      second.kind = FLIT_RAW_BEAT;
      second.tag = rnd.range(0, 255);
      second.data = rnd.wide();
      second.due = sb.now + 2;
      script.push_front(second);
      script.push_front(first);
      credit.completion = 0;
      credit.credit_class = CLASS_OTHER;
      credit.count = 5;
      credit.due = sb.now + 1;
      credit.any_state = 1;
      side_script.push_front(credit);
      report::note($sformatf("probing the link edge: cycle %0d before active, %0d first active", sb.now + 1, sb.now + 2));
    endfunction

    function bit next_trdy();
      bit single = (trdy_mode == 1 || trdy_mode == 3) && rnd.chance(trdy_low_percent);
      if (trdy_mode == 2 || trdy_mode == 3) begin
        if (trdy_count <= 0) begin
          trdy_long_low = !trdy_long_low;
          trdy_count = trdy_long_low ? rnd.range(stall_length_min, stall_length_max)
                                     : rnd.range(stall_run_min, stall_run_max);
        end
        trdy_count--;
        if (trdy_long_low) begin
          return 0;
        end
      end
      return !single;
    endfunction

    function void drive_flit(ref remote_drive_t d);
      longint cycle = sb.now + 1;

      // scripted flits first, in order
      if (script.size() > 0 && script[0].due <= cycle && (sb.link_active_next || script[0].any_state)) begin
        scripted_flit f = script.pop_front();
        case (f.kind)
          FLIT_READ_BEAT: send_read_beat(d, f.read, f.half);
          FLIT_RAW_BEAT: begin
            // A duplicate is sent only while its line is incomplete, so that its tag
            // cannot have been freed and given to another read.
            if (f.owner != null && (sb.tag_owner[f.tag] != f.owner || f.owner.complete())) begin
              return;
            end
            d.pl_valid = 1;
            d.pl_beat = 1;
            d.pl_tag = 8'(f.tag);
            d.pl_half = f.half;
            d.pl_data = f.data;
            if (f.stray) begin
              sb.note_stray();
            end else begin
              sb.note_beat(f.tag, f.half, f.data, cycle);
            end
          end
          FLIT_HEADER: send_header(d, f.slots, f.without_credit);
        endcase
        return;
      end
      if (!sb.link_active_next) begin
        return;
      end

      // snoops ahead of beats when they are asked for
      if (snoop_pending.size() > 0 && snoop_credits > 0) begin
        logic [63:0] slots [4];
        int n = 0;
        foreach (slots[i]) slots[i] = 0;
        while (n < 4 && snoop_pending.size() > 0 && snoop_credits - n > 0) begin
          slots[n] = snoop_pending.pop_front();
          n++;
        end
        send_header(d, slots, 0);
        return;
      end
      if (snoop_percent > 0 && snoop_credits > 0 && rnd.chance(snoop_percent)) begin
        logic [63:0] slots [4];
        int n = rnd.range(1, (snoop_credits < 4) ? snoop_credits : 4);
        foreach (slots[i]) slots[i] = 0;
        for (int i = 0; i < n; i++) begin
          slots[i] = new_snoop(snoop_line());
        end
        send_header(d, slots, 0);
        return;
      end

      if (beats.size() > 0 && beats[0].due <= cycle) begin
        beat_item item = beats.pop_front();
        send_read_beat(d, item.read, item.half);
        if (duplicate_percent > 0 && !item.read.complete() && rnd.chance(duplicate_percent)) begin
          scripted_flit f = new;
          f.kind = FLIT_RAW_BEAT;
          f.owner = item.read;
          f.tag = item.read.tag;
          f.half = item.half;
          f.data = rnd.wide();
          f.due = cycle + 1;
          script.push_back(f);
        end
      end
    endfunction

    // A snoop line: often the line of a recent read, so that snoops meet completed lines.
    function logic [33:0] snoop_line();
      if (snoop_partials.size() > 0 && rnd.chance(70)) begin
        return {rnd.next()[21:0], snoop_partials[rnd.range(0, snoop_partials.size() - 1)]};
      end
      if (sb.live_reads.num() > 0 && rnd.chance(60)) begin
        int skip = rnd.range(0, sb.live_reads.num() - 1);
        foreach (sb.live_reads[id]) begin
          if (skip == 0) begin
            return sb.live_reads[id].line;
          end
          skip--;
        end
      end
      return rnd.next()[33:0];
    endfunction

    function void send_read_beat(ref remote_drive_t d, input read_record r, input bit half);
      logic [255:0] data = rnd.wide();
      d.pl_valid = 1;
      d.pl_beat = 1;
      d.pl_tag = 8'(r.tag);
      d.pl_half = half;
      d.pl_data = data;
      if (sb.window_open) begin
        sb.count_rx++;
      end
      sb.note_beat(r.tag, half, data, sb.now + 1);
    endfunction

    function void send_header(ref remote_drive_t d, input logic [63:0] slots [4], input bit without_credit);
      bit dropped;
      d.pl_valid = 1;
      d.pl_beat = 0;
      d.pl_data = {slots[3], slots[2], slots[1], slots[0]};
      if (sb.window_open) begin
        sb.count_rx++;
      end
      dropped = sb.flit_dropped_link_down();
      for (int i = 0; i < 4; i++) begin
        logic [2:0] kind = slots[i][63:61];
        if (kind == KIND_SNOOP) begin
          if (!without_credit) begin
            snoop_credits--;
          end
          if (!dropped) begin
            snoop_record s = new;
            s.snoop_type = slots[i][43:42];
            s.snoop_id = slots[i][41:34];
            s.line = slots[i][33:0];
            s.receive_cycle = sb.now + 1;
            s.without_credit = without_credit;
            sb.snapshot(s);
            sb.snoops.push_back(s);
            sb.total_snoops++;
          end
        end else if (kind != KIND_EMPTY && !dropped) begin
          sb.expected_errors[ERROR_BAD_HEADER] = 1;
        end
      end
    endfunction

    function void drive_sideband(ref remote_drive_t d);
      longint cycle = sb.now + 1;
      bit credit_done = 0;
      bit completion_done = 0;

      foreach (side_script[i]) begin
        sideband_item s = side_script[i];
        if (s.due <= cycle && (sb.link_active_next || s.any_state)) begin
          if (s.completion && !completion_done) begin
            d.pl_wbc_valid = 1;
            d.pl_wbc_id = 5'(s.id);
            completion_arrives(s.id);
            completion_done = 1;
            side_script.delete(i);
            break;
          end
        end
      end
      foreach (side_script[i]) begin
        sideband_item s = side_script[i];
        if (s.due <= cycle && (sb.link_active_next || s.any_state) && !s.completion) begin
          d.pl_crd_valid = 1;
          d.pl_crd_class = 2'(s.credit_class);
          d.pl_crd_count = 3'(s.count);
          credit_arrives(s.credit_class, s.count);
          credit_done = 1;
          side_script.delete(i);
          break;
        end
      end
      if (!sb.link_active_next) begin
        return;
      end

      if (!credit_done) begin
        for (int n = 0; n < 4; n++) begin
          int c = (credit_next_class + n) % 4;
          int count = 0;
          if (credit_hold[c]) begin
            continue;
          end
          while (count < 7 && credit_due[c].size() > 0 && credit_due[c][0] <= cycle) begin
            void'(credit_due[c].pop_front());
            count++;
          end
          if (count > 0) begin
            d.pl_crd_valid = 1;
            d.pl_crd_class = 2'(c);
            d.pl_crd_count = 3'(count);
            credit_arrives(c, count);
            credit_next_class = (c + 1) % 4;
            credit_done = 1;
            break;
          end
        end
      end
      if (!credit_done && zero_credit_percent > 0 && rnd.chance(zero_credit_percent)) begin
        d.pl_crd_valid = 1;
        d.pl_crd_count = 3'd0;
      end

      if (!completion_done && !completion_hold && completions.size() > 0 && completions[0].due <= cycle) begin
        completion_item item = completions.pop_front();
        d.pl_wbc_valid = 1;
        d.pl_wbc_id = 5'(item.id);
        completion_arrives(item.id);
      end
    endfunction
  endclass

endpackage
