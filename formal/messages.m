const
  -- BROKEN RULES
  -- The Makefile sets FAULT to show that each property can fail.
  FAULT : 0;
  TAG_RETURN_AT_PICK : 1;
  ENTRY_FREE_AT_SEND : 2;
  COMPLETE_AT_FIRST_BEAT : 3;
  REMOTE_KEEPS_TAGS : 4;
  ORDERED_ANY : 5;
  RESPONSE_NO_WAIT : 6;
  READ_NO_WAIT : 7;
  SENT_AT_STAGE : 8;
  HOLD_UNTIL_PICK : 9;
  SEARCH_FIRST_MATCH : 10;
  ORDERED_SNOOP : 11;
  WAIT_COMPLETED : 12;
  CREDIT_AT_COMPLETION : 13;
  RESUME_AFTER_DROP : 14;

  -- SIZES
  TAGS : 2;
  LINES : 2;                   -- both lines have one partial address
  REQUESTERS : 2;
  ENTRIES : 2;                 -- writeback table and writeback credits
  SNOOPS : 2;                  -- snoop queue and remote snoop credits
  RESPONSE_DEPTH : 2;
  LINK_CREDITS : 1;            -- remote credits of each class
  LINK_DEPTH : 4;

type
  Tag : scalarset(TAGS);
  Line : scalarset(LINES);
  Requester : scalarset(REQUESTERS);
  Entry : scalarset(ENTRIES);
  SnoopId : scalarset(SNOOPS);
  Partial : 0..0;
  Half : 0..1;
  Class : enum { ORDERED, OTHER, WRITEBACK, RESPONSE };
  LinkState : enum { ACTIVE, DOWN, STOPPED };
  Count : 0..2;

  MeshRead : record
    busy : boolean;
    ordered : boolean;
    line : Line;
    older : array [Entry] of boolean;      -- writebacks accepted before it and not yet at the remote
  end;

  RequesterQueue : record
    valid : boolean;
    requester : Requester;
    wait : array [Entry] of boolean;       -- writebacks to its line accepted before it
  end;

  EntryQueue : record
    count : 0..ENTRIES;
    item : array [0..ENTRIES-1] of Entry;
  end;

  SnoopQueue : record
    count : 0..SNOOPS;
    item : array [0..SNOOPS-1] of SnoopId;
  end;

  TagQueue : record
    count : 0..TAGS;
    item : array [0..TAGS-1] of Tag;
  end;

  RequesterList : record
    count : 0..REQUESTERS;
    item : array [0..REQUESTERS-1] of Requester;
  end;

  TableEntry : record
    valid : boolean;
    line : Line;
    sent : boolean;
  end;

  LinkHeader : record
    kind : Class;
    tag : Tag;
    requester : Requester;
    entry : Entry;
    snoop : SnoopId;
    line : Line;
  end;

  TagLine : record
    allocated : boolean;
    requester : Requester;
    ordered : boolean;
    line : Line;                           -- the bank keeps only the partial address
    received : array [Half] of boolean;
    data : array [Half] of Requester;      -- the read that the remote sent the beat for
    stage : 0..1;                          -- half 0 out
  end;

  RemoteRead : record
    state : enum { IDLE, WAITING, ANSWERING };
    requester : Requester;
    snoop : SnoopId;
    sent : array [Half] of boolean;
  end;

  RemoteWriteback : record
    valid : boolean;
    line : Line;
    hold : boolean;
  end;

  RemoteSnoop : record
    busy : boolean;
    line : Line;
  end;

var
  link : LinkState;
  budget : 0..1;                           -- one core reset or link drop

  -- MESH
  mesh : array [Requester] of MeshRead;
  mesh_credits : array [Class] of Count;
  ordered_list : RequesterList;            -- requesters of ordered reads in request order

  -- PARTITION T
  ordered_queue : RequesterQueue;
  other_queue : RequesterQueue;
  writeback_queue : EntryQueue;
  response_queue : SnoopQueue;
  response_wait : array [SnoopId] of array [Entry] of boolean;
  table : array [Entry] of TableEntry;
  staged : boolean;
  staged_entry : Entry;
  free : array [Tag] of boolean;
  credits : array [Class] of 0..LINK_CREDITS;

  -- BANKS AND TOP
  lines : array [Tag] of TagLine;
  order_queue : TagQueue;
  release_valid : boolean;
  release_tag : Tag;
  snoop_queue : SnoopQueue;
  searching : boolean;
  recorded : array [Tag] of boolean;

  -- LINK
  transmit : record count : 0..LINK_DEPTH; item : array [0..LINK_DEPTH-1] of LinkHeader; end;

  -- REMOTE
  remote_reads : array [Tag] of RemoteRead;
  remote_writebacks : array [Entry] of RemoteWriteback;
  remote_snoops : array [SnoopId] of RemoteSnoop;
  remote_snoop_credits : 0..SNOOPS;

  -- CHECKER STATE
  response_older : array [SnoopId] of array [Entry] of boolean;
  snoop_before : array [SnoopId] of array [Tag] of boolean;

-- HELPERS

function partial(l : Line) : Partial;
begin
  return 0;
end;

function complete(t : Tag) : boolean;
begin
  if FAULT = COMPLETE_AT_FIRST_BEAT then
    return lines[t].received[0] | lines[t].received[1];
  end;
  return lines[t].received[0] & lines[t].received[1];
end;

function unsent_writeback(i : Entry; l : Line) : boolean;
begin
  return table[i].valid & table[i].line = l & (!table[i].sent | FAULT = WAIT_COMPLETED);
end;

-- A header waits only for the writebacks to its line that were accepted before it.
function older_unsent(wait : array [Entry] of boolean; l : Line) : boolean;
begin
  return exists i : Entry do wait[i] & unsent_writeback(i, l) end;
end;

function any_unsent(l : Line) : boolean;
begin
  return exists i : Entry do unsent_writeback(i, l) end;
end;

-- A writeback is local from its acceptance until the remote takes it from the link.
function local_writeback(e : Entry; l : Line) : boolean;
begin
  return (exists i : 0..ENTRIES-1 do i < writeback_queue.count & writeback_queue.item[i] = e end
          & table[e].line = l)
         | (staged & staged_entry = e & table[e].line = l)
         | exists i : 0..LINK_DEPTH-1 do
             i < transmit.count & transmit.item[i].kind = WRITEBACK
             & transmit.item[i].entry = e & transmit.item[i].line = l
           end;
end;

function entry_held(e : Entry) : boolean;
begin
  return table[e].valid | remote_writebacks[e].valid
         | exists l : Line do local_writeback(e, l) end;
end;

function free_entries() : 0..ENTRIES;
var n : 0..ENTRIES;
begin
  n := 0;
  for i : Entry do
    if !table[i].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function class_limit(c : Class) : Count;
begin
  switch c
    case WRITEBACK: return ENTRIES;
    case RESPONSE: return RESPONSE_DEPTH;
    else return 1;
  end;
end;

function queue_head(c : Class) : Requester;
begin
  if c = ORDERED then
    return ordered_queue.requester;
  end;
  return other_queue.requester;
end;

procedure push_tag(var q : TagQueue; t : Tag);
begin
  assert q.count < TAGS "tag queue overflow";
  q.item[q.count] := t;
  q.count := q.count + 1;
end;

procedure remove_tag(var q : TagQueue; position : 0..TAGS-1);
begin
  for i := 0 to TAGS - 2 do
    if i >= position & i + 1 < q.count then
      q.item[i] := q.item[i + 1];
    end;
  end;
  undefine q.item[q.count - 1];
  q.count := q.count - 1;
end;

procedure push_snoop(var q : SnoopQueue; s : SnoopId);
begin
  assert q.count < SNOOPS "snoop queue overflow";
  q.item[q.count] := s;
  q.count := q.count + 1;
end;

procedure pop_snoop(var q : SnoopQueue);
begin
  for i := 0 to SNOOPS - 2 do
    if i + 1 < q.count then
      q.item[i] := q.item[i + 1];
    end;
  end;
  undefine q.item[q.count - 1];
  q.count := q.count - 1;
end;

procedure send(h : LinkHeader);
begin
  assert transmit.count < LINK_DEPTH "transmit overflow";
  transmit.item[transmit.count] := h;
  transmit.count := transmit.count + 1;
end;

procedure pop_transmit();
begin
  for i := 0 to LINK_DEPTH - 2 do
    if i + 1 < transmit.count then
      transmit.item[i] := transmit.item[i + 1];
    end;
  end;
  undefine transmit.item[transmit.count - 1];
  transmit.count := transmit.count - 1;
end;

procedure return_credit(c : Class);
begin
  assert credits[c] < LINK_CREDITS "remote credit above the grant";
  credits[c] := credits[c] + 1;
end;

-- An entry leaves the table, and a later writeback in it is younger than every queued header.
procedure clear_waits(e : Entry);
begin
  if ordered_queue.valid then
    ordered_queue.wait[e] := false;
  end;
  if other_queue.valid then
    other_queue.wait[e] := false;
  end;
  for s : SnoopId do
    if !isundefined(response_wait[s][e]) then
      response_wait[s][e] := false;
    end;
  end;
end;

-- Unit side of a received snoop: queue it and note the lines it must not overtake.
procedure receive_snoop(s : SnoopId; l : Line);
begin
  remote_snoop_credits := remote_snoop_credits - 1;
  remote_snoops[s].busy := true;
  remote_snoops[s].line := l;
  push_snoop(snoop_queue, s);
  for t : Tag do
    snoop_before[s][t] := lines[t].allocated & lines[t].received[0] & lines[t].received[1]
                          & lines[t].line = l;
  end;
end;

procedure receive_beat(t : Tag; h : Half; data : Requester);
begin
  assert lines[t].allocated "beat for a free tag";
  assert !lines[t].received[h] "second beat for one half";
  assert lines[t].stage = 0 "beat into a line that is being released";
  assert data = lines[t].requester "beat written into another read's line";
  lines[t].received[h] := true;
  lines[t].data[h] := data;
end;

procedure allocate(t : Tag; r : Requester; ordered : boolean);
begin
  assert !lines[t].allocated "tag held by two reads";
  free[t] := false;
  lines[t].allocated := true;
  lines[t].requester := r;
  lines[t].ordered := ordered;
  lines[t].line := mesh[r].line;
  lines[t].received[0] := false;
  lines[t].received[1] := false;
  lines[t].stage := 0;
  if ordered then
    push_tag(order_queue, t);
  end;
end;

procedure free_line(t : Tag);
begin
  lines[t].allocated := false;
  undefine lines[t].requester;
  undefine lines[t].ordered;
  undefine lines[t].line;
  undefine lines[t].received;
  undefine lines[t].data;
  undefine lines[t].stage;
end;

-- The pick and the first beat on fab_rdata are one step here, half 0 first.
procedure pick(t : Tag);
var r : Requester;
begin
  r := lines[t].requester;
  assert lines[t].received[0] "released half was never received";
  assert lines[t].data[0] = r "released beat carries another read's data";
  assert mesh[r].busy "beat the mesh did not ask for";
  if lines[t].ordered then
    assert ordered_list.item[0] = r "ordered read released out of request order";
    for i := 0 to REQUESTERS - 2 do
      if i + 1 < ordered_list.count then
        ordered_list.item[i] := ordered_list.item[i + 1];
      end;
    end;
    undefine ordered_list.item[ordered_list.count - 1];
    ordered_list.count := ordered_list.count - 1;
  end;
  lines[t].stage := 1;
  release_valid := true;
  release_tag := t;
  if FAULT = HOLD_UNTIL_PICK then
    recorded[t] := false;
  end;
  if FAULT = TAG_RETURN_AT_PICK then
    free[t] := true;
  end;
end;

procedure clear_remote_reads();
begin
  for t : Tag do
    remote_reads[t].state := IDLE;
    undefine remote_reads[t].requester;
    undefine remote_reads[t].snoop;
    undefine remote_reads[t].sent;
  end;
end;

procedure clear_remote();
begin
  if FAULT != REMOTE_KEEPS_TAGS then
    clear_remote_reads();
  end;
  for i : Entry do
    remote_writebacks[i].valid := false;
    undefine remote_writebacks[i].line;
    undefine remote_writebacks[i].hold;
  end;
  for s : SnoopId do
    remote_snoops[s].busy := false;
    undefine remote_snoops[s].line;
  end;
  remote_snoop_credits := 0;
  transmit.count := 0;
  undefine transmit.item;
end;

procedure clear_unit();
begin
  for r : Requester do
    mesh[r].busy := false;
    undefine mesh[r].ordered;
    undefine mesh[r].line;
    undefine mesh[r].older;
  end;
  for c : Class do
    mesh_credits[c] := 0;
    credits[c] := 0;
  end;
  for s : SnoopId do
    undefine response_older[s];
    undefine response_wait[s];
    undefine snoop_before[s];
  end;
  ordered_list.count := 0;
  undefine ordered_list.item;
  ordered_queue.valid := false;
  undefine ordered_queue.requester;
  undefine ordered_queue.wait;
  other_queue.valid := false;
  undefine other_queue.requester;
  undefine other_queue.wait;
  writeback_queue.count := 0;
  undefine writeback_queue.item;
  response_queue.count := 0;
  undefine response_queue.item;
  for i : Entry do
    table[i].valid := false;
    undefine table[i].line;
    undefine table[i].sent;
  end;
  staged := false;
  undefine staged_entry;
  for t : Tag do
    free[t] := true;
    recorded[t] := false;
    free_line(t);
  end;
  order_queue.count := 0;
  undefine order_queue.item;
  release_valid := false;
  undefine release_tag;
  snoop_queue.count := 0;
  undefine snoop_queue.item;
  searching := false;
end;

-- Both ends grant their credits once the link is active.
procedure grant();
begin
  for c : Class do
    mesh_credits[c] := class_limit(c);
    credits[c] := LINK_CREDITS;
  end;
  remote_snoop_credits := SNOOPS;
end;

-- START

ruleset b : 0..1 do
  startstate "link active"
    budget := b;
    clear_unit();
    clear_remote();
    clear_remote_reads();
    grant();
    link := ACTIVE;
  end;
end;

-- MESH

ruleset r : Requester; l : Line do
  rule "mesh sends an ordered read"
    link = ACTIVE & !mesh[r].busy & mesh_credits[ORDERED] > 0
  ==>
    assert !ordered_queue.valid "ordered read without a queue entry";
    mesh_credits[ORDERED] := mesh_credits[ORDERED] - 1;
    mesh[r].busy := true;
    mesh[r].ordered := true;
    mesh[r].line := l;
    for i : Entry do
      mesh[r].older[i] := local_writeback(i, l);
    end;
    ordered_queue.valid := true;
    ordered_queue.requester := r;
    for i : Entry do
      ordered_queue.wait[i] := unsent_writeback(i, l);
    end;
    ordered_list.item[ordered_list.count] := r;
    ordered_list.count := ordered_list.count + 1;
  end;

  rule "mesh sends an other read"
    link = ACTIVE & !mesh[r].busy & mesh_credits[OTHER] > 0
  ==>
    assert !other_queue.valid "other read without a queue entry";
    mesh_credits[OTHER] := mesh_credits[OTHER] - 1;
    mesh[r].busy := true;
    mesh[r].ordered := false;
    mesh[r].line := l;
    for i : Entry do
      mesh[r].older[i] := local_writeback(i, l);
    end;
    other_queue.valid := true;
    other_queue.requester := r;
    for i : Entry do
      other_queue.wait[i] := unsent_writeback(i, l);
    end;
  end;
end;

ruleset l : Line; e : Entry do
  rule "mesh sends a writeback"
    link = ACTIVE & mesh_credits[WRITEBACK] > 0 & !table[e].valid
  ==>
    assert !entry_held(e) "table entry held by two writebacks";
    mesh_credits[WRITEBACK] := mesh_credits[WRITEBACK] - 1;
    table[e].valid := true;
    table[e].line := l;
    table[e].sent := false;
    assert writeback_queue.count < ENTRIES "writeback queue overflow";
    writeback_queue.item[writeback_queue.count] := e;
    writeback_queue.count := writeback_queue.count + 1;
  end;
end;

-- PARTITION T

ruleset t : Tag; c : Class do
  rule "read leaves its queue for the link"
    link = ACTIVE & (c = ORDERED | c = OTHER) & free[t] & credits[c] > 0
    & (c = ORDERED -> ordered_queue.valid)
    & (c = OTHER -> other_queue.valid)
    & (FAULT = READ_NO_WAIT
       | (c = ORDERED & !older_unsent(ordered_queue.wait, mesh[queue_head(c)].line))
       | (c = OTHER & !older_unsent(other_queue.wait, mesh[queue_head(c)].line)))
  ==>
  var h : LinkHeader;
  begin
    allocate(t, queue_head(c), c = ORDERED);
    credits[c] := credits[c] - 1;
    mesh_credits[c] := mesh_credits[c] + 1;
    h.kind := c;
    h.tag := t;
    h.requester := queue_head(c);
    h.line := mesh[queue_head(c)].line;
    send(h);
    if c = ORDERED then
      ordered_queue.valid := false;
      undefine ordered_queue.requester;
      undefine ordered_queue.wait;
    else
      other_queue.valid := false;
      undefine other_queue.requester;
      undefine other_queue.wait;
    end;
  end;
end;

-- A writeback that has its credit waits in the packer's stage register until a flit takes it.
rule "writeback leaves its queue"
  link = ACTIVE & writeback_queue.count > 0 & !staged & credits[WRITEBACK] > 0
==>
  staged := true;
  staged_entry := writeback_queue.item[0];
  if FAULT = SENT_AT_STAGE then
    table[staged_entry].sent := true;
  end;
  credits[WRITEBACK] := credits[WRITEBACK] - 1;
  for i := 0 to ENTRIES - 2 do
    if i + 1 < writeback_queue.count then
      writeback_queue.item[i] := writeback_queue.item[i + 1];
    end;
  end;
  undefine writeback_queue.item[writeback_queue.count - 1];
  writeback_queue.count := writeback_queue.count - 1;
end;

rule "packer sends the writeback"
  link = ACTIVE & staged
==>
var h : LinkHeader;
begin
  h.kind := WRITEBACK;
  h.entry := staged_entry;
  h.line := table[staged_entry].line;
  send(h);
  table[staged_entry].sent := true;
  if FAULT = ENTRY_FREE_AT_SEND then
    table[staged_entry].valid := false;
    undefine table[staged_entry].line;
    undefine table[staged_entry].sent;
    clear_waits(staged_entry);
    mesh_credits[WRITEBACK] := mesh_credits[WRITEBACK] + 1;
  end;
  staged := false;
  undefine staged_entry;
end;

rule "snoop response leaves its queue for the link"
  link = ACTIVE & response_queue.count > 0 & credits[RESPONSE] > 0
  & (FAULT = RESPONSE_NO_WAIT
     | !older_unsent(response_wait[response_queue.item[0]], remote_snoops[response_queue.item[0]].line))
==>
var h : LinkHeader;
begin
  h.kind := RESPONSE;
  h.snoop := response_queue.item[0];
  undefine response_wait[h.snoop];
  h.line := remote_snoops[h.snoop].line;
  send(h);
  credits[RESPONSE] := credits[RESPONSE] - 1;
  mesh_credits[RESPONSE] := mesh_credits[RESPONSE] + 1;
  pop_snoop(response_queue);
end;

-- SNOOP SEARCH

rule "search the head snoop"
  link = ACTIVE & !searching & snoop_queue.count > 0
==>
var found : boolean;
begin
  found := false;
  for t : Tag do
    recorded[t] := lines[t].allocated & complete(t)
                   & partial(lines[t].line) = partial(remote_snoops[snoop_queue.item[0]].line)
                   & (FAULT = HOLD_UNTIL_PICK -> lines[t].stage = 0)
                   & (FAULT = SEARCH_FIRST_MATCH -> !found);
    found := found | recorded[t];
  end;
  searching := true;
end;

rule "forward the snoop on fab_out"
  link = ACTIVE & searching & forall t : Tag do !recorded[t] end
==>
var s : SnoopId;
begin
  s := snoop_queue.item[0];
  assert forall t : Tag do !snoop_before[s][t] end "snoop overtakes a line that was complete when it arrived";
  undefine snoop_before[s];
  pop_snoop(snoop_queue);
  searching := false;
  assert remote_snoop_credits < SNOOPS "snoop credit above the grant";
  remote_snoop_credits := remote_snoop_credits + 1;

  -- The mesh answers at once; it holds a response credit for every snoop the remote can have out.
  assert !exists i : 0..SNOOPS-1 do i < response_queue.count & response_queue.item[i] = s end
    "snoop forwarded twice";
  assert mesh_credits[RESPONSE] > 0 "mesh has no snoop response credit";
  mesh_credits[RESPONSE] := mesh_credits[RESPONSE] - 1;
  push_snoop(response_queue, s);
  for i : Entry do
    response_wait[s][i] := unsent_writeback(i, remote_snoops[s].line);
    response_older[s][i] := local_writeback(i, remote_snoops[s].line);
  end;
end;

-- RELEASE

rule "pick the ordered head"
  link = ACTIVE & !release_valid & order_queue.count > 0 & complete(order_queue.item[0])
  & FAULT != ORDERED_ANY
==>
  pick(order_queue.item[0]);
  remove_tag(order_queue, 0);
end;

ruleset position : 0..TAGS-1 do
  rule "pick any complete ordered line"
    link = ACTIVE & !release_valid & FAULT = ORDERED_ANY
    & position < order_queue.count & complete(order_queue.item[position])
  ==>
    pick(order_queue.item[position]);
    remove_tag(order_queue, position);
  end;
end;

ruleset t : Tag do
  rule "pick an offered line"
    link = ACTIVE & !release_valid & lines[t].allocated & !lines[t].ordered & lines[t].stage = 0
    & complete(t)
  ==>
    pick(t);
  end;
end;

rule "last beat leaves on fab_rdata"
  link = ACTIVE & release_valid
==>
var t : Tag; r : Requester;
begin
  t := release_tag;
  r := lines[t].requester;
  assert lines[t].received[1] "released half was never received";
  assert lines[t].data[1] = r "released beat carries another read's data";
  mesh[r].busy := false;
  undefine mesh[r].ordered;
  undefine mesh[r].line;
  undefine mesh[r].older;
  free_line(t);
  recorded[t] := false;
  for s : SnoopId do
    if !isundefined(snoop_before[s][t]) then
      snoop_before[s][t] := false;
    end;
  end;
  if FAULT != TAG_RETURN_AT_PICK then
    assert !free[t] "tag returned twice";
    free[t] := true;
  end;
  release_valid := false;
  undefine release_tag;
end;

-- REMOTE

rule "remote takes a read and answers it"
  link = ACTIVE & transmit.count > 0
  & (transmit.item[0].kind = ORDERED | transmit.item[0].kind = OTHER)
==>
var h : LinkHeader;
begin
  h := transmit.item[0];
  pop_transmit();
  assert remote_reads[h.tag].state = IDLE "read for a tag the remote still holds";
  assert forall i : Entry do !mesh[h.requester].older[i] end "read overtakes an older writeback to its line";
  remote_reads[h.tag].state := ANSWERING;
  remote_reads[h.tag].requester := h.requester;
  remote_reads[h.tag].sent[0] := false;
  remote_reads[h.tag].sent[1] := false;
  return_credit(h.kind);
end;

-- Other reads, and under the broken rule ordered reads too, may need a snoop response first.
ruleset s : SnoopId; l : Line do
  rule "remote takes a read and snoops first"
    link = ACTIVE & transmit.count > 0
    & (transmit.item[0].kind = OTHER | (transmit.item[0].kind = ORDERED & FAULT = ORDERED_SNOOP))
    & !remote_snoops[s].busy & remote_snoop_credits > 0
  ==>
  var h : LinkHeader;
  begin
    h := transmit.item[0];
    pop_transmit();
    assert remote_reads[h.tag].state = IDLE "read for a tag the remote still holds";
    assert forall i : Entry do !mesh[h.requester].older[i] end "read overtakes an older writeback to its line";
    remote_reads[h.tag].state := WAITING;
    remote_reads[h.tag].requester := h.requester;
    remote_reads[h.tag].snoop := s;
    remote_reads[h.tag].sent[0] := false;
    remote_reads[h.tag].sent[1] := false;
    return_credit(h.kind);
    receive_snoop(s, l);
  end;
end;

-- A remote home may hold a writeback until the response to its snoop of that line arrives.
rule "remote takes a writeback"
  link = ACTIVE & transmit.count > 0 & transmit.item[0].kind = WRITEBACK
==>
var h : LinkHeader;
begin
  h := transmit.item[0];
  pop_transmit();
  assert !remote_writebacks[h.entry].valid "writeback ID the remote still holds";
  remote_writebacks[h.entry].valid := true;
  remote_writebacks[h.entry].line := h.line;
  remote_writebacks[h.entry].hold :=
    exists s : SnoopId do remote_snoops[s].busy & remote_snoops[s].line = h.line end;
  for r : Requester do
    if mesh[r].busy then
      mesh[r].older[h.entry] := false;
    end;
  end;
  for s : SnoopId do
    if !isundefined(response_older[s][h.entry]) then
      response_older[s][h.entry] := false;
    end;
  end;
  if FAULT != CREDIT_AT_COMPLETION then
    return_credit(WRITEBACK);
  end;
end;

rule "remote takes a snoop response"
  link = ACTIVE & transmit.count > 0 & transmit.item[0].kind = RESPONSE
==>
var h : LinkHeader;
begin
  h := transmit.item[0];
  pop_transmit();
  assert remote_snoops[h.snoop].busy "response to no snoop";
  assert forall i : Entry do !response_older[h.snoop][i] end "snoop response overtakes an older writeback to its line";
  undefine response_older[h.snoop];
  remote_snoops[h.snoop].busy := false;
  undefine remote_snoops[h.snoop].line;
  for t : Tag do
    if remote_reads[t].state = WAITING then
      if remote_reads[t].snoop = h.snoop then
        remote_reads[t].state := ANSWERING;
        undefine remote_reads[t].snoop;
      end;
    end;
  end;
  return_credit(RESPONSE);
end;

ruleset s : SnoopId; l : Line do
  rule "remote sends a snoop"
    link = ACTIVE & !remote_snoops[s].busy & remote_snoop_credits > 0
  ==>
    receive_snoop(s, l);
  end;
end;

ruleset t : Tag; h : Half do
  rule "remote sends a beat"
    link = ACTIVE & remote_reads[t].state = ANSWERING & !remote_reads[t].sent[h]
  ==>
    receive_beat(t, h, remote_reads[t].requester);
    remote_reads[t].sent[h] := true;
    if remote_reads[t].sent[0] & remote_reads[t].sent[1] then
      remote_reads[t].state := IDLE;
      undefine remote_reads[t].requester;
      undefine remote_reads[t].sent;
    end;
  end;
end;

ruleset i : Entry do
  rule "remote completes a writeback"
    link = ACTIVE & remote_writebacks[i].valid
    & !(remote_writebacks[i].hold
        & exists s : SnoopId do remote_snoops[s].busy & remote_snoops[s].line = remote_writebacks[i].line end)
  ==>
    remote_writebacks[i].valid := false;
    undefine remote_writebacks[i].line;
    undefine remote_writebacks[i].hold;
    if FAULT = CREDIT_AT_COMPLETION then
      return_credit(WRITEBACK);
    end;
    assert table[i].valid & table[i].sent "completion for no sent writeback";
    table[i].valid := false;
    undefine table[i].line;
    undefine table[i].sent;
    clear_waits(i);
    if FAULT != ENTRY_FREE_AT_SEND then
      mesh_credits[WRITEBACK] := mesh_credits[WRITEBACK] + 1;
    end;
  end;
end;

-- LINK STATE

rule "core reset"
  (link = ACTIVE & budget = 1) | link = STOPPED
==>
  budget := 0;
  clear_unit();
  clear_remote();
  link := DOWN;
end;

rule "link becomes active"
  link = DOWN
==>
  grant();
  link := ACTIVE;
end;

-- Nothing moves until the core reset clears both ends, so the stopped state keeps nothing.
rule "link drops"
  link = ACTIVE & budget = 1
==>
  budget := 0;
  if FAULT != RESUME_AFTER_DROP then
    clear_unit();
    clear_remote();
  end;
  link := STOPPED;
end;

-- Under the broken rule the unit resumes with its tags and table while the remote has dropped its own.
rule "link returns without a core reset"
  link = STOPPED & FAULT = RESUME_AFTER_DROP
==>
  clear_remote();
  for c : Class do
    credits[c] := LINK_CREDITS;
  end;
  remote_snoop_credits := SNOOPS;
  link := ACTIVE;
end;

-- PROPERTIES

invariant "every writeback credit has a free table entry"
  mesh_credits[WRITEBACK] <= free_entries();

liveness "every read is released"
  forall r : Requester do !mesh[r].busy end;

-- SITUATIONS THAT MUST BE REACHED

cover "a snoop response waits for an older unsent writeback to its line"
  response_queue.count > 0
  & older_unsent(response_wait[response_queue.item[0]], remote_snoops[response_queue.item[0]].line);

cover "a read waits for an older unsent writeback to its line"
  ordered_queue.valid & older_unsent(ordered_queue.wait, mesh[ordered_queue.requester].line);

cover "a snoop response may pass a younger unsent writeback to its line"
  response_queue.count > 0 & any_unsent(remote_snoops[response_queue.item[0]].line)
  & !older_unsent(response_wait[response_queue.item[0]], remote_snoops[response_queue.item[0]].line);

cover "a read may pass a younger unsent writeback to its line"
  other_queue.valid & any_unsent(mesh[other_queue.requester].line)
  & !older_unsent(other_queue.wait, mesh[other_queue.requester].line);

cover "the remote holds a writeback for a snoop response"
  exists i : Entry do
    remote_writebacks[i].valid & remote_writebacks[i].hold
    & exists s : SnoopId do remote_snoops[s].busy & remote_snoops[s].line = remote_writebacks[i].line end
  end;

cover "a snoop is held by two lines"
  searching & forall t : Tag do recorded[t] end;

cover "a complete ordered line waits behind an earlier ordered read"
  order_queue.count = 2 & complete(order_queue.item[1]) & !complete(order_queue.item[0]);

cover "a read waits for a snoop response"
  exists t : Tag do remote_reads[t].state = WAITING end;

cover "a snoop is searched while a line is half released"
  searching & release_valid & recorded[release_tag];

cover "the link is stopped"
  link = STOPPED;
