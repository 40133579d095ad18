-- Greenshank-PAU lane pipeline, one rule per core clock cycle

const
  KEYS: 3;
  SOURCES: 2;
  WAYS: 2;
  OVERFLOW: 0;
  MAX_LINES: 2;
  SLOTS: 2;
  QUEUE: 2;
  IN_FLIGHT: 2;
  SEQ_MODULO: 2;
  SERIALS: 2;

  -- Fault selection, all true in the design
  BYPASS_LAST_WRITE: true;
  REREAD_ON_STALL: true;
  ADDRESS_FROM_REGISTER: true;
  FRESH_FROM_REGISTER: true;

type
  key_t: 0..KEYS-1;
  source_t: 0..SOURCES-1;
  way_t: 0..WAYS-1;
  place_t: 0..WAYS+OVERFLOW-1;
  line_t: 0..MAX_LINES-1;
  lines_t: 1..MAX_LINES;
  seq_t: 0..SEQ_MODULO-1;
  serial_t: 0..SERIALS-1;
  slot_t: 0..SLOTS-1;
  queue_index_t: 0..QUEUE-1;
  flight_t: scalarset(IN_FLIGHT);

  word_t: record
    valid: boolean;
    key: key_t;
    remaining: 0..MAX_LINES;
  end;

  -- H1 keeps only what the hit and free decision needs
  tag_t: record
    valid: boolean;
    key: key_t;
  end;

  header_t: record
    key: key_t;
    write: boolean;
    lines: lines_t;
    serial: serial_t;
  end;

  -- Request handed from H2 to the line engine. A dropped write only frees its beats.
  job_t: record
    valid: boolean;
    header: header_t;
    insert: boolean;
    place: place_t;
    base: seq_t;
    done: 0..MAX_LINES;
  end;

var
  -- Way memories below WAYS, overflow flops above
  table: array [place_t] of word_t;
  order: array [source_t] of seq_t;

  -- H3 registers, written at the previous edge
  last_way: array [way_t] of record
    valid: boolean;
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
    words: array [way_t] of tag_t;
    sequence: seq_t;
  end;
  h2: record
    valid: boolean;
    header: header_t;
    insert: boolean;
    place: place_t;
    base: seq_t;
  end;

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

  queue: array [queue_index_t] of job_t;

  staging: array [slot_t] of record
    valid: boolean;
    serial: serial_t;
  end;
  beats_owed: 0..MAX_LINES-1;
  beats_serial: serial_t;
  next_serial: serial_t;

  memory: array [flight_t] of record
    valid: boolean;
    place: place_t;
    key: key_t;
  end;
  expected: array [source_t] of seq_t;

  -- Keys holding an entry (ghost)
  outstanding: array [key_t] of boolean;

function source_of(k: key_t): source_t;
begin
  return (k = 2 ? 1 : 0);
end;

function is_way(p: place_t): boolean;
begin
  return p < WAYS;
end;

-- H2's intended table write, for the bypass
function h2_word(): word_t;
var w: word_t;
begin
  w.valid := true;
  w.key := h2.header.key;
  w.remaining := h2.header.lines;
  return w;
end;

function tag_of(w: word_t): tag_t;
var t: tag_t;
begin
  undefine t;
  t.valid := w.valid;
  if w.valid then t.key := w.key; end;
  return t;
end;

function staged_beats(): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: slot_t do
    if staging[s].valid then n := n + 1; end;
  end;
  return n;
end;

procedure stage_beat(serial: serial_t);
begin
  assert staging[SLOTS-1].valid = false "staging overflow";
  for s: slot_t do
    if !staging[s].valid then
      staging[s].valid := true;
      staging[s].serial := serial;
      return;
    end;
  end;
end;

procedure pop_beat(serial: serial_t);
begin
  assert staging[0].serial = serial "write line takes a beat of another request";
  for s: slot_t do
    if s < SLOTS-1 then
      staging[s] := staging[s+1];
    end;
  end;
  undefine staging[SLOTS-1];
  staging[SLOTS-1].valid := false;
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

function queue_full(): boolean;
begin
  return queue[QUEUE-1].valid;
end;

procedure push_job(job: job_t);
begin
  for q: queue_index_t do
    if !queue[q].valid then
      queue[q] := job;
      return;
    end;
  end;
  error "line queue overflow";
end;

procedure pop_job();
begin
  for q: queue_index_t do
    if q < QUEUE-1 then
      queue[q] := queue[q+1];
    end;
  end;
  undefine queue[QUEUE-1];
  queue[QUEUE-1].valid := false;
end;

-- One core clock cycle. Every right-hand side reads the state before the edge.
procedure clock(arrive: boolean; header: header_t; beat: boolean; respond: boolean; response_place: place_t;
                response_key: key_t);
var
  table_before: array [place_t] of word_t;
  order_before: array [source_t] of seq_t;
  words: array [place_t] of tag_t;
  sequence: seq_t;
  r1_word: word_t;
  r2_next: record valid: boolean; place: place_t; key: key_t; word: word_t; end;
  h2_stall: boolean;
  h1_moves: boolean;
  hit: boolean;
  chosen: boolean;
  place: place_t;
  read_port_busy: boolean;
  target_h1: boolean;
  address_h1: boolean;
  fresh_h1: boolean;
  header_read: boolean;
  read_header: header_t;
  head_pop: boolean;
  h1_next_valid: boolean;
  h1_next_fresh: boolean;
  h1_next_full_stall: boolean;
  h2_next: record valid: boolean; header: header_t; insert: boolean; place: place_t; base: seq_t; end;
  way_written: array [way_t] of boolean;
  job: job_t;
  src: source_t;
begin
  table_before := table;
  order_before := order;
  for w: way_t do way_written[w] := false; end;

  -- Response path R1 and its bypass
  undefine r2_next;
  r2_next.valid := false;
  if r1.valid then
    if is_way(r1.place) then
      r1_word := r1.word;
      if last_way[r1.place].valid then r1_word := last_way[r1.place].word; end;
    else
      r1_word := table_before[r1.place];
    end;
    if r2.valid & r2.place = r1.place then r1_word := r2.word; end;

    assert r1_word.valid "response whose id names no outstanding entry";
    assert r1_word.key = r1.key "response reaches an entry of another key";
    r1_word.remaining := r1_word.remaining - 1;
    r2_next.valid := true;
    r2_next.place := r1.place;
    r2_next.key := r1.key;
    if r1_word.remaining = 0 then
      undefine r2_next.word;
      r2_next.word.valid := false;
    else
      r2_next.word := r1_word;
    end;
  end;

  -- H2 stall on a write port collision
  h2_stall := false;
  if h2.valid then
    if h2.insert & is_way(h2.place) & r2.valid & r2.place = h2.place then h2_stall := true; end;
    if queue_full() & (h2.insert | h2.header.write) then h2_stall := true; end;
  end;

  -- H1 decision
  h1_moves := false;
  undefine h2_next;
  h2_next.valid := false;
  if h1.valid & h1.fresh & !h2_stall then
    for p: place_t do
      if is_way(p) then
        words[p] := h1.words[p];
        if BYPASS_LAST_WRITE & last_way[p].valid then words[p] := tag_of(last_way[p].word); end;
      else
        words[p] := tag_of(table_before[p]);
      end;
      if h2.valid & h2.insert & h2.place = p then words[p] := tag_of(h2_word()); end;
    end;

    src := source_of(h1.header.key);
    sequence := h1.sequence;
    if BYPASS_LAST_WRITE & last_order.valid & last_order.source = src then sequence := last_order.value; end;
    if h2.valid & h2.insert & source_of(h2.header.key) = src then
      sequence := (h2.base + h2.header.lines) % SEQ_MODULO;
    end;

    hit := false;
    for p: place_t do
      if words[p].valid & words[p].key = h1.header.key then hit := true; end;
    end;
    chosen := false;
    if !hit then
      for p: place_t do
        if !chosen & !words[p].valid then
          chosen := true;
          place := p;
        end;
      end;
    end;

    if hit then
      assert outstanding[h1.header.key] | (h2.valid & h2.insert & h2.header.key = h1.header.key)
        "request dropped as a duplicate of a key that is not outstanding";
      h1_moves := true;
      h2_next.valid := true;
      h2_next.header := h1.header;
      h2_next.insert := false;
    elsif chosen then
      h1_moves := true;
      h2_next.valid := true;
      h2_next.header := h1.header;
      h2_next.insert := true;
      h2_next.place := place;
      h2_next.base := sequence;
    end;
  end;

  -- H2 write, order state and hand-off to the line engine
  if h2.valid & !h2_stall then
    if h2.insert then
      assert !table_before[h2.place].valid "insert into a way that holds a key";
      assert !outstanding[h2.header.key] "second insert of an outstanding key";
      table[h2.place] := h2_word();
      outstanding[h2.header.key] := true;
      if is_way(h2.place) then
        way_written[h2.place] := true;
        last_way[h2.place].valid := true;
        last_way[h2.place].word := h2_word();
      end;
      src := source_of(h2.header.key);
      order[src] := (h2.base + h2.header.lines) % SEQ_MODULO;
    end;
    if h2.insert | h2.header.write then
      job.valid := true;
      job.header := h2.header;
      job.insert := h2.insert;
      job.done := 0;
      if h2.insert then
        job.place := h2.place;
        job.base := h2.base;
      else
        undefine job.place;
        undefine job.base;
      end;
      push_job(job);
    end;
  end;
  undefine last_order;
  last_order.valid := false;
  if h2.valid & !h2_stall & h2.insert then
    last_order.valid := true;
    last_order.source := source_of(h2.header.key);
    last_order.value := (h2.base + h2.header.lines) % SEQ_MODULO;
  end;

  -- R2 write-back or free
  if r2.valid then
    assert table_before[r2.place].valid & table_before[r2.place].key = r2.key
      "response path writes a way that another key holds";
    table[r2.place] := r2.word;
    if !r2.word.valid then
      outstanding[r2.key] := false;
    end;
    if is_way(r2.place) then
      way_written[r2.place] := true;
      last_way[r2.place].valid := true;
      last_way[r2.place].word := r2.word;
    end;
  end;
  for w: way_t do
    if !way_written[w] then
      undefine last_way[w];
      last_way[w].valid := false;
    end;
  end;

  -- R0 takes the read port of its way memory, so no header read happens in that cycle.
  read_port_busy := r0.valid & is_way(r0.place);
  r2 := r2_next;
  undefine r1;
  r1.valid := false;
  if r0.valid then
    r1.valid := true;
    r1.place := r0.place;
    r1.key := r0.key;
    if is_way(r0.place) then
      r1.word := table_before[r0.place];
    end;
  end;
  undefine r0;
  r0.valid := false;
  if respond then
    r0.valid := true;
    r0.place := response_place;
    r0.key := response_key;
  end;

  -- Line engine, one line a cycle
  if queue[0].valid then
    alias j: queue[0] do
      if j.header.write then
        if staging[0].valid & (!j.insert | free_flight()) then
          pop_beat(j.header.serial);
          if j.insert then
            issue_line(j);
          end;
          j.done := j.done + 1;
        end;
      elsif free_flight() then
        issue_line(j);
        j.done := j.done + 1;
      end;
      if j.done = j.header.lines then
        pop_job();
      end;
    end;
  end;

  -- Header stages and the shared read of the way memories and order state
  if !(h2.valid & h2_stall) then
    h2.valid := h2_next.valid;
    if h2_next.valid then
      h2.header := h2_next.header;
      h2.insert := h2_next.insert;
      if h2_next.insert then
        h2.place := h2_next.place;
        h2.base := h2_next.base;
      else
        undefine h2.place;
        undefine h2.base;
      end;
    else
      undefine h2;
      h2.valid := false;
    end;
  end;

  -- H0 reads for H1 or for the queue head as the read_h1 register says, which takes
  -- this cycle's H2 stall as its guess for the next cycle. A read for a header that
  -- does not hold H1 at the next edge is lost, and H1 reads again. The unregistered
  -- select of release 1.1 is kept for the fault variants, which mix the two. The head
  -- stays in the queue while the response path has the read port, where the RTL moves
  -- it into H1 stale, to keep the state count down.
  target_h1 := h1.valid & (!h1.fresh | h2_stall | h1.full_stall);
  address_h1 := (ADDRESS_FROM_REGISTER ? read_h1 : target_h1);
  fresh_h1 := (FRESH_FROM_REGISTER ? read_h1 : target_h1);
  header_read := !read_port_busy & (address_h1 | h0.valid);
  undefine read_header;
  if header_read & address_h1 then
    read_header := h1.header;
  elsif header_read then
    read_header := h0.header;
  end;
  head_pop := h0.valid & (!h1.valid | h1_moves) & !read_port_busy;
  h1_next_valid := head_pop | (h1.valid & !h1_moves);
  h1_next_fresh := header_read & (head_pop != fresh_h1);
  h1_next_full_stall := h1.valid & !h1_moves & (h1.fresh ? !h2_stall : h1.full_stall);
  read_h1 := h1_next_valid & (!h1_next_fresh | h2_stall | h1_next_full_stall);

  -- The model has no permission or decoder words, which a read for another header would
  -- get wrong, so the header that was read is compared directly.
  if h1_next_fresh then
    assert read_header.serial = (head_pop ? h0.header.serial : h1.header.serial)
      "H1 takes words read for another header";
  end;

  if head_pop then
    h1.header := h0.header;
    undefine h0;
    h0.valid := false;
  end;
  if !h1_next_valid then
    undefine h1;
    h1.valid := false;
  elsif REREAD_ON_STALL | head_pop then
    h1.valid := true;
    h1.fresh := h1_next_fresh;
    h1.full_stall := h1_next_full_stall;
    if h1_next_fresh then
      for w: way_t do h1.words[w] := tag_of(table_before[w]); end;
      h1.sequence := order_before[source_of(read_header.key)];
    else
      undefine h1.words;
      undefine h1.sequence;
    end;
  end;

  -- Fabric port header or later write beat
  if beat then
    stage_beat(beats_serial);
    beats_owed := beats_owed - 1;
  end;
  if arrive & !h0.valid then
    h0.valid := true;
    h0.header := header;
    if header.write then
      stage_beat(header.serial);
      beats_owed := header.lines - 1;
      beats_serial := header.serial;
    end;
    next_serial := (next_serial + 1) % SERIALS;
  end;
end;

-- Lines of the entry at p that have not yet been written back
function lines_owed(p: place_t; k: key_t): 0..2 * MAX_LINES + IN_FLIGHT + 3;
var n: 0..2 * MAX_LINES + IN_FLIGHT + 3;
begin
  n := 0;
  for f: flight_t do
    if memory[f].valid & memory[f].place = p & memory[f].key = k then n := n + 1; end;
  end;
  if r0.valid & r0.place = p & r0.key = k then n := n + 1; end;
  if r1.valid & r1.place = p & r1.key = k then n := n + 1; end;
  if r2.valid & r2.place = p & r2.key = k then n := n + 1; end;
  for q: queue_index_t do
    if queue[q].valid & queue[q].insert & queue[q].place = p & queue[q].header.key = k then
      n := n + queue[q].header.lines - queue[q].done;
    end;
  end;
  return n;
end;

-- The memory returns the line in slot f, whose slot is free again in the same cycle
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
         forall f: flight_t do !memory[f].valid end & beats_owed = 0;
end;

-- A header offered while H0 stays busy is not taken, as with the port's ready low,
-- so none is offered while a stale H1 holds H0. To keep the state count down, only
-- the first key is written and the third key (the other source) reads one line.
function offered(k: key_t; write: boolean; lines: lines_t): boolean;
begin
  return (k = 0 | !write) & (k != 2 | lines = 1) & (!h0.valid | !h1.valid | h1.fresh);
end;

ruleset k: key_t; write: boolean; lines: lines_t do
  rule "cycle with a new header"
    offered(k, write, lines) & beats_owed = 0 & (!write | staged_beats() < SLOTS)
  ==>
  var header: header_t;
  begin
    header.key := k;
    header.write := write;
    header.lines := lines;
    header.serial := next_serial;
    clock(true, header, false, false, 0, 0);
  end;
end;

ruleset k: key_t; write: boolean; lines: lines_t; f: flight_t do
  rule "cycle with a new header and a response"
    offered(k, write, lines) & beats_owed = 0 & (!write | staged_beats() < SLOTS) & memory[f].valid
  ==>
  var header: header_t; place: place_t; key: key_t;
  begin
    header.key := k;
    header.write := write;
    header.lines := lines;
    header.serial := next_serial;
    take_response(f, place, key);
    clock(true, header, false, true, place, key);
  end;
end;

ruleset beat: boolean; f: flight_t do
  rule "cycle with a response"
    memory[f].valid & (!beat | (beats_owed > 0 & staged_beats() < SLOTS))
  ==>
  var header: header_t; place: place_t; key: key_t;
  begin
    undefine header;
    take_response(f, place, key);
    clock(false, header, beat, true, place, key);
  end;
end;

ruleset beat: boolean do
  rule "cycle without a response"
    !quiet() & (!beat | (beats_owed > 0 & staged_beats() < SLOTS))
  ==>
  var header: header_t;
  begin
    undefine header;
    clock(false, header, beat, false, 0, 0);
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
  for q: queue_index_t do
    undefine queue[q];
    queue[q].valid := false;
  end;
  for s: slot_t do
    undefine staging[s];
    staging[s].valid := false;
  end;
  beats_owed := 0;
  undefine beats_serial;
  next_serial := 0;
  for f: flight_t do
    undefine memory[f];
    memory[f].valid := false;
  end;
  for k: key_t do
    outstanding[k] := false;
  end;
end;

-- Properties

invariant "a key holds at most one place"
  forall p: place_t do forall q: place_t do
    (p != q & table[p].valid & table[q].valid) -> table[p].key != table[q].key
  end end;

invariant "no lost insert or write-back"
  forall p: place_t do
    table[p].valid -> (outstanding[table[p].key] & table[p].remaining = lines_owed(p, table[p].key))
  end;

invariant "an outstanding key holds a place or is being inserted"
  forall k: key_t do
    outstanding[k] -> exists p: place_t do table[p].valid & table[p].key = k end
  end;

invariant "the unit drains when the fabric and memory go quiet"
  quiet() -> forall p: place_t do !table[p].valid end;
