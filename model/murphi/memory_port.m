-- Codec slice, memory fabric and both depth-test ports, message by message.

-- two tiles share the single way and the single mode word
const
  VALUES: 2;          -- tile contents; 0 is sent raw (2 beats), others compressed (1 beat)
  CREDITS: 2;
  PORT_QUEUE: 1;      -- accepted transfers waiting at one depth-test port
  RESETS: 1;          -- core resets in one run
  FLUSHES: true;      -- flush commands
  PROGRESS: false;    -- check that every state can reach an idle unit
  REQUEST_BUFFER: 2;
  FABRIC_QUEUE: 4;    -- requests from before a link-up fall plus a full grant
  RESPONSE_QUEUE: 4;

  -- deliberately broken variants, switched on by the make targets that must fail
  EARLY_MODE_UPDATE: false;   -- victim's mode update while the mode fetch is outstanding
  LATE_RESPONSES: false;      -- fabric delivers responses of requests cancelled by a fall
  HOLDING_REQUESTER: false;   -- requester holds returns until its own write is accepted

type
  tile_t: 0..1;
  port_t: 0..1;
  value_t: 0..VALUES;         -- VALUES: corrupt or unknown
  token_t: 0..2*VALUES-1;     -- beat in memory: raw of v is v, compressed v is VALUES+v
  mode_t: enum { RAW, ONE };
  beat_t: 0..1;
  count_t: 0..2;
  epoch_t: 0..RESETS;
  op_t: enum { READ, WRITE };
  kind_t: enum { READ_SLOT, READ_MODE, WRITE_SLOT, WRITE_MODE };

  transfer_t: record
    op: op_t;
    tile: tile_t;
    value: value_t;
  end;

  request_t: record
    kind: kind_t;
    tile: tile_t;
    beat: beat_t;
    token: token_t;
    mode: mode_t;
    length: count_t;
    epoch: epoch_t;
  end;

  response_t: record
    kind: kind_t;
    tile: tile_t;
    token: token_t;
    modes: array [tile_t] of mode_t;
  end;

  phase_t: enum { IN_RESET, IDLE, WRITE_EVICT, MISS, RETURNING, FLUSHING };

var
  -- depth-test ports
  port_queue: array [port_t] of array [0..PORT_QUEUE-1] of transfer_t;
  port_count: array [port_t] of 0..PORT_QUEUE;
  read_out: array [port_t] of boolean;
  flushing: boolean;

  -- slice
  phase: phase_t;
  turn: port_t;
  current: transfer_t;
  current_port: port_t;
  expected: value_t;
  line_valid: boolean;
  line_tile: tile_t;
  line_dirty: boolean;
  line_value: value_t;
  mode_valid: boolean;
  mode_word: array [tile_t] of mode_t;
  need_mode: boolean;
  mode_sent: boolean;
  fill_mode: mode_t;
  fill_sent: boolean;
  fill_beats: count_t;
  fill_tokens: array [beat_t] of token_t;
  evict_active: boolean;
  evict_tile: tile_t;
  evict_value: value_t;
  evict_sent: count_t;
  outstanding: array [0..1] of request_t;
  outstanding_count: 0..2;
  credits: 0..CREDITS;
  request_buffer: array [0..REQUEST_BUFFER-1] of request_t;
  request_count: 0..REQUEST_BUFFER;

  -- fabric and memory
  link_up: boolean;
  epoch: epoch_t;
  fabric_queue: array [0..FABRIC_QUEUE-1] of request_t;
  fabric_count: 0..FABRIC_QUEUE;
  response_queue: array [0..RESPONSE_QUEUE-1] of response_t;
  response_count: 0..RESPONSE_QUEUE;
  credits_due: 0..CREDITS;
  memory_slot: array [tile_t] of array [beat_t] of token_t;
  memory_mode: array [tile_t] of mode_t;

  -- serialization order
  latest: array [tile_t] of value_t;
  resets_done: 0..RESETS;


-- formats
function form(value: value_t): mode_t;
begin
  if value = 0 then return RAW; endif;
  return ONE;
end;

function beats(mode: mode_t): count_t;
begin
  if mode = RAW then return 2; endif;
  return 1;
end;

function token(value: value_t): token_t;
begin
  if form(value) = RAW then return value; endif;
  return VALUES + value;
end;

function decode(mode: mode_t; first: token_t; second: token_t): value_t;
begin
  if mode = RAW then
    if first < VALUES & second = first then return first; endif;
    return VALUES;
  endif;
  if first >= VALUES then return first - VALUES; endif;
  return VALUES;
end;


-- queues
procedure push_request(kind: kind_t; tile: tile_t; beat: beat_t; value: value_t; mode: mode_t; length: count_t);
begin
  assert request_count < REQUEST_BUFFER "request buffer overflow";
  request_buffer[request_count].kind := kind;
  request_buffer[request_count].tile := tile;
  request_buffer[request_count].beat := beat;
  if kind = WRITE_SLOT then
    request_buffer[request_count].token := token(value);
  endif;
  if kind = WRITE_MODE then
    request_buffer[request_count].mode := mode;
  endif;
  if kind = READ_SLOT | kind = READ_MODE then
    request_buffer[request_count].length := length;
    assert outstanding_count < 2 "too many reads outstanding";
    outstanding[outstanding_count] := request_buffer[request_count];
    outstanding_count := outstanding_count + 1;
  endif;
  request_count := request_count + 1;
end;

procedure pop_request();
begin
  for i: 0..REQUEST_BUFFER-2 do
    if i + 1 < request_count then
      request_buffer[i] := request_buffer[i + 1];
    endif;
  endfor;
  request_count := request_count - 1;
  undefine request_buffer[request_count];
end;

procedure pop_fabric();
begin
  for i: 0..FABRIC_QUEUE-2 do
    if i + 1 < fabric_count then
      fabric_queue[i] := fabric_queue[i + 1];
    endif;
  endfor;
  fabric_count := fabric_count - 1;
  undefine fabric_queue[fabric_count];
end;

procedure pop_response();
begin
  for i: 0..RESPONSE_QUEUE-2 do
    if i + 1 < response_count then
      response_queue[i] := response_queue[i + 1];
    endif;
  endfor;
  response_count := response_count - 1;
  undefine response_queue[response_count];
end;

procedure pop_outstanding();
begin
  outstanding[0] := outstanding[1];
  undefine outstanding[1];
  outstanding_count := outstanding_count - 1;
end;

procedure pop_port(p: port_t);
begin
  for i: 0..PORT_QUEUE-1 do
    if i + 1 < port_count[p] then
      port_queue[p][i] := port_queue[p][i + 1];
    endif;
  endfor;
  port_count[p] := port_count[p] - 1;
  undefine port_queue[p][port_count[p]];
end;

function buffered_write(tile: tile_t): boolean;
begin
  for i: 0..REQUEST_BUFFER-1 do
    if i < request_count then
      if (request_buffer[i].kind = WRITE_SLOT | request_buffer[i].kind = WRITE_MODE)
         & request_buffer[i].tile = tile then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function fabric_write(tile: tile_t): boolean;
begin
  for i: 0..FABRIC_QUEUE-1 do
    if i < fabric_count then
      if (fabric_queue[i].kind = WRITE_SLOT | fabric_queue[i].kind = WRITE_MODE)
         & fabric_queue[i].tile = tile then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function current_requests(): 0..FABRIC_QUEUE;
var count: 0..FABRIC_QUEUE;
begin
  count := 0;
  for i: 0..FABRIC_QUEUE-1 do
    if i < fabric_count then
      if fabric_queue[i].epoch = epoch then count := count + 1; endif;
    endif;
  endfor;
  return count;
end;

function port_has_write(p: port_t): boolean;
begin
  for i: 0..PORT_QUEUE-1 do
    if i < port_count[p] then
      if port_queue[p][i].op = WRITE then return true; endif;
    endif;
  endfor;
  return false;
end;


-- slice state
procedure clear_transfer();
begin
  undefine current;
  undefine current_port;
  undefine expected;
  need_mode := false;
  mode_sent := false;
  undefine fill_mode;
  fill_sent := false;
  fill_beats := 0;
  undefine fill_tokens;
end;

procedure start_eviction(tile: tile_t; value: value_t);
begin
  evict_active := true;
  evict_tile := tile;
  evict_value := value;
  evict_sent := 0;
end;

procedure finish_eviction();
begin
  evict_active := false;
  undefine evict_tile;
  undefine evict_value;
  evict_sent := 0;
end;

procedure clear_line();
begin
  line_valid := false;
  undefine line_tile;
  line_dirty := false;
  undefine line_value;
end;


startstate "cleared mode table, link up"
begin
  for p: port_t do
    undefine port_queue[p];
    port_count[p] := 0;
    read_out[p] := false;
  endfor;
  flushing := false;
  phase := IDLE;
  turn := 0;
  clear_transfer();
  clear_line();
  mode_valid := false;
  undefine mode_word;
  finish_eviction();
  undefine outstanding;
  outstanding_count := 0;
  credits := 0;
  undefine request_buffer;
  request_count := 0;
  link_up := true;
  epoch := 0;
  undefine fabric_queue;
  fabric_count := 0;
  undefine response_queue;
  response_count := 0;
  credits_due := CREDITS;
  for t: tile_t do
    memory_slot[t][0] := 0;
    memory_slot[t][1] := 0;
    memory_mode[t] := RAW;
    latest[t] := 0;
  endfor;
  resets_done := 0;
end;


-- depth-test requesters
ruleset p: port_t; t: tile_t do
  rule "port sends a read"
    phase != IN_RESET & !flushing & port_count[p] < PORT_QUEUE & !read_out[p]
  ==>
  begin
    port_queue[p][port_count[p]].op := READ;
    port_queue[p][port_count[p]].tile := t;
    port_count[p] := port_count[p] + 1;
    read_out[p] := true;
  end;
end;

ruleset p: port_t; t: tile_t; v: 0..VALUES-1 do
  rule "port sends a write"
    phase != IN_RESET & !flushing & port_count[p] < PORT_QUEUE
  ==>
  begin
    port_queue[p][port_count[p]].op := WRITE;
    port_queue[p][port_count[p]].tile := t;
    port_queue[p][port_count[p]].value := v;
    port_count[p] := port_count[p] + 1;
  end;
end;

ruleset p: port_t do
  rule "port takes the return"
    phase = RETURNING & current_port = p & (!HOLDING_REQUESTER | !port_has_write(p))
  ==>
  begin
    if expected != VALUES then
      assert line_value = expected "read returns a tile other than the last write";
    endif;
    read_out[p] := false;
    phase := IDLE;
    clear_transfer();
  end;
end;

rule "flush command"
  FLUSHES & phase != IN_RESET & !flushing
==>
begin
  flushing := true;
end;


-- slice: arbitration and serialization
ruleset p: port_t do
  rule "slice takes a transfer"
    phase = IDLE & port_count[p] > 0 & (turn = p | port_count[1 - p] = 0)
  ==>
  begin
    current := port_queue[p][0];
    current_port := p;
    pop_port(p);
    turn := 1 - p;

    if current.op = WRITE then
      latest[current.tile] := current.value;
      if line_valid & line_tile != current.tile & line_dirty then
        start_eviction(line_tile, line_value);
      endif;
      line_valid := true;
      line_tile := current.tile;
      line_dirty := true;
      line_value := current.value;
      if evict_active then
        phase := WRITE_EVICT;
      else
        phase := IDLE;
        clear_transfer();
      endif;
    else
      expected := latest[current.tile];
      if line_valid & line_tile = current.tile then
        phase := RETURNING;
      else
        if line_valid & line_dirty then
          start_eviction(line_tile, line_value);
        endif;
        clear_line();
        need_mode := !mode_valid;
        if mode_valid then
          fill_mode := mode_word[current.tile];
        endif;
        phase := MISS;
      endif;
    endif;
  end;
end;

rule "slice starts a flush"
  flushing & phase = IDLE & port_count[0] = 0 & port_count[1] = 0
==>
begin
  if line_valid & line_dirty then
    start_eviction(line_tile, line_value);
    line_dirty := false;
    phase := FLUSHING;
  else
    flushing := false;
  endif;
end;


-- slice: eviction, one request at a time
rule "slice queues a victim beat"
  (phase = WRITE_EVICT | phase = MISS | phase = FLUSHING) & evict_active
  & evict_sent < beats(form(evict_value)) & request_count < REQUEST_BUFFER
==>
begin
  push_request(WRITE_SLOT, evict_tile, evict_sent, evict_value, RAW, 0);
  evict_sent := evict_sent + 1;
end;

rule "slice queues the victim's mode update"
  (phase = WRITE_EVICT | phase = MISS | phase = FLUSHING) & evict_active
  & evict_sent = beats(form(evict_value)) & request_count < REQUEST_BUFFER
  & (EARLY_MODE_UPDATE | !need_mode)
==>
begin
  push_request(WRITE_MODE, evict_tile, 0, 0, form(evict_value), 0);
  if mode_valid then
    mode_word[evict_tile] := form(evict_value);
  endif;
  finish_eviction();
  if phase = WRITE_EVICT then
    phase := IDLE;
    clear_transfer();
  elsif phase = FLUSHING then
    phase := IDLE;
    flushing := false;
  endif;
end;


-- slice: read miss
rule "slice fetches the mode entry"
  phase = MISS & need_mode & !mode_sent & request_count < REQUEST_BUFFER
==>
begin
  push_request(READ_MODE, current.tile, 0, 0, RAW, 1);
  mode_sent := true;
end;

rule "slice requests the fill"
  phase = MISS & !need_mode & !evict_active & !fill_sent & request_count < REQUEST_BUFFER
==>
begin
  push_request(READ_SLOT, current.tile, 0, 0, RAW, beats(fill_mode));
  fill_sent := true;
end;

rule "slice takes a response beat"
  link_up & response_count > 0
==>
var beat: response_t;
begin
  beat := response_queue[0];
  pop_response();
  if outstanding_count = 0 then
    error "response beat with no read outstanding";
  endif;
  assert beat.kind = outstanding[0].kind & beat.tile = outstanding[0].tile
    "response beat out of order";

  if beat.kind = READ_MODE then
    mode_valid := true;
    mode_word := beat.modes;
    need_mode := false;
    fill_mode := mode_word[current.tile];
    pop_outstanding();
  else
    assert phase = MISS & fill_sent "fill beat outside a miss";
    fill_tokens[fill_beats] := beat.token;
    fill_beats := fill_beats + 1;
    if fill_beats = outstanding[0].length then
      pop_outstanding();
      line_valid := true;
      line_tile := current.tile;
      line_dirty := false;
      if fill_mode = RAW then
        line_value := decode(RAW, fill_tokens[0], fill_tokens[1]);
      else
        line_value := decode(ONE, fill_tokens[0], 0);
      endif;
      phase := RETURNING;
    endif;
  endif;
end;


-- memory-fabric port
rule "slice sends a request beat"
  link_up & credits > 0 & request_count > 0
==>
begin
  assert fabric_count < FABRIC_QUEUE "fabric buffer overflow";
  fabric_queue[fabric_count] := request_buffer[0];
  fabric_queue[fabric_count].epoch := epoch;
  fabric_count := fabric_count + 1;
  credits := credits - 1;
  pop_request();
end;

rule "fabric returns a credit"
  link_up & credits_due > 0
==>
begin
  credits_due := credits_due - 1;
  if credits = CREDITS then
    error "credit beyond the slice's count";
  endif;
  credits := credits + 1;
end;

rule "memory serves a request"
  fabric_count > 0
==>
var request: request_t;
var answer: boolean;
begin
  request := fabric_queue[0];
  pop_fabric();
  switch request.kind
  case WRITE_SLOT:
    memory_slot[request.tile][request.beat] := request.token;
  case WRITE_MODE:
    memory_mode[request.tile] := request.mode;
  endswitch;

  answer := request.epoch = epoch | (LATE_RESPONSES & link_up);
  if answer & (request.kind = READ_SLOT | request.kind = READ_MODE) then
    for b: beat_t do
      if b < request.length then
        assert response_count < RESPONSE_QUEUE "fabric response overflow";
        response_queue[response_count].kind := request.kind;
        response_queue[response_count].tile := request.tile;
        if request.kind = READ_SLOT then
          response_queue[response_count].token := memory_slot[request.tile][b];
        else
          response_queue[response_count].modes := memory_mode;
        endif;
        response_count := response_count + 1;
      endif;
    endfor;
  endif;
  if request.epoch = epoch then
    assert credits_due < CREDITS "fabric owes more credits than it granted";
    credits_due := credits_due + 1;
  endif;
end;


-- core reset and link-up
rule "core reset"
  resets_done < RESETS & phase != IN_RESET
==>
begin
  -- dirty data not yet with the fabric is lost
  for t: tile_t do
    if (line_valid & line_tile = t & line_dirty) | (evict_active & evict_tile = t)
       | buffered_write(t) then
      latest[t] := VALUES;
    endif;
  endfor;
  resets_done := resets_done + 1;

  for p: port_t do
    undefine port_queue[p];
    port_count[p] := 0;
    read_out[p] := false;
  endfor;
  flushing := false;
  phase := IN_RESET;
  turn := 0;
  clear_transfer();
  clear_line();
  mode_valid := false;
  undefine mode_word;
  finish_eviction();
  undefine outstanding;
  outstanding_count := 0;
  credits := 0;
  undefine request_buffer;
  request_count := 0;

  -- link-up falls: responses and credits of earlier requests are cancelled
  link_up := false;
  epoch := epoch + 1;
  undefine response_queue;
  response_count := 0;
  credits_due := 0;
end;

rule "core reset released"
  phase = IN_RESET
==>
begin
  phase := IDLE;
  link_up := true;
  credits_due := CREDITS;
end;


-- properties
invariant "one dirty copy of a tile"
  !(evict_active & line_valid & line_dirty & line_tile = evict_tile);

invariant "memory holds the last write of every tile that has no copy in flight"
  forall t: tile_t do
    latest[t] = VALUES
    | (line_valid & line_tile = t & line_dirty)
    | (evict_active & evict_tile = t)
    | buffered_write(t) | fabric_write(t)
    | decode(memory_mode[t], memory_slot[t][0], memory_slot[t][1]) = latest[t]
  end;

invariant "a clean cached tile matches memory"
  !(line_valid & !line_dirty & phase != IN_RESET & latest[line_tile] != VALUES)
  | line_value = latest[line_tile];

invariant "credits are conserved"
  phase = IN_RESET | credits + credits_due + current_requests() = CREDITS;

liveness "every accepted transfer completes"
  !PROGRESS | phase = IDLE & port_count[0] = 0 & port_count[1] = 0 & !flushing & request_count = 0;
