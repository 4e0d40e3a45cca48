-- Append pipeline of one slice, cycle by cycle.

const
  -- The hold loop run adds the row buffer and the crossbar loop, and keeps one destination.
  HOLD_LOOP_RUN: false;

  LANES: 2;
  DESTINATIONS: HOLD_LOOP_RUN ? 1 : 2;    -- destination d is in state macro d
  CHUNKS: HOLD_LOOP_RUN ? 2 : 3;
  SLOTS: 2;
  IDS: 1;                 -- message ids count modulo this per destination
  BUFFER_DEPTH: 12;       -- rows
  HOLD_LEVEL: 2;          -- hold is raised above this many rows
  HOLD_DELAY: 4;          -- hold flop to the crossbar's grant decision
  FLIGHT: 5;              -- grant to the write into the row buffer
  FORWARD_DEPTH: 5;       -- sources A1 to A5
  BANK_DEPTH: 8;          -- 3 x LANES + 2
  QUEUE_DEPTH: 4;         -- descriptor write queue
  DESCRIPTOR_QUEUE: true;

type
  lane: 0..LANES-1;
  destination: 0..DESTINATIONS-1;
  chunk: 0..CHUNKS-1;
  slot: 0..SLOTS-1;
  fill_count: 0..SLOTS;
  message_id: 0..IDS-1;
  kind: enum {APPEND, SEAL};
  phase: enum {FREE, OPEN, SEALED};

  state_word: record
    open: boolean;
    pointer: chunk;
    fill: fill_count;
  end;

  operation: record
    action: kind;
    target: destination;
    id: message_id;
    read: state_word;
    expect: fill_count;
  end;

  result: record
    target: destination;
    value: state_word;
    bank_write: boolean;
  end;

  descriptor_write: record
    address: chunk;
    link_write: boolean;
    target: destination;
    length: fill_count;
    next: chunk;
  end;

var
  -- ROW BUFFER AND HOLD LOOP
  rows: 0..BUFFER_DEPTH;
  head_loaded: boolean;
  head_lane: array [lane] of destination;
  head_id: array [lane] of message_id;
  head_flush: boolean;
  arriving: array [0..FLIGHT-1] of boolean;
  hold_line: array [0..HOLD_DELAY-1] of boolean;
  hold: boolean;

  -- PIPELINE
  stage1: array [lane] of operation;
  stage2: array [lane] of result;
  stage3: array [lane] of result;
  stage4: array [lane] of result;
  stage5: array [lane] of result;
  registers: array [destination] of state_word;
  sweep: 0..DESTINATIONS;

  -- RESERVATIONS
  chunks_reserved: 0..CHUNKS;
  bank_reserved: 0..BANK_DEPTH;
  bank_used: 0..BANK_DEPTH;
  queue_reserved: 0..QUEUE_DEPTH;

  -- CHUNKS AND DESCRIPTORS
  chunk_phase: array [chunk] of phase;
  data: array [chunk] of array [slot] of message_id;
  queue: array [0..QUEUE_DEPTH-1] of descriptor_write;
  queue_count: 0..QUEUE_DEPTH;
  written: array [1..3] of descriptor_write;
  descriptor_target: array [chunk] of destination;
  descriptor_length: array [chunk] of fill_count;
  descriptor_next: array [chunk] of chunk;
  sealed_head: chunk;
  sealed_tail: chunk;

  -- GHOST
  ghost_fill: array [destination] of fill_count;
  ghost_chunk: array [destination] of chunk;
  next_id: array [destination] of message_id;
  delivered_id: array [destination] of message_id;
  sealed_order: array [chunk] of chunk;
  sealed_count: 0..CHUNKS;

-- FUNCTIONS
function macro_of(d: destination): 0..1;
begin
  return d;
end;

function free_chunks(): 0..CHUNKS;
var n: 0..CHUNKS;
begin
  n := 0;
  for c: chunk do
    if chunk_phase[c] = FREE then n := n + 1; endif;
  endfor;
  return n;
end;

function fill_of(w: state_word): fill_count;
begin
  if w.open then return w.fill; else return 0; endif;
end;

function closed_word(): state_word;
var w: state_word;
begin
  undefine w;
  w.open := false;
  return w;
end;

-- DESCRIPTOR WRITES
procedure push_descriptor(w: descriptor_write; var port_busy: boolean);
begin
  if DESCRIPTOR_QUEUE then
    if queue_count = QUEUE_DEPTH then error "descriptor queue overflow"; endif;
    queue[queue_count] := w;
    queue_count := queue_count + 1;
  elsif !port_busy then
    -- Without the queue only one write a cycle reaches the regfile port.
    queue[0] := w;
    queue_count := 1;
    port_busy := true;
  endif;
end;

procedure commit_descriptor(w: descriptor_write);
begin
  if !isundefined(w.address) then
    if w.link_write then
      descriptor_next[w.address] := w.next;
    else
      descriptor_target[w.address] := w.target;
      descriptor_length[w.address] := w.length;
    endif;
  endif;
end;

procedure seal(c: chunk; d: destination; n: fill_count; var port_busy: boolean);
var w: descriptor_write;
begin
  if chunk_phase[c] != OPEN then error "double seal"; endif;
  chunk_phase[c] := SEALED;

  undefine w;
  w.address := c;
  w.link_write := false;
  w.target := d;
  w.length := n;
  push_descriptor(w, port_busy);

  if isundefined(sealed_tail) then
    sealed_head := c;
  else
    undefine w;
    w.address := sealed_tail;
    w.link_write := true;
    w.next := c;
    push_descriptor(w, port_busy);
  endif;
  sealed_tail := c;

  sealed_order[sealed_count] := c;
  sealed_count := sealed_count + 1;
  undefine ghost_chunk[d];
end;

-- FORWARDING
procedure take_newest(d: destination; sources: array [lane] of result; var found: boolean; var w: state_word);
begin
  for i: 0..LANES-1 do
    if !found & !isundefined(sources[LANES-1-i].target) then
      if sources[LANES-1-i].target = d then
        found := true;
        w := sources[LANES-1-i].value;
      endif;
    endif;
  endfor;
end;

function forward(op: operation; own: lane; current: array [lane] of result): state_word;
var found: boolean;
var w: state_word;
var lower: array [lane] of result;
begin
  found := false;
  undefine w;
  undefine lower;
  for l: lane do
    if l < own then lower[l] := current[l]; endif;
  endfor;
  if FORWARD_DEPTH >= 1 then take_newest(op.target, lower, found, w); endif;
  if FORWARD_DEPTH >= 2 then take_newest(op.target, stage2, found, w); endif;
  if FORWARD_DEPTH >= 3 then take_newest(op.target, stage3, found, w); endif;
  if FORWARD_DEPTH >= 4 then take_newest(op.target, stage4, found, w); endif;
  if FORWARD_DEPTH >= 5 then take_newest(op.target, stage5, found, w); endif;
  if found then return w; else return op.read; endif;
end;

-- A1
procedure form(own: lane; var current: array [lane] of result; var port_busy: boolean);
var op: operation;
var now: state_word;
var c: chunk;
var k: slot;
var sealed: boolean;
begin
  op := stage1[own];
  now := forward(op, own, current);
  if fill_of(now) != op.expect then error "state disagrees with the ghost fill count"; endif;
  sealed := false;

  if op.action = APPEND then
    if now.open then
      c := now.pointer;
      if isundefined(ghost_chunk[op.target]) | c != ghost_chunk[op.target] then
        error "state disagrees with the ghost chunk pointer";
      endif;
      if chunk_phase[c] != OPEN then error "append to a chunk that is not open"; endif;
      chunks_reserved := chunks_reserved - 1;
      k := now.fill;
    else
      undefine c;
      for i: chunk do
        if isundefined(c) & chunk_phase[i] = FREE then c := i; endif;
      endfor;
      if isundefined(c) then error "opening without a free chunk"; endif;
      chunk_phase[c] := OPEN;
      chunks_reserved := chunks_reserved - 1;
      ghost_chunk[op.target] := c;
      k := 0;
    endif;

    if !isundefined(data[c][k]) then error "slot written twice"; endif;
    data[c][k] := op.id;

    if k + 1 = SLOTS then
      seal(c, op.target, SLOTS, port_busy);
      sealed := true;
      now := closed_word();
    else
      now.open := true;
      now.pointer := c;
      now.fill := k + 1;
    endif;
    current[own].bank_write := true;
  else
    if now.open then
      seal(now.pointer, op.target, now.fill, port_busy);
      sealed := true;
      now := closed_word();
      current[own].bank_write := false;
    endif;
  endif;

  if DESCRIPTOR_QUEUE then
    queue_reserved := queue_reserved - 2;
  endif;
  if op.action = APPEND | sealed then
    current[own].target := op.target;
    current[own].value := now;
  endif;
end;

-- EVICTION READER
function descriptor_view(c: chunk; link: boolean): descriptor_write;
var w: descriptor_write;
var found: boolean;
begin
  found := false;
  undefine w;
  for i: 0..QUEUE_DEPTH-1 do
    if !found & i < queue_count then
      if queue[queue_count - 1 - i].address = c & queue[queue_count - 1 - i].link_write = link then
        w := queue[queue_count - 1 - i];
        found := true;
      endif;
    endif;
  endfor;
  for i: 1..2 do
    if !found & !isundefined(written[i].address) then
      if written[i].address = c & written[i].link_write = link then
        w := written[i];
        found := true;
      endif;
    endif;
  endfor;
  if !found then
    w.address := c;
    w.link_write := link;
    if link then
      if !isundefined(descriptor_next[c]) then w.next := descriptor_next[c]; endif;
    else
      if !isundefined(descriptor_target[c]) then w.target := descriptor_target[c]; endif;
      if !isundefined(descriptor_length[c]) then w.length := descriptor_length[c]; endif;
    endif;
  endif;
  return w;
end;

procedure read_sealed_head();
var c: chunk;
var d: destination;
var info: descriptor_write;
var link: descriptor_write;
begin
  c := sealed_head;
  if c != sealed_order[0] then error "sealed list out of seal order"; endif;
  info := descriptor_view(c, false);
  if isundefined(info.target) | isundefined(info.length) then error "descriptor not written"; endif;
  d := info.target;
  if chunk_phase[c] != SEALED then error "reader took a chunk that is not sealed"; endif;

  for k: slot do
    if k < info.length then
      if isundefined(data[c][k]) then error "message lost"; endif;
      if data[c][k] != (delivered_id[d] + k) % IDS then error "message out of order or duplicated"; endif;
    else
      if !isundefined(data[c][k]) then error "descriptor length short of the chunk fill"; endif;
    endif;
  endfor;
  delivered_id[d] := (delivered_id[d] + info.length) % IDS;

  if c = sealed_tail then
    undefine sealed_head;
    undefine sealed_tail;
  else
    link := descriptor_view(c, true);
    if isundefined(link.next) then error "sealed list link not written"; endif;
    if link.next != sealed_order[1] then error "sealed list link wrong"; endif;
    sealed_head := link.next;
  endif;

  for i: chunk do
    if i + 1 < sealed_count then sealed_order[i] := sealed_order[i + 1]; endif;
  endfor;
  sealed_count := sealed_count - 1;
  undefine sealed_order[sealed_count];

  chunk_phase[c] := FREE;
  undefine data[c];
  undefine descriptor_target[c];
  undefine descriptor_length[c];
  undefine descriptor_next[c];
end;

-- A0
function resources(count: 0..2): boolean;
begin
  if DESCRIPTOR_QUEUE & queue_count + queue_reserved + 2 * count > QUEUE_DEPTH then return false; endif;
  return true;
end;

function issue(action: kind; d: destination; id: message_id): operation;
var op: operation;
begin
  undefine op;
  op.action := action;
  op.target := d;
  if action = APPEND then op.id := id; endif;
  op.read := registers[d];
  op.expect := ghost_fill[d];
  if action = APPEND & ghost_fill[d] + 1 < SLOTS then
    ghost_fill[d] := ghost_fill[d] + 1;
  else
    ghost_fill[d] := 0;
  endif;
  if DESCRIPTOR_QUEUE then queue_reserved := queue_reserved + 2; endif;
  return op;
end;

-- CLOCK
-- A row value of DESTINATIONS is an empty lane, and an empty row carries the flush marker.
-- Without the row buffer a first lane of DESTINATIONS + 1 means no row this cycle.
ruleset first: 0..DESTINATIONS + 1; second: 0..DESTINATIONS; reader: boolean do
  rule "clock"
    -- A new head row is chosen only when one is needed, to avoid duplicate successors.
    ((!head_loaded & (rows > 0 | !HOLD_LOOP_RUN))
       ? ((first <= DESTINATIONS | !HOLD_LOOP_RUN)
          & (second = DESTINATIONS | (first < DESTINATIONS
             & (first = second | macro_of(first) != macro_of(second)))))
       : (first = 0 & second = DESTINATIONS))
    & (!reader | !isundefined(sealed_head))
  ==>
  var issued: array [lane] of operation;
  var slots_used: 0..LANES;
  var blocked: boolean;
  var target: destination;
  var current: array [lane] of result;
  var port_busy: boolean;
  var row_done: boolean;
  begin
    -- REGFILE WRITES BECOME VISIBLE
    for l: lane do
      if !isundefined(stage5[l].target) then
        registers[stage5[l].target] := stage5[l].value;
      endif;
    endfor;
    commit_descriptor(written[3]);

    -- ROW ARRIVES
    if arriving[FLIGHT-1] then
      if rows = BUFFER_DEPTH then error "input buffer overflow"; endif;
      rows := rows + 1;
    endif;

    -- A0 ISSUE
    undefine issued;
    slots_used := 0;
    if !head_loaded & (rows > 0 | !HOLD_LOOP_RUN) & first <= DESTINATIONS then
      head_loaded := true;
      head_flush := first = DESTINATIONS;
      if first < DESTINATIONS then
        head_lane[0] := first;
        head_id[0] := next_id[first];
        next_id[first] := (next_id[first] + 1) % IDS;
      endif;
      if second < DESTINATIONS then
        head_lane[1] := second;
        head_id[1] := next_id[second];
        next_id[second] := (next_id[second] + 1) % IDS;
      endif;
    endif;

    if sweep < DESTINATIONS & resources(1) then
      issued[0] := issue(SEAL, sweep, 0);
      slots_used := 1;
      sweep := sweep + 1;
    endif;

    blocked := !head_loaded;
    for l: lane do
      if !blocked & !isundefined(head_lane[l]) then
        target := head_lane[l];
        if slots_used = LANES
           | free_chunks() <= chunks_reserved
           | bank_reserved + bank_used = BANK_DEPTH
           | !resources(1) then
          blocked := true;
        elsif slots_used = 1 & issued[0].target != target
              & macro_of(issued[0].target) = macro_of(target) then
          blocked := true;
        else
          issued[slots_used] := issue(APPEND, target, head_id[l]);
          slots_used := slots_used + 1;
          chunks_reserved := chunks_reserved + 1;
          bank_reserved := bank_reserved + 1;
          undefine head_lane[l];
          undefine head_id[l];
        endif;
      endif;
    endfor;

    row_done := head_loaded & isundefined(head_lane[0]) & isundefined(head_lane[1]);
    if row_done then
      -- The flush pass starts once the marker's row has issued, and restarts on a later marker.
      if head_flush then sweep := 0; endif;
      head_loaded := false;
      undefine head_flush;
      if HOLD_LOOP_RUN then rows := rows - 1; endif;
    endif;

    -- A1 FORM
    undefine current;
    port_busy := false;
    for l: lane do
      if !isundefined(stage1[l].target) then
        form(l, current, port_busy);
      endif;
    endfor;

    -- EVICTION READER
    if reader then
      read_sealed_head();
    endif;

    -- A2 WRITE AND BANK QUEUE
    -- Eviction reads take the bank cycle, so a read delays the oldest write.
    if !reader & bank_used > 0 then bank_used := bank_used - 1; endif;
    for l: lane do
      if !isundefined(stage2[l].target) then
        if stage2[l].bank_write then
          bank_reserved := bank_reserved - 1;
          bank_used := bank_used + 1;
        endif;
      endif;
    endfor;

    -- DESCRIPTOR WRITE PORT
    written[3] := written[2];
    written[2] := written[1];
    undefine written[1];
    if queue_count > 0 then
      written[1] := queue[0];
      for i: 0..QUEUE_DEPTH-2 do
        queue[i] := queue[i + 1];
      endfor;
      undefine queue[QUEUE_DEPTH-1];
      queue_count := queue_count - 1;
    endif;

    -- Descriptors of chunks that are not sealed are never read, so they are dropped.
    for c: chunk do
      if chunk_phase[c] != SEALED then
        undefine descriptor_target[c];
        undefine descriptor_length[c];
        undefine descriptor_next[c];
      endif;
    endfor;

    -- PIPELINE ADVANCES
    stage5 := stage4;
    stage4 := stage3;
    stage3 := stage2;
    for l: lane do
      undefine stage3[l].bank_write;
    endfor;
    stage2 := current;
    stage1 := issued;

    -- HOLD LOOP
    for i: 0..FLIGHT-2 do
      arriving[FLIGHT-1-i] := arriving[FLIGHT-2-i];
    endfor;
    -- The crossbar grants a row every cycle it sees hold low, the worst case for the buffer.
    arriving[0] := HOLD_LOOP_RUN & !hold_line[HOLD_DELAY-1];
    for i: 0..HOLD_DELAY-2 do
      hold_line[HOLD_DELAY-1-i] := hold_line[HOLD_DELAY-2-i];
    endfor;
    hold_line[0] := hold;
    hold := rows > HOLD_LEVEL;
  end;
end;

-- RESET
startstate
begin
  undefine head_lane;
  undefine head_id;
  undefine head_flush;
  undefine stage1;
  undefine stage2;
  undefine stage3;
  undefine stage4;
  undefine stage5;
  undefine data;
  undefine queue;
  undefine written;
  undefine descriptor_target;
  undefine descriptor_length;
  undefine descriptor_next;
  undefine sealed_head;
  undefine sealed_tail;
  undefine ghost_chunk;
  undefine sealed_order;

  rows := 0;
  head_loaded := false;
  for i: 0..FLIGHT-1 do arriving[i] := false; endfor;
  for i: 0..HOLD_DELAY-1 do hold_line[i] := false; endfor;
  hold := false;
  for d: destination do
    registers[d] := closed_word();
    ghost_fill[d] := 0;
    next_id[d] := 0;
    delivered_id[d] := 0;
  endfor;
  sweep := DESTINATIONS;
  chunks_reserved := 0;
  bank_reserved := 0;
  bank_used := 0;
  queue_reserved := 0;
  queue_count := 0;
  sealed_count := 0;
  for c: chunk do chunk_phase[c] := FREE; endfor;
end;

-- PROPERTIES
invariant "reserved chunks exist"
  chunks_reserved <= free_chunks();

invariant "bank queue within its depth"
  bank_reserved + bank_used <= BANK_DEPTH;

invariant "descriptor queue within its reservations"
  !DESCRIPTOR_QUEUE | queue_count + queue_reserved <= QUEUE_DEPTH;

liveness "the head row issues"
  HOLD_LOOP_RUN ? rows <= HOLD_LEVEL : !head_loaded;
