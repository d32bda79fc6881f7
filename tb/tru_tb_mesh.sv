package tru_tb_mesh_pkg;
  import tru_tb_pkg::*;

  class scripted_header;
    longint      due;
    logic [1:0]  code;                         // request class or response code
    logic [33:0] line;
    logic [7:0]  snoop_id;
    bit          without_credit;               // sent although the mesh holds no credit
    bit          queue_full;                   // the test has filled its queue, so the unit drops it
  endclass

  // The coherent mesh sends requests and snoop responses against the credits it
  // holds, grants fab_rdata and fab_out credits, and takes what the unit releases.
  class mesh_model;
    board         sb;
    random_source rnd;

    // REQUEST KNOBS
    bit  generate_requests;
    int  weight [3];
    int  request_percent = 100;
    bit  generate_responses;
    int  response_percent = 100;
    logic [33:0] address_pool [$];             // lines to reuse, for collisions
    int  address_pool_percent;
    logic [11:0] partial_pool [$];             // partial addresses to reuse, for snoops

    // CREDIT KNOBS
    int  rdata_delay_min = 1, rdata_delay_max = 4;
    bit  rdata_hold;
    int  rdata_release;                        // credits let through while held
    int  out_delay_min = 1, out_delay_max = 4;
    bit  out_hold;

    // STATE
    int     held [4];
    int     pool [4];
    longint rdata_due [$];
    longint out_due [$];
    scripted_header request_script [$];
    scripted_header response_script [$];
    logic [33:0] writeback_line_now = '0;
    bit     writeback_now;

    function new(board scoreboard, random_source source);
      sb = scoreboard;
      rnd = source;
      weight[CLASS_ORDERED] = 25;
      weight[CLASS_OTHER] = 50;
      weight[CLASS_WRITEBACK] = 25;
      pool[CLASS_ORDERED] = POOL_ORDERED;
      pool[CLASS_OTHER] = POOL_OTHER;
      pool[CLASS_WRITEBACK] = POOL_WRITEBACK;
      pool[CLASS_SNOOP_RESPONSE] = POOL_SNOOP_RESPONSE;
    endfunction

    // The mesh clears its credit state with rst_core_n.
    function void flush();
      foreach (held[c]) held[c] = 0;
      rdata_release = 0;
      rdata_due.delete();
      out_due.delete();
      request_script.delete();
      response_script.delete();
    endfunction

    function void grant_rdata(int count, longint from);
      for (int n = 0; n < count; n++) begin
        insert_due(rdata_due, from);
      end
    endfunction

    function void grant_out(int count, longint from);
      for (int n = 0; n < count; n++) begin
        insert_due(out_due, from);
      end
    endfunction

    function void insert_due(ref longint due_list [$], input longint due);
      int position = due_list.size();
      while (position > 0 && due_list[position - 1] > due) begin
        position--;
      end
      due_list.insert(position, due);
    endfunction

    function bit credits_home();
      return held[0] == pool[0] && held[1] == pool[1] && held[2] == pool[2] && held[3] == pool[3];
    endfunction

    function string credit_summary();
      return $sformatf("mesh holds %0d/%0d ordered, %0d/%0d other, %0d/%0d writeback, %0d/%0d snoop response credits",
                       held[0], pool[0], held[1], pool[1], held[2], pool[2], held[3], pool[3]);
    endfunction

    // OBSERVE THE UNIT
    function void observe(unit_outputs_t o);
      if (!sb.judging()) begin
        return;
      end
      // After a link drop only the second beat of a line already started may leave.
      if (sb.link_stopped) begin
        if (!sb.link_down_grace()) begin
          if (o.fab_out_valid || o.fab_req_credit != 0 || o.fab_srsp_credit) begin
            report::fail($sformatf("fabric transfer after the link drop of cycle %0d (out %0d credits %b/%0d)",
                                   sb.stopped_at, o.fab_out_valid, o.fab_req_credit, o.fab_srsp_credit));
          end
          if (o.fab_rdata_valid && sb.pending_second == null) begin
            report::fail($sformatf("line started on fab_rdata after the link drop of cycle %0d", sb.stopped_at));
          end
        end
        sb.check_rdata(o);
        sb.check_snoop_out(o);
        return;
      end
      for (int c = 0; c < 3; c++) begin
        if (o.fab_req_credit[c]) begin
          credit_in(c);
        end
      end
      if (o.fab_srsp_credit) begin
        credit_in(CLASS_SNOOP_RESPONSE);
      end
      sb.check_rdata(o);
      if (o.fab_rdata_valid) begin
        insert_due(rdata_due, sb.now + rnd.range(rdata_delay_min, rdata_delay_max));
      end
      sb.check_snoop_out(o);
      if (o.fab_out_valid) begin
        insert_due(out_due, sb.now + rnd.range(out_delay_min, out_delay_max));
      end
    endfunction

    function void credit_in(int credit_class);
      int open = (credit_class == CLASS_WRITEBACK) ? sb.writebacks_open : 0;
      if (!sb.link_active) begin
        report::fail($sformatf("fabric credit of class %0d returned while the link is not active", credit_class));
      end
      held[credit_class]++;
      if (held[credit_class] + open > pool[credit_class]) begin
        report::fail($sformatf("class %0d credit returned beyond its pool of %0d (mesh holds %0d, %0d writebacks not completed)",
                               credit_class, pool[credit_class], held[credit_class], open));
      end
    endfunction

    // DRIVE THE NEXT CYCLE
    function void drive(output mesh_drive_t d);
      logic [255:0] filler = rnd.wide();
      d = '0;
      d.fab_req_hdr = filler[63:0];
      d.fab_srsp_hdr = filler[127:64];
      writeback_now = 0;
      if (sb.in_core_reset) begin
        return;
      end
      drive_credits(d);
      drive_request(d);
      drive_response(d);
    endfunction

    function void drive_credits(ref mesh_drive_t d);
      longint cycle = sb.now + 1;
      if ((!rdata_hold || rdata_release > 0) && rdata_due.size() > 0 && rdata_due[0] <= cycle) begin
        void'(rdata_due.pop_front());
        if (rdata_hold) begin
          rdata_release--;
        end
        d.fab_rdata_credit = 1;
        sb.unit_rdata_credits++;
        if (sb.unit_rdata_credits > FABRIC_CREDIT_MAX) begin
          sb.unit_rdata_credits = FABRIC_CREDIT_MAX;
          sb.expected_errors[ERROR_FAB_CREDIT] = 1;
        end
      end
      if (!out_hold && out_due.size() > 0 && out_due[0] <= cycle) begin
        void'(out_due.pop_front());
        d.fab_out_credit = 1;
        sb.unit_out_credits++;
        if (sb.unit_out_credits > FABRIC_CREDIT_MAX) begin
          sb.unit_out_credits = FABRIC_CREDIT_MAX;
          sb.expected_errors[ERROR_FAB_CREDIT] = 1;
        end
      end
    endfunction

    function logic [33:0] next_line();
      if (address_pool.size() > 0 && rnd.chance(address_pool_percent)) begin
        return address_pool[rnd.range(0, address_pool.size() - 1)];
      end
      if (partial_pool.size() > 0) begin
        return {rnd.next()[21:0], partial_pool[rnd.range(0, partial_pool.size() - 1)]};
      end
      return rnd.next()[33:0];
    endfunction

    function void drive_request(ref mesh_drive_t d);
      longint cycle = sb.now + 1;
      int request_class = -1;
      logic [33:0] line;
      logic [25:0] requester = rnd.next()[25:0];

      if (request_script.size() > 0 && request_script[0].due <= cycle) begin
        scripted_header h = request_script[0];
        if (h.without_credit || h.code == 2'd3 || held[h.code] > 0) begin
          void'(request_script.pop_front());
          line = h.line;
          if (h.code == 2'd3) begin
            sb.expected_errors[ERROR_FAB_REQ] = 1;
          end else if (held[h.code] <= 0 && h.queue_full) begin
            sb.expected_errors[ERROR_FAB_REQ] = 1;
            sb.uncredited_lines.push_back(line);
          end else begin
            // Without a credit but with room in its queue, the header is accepted
            // and the mesh owes the unit a credit.
            request_class = h.code;
          end
          if (request_class < 0) begin
            d.fab_req_valid = 1;
            d.fab_req_hdr = {h.code, requester, d.fab_req_hdr[35:34], line};
            return;
          end
        end
      end else if (generate_requests && rnd.chance(request_percent)) begin
        int total = 0;
        int pick;
        for (int c = 0; c < 3; c++) begin
          if (held[c] > 0) total += weight[c];
        end
        if (total > 0) begin
          pick = rnd.range(0, total - 1);
          for (int c = 0; c < 3; c++) begin
            if (held[c] > 0 && request_class < 0) begin
              if (pick < weight[c]) begin
                request_class = c;
              end else begin
                pick -= weight[c];
              end
            end
          end
          line = next_line();
        end
      end
      if (request_class < 0) begin
        return;
      end

      held[request_class]--;
      if (request_class == CLASS_WRITEBACK) begin
        void'(sb.accept_writeback(line, cycle));
        writeback_now = 1;
        writeback_line_now = line;
      end else begin
        read_record r = sb.accept_read(request_class, line, cycle);
        requester = r.requester;
      end
      d.fab_req_valid = 1;
      d.fab_req_hdr = {2'(request_class), requester, d.fab_req_hdr[35:34], line};
    endfunction

    function void drive_response(ref mesh_drive_t d);
      longint cycle = sb.now + 1;
      logic [1:0] code = rnd.range(0, 3);
      logic [7:0] snoop_id = rnd.next()[7:0];
      logic [33:0] line;
      bit send = 0;

      if (response_script.size() > 0 && response_script[0].due <= cycle) begin
        scripted_header h = response_script[0];
        // A writeback and a response to one line in one cycle have no defined age order.
        if (writeback_now && writeback_line_now == h.line) begin
          return;
        end
        if (h.without_credit || held[CLASS_SNOOP_RESPONSE] > 0) begin
          void'(response_script.pop_front());
          code = h.code;
          snoop_id = h.snoop_id;
          line = h.line;
          if (held[CLASS_SNOOP_RESPONSE] <= 0 && h.queue_full) begin
            sb.expected_errors[ERROR_FAB_SRSP] = 1;
            sb.uncredited_lines.push_back(line);
            d.fab_srsp_valid = 1;
            d.fab_srsp_hdr = {code, d.fab_srsp_hdr[61:44], snoop_id, d.fab_srsp_hdr[35:34], line};
            return;
          end
          send = 1;
        end
      end else if (generate_responses && held[CLASS_SNOOP_RESPONSE] > 0 && rnd.chance(response_percent)) begin
        line = next_line();
        send = !(writeback_now && writeback_line_now == line);
      end
      if (!send) begin
        return;
      end

      held[CLASS_SNOOP_RESPONSE]--;
      void'(sb.accept_response(code, snoop_id, line, cycle));
      d.fab_srsp_valid = 1;
      d.fab_srsp_hdr = {code, d.fab_srsp_hdr[61:44], snoop_id, d.fab_srsp_hdr[35:34], line};
    endfunction

    // SCRIPTING FOR THE TESTS
    function void script_request(int request_class, logic [33:0] line, longint due, bit without_credit,
                                 bit queue_full = 0);
      scripted_header h = new;
      h.code = 2'(request_class);
      h.line = line;
      h.due = due;
      h.without_credit = without_credit;
      h.queue_full = queue_full;
      request_script.push_back(h);
    endfunction

    function void script_response(logic [33:0] line, longint due, bit without_credit, bit queue_full = 0);
      scripted_header h = new;
      h.code = rnd.range(0, 3);
      h.snoop_id = rnd.next()[7:0];
      h.line = line;
      h.due = due;
      h.without_credit = without_credit;
      h.queue_full = queue_full;
      response_script.push_back(h);
    endfunction
  endclass

endpackage
