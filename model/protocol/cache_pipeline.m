-- one rule firing is one clk cycle of xp_cache, stages 9 to 12. The top is
-- reduced to the cache input (cycle 8) and its commit and rule-write gates.

const
  KEYS: 3;
  WAYS: 2;
  ENTRIES: 2;

  -- design rules, which run_models.sh clears one at a time to replay the
  -- counterexample that made each necessary
  PENDING_COMPARE_IN_STAGE10: true;
  HIT_RULE_REGISTERED_IN_STAGE10: true;
  RESOLUTION_IN_FREE_SLOT: true;
  FREE_AFTER_DRAIN: true;
  MATCH_ON_LOOKUP_BANK: true;
  DROP_OLD_FILL: true;
  COMMIT_CLEAR_OVER_FILL: true;
  COMMIT_WAITS_OLD_PENDING: true;
  COMMIT_WAITS_STAGE11: true;
  COMMIT_KEEPS_RULES_DIRTY: true;
  ALLOC_FLAG: true;
  RULE_WRITE_WAITS_LOOKUPS: true;

type
  Key: 0..KEYS-1;
  Way: 0..WAYS-1;
  Entry: 0..ENTRIES-1;
  Bank: 0..1;
  Count: 0..ENTRIES;

  -- commits that have reached the cache since the period began, 3 or more
  Age: 0..3;

  -- the first match of any header with this key, against the class and
  -- rule tables of the period that is age commits old
  Match: record
    key: Key;
    age: Age;
  end;

  WayLine: record
    valid: boolean;
    tag: Key;
    match: Match;
  end;

  EntryState: enum { FREE, PENDING, RESOLVED, DRAINING };

  PendingEntry: record
    state: EntryState;
    key: Key;
    gen: Bank;
    age: Age;
    match: Match;
    reported: boolean;
  end;

  Lookup: record
    valid: boolean;
    key: Key;
    bank: Bank;
    live: boolean;
    alloc: boolean;
    age: Age;
    tag_hit: boolean;
    hit_way: Way;
    hit_match: Match;
    pending_hit: boolean;
    pending_entry: Entry;
  end;

  EngineState: enum { IDLE, SCANNING, DONE };

var
  ways: array[Way] of WayLine;
  victim: Way;
  gen: Bank;
  table: array[Entry] of PendingEntry;

  stage9: Lookup;
  stage10: Lookup;
  stage11: Lookup;
  commit9: boolean;
  commit10: boolean;
  commit11: boolean;
  stage12_alloc: boolean;

  fill_full: boolean;
  fill_entry: Entry;

  -- miss_valid leaves with the result, and the top queues it a cycle later
  miss12: boolean;
  miss12_entry: Entry;
  miss13: boolean;
  miss13_entry: Entry;

  engine: EngineState;
  engine_entry: Entry;
  engine_match: Match;
  queue: array[Entry] of Entry;
  queue_count: Count;

  cfg_pending_busy: boolean;
  cfg_old_pending: boolean;

  active_bank: Bank;
  live: boolean;
  rules_dirty: boolean;
  rule_busy: boolean;

  -- a rule write has been performed since the period of this age began
  rules_written: array[Age] of boolean;

  resolution_wait: 0..7;
  fill_wait: 0..7;

procedure clear_lookup(var lookup: Lookup);
begin
  undefine lookup;
  lookup.valid := false;
end;

procedure release(var entry: PendingEntry);
begin
  undefine entry;
  entry.state := FREE;
end;

function older(age: Age): Age;
begin
  if age = 3 then
    return 3;
  end;
  return age + 1;
end;

function alloc_in_flight(): boolean;
begin
  return (stage9.valid & stage9.alloc) | (stage10.valid & stage10.alloc)
       | (stage11.valid & stage11.alloc) | stage12_alloc;
end;

function commit_allowed(): boolean;
begin
  if commit9 then
    return false;
  end;
  if COMMIT_WAITS_STAGE11 & (commit10 | commit11) then
    return false;
  end;
  if COMMIT_WAITS_OLD_PENDING & cfg_old_pending then
    return false;
  end;
  return true;
end;

function write_allowed(): boolean;
begin
  if !rule_busy | cfg_pending_busy | engine != IDLE | queue_count != 0 | fill_full then
    return false;
  end;
  if RULE_WRITE_WAITS_LOOKUPS & alloc_in_flight() then
    return false;
  end;
  return true;
end;

function pending_match(entries: array[Entry] of PendingEntry; key: Key; bank: Bank): 0..ENTRIES;
begin
  for e: Entry do
    if entries[e].state != FREE & entries[e].key = key & entries[e].gen = bank then
      return e;
    end;
  end;
  return ENTRIES;
end;

startstate "reset"
begin
  for w: Way do
    undefine ways[w];
    ways[w].valid := false;
  end;
  victim := 0;
  gen := 0;
  for e: Entry do
    release(table[e]);
  end;

  clear_lookup(stage9);
  clear_lookup(stage10);
  clear_lookup(stage11);
  commit9 := false;
  commit10 := false;
  commit11 := false;
  stage12_alloc := false;

  fill_full := false;
  undefine fill_entry;
  miss12 := false;
  undefine miss12_entry;
  miss13 := false;
  undefine miss13_entry;
  engine := IDLE;
  undefine engine_entry;
  undefine engine_match;
  undefine queue;
  queue_count := 0;

  cfg_pending_busy := false;
  cfg_old_pending := false;
  active_bank := 0;
  live := false;
  rules_dirty := false;
  rule_busy := false;
  for a: Age do
    rules_written[a] := false;
  end;
  resolution_wait := 0;
  fill_wait := 0;
end;

ruleset arrive: boolean; key: Key; commit: boolean; request: boolean; write: boolean; finish: boolean do
rule "clock"
  (arrive -> !stage9.valid)
  & (!arrive -> key = 0)
  & (commit -> commit_allowed())
  & (request -> !rule_busy & !commit)
  & (write -> write_allowed())
  & (finish -> engine = SCANNING)
==>
var
  old_table: array[Entry] of PendingEntry;
  old_ways: array[Way] of WayLine;
  old_gen: Bank;
  old_engine: EngineState;
  old_queue_count: Count;
  in_use: array[Entry] of boolean;
  take: boolean;
  found: boolean;
  filled: boolean;
  fill_way: Way;
  allocated: boolean;
  alloc_entry: Entry;
  lookup: Lookup;
  answer: Match;
  e: 0..ENTRIES;
  match_bank: Bank;
  dirty: boolean;
begin
  old_table := table;
  old_ways := ways;
  old_gen := gen;
  old_engine := engine;
  old_queue_count := queue_count;
  filled := false;
  allocated := false;

  -- references that must be gone before an entry is reused
  for i: Entry do
    in_use[i] := false;
  end;
  if engine != IDLE then
    in_use[engine_entry] := true;
  end;
  if fill_full then
    in_use[fill_entry] := true;
  end;
  if miss12 then
    in_use[miss12_entry] := true;
  end;
  if miss13 then
    in_use[miss13_entry] := true;
  end;
  for q: Entry do
    if q < queue_count then
      in_use[queue[q]] := true;
    end;
  end;

  -- free entries whose drain cycle has passed
  for i: Entry do
    if old_table[i].state = DRAINING then
      release(table[i]);
    end;
  end;

  -- fill in a cycle without a lookup read
  if fill_full & !stage9.valid then
    e := fill_entry;
    assert table[e].state = RESOLVED "fill of an entry that is not resolved";
    if !DROP_OLD_FILL | table[e].gen = old_gen then
      for w: Way do
        assert !(old_ways[w].valid & old_ways[w].tag = table[e].key) "fill of a key that the set already holds";
      end;
      found := false;
      for w: Way do
        if !found & !old_ways[w].valid then
          fill_way := w;
          found := true;
        end;
      end;
      if !found then
        fill_way := victim;
        victim := (victim + 1) % WAYS;
        cover old_ways[fill_way].valid "fill replaces a valid way";
      end;
      ways[fill_way].valid := true;
      ways[fill_way].tag := table[e].key;
      ways[fill_way].match := table[e].match;
      filled := true;
    else
      cover table[e].gen != old_gen "fill of an older generation dropped";
    end;
    if FREE_AFTER_DRAIN then
      table[e].state := DRAINING;
    else
      release(table[e]);
    end;
    fill_full := false;
    undefine fill_entry;
  end;

  -- resolution from the engine
  take := old_engine = DONE & !fill_full & (RESOLUTION_IN_FREE_SLOT -> !stage11.valid);
  if fill_full then
    fill_wait := fill_wait + 1;
  else
    fill_wait := 0;
  end;
  if take then
    e := engine_entry;
    assert table[e].state = PENDING "entry resolved twice";
    table[e].state := RESOLVED;
    table[e].match := engine_match;
    table[e].reported := true;
    fill_full := true;
    fill_entry := e;
    engine := IDLE;
    undefine engine_entry;
    undefine engine_match;
    resolution_wait := 0;
    cover stage10.valid & stage10.key = table[e].key "resolution with a lookup of its key behind it";
  elsif old_engine = DONE then
    resolution_wait := resolution_wait + 1;
  end;

  -- stage 11: hit, merge or allocate against the live entry
  stage12_alloc := stage11.valid & stage11.alloc;
  if stage11.valid then
    lookup := stage11;
    if !lookup.live then
      -- miss without ID
    elsif lookup.tag_hit then
      answer := lookup.hit_match;
      if !HIT_RULE_REGISTERED_IN_STAGE10 & old_ways[lookup.hit_way].valid then
        answer := old_ways[lookup.hit_way].match;
      end;
      assert answer.key = lookup.key & answer.age = lookup.age "hit returns a rule of another key or period";
      cover lookup.live "hit from a way";
      cover old_ways[lookup.hit_way].valid & old_ways[lookup.hit_way].match != lookup.hit_match "hit way rewritten after its read";
    elsif lookup.pending_hit & old_table[lookup.pending_entry].state != FREE then
      e := lookup.pending_entry;
      assert old_table[e].key = lookup.key & old_table[e].age = lookup.age
             "merge onto an entry of another key or period";
      cover lookup.age = 1 "merge by a lookup of the previous period";
      if old_table[e].state = PENDING then
        assert !table[e].reported "result carries an ID after its resolution";
        cover lookup.alloc "merge reported as a miss with ID";
      else
        cover lookup.live "merge reported as a hit";
        answer := old_table[e].match;
        assert answer.key = lookup.key & answer.age = lookup.age "hit returns a rule of another key or period";
      end;
    elsif lookup.alloc then
      for i: Entry do
        if !allocated & old_table[i].state = FREE then
          alloc_entry := i;
          allocated := true;
        end;
      end;
      cover !allocated "miss without ID, table full";
      if allocated then
        e := alloc_entry;
        assert !in_use[e] "entry allocated while in use";
        if MATCH_ON_LOOKUP_BANK then
          table[e].gen := lookup.bank;
        else
          table[e].gen := old_gen;
        end;
        table[e].state := PENDING;
        table[e].key := lookup.key;
        table[e].age := lookup.age;
        table[e].reported := false;
        cover lookup.age = 1 "allocation by a lookup of the previous period";
        for i: Entry do
          assert (i = e | table[i].state = FREE | table[i].key != lookup.key | table[i].age != lookup.age)
                 "two pending entries for one key and period";
        end;
      end;
    end;
  end;

  -- stage 10: tag result registered, pending compare
  if stage10.valid & PENDING_COMPARE_IN_STAGE10 then
    match_bank := stage10.bank;
    if !MATCH_ON_LOOKUP_BANK then
      match_bank := old_gen;
    end;
    e := pending_match(old_table, stage10.key, match_bank);
    stage10.pending_hit := e != ENTRIES;
    if e != ENTRIES then
      stage10.pending_entry := e;
    end;
  end;

  -- stage 9: valid bits and way read
  if stage9.valid then
    stage9.tag_hit := false;
    if !commit9 then
      for w: Way do
        if old_ways[w].valid & old_ways[w].tag = stage9.key then
          stage9.tag_hit := true;
          stage9.hit_way := w;
          stage9.hit_match := old_ways[w].match;
        end;
      end;
    end;
    if !PENDING_COMPARE_IN_STAGE10 then
      match_bank := stage9.bank;
      if !MATCH_ON_LOOKUP_BANK then
        match_bank := old_gen;
      end;
      e := pending_match(old_table, stage9.key, match_bank);
      stage9.pending_hit := e != ENTRIES;
      if e != ENTRIES then
        stage9.pending_entry := e;
      end;
    end;
  end;

  -- commit reaching the cache
  if commit9 then
    for w: Way do
      if COMMIT_CLEAR_OVER_FILL | !filled | w != fill_way then
        undefine ways[w];
        ways[w].valid := false;
      end;
      if ways[w].valid then
        ways[w].match.age := older(ways[w].match.age);
      end;
    end;
    gen := 1 - gen;
    victim := 0;
    cover cfg_pending_busy "commit with a pending entry";
    for i: Entry do
      if table[i].state != FREE then
        table[i].age := older(table[i].age);
        if table[i].state != PENDING then
          table[i].match.age := older(table[i].match.age);
        end;
      end;
    end;
    if stage10.valid then
      stage10.age := older(stage10.age);
      if stage10.tag_hit then
        stage10.hit_match.age := older(stage10.hit_match.age);
      end;
    end;
    if engine = DONE then
      engine_match.age := older(engine_match.age);
    end;
    rules_written[3] := rules_written[2] | rules_written[3];
    rules_written[2] := rules_written[1];
    rules_written[1] := rules_written[0];
    rules_written[0] := false;
  end;

  -- advance the pipeline
  stage11 := stage10;
  stage10 := stage9;
  commit11 := commit10;
  commit10 := commit9;
  commit9 := commit;

  -- fallback engine
  if old_engine = SCANNING & finish then
    e := engine_entry;
    assert !rules_written[table[e].age] "scan against rules written after the entry's period began";
    engine := DONE;
    engine_match.key := table[e].key;
    engine_match.age := table[e].age;
  elsif old_engine = IDLE & old_queue_count > 0 then
    engine := SCANNING;
    engine_entry := queue[0];
    for q: Entry do
      if q + 1 < queue_count then
        queue[q] := queue[q + 1];
      end;
    end;
    queue_count := queue_count - 1;
    undefine queue[queue_count];
  end;
  if miss13 then
    queue[queue_count] := miss13_entry;
    queue_count := queue_count + 1;
  end;
  miss13 := miss12;
  undefine miss13_entry;
  if miss12 then
    miss13_entry := miss12_entry;
  end;
  miss12 := allocated;
  undefine miss12_entry;
  if allocated then
    miss12_entry := alloc_entry;
  end;

  -- registered status for the top
  cfg_pending_busy := false;
  cfg_old_pending := false;
  for i: Entry do
    if old_table[i].state != FREE then
      cfg_pending_busy := true;
      if old_table[i].gen != old_gen then
        cfg_old_pending := true;
      end;
    end;
  end;

  -- top: commit, rule write, request, next lookup
  dirty := rules_dirty;
  if commit then
    cover rule_busy "commit while a rule write waits";
    active_bank := 1 - active_bank;
    live := true;
    if !(COMMIT_KEEPS_RULES_DIRTY & rule_busy) then
      rules_dirty := false;
      dirty := false;
    end;
  end;
  if write then
    cover rules_dirty "rule write";
    rule_busy := false;
    for a: Age do
      rules_written[a] := true;
    end;
  end;
  if request then
    rules_dirty := true;
    rule_busy := true;
  end;
  clear_lookup(stage9);
  if arrive then
    stage9.valid := true;
    stage9.key := key;
    stage9.bank := active_bank;
    stage9.live := live;
    stage9.alloc := live & !(ALLOC_FLAG & dirty);
    stage9.age := 0;
  end;
end;
end;

invariant "no set holds one key twice"
  forall w: Way do
    forall v: Way do
      (w = v | !ways[w].valid | !ways[v].valid | ways[w].tag != ways[v].tag)
    end
  end;

invariant "valid ways hold rules of the current period"
  forall w: Way do
    ways[w].valid -> (ways[w].match.age = 0 & ways[w].match.key = ways[w].tag)
  end;

invariant "resolution waits at most two cycles"
  resolution_wait <= 2;

invariant "fill waits at most one cycle"
  fill_wait <= 1;

ruleset e: Entry do
  liveness "every entry is eventually freed" table[e].state = FREE;
end;
