const
  WAYS: 2;
  CLUSTERS: 2;
  PAGES: 2;
  FA_ENTRIES: 2;
  RMW_BLOCK: 3;
  INV_BLOCK: 4;
  STAGES: 5;

type
  Way: 0..WAYS-1;
  Cluster: 0..CLUSTERS-1;
  PageIndex: 0..PAGES-1;
  FaIndex: 0..FA_ENTRIES-1;
  Stage: 0..STAGES-1;
  BlockCount: 0..RMW_BLOCK + INV_BLOCK;

  -- physical cluster, attributes, dirty and global, which a FILL compares as one
  Key: 0..1;

  PageMask: array[PageIndex] of boolean;

  Parity: enum { GOOD, TAG_ERROR, DATA_ERROR };

  WayEntry: record
    valid: boolean;
    cluster: Cluster;
    key: Key;
    pages: PageMask;
    parity: Parity;
  end;

  OpKind: enum { OP_NONE, OP_LOOKUP, OP_FILL0, OP_FILL1, OP_INV_PAGE, OP_FA_CLEAR };

  -- one pipeline stage; the SRAM and FA contents read at E+2 travel with
  -- the operation until its write at E+5
  Operation: record
    kind: OpKind;
    cluster: Cluster;
    page: PageIndex;
    large: boolean;
    key: Key;
    pages: PageMask;
    read: array[Way] of WayEntry;
    fa_read: array[FaIndex] of boolean;
    fa_pointer_read: FaIndex;
    stale: boolean;
  end;

var
  sram: array[Way] of WayEntry;
  fa_valid: array[FaIndex] of boolean;
  fa_pointer: FaIndex;
  plru: Way;
  stage: array[Stage] of Operation;

  -- hub issue state
  block: BlockCount;
  fill_beat: Operation;

  -- the page of the last INV_PAGE until a FILL writes it again, and the
  -- large page from its last clear until a FILL writes it again
  gone_valid: boolean;
  gone_cluster: Cluster;
  gone_page: PageIndex;
  gone_large: boolean;

procedure clear_operation(var op: Operation);
begin
  undefine op;
  op.kind := OP_NONE;
end;

procedure clear_way(var entry: WayEntry);
begin
  undefine entry;
  entry.valid := false;
  entry.parity := GOOD;
end;

procedure forget_gone();
begin
  gone_valid := false;
  undefine gone_cluster;
  undefine gone_page;
end;

function is_rmw(k: OpKind): boolean;
begin
  return k = OP_FILL1 | k = OP_INV_PAGE | k = OP_FA_CLEAR;
end;

function reads_sram(k: OpKind): boolean;
begin
  return k = OP_LOOKUP | is_rmw(k);
end;

-- B2: tag parity on every valid way, data parity on a way whose tag matches
function parity_error(entry: WayEntry; c: Cluster): boolean;
begin
  return entry.valid & (entry.parity = TAG_ERROR | (entry.parity = DATA_ERROR & entry.cluster = c));
end;

function way_hits(entry: WayEntry; c: Cluster; p: PageIndex): boolean;
begin
  return entry.valid & !parity_error(entry, c) & entry.cluster = c & entry.pages[p];
end;

-- B1: lookup compare on the data just read
procedure lookup_compare(op: Operation);
var hits: 0..WAYS + FA_ENTRIES;
var way_hit: boolean;
var hit_way: Way;
begin
  hits := 0;
  way_hit := false;
  for w: Way do
    if way_hits(op.read[w], op.cluster, op.page) then
      hits := hits + 1;
      way_hit := true;
      hit_way := w;
    end;
  end;
  for i: FaIndex do
    if op.fa_read[i] then
      hits := hits + 1;
    end;
  end;
  if hits = 1 & way_hit then
    plru := (hit_way + 1) % WAYS;
  end;
  if hits = 1 then
    if way_hit & gone_valid & gone_cluster = op.cluster & gone_page = op.page then
      error "lookup after INV_PAGE's write hits the removed page";
    end;
    if !way_hit & gone_large then
      error "lookup after INV_PAGE's write hits the removed large page";
    end;
  end;
end;

-- B3 and E+5: write data from the read contents, then the write
procedure write_back(op: Operation);
var next: array[Way] of WayEntry;
var changed: array[Way] of boolean;
var target: Way;
var found: boolean;
var left: boolean;
begin
  if op.stale then
    error "read-modify-write writes from a stale read";
  end;

  for w: Way do
    next[w] := op.read[w];
    changed[w] := false;
    if parity_error(op.read[w], op.cluster) then
      clear_way(next[w]);
      changed[w] := true;
    end;
  end;

  switch op.kind
  case OP_FILL1:
    if op.large then
      found := false;
      for i: FaIndex do
        if !found & op.fa_read[i] then
          found := true;
          target := i;
        end;
      end;
      for i: FaIndex do
        if !found & !op.fa_read[i] then
          found := true;
          target := i;
        end;
      end;
      if !found then
        target := op.fa_pointer_read;
        fa_pointer := (op.fa_pointer_read + 1) % FA_ENTRIES;
      end;
      fa_valid[target] := true;
      gone_large := false;
    else
      -- same entry, else invalid, else parity error, else the victim
      found := false;
      for w: Way do
        if !found & next[w].valid & next[w].cluster = op.cluster & next[w].key = op.key then
          found := true;
          target := w;
        end;
      end;
      for w: Way do
        if !found & !op.read[w].valid then
          found := true;
          target := w;
        end;
      end;
      for w: Way do
        if !found & parity_error(op.read[w], op.cluster) then
          found := true;
          target := w;
        end;
      end;
      if !found then
        target := plru;
      end;
      plru := (target + 1) % WAYS;

      for w: Way do
        if w != target & next[w].valid & next[w].cluster = op.cluster then
          left := false;
          for p: PageIndex do
            if op.pages[p] & next[w].pages[p] then
              next[w].pages[p] := false;
              changed[w] := true;
            end;
            left := left | next[w].pages[p];
          end;
          if !left then
            clear_way(next[w]);
          end;
        end;
      end;
      changed[target] := true;
      next[target].valid := true;
      next[target].cluster := op.cluster;
      next[target].key := op.key;
      next[target].pages := op.pages;
      next[target].parity := GOOD;
      if gone_valid & gone_cluster = op.cluster & op.pages[gone_page] then
        forget_gone();
      end;
    end;
  case OP_INV_PAGE:
    for w: Way do
      if next[w].valid & next[w].cluster = op.cluster & next[w].pages[op.page] then
        changed[w] := true;
        next[w].pages[op.page] := false;
        left := false;
        for p: PageIndex do
          left := left | next[w].pages[p];
        end;
        if !left then
          clear_way(next[w]);
        end;
      end;
    end;
    for i: FaIndex do
      fa_valid[i] := false;
    end;
    gone_valid := true;
    gone_cluster := op.cluster;
    gone_page := op.page;
    gone_large := true;
  case OP_FA_CLEAR:
    for i: FaIndex do
      fa_valid[i] := false;
    end;
    gone_large := true;
  else
    error "write of an operation that is not a read-modify-write";
  end;

  for w: Way do
    if parity_error(op.read[w], op.cluster) & next[w].valid & next[w].parity != GOOD then
      error "way with a parity error written back with its error";
    end;
    if parity_error(op.read[w], op.cluster) & next[w].valid & !(op.kind = OP_FILL1 & !op.large & w = target) then
      error "way with a parity error not written invalid";
    end;
    if changed[w] then
      sram[w] := next[w];
    end;
  end;
end;

-- one clock edge: write of B3, pipeline advance, read at B1, new issue.
-- a lookup's result is formed at its read and it leaves the pipeline there,
-- because nothing after the read depends on it
procedure edge(issued: Operation);
var written: boolean;
begin
  written := false;
  if stage[STAGES - 1].kind != OP_NONE & is_rmw(stage[STAGES - 1].kind) then
    write_back(stage[STAGES - 1]);
    written := true;
    for s: Stage do
      if s >= 2 & s < STAGES - 1 & stage[s].kind != OP_NONE & is_rmw(stage[s].kind) then
        stage[s].stale := true;
      end;
    end;
  end;

  for i: Stage do
    if i < STAGES - 1 then
      stage[STAGES - 1 - i] := stage[STAGES - 2 - i];
    end;
  end;

  -- B0 takes the first beat's fields into FILL1
  if stage[1].kind = OP_FILL1 then
    if stage[2].kind != OP_FILL0 then
      error "FILL1 without FILL0";
    end;
    stage[1].cluster := stage[2].cluster;
    stage[1].large := stage[2].large;
    stage[1].key := stage[2].key;
    stage[1].pages := stage[2].pages;
    clear_operation(stage[2]);
  elsif stage[2].kind = OP_FILL0 then
    error "FILL0 not followed by FILL1";
  end;

  if stage[2].kind != OP_NONE & reads_sram(stage[2].kind) then
    if written then
      error "SRAM read and write at one edge";
    end;
    stage[2].read := sram;
    stage[2].fa_read := fa_valid;
    stage[2].fa_pointer_read := fa_pointer;
    stage[2].stale := false;
    if stage[2].kind = OP_LOOKUP then
      lookup_compare(stage[2]);
      clear_operation(stage[2]);
    end;
  end;

  stage[0] := issued;
end;

-- hub: nothing at E+1..E+3 after a read-modify-write, nothing between an
-- invalidation operation's issue and its write
procedure hub_issued(k: OpKind);
begin
  if block > 0 then
    block := block - 1;
  end;
  if k = OP_FILL1 then
    block := RMW_BLOCK;
  elsif k = OP_INV_PAGE | k = OP_FA_CLEAR then
    block := INV_BLOCK;
  end;
end;

function hub_may_issue(): boolean;
begin
  return block = 0 & fill_beat.kind = OP_NONE;
end;

startstate "after the initialization sweep"
begin
  for w: Way do
    clear_way(sram[w]);
  end;
  for i: FaIndex do
    fa_valid[i] := false;
  end;
  fa_pointer := 0;
  plru := 0;
  for s: Stage do
    clear_operation(stage[s]);
  end;
  block := 0;
  clear_operation(fill_beat);
  forget_gone();
  gone_large := false;
end;

rule "edge, nothing issued"
  fill_beat.kind = OP_NONE
==>
var op: Operation;
begin
  clear_operation(op);
  edge(op);
  hub_issued(OP_NONE);
end;

ruleset c: Cluster; p: PageIndex do
  rule "edge, LOOKUP issued"
    hub_may_issue()
  ==>
  var op: Operation;
  begin
    clear_operation(op);
    op.kind := OP_LOOKUP;
    op.cluster := c;
    op.page := p;
    edge(op);
    hub_issued(OP_LOOKUP);
  end;

  rule "edge, INV_PAGE issued"
    hub_may_issue()
  ==>
  var op: Operation;
  begin
    clear_operation(op);
    op.kind := OP_INV_PAGE;
    op.cluster := c;
    op.page := p;
    edge(op);
    hub_issued(OP_INV_PAGE);
  end;
end;

rule "edge, FA_CLEAR issued"
  hub_may_issue()
==>
var op: Operation;
begin
  clear_operation(op);
  op.kind := OP_FA_CLEAR;
  op.cluster := 0;
  edge(op);
  hub_issued(OP_FA_CLEAR);
end;

ruleset c: Cluster; k: Key; first: boolean; second: boolean do
  rule "edge, FILL0 of a 4 KB cluster issued"
    hub_may_issue() & (first | second)
  ==>
  begin
    clear_operation(fill_beat);
    fill_beat.kind := OP_FILL0;
    fill_beat.cluster := c;
    fill_beat.large := false;
    fill_beat.key := k;
    fill_beat.pages[0] := first;
    fill_beat.pages[1] := second;
    edge(fill_beat);
    hub_issued(OP_FILL0);
  end;
end;

rule "edge, FILL0 of a large page issued"
  hub_may_issue()
==>
begin
  clear_operation(fill_beat);
  fill_beat.kind := OP_FILL0;
  fill_beat.cluster := 0;
  fill_beat.large := true;
  fill_beat.key := 0;
  fill_beat.pages[0] := true;
  fill_beat.pages[1] := true;
  edge(fill_beat);
  hub_issued(OP_FILL0);
end;

rule "edge, FILL1 issued"
  fill_beat.kind = OP_FILL0
==>
var op: Operation;
begin
  clear_operation(op);
  op.kind := OP_FILL1;
  edge(op);
  hub_issued(OP_FILL1);
  clear_operation(fill_beat);
end;

ruleset w: Way; data_word: boolean do
  rule "parity error appears"
    sram[w].valid & (forall x: Way do sram[x].parity = GOOD endforall)
  ==>
  begin
    if data_word then
      sram[w].parity := DATA_ERROR;
    else
      sram[w].parity := TAG_ERROR;
    end;
  end;
end;

invariant "ways of one virtual cluster hold disjoint pages"
  forall x: Way do forall y: Way do
    (x != y & sram[x].valid & sram[y].valid & sram[x].cluster = sram[y].cluster) ->
      (forall p: PageIndex do !(sram[x].pages[p] & sram[y].pages[p]) endforall)
  endforall endforall;

invariant "no two ways hold one entry"
  forall x: Way do forall y: Way do
    (x != y & sram[x].valid & sram[y].valid) ->
      !(sram[x].cluster = sram[y].cluster & sram[x].key = sram[y].key)
  endforall endforall;

invariant "at most one FA entry holds the large page"
  forall i: FaIndex do forall j: FaIndex do
    (i != j & fa_valid[i]) -> !fa_valid[j]
  endforall endforall;

invariant "valid ways hold a page"
  forall x: Way do
    sram[x].valid -> exists p: PageIndex do sram[x].pages[p] endexists
  endforall;
