const
  WAYS : 2;
  ENTRIES : 3;
  BUFFER : 4;
  FILL_DEPTH : 2;
  EVICT_DEPTH : 1;
  PENDING_DEPTH : 2;
  ROW_OPS : 4;
  COUNTER_MAX : 3;
  ROW_LIMIT : 3;
  TOTAL_LIMIT : 4;
  FLUSH_LIMIT : 1;

  -- rules under test, cleared one at a time to reproduce their counterexamples
  STALL_BEHIND_PROMOTE : true;
  HOLD_MISS : true;
  FLUSH_DRAIN : true;

type
  row_t : scalarset(4);
  way_t : 0..WAYS-1;
  entry_t : scalarset(ENTRIES);
  value_t : 0..ROW_LIMIT;
  seq_t : 1..ROW_LIMIT;
  list_t : 0..ROW_LIMIT;
  counter_t : 0..COUNTER_MAX;
  lookup_kind : enum { UPDATE, PROMOTE, REPLAY, FLUSH, MARK };
  row_op_kind : enum { ADD, INSTALL, EVICT };
  flush_phase : enum { IDLE, DRAIN, WALK, SETTLE };

  way_state : record
    valid : boolean;
    dirty : boolean;
    row : row_t;
    counter : counter_t;
  end;
  set_state : array [way_t] of way_state;

  lookup : record
    valid : boolean;
    kind : lookup_kind;
    row : row_t;
    seq : seq_t;
    entry : entry_t;
    value : value_t;
  end;

  entry_state : record
    open : boolean;
    requested : boolean;
    installed : boolean;
    marked : boolean;
    row : row_t;
    count : list_t;
    list : array [0..ROW_LIMIT-1] of seq_t;
    way : way_t;
  end;

  pending_state : record
    valid : boolean;
    read : boolean;
    flush : boolean;
    row : row_t;
    way : way_t;
  end;

  row_op : record
    kind : row_op_kind;
    way : way_t;
    row : row_t;
    seq : seq_t;
    value : value_t;
  end;

  copy : record
    row : row_t;
    value : value_t;
  end;

var
  -- tag store, L1, W and W2
  ram : set_state;
  l1 : lookup;
  l1_from_w : boolean;
  l1_from_w2 : boolean;
  l1_read_unknown : boolean;
  l1_read : set_state;
  w_valid : boolean;
  w : set_state;
  w2_valid : boolean;
  w2 : set_state;
  newest : set_state;

  -- miss control
  entries : array [entry_t] of entry_state;
  pending : array [0..PENDING_DEPTH-1] of pending_state;
  mark_due : array [row_t] of boolean;

  -- row store and queues
  row_ops : array [0..ROW_OPS-1] of row_op;
  row_op_count : 0..ROW_OPS;
  slot_value : array [way_t] of value_t;
  slot_row : array [way_t] of row_t;
  evicts : array [0..EVICT_DEPTH-1] of copy;
  evict_count : 0..EVICT_DEPTH;
  fills : array [0..FILL_DEPTH-1] of copy;
  fill_count : 0..FILL_DEPTH;

  -- stream input and flush
  head_valid : boolean;
  head_row : row_t;
  head_seq : seq_t;
  head_before_flush : boolean;
  phase : flush_phase;
  walk_done : boolean;
  flushes_left : 0..FLUSH_LIMIT;
  before_flush : array [row_t] of value_t;

  -- DMA engine and ghost counts
  requested : array [row_t] of boolean;
  memory : array [row_t] of value_t;
  applied : array [row_t] of value_t;
  total : 0..TOTAL_LIMIT;

-- helpers

function same_set(a : set_state; b : set_state) : boolean;
begin
  for x : way_t do
    if a[x].valid != b[x].valid then return false; end;
    if a[x].valid then
      if a[x].dirty != b[x].dirty | a[x].row != b[x].row | a[x].counter != b[x].counter then
        return false;
      end;
    end;
  end;
  return true;
end;

function open_entry(r : row_t) : boolean;
begin
  for e : entry_t do
    if entries[e].open then
      if entries[e].row = r then return true; end;
    end;
  end;
  return false;
end;

function installed_entry(r : row_t) : boolean;
begin
  for e : entry_t do
    if entries[e].open then
      if entries[e].row = r & entries[e].installed then return true; end;
    end;
  end;
  return false;
end;

function replaying_slot(x : way_t) : boolean;
begin
  for e : entry_t do
    if entries[e].open then
      if entries[e].installed then
        if entries[e].way = x then return true; end;
      end;
    end;
  end;
  return false;
end;

function read_pending(x : way_t) : boolean;
begin
  for i : 0..PENDING_DEPTH-1 do
    if pending[i].valid then
      if !pending[i].read & pending[i].way = x then return true; end;
    end;
  end;
  return false;
end;

function eligible(x : way_t) : boolean;
begin
  return !replaying_slot(x) & !read_pending(x);
end;

function owed(r : row_t) : boolean;
begin
  for i : 0..PENDING_DEPTH-1 do
    if pending[i].valid then
      if pending[i].row = r then return true; end;
    end;
  end;
  return false;
end;

function free_entries() : 0..ENTRIES;
var n : 0..ENTRIES;
begin
  n := 0;
  for e : entry_t do
    if !entries[e].open then n := n + 1; end;
  end;
  return n;
end;

function parked() : 0..ENTRIES * ROW_LIMIT;
var n : 0..ENTRIES * ROW_LIMIT;
begin
  n := 0;
  for e : entry_t do
    if entries[e].open then n := n + entries[e].count; end;
  end;
  return n;
end;

function free_pending() : 0..PENDING_DEPTH;
var n : 0..PENDING_DEPTH;
begin
  n := 0;
  for i : 0..PENDING_DEPTH-1 do
    if !pending[i].valid then n := n + 1; end;
  end;
  return n;
end;

function writebacks_in_l1() : 0..WAYS;
begin
  if l1.valid then
    switch l1.kind
    case PROMOTE, MARK: return 1;
    case FLUSH: return WAYS;
    else return 0;
    end;
  end;
  return 0;
end;

function row_ops_of(kind : lookup_kind) : 0..WAYS + 1;
begin
  switch kind
  case PROMOTE: return 2;
  case FLUSH: return WAYS;
  else return 1;
  end;
end;

function row_op_room(kind : lookup_kind) : boolean;
var reserved : 0..WAYS + 1;
begin
  reserved := 0;
  if l1.valid then reserved := row_ops_of(l1.kind); end;
  return row_op_count + reserved + row_ops_of(kind) <= ROW_OPS;
end;

function promote_in_l1(r : row_t) : boolean;
begin
  if l1.valid then
    if l1.kind = PROMOTE then
      if l1.row = r then return true; end;
    end;
  end;
  return false;
end;

function quiet() : boolean;
begin
  for e : entry_t do
    if entries[e].open then return false; end;
  end;
  for r : row_t do
    if requested[r] | mark_due[r] then return false; end;
  end;
  return !head_valid & !l1.valid & !w_valid & !w2_valid & row_op_count = 0 & evict_count = 0
         & fill_count = 0 & free_pending() = PENDING_DEPTH & phase = IDLE;
end;

procedure push_row_op(kind : row_op_kind; x : way_t; r : row_t; seq : seq_t; value : value_t);
begin
  if row_op_count = ROW_OPS then
    error "row store queue overflow";
  end;
  row_ops[row_op_count].kind := kind;
  row_ops[row_op_count].way := x;
  row_ops[row_op_count].row := r;
  if kind != EVICT then
    row_ops[row_op_count].seq := seq;
  end;
  if kind = INSTALL then
    row_ops[row_op_count].value := value;
  end;
  row_op_count := row_op_count + 1;
end;

procedure pop_row_op();
begin
  for i : 0..ROW_OPS-1 do
    if i + 1 < row_op_count then row_ops[i] := row_ops[i + 1]; end;
  end;
  row_op_count := row_op_count - 1;
  undefine row_ops[row_op_count];
end;

procedure add_pending(r : row_t; x : way_t);
var placed : boolean;
begin
  placed := false;
  for i : 0..PENDING_DEPTH-1 do
    if !placed & !pending[i].valid then
      pending[i].valid := true;
      pending[i].read := false;
      pending[i].flush := false;
      pending[i].row := r;
      pending[i].way := x;
      placed := true;
    end;
  end;
  if !placed then
    error "write-back pending table overflow";
  end;
end;

procedure close_entry(e : entry_t);
begin
  if entries[e].marked then
    mark_due[entries[e].row] := true;
  end;
  undefine entries[e];
  entries[e].open := false;
end;

procedure count_hit(var s : set_state; x : way_t);
begin
  if s[x].counter = COUNTER_MAX then
    for y : way_t do
      if s[y].valid then s[y].counter := s[y].counter / 2; end;
    end;
  end;
  s[x].counter := s[x].counter + 1;
  s[x].dirty := true;
end;

procedure write_back_way(var s : set_state; x : way_t);
begin
  add_pending(s[x].row, x);
  push_row_op(EVICT, x, s[x].row, 1, 0);
  s[x].dirty := false;
end;

startstate "reset"
begin
  undefine ram;
  for x : way_t do ram[x].valid := false; end;
  newest := ram;
  undefine l1;
  l1.valid := false;
  l1_from_w := false;
  l1_from_w2 := false;
  l1_read_unknown := false;
  undefine l1_read;
  w_valid := false;
  undefine w;
  w2_valid := false;
  undefine w2;

  for e : entry_t do
    undefine entries[e];
    entries[e].open := false;
  end;
  for i : 0..PENDING_DEPTH-1 do
    undefine pending[i];
    pending[i].valid := false;
  end;
  undefine row_ops;
  row_op_count := 0;
  undefine slot_value;
  undefine slot_row;
  undefine evicts;
  evict_count := 0;
  undefine fills;
  fill_count := 0;

  head_valid := false;
  undefine head_row;
  undefine head_seq;
  head_before_flush := false;
  phase := IDLE;
  walk_done := false;
  flushes_left := FLUSH_LIMIT;

  for r : row_t do
    mark_due[r] := false;
    requested[r] := false;
    memory[r] := 0;
    applied[r] := 0;
  end;
  undefine before_flush;
  total := 0;
end;

-- environment

ruleset r : row_t do
  rule "stream offers an update"
    !head_valid & total < TOTAL_LIMIT & applied[r] < ROW_LIMIT
  ==>
  begin
    head_valid := true;
    head_row := r;
    head_seq := applied[r] + 1;
    applied[r] := applied[r] + 1;
    total := total + 1;
  end;

  rule "engine returns a fill"
    requested[r] & fill_count < FILL_DEPTH
  ==>
  var expected : boolean;
  begin
    expected := false;
    for e : entry_t do
      if entries[e].open then
        if entries[e].row = r & entries[e].requested & !entries[e].installed then expected := true; end;
      end;
    end;
    if !expected then
      error "fill for a row without an open miss";
    end;
    fills[fill_count].row := r;
    fills[fill_count].value := memory[r];
    fill_count := fill_count + 1;
    requested[r] := false;
  end;
end;

ruleset e : entry_t do
  rule "miss request accepted"
    entries[e].open & !entries[e].requested & (!HOLD_MISS | !owed(entries[e].row))
  ==>
  begin
    if requested[entries[e].row] then
      error "second miss request for a row";
    end;
    entries[e].requested := true;
    requested[entries[e].row] := true;
  end;
end;

rule "write-back accepted"
  evict_count > 0
==>
var found : boolean;
begin
  found := false;
  for i : 0..PENDING_DEPTH-1 do
    if !found & pending[i].valid then
      if pending[i].read & pending[i].row = evicts[0].row then
        undefine pending[i];
        pending[i].valid := false;
        found := true;
      end;
    end;
  end;
  if !found then
    error "write-back without a pending entry";
  end;
  memory[evicts[0].row] := evicts[0].value;
  for i : 0..EVICT_DEPTH-1 do
    if i + 1 < evict_count then evicts[i] := evicts[i + 1]; end;
  end;
  evict_count := evict_count - 1;
  undefine evicts[evict_count];
end;

rule "flush started"
  phase = IDLE & flushes_left > 0
==>
begin
  flushes_left := flushes_left - 1;
  phase := DRAIN;
  walk_done := false;
  head_before_flush := head_valid;
  before_flush := applied;
end;

-- one core cycle

rule "clock"
  true
==>
var
  grant : lookup;
  source : set_state;
  result : set_state;
  victim : way_t;
  found : boolean;
  hit_way : way_t;
  hit : boolean;
  ops_before : 0..ROW_OPS;
  stream_blocked : boolean;
  need : 0..WAYS;
begin
  -- L0 arbitration from registered state
  undefine grant;
  grant.valid := false;
  need := writebacks_in_l1();

  if fill_count > 0 & row_op_room(PROMOTE) & free_pending() >= 1 + need & !promote_in_l1(fills[0].row) then
    found := false;
    for x : way_t do
      if eligible(x) then found := true; end;
    end;
    if found then
      grant.valid := true;
      grant.kind := PROMOTE;
      grant.row := fills[0].row;
      grant.value := fills[0].value;
      for e : entry_t do
        if entries[e].open then
          if entries[e].row = fills[0].row & !entries[e].installed then
            grant.entry := e;
            grant.seq := entries[e].list[0];
          end;
        end;
      end;
    end;
  end;

  if !grant.valid & row_op_room(REPLAY) then
    for e : entry_t do
      if !grant.valid & entries[e].open then
        if entries[e].installed & entries[e].count > 0 then
          grant.valid := true;
          grant.kind := REPLAY;
          grant.entry := e;
          grant.row := entries[e].row;
          grant.seq := entries[e].list[0];
        end;
      end;
    end;
  end;

  if !grant.valid & head_valid & row_op_room(UPDATE) then
    stream_blocked := installed_entry(head_row);
    if STALL_BEHIND_PROMOTE & promote_in_l1(head_row) then
      stream_blocked := true;
    end;
    if l1.valid then
      if l1.kind = UPDATE then
        if free_entries() < 2 | parked() + 2 > BUFFER then stream_blocked := true; end;
      end;
    end;
    if free_entries() < 1 | parked() + 1 > BUFFER then stream_blocked := true; end;
    if !stream_blocked then
      grant.valid := true;
      grant.kind := UPDATE;
      grant.row := head_row;
      grant.seq := head_seq;
    end;
  end;

  if !grant.valid & phase = WALK & !walk_done & row_op_room(FLUSH) & free_pending() >= WAYS + need then
    grant.valid := true;
    grant.kind := FLUSH;
  end;

  if !grant.valid & row_op_room(MARK) & free_pending() >= 1 + need then
    for r : row_t do
      if !grant.valid & mark_due[r] then
        grant.valid := true;
        grant.kind := MARK;
        grant.row := r;
      end;
    end;
  end;

  -- L1: newest copy of the set, then the set-state update
  ops_before := row_op_count;
  if l1.valid then
    if l1_from_w then
      source := w;
    elsif l1_from_w2 then
      source := w2;
    else
      if l1_read_unknown then
        error "lookup used a tag read that met a write";
      end;
      source := l1_read;
    end;
    if !same_set(source, newest) then
      error "lookup did not see the newest set state";
    end;
    result := source;

    hit := false;
    for x : way_t do
      if result[x].valid then
        if (l1.kind = UPDATE | l1.kind = REPLAY | l1.kind = MARK) & result[x].row = l1.row then
          hit := true;
          hit_way := x;
        end;
      end;
    end;

    switch l1.kind
    case UPDATE:
      if hit then
        if open_entry(l1.row) then
          error "stream update hit a row that still has parked gradients";
        end;
        count_hit(result, hit_way);
        push_row_op(ADD, hit_way, l1.row, l1.seq, 0);
      else
        found := false;
        for e : entry_t do
          if !found & entries[e].open then
            if entries[e].row = l1.row then
              if entries[e].installed then
                error "stream update missed a row that is installed";
              end;
              entries[e].list[entries[e].count] := l1.seq;
              entries[e].count := entries[e].count + 1;
              found := true;
            end;
          end;
        end;
        for e : entry_t do
          if !found & !entries[e].open then
            entries[e].open := true;
            entries[e].requested := false;
            entries[e].installed := false;
            entries[e].marked := false;
            entries[e].row := l1.row;
            entries[e].count := 1;
            entries[e].list[0] := l1.seq;
            found := true;
          end;
        end;
        if !found then
          error "granted update found no miss entry";
        end;
      end;

    case REPLAY:
      if !hit then
        error "replay missed its row";
      end;
      if entries[l1.entry].way != hit_way then
        error "replay found its row in another way";
      end;
      count_hit(result, hit_way);
      push_row_op(ADD, hit_way, l1.row, l1.seq, 0);
      if entries[l1.entry].count = 0 then
        close_entry(l1.entry);
      end;

    case PROMOTE:
      found := false;
      for x : way_t do
        if !found & eligible(x) & !result[x].valid then
          victim := x;
          found := true;
        end;
      end;
      for x : way_t do
        if eligible(x) & result[x].valid then
          if !found then
            victim := x;
            found := true;
          elsif result[victim].valid & result[x].counter < result[victim].counter then
            victim := x;
          end;
        end;
      end;
      if found then
        if l1.value + 1 != l1.seq then
          error "fill does not carry the newest data";
        end;
        if result[victim].valid then
          if result[victim].dirty then
            write_back_way(result, victim);
          end;
        end;
        result[victim].valid := true;
        result[victim].dirty := true;
        result[victim].row := l1.row;
        result[victim].counter := 1;
        push_row_op(INSTALL, victim, l1.row, l1.seq, l1.value);
        for i : 0..ROW_LIMIT-1 do
          if i + 1 < entries[l1.entry].count then
            entries[l1.entry].list[i] := entries[l1.entry].list[i + 1];
          end;
        end;
        entries[l1.entry].count := entries[l1.entry].count - 1;
        undefine entries[l1.entry].list[entries[l1.entry].count];
        if entries[l1.entry].count = 0 then
          close_entry(l1.entry);
        else
          entries[l1.entry].installed := true;
          entries[l1.entry].way := victim;
        end;
        for i : 0..FILL_DEPTH-1 do
          if i + 1 < fill_count then fills[i] := fills[i + 1]; end;
        end;
        fill_count := fill_count - 1;
        undefine fills[fill_count];
      end;

    case FLUSH:
      for x : way_t do
        if result[x].valid then
          if result[x].dirty & !open_entry(result[x].row) then
            write_back_way(result, x);
          end;
        end;
      end;
      walk_done := true;

    case MARK:
      if hit then
        if result[hit_way].dirty & !open_entry(l1.row) then
          write_back_way(result, hit_way);
        end;
      end;
    end;
    newest := result;
  end;

  -- row store, in lookup order
  if ops_before > 0 then
    switch row_ops[0].kind
    case ADD:
      if slot_row[row_ops[0].way] != row_ops[0].row | slot_value[row_ops[0].way] + 1 != row_ops[0].seq then
        error "gradient applied out of order";
      end;
      slot_value[row_ops[0].way] := row_ops[0].seq;
      pop_row_op();
    case INSTALL:
      slot_value[row_ops[0].way] := row_ops[0].value + 1;
      slot_row[row_ops[0].way] := row_ops[0].row;
      pop_row_op();
    case EVICT:
      if evict_count < EVICT_DEPTH then
        if slot_row[row_ops[0].way] != row_ops[0].row then
          error "eviction read another row";
        end;
        evicts[evict_count].row := row_ops[0].row;
        evicts[evict_count].value := slot_value[row_ops[0].way];
        evict_count := evict_count + 1;
        found := false;
        for i : 0..PENDING_DEPTH-1 do
          if !found & pending[i].valid then
            if !pending[i].read & pending[i].way = row_ops[0].way then
              pending[i].read := true;
              found := true;
            end;
          end;
        end;
        pop_row_op();
      end;
    end;
  end;

  -- L0 side effects of the grant
  if grant.valid then
    switch grant.kind
    case UPDATE:
      head_valid := false;
      undefine head_row;
      undefine head_seq;
      head_before_flush := false;
    case REPLAY:
      for i : 0..ROW_LIMIT-1 do
        if i + 1 < entries[grant.entry].count then
          entries[grant.entry].list[i] := entries[grant.entry].list[i + 1];
        end;
      end;
      entries[grant.entry].count := entries[grant.entry].count - 1;
      undefine entries[grant.entry].list[entries[grant.entry].count];
    case MARK:
      mark_due[grant.row] := false;
    else
    end;
  end;

  -- flush sequencing
  switch phase
  case DRAIN:
    found := false;
    if l1.valid then
      if l1.kind = UPDATE then found := true; end;
    end;
    if grant.valid then
      if grant.kind = UPDATE then found := true; end;
    end;
    if !FLUSH_DRAIN | (!head_before_flush & !found) then
      for e : entry_t do
        if entries[e].open then entries[e].marked := true; end;
      end;
      phase := WALK;
    end;
  case WALK:
    found := false;
    for e : entry_t do
      if entries[e].open then
        if entries[e].marked then found := true; end;
      end;
    end;
    for r : row_t do
      if mark_due[r] then found := true; end;
    end;
    if grant.valid then
      if grant.kind = FLUSH | grant.kind = MARK then found := true; end;
    end;
    if walk_done & !found then
      for i : 0..PENDING_DEPTH-1 do
        if pending[i].valid then pending[i].flush := true; end;
      end;
      phase := SETTLE;
    end;
  case SETTLE:
    found := false;
    for i : 0..PENDING_DEPTH-1 do
      if pending[i].valid then
        if pending[i].flush then found := true; end;
      end;
    end;
    if !found then
      for r : row_t do
        if memory[r] < before_flush[r] then
          error "flush finished before every earlier gradient reached memory";
        end;
      end;
      undefine before_flush;
      phase := IDLE;
    end;
  else
  end;

  -- pipeline registers and the tag write
  if w_valid then
    w2 := w;
    w2_valid := true;
  else
    undefine w2;
    w2_valid := false;
  end;

  if grant.valid then
    l1_from_w := l1.valid;
    l1_from_w2 := w_valid;
    l1_read_unknown := w_valid;
    l1_read := ram;
  else
    l1_from_w := false;
    l1_from_w2 := false;
    l1_read_unknown := false;
    undefine l1_read;
  end;

  if w_valid then
    ram := w;
  end;

  if l1.valid then
    w := result;
    w_valid := true;
  else
    undefine w;
    w_valid := false;
  end;

  l1 := grant;
end;

rule "idle"
  quiet()
==>
begin
end;

-- ownership

invariant "a row in at most one way"
  forall a : way_t do forall b : way_t do
    (a != b & newest[a].valid & newest[b].valid) -> newest[a].row != newest[b].row
  end end;

invariant "a row in at most one entry"
  forall a : entry_t do forall b : entry_t do
    (a != b & entries[a].open & entries[b].open) -> entries[a].row != entries[b].row
  end end;

invariant "a missing row is not cached"
  forall e : entry_t do forall x : way_t do
    (entries[e].open & !entries[e].installed & newest[x].valid) -> newest[x].row != entries[e].row
  end end;

invariant "an installed entry owns its way"
  forall e : entry_t do
    (entries[e].open & entries[e].installed)
      -> (newest[entries[e].way].valid & newest[entries[e].way].row = entries[e].row)
  end;

-- data, once everything has drained

invariant "cached rows hold every gradient"
  forall x : way_t do
    (quiet() & newest[x].valid)
      -> (slot_row[x] = newest[x].row & slot_value[x] = applied[newest[x].row])
  end;

invariant "clean rows match memory"
  forall x : way_t do
    (quiet() & newest[x].valid & !newest[x].dirty) -> memory[newest[x].row] = slot_value[x]
  end;

invariant "memory holds every gradient of rows not cached"
  forall r : row_t do
    (quiet() & !(exists x : way_t do newest[x].valid & newest[x].row = r end)) -> memory[r] = applied[r]
  end;

liveness "the slice drains"
  quiet();

-- cases that the run must reach

cover "a lookup takes the set from W"
  l1.valid & l1_from_w;

cover "a lookup takes the set from W2 while its tag read meets the write"
  l1.valid & !l1_from_w & l1_from_w2 & l1_read_unknown;

cover "a counter saturates"
  exists x : way_t do newest[x].valid & newest[x].counter = COUNTER_MAX end;

cover "a promote finds no eligible way"
  TOTAL_LIMIT < 5 | (fill_count > 0 & forall x : way_t do !eligible(x) end);

cover "a miss request waits for a write-back of its row"
  exists e : entry_t do entries[e].open & !entries[e].requested & owed(entries[e].row) end;

cover "an eviction read waits for the evict queue"
  row_op_count > 0 & evict_count = EVICT_DEPTH & row_ops[0].kind = EVICT;

cover "a stream update waits for a replay"
  head_valid & installed_entry(head_row);

cover "the miss table is full"
  free_entries() = 0;

cover "the miss buffer is full"
  TOTAL_LIMIT < BUFFER | parked() = BUFFER;

cover "the fill queue is full"
  fill_count = FILL_DEPTH;

cover "a flush waits for a marked entry"
  FLUSH_LIMIT = 0 | (phase = WALK & walk_done & exists e : entry_t do entries[e].open & entries[e].marked end);

cover "a flush waits for its write-backs"
  FLUSH_LIMIT = 0 | (phase = SETTLE & exists i : 0..PENDING_DEPTH-1 do pending[i].valid & pending[i].flush end);
