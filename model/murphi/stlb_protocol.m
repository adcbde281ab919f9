const
  PORTS: 2;
  TAGS: 3;
  BANKS: 2;
  ENTRIES: 2;
  RETRY_SIZE: 1;
  DRAIN_CYCLES: 1;

type
  Port: 0..PORTS-1;
  -- tags 0 and 1 belong to port 0, tag 2 to port 1
  Tag: 0..TAGS-1;
  Bank: 0..BANKS-1;
  Entry: 0..ENTRIES-1;
  EntryCount: 0..ENTRIES;
  RetryIndex: 0..RETRY_SIZE-1;
  RetryCount: 0..RETRY_SIZE;
  DrainCount: 0..DRAIN_CYCLES;
  Frame: 0..1;

  -- page q is alone in its cluster, and that cluster hashes to bank q
  Page: 0..BANKS-1;

  Size: enum { SMALL, LARGE };

  Translation: record
    size: Size;
    frame: Frame;
  end;

  Request: record
    port: Port;
    tag: Tag;
    page: Page;
  end;

  OpKind: enum { OP_NONE, OP_LOOKUP, OP_REPLAY, OP_FILL, OP_INV_PAGE, OP_FA_CLEAR, OP_SWEEP };
  ResultKind: enum { RSP_RESP, RSP_MISS, RSP_DONE };

  -- one bank pipeline slot; fields that the kind does not use stay undefined
  Operation: record
    kind: OpKind;
    request: Request;
    entry: Entry;
    install: boolean;
    walk_at_inv: boolean;
    translation: Translation;
    result: ResultKind;
  end;

  CacheEntry: record
    valid: boolean;
    frame: Frame;
  end;

  EntryState: enum { FREE, WALKING, WAITING, REPLAY_READY, REPLAYING };
  WalkState: enum { WALK_QUEUED, WALK_SENT, WALK_ANSWERED };

  TableEntry: record
    state: EntryState;
    request: Request;
    wait_on: Entry;
    walk: WalkState;
    line: Translation;
    no_install: boolean;
    walk_at_inv: boolean;
  end;

  RetryQueue: record
    count: RetryCount;
    slot: array[RetryIndex] of Request;
  end;

  LineBuffer: record
    valid: boolean;
    entry: Entry;
  end;

  InvKind: enum { INV_PAGE, INV_ALL };
  InvState: enum { INV_IDLE, INV_WAIT, INV_DRAIN };

  RequestState: enum { IDLE, QUEUED, ISSUED };

  PortRequest: record
    state: RequestState;
    page: Page;
  end;

  -- a translation that left the page table stays STALE until an
  -- invalidation that covers it is accepted, and is REMOVED at inv_done
  Status: enum { IN_TABLE, STALE, COVERING, REMOVED };

var
  request: array[Tag] of PortRequest;

  pipe: array[Bank] of Operation;
  set_entry: array[Bank] of CacheEntry;
  fa_entry: array[Bank] of CacheEntry;

  retry: array[Bank] of RetryQueue;
  table: array[Entry] of TableEntry;
  walk_queue: array[Entry] of Entry;
  walk_count: EntryCount;
  line: LineBuffer;

  inv_state: InvState;
  inv_pending: array[Bank] of OpKind;
  inv_done_from: array[Bank] of boolean;
  inv_count: DrainCount;

  pt_large: boolean;
  pt_frame: array[Page] of Frame;
  small_status: array[Page] of array[Frame] of Status;
  large_status: array[Frame] of Status;

function port_of(t: Tag): Port;
begin
  if t < 2 then
    return 0;
  else
    return 1;
  end;
end;

-- page table

function small_in_table(q: Page; f: Frame): boolean;
begin
  return !pt_large & pt_frame[q] = f;
end;

function large_in_table(f: Frame): boolean;
begin
  return pt_large & pt_frame[0] = f;
end;

function current(q: Page): Translation;
var t: Translation;
begin
  if pt_large then
    t.size := LARGE;
  else
    t.size := SMALL;
  end;
  t.frame := pt_frame[q];
  return t;
end;

function removed(q: Page; t: Translation): boolean;
begin
  if t.size = SMALL then
    return small_status[q][t.frame] = REMOVED;
  else
    return large_status[t.frame] = REMOVED;
  end;
end;

function stale_translation(): boolean;
begin
  return (exists q: Page do exists f: Frame do small_status[q][f] = STALE endexists endexists) |
         (exists f: Frame do large_status[f] = STALE endexists);
end;

-- clearing

procedure clear_operation(var op: Operation);
begin
  undefine op;
  op.kind := OP_NONE;
end;

procedure free_entry(e: Entry);
begin
  undefine table[e];
  table[e].state := FREE;
end;

function free_entry_exists(): boolean;
begin
  return exists e: Entry do table[e].state = FREE endexists;
end;

procedure enqueue_walk(e: Entry);
begin
  assert walk_count < ENTRIES "walk queue overflow";
  walk_queue[walk_count] := e;
  walk_count := walk_count + 1;
  table[e].state := WALKING;
  table[e].walk := WALK_QUEUED;
  undefine table[e].wait_on;
end;

-- miss compare: wait on a walking entry of the same cluster, else walk
procedure compare_miss(e: Entry);
var found: boolean;
begin
  found := false;
  for w: Entry do
    if !found & w != e & table[w].state = WALKING & table[w].request.page = table[e].request.page then
      found := true;
      table[e].state := WAITING;
      table[e].wait_on := w;
      undefine table[e].walk;
    end;
  end;
  if !found then
    enqueue_walk(e);
  end;
end;

-- response at the port pins
procedure deliver(r: Request; t: Translation; var answered: array[Port] of boolean);
begin
  if request[r.tag].state != ISSUED | port_of(r.tag) != r.port then
    error "response to a request that is not outstanding";
  end;
  if request[r.tag].page != r.page then
    error "response carries another request's page";
  end;
  if answered[r.port] then
    error "two responses to one port in one cycle";
  end;
  if removed(r.page, t) then
    error "response carries a translation removed by a finished invalidation";
  end;
  answered[r.port] := true;
  undefine request[r.tag];
  request[r.tag].state := IDLE;
end;

-- bank: an operation reads and writes the set and the FA entry in its issue
-- cycle, and its result reaches the hub in the next

procedure execute(b: Bank);
var op: Operation;
var hit_set: boolean;
var hit_fa: boolean;
begin
  op := pipe[b];
  switch op.kind
  case OP_NONE:
  case OP_LOOKUP, OP_REPLAY:
    assert op.request.page = b "operation sent to the wrong bank";
    hit_set := set_entry[b].valid;
    hit_fa := fa_entry[b].valid;
    if hit_set & hit_fa then
      op.result := RSP_MISS;
    elsif hit_set then
      op.result := RSP_RESP;
      op.translation.size := SMALL;
      op.translation.frame := set_entry[b].frame;
    elsif hit_fa then
      op.result := RSP_RESP;
      op.translation.size := LARGE;
      op.translation.frame := fa_entry[b].frame;
    else
      op.result := RSP_MISS;
    end;
  case OP_FILL:
    assert op.request.page = b "fill sent to the wrong bank";
    if op.install then
      if op.walk_at_inv then
        error "walk outstanding at an invalidation's transfer installs";
      end;
      if op.translation.size = SMALL then
        set_entry[b].valid := true;
        set_entry[b].frame := op.translation.frame;
      else
        fa_entry[b].valid := true;
        fa_entry[b].frame := op.translation.frame;
      end;
    end;
    op.result := RSP_RESP;
  case OP_INV_PAGE:
    undefine set_entry[b];
    set_entry[b].valid := false;
    undefine fa_entry[b];
    fa_entry[b].valid := false;
    op.result := RSP_DONE;
  case OP_FA_CLEAR:
    undefine fa_entry[b];
    fa_entry[b].valid := false;
    op.result := RSP_DONE;
  case OP_SWEEP:
    undefine set_entry[b];
    set_entry[b].valid := false;
    undefine fa_entry[b];
    fa_entry[b].valid := false;
    op.result := RSP_DONE;
  end;
  pipe[b] := op;
end;

-- hub: one bank result
procedure take_result(b: Bank; var answered: array[Port] of boolean; var replay_result: boolean);
var op: Operation;
var e: Entry;
begin
  op := pipe[b];
  switch op.kind
  case OP_NONE:
  case OP_LOOKUP:
    switch op.result
    case RSP_RESP:
      deliver(op.request, op.translation, answered);
    case RSP_MISS:
      if retry[b].count = RETRY_SIZE then
        error "retry queue overflow";
      end;
      retry[b].slot[retry[b].count] := op.request;
      retry[b].count := retry[b].count + 1;
    else
      error "lookup gives an unexpected result";
    end;
  case OP_REPLAY:
    e := op.entry;
    if table[e].state != REPLAYING then
      error "replay result for an entry that is not replaying";
    end;
    replay_result := true;
    switch op.result
    case RSP_RESP:
      deliver(op.request, op.translation, answered);
      free_entry(e);
    case RSP_MISS:
      compare_miss(e);
    else
      error "replay gives an unexpected result";
    end;
  case OP_FILL:
    if op.result != RSP_RESP then
      error "fill gives an unexpected result";
    end;
    deliver(op.request, op.translation, answered);
  case OP_INV_PAGE, OP_FA_CLEAR, OP_SWEEP:
    if op.result != RSP_DONE | inv_state != INV_WAIT | inv_done_from[b] | inv_pending[b] != OP_NONE then
      error "unexpected RSP_DONE";
    end;
    inv_done_from[b] := true;
  end;
  clear_operation(pipe[b]);
end;

-- miss unit: oldest parked miss into a free table entry, lower bank first
procedure take_parked_miss();
var chosen: boolean;
var e: Entry;
begin
  chosen := false;
  for b: Bank do
    if !chosen & retry[b].count > 0 then
      chosen := true;
      for k: Entry do
        if table[k].state = FREE then
          e := k;
        end;
      end;
      table[e].state := WAITING;
      table[e].request := retry[b].slot[0];
      table[e].no_install := false;
      table[e].walk_at_inv := false;
      for j: RetryIndex do
        if j + 1 < retry[b].count then
          retry[b].slot[j] := retry[b].slot[j + 1];
        end;
      end;
      retry[b].count := retry[b].count - 1;
      undefine retry[b].slot[retry[b].count];
      compare_miss(e);
    end;
  end;
end;

function lookups_in_flight(b: Bank): RetryCount;
var n: RetryCount;
begin
  n := 0;
  if pipe[b].kind = OP_LOOKUP then
    n := n + 1;
  end;
  return n;
end;

-- issue arbiters: FILL, invalidation operations, one replay, port lookups
procedure issue_all();
var busy: array[Bank] of boolean;
var token: array[Port] of boolean;
var e: Entry;
var b: Bank;
var p: Port;
var replayed: boolean;
var granted: boolean;
begin
  for k: Bank do
    busy[k] := false;
  end;
  for k: Port do
    token[k] := false;
  end;

  -- fill
  if line.valid & !busy[table[line.entry].request.page] then
    e := line.entry;
    if table[e].state != WALKING | table[e].walk != WALK_ANSWERED then
      error "line held for an entry that is not walking";
    end;
    b := table[e].request.page;
    pipe[b].kind := OP_FILL;
    pipe[b].request := table[e].request;
    pipe[b].entry := e;
    pipe[b].install := !table[e].no_install;
    pipe[b].walk_at_inv := table[e].walk_at_inv;
    pipe[b].translation := table[e].line;
    busy[b] := true;
    token[table[e].request.port] := true;
    for w: Entry do
      if table[w].state = WAITING & table[w].wait_on = e then
        table[w].state := REPLAY_READY;
        undefine table[w].wait_on;
      end;
    end;
    free_entry(e);
    undefine line;
    line.valid := false;
  end;

  -- invalidation operations
  for k: Bank do
    if !busy[k] & inv_pending[k] != OP_NONE then
      pipe[k].kind := inv_pending[k];
      busy[k] := true;
      inv_pending[k] := OP_NONE;
    end;
  end;

  -- one replay a cycle
  replayed := false;
  for w: Entry do
    if !replayed & table[w].state = REPLAY_READY then
      b := table[w].request.page;
      if !busy[b] & !token[table[w].request.port] then
        replayed := true;
        pipe[b].kind := OP_REPLAY;
        pipe[b].request := table[w].request;
        pipe[b].entry := w;
        busy[b] := true;
        token[table[w].request.port] := true;
        table[w].state := REPLAYING;
      end;
    end;
  end;

  -- port lookups, only while the retry queue can take every miss in flight
  for k: Bank do
    if !busy[k] & lookups_in_flight(k) + retry[k].count < RETRY_SIZE then
      granted := false;
      for t: Tag do
        p := port_of(t);
        if !granted & !token[p] & request[t].state = QUEUED & request[t].page = k then
          granted := true;
          pipe[k].kind := OP_LOOKUP;
          pipe[k].request.port := p;
          pipe[k].request.tag := t;
          pipe[k].request.page := k;
          token[p] := true;
          request[t].state := ISSUED;
        end;
      end;
    end;
  end;
end;

-- invalidate unit: DONE from every bank, marked walks freed, then drain
procedure finish_invalidation();
begin
  for q: Page do
    for f: Frame do
      if small_status[q][f] = COVERING then
        small_status[q][f] := REMOVED;
      end;
    end;
  end;
  for f: Frame do
    if large_status[f] = COVERING then
      large_status[f] := REMOVED;
    end;
  end;
  inv_state := INV_IDLE;
  undefine inv_done_from;
  undefine inv_count;
end;

procedure invalidate_step();
var marked_walk: boolean;
begin
  if inv_state = INV_DRAIN then
    inv_count := inv_count - 1;
    if inv_count = 0 then
      finish_invalidation();
    end;
  elsif inv_state = INV_WAIT then
    marked_walk := exists e: Entry do table[e].state = WALKING & table[e].no_install endexists;
    if (forall k: Bank do inv_done_from[k] endforall) & !marked_walk then
      if DRAIN_CYCLES = 0 then
        finish_invalidation();
      else
        inv_state := INV_DRAIN;
        inv_count := DRAIN_CYCLES;
      end;
    end;
  end;
end;

startstate "reset"
begin
  for t: Tag do
    undefine request[t];
    request[t].state := IDLE;
  end;
  for b: Bank do
    clear_operation(pipe[b]);
    undefine set_entry[b];
    set_entry[b].valid := false;
    undefine fa_entry[b];
    fa_entry[b].valid := false;
    undefine retry[b];
    retry[b].count := 0;
    inv_pending[b] := OP_NONE;
  end;
  for e: Entry do
    free_entry(e);
  end;
  undefine walk_queue;
  walk_count := 0;
  undefine line;
  line.valid := false;
  inv_state := INV_IDLE;
  undefine inv_done_from;
  undefine inv_count;
  pt_large := false;
  for q: Page do
    pt_frame[q] := 0;
    small_status[q][0] := IN_TABLE;
    small_status[q][1] := REMOVED;
  end;
  for f: Frame do
    large_status[f] := REMOVED;
  end;
end;

-- clock cycle of the hub and the banks
rule "cycle"
  true
==>
var answered: array[Port] of boolean;
var replay_result: boolean;
begin
  for p: Port do
    answered[p] := false;
  end;
  replay_result := false;

  for b: Bank do
    take_result(b, answered, replay_result);
  end;

  if !replay_result & free_entry_exists() then
    take_parked_miss();
  end;

  issue_all();
  for b: Bank do
    execute(b);
  end;

  invalidate_step();
end;

-- cores
ruleset t: Tag; q: Page do
  rule "core request"
    request[t].state = IDLE
  ==>
  begin
    request[t].state := QUEUED;
    request[t].page := q;
  end;
end;

-- walker: takes walks in order, reads the table at once, answers in any order
rule "walk accepted"
  walk_count > 0
==>
var e: Entry;
begin
  e := walk_queue[0];
  if table[e].state != WALKING | table[e].walk != WALK_QUEUED then
    error "walk request for an entry that is not queued";
  end;
  table[e].walk := WALK_SENT;
  table[e].line := current(table[e].request.page);
  for k: Entry do
    if k + 1 < walk_count then
      walk_queue[k] := walk_queue[k + 1];
    end;
  end;
  walk_count := walk_count - 1;
  undefine walk_queue[walk_count];
end;

ruleset e: Entry do
  rule "fill transfer"
    table[e].state = WALKING & table[e].walk = WALK_SENT & !line.valid
  ==>
  begin
    table[e].walk := WALK_ANSWERED;
    line.valid := true;
    line.entry := e;
  end;
end;

-- operating system: page 1 moves between frames 0 and 1, or one 2 MB leaf
-- maps both clusters; a new table only once the last change is invalidated
ruleset large: boolean; f0: Frame; f1: Frame do
  rule "page table change"
    f0 = 0 & (large -> f1 = 0) & !(large = pt_large & f0 = pt_frame[0] & f1 = pt_frame[1]) &
    inv_state = INV_IDLE & !stale_translation()
  ==>
  begin
    pt_large := large;
    pt_frame[0] := f0;
    pt_frame[1] := f1;
    for q: Page do
      for f: Frame do
        if small_in_table(q, f) then
          small_status[q][f] := IN_TABLE;
        elsif small_status[q][f] = IN_TABLE then
          small_status[q][f] := STALE;
        end;
      end;
    end;
    for f: Frame do
      if large_in_table(f) then
        large_status[f] := IN_TABLE;
      elsif large_status[f] = IN_TABLE then
        large_status[f] := STALE;
      end;
    end;
  end;
end;

ruleset kind: InvKind; q: Page do
  rule "invalidation transfer"
    inv_state = INV_IDLE & (kind = INV_ALL -> q = 0)
  ==>
  begin
    for r: Page do
      for f: Frame do
        if (kind = INV_ALL | r = q) & small_status[r][f] = STALE then
          small_status[r][f] := COVERING;
        end;
      end;
    end;
    for f: Frame do
      if large_status[f] = STALE then
        large_status[f] := COVERING;
      end;
    end;

    for k: Entry do
      if table[k].state != FREE then
        table[k].no_install := true;
        if table[k].state = WALKING then
          table[k].walk_at_inv := true;
        end;
      end;
    end;

    for b: Bank do
      if kind = INV_ALL then
        inv_pending[b] := OP_SWEEP;
      elsif b = q then
        inv_pending[b] := OP_INV_PAGE;
      else
        inv_pending[b] := OP_FA_CLEAR;
      end;
      inv_done_from[b] := false;
    end;
    inv_state := INV_WAIT;
  end;
end;

liveness "every request is answered"
  forall t: Tag do request[t].state = IDLE endforall;

liveness "every invalidation finishes"
  inv_state = INV_IDLE;

cover "miss parked while the table is full"
  (forall e: Entry do table[e].state != FREE endforall) & (exists b: Bank do retry[b].count > 0 endexists);

cover "walk outstanding at an invalidation's transfer"
  exists e: Entry do table[e].state = WALKING & table[e].walk_at_inv endexists;

cover "fill without install"
  exists b: Bank do pipe[b].kind = OP_FILL & !pipe[b].install endexists;

cover "replay misses"
  exists b: Bank do pipe[b].kind = OP_REPLAY & pipe[b].result = RSP_MISS endexists;

cover "4 KB and 2 MB translations of one page held"
  exists b: Bank do set_entry[b].valid & fa_entry[b].valid endexists;

cover "removed 2 MB translation held in the other bank before inv_done"
  inv_state != INV_IDLE & exists f: Frame do large_status[f] = COVERING & fa_entry[1].valid & fa_entry[1].frame = f endexists;
