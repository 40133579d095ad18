-- Greenshank-PAU lane tag lookup across two sets and the overflow table, one rule per core clock cycle

const
  KEYS: 5;
  PINNED: 4;
  SOURCES: 1;
  SETS: 2;
  WAYS: 2;
  OVERFLOW: 1;
  MAX_LINES: 1;
  QUEUE: 1;
  IN_FLIGHT: 1;
  SEQ_MODULO: 2;

  -- Fault selection, all true in the design
  COLLISION_STALL: true;
  PLANNED_ENTRY_TAKEN: true;
  CHECK_COMPARES_SET: true;
  ADDRESS_FROM_REGISTER: true;
  FRESH_FROM_REGISTER: true;

type
  key_t: 0..KEYS-1;
  source_t: 0..SOURCES-1;
  set_t: 0..SETS-1;
  way_t: 0..WAYS-1;
  entry_t: 0..OVERFLOW-1;
  -- Way words first (way * SETS + set), overflow entries after them
  place_t: 0..WAYS*SETS+OVERFLOW-1;
  lines_t: 1..MAX_LINES;
  seq_t: 0..SEQ_MODULO-1;
  flight_t: scalarset(IN_FLIGHT);

  word_t: record
    valid: boolean;
    key: key_t;
    remaining: 0..MAX_LINES;
  end;

  header_t: record
    key: key_t;
    lines: lines_t;
  end;

  h2_t: record
    valid: boolean;
    header: header_t;
    duplicate: boolean;
    overflow: boolean;
    way: way_t;
    entry: entry_t;
    base: seq_t;
  end;

  job_t: record
    valid: boolean;
    header: header_t;
    place: place_t;
    base: seq_t;
    done: 0..MAX_LINES;
  end;

var
  table: array [place_t] of word_t;
  order: array [source_t] of seq_t;

  -- H3 registers, the write of each way memory at the previous edge
  last_way: array [way_t] of record
    valid: boolean;
    set: set_t;
    word: word_t;
  end;
  last_order: record
    valid: boolean;
    source: source_t;
    value: seq_t;
  end;

  h0: record
    valid: boolean;
    header: header_t;
  end;
  h1: record
    valid: boolean;
    fresh: boolean;
    full_stall: boolean;
    header: header_t;
    words: array [way_t] of word_t;
    sequence: seq_t;
  end;
  h2: h2_t;

  -- H0 reads for H1 rather than for the queue head (a register, false while H1 is empty)
  read_h1: boolean;

  r0: record
    valid: boolean;
    place: place_t;
    key: key_t;
  end;
  r1: record
    valid: boolean;
    place: place_t;
    key: key_t;
    word: word_t;
  end;
  r2: record
    valid: boolean;
    place: place_t;
    key: key_t;
    word: word_t;
  end;

  queue: array [0..QUEUE-1] of job_t;

  memory: array [flight_t] of record
    valid: boolean;
    place: place_t;
    key: key_t;
  end;
  expected: array [source_t] of seq_t;

  -- The pinned key's line, issued before the start state
  pinned_in_flight: boolean;

  -- Keys holding an entry (ghost)
  outstanding: array [key_t] of boolean;

-- Keys 0, 1 and 2 share set 0 with the pinned key 4, and key 3 has set 1 to itself
function set_of(k: key_t): set_t;
begin
  return (k = 3 ? 1 : 0);
end;

function source_of(k: key_t): source_t;
begin
  return k % SOURCES;
end;

function way_place(w: way_t; s: set_t): place_t;
begin
  return w * SETS + s;
end;

function entry_place(e: entry_t): place_t;
begin
  return WAYS * SETS + e;
end;

function is_way(p: place_t): boolean;
begin
  return p < WAYS * SETS;
end;

function way_of(p: place_t): way_t;
begin
  return p / SETS;
end;

function set_at(p: place_t): set_t;
begin
  return p % SETS;
end;

function clean(w: word_t): word_t;
var c: word_t;
begin
  undefine c;
  c.valid := w.valid;
  if w.valid then
    c.key := w.key;
    c.remaining := w.remaining;
  end;
  return c;
end;

function h2_word(): word_t;
var w: word_t;
begin
  w.valid := true;
  w.key := h2.header.key;
  w.remaining := h2.header.lines;
  return w;
end;

function h2_place(): place_t;
begin
  if h2.overflow then
    return entry_place(h2.entry);
  else
    return way_place(h2.way, set_of(h2.header.key));
  end;
end;

-- H2 holds an insert, whether or not it stalls
function h2_plans(): boolean;
begin
  return h2.valid & !h2.duplicate;
end;

function queue_full(): boolean;
begin
  return queue[QUEUE-1].valid;
end;

procedure push_job(job: job_t);
begin
  for q: 0..QUEUE-1 do
    if !queue[q].valid then
      queue[q] := job;
      return;
    end;
  end;
  error "line queue overflow";
end;

procedure pop_job();
begin
  for q: 0..QUEUE-1 do
    if q < QUEUE-1 then
      queue[q] := queue[q+1];
    end;
  end;
  undefine queue[QUEUE-1];
  queue[QUEUE-1].valid := false;
end;

function free_flight(): boolean;
begin
  for f: flight_t do
    if !memory[f].valid then return true; end;
  end;
  return false;
end;

procedure issue_line(job: job_t);
var src: source_t;
begin
  src := source_of(job.header.key);
  assert (job.base + job.done) % SEQ_MODULO = expected[src] "sequence gap or reorder at the memory port";
  expected[src] := (expected[src] + 1) % SEQ_MODULO;
  for f: flight_t do
    if !memory[f].valid then
      memory[f].valid := true;
      memory[f].place := job.place;
      memory[f].key := job.header.key;
      return;
    end;
  end;
  error "lines in flight overflow";
end;

-- One core clock cycle. Every right-hand side reads the state before the edge.
procedure clock(arrive: boolean; header: header_t; respond: boolean; response_place: place_t; response_key: key_t;
                ready: boolean);
var
  table_before: array [place_t] of word_t;
  order_before: array [source_t] of seq_t;
  r2_writes: array [way_t] of boolean;
  check: word_t;
  r2_next: record valid: boolean; place: place_t; key: key_t; word: word_t; end;
  collision: boolean;
  h2_stall: boolean;
  h2_inserts: boolean;
  words: array [way_t] of word_t;
  p: place_t;
  hit: boolean;
  free_found: boolean;
  free_entry: entry_t;
  full: boolean;
  sequence: seq_t;
  src: source_t;
  h1_go: boolean;
  target_h1: boolean;
  address_h1: boolean;
  fresh_h1: boolean;
  read_key: key_t;
  response_read: boolean;
  header_read: boolean;
  head_pop: boolean;
  h1_next_valid: boolean;
  h1_next_fresh: boolean;
  h1_next_full_stall: boolean;
  h2_next: h2_t;
  outstanding_before: array [key_t] of boolean;
  check_way: way_t;
  job: job_t;
begin
  table_before := table;
  order_before := order;
  outstanding_before := outstanding;
  for w: way_t do
    r2_writes[w] := r2.valid & way_of(r2.place) = w;
  end;

  -- H2 stall, known from flops
  h2_stall := false;
  collision := false;
  if h2_plans() & !h2.overflow & r2_writes[h2.way] then collision := true; end;
  if h2.valid then
    if COLLISION_STALL & collision then h2_stall := true; end;
    if !h2.duplicate & queue_full() then h2_stall := true; end;
  end;
  h2_inserts := h2_plans() & !h2_stall;

  -- R1: the entry's word corrected by this cycle's write, then by H3
  undefine r2_next;
  r2_next.valid := false;
  if r1.valid then
    if is_way(r1.place) then
      check := r1.word;
      check_way := way_of(r1.place);
      if last_way[check_way].valid & (!CHECK_COMPARES_SET | last_way[check_way].set = set_at(r1.place)) then
        check := last_way[check_way].word;
      end;
      if h2_inserts & !h2.overflow & h2.way = check_way &
         (!CHECK_COMPARES_SET | set_of(h2.header.key) = set_at(r1.place)) then
        check := h2_word();
      end;
      if r2_writes[check_way] & (!CHECK_COMPARES_SET | r2.place = r1.place) then
        check := r2.word;
      end;
    else
      check := table_before[r1.place];
    end;

    assert check.valid "response whose id names no outstanding entry";
    assert check.key = r1.key "response reaches an entry of another key";
    check.remaining := check.remaining - 1;
    if check.remaining = 0 then
      undefine check;
      check.valid := false;
    end;

    -- An overflow entry is a flop and takes its update at this edge
    if is_way(r1.place) then
      r2_next.valid := true;
      r2_next.place := r1.place;
      r2_next.key := r1.key;
      r2_next.word := check;
    else
      table[r1.place] := check;
      if !check.valid then outstanding[r1.key] := false; end;
    end;
  end;

  -- H1: hit, insert or full on the bypassed words
  h1_go := false;
  hit := false;
  full := false;
  undefine h2_next;
  h2_next.valid := false;
  if h1.valid & h1.fresh then
    for w: way_t do
      words[w] := h1.words[w];
      if last_way[w].valid & last_way[w].set = set_of(h1.header.key) then words[w] := last_way[w].word; end;
      if h2_plans() & !h2.overflow & h2.way = w & set_of(h2.header.key) = set_of(h1.header.key) then
        words[w] := h2_word();
      end;
      if r2_writes[w] & set_at(r2.place) = set_of(h1.header.key) then words[w] := r2.word; end;
    end;

    for w: way_t do
      if words[w].valid & words[w].key = h1.header.key then hit := true; end;
    end;
    for e: entry_t do
      if table_before[entry_place(e)].valid & table_before[entry_place(e)].key = h1.header.key then hit := true; end;
    end;
    if h2_plans() & h2.overflow & h2.header.key = h1.header.key then hit := true; end;

    free_found := false;
    undefine free_entry;
    for e: entry_t do
      if !free_found & !table_before[entry_place(e)].valid &
         !(PLANNED_ENTRY_TAKEN & h2_plans() & h2.overflow & h2.entry = e) then
        free_found := true;
        free_entry := e;
      end;
    end;
    full := words[0].valid & words[1].valid & !free_found;

    src := source_of(h1.header.key);
    sequence := h1.sequence;
    if last_order.valid & last_order.source = src then sequence := last_order.value; end;
    if h2_inserts & source_of(h2.header.key) = src then
      sequence := (h2.base + h2.header.lines) % SEQ_MODULO;
    end;

    if !h2_stall & (hit | !full) then
      h1_go := true;
      if hit then
        assert outstanding_before[h1.header.key] | (h2_plans() & h2.header.key = h1.header.key)
          "request dropped as a duplicate of a key that is not outstanding";
      end;
      h2_next.valid := true;
      h2_next.header := h1.header;
      h2_next.duplicate := hit;
      if !hit then
        h2_next.overflow := words[0].valid & words[1].valid;
        if h2_next.overflow then
          h2_next.entry := free_entry;
        else
          h2_next.way := (words[0].valid ? 1 : 0);
        end;
        h2_next.base := sequence;
      end;
    end;
  end;

  -- Line engine, one line a cycle while the memory port is ready, from
  -- the queue as it stood before the edge
  if queue[0].valid & ready & free_flight() then
    issue_line(queue[0]);
    queue[0].done := queue[0].done + 1;
    if queue[0].done = queue[0].header.lines then pop_job(); end;
  end;

  -- H2 writes the entry and the order state and hands the request to the line engine
  if h2_inserts then
    p := h2_place();
    assert !outstanding_before[h2.header.key] "second insert of an outstanding key";
    assert !(r1.valid & r1.place = p) "insert meets the response path on one entry";
    -- Only without the collision stall can R2 hold the port here, and then the insert is lost
    if h2.overflow | !r2_writes[h2.way] then
      assert !table_before[p].valid "insert into a place that holds a key";
      table[p] := h2_word();
    end;
    outstanding[h2.header.key] := true;
    src := source_of(h2.header.key);
    order[src] := (h2.base + h2.header.lines) % SEQ_MODULO;
    job.valid := true;
    job.header := h2.header;
    job.place := p;
    job.base := h2.base;
    job.done := 0;
    push_job(job);
  end;
  undefine last_order;
  last_order.valid := false;
  if h2_inserts then
    last_order.valid := true;
    last_order.source := source_of(h2.header.key);
    last_order.value := (h2.base + h2.header.lines) % SEQ_MODULO;
  end;

  -- R2 owns the write port of its way memory
  if r2.valid then
    assert table_before[r2.place].valid & table_before[r2.place].key = r2.key
      "response path writes an entry that another key holds";
    table[r2.place] := r2.word;
    if !r2.word.valid then outstanding[r2.key] := false; end;
  end;

  -- H3 takes whichever write each way memory made
  for w: way_t do
    undefine last_way[w];
    last_way[w].valid := false;
    if r2_writes[w] then
      last_way[w].valid := true;
      last_way[w].set := set_at(r2.place);
      last_way[w].word := r2.word;
    elsif h2_inserts & !h2.overflow & h2.way = w then
      last_way[w].valid := true;
      last_way[w].set := set_of(h2.header.key);
      last_way[w].word := h2_word();
    end;
  end;

  -- Response path registers. R0 reads its way memory ahead of H0.
  response_read := r0.valid & is_way(r0.place);
  r2 := r2_next;
  undefine r1;
  r1.valid := false;
  if r0.valid then
    r1.valid := true;
    r1.place := r0.place;
    r1.key := r0.key;
    if is_way(r0.place) then r1.word := table_before[r0.place]; end;
  end;
  undefine r0;
  r0.valid := false;
  if respond then
    r0.valid := true;
    r0.place := response_place;
    r0.key := response_key;
  end;

  -- H0 read and the H1 and H2 registers. H0 picks its address from the read_h1 register,
  -- which takes this cycle's H2 stall as its guess for the next cycle. When H2 starts to
  -- stall, and in the first cycle of a full-set stall, H0 reads for the queue head and
  -- that read is lost. When the stall ends, the header that follows H1 arrives stale. The
  -- unregistered select of release 1.1 is kept for the fault variants, which mix the two.
  target_h1 := h1.valid & (!h1.fresh | h2_stall | h1.full_stall);
  address_h1 := (ADDRESS_FROM_REGISTER ? read_h1 : target_h1);
  fresh_h1 := (FRESH_FROM_REGISTER ? read_h1 : target_h1);
  header_read := !response_read & (address_h1 | h0.valid);
  undefine read_key;
  if header_read & address_h1 then
    read_key := h1.header.key;
  elsif header_read then
    read_key := h0.header.key;
  end;
  head_pop := h0.valid & (!h1.valid | h1_go);
  h1_next_valid := head_pop | (h1.valid & !h1_go);
  h1_next_fresh := header_read & (head_pop != fresh_h1);
  h1_next_full_stall := h1.valid & !h1_go & (h1.fresh ? (!h2_stall & full & !hit) : h1.full_stall);
  read_h1 := h1_next_valid & (!h1_next_fresh | h2_stall | h1_next_full_stall);

  if !h2_stall then
    h2 := h2_next;
  end;

  if head_pop then
    h1.header := h0.header;
    undefine h0;
    h0.valid := false;
  end;
  h1.valid := h1_next_valid;
  if h1.valid then
    h1.fresh := h1_next_fresh;
    h1.full_stall := h1_next_full_stall;
    if h1_next_fresh then
      for w: way_t do h1.words[w] := clean(table_before[way_place(w, set_of(read_key))]); end;
      h1.sequence := order_before[source_of(read_key)];
    else
      undefine h1.words;
      undefine h1.sequence;
    end;
  else
    undefine h1;
    h1.valid := false;
  end;

  if arrive & !h0.valid then
    h0.valid := true;
    h0.header := header;
  end;
end;

-- Lines of the entry at p that have not yet been counted down
function lines_owed(p: place_t; k: key_t): 0..2 * MAX_LINES + IN_FLIGHT + 3;
var n: 0..2 * MAX_LINES + IN_FLIGHT + 3;
begin
  n := 0;
  for f: flight_t do
    if memory[f].valid & memory[f].place = p & memory[f].key = k then n := n + 1; end;
  end;
  if pinned_in_flight & k = PINNED then n := n + 1; end;
  if r0.valid & r0.place = p & r0.key = k then n := n + 1; end;
  if r1.valid & r1.place = p & r1.key = k then n := n + 1; end;
  if r2.valid & r2.place = p & r2.key = k then n := n + 1; end;
  for q: 0..QUEUE-1 do
    if queue[q].valid & queue[q].place = p & queue[q].header.key = k then
      n := n + queue[q].header.lines - queue[q].done;
    end;
  end;
  return n;
end;

procedure take_response(f: flight_t; var place: place_t; var key: key_t);
begin
  place := memory[f].place;
  key := memory[f].key;
  undefine memory[f];
  memory[f].valid := false;
end;

function quiet(): boolean;
begin
  return !h0.valid & !h1.valid & !h2.valid & !r0.valid & !r1.valid & !r2.valid & !queue[0].valid &
         !pinned_in_flight & forall f: flight_t do !memory[f].valid end;
end;

-- The memory port's ready matters only while a line waits
function port(ready: boolean): boolean;
begin
  return ready | queue[0].valid;
end;

-- A header is offered only where H0 may take it, since H0 frees only when H1 decides
function offered(k: key_t; lines: lines_t): boolean;
begin
  return (!h0.valid | !h1.valid | h1.fresh) & k != PINNED;
end;

ruleset k: key_t; lines: lines_t; ready: boolean do
  rule "cycle with a new header"
    offered(k, lines) & port(ready)
  ==>
  var header: header_t;
  begin
    header.key := k;
    header.lines := lines;
    clock(true, header, false, 0, 0, ready);
  end;
end;

ruleset k: key_t; lines: lines_t; f: flight_t; ready: boolean do
  rule "cycle with a new header and a response"
    offered(k, lines) & memory[f].valid & port(ready)
  ==>
  var header: header_t; place: place_t; key: key_t;
  begin
    header.key := k;
    header.lines := lines;
    take_response(f, place, key);
    clock(true, header, true, place, key, ready);
  end;
end;

ruleset f: flight_t; ready: boolean do
  rule "cycle with a response"
    memory[f].valid & port(ready)
  ==>
  var header: header_t; place: place_t; key: key_t;
  begin
    undefine header;
    take_response(f, place, key);
    clock(false, header, true, place, key, ready);
  end;
end;

ruleset ready: boolean do
  rule "cycle with the pinned key's response"
    pinned_in_flight & port(ready)
  ==>
  var header: header_t;
  begin
    undefine header;
    pinned_in_flight := false;
    clock(false, header, true, way_place(1, set_of(PINNED)), PINNED, ready);
  end;
end;

ruleset k: key_t; lines: lines_t; ready: boolean do
  rule "cycle with a new header and the pinned key's response"
    offered(k, lines) & pinned_in_flight & port(ready)
  ==>
  var header: header_t;
  begin
    header.key := k;
    header.lines := lines;
    pinned_in_flight := false;
    clock(true, header, true, way_place(1, set_of(PINNED)), PINNED, ready);
  end;
end;

ruleset ready: boolean do
  rule "cycle without a response"
    !quiet() & port(ready)
  ==>
  var header: header_t;
  begin
    undefine header;
    clock(false, header, false, 0, 0, ready);
  end;
end;

startstate
begin
  for p: place_t do
    undefine table[p];
    table[p].valid := false;
  end;
  for s: source_t do
    order[s] := 0;
    expected[s] := 0;
  end;
  for w: way_t do
    undefine last_way[w];
    last_way[w].valid := false;
  end;
  undefine last_order;
  last_order.valid := false;
  undefine h0;
  h0.valid := false;
  undefine h1;
  h1.valid := false;
  undefine h2;
  h2.valid := false;
  read_h1 := false;
  undefine r0;
  r0.valid := false;
  undefine r1;
  r1.valid := false;
  undefine r2;
  r2.valid := false;
  for q: 0..QUEUE-1 do
    undefine queue[q];
    queue[q].valid := false;
  end;
  for f: flight_t do
    undefine memory[f];
    memory[f].valid := false;
  end;
  for k: key_t do
    outstanding[k] := false;
  end;

  -- The pinned key holds way 1 of its set with one line at the memory, so three keys of set 0 fill it
  table[way_place(1, set_of(PINNED))].valid := true;
  table[way_place(1, set_of(PINNED))].key := PINNED;
  table[way_place(1, set_of(PINNED))].remaining := 1;
  outstanding[PINNED] := true;
  pinned_in_flight := true;
end;

-- Properties

invariant "a key holds at most one place"
  forall p: place_t do forall q: place_t do
    (p != q & table[p].valid & table[q].valid) -> table[p].key != table[q].key
  end end;

invariant "a way word holds only a key of its own set"
  forall p: place_t do
    (is_way(p) & table[p].valid) -> set_of(table[p].key) = set_at(p)
  end;

invariant "no lost insert or write-back"
  forall p: place_t do
    table[p].valid -> (outstanding[table[p].key] & table[p].remaining = lines_owed(p, table[p].key))
  end;

invariant "an outstanding key holds a place"
  forall k: key_t do
    outstanding[k] -> exists p: place_t do table[p].valid & table[p].key = k end
  end;

invariant "the unit drains when the fabric and memory go quiet"
  quiet() -> forall p: place_t do !table[p].valid end;
