-- Taranaki-TBUF ordering protocol as messages

const
  -- Scaled sizes
  RING_WORDS: 4;
  POINTERS: 16;
  MARGIN: 1;
  SLOTS: 4;
  TILES: 2;
  MAX_WORDS: 1;
  READ_TILES: 2;

  -- Words the ring writer may write between the entry sample (edge 1) and
  -- the guard (edge 3), and between the guard and the read of word 0 of
  -- the fetch. pipeline.m finds the second to be (READ_TILES - 1) *
  -- (MAX_WORDS - 2) at most, which MARGIN must cover.
  CHECK_WINDOW: 2;
  READ_WINDOW: MARGIN;

  -- Completed strips that the host may count on being readable
  RECENT: SLOTS - 3;

  -- Design choices, each true in the design
  TAG_CHECK: true;
  COMPLETE_AFTER_WRITE: true;
  IDLE_INCLUDES_CHECK: true;
  READY_EXCLUDES_ACCEPT: true;

  TAGS: 2;
  GENERATIONS: 4;
  TRACKED_POINTERS: 4 * POINTERS;
  BUDGET: READ_WINDOW + MAX_WORDS;

type
  pointer_t: 0..TRACKED_POINTERS-1;
  address_t: 0..RING_WORDS-1;
  slot_t: 0..SLOTS-1;
  tag_t: 0..TAGS-1;
  generation_t: 0..GENERATIONS-1;
  tile_t: 0..TILES-1;
  request_tile_t: 0..TILES;
  count_t: 1..TILES;
  words_t: 0..MAX_WORDS;
  fetch_t: 0..READ_TILES-1;
  in_flight_t: 0..READ_TILES;
  sequence_t: 0..READ_TILES;
  budget_t: 0..BUDGET;
  rule_t: 0..5;

  -- A request in the read check, after the slot table and entry are sampled
  check_t: record
    fetch: fetch_t;
    outcome: rule_t;
    start: pointer_t;
    words: words_t;
    own_strip: boolean;
    budget: budget_t;
  end;

  fetch_state_t: enum { FREE, CHECKING, FETCHING, READY };

  fetch_slot_t: record
    state: fetch_state_t;
    sequence: sequence_t;
    start: pointer_t;
    words: words_t;
    read: words_t;
    budget: budget_t;
  end;

  entry_t: record
    valid: boolean;
    start: pointer_t;
    words: words_t;
    generation: generation_t;
  end;

  table_t: record
    complete: boolean;
    generation: generation_t;
    tiles: count_t;
  end;

  strip_record_t: record
    valid: boolean;
    observed: boolean;
    tiles: count_t;
    next_tile: tile_t;
  end;

  pending_entry_t: record
    valid: boolean;
    observed: boolean;
    tile: tile_t;
    tiles: count_t;
    start: pointer_t;
    words: words_t;
  end;

var
  -- host, request port and ring node
  ready: boolean;
  credits: in_flight_t;
  port_busy: array [fetch_t] of boolean;
  next_fetch: fetch_t;
  next_sequence: sequence_t;
  draining: boolean;

  -- read check, with the slot table and directory of the observed slot
  checks: array [in_flight_t] of check_t;
  check_count: in_flight_t;
  table: table_t;
  directory: array [tile_t] of entry_t;
  last_complete: generation_t;
  completed_after: 0..RECENT;

  -- read fetch and decompressor
  fetch: array [fetch_t] of fetch_slot_t;
  output_head: fetch_t;

  -- ring: pointer of the last word written at each address, relative to W
  ring: array [address_t] of pointer_t;

  -- strip writer, tile former and ring writer
  next_slot: slot_t;
  filling: strip_record_t;
  compressing: strip_record_t;
  pending: pending_entry_t;


-- Helpers

function address_of(p: pointer_t): address_t;
begin
  return p % RING_WORDS;
end;

function minus(p: pointer_t; words: 0..TRACKED_POINTERS): pointer_t;
begin
  return (p + TRACKED_POINTERS - words) % TRACKED_POINTERS;
end;

function guard_fails(start: pointer_t): boolean;
begin
  return minus(0, start) % POINTERS > RING_WORDS - MARGIN;
end;

function sampled_rule(tag: tag_t; tile: request_tile_t): rule_t;
begin
  if !table.complete then return 1; end;
  if TAG_CHECK then
    if table.generation % TAGS != tag then return 2; end;
  end;
  if tile >= table.tiles then return 3; end;
  if !directory[tile].valid then return 4; end;
  if TAG_CHECK then
    if directory[tile].generation % TAGS != tag then return 4; end;
  end;
  return 0;
end;

-- Give the fewest words that a request in flight still lets the ring
-- writer write, within the timing that the pipeline guarantees
function write_allowance(): budget_t;
var least: budget_t;
begin
  least := BUDGET;
  for c: in_flight_t do
    if !isundefined(checks[c].budget) then
      if checks[c].budget < least then least := checks[c].budget; end;
    end;
  end;
  for f: fetch_t do
    if !isundefined(fetch[f].budget) then
      if fetch[f].budget < least then least := fetch[f].budget; end;
    end;
  end;
  return least;
end;

function read_side_idle(): boolean;
begin
  if IDLE_INCLUDES_CHECK & check_count > 0 then
    return false;
  end;
  for f: fetch_t do
    if fetch[f].state = FETCHING | fetch[f].state = READY then return false; end;
  end;
  return true;
end;

function write_side_idle(): boolean;
begin
  return !filling.valid & !compressing.valid & !pending.valid;
end;


-- Renaming

procedure step_back(var p: pointer_t; words: words_t);
begin
  if !isundefined(p) then
    p := minus(p, words);
  end;
end;

procedure copy_pointer(var target: pointer_t; source: pointer_t);
begin
  if isundefined(source) then
    undefine target;
  else
    target := source;
  end;
end;

-- Write words W to W + words - 1 to the ring, then move every pointer back
-- so that W stays 0
procedure write_words(words: words_t);
var moved: array [address_t] of pointer_t;
begin
  for w: words_t do
    if w < words then
      ring[address_of(w)] := w;
    end;
  end;
  for t: tile_t do
    step_back(directory[t].start, words);
  end;
  for c: in_flight_t do
    step_back(checks[c].start, words);
    if !isundefined(checks[c].budget) then
      checks[c].budget := checks[c].budget - words;
    end;
  end;
  for f: fetch_t do
    step_back(fetch[f].start, words);
    if !isundefined(fetch[f].budget) then
      fetch[f].budget := fetch[f].budget - words;
    end;
  end;
  step_back(pending.start, words);
  for a: address_t do
    copy_pointer(moved[a], ring[(a + words) % RING_WORDS]);
    step_back(moved[a], words);
  end;
  for a: address_t do
    copy_pointer(ring[a], moved[a]);
  end;
end;

procedure generation_back(var g: generation_t);
begin
  if !isundefined(g) then
    g := (g + GENERATIONS - 1) % GENERATIONS;
  end;
end;

-- Renumber generations of the observed slot after one of its strips started
procedure advance_generation();
begin
  generation_back(table.generation);
  generation_back(last_complete);
  for t: tile_t do
    generation_back(directory[t].generation);
  end;
end;

-- Number requests from the oldest unanswered one after an answer
procedure advance_sequence();
begin
  for f: fetch_t do
    if !isundefined(fetch[f].sequence) then
      fetch[f].sequence := fetch[f].sequence - 1;
    end;
  end;
  next_sequence := next_sequence - 1;
end;

procedure take_request(var c: check_t);
begin
  if credits = 0 then
    error "request accepted without a free fetch slot";
  end;
  if port_busy[next_fetch] | fetch[next_fetch].state != FREE then
    error "request given a fetch slot that is in use";
  end;
  credits := credits - 1;
  port_busy[next_fetch] := true;
  fetch[next_fetch].state := CHECKING;
  fetch[next_fetch].sequence := next_sequence;
  c.fetch := next_fetch;
  next_fetch := (next_fetch + 1) % READ_TILES;
  next_sequence := next_sequence + 1;
  ready := false;
  if !READY_EXCLUDES_ACCEPT then
    ready := true;
  end;
end;


startstate "after reset"
begin
  undefine checks;
  undefine ring;
  undefine directory;
  undefine table;
  undefine fetch;
  undefine filling;
  undefine compressing;
  undefine pending;
  undefine last_complete;
  ready := false;
  credits := READ_TILES;
  for f: fetch_t do
    port_busy[f] := false;
    fetch[f].state := FREE;
  end;
  next_fetch := 0;
  next_sequence := 0;
  draining := false;
  check_count := 0;
  table.complete := false;
  for t: tile_t do
    directory[t].valid := false;
  end;
  completed_after := RECENT;
  output_head := 0;
  next_slot := 0;
  filling.valid := false;
  compressing.valid := false;
  pending.valid := false;
end;


-- Host and request port

rule "port raises req_ready"
  !ready & !draining & credits > 0
==>
begin
  ready := true;
end;

-- Accept a request for a tile of the observed slot while req_ready is high,
-- and sample the slot table and its entry (edges 0 and 1). Sampling one
-- edge later adds nothing, since the host may send the request at any time.
ruleset tag: tag_t; t: request_tile_t do
rule "host sends a request for the observed slot"
  ready
==>
var rule_number: rule_t;
begin
  undefine checks[check_count];
  take_request(checks[check_count]);
  rule_number := sampled_rule(tag, t);
  assert rule_number != 4 "complete slot without its entry";
  if rule_number = 1 & !isundefined(last_complete) then
    if last_complete % TAGS = tag & last_complete >= GENERATIONS - TAGS
       & completed_after < RECENT then
      error "one of the most recent completed strips is unavailable";
    end;
  end;
  checks[check_count].outcome := rule_number;
  if rule_number = 0 then
    assert !isundefined(directory[t].start) "entry of an older strip used";
    checks[check_count].start := directory[t].start;
    checks[check_count].words := directory[t].words;
    checks[check_count].own_strip := directory[t].generation % TAGS = tag
                                     & directory[t].generation >= GENERATIONS - TAGS;
    checks[check_count].budget := CHECK_WINDOW;
  end;
  check_count := check_count + 1;
end;
end;

-- Accept a request for another slot. The environment answers it at once,
-- with pixels or an error, which only takes the fetch slot.
rule "host sends a request for another slot"
  ready
==>
var c: check_t;
begin
  take_request(c);
  fetch[c.fetch].state := READY;
end;


-- Read check

-- Apply the eviction guard and hand the result to the fetch slot (edge 3)
rule "check applies the guard"
  check_count > 0
==>
var f: fetch_t;
    accepted: boolean;
begin
  f := checks[0].fetch;
  if fetch[f].state != CHECKING then
    error "check result for a fetch slot that is not waiting for one";
  end;
  accepted := checks[0].outcome = 0;
  if accepted then
    accepted := !guard_fails(checks[0].start);
    if accepted then
      assert checks[0].own_strip "answer from another strip";
    end;
  end;
  if accepted & checks[0].words > 0 then
    fetch[f].state := FETCHING;
    fetch[f].start := checks[0].start;
    fetch[f].words := checks[0].words;
    fetch[f].read := 0;
    fetch[f].budget := READ_WINDOW;
  else
    fetch[f].state := READY;
  end;
  for c: in_flight_t do
    if c + 1 < check_count then
      checks[c] := checks[c + 1];
    end;
  end;
  undefine checks[check_count - 1];
  check_count := check_count - 1;
end;


-- Read fetch and decompressor

ruleset f: fetch_t do
rule "fetch reads a word"
  fetch[f].state = FETCHING
==>
var p: pointer_t;
begin
  p := (fetch[f].start + fetch[f].read) % TRACKED_POINTERS;
  assert !isundefined(ring[address_of(p)]) "read of a ring word never written";
  assert ring[address_of(p)] = p "ring word overwritten before it was read";
  fetch[f].budget := fetch[f].budget + 1;
  fetch[f].read := fetch[f].read + 1;
  if fetch[f].read = fetch[f].words then
    fetch[f].state := READY;
    undefine fetch[f].start;
    undefine fetch[f].words;
    undefine fetch[f].read;
    undefine fetch[f].budget;
  end;
end;
end;

-- Send the beats (or the error beat) of the oldest request to the host
rule "decompressor answers the oldest request"
  fetch[output_head].state = READY
==>
begin
  assert fetch[output_head].sequence = 0 "responses out of request order";
  if !port_busy[output_head] then
    error "release of a fetch slot that is free";
  end;
  port_busy[output_head] := false;
  credits := credits + 1;
  undefine fetch[output_head];
  fetch[output_head].state := FREE;
  output_head := (output_head + 1) % READ_TILES;
  advance_sequence();
end;


-- Strip writer, tile former and ring writer

ruleset tiles: count_t do
rule "strip writer starts a strip"
  !filling.valid & !draining
==>
begin
  if next_slot = 0 then
    if pending.valid & pending.observed | compressing.valid & compressing.observed then
      error "observed slot started again before its last strip completed";
    end;
    undefine table;
    table.complete := false;
    -- Forget where the old entries point: the slot rejects every request
    -- until its new entries are written, and rule 3 rejects a tile beyond
    -- the new width before its entry counts
    for t: tile_t do
      undefine directory[t].start;
      undefine directory[t].words;
    end;
    advance_generation();
  end;
  filling.valid := true;
  filling.observed := next_slot = 0;
  filling.tiles := tiles;
  next_slot := (next_slot + 1) % SLOTS;
end;
end;

rule "strip writer hands a full strip to the tile former"
  filling.valid & !compressing.valid
==>
begin
  compressing := filling;
  compressing.next_tile := 0;
  undefine filling;
  filling.valid := false;
end;

-- Write the words of the next tile, assigned from W, while the requests in
-- flight allow it. The next header waits for the entry of the last tile:
-- the tile former needs 64 cycles a tile, so in the chip a strip's last
-- entry is written long before a strip two later reaches the ring writer.
ruleset words: words_t do
rule "ring writer writes a tile"
  compressing.valid & !pending.valid & words <= write_allowance()
==>
begin
  pending.valid := true;
  pending.observed := compressing.observed;
  pending.tile := compressing.next_tile;
  pending.tiles := compressing.tiles;
  pending.start := 0;
  pending.words := words;
  if !COMPLETE_AFTER_WRITE & pending.observed & pending.tile + 1 = pending.tiles then
    table.complete := true;
    table.generation := GENERATIONS - 1;
    table.tiles := pending.tiles;
    last_complete := GENERATIONS - 1;
    completed_after := 0;
  end;
  if compressing.next_tile + 1 = compressing.tiles then
    undefine compressing;
    compressing.valid := false;
  else
    compressing.next_tile := compressing.next_tile + 1;
  end;
  write_words(words);
end;
end;

rule "ring writer writes an entry"
  pending.valid
==>
begin
  if pending.observed then
    directory[pending.tile].valid := true;
    directory[pending.tile].start := pending.start;
    directory[pending.tile].words := pending.words;
    directory[pending.tile].generation := GENERATIONS - 1;
  end;
  if pending.tile + 1 = pending.tiles then
    if pending.observed then
      if COMPLETE_AFTER_WRITE then
        if table.complete then
          error "strip_done for a slot that is complete";
        end;
        table.complete := true;
        table.generation := GENERATIONS - 1;
        table.tiles := pending.tiles;
        last_complete := GENERATIONS - 1;
        completed_after := 0;
      end;
    elsif completed_after < RECENT then
      completed_after := completed_after + 1;
    end;
  end;
  undefine pending;
  pending.valid := false;
end;


-- Memory BIST

rule "ring node starts BIST"
  !draining
==>
begin
  draining := true;
  ready := false;
  if filling.valid then
    undefine filling;
    filling.valid := false;
  end;
end;

rule "core runs BIST once idle"
  draining & read_side_idle() & write_side_idle()
==>
begin
  if check_count > 0 then
    error "BIST erased the macros under a request in the check";
  end;
  undefine ring;
  for t: tile_t do
    undefine directory[t];
    directory[t].valid := false;
  end;
  undefine table;
  table.complete := false;
  undefine last_complete;
  completed_after := RECENT;
  next_slot := 0;
  draining := false;
end;


-- Properties

invariant "req_ready only with a free fetch slot"
  !ready | credits > 0;

invariant "port and fetch agree on free slots"
  forall f: fetch_t do port_busy[f] | fetch[f].state = FREE end;

liveness "requests drain"
  check_count = 0 & forall f: fetch_t do fetch[f].state = FREE end;

liveness "strips complete"
  !filling.valid & !compressing.valid & !pending.valid;

cover "guard rejects"
  check_count > 0 & checks[0].outcome = 0 & guard_fails(checks[0].start);

cover "tag rejects"
  check_count > 0 & checks[0].outcome = 2;

cover "width rejects"
  check_count > 0 & checks[0].outcome = 3;

cover "observed tile on its last word"
  exists f: fetch_t do fetch[f].state = FETCHING
    & fetch[f].words = MAX_WORDS & fetch[f].read = MAX_WORDS - 1 end;

cover "ring writer held back by a request"
  compressing.valid & !pending.valid & write_allowance() < MAX_WORDS;

cover "two requests in the check"
  check_count = 2;

cover "three strips unavailable"
  filling.valid & compressing.valid & pending.valid & pending.tile + 1 = pending.tiles;

cover "BIST waits for a request accepted before the drain"
  draining & check_count > 0;

cover "BIST waits for a tile being fetched"
  draining & exists f: fetch_t do fetch[f].state = FETCHING end;
