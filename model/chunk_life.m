-- Chunk life in one slice and its messages to the top.

const
  DESTINATIONS: 2;
  CHUNKS: 3;
  LISTS: 2;
  SLOTS: 4;
  MESSAGES: 5;            -- per destination, so every chunk is reused
  CREDITS: 3;
  NOTICE_DEPTH: 3;        -- notices the top can hold, one per credited packet

  -- Bug switches, set by make bugs
  BUG_EARLY_FREE: false;
  BUG_NOTICE_AT_SEAL: false;

type
  destination: 0..DESTINATIONS-1;
  chunk: 0..CHUNKS-1;
  list: 0..LISTS-1;
  slot: 0..SLOTS-1;
  message: 0..MESSAGES-1;
  count: 0..SLOTS;
  credit: 0..CREDITS;
  phase: enum {FREE, OPEN, SEALED, EVICTING};

  notice: record
    target: destination;
    length: count;
    packet: message;
  end;

  flit: record
    first: boolean;
    last: boolean;
    low: message;
    high: message;
  end;

var
  -- CHUNK DESCRIPTORS
  state: array [chunk] of phase;
  owner: array [chunk] of destination;
  fill: array [chunk] of count;
  link: array [chunk] of chunk;
  data: array [chunk] of array [slot] of message;
  packet_number: array [chunk] of message;

  -- POOL ALLOCATOR
  list_head: array [list] of chunk;
  list_tail: array [list] of chunk;
  prefetch: array [list] of chunk;
  returning: chunk;

  -- APPEND UNIT
  open: array [destination] of chunk;
  sent: array [destination] of 0..MESSAGES;
  sealed_packets: array [destination] of message;

  -- SEALED LIST
  sealed_head: chunk;
  sealed_tail: chunk;

  -- EVICTION READER
  reading: chunk;
  reads_done: 0..2;
  reading_length: count;
  credits: credit;
  credits_returning: credit;

  -- TOP
  notices: array [0..NOTICE_DEPTH-1] of notice;
  notice_count: 0..NOTICE_DEPTH;
  buffer: array [0..CREDITS-1] of flit;
  buffer_count: credit;
  delivered: array [destination] of 0..MESSAGES;
  packets_delivered: array [destination] of message;

-- FUNCTIONS
function flits(length: count): count;
begin
  if length > 2 then return 2; else return 1; endif;
end;

function list_of(c: chunk): list;
begin
  return c % LISTS;
end;

procedure push_notice(c: chunk);
begin
  if notice_count = NOTICE_DEPTH then
    error "notice store overflow";
  endif;
  notices[notice_count].target := owner[c];
  notices[notice_count].length := fill[c];
  notices[notice_count].packet := packet_number[c];
  notice_count := notice_count + 1;
end;

procedure seal(d: destination);
var c: chunk;
begin
  c := open[d];
  if state[c] != OPEN then error "seal of a chunk that is not open"; endif;
  undefine open[d];
  state[c] := SEALED;
  packet_number[c] := sealed_packets[d];
  if sealed_packets[d] < MESSAGES - 1 then
    sealed_packets[d] := sealed_packets[d] + 1;
  endif;
  if isundefined(sealed_tail) then
    sealed_head := c;
  else
    link[sealed_tail] := c;
  endif;
  sealed_tail := c;
  if BUG_NOTICE_AT_SEAL then
    push_notice(c);
  endif;
end;

procedure push_free(c: chunk);
var l: list;
begin
  l := list_of(c);
  undefine link[c];
  if isundefined(list_tail[l]) then
    list_head[l] := c;
  else
    link[list_tail[l]] := c;
  endif;
  list_tail[l] := c;
end;

procedure push_flit(first: boolean; last: boolean; c: chunk; length: count; base: slot);
begin
  if buffer_count = CREDITS then error "flit buffer overflow"; endif;
  buffer[buffer_count].first := first;
  buffer[buffer_count].last := last;
  if base < length then buffer[buffer_count].low := data[c][base]; endif;
  if base + 1 < length then buffer[buffer_count].high := data[c][base + 1]; endif;
  buffer_count := buffer_count + 1;
end;

procedure clear_chunk(c: chunk);
begin
  undefine owner[c];
  undefine fill[c];
  undefine data[c];
  undefine packet_number[c];
end;

-- OWNERSHIP
function owners(c: chunk): 0..10;
var n: 0..10;
var walk: chunk;
var steps: 0..CHUNKS + 1;
begin
  n := 0;
  for l: list do
    if !isundefined(prefetch[l]) & prefetch[l] = c then n := n + 1; endif;
    if !isundefined(list_head[l]) then
      walk := list_head[l];
      steps := 0;
      while steps <= CHUNKS do
        if walk = c then n := n + 1; endif;
        if walk = list_tail[l] then steps := CHUNKS + 1;
        else walk := link[walk]; steps := steps + 1; endif;
      endwhile;
    endif;
  endfor;
  if !isundefined(returning) & returning = c then n := n + 1; endif;
  for d: destination do
    if !isundefined(open[d]) & open[d] = c then n := n + 1; endif;
  endfor;
  if !isundefined(sealed_head) then
    walk := sealed_head;
    steps := 0;
    while steps <= CHUNKS do
      if walk = c then n := n + 1; endif;
      if walk = sealed_tail then steps := CHUNKS + 1;
      else walk := link[walk]; steps := steps + 1; endif;
    endwhile;
  endif;
  if !isundefined(reading) & reading = c then n := n + 1; endif;
  return n;
end;

function work_remains(): boolean;
begin
  for d: destination do
    if delivered[d] != MESSAGES then return true; endif;
  endfor;
  return false;
end;

-- APPEND UNIT
ruleset d: destination; l: list do
  rule "append opening a chunk"
    sent[d] < MESSAGES & isundefined(open[d]) & !isundefined(prefetch[l])
  ==>
  var c: chunk;
  begin
    c := prefetch[l];
    if state[c] != FREE then error "allocation of a chunk that is not free"; endif;
    undefine prefetch[l];
    state[c] := OPEN;
    open[d] := c;
    owner[c] := d;
    fill[c] := 1;
    data[c][0] := sent[d];
    sent[d] := sent[d] + 1;
  end;
end;

ruleset d: destination do
  rule "append to the open chunk"
    sent[d] < MESSAGES & !isundefined(open[d])
  ==>
  var c: chunk;
  begin
    c := open[d];
    if state[c] != OPEN | owner[c] != d then error "append to a chunk not open for it"; endif;
    data[c][fill[c]] := sent[d];
    fill[c] := fill[c] + 1;
    sent[d] := sent[d] + 1;
    if fill[c] = SLOTS then
      seal(d);
    endif;
  end;

  -- Timeout, pressure and flush seals are all issued like appends.
  rule "maintenance seal"
    !isundefined(open[d])
  ==>
  begin
    seal(d);
  end;
end;

-- POOL ALLOCATOR
ruleset l: list do
  rule "prefetch a free chunk"
    isundefined(prefetch[l]) & !isundefined(list_head[l])
  ==>
  var c: chunk;
  begin
    c := list_head[l];
    if state[c] != FREE then error "free list holds a chunk that is not free"; endif;
    if c = list_tail[l] then
      undefine list_head[l];
      undefine list_tail[l];
    else
      list_head[l] := link[c];
    endif;
    undefine link[c];
    prefetch[l] := c;
  end;
end;

rule "chunk returns to its free list"
  !isundefined(returning)
==>
var c: chunk;
begin
  c := returning;
  if state[c] != EVICTING & !BUG_EARLY_FREE then error "return of a chunk that is not evicting"; endif;
  state[c] := FREE;
  if !BUG_EARLY_FREE then clear_chunk(c); endif;
  push_free(c);
  undefine returning;
end;

-- EVICTION READER
rule "reader starts the sealed head"
  isundefined(reading) & !isundefined(sealed_head) & isundefined(returning)
  & credits >= flits(fill[sealed_head])
==>
var c: chunk;
begin
  c := sealed_head;
  if state[c] != SEALED then error "sealed list holds a chunk that is not sealed"; endif;
  if c = sealed_tail then
    undefine sealed_head;
    undefine sealed_tail;
  else
    sealed_head := link[c];
  endif;
  undefine link[c];
  state[c] := EVICTING;
  reading := c;
  reads_done := 0;
  reading_length := fill[c];
  credits := credits - flits(fill[c]);
  if !BUG_NOTICE_AT_SEAL then
    push_notice(c);
  endif;
  -- The bug variant hands the chunk back before its reads.
  if BUG_EARLY_FREE then
    returning := c;
  endif;
end;

rule "reader reads two slots"
  !isundefined(reading)
==>
var c: chunk;
var last: boolean;
begin
  c := reading;
  if !BUG_EARLY_FREE & state[c] != EVICTING then error "read of a chunk that is not evicting"; endif;
  last := reads_done + 1 = flits(reading_length);
  push_flit(reads_done = 0, last, c, reading_length, reads_done * 2);
  reads_done := reads_done + 1;
  if last then
    if !BUG_EARLY_FREE then
      returning := c;
    endif;
    undefine reading;
    undefine reads_done;
    undefine reading_length;
  endif;
end;

-- TOP
rule "credit arrives at the slice"
  credits_returning > 0
==>
begin
  credits_returning := credits_returning - 1;
  credits := credits + 1;
end;

rule "egress sends the head packet"
  notice_count > 0 & buffer_count >= flits(notices[0].length)
==>
var d: destination;
var n: count;
var f: count;
begin
  d := notices[0].target;
  n := notices[0].length;
  f := flits(n);
  if notices[0].packet != packets_delivered[d] then error "packet out of seal order"; endif;
  if packets_delivered[d] < MESSAGES - 1 then
    packets_delivered[d] := packets_delivered[d] + 1;
  endif;

  for i: 0..1 do
    if i < f then
      if buffer[i].first != (i = 0) | buffer[i].last != (i = f - 1) then
        error "flit framing does not match the notice";
      endif;
      for h: 0..1 do
        if 2 * i + h < n then
          if h = 0 then
            if isundefined(buffer[i].low) then error "message lost"; endif;
            if buffer[i].low != delivered[d] then error "message out of order or duplicated"; endif;
          else
            if isundefined(buffer[i].high) then error "message lost"; endif;
            if buffer[i].high != delivered[d] then error "message out of order or duplicated"; endif;
          endif;
          delivered[d] := delivered[d] + 1;
        endif;
      endfor;
    endif;
  endfor;

  for i: 0..CREDITS-1 do
    if i + f < CREDITS then
      buffer[i] := buffer[i + f];
    else
      undefine buffer[i];
    endif;
  endfor;
  buffer_count := buffer_count - f;
  for i: 0..NOTICE_DEPTH-2 do
    notices[i] := notices[i + 1];
  endfor;
  undefine notices[NOTICE_DEPTH-1];
  notice_count := notice_count - 1;
  credits_returning := credits_returning + f;
end;

rule "all messages delivered"
  !work_remains()
==>
begin
end;

-- RESET
startstate
begin
  undefine state;
  undefine owner;
  undefine fill;
  undefine link;
  undefine data;
  undefine packet_number;
  undefine list_head;
  undefine list_tail;
  undefine prefetch;
  undefine returning;
  undefine open;
  undefine sealed_head;
  undefine sealed_tail;
  undefine reading;
  undefine reads_done;
  undefine reading_length;
  undefine notices;
  undefine buffer;
  for c: chunk do
    state[c] := FREE;
    push_free(c);
  endfor;
  for d: destination do
    sent[d] := 0;
    sealed_packets[d] := 0;
    delivered[d] := 0;
    packets_delivered[d] := 0;
  endfor;
  credits := CREDITS;
  credits_returning := 0;
  notice_count := 0;
  buffer_count := 0;
end;

-- PROPERTIES
invariant "every chunk has exactly one owner"
  forall c: chunk do owners(c) = 1 endforall;

invariant "open pointer and chunk state agree"
  forall d: destination do
    isundefined(open[d]) | (state[open[d]] = OPEN & owner[open[d]] = d)
  endforall;

invariant "credits are conserved"
  credits + credits_returning + buffer_count
    + (isundefined(reading) ? 0 : flits(reading_length) - reads_done) = CREDITS;
