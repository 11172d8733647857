-- Codec slice pipeline, one rule firing per core cycle.

-- two tiles of two rows share the single way and the single mode word
const
  VALUES: 2;            -- tile contents; 0 is sent raw (a beat a row), others compressed (1 beat)
  ROWS: 2;
  CREDITS: 2;
  REQUEST_BUFFER: 2;
  RESPONSE_BUFFER: 2;
  FABRIC_PIPE: 2;       -- response beats inside the fabric
  PROGRESS: true;

  -- deliberately broken variants, switched on by the make targets that must fail
  EARLY_RELEASE: false;       -- a raw victim's way is reused before its second read
  EARLY_MODE_UPDATE: false;   -- victim's mode update while the mode fetch is outstanding
  OVERLAPPED_VICTIMS: false;  -- next lookup while the previous victim is still being queued

type
  tile_t: 0..1;
  value_t: 0..VALUES;         -- VALUES: corrupt
  token_t: 0..2*VALUES-1;     -- beat in memory: raw row of v is v, compressed v is VALUES+v
  row_t: 0..ROWS-1;
  rows_t: 0..ROWS;
  mode_t: enum { RAW, ONE };
  kind_t: enum { READ_SLOT, READ_MODE, WRITE_SLOT, WRITE_MODE };
  offer_t: enum { NOTHING, READ0, READ1, WRITE0, WRITE1, FLUSH_COMMAND };
  stage_t: enum { IDLE, LOOKUP, HIT, MISS, WRITE_ROWS, FLUSHING, DRAIN };
  mode_state_t: enum { KNOWN, NEEDED, FETCHING };

  stored_t: record
    tile: tile_t;
    value: value_t;
  end;

  transfer_t: record
    write: boolean;
    tile: tile_t;
    value: value_t;
    flush: boolean;
  end;

  request_t: record
    kind: kind_t;
    tile: tile_t;
    beat: row_t;
    token: token_t;
    mode: mode_t;
    length: rows_t;
  end;

  beat_t: record
    kind: kind_t;
    token: token_t;
    modes: array [tile_t] of mode_t;
  end;

var
  -- requester
  read_out: boolean;

  -- control
  stage: stage_t;
  current: transfer_t;
  expected: value_t;
  returned: rows_t;
  hit_row: rows_t;
  write_row: rows_t;

  -- tag of the single way, and the tile store
  tag_valid: boolean;
  tag_tile: tile_t;
  tag_dirty: boolean;
  tag_busy: boolean;
  store: array [row_t] of stored_t;

  -- mode cache
  mode_valid: boolean;
  mode_word: array [tile_t] of mode_t;
  mode_state: mode_state_t;
  fill_mode: mode_t;

  -- victim: encoder, second read of a raw victim, packer
  victim_active: boolean;
  victim_tile: tile_t;
  victim_value: value_t;
  victim_read: rows_t;
  victim_form_known: boolean;
  victim_form: mode_t;
  victim_raw_read: rows_t;
  victim_beats: rows_t;

  -- fill and decoder
  fill_sent: boolean;
  fill_rows: rows_t;

  -- return register
  return_valid: boolean;
  return_row: row_t;
  return_data: stored_t;

  -- memory port
  credits: 0..CREDITS;
  request_buffer: array [0..REQUEST_BUFFER-1] of request_t;
  request_count: 0..REQUEST_BUFFER;
  response_buffer: array [0..RESPONSE_BUFFER-1] of beat_t;
  response_count: 0..RESPONSE_BUFFER;
  reserved: 0..RESPONSE_BUFFER + ROWS;

  -- fabric and memory
  fabric_queue: array [0..CREDITS-1] of request_t;
  fabric_count: 0..CREDITS;
  pipe: array [0..FABRIC_PIPE-1] of beat_t;
  pipe_count: 0..FABRIC_PIPE;
  credits_due: 0..CREDITS;
  memory_slot: array [tile_t] of array [row_t] of token_t;
  memory_mode: array [tile_t] of mode_t;

  -- serialization order
  latest: array [tile_t] of value_t;


function form(value: value_t): mode_t;
begin
  if value = 0 | value = VALUES then return RAW; endif;
  return ONE;
end;

function beats(mode: mode_t): rows_t;
begin
  if mode = RAW then return ROWS; endif;
  return 1;
end;

function raw_token(value: value_t): token_t;
begin
  -- a corrupt row is sent as the raw row of value 0
  if value = VALUES then return 0; endif;
  return value;
end;

function compressed_token(value: value_t): token_t;
begin
  return VALUES + value;
end;

function decode_row(mode: mode_t; token: token_t): value_t;
begin
  if mode = RAW & token < VALUES then return token; endif;
  if mode = ONE & token >= VALUES then return token - VALUES; endif;
  return VALUES;
end;

function memory_value(t: tile_t): value_t;
var value: value_t;
begin
  if memory_mode[t] = ONE then
    return decode_row(ONE, memory_slot[t][0]);
  endif;
  value := decode_row(RAW, memory_slot[t][0]);
  for r: row_t do
    if decode_row(RAW, memory_slot[t][r]) != value then return VALUES; endif;
  endfor;
  return value;
end;

function way_free(): boolean;
begin
  if !victim_active then return true; endif;
  if victim_read < ROWS then return false; endif;
  if EARLY_RELEASE then return true; endif;
  return victim_form_known & (victim_form = ONE | victim_raw_read = ROWS);
end;

function writes_in_flight(t: tile_t): boolean;
begin
  for i: 0..REQUEST_BUFFER-1 do
    if i < request_count then
      if (request_buffer[i].kind = WRITE_SLOT | request_buffer[i].kind = WRITE_MODE)
         & request_buffer[i].tile = t then return true; endif;
    endif;
  endfor;
  for i: 0..CREDITS-1 do
    if i < fabric_count then
      if (fabric_queue[i].kind = WRITE_SLOT | fabric_queue[i].kind = WRITE_MODE)
         & fabric_queue[i].tile = t then return true; endif;
    endif;
  endfor;
  return false;
end;

procedure push_request(kind: kind_t; tile: tile_t; beat: row_t; token: token_t; mode: mode_t; length: rows_t);
begin
  assert request_count < REQUEST_BUFFER "request buffer overflow";
  request_buffer[request_count].kind := kind;
  request_buffer[request_count].tile := tile;
  if kind = WRITE_SLOT then
    request_buffer[request_count].beat := beat;
    request_buffer[request_count].token := token;
  endif;
  if kind = WRITE_MODE then
    request_buffer[request_count].mode := mode;
  endif;
  if kind = READ_SLOT | kind = READ_MODE then
    request_buffer[request_count].length := length;
  endif;
  request_count := request_count + 1;
end;

procedure pop_request();
begin
  for i: 0..REQUEST_BUFFER-1 do
    if i + 1 < request_count then request_buffer[i] := request_buffer[i + 1]; endif;
  endfor;
  request_count := request_count - 1;
  undefine request_buffer[request_count];
end;

procedure pop_response();
begin
  for i: 0..RESPONSE_BUFFER-1 do
    if i + 1 < response_count then response_buffer[i] := response_buffer[i + 1]; endif;
  endfor;
  response_count := response_count - 1;
  undefine response_buffer[response_count];
  reserved := reserved - 1;
end;

procedure finish_victim();
begin
  victim_active := false;
  undefine victim_tile;
  undefine victim_value;
  victim_read := 0;
  victim_form_known := false;
  undefine victim_form;
  victim_raw_read := 0;
  victim_beats := 0;
end;

procedure finish_transfer();
begin
  stage := IDLE;
  undefine current;
  undefine expected;
  returned := 0;
  hit_row := 0;
  write_row := 0;
  mode_state := KNOWN;
  undefine fill_mode;
  fill_sent := false;
  fill_rows := 0;
end;


startstate "cleared mode table, full credits"
begin
  read_out := false;
  finish_transfer();
  tag_valid := false;
  undefine tag_tile;
  tag_dirty := false;
  tag_busy := false;
  undefine store;
  mode_valid := false;
  undefine mode_word;
  finish_victim();
  return_valid := false;
  undefine return_row;
  undefine return_data;
  credits := CREDITS;
  undefine request_buffer;
  request_count := 0;
  undefine response_buffer;
  response_count := 0;
  reserved := 0;
  undefine fabric_queue;
  fabric_count := 0;
  undefine pipe;
  pipe_count := 0;
  credits_due := 0;
  for t: tile_t do
    for r: row_t do memory_slot[t][r] := 0; endfor;
    memory_mode[t] := RAW;
    latest[t] := 0;
  endfor;
end;


ruleset offer: offer_t; value: 0..VALUES-1; take_return: boolean; credit_in: boolean;
        deliver: boolean; serve: boolean do
rule "core cycle"
  (offer = NOTHING | stage = IDLE)
  & (offer != READ0 & offer != READ1 | !read_out)
  & (value = 0 | offer = WRITE0 | offer = WRITE1)
  & (!take_return | return_valid)
  & (!credit_in | credits_due > 0)
  & (!deliver | pipe_count > 0)
  & (!serve | fabric_count > 0)
==>
var store_used: boolean;
var free: boolean;
var pushed: boolean;
var consumed: boolean;
var hit: boolean;
var row: stored_t;
var value_read: value_t;
var request: request_t;
begin
  store_used := false;
  free := way_free();
  pushed := false;
  consumed := false;

  -- return port
  if take_return then
    assert return_row = returned "return rows out of order";
    assert return_data.tile = current.tile "return row of another tile";
    if expected != VALUES then
      assert return_data.value = expected "read returns a tile other than the last write";
    endif;
    return_valid := false;
    returned := returned + 1;
    if returned = ROWS then read_out := false; endif;
  endif;

  -- request buffer to the fabric
  if request_count > 0 & credits > 0 then
    assert fabric_count < CREDITS "fabric buffer overflow";
    fabric_queue[fabric_count] := request_buffer[0];
    fabric_count := fabric_count + 1;
    credits := credits - 1;
    pop_request();
  endif;

  -- mode word from memory
  if response_count > 0 then
    if response_buffer[0].kind = READ_MODE then
      assert mode_state = FETCHING "mode beat with no fetch outstanding";
      mode_valid := true;
      mode_word := response_buffer[0].modes;
      mode_state := KNOWN;
      fill_mode := mode_word[current.tile];
      pop_response();
      consumed := true;
    endif;
  endif;

  -- victim: encoder reads, form, second read of a raw victim, packer
  if victim_active then
    if victim_read < ROWS then
      row := store[victim_read];
      if row.tile != victim_tile then
        value_read := VALUES;
      else
        value_read := row.value;
      endif;
      if victim_read = 0 then
        victim_value := value_read;
      elsif victim_value != value_read then
        victim_value := VALUES;
      endif;
      victim_read := victim_read + 1;
      store_used := true;
    elsif !victim_form_known then
      victim_form_known := true;
      victim_form := form(victim_value);
    elsif victim_form = ONE & victim_beats = 0 then
      if request_count < REQUEST_BUFFER then
        push_request(WRITE_SLOT, victim_tile, 0, compressed_token(victim_value), RAW, 0);
        pushed := true;
        victim_beats := 1;
      endif;
    elsif victim_form = RAW & victim_raw_read < ROWS then
      if request_count < REQUEST_BUFFER then
        row := store[victim_raw_read];
        if row.tile != victim_tile then
          value_read := VALUES;
        else
          value_read := row.value;
        endif;
        push_request(WRITE_SLOT, victim_tile, victim_raw_read, raw_token(value_read), RAW, 0);
        pushed := true;
        store_used := true;
        victim_raw_read := victim_raw_read + 1;
        victim_beats := victim_beats + 1;
      endif;
    elsif request_count < REQUEST_BUFFER & (EARLY_MODE_UPDATE | mode_state = KNOWN) then
      push_request(WRITE_MODE, victim_tile, 0, 0, victim_form, 0);
      pushed := true;
      if mode_valid then
        mode_word[victim_tile] := victim_form;
      endif;
      finish_victim();
      if stage = FLUSHING then
        finish_transfer();
      endif;
    endif;
  endif;

  -- read miss: mode fetch and fill request
  if stage = MISS & !pushed & request_count < REQUEST_BUFFER then
    if mode_state = NEEDED & reserved < RESPONSE_BUFFER then
      push_request(READ_MODE, current.tile, 0, 0, RAW, 1);
      pushed := true;
      reserved := reserved + 1;
      mode_state := FETCHING;
    elsif mode_state = KNOWN & !fill_sent
          & reserved + beats(fill_mode) <= RESPONSE_BUFFER then
      push_request(READ_SLOT, current.tile, 0, 0, RAW, beats(fill_mode));
      pushed := true;
      reserved := reserved + beats(fill_mode);
      fill_sent := true;
    endif;
  endif;

  -- decoder writes a row and returns it
  if stage = MISS & fill_sent & fill_rows < ROWS & response_count > 0 & !consumed
     & !store_used & free & !return_valid then
    assert response_buffer[0].kind = READ_SLOT "fill beat of the wrong kind";
    store[fill_rows].tile := current.tile;
    store[fill_rows].value := decode_row(fill_mode, response_buffer[0].token);
    store_used := true;
    return_valid := true;
    return_row := fill_rows;
    return_data := store[fill_rows];
    if fill_mode = RAW | fill_rows = ROWS - 1 then
      pop_response();
    endif;
    fill_rows := fill_rows + 1;
    if fill_rows = ROWS then
      tag_busy := false;
      stage := DRAIN;
    endif;
  endif;

  -- read hit
  if stage = HIT & !store_used & !return_valid then
    return_valid := true;
    return_row := hit_row;
    return_data := store[hit_row];
    store_used := true;
    hit_row := hit_row + 1;
    if hit_row = ROWS then stage := DRAIN; endif;
  endif;

  -- write beats, without a gap once the first is taken
  if stage = WRITE_ROWS & (write_row > 0 | free) then
    assert !store_used "write beat without a tile-store access";
    store[write_row].tile := current.tile;
    store[write_row].value := current.value;
    store_used := true;
    write_row := write_row + 1;
    if write_row = ROWS then finish_transfer(); endif;
  endif;

  if stage = DRAIN & returned = ROWS then
    finish_transfer();
  endif;

  -- tag lookup and serialization
  if stage = LOOKUP & (OVERLAPPED_VICTIMS | !victim_active) then
    if current.flush then
      if tag_valid & tag_dirty then
        victim_active := true;
        victim_tile := tag_tile;
        tag_dirty := false;
        stage := FLUSHING;
      else
        finish_transfer();
      endif;
    else
      hit := tag_valid & tag_tile = current.tile;
      assert !(hit & tag_busy) "lookup sees a busy tag";
      if !hit & tag_valid & tag_dirty then
        victim_active := true;
        victim_tile := tag_tile;
      endif;
      if current.write then
        latest[current.tile] := current.value;
        tag_valid := true;
        tag_tile := current.tile;
        tag_dirty := true;
        stage := WRITE_ROWS;
      else
        expected := latest[current.tile];
        if hit then
          stage := HIT;
        else
          tag_valid := true;
          tag_tile := current.tile;
          tag_dirty := false;
          tag_busy := true;
          if mode_valid then
            mode_state := KNOWN;
            fill_mode := mode_word[current.tile];
          else
            mode_state := NEEDED;
          endif;
          stage := MISS;
        endif;
      endif;
    endif;
  endif;

  -- request interface
  if offer != NOTHING then
    current.flush := offer = FLUSH_COMMAND;
    current.write := offer = WRITE0 | offer = WRITE1;
    current.tile := (offer = READ1 | offer = WRITE1) ? 1 : 0;
    if current.write then current.value := value; endif;
    if offer = READ0 | offer = READ1 then read_out := true; endif;
    stage := LOOKUP;
  endif;

  -- fabric
  if credit_in then
    credits_due := credits_due - 1;
    assert credits < CREDITS "credit beyond the slice's count";
    credits := credits + 1;
  endif;

  if deliver then
    if response_count = RESPONSE_BUFFER then
      error "response beat with no room in the response buffer";
    endif;
    response_buffer[response_count] := pipe[0];
    response_count := response_count + 1;
    for i: 0..FABRIC_PIPE-1 do
      if i + 1 < pipe_count then pipe[i] := pipe[i + 1]; endif;
    endfor;
    pipe_count := pipe_count - 1;
    undefine pipe[pipe_count];
  endif;

  if serve then
    request := fabric_queue[0];
    for i: 0..CREDITS-1 do
      if i + 1 < fabric_count then fabric_queue[i] := fabric_queue[i + 1]; endif;
    endfor;
    fabric_count := fabric_count - 1;
    undefine fabric_queue[fabric_count];
    switch request.kind
    case WRITE_SLOT:
      memory_slot[request.tile][request.beat] := request.token;
    case WRITE_MODE:
      memory_mode[request.tile] := request.mode;
    case READ_MODE:
      assert pipe_count < FABRIC_PIPE "fabric response overflow";
      pipe[pipe_count].kind := READ_MODE;
      pipe[pipe_count].modes := memory_mode;
      pipe_count := pipe_count + 1;
    case READ_SLOT:
      for r: row_t do
        if r < request.length then
          assert pipe_count < FABRIC_PIPE "fabric response overflow";
          pipe[pipe_count].kind := READ_SLOT;
          pipe[pipe_count].token := memory_slot[request.tile][r];
          pipe_count := pipe_count + 1;
        endif;
      endfor;
    endswitch;
    credits_due := credits_due + 1;
  endif;
end;
end;


invariant "one dirty copy of a tile"
  !(victim_active & tag_valid & tag_dirty & tag_tile = victim_tile);

invariant "memory holds the last write of every tile that has no copy in flight"
  forall t: tile_t do
    (tag_valid & tag_tile = t & tag_dirty)
    | (victim_active & victim_tile = t)
    | writes_in_flight(t)
    | memory_value(t) = latest[t]
  end;

invariant "credits are conserved"
  credits + credits_due + fabric_count = CREDITS;

liveness "every accepted transfer completes"
  !PROGRESS | stage = IDLE & !victim_active & request_count = 0 & !read_out;
