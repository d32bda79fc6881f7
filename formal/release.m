const
  -- BROKEN RULES
  -- The Makefile sets FAULT to show that each property can fail.
  FAULT : 0;
  WRITE_LATENCY_THREE : 1;
  NOTICE_NOT_BUFFERED : 2;
  DONE_AT_FIRST_BEAT : 3;
  SEARCH_FROM_PIN : 4;
  HOLD_UNTIL_R0 : 5;
  RETURN_THREE_STAGES : 6;
  NO_PICK_MASK : 7;
  MASK_UNTIL_NEXT_PICK : 8;
  BEAT_AT_NOTICE : 9;
  SECOND_KEEPS_R0 : 10;
  HELD_ONLY : 11;

  -- SIZES
  -- The Makefile runs both configurations. WIDE_BANK 0 has tags 0 and 1 in bank 0 and tag 2
  -- in bank 1, which takes other reads only, with snoops. WIDE_BANK 1 puts all three tags
  -- into bank 0, which lets two beats of one half follow each other while a third line
  -- waits, and has no snoops.
  WIDE_BANK : 0;
  BANKS : 2;
  TAGS : 3;
  FIRST_BANK_TAGS : 2 + WIDE_BANK;
  SNOOP_CREDITS : 1 - WIDE_BANK;
  NOTICE_BUFFER : 2;
  SNOOP_DEPTH : 1;
  RETURN_STAGES : 2;           -- tag return register, T's input register
  EXTRA_STAGES : 3;            -- added by the broken tag return
  OPEN_DELAY : 3;              -- bank notice input register to the opening of the tag to beats

type
  Tag : 0..TAGS-1;
  Bank : 0..BANKS-1;
  Half : 0..1;
  Mask : array [Tag] of boolean;

  -- a flit in the pin register or the south band
  Flit : record
    valid : boolean;
    snoop : boolean;
    tag : Tag;
    half : Half;
    before : Mask;             -- snoop: lines it must not overtake
  end;

  Beat : record
    valid : boolean;
    tag : Tag;
    half : Half;
  end;

  Command : record
    valid : boolean;
    tag : Tag;
    first : Half;
  end;

  Notice : record
    valid : boolean;
    tag : Tag;
    ordered : boolean;
  end;

  Line : record
    allocated : boolean;       -- also held for snoops
    open : boolean;            -- takes beats
    ordered : boolean;
    received : array [Half] of boolean;
    releasing : boolean;
    recorded : boolean;
  end;

  Pending : record
    valid : boolean;
    tag : Tag;
  end;

  Unit : record
    -- T
    free : array [Tag] of boolean;
    notice : Notice;                       -- T's notice register
    link : Pending;                        -- the read's flit on lp_data
    last_bank_valid : boolean;             -- T allocated in the previous cycle
    last_bank : Bank;
    returning : array [0..RETURN_STAGES+EXTRA_STAGES-1] of Pending;

    -- remote
    asked : array [Tag] of boolean;        -- the read has left lp_data
    sent : array [Tag] of array [Half] of boolean;
    snoop_credits : 0..SNOOP_DEPTH;

    -- beat write path
    pin : Flit;
    band1 : Flit;
    band2 : Beat;
    input : Beat;                          -- bank beat input register
    write : Beat;                          -- bank write register

    -- banks
    lines : array [Tag] of Line;
    -- An SRAM word is true while it holds what was written for the read that owns its tag.
    half_ram : array [Tag] of array [Half] of boolean;
    requester_ram : array [Tag] of boolean;
    top_notice : Notice;
    bank_notice : Notice;
    opening : array [0..OPEN_DELAY-1] of Pending;
    buffer : array [Bank] of record count : 0..NOTICE_BUFFER; item : array [0..NOTICE_BUFFER-1] of Tag; end;
    offer : array [Bank] of Pending;       -- bank offer register, the held line
    offer_next : array [Bank] of Pending;  -- bank second candidate register
    top_offer : array [Bank] of Pending;   -- top input registers
    top_next : array [Bank] of Pending;
    done : Pending;                        -- bank done register
    top_done : Pending;
    stages : array [0..5] of Command;      -- R0 to R0+5 in the bank and the top

    -- scheduler and order queue
    release : Command;                     -- top release register
    picked_last : boolean;                 -- a pick in the previous cycle
    mask : Pending;                        -- the top's last pick
    mask_age : 0..3;
    order : record count : 0..TAGS; item : array [0..TAGS-1] of Tag; done : array [0..TAGS-1] of boolean; end;

    -- snoops
    snoop_queue : record count : 0..SNOOP_DEPTH; before : array [0..SNOOP_DEPTH-1] of Mask; end;
    busy : boolean;                        -- a search is under way
    search : boolean;                      -- search register
    search_input : boolean;                -- bank search input register, S0
    after_search : 0..3;                   -- cycles since S0, saturating
    hold : array [Bank] of boolean;        -- bank snoop_hold registers
    top_hold : array [Bank] of boolean;
    active : Mask;                         -- lines the searched snoop must not overtake

    -- checker state
    age : array [Tag] of 0..7;             -- cycles since the last beat was on fab_rdata
    order_check : record count : 0..TAGS; item : array [0..TAGS-1] of Tag; end;
  end;

var
  u : Unit;

-- HELPERS

function bank_of(t : Tag) : Bank;
begin
  if t < FIRST_BANK_TAGS then
    return 0;
  end;
  return 1;
end;

function complete(l : Line) : boolean;
begin
  return l.received[0] & l.received[1];
end;

-- Writes that the scheduler can see meet the reads of a pick in this cycle.
function collides(o : Unit; b : Bank; first : Half) : boolean;
begin
  return (o.band2.valid & bank_of(o.band2.tag) = b & o.band2.half = first)
       | (o.band1.valid & !o.band1.snoop & bank_of(o.band1.tag) = b & o.band1.half != first);
end;

function pickable(o : Unit; b : Bank) : boolean;
begin
  return !collides(o, b, 0) | !collides(o, b, 1);
end;

function first_half(o : Unit; b : Bank) : Half;
begin
  if !collides(o, b, 0) then
    return 0;
  end;
  return 1;
end;

function head_ready(o : Unit) : boolean;
begin
  return o.order.count > 0 & o.order.done[0] & pickable(o, bank_of(o.order.item[0]));
end;

function live(o : Unit; p : Pending) : boolean;
begin
  return p.valid & (FAULT = NO_PICK_MASK | !(o.mask.valid & o.mask.tag = p.tag));
end;

-- the held line unless the mask hides it, then the second candidate
function offered(o : Unit; b : Bank) : boolean;
begin
  return (live(o, o.top_offer[b]) | (FAULT != HELD_ONLY & live(o, o.top_next[b])))
         & pickable(o, b);
end;

-- the state in which a picked line may still be offered to the top
function picked_earlier(o : Unit; t : Tag) : boolean;
begin
  return (o.lines[t].allocated & o.lines[t].releasing)
         | (o.stages[0].valid & o.stages[0].tag = t)
         | (o.release.valid & o.release.tag = t);
end;

function candidate(o : Unit; t : Tag) : boolean;
begin
  return o.lines[t].allocated & !o.lines[t].ordered & complete(o.lines[t])
         & !o.lines[t].releasing & !(o.stages[0].valid & o.stages[0].tag = t);
end;

-- the broken rule's second candidate, which keeps a line whose release is in R0
function second_candidate(o : Unit; t : Tag) : boolean;
begin
  return candidate(o, t)
         | (FAULT = SECOND_KEEPS_R0 & o.lines[t].allocated & !o.lines[t].ordered
            & complete(o.lines[t]) & !o.lines[t].releasing);
end;

procedure clear_flit(var f : Flit);
begin
  f.valid := false;
  undefine f.snoop;
  undefine f.tag;
  undefine f.half;
  undefine f.before;
end;

procedure clear_beat(var b : Beat);
begin
  b.valid := false;
  undefine b.tag;
  undefine b.half;
end;

procedure clear_command(var c : Command);
begin
  c.valid := false;
  undefine c.tag;
  undefine c.first;
end;

procedure clear_notice(var n : Notice);
begin
  n.valid := false;
  undefine n.tag;
  undefine n.ordered;
end;

procedure clear_pending(var p : Pending);
begin
  p.valid := false;
  undefine p.tag;
end;

procedure clear_line(var l : Line);
begin
  l.allocated := false;
  l.open := false;
  undefine l.ordered;
  undefine l.received;
  undefine l.releasing;
  l.recorded := false;
end;

procedure set_pending(var p : Pending; t : Tag);
begin
  p.valid := true;
  p.tag := t;
end;

procedure beat_of(var b : Beat; f : Flit);
begin
  if f.valid & !f.snoop then
    b.valid := true;
    b.tag := f.tag;
    b.half := f.half;
  else
    clear_beat(b);
  end;
end;

-- CLOCK

-- One rule fires per cycle. Its parameters are the inputs of the cycle: the read that T
-- allocates (0 for none) and the flit that the remote puts into the pin register.
ruleset allocation : 0..2*TAGS; flit : 0..2*TAGS+1; choice : 0..BANKS do
  rule "clock"
    -- T allocates a free tag, from one bank at most every other cycle
    (allocation = 0
     | (u.free[(allocation - 1) / 2]
        & !(u.last_bank_valid & u.last_bank = bank_of((allocation - 1) / 2))
        & (WIDE_BANK = 1 | bank_of((allocation - 1) / 2) = 0 | (allocation - 1) % 2 = 0)))
    -- the remote sends a snoop against its credits, or a beat of a read it has received
    & (flit <= 1 -> (flit = 1 -> u.snoop_credits > 0))
    & (flit >= 2 -> (u.asked[(flit - 2) / 2] & !u.sent[(flit - 2) / 2][(flit - 2) % 2]))
    -- the scheduler takes the head (choice 0) or the offer of bank choice - 1, whichever can go
    & (u.picked_last | !(head_ready(u) | exists x : Bank do offered(u, x) end)
       ? choice = 0
       : (choice = 0 ? head_ready(u) : offered(u, choice - 1)))
  ==>
  var
    o : Unit;
    t : Tag;
    b : Bank;
    h : Half;
    picked : boolean;
    pick : Tag;
    accept : boolean;
    opened : Pending;
    start : Tag;
  begin
    o := u;

    -- REMOTE FLIT INTO THE PIN REGISTER
    if flit = 0 then
      clear_flit(u.pin);
    elsif flit = 1 then
      u.pin.valid := true;
      u.pin.snoop := true;
      undefine u.pin.tag;
      undefine u.pin.half;
      for x : Tag do
        u.pin.before[x] := o.sent[x][0] & o.sent[x][1];
      end;
      u.snoop_credits := o.snoop_credits - 1;
    else
      t := (flit - 2) / 2;
      h := (flit - 2) % 2;
      u.pin.valid := true;
      u.pin.snoop := false;
      u.pin.tag := t;
      u.pin.half := h;
      undefine u.pin.before;
      u.sent[t][h] := true;
    end;

    -- SOUTH BAND
    u.band1 := o.pin;
    beat_of(u.band2, o.band1);
    if FAULT = WRITE_LATENCY_THREE then
      clear_beat(u.band2);
      beat_of(u.input, o.band1);
    else
      u.input := o.band2;
    end;

    -- BANK BEAT INPUT: ACCEPT AND SET FLAGS
    clear_pending(u.done);
    clear_beat(u.write);
    if o.input.valid then
      t := o.input.tag;
      h := o.input.half;
      accept := o.lines[t].open & !o.lines[t].received[h];
      assert accept "beat dropped";
      u.lines[t].received[h] := true;
      u.write := o.input;
      if (o.lines[t].received[1 - h] | FAULT = DONE_AT_FIRST_BEAT) & o.lines[t].ordered then
        set_pending(u.done, t);
      end;
    end;

    -- SRAM WRITE AND RELEASE READS
    -- The first half is read at the end of R0 and the second at the end of R0+1.
    if o.write.valid then
      u.half_ram[o.write.tag][o.write.half] := true;
    end;
    if o.stages[0].valid then
      t := o.stages[0].tag;
      h := o.stages[0].first;
      assert o.lines[t].allocated & complete(o.lines[t]) "line released before it is complete";
      assert !o.lines[t].releasing "line released twice";
      assert !(o.write.valid & bank_of(o.write.tag) = bank_of(t) & o.write.half = h)
        "DR-04: release read meets a beat write";
      assert o.half_ram[t][h] "released beat carries stale data";
      assert o.requester_ram[t] "released beat carries another requester";
    end;
    if o.stages[1].valid then
      t := o.stages[1].tag;
      h := 1 - o.stages[1].first;
      assert !(o.write.valid & bank_of(o.write.tag) = bank_of(t) & o.write.half = h)
        "DR-04: release read meets a beat write";
      assert o.half_ram[t][h] "released beat carries stale data";
    end;

    -- RELEASE STAGES
    -- A line stops being offered from R0 and stays held until the end of R0+5.
    u.stages[0] := o.release;
    for i := 1 to 5 do
      u.stages[i] := o.stages[i - 1];
    end;
    -- the half order is read in R0 and R0+1 only
    for i := 2 to 5 do
      undefine u.stages[i].first;
    end;
    if o.stages[0].valid then
      t := o.stages[0].tag;
      u.lines[t].releasing := true;
      if FAULT = HOLD_UNTIL_R0 then
        u.lines[t].recorded := false;
      end;
    end;
    for x : Tag do
      if !isundefined(o.age[x]) then
        if o.free[x] then
          undefine u.age[x];
        else
          u.age[x] := o.age[x] + 1;
        end;
      end;
    end;
    if o.stages[5].valid then
      t := o.stages[5].tag;
      clear_line(u.lines[t]);
      u.age[t] := 0;
      u.asked[t] := false;
      u.sent[t][0] := false;
      u.sent[t][1] := false;
      u.half_ram[t][0] := false;
      u.half_ram[t][1] := false;
      u.requester_ram[t] := false;
    end;

    -- TAG RETURN
    -- The tag register, T's input register and the free map follow the last beat.
    if o.stages[5].valid then
      set_pending(u.returning[0], o.stages[5].tag);
    else
      clear_pending(u.returning[0]);
    end;
    for i := 1 to RETURN_STAGES + EXTRA_STAGES - 1 do
      u.returning[i] := o.returning[i - 1];
    end;
    -- the extra stages are used by the broken rule only
    if FAULT != RETURN_THREE_STAGES then
      for i := RETURN_STAGES to RETURN_STAGES + EXTRA_STAGES - 1 do
        clear_pending(u.returning[i]);
      end;
    end;
    for i := 0 to RETURN_STAGES + EXTRA_STAGES - 1 do
      if o.returning[i].valid
         & i = (FAULT = RETURN_THREE_STAGES ? RETURN_STAGES + EXTRA_STAGES - 1 : RETURN_STAGES - 1) then
        u.free[o.returning[i].tag] := true;
      end;
    end;
    -- Age counts from 0 in cycle 1. A tag that the free map shows in cycle 5 is in the
    -- notice register in cycle 6 at the earliest.
    for x : Tag do
      if !isundefined(o.age[x]) & !o.free[x] then
        assert o.age[x] + 1 < 5 "DR-11: tag not allocatable six cycles after its last beat";
      end;
    end;

    -- ALLOCATION NOTICE
    clear_notice(u.notice);
    u.last_bank_valid := false;
    undefine u.last_bank;
    if allocation != 0 then
      t := (allocation - 1) / 2;
      u.free[t] := false;
      u.notice.valid := true;
      u.notice.tag := t;
      u.notice.ordered := (allocation - 1) % 2 = 1;
      u.last_bank_valid := true;
      u.last_bank := bank_of(t);
    end;
    -- The flit is in the transmit FIFO's input register with the notice and on lp_data a
    -- cycle later. The remote's first beat is in the pin register two cycles after that.
    if o.notice.valid then
      set_pending(u.link, o.notice.tag);
    else
      clear_pending(u.link);
    end;
    if o.link.valid then
      u.asked[o.link.tag] := true;
    end;
    if o.notice.valid & FAULT = BEAT_AT_NOTICE then
      u.asked[o.notice.tag] := true;
    end;
    u.top_notice := o.notice;
    if o.top_notice.valid & o.top_notice.ordered then
      u.order.item[o.order.count] := o.top_notice.tag;
      u.order.done[o.order.count] := false;
      u.order.count := o.order.count + 1;
    end;
    if o.notice.valid & o.notice.ordered then
      u.order_check.item[o.order_check.count] := o.notice.tag;
      u.order_check.count := o.order_check.count + 1;
    end;
    u.bank_notice := o.top_notice;

    -- BANK NOTICE INPUT AND THE 64X28
    -- A release read has the 64x28 in R0; notices wait in the buffer for a free cycle.
    if o.bank_notice.valid then
      t := o.bank_notice.tag;
      assert !o.lines[t].allocated "notice for an allocated tag";
      u.lines[t].allocated := true;
      u.lines[t].ordered := o.bank_notice.ordered;
      u.lines[t].received[0] := false;
      u.lines[t].received[1] := false;
      u.lines[t].releasing := false;
    end;

    -- BANK OPENING
    -- The bank takes beats for a tag from n+6, when the first beat of its read can be in the
    -- beat input register, so strays of the tag's previous line are dropped until then. The
    -- shorter write path of the broken rule opens a cycle earlier, to keep its beats.
    if o.bank_notice.valid then
      set_pending(u.opening[0], o.bank_notice.tag);
    else
      clear_pending(u.opening[0]);
    end;
    for i := 1 to OPEN_DELAY - 1 do
      u.opening[i] := o.opening[i - 1];
    end;
    opened := o.opening[FAULT = WRITE_LATENCY_THREE ? OPEN_DELAY - 2 : OPEN_DELAY - 1];
    if opened.valid then
      u.lines[opened.tag].open := true;
    end;

    for x : Bank do
      if !(o.stages[0].valid & bank_of(o.stages[0].tag) = x) then
        if o.buffer[x].count > 0 then
          u.requester_ram[o.buffer[x].item[0]] := true;
          if o.buffer[x].count > 1 then
            u.buffer[x].item[0] := o.buffer[x].item[1];
          end;
          undefine u.buffer[x].item[o.buffer[x].count - 1];
          u.buffer[x].count := o.buffer[x].count - 1;
        end;
      end;
    end;
    if o.bank_notice.valid then
      t := o.bank_notice.tag;
      b := bank_of(t);
      if !(o.stages[0].valid & bank_of(o.stages[0].tag) = b) & o.buffer[b].count = 0 then
        u.requester_ram[t] := true;
      elsif FAULT != NOTICE_NOT_BUFFERED then
        assert u.buffer[b].count < NOTICE_BUFFER "DR-05: notice buffer overflow";
        u.buffer[b].item[u.buffer[b].count] := t;
        u.buffer[b].count := u.buffer[b].count + 1;
        assert u.buffer[b].count = 1 "notice buffer holds two notices";
      end;
    end;

    -- OFFER AND DONE REGISTERS
    -- The search starts at the offered index, so an offer stays until its line reaches R0,
    -- and the second candidate is the next one after it in round-robin order.
    -- The RTL also keeps the index while nothing is offered, but the model drops it there
    -- to save states. It matters only with two candidates, and then one of them is already
    -- in the offer register, because at most one line completes in a cycle.
    for x : Bank do
      clear_pending(u.offer[x]);
      clear_pending(u.offer_next[x]);
      start := 0;
      if o.offer[x].valid then
        start := o.offer[x].tag;
      end;
      for i := 0 to TAGS - 1 do
        t := (start + i) % TAGS;
        if bank_of(t) = x & !u.offer[x].valid & candidate(o, t) then
          set_pending(u.offer[x], t);
        end;
      end;
      if u.offer[x].valid then
        for i := 1 to TAGS - 1 do
          t := (u.offer[x].tag + i) % TAGS;
          if bank_of(t) = x & !u.offer_next[x].valid & second_candidate(o, t) then
            set_pending(u.offer_next[x], t);
          end;
        end;
      end;
    end;
    u.top_offer := o.offer;
    u.top_next := o.offer_next;
    u.top_done := o.done;
    if o.top_done.valid then
      for q := 0 to TAGS - 1 do
        if q < o.order.count then
          if o.order.item[q] = o.top_done.tag then
            u.order.done[q] := true;
          end;
        end;
      end;
    end;

    -- A masked offer must be the stale offer of the last pick, or a reused tag would wait
    -- behind the mask for as long as nothing else is picked.
    if o.mask.valid then
      for x : Bank do
        if o.top_offer[x].valid & o.top_offer[x].tag = o.mask.tag then
          assert picked_earlier(o, o.mask.tag) "offer of a waiting line masked";
        end;
        if o.top_next[x].valid & o.top_next[x].tag = o.mask.tag then
          assert picked_earlier(o, o.mask.tag) "offer of a waiting line masked";
        end;
      end;
    end;

    -- SCHEDULER
    -- Any line that can go may be taken, which covers the RTL's turns between the head and
    -- the offers and between the banks. The half order keeps both reads clear of the band's
    -- writes.
    picked := false;
    if !o.picked_last then
      if choice = 0 & head_ready(o) then
        pick := o.order.item[0];
        picked := true;
        for q := 0 to TAGS - 2 do
          if q + 1 < u.order.count then
            u.order.item[q] := u.order.item[q + 1];
            u.order.done[q] := u.order.done[q + 1];
          end;
        end;
        undefine u.order.item[u.order.count - 1];
        undefine u.order.done[u.order.count - 1];
        u.order.count := u.order.count - 1;
      elsif choice != 0 then
        if live(o, o.top_offer[choice - 1]) then
          pick := o.top_offer[choice - 1].tag;
        else
          pick := o.top_next[choice - 1].tag;
        end;
        picked := true;
      end;
    end;
    -- The top's offer registers can show a picked line until d+3, so the mask lasts that long.
    if o.mask.valid & !picked then
      if o.mask_age = 3 & FAULT != MASK_UNTIL_NEXT_PICK then
        clear_pending(u.mask);
        undefine u.mask_age;
      elsif o.mask_age < 3 then
        u.mask_age := o.mask_age + 1;
      end;
    end;
    u.picked_last := picked;
    if picked then
      u.release.valid := true;
      u.release.tag := pick;
      u.release.first := first_half(o, bank_of(pick));
      set_pending(u.mask, pick);
      u.mask_age := 1;
      if o.lines[pick].ordered then
        assert o.order_check.item[0] = pick "ordered line released out of request order";
        for q := 0 to TAGS - 2 do
          if q + 1 < u.order_check.count then
            u.order_check.item[q] := u.order_check.item[q + 1];
          end;
        end;
        undefine u.order_check.item[u.order_check.count - 1];
        u.order_check.count := u.order_check.count - 1;
      end;
    else
      clear_command(u.release);
    end;

    -- SNOOP QUEUE AND SEARCH
    -- A snoop enters the queue from the first band register and is searched one at a time.
    if o.band1.valid & o.band1.snoop then
      assert u.snoop_queue.count < SNOOP_DEPTH "snoop queue overflow";
      u.snoop_queue.before[u.snoop_queue.count] := o.band1.before;
      u.snoop_queue.count := u.snoop_queue.count + 1;
    end;
    u.search := false;
    if !o.busy & o.snoop_queue.count > 0 then
      u.search := true;
      u.busy := true;
      u.active := u.snoop_queue.before[0];
      if o.snoop_queue.count > 1 then
        u.snoop_queue.before[0] := u.snoop_queue.before[1];
      end;
      undefine u.snoop_queue.before[u.snoop_queue.count - 1];
      u.snoop_queue.count := u.snoop_queue.count - 1;
    elsif FAULT = SEARCH_FROM_PIN & !o.busy & o.pin.valid & o.pin.snoop then
      -- the broken rule takes the snoop from the pin register past an empty queue
      u.search := true;
      u.busy := true;
      u.active := o.pin.before;
      clear_flit(u.band1);
    end;
    u.search_input := o.search;

    -- At the end of S0 every bank records its completed, held lines.
    if o.search_input then
      for x : Tag do
        u.lines[x].recorded := o.lines[x].allocated & complete(o.lines[x])
                               & !(o.stages[5].valid & o.stages[5].tag = x)
                               & (FAULT = HOLD_UNTIL_R0 -> !o.lines[x].releasing);
        if o.active[x] then
          assert o.lines[x].allocated & complete(o.lines[x])
            "DR-13: search does not see a line completed before the snoop";
        end;
      end;
      u.after_search := 1;
    elsif o.busy & o.after_search < 3 & o.after_search > 0 then
      u.after_search := o.after_search + 1;
    end;
    for x : Bank do
      u.hold[x] := exists y : Tag do bank_of(y) = x & o.lines[y].recorded end;
    end;
    u.top_hold := o.hold;

    -- FORWARD ON FAB_OUT
    -- The snoop leaves in the next cycle, which must follow the last beat of every line it
    -- must not overtake.
    if o.busy & o.after_search = 3 & forall x : Bank do !o.top_hold[x] end then
      for x : Tag do
        if o.active[x] then
          assert o.stages[5].valid & o.stages[5].tag = x
            "DR-13: snoop leaves before the last beat of a line it must not overtake";
        end;
      end;
      u.busy := false;
      undefine u.active;
      u.after_search := 0;
      u.snoop_credits := u.snoop_credits + 1;
    end;

    -- A line whose last beat is on fab_rdata no longer binds any snoop.
    if o.stages[5].valid then
      t := o.stages[5].tag;
      if u.pin.valid & u.pin.snoop then
        u.pin.before[t] := false;
      end;
      if u.band1.valid & u.band1.snoop then
        u.band1.before[t] := false;
      end;
      for q := 0 to SNOOP_DEPTH - 1 do
        if q < u.snoop_queue.count then
          u.snoop_queue.before[q][t] := false;
        end;
      end;
      if u.busy then
        u.active[t] := false;
      end;
    end;
  end;
end;

-- START

startstate "reset"
begin
  undefine u;
  for t : Tag do
    u.free[t] := true;
    u.asked[t] := false;
    clear_line(u.lines[t]);
    u.sent[t][0] := false;
    u.sent[t][1] := false;
    u.half_ram[t][0] := false;
    u.half_ram[t][1] := false;
    u.requester_ram[t] := false;
  end;
  clear_notice(u.notice);
  clear_pending(u.link);
  u.last_bank_valid := false;
  for i := 0 to RETURN_STAGES + EXTRA_STAGES - 1 do
    clear_pending(u.returning[i]);
  end;
  u.snoop_credits := SNOOP_CREDITS;
  clear_flit(u.pin);
  clear_flit(u.band1);
  clear_beat(u.band2);
  clear_beat(u.input);
  clear_beat(u.write);
  clear_notice(u.top_notice);
  clear_notice(u.bank_notice);
  for i := 0 to OPEN_DELAY - 1 do
    clear_pending(u.opening[i]);
  end;
  for b : Bank do
    u.buffer[b].count := 0;
    clear_pending(u.offer[b]);
    clear_pending(u.offer_next[b]);
    clear_pending(u.top_offer[b]);
    clear_pending(u.top_next[b]);
    u.hold[b] := false;
    u.top_hold[b] := false;
  end;
  clear_pending(u.done);
  clear_pending(u.top_done);
  for i := 0 to 5 do
    clear_command(u.stages[i]);
  end;
  clear_command(u.release);
  u.picked_last := false;
  clear_pending(u.mask);
  u.order.count := 0;
  u.snoop_queue.count := 0;
  u.busy := false;
  u.search := false;
  u.search_input := false;
  u.after_search := 0;
  u.order_check.count := 0;
end;

-- SITUATIONS THAT MUST BE REACHED
-- A situation that only the other configuration can reach is taken as met.

cover "a pick reads half 1 first"
  u.release.valid & u.release.first = 1;

cover "an offer waits because both half orders meet a write"
  WIDE_BANK = 0 | !u.picked_last & exists b : Bank do u.top_offer[b].valid & !pickable(u, b) end;

cover "a bank's second candidate can go two cycles after its held line"
  !u.picked_last & u.mask.valid & u.mask_age = 2
  & exists b : Bank do
      u.top_offer[b].valid & u.top_offer[b].tag = u.mask.tag & offered(u, b)
    end;

cover "three lines of one bank go two cycles apart"
  WIDE_BANK = 0
  | !u.picked_last & u.mask.valid & u.mask_age = 2 & u.stages[2].valid
    & !u.lines[u.stages[2].tag].ordered & bank_of(u.stages[2].tag) = bank_of(u.mask.tag)
    & u.top_offer[bank_of(u.mask.tag)].valid & u.top_offer[bank_of(u.mask.tag)].tag = u.mask.tag
    & offered(u, bank_of(u.mask.tag));

cover "a notice waits in the buffer"
  exists b : Bank do u.buffer[b].count = 1 end;

cover "a snoop is held by lines in both banks"
  WIDE_BANK = 1 | (u.top_hold[0] & u.top_hold[1]);

cover "a snoop is searched while a recorded line is being released"
  WIDE_BANK = 1 | (u.search_input & exists t : Tag do u.lines[t].allocated & u.lines[t].releasing end);

cover "the ordered head waits for a write to clear"
  WIDE_BANK = 0 | !u.picked_last & u.order.count > 0 & u.order.done[0] & !head_ready(u);
