const
  LINES: 3;
  METAS: 2;
  WAYS: 1;
  ENTRIES: 2;
  INVALIDATES: 2;

  -- 0 base, 1 eco 1, 2 eco 1 and eco 2
  VARIANT: 0;

  -- eco 1 takes the update's way only when the update installs, false
  -- for the rule as first written
  ECO1_INSTALL_GATE: true;

  -- seeded faults, 0 for none: 1 a tag update installs without the stale
  -- check, 2 a miss may take a way that another entry reserves
  FAULT: 0;

type
  line_t: 0..LINES - 1;
  line_count_t: 0..LINES;
  meta_t: 0..METAS - 1;
  way_t: 0..WAYS - 1;
  entry_t: 0..ENTRIES - 1;
  entry_count_t: 0..ENTRIES;
  epoch_t: 0..INVALIDATES;

  line_state_t: enum { LINE_IDLE, LINE_NEW, LINE_WAIT, LINE_FETCH, LINE_READY, LINE_DONE };
  entry_state_t: enum { ENTRY_FREE, ENTRY_PENDING, ENTRY_FILLED, ENTRY_INSTALLED };

  metadata_t: record
    meta: meta_t;
    epoch: epoch_t;
    failed: boolean;
  end;

  line_r: record
    state: line_state_t;
    meta: meta_t;
    epoch: epoch_t;
    joined: boolean;
    entry: entry_t;
    eligible: boolean;
  end;

  way_r: record
    valid: boolean;
    tag: meta_t;
    data: metadata_t;
  end;

  entry_r: record
    state: entry_state_t;
    meta: meta_t;
    way: way_t;
    count: line_count_t;
    failed: boolean;
    result_epoch: epoch_t;
    stale: boolean;
  end;

  read_r: record
    busy: boolean;
    meta: meta_t;
    epoch: epoch_t;
  end;

var
  line: array [line_t] of line_r;
  accepted: 0..2;
  way: array [way_t] of way_r;
  entry: array [entry_t] of entry_r;
  read: array [entry_t] of read_r;
  update_queue: array [entry_t] of entry_t;
  update_count: entry_count_t;
  update_busy: boolean;
  update_entry: entry_t;
  epoch: epoch_t;
  drained: line_count_t;
  sticky: boolean;

-- burst of each line: lines 0 and 1 form the first AR, line 2 the second

function burst_of(l: line_t): 0..1;
begin
  if l < 2 then return 0; else return 1; end;
end;

function eco1(): boolean;
begin
  return VARIANT >= 1;
end;

function eco2(): boolean;
begin
  return VARIANT >= 2;
end;

-- table updates

procedure issue_read(e: entry_t);
begin
  assert !read[e].busy "second metadata read for one entry";
  read[e].busy := true;
  read[e].meta := entry[e].meta;
  read[e].epoch := epoch;
end;

procedure rearm(e: entry_t);
begin
  entry[e].state := ENTRY_PENDING;
  entry[e].stale := false;
  undefine entry[e].failed;
  undefine entry[e].result_epoch;
  issue_read(e);
end;

function reserved(w: way_t): boolean;
begin
  for e: entry_t do
    if entry[e].state != ENTRY_FREE & entry[e].way = w then
      return true;
    end;
  end;
  return false;
end;

procedure free_entry(e: entry_t);
begin
  undefine entry[e];
  entry[e].state := ENTRY_FREE;
  for l: line_t do
    if line[l].state = LINE_WAIT & !line[l].joined then
      line[l].eligible := true;
    end;
  end;
end;

procedure leave(l: line_t);
var e: entry_t;
begin
  if line[l].joined then
    e := line[l].entry;
    assert entry[e].count > 0 "waiter count underflow";
    entry[e].count := entry[e].count - 1;
    if entry[e].count = 0 then
      free_entry(e);
    end;
  end;
end;

-- completion and its checks

procedure finish(l: line_t);
begin
  leave(l);
  line[l].joined := false;
  undefine line[l].entry;
  undefine line[l].eligible;
end;

procedure complete_data(l: line_t; data: metadata_t);
begin
  assert data.meta = line[l].meta "line used another metadata line";
  assert data.epoch >= line[l].epoch "line used metadata read before an invalidate";
  assert !(eco2() & data.failed) "eco 2 line used the data of an error fill";
  line[l].state := LINE_FETCH;
  finish(l);
end;

-- waiters of an error fill return SLVERR in the base and zeros in eco 2

procedure complete_error(l: line_t; e: entry_t);
begin
  assert entry[e].meta = line[l].meta "error line for another metadata line";
  assert entry[e].result_epoch >= line[l].epoch "error taken from a read before an invalidate";
  if eco2() then
    assert sticky "zero line without the sticky flag";
  end;
  line[l].state := LINE_READY;
  finish(l);
end;

procedure wait_for(l: line_t; e: entry_t);
begin
  if !line[l].joined then
    entry[e].count := entry[e].count + 1;
    line[l].joined := true;
    line[l].entry := e;
  end;
  assert line[l].entry = e "replay matched an entry other than its own";
  line[l].state := LINE_WAIT;
  line[l].eligible := false;
end;

-- one lookup, new line or replay

procedure lookup(l: line_t);
var m: meta_t;
    e: entry_t;
    hit: boolean;
    hit_way: way_t;
    found: boolean;
    match: entry_t;
    free_found: boolean;
    free: entry_t;
    way_found: boolean;
    victim: way_t;
    update_installs: boolean;
begin
  m := line[l].meta;

  -- result bit of a waiter's entry
  if line[l].joined then
    e := line[l].entry;
    if entry[e].state = ENTRY_INSTALLED & entry[e].failed then
      cover "waiter of an error fill" true;
      complete_error(l, e);
      return;
    end;
  end;

  -- tag update of the same metadata line in progress
  if update_busy & entry[update_entry].meta = m then
    cover "lookup meets its own tag update" true;
    update_installs := !entry[update_entry].stale & !(eco2() & entry[update_entry].failed);
    if eco1() & (update_installs | !ECO1_INSTALL_GATE) then
      complete_data(l, way[entry[update_entry].way].data);
    else
      line[l].state := LINE_WAIT;
      line[l].eligible := true;
    end;
    return;
  end;

  -- tag compare
  hit := false;
  for w: way_t do
    if way[w].valid & way[w].tag = m then
      hit := true;
      hit_way := w;
    end;
  end;
  if hit then
    complete_data(l, way[hit_way].data);
    return;
  end;

  -- coalescing compare
  found := false;
  for x: entry_t do
    if entry[x].state != ENTRY_FREE & entry[x].meta = m then
      found := true;
      match := x;
    end;
  end;
  if found then
    if line[l].epoch > 0 & entry[match].stale then
      cover "line after an invalidate joins a stale entry" true;
    end;
    if entry[match].state = ENTRY_INSTALLED then
      if line[l].joined then
        cover "replay misses and re-arms its own entry" true;
      else
        cover "new line re-arms an installed entry" true;
      end;
      rearm(match);
    end;
    wait_for(l, match);
    return;
  end;

  assert !line[l].joined "replay whose entry is no longer allocated";

  -- allocation
  free_found := false;
  for x: entry_t do
    if entry[x].state = ENTRY_FREE then
      free_found := true;
      free := x;
    end;
  end;
  way_found := false;
  for w: way_t do
    if !way_found & (FAULT = 2 | !reserved(w)) then
      way_found := true;
      victim := w;
    end;
  end;
  if free_found & way_found then
    entry[free].state := ENTRY_PENDING;
    entry[free].meta := m;
    entry[free].way := victim;
    entry[free].count := 0;
    entry[free].stale := false;
    undefine entry[free].failed;
    undefine entry[free].result_epoch;
    issue_read(free);
    wait_for(l, free);
  else
    if free_found then
      cover "every way of the set reserved" true;
    end;
    line[l].state := LINE_WAIT;
    line[l].eligible := false;
  end;
end;

-- reset and the metadata line of each line

ruleset second: meta_t; third: meta_t do
  startstate "reset"
  begin
    for l: line_t do
      undefine line[l];
      line[l].state := LINE_IDLE;
      line[l].joined := false;
    end;
    line[0].meta := 0;
    line[1].meta := second;
    line[2].meta := third;
    accepted := 0;
    for w: way_t do
      undefine way[w];
      way[w].valid := false;
    end;
    for e: entry_t do
      undefine entry[e];
      entry[e].state := ENTRY_FREE;
      undefine read[e];
      read[e].busy := false;
    end;
    undefine update_queue;
    update_count := 0;
    update_busy := false;
    undefine update_entry;
    epoch := 0;
    drained := 0;
    sticky := false;
  end;
end;

-- slave AR channel

rule "accept a burst"
  accepted < 2
==>
begin
  for l: line_t do
    if burst_of(l) = accepted then
      line[l].state := LINE_NEW;
      line[l].epoch := epoch;
    end;
  end;
  accepted := accepted + 1;
end;

-- splitter, in line order

ruleset l: line_t do
  rule "new line"
    line[l].state = LINE_NEW & (l = 0 | (line[l - 1].state != LINE_NEW & line[l - 1].state != LINE_IDLE))
  ==>
  begin
    lookup(l);
  end;
end;

-- wait buffer

ruleset l: line_t do
  rule "replay"
    line[l].state = LINE_WAIT
    & (line[l].eligible | (line[l].joined & entry[line[l].entry].state = ENTRY_INSTALLED))
  ==>
  begin
    lookup(l);
  end;
end;

-- metadata beat

ruleset e: entry_t; failed: boolean do
  rule "metadata fill"
    read[e].busy
  ==>
  var w: way_t;
  begin
    assert entry[e].state = ENTRY_PENDING "metadata fill for an entry that is not pending";
    assert entry[e].meta = read[e].meta "metadata fill for an entry reallocated to another line";
    if entry[e].stale then
      cover "metadata fill in flight at an invalidate" true;
    end;
    w := entry[e].way;
    way[w].valid := false;
    undefine way[w].tag;
    way[w].data.meta := read[e].meta;
    way[w].data.epoch := read[e].epoch;
    way[w].data.failed := failed;
    entry[e].state := ENTRY_FILLED;
    entry[e].failed := failed;
    entry[e].result_epoch := read[e].epoch;
    undefine read[e];
    read[e].busy := false;
    assert update_count < ENTRIES "tag update queue overflow";
    update_queue[update_count] := e;
    update_count := update_count + 1;
  end;
end;

-- tag update, a read and a later write

rule "tag update read"
  !update_busy & update_count > 0
==>
begin
  update_busy := true;
  update_entry := update_queue[0];
  for i: entry_t do
    if i + 1 < update_count then
      update_queue[i] := update_queue[i + 1];
    end;
  end;
  update_count := update_count - 1;
  undefine update_queue[update_count];
end;

rule "tag update write"
  update_busy
==>
var e: entry_t;
    w: way_t;
begin
  e := update_entry;
  assert entry[e].state = ENTRY_FILLED "tag update for an entry that is not filled";
  w := entry[e].way;
  if entry[e].stale & FAULT != 1 then
    cover "queued tag update at an invalidate" true;
    rearm(e);
  elsif eco2() & entry[e].failed then
    entry[e].state := ENTRY_INSTALLED;
    sticky := true;
  else
    way[w].valid := true;
    way[w].tag := entry[e].meta;
    entry[e].state := ENTRY_INSTALLED;
  end;
  update_busy := false;
  undefine update_entry;
end;

-- invalidate from the control register

rule "invalidate"
  epoch < INVALIDATES
==>
begin
  epoch := epoch + 1;
  for w: way_t do
    way[w].valid := false;
    undefine way[w].tag;
  end;
  for e: entry_t do
    if entry[e].state != ENTRY_FREE then
      entry[e].stale := true;
    end;
  end;
end;

-- line beats from HBM, in any order

ruleset l: line_t do
  rule "line fill"
    line[l].state = LINE_FETCH
  ==>
  begin
    line[l].state := LINE_READY;
  end;
end;

-- banks drain in line order

rule "drain"
  drained < LINES & line[drained].state = LINE_READY
==>
begin
  undefine line[drained];
  line[drained].state := LINE_DONE;
  line[drained].joined := false;
  drained := drained + 1;
end;

-- properties

function waiters(e: entry_t): line_count_t;
var n: line_count_t;
begin
  n := 0;
  for l: line_t do
    if line[l].joined & line[l].entry = e then
      n := n + 1;
    end;
  end;
  return n;
end;

invariant "a way is reserved by at most one entry"
  forall a: entry_t do forall b: entry_t do
    (a != b & entry[a].state != ENTRY_FREE & entry[b].state != ENTRY_FREE) -> entry[a].way != entry[b].way
  end end;

invariant "one entry for a metadata line"
  forall a: entry_t do forall b: entry_t do
    (a != b & entry[a].state != ENTRY_FREE & entry[b].state != ENTRY_FREE) -> entry[a].meta != entry[b].meta
  end end;

invariant "a valid way holds its own line"
  forall w: way_t do
    way[w].valid -> way[w].data.meta = way[w].tag
  end;

invariant "an installed entry owns its way"
  forall e: entry_t do
    (entry[e].state = ENTRY_INSTALLED & way[entry[e].way].valid) -> way[entry[e].way].tag = entry[e].meta
  end;

invariant "waiter count matches the waiters"
  forall e: entry_t do
    entry[e].state != ENTRY_FREE -> entry[e].count = waiters(e)
  end;

invariant "no valid way holds metadata read before an invalidate"
  forall w: way_t do
    way[w].valid -> way[w].data.epoch = epoch
  end;

liveness "every line drains"
  drained = LINES;
