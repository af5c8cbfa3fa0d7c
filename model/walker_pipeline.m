const
  LINES: 4;
  METAS: 3;
  WAYS: 2;
  ENTRIES: 3;
  BUFFER: 3;
  INVALIDATES: 1;

  -- 0 base, 1 eco 1, 2 eco 1 and eco 2
  VARIANT: 0;

  -- eco 1 takes the update's way only when the update installs, false
  -- for the rule as first written
  ECO1_INSTALL_GATE: true;

  -- a waiter sent back by a lost data port or its own tag update keeps its
  -- entry, false for the rule as first written
  REPLAY_KEEPS_ENTRY: true;

  -- seeded faults, 0 for none: 1 the coalescing compare matches only
  -- pending entries, 2 a fill replays only a lookup of its own way, 3 the
  -- splitter ignores the wait-buffer room
  FAULT: 0;

type
  line_t: 0..LINES - 1;
  line_count_t: 0..LINES;
  meta_t: 0..METAS - 1;
  way_t: 0..WAYS - 1;
  entry_t: 0..ENTRIES - 1;
  entry_count_t: 0..ENTRIES;
  epoch_t: 0..INVALIDATES;

  line_state_t: enum { LINE_IDLE, LINE_PIPE, LINE_WAIT, LINE_DONE };
  entry_state_t: enum { ENTRY_FREE, ENTRY_PENDING, ENTRY_FILLED, ENTRY_INSTALLED };
  issue_t: enum { ISSUE_NONE, ISSUE_REPLAY, ISSUE_NEW, ISSUE_UPDATE_READ, ISSUE_UPDATE_WRITE };

  metadata_t: record
    meta: meta_t;
    epoch: epoch_t;
    failed: boolean;
  end;

  line_r: record
    state: line_state_t;
    meta: meta_t;
    epoch: epoch_t;
    buffered: boolean;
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
  next_line: line_count_t;
  s1_busy: boolean;
  s1_line: line_t;
  way: array [way_t] of way_r;
  lru: way_t;
  entry: array [entry_t] of entry_r;
  read: array [entry_t] of read_r;
  update_queue: array [entry_t] of entry_t;
  update_count: entry_count_t;
  update_writing: boolean;
  update_entry: entry_t;
  epoch: epoch_t;
  sticky: boolean;

function eco1(): boolean;
begin
  return VARIANT >= 1;
end;

function eco2(): boolean;
begin
  return VARIANT >= 2;
end;

-- state of the cycle before the edge

function buffered_lines(): line_count_t;
var n: line_count_t;
begin
  n := 0;
  for l: line_t do
    if line[l].buffered then
      n := n + 1;
    end;
  end;
  return n;
end;

function may_replay(l: line_t): boolean;
begin
  return line[l].state = LINE_WAIT
    & (line[l].eligible | (line[l].joined & entry[line[l].entry].state = ENTRY_INSTALLED));
end;

function any_replay(): boolean;
begin
  return exists l: line_t do may_replay(l) end;
end;

-- a new line needs a free slot for itself and one for a line in S1 that
-- holds none, because either can miss

function splitter_room(): boolean;
var needed: line_count_t;
begin
  if FAULT = 3 then
    return true;
  end;
  needed := 1;
  if s1_busy & !line[s1_line].buffered then
    needed := 2;
  end;
  return BUFFER - buffered_lines() >= needed;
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
  line[l].joined := false;
  undefine line[l].entry;
end;

procedure to_buffer(l: line_t; eligible: boolean);
begin
  if !line[l].buffered then
    assert buffered_lines() < BUFFER "wait buffer overflow";
    line[l].buffered := true;
  end;
  if buffered_lines() = BUFFER then
    cover "wait buffer full" true;
  end;
  line[l].state := LINE_WAIT;
  line[l].eligible := eligible;
end;

-- lookups sent back at once

procedure send_back(l: line_t);
begin
  if !REPLAY_KEEPS_ENTRY then
    line[l].joined := false;
    undefine line[l].entry;
  end;
  to_buffer(l, true);
end;

procedure finish(l: line_t);
begin
  leave(l);
  undefine line[l];
  line[l].state := LINE_DONE;
  line[l].buffered := false;
  line[l].joined := false;
end;

procedure complete_data(l: line_t; data: metadata_t);
begin
  assert data.meta = line[l].meta "line used another metadata line";
  assert data.epoch >= line[l].epoch "line used metadata read before an invalidate";
  assert !(eco2() & data.failed) "eco 2 line used the data of an error fill";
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
  to_buffer(l, false);
end;

-- S1 compare, which runs ahead of the cycle's writes to the tables

procedure compare(l: line_t; update_read: boolean; update: entry_t;
                  fill: boolean; fill_way: way_t; fill_data: metadata_t);
var m: meta_t;
    e: entry_t;
    hit: boolean;
    hit_way: way_t;
    found: boolean;
    match: entry_t;
    free_found: boolean;
    free: entry_t;
    victim_found: boolean;
    victim: way_t;
    installs: boolean;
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

  -- tag update of the same metadata line in S0
  if update_read & entry[update].meta = m then
    cover "lookup meets its own tag update" true;
    installs := !entry[update].stale & !(eco2() & entry[update].failed);
    if eco1() & (installs | !ECO1_INSTALL_GATE) & !fill then
      complete_data(l, way[entry[update].way].data);
    else
      send_back(l);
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
    if fill & (FAULT != 2 | fill_way = hit_way) then
      if fill_way = hit_way then
        cover "hit loses the data port to a fill of its own way" true;
      else
        cover "hit loses the data port to a fill of another way" true;
      end;
      send_back(l);
    elsif fill then
      complete_data(l, fill_data);
    else
      if WAYS = 2 then
        lru := 1 - hit_way;
      end;
      complete_data(l, way[hit_way].data);
    end;
    return;
  end;

  -- coalescing compare
  found := false;
  for x: entry_t do
    if entry[x].state != ENTRY_FREE & entry[x].meta = m then
      if FAULT != 1 | entry[x].state = ENTRY_PENDING then
        found := true;
        match := x;
      end;
    end;
  end;
  if found then
    if entry[match].state = ENTRY_INSTALLED then
      if line[l].joined then
        cover "replay misses and re-arms its own entry" true;
      end;
      rearm(match);
    end;
    wait_for(l, match);
    return;
  end;

  -- the old rule starts a replay that finds no entry over as a new miss
  if FAULT = 1 then
    leave(l);
  end;
  assert !line[l].joined "replay whose entry is no longer allocated";

  -- allocation: an invalid way first, else the lru way, else the lowest
  free_found := false;
  for x: entry_t do
    if !free_found & entry[x].state = ENTRY_FREE then
      free_found := true;
      free := x;
    end;
  end;
  victim_found := false;
  for w: way_t do
    if !victim_found & !way[w].valid & !reserved(w) then
      victim_found := true;
      victim := w;
    end;
  end;
  if !victim_found & !reserved(lru) then
    victim_found := true;
    victim := lru;
  end;
  for w: way_t do
    if !victim_found & !reserved(w) then
      victim_found := true;
      victim := w;
    end;
  end;
  if free_found & victim_found then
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
    to_buffer(l, false);
  end;
end;

-- reset, with the metadata lines of the four lines named in order of
-- first use

ruleset second: 0..1; third: 0..2; fourth: 0..2 do
  startstate "reset"
  begin
    assume third <= second + 1;
    assume fourth <= (third > second ? third : second) + 1;
    for l: line_t do
      undefine line[l];
      line[l].state := LINE_IDLE;
      line[l].buffered := false;
      line[l].joined := false;
    end;
    line[0].meta := 0;
    line[1].meta := second;
    line[2].meta := third;
    line[3].meta := fourth;
    next_line := 0;
    s1_busy := false;
    undefine s1_line;
    for w: way_t do
      undefine way[w];
      way[w].valid := false;
    end;
    lru := 0;
    for e: entry_t do
      undefine entry[e];
      entry[e].state := ENTRY_FREE;
      undefine read[e];
      read[e].busy := false;
    end;
    undefine update_queue;
    update_count := 0;
    update_writing := false;
    undefine update_entry;
    epoch := 0;
    sticky := false;
  end;
end;

-- one core_clk cycle

-- pick is the wait-buffer line replayed when several may go, offer is an
-- AR line at the splitter, fill names the entry whose metadata beat
-- arrives (ENTRIES for none) and invalidate is a write of the
-- invalidate bit

ruleset pick: line_t; offer: boolean; fill: 0..ENTRIES; failed: boolean; invalidate: boolean do
  rule "cycle"
    (may_replay(pick) | (pick = 0 & !any_replay()))
    & (fill = ENTRIES | read[fill].busy)
    & (fill != ENTRIES | !failed)
    & (!invalidate | epoch < INVALIDATES)
    & (!offer | next_line < LINES)
  ==>
  var issue: issue_t;
      issue_line: line_t;
      update: entry_t;
      next_epoch: epoch_t;
      fill_way: way_t;
      fill_data: metadata_t;
      u: entry_t;
      w: way_t;
      f: entry_t;
  begin
    next_epoch := epoch;
    if invalidate then
      next_epoch := epoch + 1;
    end;

    -- S0 choice
    undefine issue_line;
    undefine update;
    if update_writing then
      issue := ISSUE_UPDATE_WRITE;
    elsif any_replay() then
      issue := ISSUE_REPLAY;
      issue_line := pick;
    elsif offer & splitter_room() then
      issue := ISSUE_NEW;
      issue_line := next_line;
    elsif update_count > 0 then
      issue := ISSUE_UPDATE_READ;
      update := update_queue[0];
    else
      issue := ISSUE_NONE;
    end;
    if offer & !update_writing & !any_replay() & !splitter_room() then
      cover "splitter stops on wait-buffer room" true;
    end;

    -- metadata beat, which takes the data port
    if fill != ENTRIES then
      f := fill;
      assert entry[f].state = ENTRY_PENDING "metadata fill for an entry that is not pending";
      assert entry[f].meta = read[f].meta "metadata fill for an entry reallocated to another line";
      fill_way := entry[f].way;
      fill_data.meta := read[f].meta;
      fill_data.epoch := read[f].epoch;
      fill_data.failed := failed;
    else
      undefine fill_way;
      undefine fill_data;
    end;

    -- S1 compare
    if s1_busy then
      compare(s1_line, issue = ISSUE_UPDATE_READ, update, fill != ENTRIES, fill_way, fill_data);
    end;

    -- tag update write, second cycle of the slot
    if issue = ISSUE_UPDATE_WRITE then
      u := update_entry;
      assert entry[u].state = ENTRY_FILLED "tag update for an entry that is not filled";
      w := entry[u].way;
      if invalidate then
        cover "invalidate in the cycle of a tag update write" true;
      end;
      if entry[u].stale | invalidate then
        cover "stale tag update re-arms its entry" true;
        rearm(u);
      elsif eco2() & entry[u].failed then
        entry[u].state := ENTRY_INSTALLED;
        sticky := true;
      else
        way[w].valid := true;
        way[w].tag := entry[u].meta;
        entry[u].state := ENTRY_INSTALLED;
      end;
      update_writing := false;
      undefine update_entry;
    end;

    -- fill write
    if fill != ENTRIES then
      if entry[f].stale then
        cover "metadata fill in flight at an invalidate" true;
      end;
      way[fill_way].valid := false;
      undefine way[fill_way].tag;
      way[fill_way].data := fill_data;
      entry[f].state := ENTRY_FILLED;
      entry[f].failed := failed;
      entry[f].result_epoch := fill_data.epoch;
      undefine read[f];
      read[f].busy := false;
      assert update_count < ENTRIES "tag update queue overflow";
      update_queue[update_count] := f;
      update_count := update_count + 1;
      if update_count >= 2 then
        cover "two tag updates queued" true;
      end;
    end;

    -- S0 issue
    s1_busy := false;
    undefine s1_line;
    switch issue
    case ISSUE_REPLAY:
      line[issue_line].state := LINE_PIPE;
      s1_busy := true;
      s1_line := issue_line;
    case ISSUE_NEW:
      line[issue_line].state := LINE_PIPE;
      line[issue_line].epoch := next_epoch;
      next_line := next_line + 1;
      s1_busy := true;
      s1_line := issue_line;
    case ISSUE_UPDATE_READ:
      update_writing := true;
      update_entry := update;
      for i: entry_t do
        if i + 1 < update_count then
          update_queue[i] := update_queue[i + 1];
        end;
      end;
      update_count := update_count - 1;
      undefine update_queue[update_count];
    else
    end;

    -- invalidate, which wins over a tag update write in the same cycle
    if invalidate then
      epoch := next_epoch;
      for x: way_t do
        way[x].valid := false;
        undefine way[x].tag;
      end;
      for e: entry_t do
        if entry[e].state != ENTRY_FREE then
          entry[e].stale := true;
        end;
      end;
    end;

    -- undefine the data of an idle way to keep the state count down
    for x: way_t do
      if !way[x].valid
         & !(exists e: entry_t do entry[e].state = ENTRY_FILLED & entry[e].way = x end) then
        undefine way[x].data;
      end;
    end;
  end;
end;

-- properties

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

liveness "every line completes"
  forall l: line_t do line[l].state = LINE_DONE end;
