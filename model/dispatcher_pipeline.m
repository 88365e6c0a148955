-- ----------------------------------------------------------------------
-- dispatcher_pipeline.m   Dispatcher pipeline, one rule per clock cycle
-- ----------------------------------------------------------------------

-- ----------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------

const
  ENGINES  : 2;
  HALVES   : 1;
  SEGMENTS : 3;
  SAMPLES  : 4;
  QUEUE    : 4;
  RESERVE  : 2;
  BUFFER   : 4;
  MARGIN   : 4;
  INDEX    : 1;
  TABLE    : 2;
  PATTERNS : 3;

  -- words read by the host, and the marks of a word not written yet
  WATCH_BANK    : 1;
  WATCH_ADDRESS : INDEX-1;
  WATCH_TABLE   : 0;
  OLD_INDEX     : SEGMENTS*SAMPLES;
  OLD_TABLE     : 2;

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
  address_t  : 0..INDEX-1;
  fill_t     : 0..INDEX;
  table_t    : 0..TABLE-1;

  symbol_t   : enum { Quiet, Arm, Fire, Match };
  level_t    : 0..1;
  pattern_t  : 0..PATTERNS-1;

  sample_t   : 0..OLD_INDEX;
  word_t     : 0..OLD_TABLE;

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

  request_t : record
    valid   : boolean;
    replay  : boolean;
    segment : segment_t;
    half    : half_t;
    start   : level_t;
    tag     : boolean;
  end;

  -- engine side of the hit port, with bank control's pending start
  engine_state_t : record
    pending    : request_t;
    active     : boolean;
    segment    : segment_t;
    half       : half_t;
    next       : read_t;
    level      : level_t;
    tag        : boolean;
    start      : level_t;
    queue      : array [0..QUEUE-1] of entry_t;
    count      : queue_t;
    ready_seen : boolean;
    out_valid  : boolean;
    out        : entry_t;
  end;

  -- top side of the hit port
  port_t : record
    hit_ready   : boolean;
    input_valid : boolean;
    input       : entry_t;
    entries     : array [0..BUFFER-1] of entry_t;
    count       : buffer_t;
    expected    : boolean;
    last_pass   : segment_t;
  end;

  status_t : enum { Unwritten, Waiting, Started, Committed };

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
    pattern : pattern_t;
  end;

  golden_t : record
    start : level_t;
    level : level_t;
    hits  : array [offset_t] of boolean;
  end;

  index_write_t : record
    valid   : boolean;
    bank    : bank_t;
    address : address_t;
    value   : sample_t;
  end;

  table_write_t : record
    valid   : boolean;
    address : table_t;
    value   : level_t;
  end;

  read_state_t : enum { ReadIdle, ReadRequest, ReadHeld };
  target_t     : enum { IndexWord, TableWord };

-- ----------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------

var
  -- trace writer
  written      : position_t;
  free_list    : array [0..ENGINES*HALVES-1] of location_t;
  free_count   : free_t;
  store        : array [engine_t] of array [half_t] of half_store_t;

  -- engines and hit ports
  engines      : array [engine_t] of engine_state_t;
  ports        : array [engine_t] of port_t;

  -- segment table and confirmation state
  segments     : array [segment_t] of segment_state_t;
  commit       : position_t;
  previous_end : level_t;

  -- index banks and checkpoint table
  filling      : bank_t;
  bank_count   : array [bank_t] of fill_t;
  bank_full    : array [bank_t] of boolean;
  index_write  : index_write_t;
  table_write  : table_write_t;

  -- one word of each memory is watched by the host
  index_word   : sample_t;
  table_word   : word_t;
  read_state   : read_state_t;
  read_target  : target_t;
  read_expect  : sample_t;

  -- sequential reference
  reference    : level_t;
  golden       : array [segment_t] of golden_t;
  committed    : array [offset_t] of boolean;

-- ----------------------------------------------------------------------
-- Sequencer and segments
-- ----------------------------------------------------------------------

-- The sequencer is reduced to two levels and four symbols. Match is a hit
-- at either level and keeps the level, so that one pass can fill the hit
-- port. The segments are three hits and armed at the end (Match Match Match
-- Arm), four hits from level 1 and three from idle with idle at the end
-- (Fire Match Match Match), and four hits that keep the start level.
function pattern_sample(pattern : pattern_t; o : offset_t) : symbol_t;
begin
  switch pattern
  case 0:
    if o = SAMPLES-1 then return Arm; else return Match; end;
  case 1:
    if o = 0 then return Fire; else return Match; end;
  case 2:
    return Match;
  endswitch;
end;

function next_level(level : level_t; symbol : symbol_t) : level_t;
begin
  switch symbol
  case Quiet: return level;
  case Arm:   return 1;
  case Fire:  return 0;
  case Match: return level;
  endswitch;
end;

function is_hit(level : level_t; symbol : symbol_t) : boolean;
begin
  return (symbol = Fire & level = 1) | symbol = Match;
end;

-- ----------------------------------------------------------------------
-- Dispatcher functions
-- ----------------------------------------------------------------------

function confirmed(s : segment_t) : boolean;
begin
  if s < commit then
    return true;
  end;
  return s = commit
       & segments[s].status = Started
       & segments[s].start = previous_end;
end;

function waiting_on(e : engine_t) : boolean;
begin
  for s : segment_t do
    if segments[s].status = Waiting & segments[s].engine = e then
      return true;
    end;
  end;
  return false;
end;

function queue_full(e : engine_t) : boolean;
begin
  return QUEUE - engines[e].count < RESERVE;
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

procedure pop_buffer(e : engine_t);
begin
  alias p : ports[e] do
    for i : 0..BUFFER-2 do
      p.entries[i] := p.entries[i+1];
    end;
    undefine p.entries[BUFFER-1];
    p.count := p.count - 1;
  end;
end;

procedure clear_pass(e : engine_t);
begin
  alias en : engines[e] do
    en.active := false;
    undefine en.segment;
    undefine en.half;
    undefine en.next;
    undefine en.level;
    undefine en.tag;
    undefine en.start;
  end;
end;

procedure clear_request(e : engine_t);
begin
  alias r : engines[e].pending do
    r.valid := false;
    undefine r.replay;
    undefine r.segment;
    undefine r.half;
    undefine r.start;
    undefine r.tag;
  end;
end;

procedure release_halves();
begin
  for s : segment_t do
    if (segments[s].status = Started | segments[s].status = Committed)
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
    clear_request(e);
    clear_pass(e);
    undefine engines[e].queue;
    engines[e].count := 0;
    engines[e].ready_seen := false;
    engines[e].out_valid := false;
    undefine engines[e].out;
    ports[e].hit_ready := false;
    ports[e].input_valid := false;
    undefine ports[e].input;
    undefine ports[e].entries;
    ports[e].count := 0;
    ports[e].expected := false;
    undefine ports[e].last_pass;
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

  filling := 0;
  for b : bank_t do
    bank_count[b] := 0;
    bank_full[b] := false;
  end;
  index_write.valid := false;
  undefine index_write.bank;
  undefine index_write.address;
  undefine index_write.value;
  table_write.valid := false;
  undefine table_write.address;
  undefine table_write.value;
  index_word := OLD_INDEX;
  table_word := OLD_TABLE;
  read_state := ReadIdle;
  undefine read_target;
  undefine read_expect;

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
-- Clock cycle
-- ----------------------------------------------------------------------

-- Each instance is one cycle under one choice of the inputs: engine reads
-- (advance), bank control issuing a pending start (issue), the link
-- finishing a segment (pattern, or PATTERNS for none), a host read (host)
-- and an index release by the host (release). The stages are updated from
-- the memory ports back to the link, so that each one reads what its
-- upstream register held at the start of the cycle. The start check and
-- the start logic read copies taken before the commit.
ruleset advance0 : boolean; advance1 : boolean;
        issue0 : boolean; issue1 : boolean;
        pattern : 0..PATTERNS; host : boolean; release : boolean do
rule "clock"
  (!advance0 | (engines[0].active & !queue_full(0)))
  & (!advance1 | (engines[1].active & !queue_full(1)))
  & (!issue0 | engines[0].pending.valid)
  & (!issue1 | engines[1].pending.valid)
  & (pattern = PATTERNS | (written < SEGMENTS & free_count > 0))
  & (!host | read_state = ReadIdle)
  & (!release | (bank_full[0] & bank_full[1]))
==>
var
  old_commit   : position_t;
  old_previous : level_t;
  old_segments : array [segment_t] of segment_state_t;
  old_ports    : array [engine_t] of port_t;
  free_to_start: boolean;
  collision    : boolean;
  head_engine  : engine_t;
  entry        : entry_t;
  advance      : boolean;
  issue        : boolean;
  s            : segment_t;
  where        : location_t;
  level        : level_t;
  symbol       : symbol_t;
  next         : segment_t;
begin
  old_commit := commit;
  old_previous := previous_end;
  old_segments := segments;
  old_ports := ports;

  -- Memory ports
  -- A host read meeting a write of its own word is held for one cycle and
  -- then returns the word just written.
  if read_state != ReadIdle then
    if read_target = IndexWord then
      collision := index_write.valid
                 & index_write.bank = WATCH_BANK
                 & index_write.address = WATCH_ADDRESS;
    else
      collision := table_write.valid & table_write.address = WATCH_TABLE;
    end;
    if read_state = ReadRequest & collision then
      read_state := ReadHeld;
      if read_target = IndexWord then
        read_expect := index_write.value;
      else
        read_expect := table_write.value;
      end;
    else
      if collision then
        error "host read and write of one word in one cycle";
      end;
      if read_state = ReadHeld then
        if read_target = IndexWord & index_word != read_expect then
          error "held host read of an index word returns old data";
        end;
        if read_target = TableWord & table_word != read_expect then
          error "held host read of the checkpoint table returns old data";
        end;
      end;
      read_state := ReadIdle;
      undefine read_target;
      undefine read_expect;
    end;
  end;

  if index_write.valid
     & index_write.bank = WATCH_BANK & index_write.address = WATCH_ADDRESS then
    index_word := index_write.value;
  end;
  if table_write.valid & table_write.address = WATCH_TABLE then
    table_word := table_write.value;
  end;
  index_write.valid := false;
  undefine index_write.bank;
  undefine index_write.address;
  undefine index_write.value;
  table_write.valid := false;
  undefine table_write.address;
  undefine table_write.value;

  -- Drop abandoned entries
  for e : engine_t do
    if ports[e].count > 0 & ports[e].entries[0].tag != ports[e].expected then
      alias x : ports[e].entries[0] do
        if isundefined(golden[x.segment].start) then
          error "entry of a committed segment dropped";
        end;
        if x.start = golden[x.segment].start then
          error "entry of a valid pass dropped";
        end;
      end;
      pop_buffer(e);
    end;
  end;

  -- Commit
  if commit < SEGMENTS & confirmed(commit) then
    head_engine := segments[commit].engine;
    if old_ports[head_engine].count > 0
       & ports[head_engine].count = old_ports[head_engine].count then
      entry := ports[head_engine].entries[0];
      if entry.segment != commit then
        error "entry of another segment at the commit point";
      end;
      if entry.start != golden[commit].start then
        error "entry of an abandoned pass committed";
      end;

      if !entry.is_end & !bank_full[filling] then
        if !golden[commit].hits[entry.offset] then
          error "committed hit differs from the sequential evaluation";
        end;
        for o : offset_t do
          if committed[o] & o >= entry.offset then
            error "hits committed out of offset order";
          end;
        end;
        committed[entry.offset] := true;
        index_write.valid := true;
        index_write.bank := filling;
        index_write.address := bank_count[filling];
        index_write.value := commit * SAMPLES + entry.offset;
        bank_count[filling] := bank_count[filling] + 1;
        if bank_count[filling] = INDEX then
          bank_full[filling] := true;
          filling := 1 - filling;
        end;
        pop_buffer(head_engine);
      elsif entry.is_end then
        if entry.level != golden[commit].level then
          error "end state differs from the sequential evaluation";
        end;
        for o : offset_t do
          if committed[o] != golden[commit].hits[o] then
            error "segment committed without all its hits";
          end;
          committed[o] := false;
        end;
        table_write.valid := true;
        table_write.address := commit % TABLE;
        table_write.value := entry.level;
        pop_buffer(head_engine);
        if !isundefined(ports[head_engine].last_pass)
           & ports[head_engine].last_pass = commit then
          undefine ports[head_engine].last_pass;
        end;
        segments[commit].status := Committed;
        undefine segments[commit].start;
        undefine golden[commit];
        previous_end := entry.level;
        commit := commit + 1;

      end;
    end;
  end;

  -- Receive buffers
  for e : engine_t do
    alias p : ports[e] do
      if p.input_valid then
        if p.count = BUFFER then
          error "receive buffer overflow";
        end;
        p.entries[p.count] := p.input;
        p.count := p.count + 1;
      end;
      -- The entry in the input register counts as taken, which closes the
      -- loop at four entries in flight after hit_ready falls.
      if old_ports[e].input_valid then
        p.hit_ready := BUFFER - old_ports[e].count - 1 >= MARGIN;
      else
        p.hit_ready := BUFFER - old_ports[e].count >= MARGIN;
      end;
      p.input_valid := engines[e].out_valid;
      if p.input_valid then
        p.input := engines[e].out;
      else
        undefine p.input;
      end;
    end;
  end;

  -- Engine hit port
  for e : engine_t do
    alias en : engines[e] do
      if en.ready_seen & en.count > 0 then
        en.out_valid := true;
        en.out := en.queue[0];
        for i : 0..QUEUE-2 do
          en.queue[i] := en.queue[i+1];
        end;
        undefine en.queue[QUEUE-1];
        en.count := en.count - 1;
      else
        en.out_valid := false;
        undefine en.out;
      end;
      en.ready_seen := old_ports[e].hit_ready;
    end;
  end;

  -- Engine reads and sequencer
  for e : engine_t do
    if e = 0 then advance := advance0; else advance := advance1; end;
    alias en : engines[e] do
      if advance then
        alias half : store[e][en.half] do
          if isundefined(half.segment) then
            error "bank read of a free half";
          end;
          if half.segment != en.segment then
            error "bank read of a half that holds another segment";
          end;
          symbol := pattern_sample(half.pattern, en.next);
        end;
        entry.tag := en.tag;
        entry.segment := en.segment;
        entry.start := en.start;
        if is_hit(en.level, symbol) then
          entry.is_end := false;
          entry.offset := en.next;
          undefine entry.level;
          push_entry(e, entry);
        end;
        en.level := next_level(en.level, symbol);
        en.next := en.next + 1;
        if en.next = SAMPLES then
          -- Bank control reports the last read of a pass, which counts only
          -- for the pass that the dispatcher expects.
          if en.tag = ports[e].expected then
            segments[en.segment].reads_done := true;
          end;
          entry.is_end := true;
          undefine entry.offset;
          entry.level := en.level;
          push_entry(e, entry);
          clear_pass(e);
        end;
      end;
    end;
  end;

  -- Bank control issues a start
  for e : engine_t do
    if e = 0 then issue := issue0; else issue := issue1; end;
    alias en : engines[e]; r : engines[e].pending do
      if issue then
        if !r.replay & en.active then
          error "pass start while a pass is reading";
        end;
        if r.replay & en.active & en.segment != r.segment then
          error "replay abandons a pass of another segment";
        end;
        en.active := true;
        en.segment := r.segment;
        en.half := r.half;
        en.next := 0;
        en.level := r.start;
        en.tag := r.tag;
        en.start := r.start;
        clear_request(e);
      end;
    end;
  end;

  -- Start check
  -- The check is made every cycle on the registered commit point, not on
  -- the end marker alone, so that it also sees a speculative start issued
  -- in the cycle in which the end marker was committed.
  if old_commit < SEGMENTS then
    if segments[old_commit].status = Started
       & segments[old_commit].start != old_previous then
      alias e : segments[old_commit].engine do
        ports[e].expected := !ports[e].expected;
        engines[e].pending.valid := true;
        engines[e].pending.replay := true;
        engines[e].pending.segment := old_commit;
        engines[e].pending.half := segments[old_commit].half;
        engines[e].pending.start := old_previous;
        engines[e].pending.tag := ports[e].expected;
      end;
      segments[old_commit].start := old_previous;
      segments[old_commit].reads_done := false;
    end;
  end;

  -- Dispatcher starts the next pass of each engine
  -- The decision reads the registered table and commit point, like every
  -- other part of the cycle.
  for e : engine_t do
    alias last : old_ports[e].last_pass do
      if isundefined(last) then
        free_to_start := true;
      elsif last < old_commit then
        free_to_start := true;
      else
        free_to_start := old_segments[last].reads_done
                       & last = old_commit
                       & old_segments[last].status = Started
                       & old_segments[last].start = old_previous;
      end;
    end;
    if !engines[e].pending.valid & free_to_start & waiting_on(e) then
      next := SEGMENTS - 1;
      for t : segment_t do
        if segments[t].status = Waiting & segments[t].engine = e & t < next then
          next := t;
        end;
      end;
      alias r : engines[e].pending do
        r.valid := true;
        r.replay := false;
        r.segment := next;
        r.half := segments[next].half;
        if next = old_commit then
          r.start := old_previous;
        else
          r.start := 0;
        end;
        r.tag := ports[e].expected;
        segments[next].start := r.start;
      end;
      segments[next].status := Started;
      segments[next].reads_done := false;
      ports[e].last_pass := next;
    end;
  end;

  -- Trace writer
  if pattern != PATTERNS then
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
      half.pattern := pattern;
    end;

    golden[s].start := reference;
    level := reference;
    for o : offset_t do
      symbol := pattern_sample(pattern, o);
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

  release_halves();

  -- Host
  -- A read of a word that is not being written returns stable data, so the
  -- host reads only a watched word in the cycle before it is written.
  if host then
    if index_write.valid
       & index_write.bank = WATCH_BANK & index_write.address = WATCH_ADDRESS then
      read_state := ReadRequest;
      read_target := IndexWord;
    elsif table_write.valid & table_write.address = WATCH_TABLE then
      read_state := ReadRequest;
      read_target := TableWord;
    end;
  end;
  if release then
    bank_full[filling] := false;
    bank_count[filling] := 0;
  end;
end;
end;

ruleset start : level_t do
  rule "host starts the next search"
    commit = SEGMENTS & free_count = ENGINES * HALVES
    & read_state = ReadIdle
  ==>
  begin
    for e : engine_t do
      if engines[e].active | engines[e].pending.valid
         | engines[e].count > 0 | engines[e].out_valid
         | ports[e].input_valid | ports[e].count > 0 then
        error "entries or passes left after the search";
      end;
    end;
    begin_search(start);
  end;
end;

-- ----------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------

invariant "commits follow segment order"
  forall s : segment_t do
    (segments[s].status = Committed) = (s < commit)
  endforall;

-- Progress is checked as a deadlock, a state whose every cycle leaves it
-- unchanged. The liveness proof does not finish at this size in time.

-- ----------------------------------------------------------------------
-- Coverage
-- ----------------------------------------------------------------------

cover "receive buffer full"
  exists e : engine_t do ports[e].count = BUFFER endexists;

cover "replay pending while its speculative pass reads"
  exists e : engine_t do
    engines[e].pending.valid & engines[e].pending.replay & engines[e].active
  endexists;

cover "abandoned entry in the top input register"
  exists e : engine_t do
    ports[e].input_valid & ports[e].input.tag != ports[e].expected
  endexists;

cover "held host read of an index word"
  read_state = ReadHeld & read_target = IndexWord;

cover "held host read of the checkpoint table"
  read_state = ReadHeld & read_target = TableWord;

cover "both index banks full"
  bank_full[0] & bank_full[1];

cover "link waits for a free half"
  written < SEGMENTS & free_count = 0;
