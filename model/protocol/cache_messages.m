-- each rule is one unit taking one message. A message that the receiver's
-- state does not expect is an error.

const
  KEYS: 3;
  WAYS: 2;
  ENTRIES: 2;
  DEPTH: 2;

  -- design rules, which run_models.sh clears one at a time to replay the
  -- counterexample that made each necessary
  MRES_FROM_TABLE: true;
  FREE_BEHIND_READS: true;
  DROP_OLD_FILL: true;
  COMMIT_WAITS_TABLE: true;
  COMMIT_WAITS_OLD_PENDING: true;
  COMMIT_KEEPS_RULES_DIRTY: true;
  ALLOC_FLAG: true;
  RULE_WRITE_WAITS_LOOKUPS: true;

type
  Key: 0..KEYS-1;
  Way: 0..WAYS-1;
  Entry: 0..ENTRIES-1;
  Bank: 0..1;
  Slot: 0..DEPTH-1;
  Depth: 0..DEPTH;
  Count: 0..ENTRIES;

  -- commits issued by the top since the period began, 3 or more
  Age: 0..3;

  -- the first match of any header with this key, against the class and
  -- rule tables of the period that is age commits old
  Match: record
    key: Key;
    age: Age;
  end;

  Kind: enum { LOOKUP, COMMIT, READ, FILLED, DROPPED };

  Message: record
    kind: Kind;
    key: Key;
    age: Age;
    live: boolean;
    alloc: boolean;
    hit: boolean;
    answer: Match;
    entry: Entry;
  end;

  Channel: record
    count: Depth;
    slot: array[Slot] of Message;
  end;

  Fill: record
    entry: Entry;
    key: Key;
    gen: Bank;
    answer: Match;
  end;

  WayLine: record
    valid: boolean;
    tag: Key;
    answer: Match;
  end;

  EntryState: enum { FREE, PENDING, RESOLVED };

  PendingEntry: record
    state: EntryState;
    key: Key;
    gen: Bank;
    age: Age;
    answer: Match;
    reported: boolean;
  end;

var
  lookups: Channel;
  reads: Channel;
  fills: array[Entry] of Fill;
  fill_count: Count;
  misses: array[Entry] of Entry;
  miss_count: Count;
  resolution_full: boolean;
  resolution_entry: Entry;
  resolution_answer: Match;
  write_sent: boolean;

  ways: array[Way] of WayLine;
  victim: Way;
  ways_gen: Bank;

  table: array[Entry] of PendingEntry;
  table_gen: Bank;

  scanning: boolean;
  scan_entry: Entry;

  live: boolean;
  rules_dirty: boolean;
  rule_busy: boolean;
  commits_in_flight: 0..3;

  -- a rule write has been performed since the period of this age began
  rules_written: array[Age] of boolean;

procedure push(var channel: Channel; message: Message);
begin
  assert channel.count < DEPTH "channel overflow";
  channel.slot[channel.count] := message;
  channel.count := channel.count + 1;
end;

procedure pop(var channel: Channel);
begin
  for s: Slot do
    if s + 1 < channel.count then
      channel.slot[s] := channel.slot[s + 1];
    end;
  end;
  channel.count := channel.count - 1;
  undefine channel.slot[channel.count];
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

procedure age_message(var message: Message);
begin
  if message.kind = LOOKUP | message.kind = READ then
    message.age := older(message.age);
  end;
  if message.kind = READ & message.hit then
    message.answer.age := older(message.answer.age);
  end;
end;

-- a commit starts a new period for everything issued after it
procedure age_everything();
begin
  for s: Slot do
    if s < lookups.count then
      age_message(lookups.slot[s]);
    end;
    if s < reads.count then
      age_message(reads.slot[s]);
    end;
  end;
  for w: Way do
    if ways[w].valid then
      ways[w].answer.age := older(ways[w].answer.age);
    end;
  end;
  for e: Entry do
    if table[e].state != FREE then
      table[e].age := older(table[e].age);
    end;
    if table[e].state = RESOLVED then
      table[e].answer.age := older(table[e].answer.age);
    end;
    if e < fill_count then
      fills[e].answer.age := older(fills[e].answer.age);
    end;
  end;
  if resolution_full then
    resolution_answer.age := older(resolution_answer.age);
  end;
  rules_written[3] := rules_written[2] | rules_written[3];
  rules_written[2] := rules_written[1];
  rules_written[1] := rules_written[0];
  rules_written[0] := false;
end;

function alloc_in_flight(): boolean;
begin
  for s: Slot do
    if s < lookups.count & lookups.slot[s].kind = LOOKUP & lookups.slot[s].alloc then
      return true;
    end;
    if s < reads.count & reads.slot[s].kind = READ & reads.slot[s].alloc then
      return true;
    end;
  end;
  return false;
end;

function old_pending(): boolean;
begin
  for e: Entry do
    if table[e].state != FREE & table[e].gen != table_gen then
      return true;
    end;
  end;
  return false;
end;

function table_empty(): boolean;
begin
  for e: Entry do
    if table[e].state != FREE then
      return false;
    end;
  end;
  return true;
end;

-- result and resolution stream
procedure check_hit(answer: Match; message: Message);
begin
  assert answer.key = message.key & answer.age = message.age "hit returns a rule of another key or period";
end;

procedure report_miss(e: Entry; message: Message);
begin
  assert table[e].key = message.key & table[e].age = message.age "miss ID of an entry of another key or period";
  assert !table[e].reported "result carries an ID after its resolution";
end;

procedure report_resolution(e: Entry);
begin
  assert !table[e].reported "second resolution of one allocation";
  table[e].reported := true;
end;

startstate "reset"
begin
  undefine lookups;
  lookups.count := 0;
  undefine reads;
  reads.count := 0;
  undefine fills;
  fill_count := 0;
  undefine misses;
  miss_count := 0;
  resolution_full := false;
  undefine resolution_entry;
  undefine resolution_answer;
  write_sent := false;

  for w: Way do
    undefine ways[w];
    ways[w].valid := false;
  end;
  victim := 0;
  ways_gen := 0;

  for e: Entry do
    release(table[e]);
  end;
  table_gen := 0;

  scanning := false;
  undefine scan_entry;

  live := false;
  rules_dirty := false;
  rule_busy := false;
  commits_in_flight := 0;
  for a: Age do
    rules_written[a] := false;
  end;
end;

-- top: header stream, commits and rule writes

ruleset k: Key do
rule "top sends a lookup"
  lookups.count < DEPTH
==>
var
  message: Message;
begin
  undefine message;
  message.kind := LOOKUP;
  message.key := k;
  message.age := 0;
  message.live := live;
  message.alloc := live & !(ALLOC_FLAG & rules_dirty);
  push(lookups, message);
end;
end;

rule "top sends a commit"
  lookups.count < DEPTH
  & (COMMIT_WAITS_TABLE -> commits_in_flight = 0)
  & (!COMMIT_WAITS_TABLE -> !exists s: Slot do s < lookups.count & lookups.slot[s].kind = COMMIT end)
  & (COMMIT_WAITS_OLD_PENDING -> !old_pending())
  & commits_in_flight < 3
==>
var
  message: Message;
begin
  cover !table_empty() "commit with a pending entry";
  cover rule_busy "commit while a rule write waits";
  age_everything();
  undefine message;
  message.kind := COMMIT;
  push(lookups, message);
  commits_in_flight := commits_in_flight + 1;
  live := true;
  if !(COMMIT_KEEPS_RULES_DIRTY & rule_busy) then
    rules_dirty := false;
  end;
end;

rule "top requests a rule write"
  !rule_busy
==>
begin
  rules_dirty := true;
  rule_busy := true;
end;

rule "top starts the rule write"
  rule_busy & !write_sent & table_empty() & !scanning & miss_count = 0 & !resolution_full
  & (RULE_WRITE_WAITS_LOOKUPS -> !alloc_in_flight())
==>
begin
  write_sent := true;
end;

-- cache ways

rule "ways take a lookup or commit"
  lookups.count > 0 & reads.count < DEPTH
==>
var
  message: Message;
begin
  message := lookups.slot[0];
  pop(lookups);
  switch message.kind
  case LOOKUP:
    message.kind := READ;
    message.hit := false;
    for w: Way do
      if ways[w].valid & ways[w].tag = message.key then
        message.hit := true;
        message.answer := ways[w].answer;
      end;
    end;
    push(reads, message);
  case COMMIT:
    for w: Way do
      undefine ways[w];
      ways[w].valid := false;
    end;
    ways_gen := 1 - ways_gen;
    victim := 0;
    push(reads, message);
  else
    error "unexpected message at the ways";
  end;
end;

rule "ways take a fill"
  fill_count > 0 & reads.count < DEPTH
==>
var
  fill: Fill;
  message: Message;
  found: boolean;
  target: Way;
begin
  fill := fills[0];
  for e: Entry do
    if e + 1 < fill_count then
      fills[e] := fills[e + 1];
    end;
  end;
  fill_count := fill_count - 1;
  undefine fills[fill_count];

  undefine message;
  message.entry := fill.entry;
  if DROP_OLD_FILL & fill.gen != ways_gen then
    cover fill.gen != ways_gen "fill of an older generation dropped";
    message.kind := DROPPED;
  else
    for w: Way do
      if ways[w].valid & ways[w].tag = fill.key then
        error "fill of a key that the set already holds";
      end;
    end;
    found := false;
    for w: Way do
      if !found & !ways[w].valid then
        target := w;
        found := true;
      end;
    end;
    if !found then
      cover ways[victim].valid "fill replaces a valid way";
      target := victim;
      victim := (victim + 1) % WAYS;
    end;
    ways[target].valid := true;
    ways[target].tag := fill.key;
    ways[target].answer := fill.answer;
    message.kind := FILLED;
  end;

  if FREE_BEHIND_READS then
    push(reads, message);
  else
    if table[fill.entry].state != RESOLVED then
      error "fill of an entry that is not resolved";
    end;
    release(table[fill.entry]);
  end;
end;

-- pending-miss table

rule "table takes a read, commit or fill report"
  reads.count > 0
==>
var
  message: Message;
  e: 0..ENTRIES;
begin
  message := reads.slot[0];
  pop(reads);
  switch message.kind
  case READ:
    e := ENTRIES;
    for i: Entry do
      if table[i].state != FREE & table[i].key = message.key & table[i].gen = table_gen then
        e := i;
      end;
    end;
    if !message.live then
      -- miss without ID
    elsif message.hit then
      cover message.live "hit from a way";
      check_hit(message.answer, message);
    elsif e != ENTRIES then
      cover message.age = 1 "merge by a lookup of the previous period";
      if table[e].state = RESOLVED then
        cover message.live "merge reported as a hit";
        check_hit(table[e].answer, message);
      else
        cover message.live "merge reported as a miss with ID";
        report_miss(e, message);
      end;
    elsif message.alloc then
      for i: Entry do
        if e = ENTRIES & table[i].state = FREE then
          e := i;
        end;
      end;
      if e != ENTRIES then
        cover message.age = 1 "allocation by a lookup of the previous period";
        table[e].state := PENDING;
        table[e].key := message.key;
        table[e].gen := table_gen;
        table[e].age := message.age;
        table[e].reported := false;
        misses[miss_count] := e;
        miss_count := miss_count + 1;
        report_miss(e, message);
      else
        cover message.alloc "miss without ID, table full";
      end;
    end;
  case COMMIT:
    if old_pending() then
      error "commit reaches the table while an entry of an older generation is pending";
    end;
    table_gen := 1 - table_gen;
    commits_in_flight := commits_in_flight - 1;
  case FILLED, DROPPED:
    if table[message.entry].state != RESOLVED then
      error "fill report for an entry that is not resolved";
    end;
    release(table[message.entry]);
  else
    error "unexpected message at the table";
  end;
end;

rule "table takes a resolution"
  resolution_full
==>
var
  e: Entry;
begin
  e := resolution_entry;
  if table[e].state != PENDING then
    error "resolution of an entry that is not pending";
  end;
  cover exists s: Slot do s < reads.count & reads.slot[s].kind = READ & reads.slot[s].key = table[e].key end
        "resolution with a lookup of its key behind it";
  table[e].state := RESOLVED;
  table[e].answer := resolution_answer;
  if MRES_FROM_TABLE then
    report_resolution(e);
  end;
  fills[fill_count].entry := e;
  fills[fill_count].key := table[e].key;
  fills[fill_count].gen := table[e].gen;
  fills[fill_count].answer := resolution_answer;
  fill_count := fill_count + 1;
  resolution_full := false;
  undefine resolution_entry;
  undefine resolution_answer;
end;

-- fallback engine

rule "engine starts a scan"
  !scanning & miss_count > 0
==>
begin
  scanning := true;
  scan_entry := misses[0];
  for e: Entry do
    if e + 1 < miss_count then
      misses[e] := misses[e + 1];
    end;
  end;
  miss_count := miss_count - 1;
  undefine misses[miss_count];
end;

rule "engine finishes a scan"
  scanning & !resolution_full
==>
var
  e: Entry;
begin
  e := scan_entry;
  assert !rules_written[table[e].age] "scan against rules written after the entry's period began";
  resolution_full := true;
  resolution_entry := e;
  resolution_answer.key := table[e].key;
  resolution_answer.age := table[e].age;
  if !MRES_FROM_TABLE then
    report_resolution(e);
  end;
  scanning := false;
  undefine scan_entry;
end;

rule "engine takes the rule write"
  write_sent & !scanning
==>
begin
  if miss_count != 0 | resolution_full then
    error "rule write while a miss is outstanding";
  end;
  cover rules_dirty "rule write";
  for a: Age do
    rules_written[a] := true;
  end;
  write_sent := false;
  rule_busy := false;
end;

invariant "no set holds one key twice"
  forall w: Way do
    forall v: Way do
      (w = v | !ways[w].valid | !ways[v].valid | ways[w].tag != ways[v].tag)
    end
  end;

invariant "one pending entry for each key and period"
  forall e: Entry do
    forall f: Entry do
      (e = f | table[e].state = FREE | table[f].state = FREE
       | table[e].key != table[f].key | table[e].age != table[f].age)
    end
  end;

ruleset e: Entry do
  liveness "every entry is eventually freed" table[e].state = FREE;
end;
