const
  WAYS : 2;
  ENTRIES : 3;
  GRADIENTS : 2;
  FILL_DEPTH : 2;
  PENDING_DEPTH : 1;
  ENGINE_DEPTH : 1;
  ROW_LIMIT : 3;
  TOTAL_LIMIT : 6;

  -- integration and slice rules, cleared one at a time to show that each is needed
  ENGINE_WRITEBACK_FREE : true;
  ENGINE_WRITEBACK_FIRST : true;
  SLICE_HOLD_MISS : true;

type
  row_t : scalarset(4);
  way_t : scalarset(WAYS);
  entry_t : scalarset(ENTRIES);
  value_t : 0..ROW_LIMIT;
  parked_t : 0..GRADIENTS;
  kind_t : enum { MISS, WRITEBACK };

  way_state : record
    valid : boolean;
    dirty : boolean;
    row : row_t;
    value : value_t;
  end;

  entry_state : record
    open : boolean;
    requested : boolean;
    installed : boolean;
    row : row_t;
    parked : parked_t;
    way : way_t;
  end;

  copy : record
    row : row_t;
    value : value_t;
  end;

  request : record
    kind : kind_t;
    row : row_t;
    value : value_t;
  end;

var
  ways : array [way_t] of way_state;
  entries : array [entry_t] of entry_state;

  fill_queue : array [0..FILL_DEPTH-1] of copy;
  fill_count : 0..FILL_DEPTH;
  pending : array [0..PENDING_DEPTH-1] of copy;
  pending_count : 0..PENDING_DEPTH;

  engine : array [0..ENGINE_DEPTH-1] of request;
  engine_count : 0..ENGINE_DEPTH;
  buffer_full : boolean;
  buffer : copy;
  memory : array [row_t] of value_t;

  applied : array [row_t] of value_t;
  total : 0..TOTAL_LIMIT;

-- lookups into the tables

function cached(r : row_t) : boolean;
begin
  for w : way_t do
    if ways[w].valid then
      if ways[w].row = r then return true; end;
    end;
  end;
  return false;
end;

function has_entry(r : row_t) : boolean;
begin
  for e : entry_t do
    if entries[e].open then
      if entries[e].row = r then return true; end;
    end;
  end;
  return false;
end;

function replays(r : row_t) : parked_t;
begin
  for e : entry_t do
    if entries[e].open then
      if entries[e].row = r & entries[e].installed then return entries[e].parked; end;
    end;
  end;
  return 0;
end;

function replaying(w : way_t) : boolean;
begin
  for e : entry_t do
    if entries[e].open then
      if entries[e].installed & entries[e].parked > 0 then
        if entries[e].way = w then return true; end;
      end;
    end;
  end;
  return false;
end;

function owed(r : row_t) : boolean;
begin
  for i : 0..PENDING_DEPTH-1 do
    if i < pending_count then
      if pending[i].row = r then return true; end;
    end;
  end;
  return false;
end;

function fetching(r : row_t) : boolean;
begin
  for i : 0..ENGINE_DEPTH-1 do
    if i < engine_count then
      if engine[i].kind = MISS & engine[i].row = r then return true; end;
    end;
  end;
  for i : 0..FILL_DEPTH-1 do
    if i < fill_count then
      if fill_queue[i].row = r then return true; end;
    end;
  end;
  return false;
end;

-- newest copy outside the cache: later copies override earlier ones
function home(r : row_t) : value_t;
var value : value_t;
begin
  value := memory[r];
  if buffer_full then
    if buffer.row = r then value := buffer.value; end;
  end;
  for i : 0..ENGINE_DEPTH-1 do
    if i < engine_count then
      if engine[i].kind = WRITEBACK & engine[i].row = r then value := engine[i].value; end;
    end;
  end;
  for i : 0..PENDING_DEPTH-1 do
    if i < pending_count then
      if pending[i].row = r then value := pending[i].value; end;
    end;
  end;
  return value;
end;

function quiet() : boolean;
begin
  for e : entry_t do
    if entries[e].open then return false; end;
  end;
  return fill_count = 0 & pending_count = 0 & engine_count = 0 & !buffer_full;
end;

-- queues

procedure push_pending(r : row_t; value : value_t);
begin
  pending[pending_count].row := r;
  pending[pending_count].value := value;
  pending_count := pending_count + 1;
end;

procedure pop_pending();
begin
  for i : 0..PENDING_DEPTH-1 do
    if i + 1 < pending_count then pending[i] := pending[i + 1]; end;
  end;
  pending_count := pending_count - 1;
  undefine pending[pending_count];
end;

procedure push_engine(kind : kind_t; r : row_t; value : value_t);
begin
  engine[engine_count].kind := kind;
  engine[engine_count].row := r;
  if kind = WRITEBACK then
    engine[engine_count].value := value;
  end;
  engine_count := engine_count + 1;
end;

procedure pop_engine();
begin
  for i : 0..ENGINE_DEPTH-1 do
    if i + 1 < engine_count then engine[i] := engine[i + 1]; end;
  end;
  engine_count := engine_count - 1;
  undefine engine[engine_count];
end;

procedure pop_fill();
begin
  for i : 0..FILL_DEPTH-1 do
    if i + 1 < fill_count then fill_queue[i] := fill_queue[i + 1]; end;
  end;
  fill_count := fill_count - 1;
  undefine fill_queue[fill_count];
end;

procedure close_entry(e : entry_t);
begin
  undefine entries[e];
  entries[e].open := false;
end;

startstate "reset"
begin
  for w : way_t do
    undefine ways[w];
    ways[w].valid := false;
  end;
  for e : entry_t do
    close_entry(e);
  end;
  undefine fill_queue;
  fill_count := 0;
  undefine pending;
  pending_count := 0;
  undefine engine;
  engine_count := 0;
  undefine buffer;
  buffer_full := false;
  for r : row_t do
    memory[r] := 0;
    applied[r] := 0;
  end;
  total := 0;
end;

-- stream updates

ruleset r : row_t do
  rule "update hits"
    total < TOTAL_LIMIT & applied[r] < ROW_LIMIT & cached(r) & replays(r) = 0
  ==>
  begin
    for w : way_t do
      if ways[w].valid then
        if ways[w].row = r then
          ways[w].value := ways[w].value + 1;
          ways[w].dirty := true;
        end;
      end;
    end;
    applied[r] := applied[r] + 1;
    total := total + 1;
  end;

  ruleset e : entry_t do
    rule "update joins an entry"
      total < TOTAL_LIMIT & applied[r] < ROW_LIMIT & entries[e].open
      & entries[e].row = r & !entries[e].installed & entries[e].parked < GRADIENTS
    ==>
    begin
      entries[e].parked := entries[e].parked + 1;
      applied[r] := applied[r] + 1;
      total := total + 1;
    end;

    rule "update opens an entry"
      total < TOTAL_LIMIT & applied[r] < ROW_LIMIT & !entries[e].open & !cached(r) & !has_entry(r)
    ==>
    begin
      entries[e].open := true;
      entries[e].requested := false;
      entries[e].installed := false;
      entries[e].row := r;
      entries[e].parked := 1;
      applied[r] := applied[r] + 1;
      total := total + 1;
    end;
  end;
end;

-- miss link

ruleset e : entry_t do
  rule "miss request accepted"
    entries[e].open & !entries[e].requested & engine_count < ENGINE_DEPTH
    & (!SLICE_HOLD_MISS | !owed(entries[e].row))
  ==>
  begin
    if fetching(entries[e].row) then
      error "second miss request for a row";
    end;
    entries[e].requested := true;
    push_engine(MISS, entries[e].row, 0);
  end;
end;

-- fill link

rule "fill accepted"
  engine_count > 0 & engine[0].kind = MISS & fill_count < FILL_DEPTH
  & (!ENGINE_WRITEBACK_FIRST | !buffer_full | buffer.row != engine[0].row)
==>
var found : boolean;
begin
  found := false;
  for e : entry_t do
    if entries[e].open then
      if entries[e].row = engine[0].row & entries[e].requested & !entries[e].installed then
        found := true;
      end;
    end;
  end;
  if !found then
    error "fill for a row without an open miss";
  end;
  fill_queue[fill_count].row := engine[0].row;
  fill_queue[fill_count].value := memory[engine[0].row];
  fill_count := fill_count + 1;
  pop_engine();
end;

-- promote needs room in the write-back pending table because the victim is chosen in the lookup

ruleset w : way_t do
  rule "promote"
    fill_count > 0 & pending_count < PENDING_DEPTH & !replaying(w)
  ==>
  var r : row_t;
  begin
    r := fill_queue[0].row;
    for e : entry_t do
      if entries[e].open then
        if entries[e].row = r & !entries[e].installed then
          if fill_queue[0].value + entries[e].parked != applied[r] then
            error "fill does not carry the newest data";
          end;
          if ways[w].valid then
            if ways[w].dirty then
              push_pending(ways[w].row, ways[w].value);
            end;
          end;
          ways[w].valid := true;
          ways[w].dirty := true;
          ways[w].row := r;
          ways[w].value := fill_queue[0].value + 1;
          entries[e].installed := true;
          entries[e].way := w;
          entries[e].parked := entries[e].parked - 1;
          if entries[e].parked = 0 then
            close_entry(e);
          end;
        end;
      end;
    end;
    pop_fill();
  end;
end;

ruleset e : entry_t do
  rule "replay"
    entries[e].open & entries[e].installed & entries[e].parked > 0
  ==>
  begin
    ways[entries[e].way].value := ways[entries[e].way].value + 1;
    entries[e].parked := entries[e].parked - 1;
    if entries[e].parked = 0 then
      close_entry(e);
    end;
  end;
end;

ruleset w : way_t do
  rule "flush step"
    ways[w].valid & ways[w].dirty & !has_entry(ways[w].row) & pending_count < PENDING_DEPTH
  ==>
  begin
    push_pending(ways[w].row, ways[w].value);
    ways[w].dirty := false;
  end;
end;

-- write-back link

rule "write-back accepted into the engine queue"
  !ENGINE_WRITEBACK_FREE & pending_count > 0 & engine_count < ENGINE_DEPTH
==>
begin
  if fetching(pending[0].row) then
    error "write-back of a row that is being fetched";
  end;
  push_engine(WRITEBACK, pending[0].row, pending[0].value);
  pop_pending();
end;

rule "write-back accepted into the write buffer"
  ENGINE_WRITEBACK_FREE & pending_count > 0 & !buffer_full
==>
begin
  if fetching(pending[0].row) then
    error "write-back of a row that is being fetched";
  end;
  buffer_full := true;
  buffer := pending[0];
  pop_pending();
end;

rule "engine writes memory from its queue"
  engine_count > 0 & engine[0].kind = WRITEBACK
==>
begin
  memory[engine[0].row] := engine[0].value;
  pop_engine();
end;

rule "engine writes memory from its buffer"
  buffer_full
==>
begin
  memory[buffer.row] := buffer.value;
  undefine buffer;
  buffer_full := false;
end;

rule "idle"
  quiet()
==>
begin
end;

-- ownership

invariant "a row in at most one way"
  forall a : way_t do forall b : way_t do
    (a != b & ways[a].valid & ways[b].valid) -> ways[a].row != ways[b].row
  end end;

invariant "a row in at most one entry"
  forall a : entry_t do forall b : entry_t do
    (a != b & entries[a].open & entries[b].open) -> entries[a].row != entries[b].row
  end end;

invariant "a missing row is not cached"
  forall e : entry_t do
    (entries[e].open & !entries[e].installed) -> !cached(entries[e].row)
  end;

invariant "an installed entry owns its way"
  forall e : entry_t do
    (entries[e].open & entries[e].installed)
      -> (ways[entries[e].way].valid & ways[entries[e].way].row = entries[e].row)
  end;

-- data

invariant "cached data is the newest"
  forall w : way_t do
    ways[w].valid -> ways[w].value + replays(ways[w].row) = applied[ways[w].row]
  end;

invariant "clean data matches home"
  forall w : way_t do
    (ways[w].valid & !ways[w].dirty) -> home(ways[w].row) = ways[w].value
  end;

invariant "home data is the newest"
  forall r : row_t do
    (!cached(r) & !has_entry(r)) -> home(r) = applied[r]
  end;

invariant "fills carry the newest data"
  forall e : entry_t do
    (entries[e].open & !entries[e].installed & fill_count > 0)
      -> (fill_queue[0].row != entries[e].row
          | fill_queue[0].value + entries[e].parked = applied[entries[e].row])
  end;

liveness "every transfer completes"
  quiet();

-- cases that the run must reach

cover "a promote waits for room in the pending table"
  fill_count = FILL_DEPTH & pending_count = PENDING_DEPTH;

cover "a fill waits for room in the fill queue"
  fill_count = FILL_DEPTH & engine_count > 0 & engine[0].kind = MISS;

cover "a miss request waits for a write-back of its row"
  exists e : entry_t do entries[e].open & !entries[e].requested & owed(entries[e].row) end;

cover "a row is fetched again after its write-back"
  buffer_full & fetching(buffer.row);
