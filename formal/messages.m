-- Greenshank-PAU request, memory and completion messages

const
  SOURCES: 2;
  TAGS: 2;
  KEYS: 3;
  WAYS: 2;
  MAX_LINES: 2;
  MAX_COPIES: 2;
  USES: 2;
  FABRIC_COPIES: 0;
  FABRIC_SLOTS: 2;
  LINE_SLOTS: 4;
  COMPLETION_SLOTS: 3;
  SEQ_MODULO: 4;

  -- Fault selection, true in the requester's rule
  WAIT_FOR_EVERY_COPY: true;

type
  source_t: 0..SOURCES-1;
  tag_t: 0..TAGS-1;
  way_t: 0..WAYS-1;
  line_t: 0..MAX_LINES-1;
  lines_t: 1..MAX_LINES;
  copies_t: 0..MAX_COPIES;
  use_t: 0..USES;
  seq_t: 0..SEQ_MODULO-1;
  fabric_slot_t: scalarset(FABRIC_SLOTS);
  line_slot_t: scalarset(LINE_SLOTS);
  completion_slot_t: scalarset(COMPLETION_SLOTS);
  status_t: enum { STATUS_OK, STATUS_ACCESS_ERROR, STATUS_MEMORY_ERROR, STATUS_DUPLICATE };

  -- Ghost owner of a line's data
  owner_t: record
    src: source_t;
    tag: tag_t;
    use: use_t;
    line: line_t;
  end;

  request_t: record
    src: source_t;
    tag: tag_t;
    write: boolean;
    bad: boolean;
    lines: lines_t;
    use: use_t;
  end;

  entry_t: record
    valid: boolean;
    src: source_t;
    tag: tag_t;
    write: boolean;
    remaining: 0..MAX_LINES;
    failed: boolean;
    use: use_t;
  end;

  line_request_t: record
    valid: boolean;
    write: boolean;
    way: way_t;
    line: line_t;
    src: source_t;
    seq: seq_t;
    owner: owner_t;
  end;

  completion_t: record
    valid: boolean;
    src: source_t;
    tag: tag_t;
    write: boolean;
    status: status_t;
    line: line_t;
    data: owner_t;
  end;

  requester_t: record
    uses: use_t;
    active: boolean;
    write: boolean;
    bad: boolean;
    lines: lines_t;
    sent: copies_t;
    answers: 0..MAX_COPIES + FABRIC_COPIES;
    runs: copies_t;
    received: array [line_t] of 0..MAX_COPIES;
    failed: boolean;
  end;

var
  requester: array [source_t] of array [tag_t] of requester_t;
  fabric: array [fabric_slot_t] of record
    valid: boolean;
    request: request_t;
  end;
  waiting: record
    valid: boolean;
    request: request_t;
  end;
  table: array [way_t] of entry_t;
  order: array [source_t] of seq_t;
  memory: array [line_slot_t] of line_request_t;
  expected: array [source_t] of seq_t;
  completions: array [completion_slot_t] of completion_t;
  fabric_copies: 0..FABRIC_COPIES;

  -- Ghost counts of copies taken and answers given
  arrived: array [source_t] of array [tag_t] of 0..MAX_COPIES * USES + FABRIC_COPIES;
  answered: array [source_t] of array [tag_t] of 0..MAX_COPIES * USES + FABRIC_COPIES;

-- Helpers

-- Only the first key is retried and reused, to keep the state count down
function uses_of(s: source_t; t: tag_t): use_t;
begin
  return (s = 0 & t = 0 ? USES : 1);
end;

function copies_of(s: source_t; t: tag_t): copies_t;
begin
  return (s = 0 & t = 0 ? MAX_COPIES : 1);
end;

function free_fabric_slot(): boolean;
begin
  for i: fabric_slot_t do
    if !fabric[i].valid then return true; end;
  end;
  return false;
end;

procedure send(r: request_t);
begin
  for i: fabric_slot_t do
    if !fabric[i].valid then
      fabric[i].valid := true;
      fabric[i].request := r;
      return;
    end;
  end;
  error "fabric slots overflow";
end;

function free_completion_slots(): 0..COMPLETION_SLOTS;
var n: 0..COMPLETION_SLOTS;
begin
  n := 0;
  for i: completion_slot_t do
    if !completions[i].valid then n := n + 1; end;
  end;
  return n;
end;

procedure complete(src: source_t; tag: tag_t; write: boolean; status: status_t; line: line_t; data: owner_t;
                   has_data: boolean);
begin
  for i: completion_slot_t do
    if !completions[i].valid then
      completions[i].valid := true;
      completions[i].src := src;
      completions[i].tag := tag;
      completions[i].write := write;
      completions[i].status := status;
      completions[i].line := line;
      if has_data then
        completions[i].data := data;
      end;
      return;
    end;
  end;
  error "completion slots overflow";
end;

procedure answer_status(r: request_t; status: status_t);
var none: owner_t;
begin
  undefine none;
  complete(r.src, r.tag, r.write, status, 0, none, false);
  answered[r.src][r.tag] := answered[r.src][r.tag] + 1;
end;

function outstanding(src: source_t; tag: tag_t): boolean;
begin
  for w: way_t do
    if table[w].valid & table[w].src = src & table[w].tag = tag then return true; end;
  end;
  return false;
end;

function free_way_exists(): boolean;
begin
  for w: way_t do
    if !table[w].valid then return true; end;
  end;
  return false;
end;

function free_line_slots(): 0..LINE_SLOTS;
var n: 0..LINE_SLOTS;
begin
  n := 0;
  for i: line_slot_t do
    if !memory[i].valid then n := n + 1; end;
  end;
  return n;
end;

-- Lines enter the memory in issue order, and the memory checks their order there.
procedure issue_line(w: way_t; r: request_t; line: line_t; seq: seq_t);
begin
  assert seq = expected[r.src] "sequence gap or reorder at the memory port";
  expected[r.src] := (expected[r.src] + 1) % SEQ_MODULO;

  for i: line_slot_t do
    if !memory[i].valid then
      memory[i].valid := true;
      memory[i].write := r.write;
      memory[i].way := w;
      memory[i].line := line;
      memory[i].src := r.src;
      memory[i].seq := seq;
      memory[i].owner.src := r.src;
      memory[i].owner.tag := r.tag;
      memory[i].owner.use := r.use;
      memory[i].owner.line := line;
      return;
    end;
  end;
  error "memory slots overflow";
end;

-- The duplicate check comes before the access check. A header that finds the set full
-- waits and holds the lane.
procedure take_header(r: request_t);
var base: seq_t;
begin
  if outstanding(r.src, r.tag) then
    answer_status(r, STATUS_DUPLICATE);
  elsif r.bad then
    answer_status(r, STATUS_ACCESS_ERROR);
  elsif !free_way_exists() then
    waiting.valid := true;
    waiting.request := r;
  else
    for w: way_t do
      if !table[w].valid then
        table[w].valid := true;
        table[w].src := r.src;
        table[w].tag := r.tag;
        table[w].write := r.write;
        table[w].remaining := r.lines;
        table[w].failed := false;
        table[w].use := r.use;
        for i: line_slot_t do
          if memory[i].valid & memory[i].owner.src = r.src & memory[i].owner.tag = r.tag then
            error "second memory access while the key is outstanding";
          end;
        end;

        base := order[r.src];
        order[r.src] := (order[r.src] + r.lines) % SEQ_MODULO;
        for l: line_t do
          if l < r.lines then
            issue_line(w, r, l, (base + l) % SEQ_MODULO);
          end;
        end;
        return;
      end;
    end;
  end;
end;

-- Requester

ruleset s: source_t; t: tag_t; write: boolean; bad: boolean; lines: lines_t do
  rule "requester starts a use of a tag"
    s * TAGS + t < KEYS & !requester[s][t].active & requester[s][t].uses < uses_of(s, t) & free_fabric_slot() &
    (!bad | (!write & lines = 1))
  ==>
  var r: request_t;
  begin
    alias q: requester[s][t] do
      q.active := true;
      q.write := write;
      q.bad := bad;
      q.lines := lines;
      q.sent := 1;
      q.answers := 0;
      q.runs := 0;
      q.failed := false;
      for l: line_t do q.received[l] := 0; end;
      r.src := s;
      r.tag := t;
      r.write := write;
      r.bad := bad;
      r.lines := lines;
      r.use := q.uses;
      send(r);
    end;
  end;
end;

ruleset s: source_t; t: tag_t do
  rule "requester sends a retry"
    requester[s][t].active & requester[s][t].sent < copies_of(s, t) & free_fabric_slot()
  ==>
  var r: request_t;
  begin
    alias q: requester[s][t] do
      q.sent := q.sent + 1;
      r.src := s;
      r.tag := t;
      r.write := q.write;
      r.bad := q.bad;
      r.lines := q.lines;
      r.use := q.uses;
      send(r);
    end;
  end;

  -- The tag is released once every copy sent has had its answer.
  rule "requester releases the tag"
    requester[s][t].active &
    (requester[s][t].answers = requester[s][t].sent | (!WAIT_FOR_EVERY_COPY & requester[s][t].answers > 0))
  ==>
  begin
    alias q: requester[s][t] do
      q.active := false;
      q.uses := q.uses + 1;
      undefine q.write;
      undefine q.bad;
      undefine q.lines;
      undefine q.sent;
      undefine q.answers;
      undefine q.runs;
      undefine q.received;
      undefine q.failed;
    end;
  end;
end;

ruleset i: completion_slot_t do
  rule "requester receives a completion"
    completions[i].valid
  ==>
  var complete_run: boolean;
  begin
    alias c: completions[i]; q: requester[c.src][c.tag] do
      assert q.active "completion for a tag that is not in use";
      assert c.write = q.write "completion of the wrong kind";

      switch c.status
      case STATUS_DUPLICATE, STATUS_ACCESS_ERROR:
        assert c.status != STATUS_ACCESS_ERROR | q.bad "access error for a good request";
        assert q.answers < q.sent "more answers than copies sent";
        q.answers := q.answers + 1;
      case STATUS_OK, STATUS_MEMORY_ERROR:
        assert !q.bad "memory access for a bad request";
        if q.write then
          assert q.answers < q.sent "more answers than copies sent";
          q.answers := q.answers + 1;
        else
          assert c.data.src = c.src & c.data.tag = c.tag "read data of another key";
          assert c.data.use = q.uses "read data of an earlier use of the tag";
          assert c.data.line = c.line "read data of another line";
          assert c.line < q.lines "line index beyond the request";
          assert q.received[c.line] < q.sent "more data than copies sent";
          q.received[c.line] := q.received[c.line] + 1;
          complete_run := true;
          for l: line_t do
            if l < q.lines & q.received[l] <= q.runs then complete_run := false; end;
          end;
          if complete_run then
            assert q.answers < q.sent "more answers than copies sent";
            q.runs := q.runs + 1;
            q.answers := q.answers + 1;
          end;
        end;
      end;
      undefine c;
      c.valid := false;
    end;
  end;
end;

-- Unit

ruleset i: fabric_slot_t do
  rule "unit takes a header"
    fabric[i].valid & !waiting.valid & free_completion_slots() > 0 & free_line_slots() >= MAX_LINES
  ==>
  begin
    arrived[fabric[i].request.src][fabric[i].request.tag] :=
      arrived[fabric[i].request.src][fabric[i].request.tag] + 1;
    take_header(fabric[i].request);
    undefine fabric[i];
    fabric[i].valid := false;
  end;
end;

rule "unit retries the waiting header"
  waiting.valid & free_way_exists()
==>
var r: request_t;
begin
  r := waiting.request;
  undefine waiting;
  waiting.valid := false;
  take_header(r);
end;

-- A copy made by the fabric, which the requester never sees. It is assumed to reach
-- the unit while the original is outstanding.
ruleset w: way_t do
  rule "fabric copy of an outstanding request"
    fabric_copies < FABRIC_COPIES & table[w].valid & free_completion_slots() > 0
  ==>
  var r: request_t;
  begin
    fabric_copies := fabric_copies + 1;
    r.src := table[w].src;
    r.tag := table[w].tag;
    r.write := table[w].write;
    r.bad := false;
    r.lines := 1;
    r.use := table[w].use;
    arrived[r.src][r.tag] := arrived[r.src][r.tag] + 1;
    take_header(r);
  end;
end;

-- Memory returns the response of any line. Errors are tried on writes only, where they are sticky.
ruleset i: line_slot_t; failed: boolean do
  rule "memory response"
    memory[i].valid & (!failed | memory[i].write) & free_completion_slots() > 0
  ==>
  begin
    alias m: memory[i]; e: table[m.way] do
      assert e.valid "response whose id names no outstanding entry";
      assert e.src = m.owner.src & e.tag = m.owner.tag & e.use = m.owner.use
        "response names an entry of another request";

      e.remaining := e.remaining - 1;
      e.failed := e.failed | failed;
      if !e.write then
        complete(e.src, e.tag, false, (failed ? STATUS_MEMORY_ERROR : STATUS_OK), m.line, m.owner, true);
      end;
      if e.remaining = 0 then
        if e.write then
          complete(e.src, e.tag, true, (e.failed ? STATUS_MEMORY_ERROR : STATUS_OK), 0, m.owner, false);
        end;
        answered[e.src][e.tag] := answered[e.src][e.tag] + 1;
        undefine e;
        e.valid := false;
      end;
      undefine m;
      m.valid := false;
    end;
  end;
end;

rule "all uses done"
  forall s: source_t do forall t: tag_t do
    s * TAGS + t >= KEYS | (!requester[s][t].active & requester[s][t].uses = uses_of(s, t))
  end end
==>
begin
end;

startstate
begin
  for s: source_t do
    for t: tag_t do
      undefine requester[s][t];
      requester[s][t].uses := 0;
      requester[s][t].active := false;
      arrived[s][t] := 0;
      answered[s][t] := 0;
    end;
    order[s] := 0;
    expected[s] := 0;
  end;
  for i: fabric_slot_t do
    undefine fabric[i];
    fabric[i].valid := false;
  end;
  undefine waiting;
  waiting.valid := false;
  for w: way_t do
    undefine table[w];
    table[w].valid := false;
  end;
  for i: line_slot_t do
    undefine memory[i];
    memory[i].valid := false;
  end;
  for i: completion_slot_t do
    undefine completions[i];
    completions[i].valid := false;
  end;
  fabric_copies := 0;
end;

-- Properties

invariant "at most one answer for each copy that reached the unit"
  forall s: source_t do forall t: tag_t do
    answered[s][t] <= arrived[s][t]
  end end;

invariant "every copy answered once the unit is idle"
  (forall i: fabric_slot_t do !fabric[i].valid end &
   !waiting.valid &
   forall w: way_t do !table[w].valid end)
  ->
  forall s: source_t do forall t: tag_t do
    answered[s][t] = arrived[s][t]
  end end;

invariant "a way holds one key"
  forall v: way_t do forall w: way_t do
    (v != w & table[v].valid & table[w].valid) -> !(table[v].src = table[w].src & table[v].tag = table[w].tag)
  end end;
