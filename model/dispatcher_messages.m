-- ----------------------------------------------------------------------
-- dispatcher_messages.m   Segment, pass and hit messages of the dispatcher
-- ----------------------------------------------------------------------

-- ----------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------

const
  ENGINES  : 2;
  HALVES   : 2;
  SEGMENTS : 5;
  SAMPLES  : 2;
  QUEUE    : 3;
  RESERVE  : 2;
  BUFFER   : 2;
  INDEX    : 1;

-- ----------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------

type
  engine_t   : 0..ENGINES-1;
  half_t     : 0..HALVES-1;
  segment_t  : 0..SEGMENTS-1;
  position_t : 0..SEGMENTS;
  offset_t   : 0..SAMPLES-1;
  read_t     : 0..SAMPLES;
  free_t     : 0..ENGINES*HALVES;
  queue_t    : 0..QUEUE;
  buffer_t   : 0..BUFFER;
  bank_t     : 0..1;
  fill_t     : 0..INDEX;

  -- Sequencer reduced to two levels: Arm moves level 0 to level 1, Fire at
  -- level 1 is a hit and returns to idle.
  symbol_t   : enum { Quiet, Arm, Fire };
  level_t    : 0..1;
  pattern_t  : 0..3;

  location_t : record
    engine : engine_t;
    half   : half_t;
  end;

  entry_t : record
    is_end  : boolean;
    tag     : boolean;
    offset  : offset_t;
    level   : level_t;
    segment : segment_t;
    start   : level_t;
  end;

  start_message_t : record
    valid   : boolean;
    replay  : boolean;
    segment : segment_t;
    half    : half_t;
    start   : level_t;
    tag     : boolean;
  end;

  engine_state_t : record
    message     : start_message_t;
    active      : boolean;
    segment     : segment_t;
    half        : half_t;
    next        : read_t;
    level       : level_t;
    tag         : boolean;
    start       : level_t;
    pipe_valid  : boolean;
    pipe_symbol : symbol_t;
    pipe_offset : offset_t;
    queue       : array [0..QUEUE-1] of entry_t;
    count       : queue_t;
  end;

  receive_t : record
    entries : array [0..BUFFER-1] of entry_t;
    count   : buffer_t;
  end;

  status_t : enum { Unwritten, Waiting, Running, Committed };

  segment_state_t : record
    status     : status_t;
    engine     : engine_t;
    half       : half_t;
    start      : level_t;
    reads_done : boolean;
    released   : boolean;
  end;

  half_store_t : record
    segment : segment_t;
    samples : array [offset_t] of symbol_t;
  end;

  golden_t : record
    start : level_t;
    level : level_t;
    hits  : array [offset_t] of boolean;
  end;

-- ----------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------

var
  -- trace writer
  written      : position_t;
  free_list    : array [0..ENGINES*HALVES-1] of location_t;
  free_count   : free_t;
  store        : array [engine_t] of array [half_t] of half_store_t;

  -- engines and their receive buffers
  engines      : array [engine_t] of engine_state_t;
  receive      : array [engine_t] of receive_t;

  -- dispatcher
  segments     : array [segment_t] of segment_state_t;
  commit       : position_t;
  previous_end : level_t;
  expected     : array [engine_t] of boolean;
  last_pass    : array [engine_t] of segment_t;
  bank_count   : array [bank_t] of fill_t;
  bank_full    : array [bank_t] of boolean;
  filling      : bank_t;

  -- sequential reference
  reference    : level_t;
  golden       : array [segment_t] of golden_t;
  committed    : array [offset_t] of boolean;

-- ----------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------

function next_level(level : level_t; symbol : symbol_t) : level_t;
begin
  switch symbol
  case Quiet: return level;
  case Arm:   return 1;
  case Fire:  return 0;
  endswitch;
end;

-- Four segments cover every case: armed at the end with no hit (Quiet Arm),
-- a hit only from level 1 (Fire Quiet), a hit from either level (Arm Fire),
-- and a hit only from level 1 that leaves level 1 (Fire Arm).
function pattern_sample(pattern : pattern_t; o : offset_t) : symbol_t;
begin
  switch pattern
  case 0: if o = 0 then return Quiet; else return Arm;   end;
  case 1: if o = 0 then return Fire;  else return Quiet; end;
  case 2: if o = 0 then return Arm;   else return Fire;  end;
  case 3: if o = 0 then return Fire;  else return Arm;   end;
  endswitch;
end;

function is_hit(level : level_t; symbol : symbol_t) : boolean;
begin
  return symbol = Fire & level = 1;
end;

function confirmed(s : segment_t) : boolean;
begin
  if s < commit then
    return true;
  end;
  return s = commit
       & segments[s].status = Running
       & segments[s].start = previous_end;
end;

function engine_released(e : engine_t) : boolean;
begin
  if isundefined(last_pass[e]) then
    return true;
  end;
  return segments[last_pass[e]].reads_done & confirmed(last_pass[e]);
end;

procedure push_entry(e : engine_t; entry : entry_t);
begin
  alias en : engines[e] do
    if en.count = QUEUE then
      error "hit queue overflow";
    end;
    en.queue[en.count] := entry;
    en.count := en.count + 1;
  end;
end;

procedure pop_receive(e : engine_t);
begin
  alias rx : receive[e] do
    for i : 0..BUFFER-2 do
      rx.entries[i] := rx.entries[i+1];
    end;
    undefine rx.entries[BUFFER-1];
    rx.count := rx.count - 1;
  end;
end;

procedure clear_engine(e : engine_t);
begin
  alias en : engines[e] do
    en.active := false;
    undefine en.segment;
    undefine en.half;
    undefine en.next;
    undefine en.level;
    undefine en.tag;
    undefine en.start;
    en.pipe_valid := false;
    undefine en.pipe_symbol;
    undefine en.pipe_offset;
  end;
end;

procedure clear_message(e : engine_t);
begin
  alias m : engines[e].message do
    m.valid := false;
    undefine m.replay;
    undefine m.segment;
    undefine m.half;
    undefine m.start;
    undefine m.tag;
  end;
end;

-- A half is released in the same step that makes its segment confirmed
-- with its last read issued, as the release is combinational in the block.
procedure release_halves();
begin
  for s : segment_t do
    if (segments[s].status = Running | segments[s].status = Committed)
       & !segments[s].released then
      if segments[s].reads_done & confirmed(s) then
        alias half : store[segments[s].engine][segments[s].half] do
          if isundefined(half.segment) | half.segment != s then
            error "release of a half that is not held";
          end;
          undefine half;
        end;
        free_list[free_count].engine := segments[s].engine;
        free_list[free_count].half := segments[s].half;
        free_count := free_count + 1;
        segments[s].released := true;
      end;
    end;
    if segments[s].status = Committed & segments[s].released then
      undefine segments[s].engine;
      undefine segments[s].half;
      undefine segments[s].reads_done;
    end;
  end;
end;

procedure begin_search(start : level_t);
begin
  written := 0;
  free_count := ENGINES * HALVES;
  for i : 0..ENGINES*HALVES-1 do
    free_list[i].engine := i % ENGINES;
    free_list[i].half := i / ENGINES;
  end;
  undefine store;

  for e : engine_t do
    clear_engine(e);
    clear_message(e);
    undefine engines[e].queue;
    engines[e].count := 0;
    undefine receive[e].entries;
    receive[e].count := 0;
    expected[e] := false;
    undefine last_pass[e];
  end;

  for s : segment_t do
    segments[s].status := Unwritten;
    undefine segments[s].engine;
    undefine segments[s].half;
    undefine segments[s].start;
    undefine segments[s].reads_done;
    undefine segments[s].released;
  end;
  commit := 0;
  previous_end := start;
  for b : bank_t do
    bank_count[b] := 0;
    bank_full[b] := false;
  end;
  filling := 0;

  reference := start;
  undefine golden;
  for o : offset_t do
    committed[o] := false;
  end;
end;

-- ----------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------

ruleset start : level_t do
  startstate "search start"
  begin
    begin_search(start);
  end;
end;

-- ----------------------------------------------------------------------
-- Trace writer
-- ----------------------------------------------------------------------

-- The content of each segment is chosen as it is written, and the
-- reference runs the sequencer over it in trace order at the same time.
ruleset pattern : pattern_t do
  rule "writer writes a segment"
    written < SEGMENTS & free_count > 0
  ==>
  var
    s     : segment_t;
    where : location_t;
    level : level_t;
    symbol: symbol_t;
  begin
    s := written;
    where := free_list[0];
    for i : 0..ENGINES*HALVES-2 do
      free_list[i] := free_list[i+1];
    end;
    undefine free_list[ENGINES*HALVES-1];
    free_count := free_count - 1;

    alias half : store[where.engine][where.half] do
      if !isundefined(half.segment) then
        error "half written while busy";
      end;
      half.segment := s;
      for o : offset_t do
        half.samples[o] := pattern_sample(pattern, o);
      end;
    end;

    golden[s].start := reference;
    level := reference;
    for o : offset_t do
      symbol := store[where.engine][where.half].samples[o];
      golden[s].hits[o] := is_hit(level, symbol);
      level := next_level(level, symbol);
    end;
    golden[s].level := level;
    reference := level;

    segments[s].status := Waiting;
    segments[s].engine := where.engine;
    segments[s].half := where.half;
    segments[s].released := false;
    written := written + 1;
  end;
end;

-- ----------------------------------------------------------------------
-- Engines
-- ----------------------------------------------------------------------

ruleset e : engine_t do

  -- A start may arrive while the last sample of the previous pass is still
  -- in flight, and then waits for it. Before that point it is a fault.
  rule "engine takes a pass start"
    engines[e].message.valid
    & (engines[e].message.replay
       | !engines[e].active
       | engines[e].next < SAMPLES)
  ==>
  begin
    alias en : engines[e]; m : engines[e].message do
      if !m.replay & en.active then
        error "pass start while a pass is reading";
      end;
      if m.replay & en.active & en.segment != m.segment then
        error "replay abandons a pass of another segment";
      end;
      en.active := true;
      en.segment := m.segment;
      en.half := m.half;
      en.next := 0;
      en.level := m.start;
      en.tag := m.tag;
      en.start := m.start;
      en.pipe_valid := false;
      undefine en.pipe_symbol;
      undefine en.pipe_offset;
      clear_message(e);
    end;
  end;

  -- One read in flight, so the reserve must hold its hit and the end marker.
  rule "engine reads a sample"
    engines[e].active
    & engines[e].next < SAMPLES
    & !engines[e].pipe_valid
    & QUEUE - engines[e].count >= RESERVE
  ==>
  begin
    alias en : engines[e]; half : store[e][engines[e].half] do
      if isundefined(half.segment) then
        error "bank read of a free half";
      end;
      if half.segment != en.segment then
        error "bank read of a half that holds another segment";
      end;
      en.pipe_valid := true;
      en.pipe_symbol := half.samples[en.next];
      en.pipe_offset := en.next;
      en.next := en.next + 1;
      if en.next = SAMPLES & en.tag = expected[e] then
        segments[en.segment].reads_done := true;
      end;
    end;
    release_halves();
  end;

  rule "engine evaluates a sample"
    engines[e].pipe_valid
  ==>
  var
    entry : entry_t;
  begin
    alias en : engines[e] do
      entry.tag := en.tag;
      entry.segment := en.segment;
      entry.start := en.start;
      if is_hit(en.level, en.pipe_symbol) then
        entry.is_end := false;
        entry.offset := en.pipe_offset;
        undefine entry.level;
        push_entry(e, entry);
      end;
      en.level := next_level(en.level, en.pipe_symbol);
      if en.pipe_offset = SAMPLES - 1 then
        entry.is_end := true;
        undefine entry.offset;
        entry.level := en.level;
        push_entry(e, entry);
        clear_engine(e);
      else
        en.pipe_valid := false;
        undefine en.pipe_symbol;
        undefine en.pipe_offset;
      end;
    end;
  end;

  rule "entry crosses the boundary"
    engines[e].count > 0 & receive[e].count < BUFFER
  ==>
  begin
    alias en : engines[e]; rx : receive[e] do
      rx.entries[rx.count] := en.queue[0];
      rx.count := rx.count + 1;
      for i : 0..QUEUE-2 do
        en.queue[i] := en.queue[i+1];
      end;
      undefine en.queue[QUEUE-1];
      en.count := en.count - 1;
    end;
  end;

end;

-- ----------------------------------------------------------------------
-- Dispatcher
-- ----------------------------------------------------------------------

ruleset e : engine_t do

  -- An engine takes its next segment only after its last one is confirmed
  -- or replayed and has issued its last read. Only the segment at the
  -- commit point starts from a known state, every later one starts idle.
  rule "dispatcher starts a pass"
    !engines[e].message.valid
    & engine_released(e)
    & exists s : segment_t do
        segments[s].status = Waiting & segments[s].engine = e
      endexists
  ==>
  var
    next : segment_t;
    start : level_t;
  begin
    next := SEGMENTS - 1;
    for s : segment_t do
      if segments[s].status = Waiting & segments[s].engine = e & s < next then
        next := s;
      end;
    end;
    if next = commit then
      start := previous_end;
    else
      start := 0;
    end;

    alias m : engines[e].message do
      m.valid := true;
      m.replay := false;
      m.segment := next;
      m.half := segments[next].half;
      m.start := start;
      m.tag := expected[e];
    end;
    segments[next].status := Running;
    segments[next].start := start;
    segments[next].reads_done := false;
    last_pass[e] := next;
    release_halves();
  end;

  -- Entries of an abandoned pass are dropped wherever they are, without
  -- waiting for their segment to reach the commit point.
  rule "dispatcher drops an abandoned entry"
    receive[e].count > 0 & receive[e].entries[0].tag != expected[e]
  ==>
  begin
    alias entry : receive[e].entries[0] do
      if isundefined(golden[entry.segment].start) then
        error "entry of a committed segment dropped";
      end;
      if entry.start = golden[entry.segment].start then
        error "entry of a valid pass dropped";
      end;
    end;
    pop_receive(e);
  end;

end;

rule "dispatcher replays the segment at the commit point"
  commit < SEGMENTS
  & segments[commit].status = Running
  & segments[commit].start != previous_end
  & !engines[segments[commit].engine].message.valid
==>
begin
  alias e : segments[commit].engine; m : engines[segments[commit].engine].message do
    expected[e] := !expected[e];
    m.valid := true;
    m.replay := true;
    m.segment := commit;
    m.half := segments[commit].half;
    m.start := previous_end;
    m.tag := expected[e];
  end;
  segments[commit].start := previous_end;
  segments[commit].reads_done := false;
end;

rule "dispatcher commits a hit"
  commit < SEGMENTS
  & confirmed(commit)
  & receive[segments[commit].engine].count > 0
  & receive[segments[commit].engine].entries[0].tag = expected[segments[commit].engine]
  & !receive[segments[commit].engine].entries[0].is_end
  & !bank_full[filling]
==>
begin
  alias entry : receive[segments[commit].engine].entries[0] do
    if entry.segment != commit then
      error "hit of another segment at the commit point";
    end;
    if entry.start != golden[commit].start then
      error "hit of an abandoned pass committed";
    end;
    if !golden[commit].hits[entry.offset] then
      error "committed hit differs from the sequential evaluation";
    end;
    for o : offset_t do
      if committed[o] & o >= entry.offset then
        error "hits committed out of offset order";
      end;
    end;
    committed[entry.offset] := true;
  end;

  bank_count[filling] := bank_count[filling] + 1;
  if bank_count[filling] = INDEX then
    bank_full[filling] := true;
    filling := 1 - filling;
  end;
  pop_receive(segments[commit].engine);
end;

rule "dispatcher commits an end marker"
  commit < SEGMENTS
  & confirmed(commit)
  & receive[segments[commit].engine].count > 0
  & receive[segments[commit].engine].entries[0].tag = expected[segments[commit].engine]
  & receive[segments[commit].engine].entries[0].is_end
==>
begin
  alias entry : receive[segments[commit].engine].entries[0] do
    if entry.segment != commit then
      error "end marker of another segment at the commit point";
    end;
    if entry.start != golden[commit].start then
      error "end marker of an abandoned pass committed";
    end;
    if entry.level != golden[commit].level then
      error "end state differs from the sequential evaluation";
    end;
    for o : offset_t do
      if committed[o] != golden[commit].hits[o] then
        error "segment committed without all its hits";
      end;
    end;
    previous_end := entry.level;
  end;

  pop_receive(segments[commit].engine);
  if last_pass[segments[commit].engine] = commit then
    undefine last_pass[segments[commit].engine];
  end;
  segments[commit].status := Committed;
  undefine segments[commit].start;
  undefine golden[commit];
  for o : offset_t do
    committed[o] := false;
  end;
  commit := commit + 1;
  release_halves();
end;

-- ----------------------------------------------------------------------
-- Host
-- ----------------------------------------------------------------------

-- The host releases a bank only once commits wait for it, which is the
-- slowest host and keeps both banks full as long as possible.
ruleset b : bank_t do
  rule "host releases a full index bank"
    bank_full[b] & bank_full[filling]
  ==>
  begin
    bank_full[b] := false;
    bank_count[b] := 0;
  end;
end;

ruleset start : level_t do
  rule "host starts the next search"
    commit = SEGMENTS & free_count = ENGINES * HALVES
  ==>
  begin
    for e : engine_t do
      if engines[e].active | engines[e].message.valid
         | engines[e].count > 0 | receive[e].count > 0 then
        error "entries or passes left after the search";
      end;
    end;
    begin_search(start);
  end;
end;

-- ----------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------

-- The dispatcher takes the head entry with the expected tag as belonging to
-- the oldest segment on that engine that is not committed.
invariant "expected tag names the oldest running segment"
  forall e : engine_t do
    receive[e].count > 0 & receive[e].entries[0].tag = expected[e]
    ->
    segments[receive[e].entries[0].segment].status = Running
    & segments[receive[e].entries[0].segment].engine = e
    & forall s : segment_t do
        (segments[s].status = Running & segments[s].engine = e)
        -> s >= receive[e].entries[0].segment
      endforall
  endforall;

invariant "commits follow segment order"
  forall s : segment_t do
    (segments[s].status = Committed) = (s < commit)
  endforall;

liveness "search completes"
  commit = SEGMENTS;

-- ----------------------------------------------------------------------
-- Coverage
-- ----------------------------------------------------------------------

cover "writer waits for a free half"
  written < SEGMENTS & free_count = 0;

cover "engine paused by the reserve"
  exists e : engine_t do
    engines[e].active & engines[e].next < SAMPLES
    & QUEUE - engines[e].count < RESERVE
  endexists;

cover "replay issued while its speculative pass reads"
  exists e : engine_t do
    engines[e].message.valid & engines[e].message.replay
    & engines[e].active & engines[e].next < SAMPLES
  endexists;

cover "abandoned entry across the boundary"
  exists e : engine_t do
    receive[e].count > 0 & receive[e].entries[0].tag != expected[e]
  endexists;

cover "abandoned and replayed entries in one hit queue"
  exists e : engine_t do
    engines[e].count >= 2
    & engines[e].queue[0].tag != engines[e].queue[engines[e].count-1].tag
  endexists;

cover "both index banks full"
  bank_full[0] & bank_full[1];

cover "two segments waiting on one engine"
  exists e : engine_t do
    forall h : half_t do
      !isundefined(store[e][h].segment)
      & segments[store[e][h].segment].status = Waiting
    endforall
  endexists;
