-- Taranaki-TBUF read pipeline, cycle by cycle

const
  -- Scaled sizes
  RING_WORDS: 8;
  BANKS: 2;
  POINTERS: 32;
  MARGIN: 2;
  SLOTS: 4;
  TILES: 1;
  MAX_WORDS: 3;
  READ_TILES: 2;
  QUEUE_WORDS: 4;
  ENTRY_QUEUE: 2;

  -- Longest waits of the writer behind the reader, in edges
  BANK_WAIT: 2;
  DIRECTORY_WAIT: 1;

  -- Design choices, each true in the design
  TAG_CHECK: true;
  COMPLETE_AFTER_WRITE: true;
  READY_COUNTS_ACCEPT: true;

  -- Pointers of the checker, wider than the design's so that a wrong guard
  -- cannot hide behind the same wrap
  TRACKED_POINTERS: 4 * POINTERS;

  -- Two tags, so the generations of the observed slot are counted mod 4
  TAGS: 2;
  GENERATIONS: 4;
  SEQUENCES: 2 * READ_TILES;

  -- Host inputs: none, a tile of the observed slot (up to one beyond the
  -- widest strip), or a request to another slot. The environment rejects a
  -- request to another slot, accepts it for a tile of no words, or accepts
  -- it for MAX_WORDS words from either bank, which keeps the fetch busy
  -- longest.
  OBSERVED_REQUESTS: TAGS * (TILES + 1);
  OTHER_REQUESTS: 2 + BANKS;
  NO_REQUEST: OBSERVED_REQUESTS + OTHER_REQUESTS;

type
  pointer_t: 0..TRACKED_POINTERS-1;
  address_t: 0..RING_WORDS-1;
  bank_t: 0..BANKS-1;
  slot_t: 0..SLOTS-1;
  tag_t: 0..TAGS-1;
  generation_t: 0..GENERATIONS-1;
  tile_t: 0..TILES-1;
  request_tile_t: 0..TILES;
  count_t: 1..TILES;
  words_t: 0..MAX_WORDS;
  fetch_t: 0..READ_TILES-1;
  sequence_t: 0..SEQUENCES-1;
  rule_t: 0..5;
  queue_count_t: 0..QUEUE_WORDS;
  pending_t: 0..ENTRY_QUEUE-1;
  pending_count_t: 0..ENTRY_QUEUE;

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

  -- A request at edge 0. Other slots carry what the environment decided.
  request_t: record
    valid: boolean;
    observed: boolean;
    tag: tag_t;
    tile: request_tile_t;
    accept: boolean;
    words: words_t;
    bank: bank_t;
    fetch: fetch_t;
  end;

  -- A request after edge 1, with rules 1 to 4 applied to what was sampled
  checked_t: record
    valid: boolean;
    observed: boolean;
    fetch: fetch_t;
    outcome: rule_t;
    start: pointer_t;
    words: words_t;
    bank: bank_t;
    own_strip: boolean;
  end;

  fetch_state_t: enum { FREE, CHECKING, FETCHING, READY };

  fetch_slot_t: record
    state: fetch_state_t;
    sequence: sequence_t;
    observed: boolean;
    start: pointer_t;
    bank: bank_t;
    words: words_t;
    read: words_t;
  end;

  strip_record_t: record
    valid: boolean;
    observed: boolean;
    tiles: count_t;
    next_tile: tile_t;
  end;

  tile_writer_t: record
    valid: boolean;
    observed: boolean;
    tile: tile_t;
    tiles: count_t;
    start: pointer_t;
    words: words_t;
    assigned: words_t;
  end;

  pending_entry_t: record
    observed: boolean;
    tile: tile_t;
    tiles: count_t;
    start: pointer_t;
    words: words_t;
  end;

  done_t: record
    valid: boolean;
    tiles: count_t;
  end;

  -- Pointers are held relative to the write pointer W, which is therefore 0.
  -- Generations of the observed slot and the tags of requests for it are
  -- held relative to the next generation, which is therefore 0 too.
  state_t: record
    -- request port
    phase: boolean;
    ready: boolean;
    next_fetch: fetch_t;
    next_sequence: sequence_t;

    -- read check, with the slot table and directory of the observed slot
    table: table_t;
    directory: array [tile_t] of entry_t;
    stage_a: request_t;
    stage_b: checked_t;
    stage_c: checked_t;

    -- read fetch and decompressor
    fetch: array [fetch_t] of fetch_slot_t;
    output_head: fetch_t;

    -- pointer of the last word written at each ring address
    ring: array [address_t] of pointer_t;

    -- strip writer, compressor and ring writer (the queue holds the words
    -- W - queue_count to W - 1)
    next_slot: slot_t;
    filling: strip_record_t;
    compressing: strip_record_t;
    tile: tile_writer_t;
    queue_count: queue_count_t;
    entries: array [pending_t] of pending_entry_t;
    entry_count: pending_count_t;
    done: done_t;
    bank_wait: 0..BANK_WAIT;
    directory_wait: 0..DIRECTORY_WAIT;
  end;

var
  s: state_t;


-- Helpers

function address_of(p: pointer_t): address_t;
begin
  return p % RING_WORDS;
end;

function bank_of(p: pointer_t): bank_t;
begin
  return (p % RING_WORDS) % BANKS;
end;

function minus(p: pointer_t; words: 0..TRACKED_POINTERS): pointer_t;
begin
  return (p + TRACKED_POINTERS - words) % TRACKED_POINTERS;
end;

function free_slots(): 0..READ_TILES;
var count: 0..READ_TILES;
begin
  count := 0;
  for f: fetch_t do
    if s.fetch[f].state = FREE then count := count + 1; end;
  end;
  return count;
end;

-- Pick the oldest fetch slot with words left to read, READ_TILES for none
function reader_slot(): 0..READ_TILES;
var best: 0..READ_TILES;
begin
  best := READ_TILES;
  for f: fetch_t do
    if s.fetch[f].state = FETCHING then
      if best = READ_TILES then
        best := f;
      elsif s.fetch[f].sequence < s.fetch[best].sequence then
        best := f;
      end;
    end;
  end;
  return best;
end;

function read_pointer(f: fetch_t): pointer_t;
begin
  return (s.fetch[f].start + s.fetch[f].read) % TRACKED_POINTERS;
end;

function read_bank(f: fetch_t): bank_t;
begin
  if s.fetch[f].observed then
    return bank_of(read_pointer(f));
  end;
  return (s.fetch[f].bank + s.fetch[f].read) % BANKS;
end;

function queue_head(): pointer_t;
begin
  return minus(0, s.queue_count);
end;

-- Apply rules 1 to 4 to the slot table and entry sampled at edge 1
function sampled_rule(tag: tag_t; tile: request_tile_t): rule_t;
begin
  if !s.table.complete then return 1; end;
  if TAG_CHECK then
    if s.table.generation % TAGS != tag then return 2; end;
  end;
  if tile >= s.table.tiles then return 3; end;
  if !s.directory[tile].valid then return 4; end;
  if TAG_CHECK then
    if s.directory[tile].generation % TAGS != tag then return 4; end;
  end;
  return 0;
end;

-- Apply the eviction guard at edge 3 on the design's pointers, with W at 0
function guard_fails(start: pointer_t): boolean;
begin
  return minus(0, start) % POINTERS > RING_WORDS - MARGIN;
end;

procedure clear_request(var r: request_t);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_checked(var r: checked_t);
begin
  undefine r;
  r.valid := false;
end;

procedure mark_ready(var f: fetch_slot_t);
begin
  undefine f.observed;
  undefine f.start;
  undefine f.bank;
  undefine f.words;
  undefine f.read;
  f.state := READY;
end;

procedure clear_fetch_slot(var f: fetch_slot_t);
begin
  undefine f;
  f.state := FREE;
end;


-- Renaming

procedure copy_pointer(var target: pointer_t; source: pointer_t);
begin
  if isundefined(source) then
    undefine target;
  else
    target := source;
  end;
end;

procedure step_back(var p: pointer_t);
begin
  if !isundefined(p) then
    p := minus(p, 1);
  end;
end;

procedure flip_bank(var b: bank_t);
begin
  if !isundefined(b) then
    b := (b + 1) % BANKS;
  end;
end;

-- Move every pointer back by one word after W advanced, so W stays 0
procedure advance_write_pointer(var st: state_t);
var first: pointer_t;
begin
  for t: tile_t do
    step_back(st.directory[t].start);
  end;
  step_back(st.stage_b.start);
  step_back(st.stage_c.start);
  for f: fetch_t do
    step_back(st.fetch[f].start);
  end;
  step_back(st.tile.start);
  for e: pending_t do
    step_back(st.entries[e].start);
  end;

  -- Move the banks of reads for other slots with the pointers
  flip_bank(st.stage_a.bank);
  flip_bank(st.stage_b.bank);
  flip_bank(st.stage_c.bank);
  for f: fetch_t do
    flip_bank(st.fetch[f].bank);
  end;

  -- Rotate the ring, which is indexed by the address of the relative pointer
  copy_pointer(first, st.ring[0]);
  for a: address_t do
    if a + 1 < RING_WORDS then
      copy_pointer(st.ring[a], st.ring[a + 1]);
    end;
    step_back(st.ring[a]);
  end;
  copy_pointer(st.ring[RING_WORDS - 1], first);
  step_back(st.ring[RING_WORDS - 1]);
end;

-- Number requests from the oldest unanswered one, which is therefore 0
procedure advance_sequence(var st: state_t);
begin
  for f: fetch_t do
    if !isundefined(st.fetch[f].sequence) then
      st.fetch[f].sequence := st.fetch[f].sequence - 1;
    end;
  end;
  st.next_sequence := st.next_sequence - 1;
end;

procedure generation_back(var g: generation_t);
begin
  if !isundefined(g) then
    g := (g + GENERATIONS - 1) % GENERATIONS;
  end;
end;

procedure tag_back(var t: tag_t);
begin
  if !isundefined(t) then
    t := (t + TAGS - 1) % TAGS;
  end;
end;

-- Renumber the generations after a strip of the observed slot started
procedure advance_generation(var st: state_t);
begin
  generation_back(st.table.generation);
  for t: tile_t do
    generation_back(st.directory[t].generation);
  end;
  tag_back(st.stage_a.tag);
end;


startstate "after reset"
begin
  undefine s;
  s.phase := true;
  s.ready := false;
  s.next_fetch := 0;
  s.next_sequence := 0;
  s.table.complete := false;
  for t: tile_t do
    s.directory[t].valid := false;
  end;
  clear_request(s.stage_a);
  clear_checked(s.stage_b);
  clear_checked(s.stage_c);
  for f: fetch_t do
    clear_fetch_slot(s.fetch[f]);
  end;
  s.output_head := 0;
  s.next_slot := 0;
  s.filling.valid := false;
  s.compressing.valid := false;
  s.tile.valid := false;
  s.queue_count := 0;
  s.entry_count := 0;
  s.done.valid := false;
  s.bank_wait := 0;
  s.directory_wait := 0;
end;


-- One clk edge. The rule parameters are what the edge samples: the host's
-- request, the start of a strip and its width, a tile header with its word
-- count from the compressor, and a release from the decompressor.
ruleset request: 0..NO_REQUEST; new_tiles: 0..TILES; offer: 0..MAX_WORDS+1;
        release: boolean do
rule "clk edge"
  (request = NO_REQUEST | (s.phase & s.ready))
  & (new_tiles = 0 | !s.filling.valid)
  & (offer = 0 | (!s.tile.valid & s.compressing.valid & s.entry_count < ENTRY_QUEUE))
  & (!release | s.fetch[s.output_head].state = READY)
==>
var
  n: state_t;
  reading: 0..READ_TILES;
  reader_bank: bank_t;
  pointer: pointer_t;
  f: fetch_t;
  rule_number: rule_t;
  written: pending_entry_t;
  accepted: boolean;
  assigned: boolean;
  other: 0..OTHER_REQUESTS-1;
begin
  n := s;
  assigned := false;

  -- Update the slot table from a registered strip_done, then from a strip start
  if s.done.valid then
    n.table.complete := true;
    n.table.generation := GENERATIONS - 1;
    n.table.tiles := s.done.tiles;
  end;
  undefine n.done;
  n.done.valid := false;
  if new_tiles > 0 then
    if s.next_slot = 0 then
      assert !s.done.valid & !(s.tile.valid & s.tile.observed)
             & !(s.compressing.valid & s.compressing.observed)
             & !(s.entry_count > 0 & s.entries[0].observed)
             & !(s.entry_count > 1 & s.entries[1].observed)
        "observed slot started again before its last strip completed";
      undefine n.table;
      n.table.complete := false;
      -- Forget where the old entries point: the slot rejects every request
      -- until its new entries are written, and a tile beyond the new width
      -- is rejected by rule 3 before its entry counts
      for t: tile_t do
        undefine n.directory[t].start;
        undefine n.directory[t].words;
      end;
    end;
    n.filling.valid := true;
    n.filling.observed := s.next_slot = 0;
    n.filling.tiles := new_tiles;
    n.next_slot := (s.next_slot + 1) % SLOTS;
  end;

  -- Read one word for the oldest fetch slot with words left (the reader wins its bank)
  reader_bank := 0;
  reading := reader_slot();
  if reading < READ_TILES then
    f := reading;
    reader_bank := read_bank(f);
    if s.fetch[f].observed then
      pointer := read_pointer(f);
      assert !isundefined(s.ring[address_of(pointer)]) "read of a ring word never written";
      assert s.ring[address_of(pointer)] = pointer "ring word overwritten before it was read";
    end;
    n.fetch[f].read := s.fetch[f].read + 1;
    if s.fetch[f].read + 1 = s.fetch[f].words then
      mark_ready(n.fetch[f]);
    end;
  end;

  -- Register the checks and the eviction guard (edge 3)
  if s.stage_c.valid then
    f := s.stage_c.fetch;
    assert s.fetch[f].state = CHECKING "fetch slot taken by another request";
    if s.stage_c.observed then
      accepted := false;
      if s.stage_c.outcome = 0 then
        accepted := !guard_fails(s.stage_c.start);
      end;
      if accepted then
        assert s.stage_c.own_strip "answer from another strip";
        n.fetch[f].observed := true;
        n.fetch[f].start := s.stage_c.start;
      end;
    else
      accepted := s.stage_c.outcome = 0;
      if accepted & s.stage_c.words > 0 then
        n.fetch[f].observed := false;
        n.fetch[f].bank := s.stage_c.bank;
      end;
    end;
    if accepted & s.stage_c.words > 0 then
      n.fetch[f].words := s.stage_c.words;
      n.fetch[f].read := 0;
      n.fetch[f].state := FETCHING;
    else
      mark_ready(n.fetch[f]);
    end;
  end;

  -- Move the check pipeline (slot table and directory are sampled at edge 1)
  n.stage_c := s.stage_b;
  clear_checked(n.stage_b);
  if s.stage_a.valid then
    n.stage_b.valid := true;
    n.stage_b.fetch := s.stage_a.fetch;
    n.stage_b.observed := s.stage_a.observed;
    if s.stage_a.observed then
      rule_number := sampled_rule(s.stage_a.tag, s.stage_a.tile);
      assert rule_number != 4 "complete slot without its entry";
      n.stage_b.outcome := rule_number;
      if rule_number = 0 then
        assert !isundefined(s.directory[s.stage_a.tile].start) "entry of an older strip used";
        n.stage_b.start := s.directory[s.stage_a.tile].start;
        n.stage_b.words := s.directory[s.stage_a.tile].words;
        -- Check the entry against the newest generation with the requested tag
        n.stage_b.own_strip := s.directory[s.stage_a.tile].generation % TAGS = s.stage_a.tag
                               & s.directory[s.stage_a.tile].generation >= GENERATIONS - TAGS;
      end;
    elsif s.stage_a.accept then
      n.stage_b.outcome := 0;
      n.stage_b.words := s.stage_a.words;
      if s.stage_a.words > 0 then
        n.stage_b.bank := s.stage_a.bank;
      end;
    else
      n.stage_b.outcome := 1;
    end;
  end;

  -- Accept a request at a request edge (edge 0) and update req_ready
  accepted := false;
  clear_request(n.stage_a);
  if s.phase then
    if request < NO_REQUEST then
      accepted := true;
      f := s.next_fetch;
      assert s.fetch[f].state = FREE "request accepted without a free fetch slot";
      n.fetch[f].state := CHECKING;
      n.fetch[f].sequence := s.next_sequence;
      n.stage_a.valid := true;
      n.stage_a.fetch := f;
      n.stage_a.observed := request < OBSERVED_REQUESTS;
      if request < OBSERVED_REQUESTS then
        n.stage_a.tag := request / (TILES + 1);
        n.stage_a.tile := request % (TILES + 1);
      else
        other := request - OBSERVED_REQUESTS;
        n.stage_a.accept := other > 0;
        if other = 1 then
          n.stage_a.words := 0;
        elsif other > 1 then
          n.stage_a.words := MAX_WORDS;
          n.stage_a.bank := other - 2;
        end;
      end;
      n.next_fetch := (s.next_fetch + 1) % READ_TILES;
      n.next_sequence := s.next_sequence + 1;
    end;
    if READY_COUNTS_ACCEPT & accepted then
      n.ready := free_slots() > 1;
    else
      n.ready := free_slots() > 0;
    end;
  end;
  n.phase := !s.phase;

  -- Release the oldest fetch slot once the decompressor has sent its beats
  if release then
    f := s.output_head;
    assert s.fetch[f].sequence = 0 "responses out of request order";
    clear_fetch_slot(n.fetch[f]);
    n.output_head := (s.output_head + 1) % READ_TILES;
  end;

  -- Write the head of the word queue unless the reader holds its bank
  n.bank_wait := 0;
  if s.queue_count > 0 then
    if reading = READ_TILES | bank_of(queue_head()) != reader_bank then
      n.ring[address_of(queue_head())] := queue_head();
      n.queue_count := s.queue_count - 1;
    else
      assert s.bank_wait < BANK_WAIT "writer kept from its bank too long";
      n.bank_wait := s.bank_wait + 1;
    end;
  end;

  -- Write the oldest pending entry once its words have left the queue,
  -- unless the reader samples the directory at this edge
  n.directory_wait := 0;
  if s.entry_count > 0 then
    written := s.entries[0];
  end;
  if s.entry_count > 0 & s.stage_a.valid then
    if s.queue_count = 0 | minus(queue_head(), written.start) >= written.words then
      assert s.directory_wait < DIRECTORY_WAIT "entry write kept from the directory too long";
      n.directory_wait := s.directory_wait + 1;
    end;
  end;
  if s.entry_count > 0 & !s.stage_a.valid then
    if s.queue_count = 0 | minus(queue_head(), written.start) >= written.words then
      if written.observed then
        n.directory[written.tile].valid := true;
        n.directory[written.tile].start := written.start;
        n.directory[written.tile].words := written.words;
        n.directory[written.tile].generation := GENERATIONS - 1;
      end;
      for e: pending_t do
        if e + 1 < s.entry_count then
          n.entries[e] := s.entries[e + 1];
        end;
      end;
      undefine n.entries[s.entry_count - 1];
      n.entry_count := s.entry_count - 1;
      if COMPLETE_AFTER_WRITE & written.observed & written.tile + 1 = written.tiles then
        n.done.valid := true;
        n.done.tiles := written.tiles;
      end;
    end;
  end;

  -- Take a word (assigned pointer W) at full rate, or a header from the compressor
  if s.tile.valid then
    if s.queue_count < QUEUE_WORDS then
      n.queue_count := n.queue_count + 1;
      n.tile.assigned := s.tile.assigned + 1;
      assigned := true;
    end;
  elsif offer > 0 then
    n.tile.valid := true;
    n.tile.observed := s.compressing.observed;
    n.tile.tile := s.compressing.next_tile;
    n.tile.tiles := s.compressing.tiles;
    n.tile.start := 0;
    n.tile.words := offer - 1;
    n.tile.assigned := 0;
    if s.compressing.next_tile + 1 = s.compressing.tiles then
      undefine n.compressing;
      n.compressing.valid := false;
    else
      n.compressing.next_tile := s.compressing.next_tile + 1;
    end;
  end;

  -- Queue the entry of a tile whose words are all assigned
  if n.tile.valid & n.tile.assigned = n.tile.words then
    n.entries[n.entry_count].observed := n.tile.observed;
    n.entries[n.entry_count].tile := n.tile.tile;
    n.entries[n.entry_count].tiles := n.tile.tiles;
    n.entries[n.entry_count].start := n.tile.start;
    n.entries[n.entry_count].words := n.tile.words;
    n.entry_count := n.entry_count + 1;
    if !COMPLETE_AFTER_WRITE & n.tile.observed & n.tile.tile + 1 = n.tile.tiles then
      n.done.valid := true;
      n.done.tiles := n.tile.tiles;
    end;
    undefine n.tile;
    n.tile.valid := false;
  end;

  -- Hand the full strip buffer to the tile former as soon as it is free
  if !n.compressing.valid & n.filling.valid & new_tiles = 0 then
    n.compressing.valid := true;
    n.compressing.observed := n.filling.observed;
    n.compressing.tiles := n.filling.tiles;
    n.compressing.next_tile := 0;
    undefine n.filling;
    n.filling.valid := false;
  end;

  if release then
    advance_sequence(n);
  end;
  if assigned then
    advance_write_pointer(n);
  end;
  if new_tiles > 0 & s.next_slot = 0 then
    advance_generation(n);
  end;
  s := n;
end;
end;


-- Properties

invariant "req_ready only with a free fetch slot"
  !s.ready | free_slots() > 0;

cover "guard rejects"
  s.stage_c.valid & s.stage_c.observed & s.stage_c.outcome = 0 & guard_fails(s.stage_c.start);

cover "tag rejects"
  s.stage_c.valid & s.stage_c.observed & s.stage_c.outcome = 2;

cover "width rejects"
  s.stage_c.valid & s.stage_c.observed & s.stage_c.outcome = 3;

cover "accepted at the guard limit"
  s.stage_c.valid & s.stage_c.observed & s.stage_c.outcome = 0
  & minus(0, s.stage_c.start) = RING_WORDS - MARGIN;

cover "observed tile of MAX_WORDS on its last word"
  exists f: fetch_t do s.fetch[f].state = FETCHING & s.fetch[f].observed
    & s.fetch[f].words = MAX_WORDS & s.fetch[f].read + 1 = MAX_WORDS end;

cover "two fetches waiting"
  forall f: fetch_t do s.fetch[f].state = FETCHING end;

cover "three strips unavailable"
  s.filling.valid & s.compressing.valid & s.entry_count > 0
  & s.entries[0].tile + 1 = s.entries[0].tiles;

cover "writer waits for the reader's bank twice in a row"
  s.bank_wait = BANK_WAIT;

cover "entry write waits for the reader"
  s.directory_wait = DIRECTORY_WAIT;

cover "two words queued"
  s.queue_count >= 2;
