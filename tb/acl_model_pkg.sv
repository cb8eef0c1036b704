package acl_model_pkg;
  import acl_ref_pkg::*;

  // The interface gives no cycle count for a fill or for freeing its entry. The bench accepts
  // either state for this many cycles after the resolution leaves, and only the new one later.
  localparam int FREE_BOUND = 48;
  // a commit reaches the cache within this many cycles after it executes
  localparam int COMMIT_TRAVEL = 16;
  // a rule write waits at least this many cycles after its request
  localparam int RULE_WAIT = 20;
  // a lookup allocates in the cache this many cycles after its header, and a resolution taken
  // there leaves this many cycles later
  localparam int ALLOCATE_STAGE = 11;
  localparam int RESOLUTION_TRAVEL = 4;
  localparam int MAX_HYPOTHESES = 64;

  typedef enum int {ENTRY_FREE, ENTRY_BUSY, ENTRY_RESOLVED} entry_state_e;

  typedef struct {
    entry_state_e state;
    logic [34:0] key;
    int generation;
    int snapshot;
    int header_seq;
    longint order;
    longint allocated_at;
    longint resolved_at;
    logic [7:0] rule;
    logic [7:0] action;
  } entry_t;

  // a key that a fill replaced, which lookups may still hit until the write is seen
  typedef struct {
    logic [34:0] key;
    longint deadline;
  } ghost_t;

  typedef enum int {EVENT_COMMIT, EVENT_RULE_REQUEST} event_kind_e;

  typedef struct {
    int position;
    longint time_order;
    event_kind_e kind;
    int snapshot;
    bit keeps_dirty;
  } control_event_t;

  typedef enum int {
    OUTCOME_NOT_LIVE, OUTCOME_HIT, OUTCOME_LATE_HIT, OUTCOME_MERGE, OUTCOME_ALLOCATE,
    OUTCOME_FULL, OUTCOME_NO_ALLOCATE, OUTCOME_UNKNOWN
  } outcome_e;

  typedef class acl_scoreboard;

  class acl_header_record;
    int seq;
    header_t header;
    longint accepted;
    logic [34:0] key[2];
    bit key_known[2];
    bit file_expected;
    logic [7:0] file_rule;
    logic [7:0] file_action;
    int match_snapshot = -1;
    bit match_known;
    logic [7:0] match_rule;
    logic [7:0] match_action;
  endclass

  function automatic bit is_hit(result_t result, logic [7:0] rule, logic [7:0] action);
    return result.hit === 1'b1 && result.rule === rule && result.action === action
           && result.miss_id === 4'd0;
  endfunction

  function automatic bit is_miss_with_id(result_t result, int id);
    return result.hit === 1'b0 && result.rule === 8'd0 && result.action === 8'd1
           && result.miss_id === 4'(id);
  endfunction

  function automatic bit is_miss_without_id(result_t result);
    return result.hit === 1'b0 && result.rule === 8'd0 && result.action === 8'd0
           && result.miss_id === 4'd0;
  endfunction

  // One consistent account of the cache and control state. Several live side by side while
  // the cycle of a commit or a rule request is not yet known.
  class acl_model;
    bit bank = 0;
    bit live = 0;
    bit dirty = 0;
    int generation = 0;
    int snapshot = -1;
    control_event_t events[$];
    logic [34:0] way_key[SETS][WAYS];
    bit way_valid[SETS][WAYS];
    logic [7:0] way_rule[SETS][WAYS];
    logic [7:0] way_action[SETS][WAYS];
    int pointer[SETS];
    ghost_t ghosts[$];
    entry_t entries[PENDING_ENTRIES];
    int merged[PENDING_ENTRIES][$];
    longint next_order = 0;
    string expectation = "";
    outcome_e outcome = OUTCOME_UNKNOWN;
    int evictions = 0;

    function new();
      foreach (entries[e])
        entries[e].state = ENTRY_FREE;
      clear_cache();
    endfunction

    function acl_model clone();
      acl_model copy;
      copy = new this;
      return copy;
    endfunction

    function void clear_cache();
      foreach (way_valid[s, w])
        way_valid[s][w] = 0;
      foreach (pointer[s])
        pointer[s] = 0;
      ghosts.delete();
    endfunction

    function void core_reset();
      bank = 0;
      live = 0;
      dirty = 0;
      generation++;
      clear_cache();
      foreach (entries[e]) begin
        entries[e].state = ENTRY_FREE;
        merged[e].delete();
      end
    endfunction

    function void insert_event(control_event_t event_item);
      int i;
      i = events.size();
      while (i > 0 && (events[i-1].position > event_item.position
                       || (events[i-1].position == event_item.position
                           && events[i-1].time_order > event_item.time_order)))
        i--;
      events.insert(i, event_item);
    endfunction

    function void apply_event(control_event_t event_item);
      if (event_item.kind == EVENT_COMMIT) begin
        bank = !bank;
        live = 1;
        if (!event_item.keeps_dirty)
          dirty = 0;
        generation++;
        snapshot = event_item.snapshot;
        clear_cache();
      end else begin
        dirty = 1;
      end
    endfunction

    function void apply_events_before(int seq);
      while (events.size() > 0 && events[0].position <= seq)
        apply_event(events.pop_front());
    endfunction

    function void apply_events_until(longint cycle);
      while (events.size() > 0 && events[0].time_order <= cycle)
        apply_event(events.pop_front());
    endfunction

    function void apply_all_events();
      while (events.size() > 0)
        apply_event(events.pop_front());
    endfunction

    function int commits_pending();
      int count;
      count = 0;
      foreach (events[i])
        if (events[i].kind == EVENT_COMMIT)
          count++;
      return count;
    endfunction

    function void drop_ghosts(longint cycle);
      for (int g = ghosts.size() - 1; g >= 0; g--)
        if (cycle > ghosts[g].deadline)
          ghosts.delete(g);
    endfunction

    // the key is known to be gone from the ways and from any resolved entry
    function void settle(logic [34:0] key);
      for (int g = ghosts.size() - 1; g >= 0; g--)
        if (ghosts[g].key == key)
          ghosts.delete(g);
      foreach (entries[e])
        if (entries[e].state == ENTRY_RESOLVED && entries[e].key == key
            && entries[e].generation == generation)
          entries[e].state = ENTRY_FREE;
    endfunction

    function bit entry_free(int e, longint cycle);
      return entries[e].state == ENTRY_FREE
             || (entries[e].state == ENTRY_RESOLVED && cycle > entries[e].resolved_at + FREE_BOUND);
    endfunction

    function void allocate(int e, logic [34:0] key, acl_header_record record, longint cycle);
      entries[e].state = ENTRY_BUSY;
      entries[e].key = key;
      entries[e].generation = generation;
      entries[e].snapshot = snapshot;
      entries[e].header_seq = record.seq;
      entries[e].order = next_order++;
      entries[e].allocated_at = cycle;
      entries[e].resolved_at = 0;
      merged[e].delete();
      merged[e].push_back(record.seq);
    endfunction

    function bit lookup(acl_scoreboard board, acl_header_record record, result_t observed,
                        longint cycle);
      bit alloc;
      bit maybe_hit;
      logic [34:0] key;
      logic [7:0] set;
      logic [7:0] rule;
      logic [7:0] action;
      string choices;
      string or_hit;
      apply_events_before(record.seq);
      drop_ghosts(cycle);
      outcome = OUTCOME_UNKNOWN;
      alloc = live && !dirty;
      if (!live) begin
        expectation = "miss without id (no commit since the core reset)";
        outcome = OUTCOME_NOT_LIVE;
        return is_miss_without_id(observed);
      end
      if (!record.key_known[bank]) begin
        board.bench_error($sformatf("header %0d (%s) reaches table entries of bank %0d that were never written",
                                    record.seq, header_text(record.header), bank));
        return 1;
      end
      if (!board.rule_lookup(record, snapshot, rule, action)) begin
        board.bench_error($sformatf("header %0d reaches rules that were never written", record.seq));
        return 1;
      end
      key = record.key[bank];
      set = cache_set(key);
      for (int w = 0; w < WAYS; w++)
        if (way_valid[set][w] && way_key[set][w] == key) begin
          if (way_rule[set][w] != rule || way_action[set][w] != action)
            board.bench_error($sformatf("class tables disagree with the rules: header %0d matches rule %0d, its key holds rule %0d",
                                        record.seq, rule, way_rule[set][w]));
          expectation = $sformatf("hit rule %0d action %02h (set %0d way %0d)", rule, action, set, w);
          outcome = OUTCOME_HIT;
          return is_hit(observed, rule, action);
        end
      maybe_hit = 0;
      foreach (ghosts[g])
        if (ghosts[g].key == key)
          maybe_hit = 1;
      foreach (entries[e])
        if (entries[e].state == ENTRY_RESOLVED && entries[e].key == key
            && entries[e].generation == generation && !entry_free(e, cycle))
          maybe_hit = 1;
      or_hit = maybe_hit ? $sformatf(", or hit rule %0d action %02h", rule, action) : "";
      if (maybe_hit && observed.hit === 1'b1) begin
        expectation = $sformatf("hit rule %0d action %02h (before the fill is seen)", rule, action);
        outcome = OUTCOME_LATE_HIT;
        return is_hit(observed, rule, action);
      end
      foreach (entries[e])
        if (entries[e].state == ENTRY_BUSY && entries[e].key == key
            && entries[e].generation == generation) begin
          expectation = $sformatf("miss id %0d (merge onto header %0d)%s", e, entries[e].header_seq,
                                  or_hit);
          if (!is_miss_with_id(observed, e))
            return 0;
          merged[e].push_back(record.seq);
          outcome = OUTCOME_MERGE;
          return 1;
        end
      if (alloc) begin
        choices = "";
        for (int e = 0; e < PENDING_ENTRIES; e++) begin
          bit definite;
          bit maybe;
          definite = entry_free(e, cycle);
          maybe = entries[e].state == ENTRY_RESOLVED && !definite;
          if (definite || maybe)
            choices = {choices, $sformatf(" %0d", e)};
          if ((definite || maybe) && is_miss_with_id(observed, e)) begin
            settle(key);
            allocate(e, key, record, cycle);
            outcome = OUTCOME_ALLOCATE;
            return 1;
          end
          if (definite) begin
            expectation = $sformatf("miss id from {%s } (allocation)%s", choices, or_hit);
            return 0;
          end
        end
        expectation = choices == "" ? $sformatf("miss without id (table full)%s", or_hit)
                                    : $sformatf("miss without id (table full) or miss id from {%s }%s",
                                                choices, or_hit);
        if (!is_miss_without_id(observed))
          return 0;
        settle(key);
        outcome = OUTCOME_FULL;
        return 1;
      end
      expectation = $sformatf("miss without id (rule write since the commit)%s", or_hit);
      if (!is_miss_without_id(observed))
        return 0;
      settle(key);
      outcome = OUTCOME_NO_ALLOCATE;
      return 1;
    endfunction

    function void fill(logic [34:0] key, logic [7:0] rule, logic [7:0] action, longint cycle);
      logic [7:0] set;
      int way;
      set = cache_set(key);
      way = -1;
      for (int w = WAYS - 1; w >= 0; w--)
        if (!way_valid[set][w])
          way = w;
      if (way < 0) begin
        way = pointer[set];
        pointer[set] = (way + 1) % WAYS;
        ghosts.push_back('{way_key[set][way], cycle + FREE_BOUND});
        evictions++;
      end
      way_valid[set][way] = 1;
      way_key[set][way] = key;
      way_rule[set][way] = rule;
      way_action[set][way] = action;
    endfunction

    function bit resolve(acl_scoreboard board, resolution_t observed, longint cycle);
      int oldest;
      logic [7:0] rule;
      logic [7:0] action;
      oldest = -1;
      foreach (entries[e])
        if (entries[e].state == ENTRY_BUSY && (oldest < 0 || entries[e].order < entries[oldest].order))
          oldest = e;
      if (oldest < 0) begin
        expectation = "no resolution (no miss pending)";
        return 0;
      end
      void'(board.rule_lookup(board.records[entries[oldest].header_seq], entries[oldest].snapshot,
                              rule, action));
      expectation = $sformatf("resolution of id %0d, rule %0d action %02h (header %0d)", oldest, rule,
                              action, entries[oldest].header_seq);
      if (observed.miss_id !== 4'(oldest) || observed.rule !== rule || observed.action !== action)
        return 0;
      for (int m = 0; m < merged[oldest].size(); m++) begin
        logic [7:0] own_rule;
        logic [7:0] own_action;
        void'(board.rule_lookup(board.records[merged[oldest][m]], entries[oldest].snapshot,
                                own_rule, own_action));
        if (own_rule != rule || own_action != action) begin
          expectation = $sformatf("%s, but merged header %0d matches rule %0d action %02h",
                                  expectation, merged[oldest][m], own_rule, own_action);
          return 0;
        end
      end
      entries[oldest].state = ENTRY_RESOLVED;
      entries[oldest].resolved_at = cycle;
      entries[oldest].rule = rule;
      entries[oldest].action = action;
      merged[oldest].delete();
      if (entries[oldest].generation == generation)
        fill(entries[oldest].key, rule, action, cycle);
      return 1;
    endfunction

    // two explanations that have come to the same state need not both be kept
    function bit same_as(acl_model other);
      if (bank != other.bank || live != other.live || dirty != other.dirty
          || generation != other.generation || snapshot != other.snapshot
          || events.size() != other.events.size() || ghosts.size() != other.ghosts.size())
        return 0;
      foreach (events[i])
        if (events[i].position != other.events[i].position || events[i].kind != other.events[i].kind
            || events[i].time_order != other.events[i].time_order
            || events[i].snapshot != other.events[i].snapshot)
          return 0;
      foreach (entries[e]) begin
        if (entries[e].state != other.entries[e].state)
          return 0;
        if (entries[e].state != ENTRY_FREE
            && (entries[e].key != other.entries[e].key
                || entries[e].generation != other.entries[e].generation
                || entries[e].header_seq != other.entries[e].header_seq
                || entries[e].order != other.entries[e].order
                || entries[e].resolved_at != other.entries[e].resolved_at
                || merged[e] != other.merged[e]))
          return 0;
      end
      foreach (ghosts[g])
        if (ghosts[g].key != other.ghosts[g].key || ghosts[g].deadline != other.ghosts[g].deadline)
          return 0;
      foreach (pointer[s])
        if (pointer[s] != other.pointer[s])
          return 0;
      foreach (way_valid[s, w])
        if (way_valid[s][w] != other.way_valid[s][w]
            || (way_valid[s][w] && (way_key[s][w] != other.way_key[s][w]
                                    || way_rule[s][w] != other.way_rule[s][w]
                                    || way_action[s][w] != other.way_action[s][w])))
          return 0;
      return 1;
    endfunction

    function int busy_count();
      int count;
      count = 0;
      foreach (entries[e])
        if (entries[e].state == ENTRY_BUSY)
          count++;
      return count;
    endfunction
  endclass

  typedef enum int {OBSERVED_RESULT, OBSERVED_RESOLUTION, OBSERVED_RESET} observation_kind_e;

  typedef struct {
    observation_kind_e kind;
    longint cycle;
    int seq;
    result_t result;
    resolution_t resolution;
  } observation_t;

  typedef enum int {WINDOW_OPEN, WINDOW_EXECUTED, WINDOW_REFUSED, WINDOW_UNKNOWN} window_state_e;

  typedef struct {
    int id;
    event_kind_e kind;
    window_state_e state;
    longint handshake;
    longint closed;
    int snapshot;
    bit keeps_dirty;
  } window_t;

  class acl_scoreboard;
    acl_tables tables;
    acl_header_record records[$];
    acl_rule_table snapshots[$];
    acl_model hypotheses[$];
    observation_t observations[$];
    window_t windows[$];
    longint resets[$];
    int next_window = 0;
    longint now = 0;
    bit bank_now = 0;
    bit live_now = 0;
    bit dirty_now = 0;
    bit bank_known = 1;
    bit rule_write_outstanding = 0;
    longint rule_requested = -1000;
    bit rule_request_set_dirty = 0;
    longint last_resolution = -1000;
    longint last_commit = -1000;
    int outcome_counts[8] = '{default: 0};
    int resolutions = 0;
    int max_hypotheses = 1;

    function new(acl_tables tables);
      acl_model first;
      this.tables = tables;
      first = new;
      hypotheses.push_back(first);
    endfunction

    function void bench_error(string message);
      fail({"bench: ", message});
    endfunction

    function int accept(longint cycle, header_t header, bit file_expected, logic [7:0] file_rule,
                        logic [7:0] file_action);
      acl_header_record record;
      record = new;
      record.seq = records.size();
      record.header = header;
      record.accepted = cycle;
      record.file_expected = file_expected;
      record.file_rule = file_rule;
      record.file_action = file_action;
      for (int b = 0; b < 2; b++)
        record.key_known[b] = tables.cache_key(1'(b), header, record.key[b]);
      records.push_back(record);
      return record.seq;
    endfunction

    function bit rule_lookup(acl_header_record record, int snapshot, output logic [7:0] rule,
                             output logic [7:0] action);
      if (snapshot < 0)
        return 0;
      if (record.match_snapshot != snapshot) begin
        record.match_snapshot = snapshot;
        record.match_known = snapshots[snapshot].rule_lookup(record.header, record.match_rule,
                                                             record.match_action);
        if (record.match_known && record.file_expected
            && (record.match_rule != record.file_rule || record.match_action != record.file_action))
          bench_error($sformatf("header %0d: the reference models disagree, rule %0d action %02h against %0d %02h from the vector file",
                                record.seq, record.match_rule, record.match_action,
                                record.file_rule, record.file_action));
      end
      rule = record.match_rule;
      action = record.match_action;
      return record.match_known;
    endfunction

    function void observe_result(longint cycle, int seq, result_t result);
      observations.push_back('{OBSERVED_RESULT, cycle, seq, result, '0});
    endfunction

    function void observe_resolution(longint cycle, resolution_t resolution);
      observations.push_back('{OBSERVED_RESOLUTION, cycle, -1, '0, resolution});
    endfunction

    function void observe_core_reset(longint cycle);
      observations.push_back('{OBSERVED_RESET, cycle, records.size(), '0, '0});
      resets.push_back(cycle);
      bank_now = 0;
      live_now = 0;
      dirty_now = 0;
      bank_known = 1;
      rule_write_outstanding = 0;
      tables.core_reset();
    endfunction

    function int open_window(event_kind_e kind, longint start);
      windows.push_back('{next_window, kind, WINDOW_OPEN, start, 0, -1, 0});
      return next_window++;
    endfunction

    function void close_window(int id, window_state_e state, longint handshake, longint closed);
      foreach (windows[i])
        if (windows[i].id == id) begin
          bit reset_since;
          windows[i].state = state;
          if (handshake >= 0)
            windows[i].handshake = handshake;
          windows[i].closed = closed;
          // a core reset after the handshake came after any effect of the request, and undid it
          reset_since = 0;
          foreach (resets[r])
            if (resets[r] > windows[i].handshake)
              reset_since = 1;
          if (windows[i].kind == EVENT_COMMIT && state != WINDOW_REFUSED) begin
            snapshots.push_back(tables.rules.copy());
            windows[i].snapshot = snapshots.size() - 1;
            last_commit = closed;
          end
          if (reset_since)
            continue;
          // a commit that meets a waiting rule write leaves rules_dirty set
          if (windows[i].kind == EVENT_COMMIT && state != WINDOW_REFUSED && rule_write_outstanding) begin
            if (rule_write_waits(closed))
              windows[i].keeps_dirty = 1;
            else
              bench_error($sformatf("commit at cycle %0d may or may not meet the rule write requested at cycle %0d",
                                    closed, rule_requested));
          end
          if (windows[i].kind == EVENT_COMMIT && state == WINDOW_EXECUTED) begin
            bank_now = !bank_now;
            live_now = 1;
            if (!windows[i].keeps_dirty)
              dirty_now = 0;
          end
          if (windows[i].kind == EVENT_COMMIT && state == WINDOW_UNKNOWN)
            bank_known = 0;
          if (windows[i].kind == EVENT_RULE_REQUEST && state != WINDOW_REFUSED) begin
            rule_write_outstanding = 1;
            rule_requested = windows[i].handshake;
            rule_request_set_dirty = !dirty_now;
            dirty_now = 1;
          end
        end
    endfunction

    function void finalize(window_t window);
      int positions[$];
      longint times[$];
      longint limit;
      int last;
      acl_model next_hypotheses[$];
      limit = window.closed;
      foreach (resets[r])
        if (resets[r] > window.handshake && resets[r] - 1 < limit)
          limit = resets[r] - 1;
      last = records.size() - 1;
      while (last >= 0 && records[last].accepted > limit)
        last--;
      for (int s = last; s >= 0 && records[s].accepted > window.handshake; s--) begin
        positions.push_front(s);
        times.push_front(records[s].accepted);
      end
      positions.push_back(last + 1);
      times.push_back(limit);
      foreach (hypotheses[h]) begin
        if (window.state == WINDOW_UNKNOWN)
          next_hypotheses.push_back(hypotheses[h].clone());
        foreach (positions[p]) begin
          acl_model branch_model;
          branch_model = p == positions.size() - 1 ? hypotheses[h] : hypotheses[h].clone();
          branch_model.insert_event('{positions[p], times[p], window.kind, window.snapshot,
                                      window.keeps_dirty});
          next_hypotheses.push_back(branch_model);
        end
      end
      if (next_hypotheses.size() > MAX_HYPOTHESES) begin
        bench_error($sformatf("%0d open explanations after the window at cycle %0d; traffic cannot tell them apart",
                              next_hypotheses.size(), window.closed));
        next_hypotheses = next_hypotheses[0:MAX_HYPOTHESES-1];
      end
      hypotheses = next_hypotheses;
      if (hypotheses.size() > max_hypotheses)
        max_hypotheses = hypotheses.size();
    endfunction

    // The requested rule write cannot have been performed by this cycle. The minimum wait
    // lets headers accepted before the request pass the cache, and is owed only by the
    // request that set rules_dirty: after an earlier request no header allocates.
    function bit rule_write_waits(longint cycle);
      return rule_request_set_dirty && cycle < rule_requested + RULE_WAIT;
    endfunction

    // headers whose entries are unresolved and of a generation older than the current one in
    // every explanation, allocated in the cache no later than the given cycle
    function int_queue_t old_busy_headers(longint cycle);
      int_queue_t found;
      foreach (hypotheses[0].entries[e]) begin
        int seq;
        bit everywhere;
        seq = hypotheses[0].entries[e].header_seq;
        if (hypotheses[0].entries[e].state != ENTRY_BUSY
            || records[seq].accepted + ALLOCATE_STAGE > cycle)
          continue;
        everywhere = 1;
        foreach (hypotheses[h]) begin
          bit seen;
          seen = 0;
          foreach (hypotheses[h].entries[k])
            if (hypotheses[h].entries[k].state == ENTRY_BUSY
                && hypotheses[h].entries[k].header_seq == seq
                && hypotheses[h].entries[k].generation
                   != hypotheses[h].generation + hypotheses[h].commits_pending())
              seen = 1;
          everywhere &= seen;
        end
        if (everywhere)
          found.push_back(seq);
      end
      return found;
    endfunction

    // the entry that the header allocated is still unresolved in every explanation
    function bit still_busy(int seq);
      foreach (hypotheses[h]) begin
        bit seen;
        seen = 0;
        foreach (hypotheses[h].entries[e])
          if (hypotheses[h].entries[e].state == ENTRY_BUSY && hypotheses[h].entries[e].header_seq == seq)
            seen = 1;
        if (!seen)
          return 0;
      end
      return 1;
    endfunction

    function bit window_blocks(longint cycle);
      foreach (windows[i])
        if (windows[i].handshake < cycle)
          return 1;
      return 0;
    endfunction

    function void process(longint cycle);
      now = cycle;
      for (int i = 0; i < windows.size(); ) begin
        if (windows[i].state != WINDOW_OPEN && cycle >= windows[i].closed + 2) begin
          if (windows[i].state != WINDOW_REFUSED)
            finalize(windows[i]);
          windows.delete(i);
        end else begin
          i++;
        end
      end
      while (observations.size() > 0) begin
        observation_t observation;
        observation = observations[0];
        if (observation.kind == OBSERVED_RESULT
            && window_blocks(records[observation.seq].accepted))
          break;
        if (observation.kind == OBSERVED_RESET && window_blocks(observation.cycle))
          break;
        void'(observations.pop_front());
        case (observation.kind)
          OBSERVED_RESULT: check_result(observation);
          OBSERVED_RESOLUTION: check_resolution(observation);
          default: foreach (hypotheses[h]) begin
            hypotheses[h].apply_events_until(observation.cycle);
            hypotheses[h].core_reset();
          end
        endcase
      end
    endfunction

    function void merge_explanations();
      for (int i = hypotheses.size() - 1; i > 0; i--)
        for (int j = 0; j < i; j++)
          if (hypotheses[i].same_as(hypotheses[j])) begin
            hypotheses.delete(i);
            break;
          end
    endfunction

    function void check_result(observation_t observation);
      acl_model survivors[$];
      string expectation;
      acl_header_record record;
      record = records[observation.seq];
      foreach (hypotheses[h]) begin
        bit ok;
        ok = hypotheses[h].lookup(this, record, observation.result, observation.cycle);
        if (h == 0)
          expectation = hypotheses[h].expectation;
        if (ok)
          survivors.push_back(hypotheses[h]);
      end
      if (survivors.size() == 0) begin
        fail($sformatf("cycle %0d: header %0d (%s, accepted in cycle %0d): got %s, expected %s",
                       observation.cycle, record.seq, header_text(record.header), record.accepted,
                       result_text(observation.result), expectation));
        survivors.push_back(hypotheses[0]);
      end
      hypotheses = survivors;
      if (hypotheses.size() > 1)
        merge_explanations();
      outcome_counts[int'(hypotheses[0].outcome)]++;
    endfunction

    function void check_resolution(observation_t observation);
      acl_model survivors[$];
      string expectation;
      foreach (hypotheses[h]) begin
        bit ok;
        ok = hypotheses[h].resolve(this, observation.resolution, observation.cycle);
        if (h == 0)
          expectation = hypotheses[h].expectation;
        if (ok)
          survivors.push_back(hypotheses[h]);
      end
      if (survivors.size() == 0) begin
        fail($sformatf("cycle %0d: resolution id %0d rule %0d action %02h, expected %s",
                       observation.cycle, observation.resolution.miss_id,
                       observation.resolution.rule, observation.resolution.action, expectation));
        survivors.push_back(hypotheses[0]);
      end
      hypotheses = survivors;
      if (hypotheses.size() > 1)
        merge_explanations();
      resolutions++;
      last_resolution = observation.cycle;
    endfunction

    // nothing is waiting: no observation, no window, no miss that has not been resolved
    function bit settled();
      if (observations.size() > 0 || windows.size() > 0)
        return 0;
      foreach (hypotheses[h])
        if (hypotheses[h].busy_count() > 0)
          return 0;
      return 1;
    endfunction

    function int busy_entries();
      return hypotheses[0].busy_count();
    endfunction

    // only when no header is in flight
    function void catch_up();
      foreach (hypotheses[h])
        hypotheses[h].apply_all_events();
    endfunction

    // an entry of an older generation is known to be waiting for its resolution
    function bit old_generation_busy();
      foreach (hypotheses[h]) begin
        bit found;
        found = 0;
        foreach (hypotheses[h].entries[e])
          if (hypotheses[h].entries[e].state == ENTRY_BUSY
              && hypotheses[h].entries[e].generation
                 != hypotheses[h].generation + hypotheses[h].commits_pending())
            found = 1;
        if (!found)
          return 0;
      end
      return 1;
    endfunction

    // STATUS read with no header in flight; pending and the busy bits are bounded by what
    // must and what may have been in use when the core sampled them
    function void check_status(logic [31:0] status, longint handshake, longint completed);
      acl_model survivors[$];
      string expectation;
      if (status[31:13] !== 0 || status[7:5] !== 0)
        fail($sformatf("cycle %0d: STATUS %08h has reserved bits set", completed, status));
      catch_up();
      foreach (hypotheses[h]) begin
        acl_model model;
        int low;
        int high;
        bit old_busy_must;
        bit old_busy_may;
        bit any_busy_must;
        string problem;
        model = hypotheses[h];
        low = 0;
        high = 0;
        old_busy_must = 0;
        old_busy_may = 0;
        any_busy_must = 0;
        foreach (model.entries[e]) begin
          entry_t entry;
          bit must;
          bit may;
          entry = model.entries[e];
          must = entry.allocated_at <= handshake
                 && (entry.state == ENTRY_BUSY
                     || (entry.state == ENTRY_RESOLVED && entry.resolved_at >= completed + 4));
          may = entry.state != ENTRY_FREE && entry.allocated_at <= completed + 4
                && !(entry.state == ENTRY_RESOLVED
                     && entry.resolved_at + FREE_BOUND < handshake);
          if (must)
            low++;
          if (may || must)
            high++;
          if (entry.generation != model.generation) begin
            old_busy_must |= must;
            old_busy_may |= may || must;
          end
          any_busy_must |= must;
        end
        problem = "";
        if (status[STATUS_ACTIVE_BANK] !== model.bank)
          problem = {problem, $sformatf(" active_bank %0b", model.bank)};
        if (status[STATUS_LIVE] !== model.live)
          problem = {problem, $sformatf(" live %0b", model.live)};
        if (status[STATUS_RULES_DIRTY] !== model.dirty)
          problem = {problem, $sformatf(" rules_dirty %0b", model.dirty)};
        if (status[12:8] < low || status[12:8] > high)
          problem = {problem, $sformatf(" pending %0d to %0d", low, high)};
        if (old_busy_must && status[STATUS_COMMIT_BUSY] !== 1'b1)
          problem = {problem, " commit_busy 1 (an older entry is pending)"};
        if (!old_busy_may && last_commit + COMMIT_TRAVEL < handshake
            && status[STATUS_COMMIT_BUSY] !== 1'b0)
          problem = {problem, " commit_busy 0"};
        if (!rule_write_outstanding && status[STATUS_RULE_BUSY] !== 1'b0)
          problem = {problem, " rule_busy 0 (no rule write waits)"};
        if (rule_write_outstanding && any_busy_must && status[STATUS_RULE_BUSY] !== 1'b1)
          problem = {problem, " rule_busy 1 (a rule write waits for a pending entry)"};
        if (h == 0)
          expectation = problem;
        if (problem == "")
          survivors.push_back(model);
      end
      if (survivors.size() == 0) begin
        fail($sformatf("cycle %0d: STATUS %08h, expected%s", completed, status, expectation));
        survivors.push_back(hypotheses[0]);
      end
      hypotheses = survivors;
      bank_now = hypotheses[0].bank;
      live_now = hypotheses[0].live;
      dirty_now = hypotheses[0].dirty;
      bank_known = 1;
      foreach (hypotheses[h])
        if (hypotheses[h].bank != bank_now || hypotheses[h].live != live_now
            || hypotheses[h].dirty != dirty_now)
          bank_known = 0;
      if (rule_write_outstanding && status[STATUS_RULE_BUSY] === 1'b0)
        rule_write_outstanding = 0;
    endfunction

    // active_bank, live and rules_dirty follow from the responses alone
    function void check_status_control(logic [31:0] status, longint completed);
      if (status[31:13] !== 0 || status[7:5] !== 0)
        fail($sformatf("cycle %0d: STATUS %08h has reserved bits set", completed, status));
      if (rule_write_outstanding && rule_write_waits(completed)
          && status[STATUS_RULE_BUSY] !== 1'b1)
        fail($sformatf("cycle %0d: STATUS %08h, expected rule_busy within %0d cycles of the rule write request at cycle %0d",
                       completed, status, RULE_WAIT, rule_requested));
      if (!bank_known || windows.size() > 0)
        return;
      if (status[STATUS_ACTIVE_BANK] !== bank_now || status[STATUS_LIVE] !== live_now
          || status[STATUS_RULES_DIRTY] !== dirty_now)
        fail($sformatf("cycle %0d: STATUS %08h, expected active_bank %0b live %0b rules_dirty %0b",
                       completed, status, bank_now, live_now, dirty_now));
    endfunction

    // a commit may be refused while an entry of an older generation may still be in use, or
    // while the last commit may still be on its way to the cache
    function bit commit_may_be_refused(longint cycle);
      if (cycle <= last_commit + 2 * COMMIT_TRAVEL + 8 || windows.size() > 0)
        return 1;
      foreach (hypotheses[h]) begin
        int current;
        current = hypotheses[h].generation + hypotheses[h].commits_pending();
        foreach (hypotheses[h].entries[e])
          if (hypotheses[h].entries[e].generation != current
              && !hypotheses[h].entry_free(e, cycle))
            return 1;
      end
      return 0;
    endfunction

    function void report();
      $display("outcomes: %0d hits, %0d late hits, %0d merges, %0d allocations, %0d full, %0d without allocation, %0d before the first commit; %0d resolutions, %0d evictions, up to %0d explanations",
               outcome_counts[OUTCOME_HIT], outcome_counts[OUTCOME_LATE_HIT],
               outcome_counts[OUTCOME_MERGE], outcome_counts[OUTCOME_ALLOCATE],
               outcome_counts[OUTCOME_FULL], outcome_counts[OUTCOME_NO_ALLOCATE],
               outcome_counts[OUTCOME_NOT_LIVE], resolutions, hypotheses[0].evictions,
               max_hypotheses);
    endfunction
  endclass

endpackage
