module field_search_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import field_search_pkg::*;

  localparam int ERROR_STOP = 12;
  localparam longint WATCHDOG_CYCLES = 150000;
  localparam int POOL_SIZE = 40;

  logic clk = 0;
  logic rst_n = 0;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [1:0] scan_in = 0;
  wire [1:0] scan_out;
  logic key_valid = 0;
  logic key_bank = 0;
  logic [31:0] key_data = 0;
  wire [7:0] class_data;
  logic cfg_valid = 0;
  logic [9:0] cfg_addr = 0;
  logic [31:0] cfg_data = 0;

  field_search dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .key_valid  (key_valid),
    .key_bank   (key_bank),
    .key_data   (key_data),
    .class_data (class_data),
    .cfg_valid  (cfg_valid),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data)
  );

  // probes on the macro pins
  bind fakeram7_64x256 field_ram_probe #(.WIDTH(256), .DEPTH(64), .ADDRESS_BITS(6)) u_probe (
    .clk     (clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in),
    .memory  (memory)
  );

  bind fakeram7_128x64 field_ram_probe #(.WIDTH(64), .DEPTH(128), .ADDRESS_BITS(7)) u_probe (
    .clk     (clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in),
    .memory  (memory)
  );

  // clock
  real period_ns = 0.84;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.84;
    forever begin
      #(period_ns / 2.0);
      clk = 1;
      #(period_ns / 2.0);
      clk = 0;
    end
  end

  longint cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // table model
  logic [31:0] root[2][7];
  logic [255:0] level1[2][8];
  logic [255:0] level2[2][64];
  logic [63:0] class_words[2][64];
  logic [31:0] staging[8];
  bit staging_known[8];
  bit bank_ready[2];
  logic [31:0] pool[2][POOL_SIZE];

  function automatic int branch(logic [255:0] node, logic [31:0] key);
    int count = 0;
    for (int i = 0; i < 7; i++)
      if (node[32*i +: 32] <= key)
        count++;
    return count;
  endfunction

  function automatic logic [7:0] class_of(bit bank, logic [31:0] key);
    logic [255:0] root_node = '0;
    int i0;
    int i1;
    int i2;
    for (int i = 0; i < 7; i++)
      root_node[32*i +: 32] = root[bank][i];
    i0 = branch(root_node, key);
    i1 = branch(level1[bank][i0], key);
    i2 = branch(level2[bank][8*i0 + i1], key);
    return class_words[bank][8*i0 + i1][8*i2 +: 8];
  endfunction

  function automatic logic [255:0] staging_register();
    logic [255:0] word;
    for (int i = 0; i < 8; i++)
      word[32*i +: 32] = staging[i];
    return word;
  endfunction

  // what the memories should hold, after the writes seen so far
  logic [255:0] memory_image[MEMORIES][128];
  bit memory_written[MEMORIES][128];

  // traffic records
  typedef struct {
    logic [2:0] op;
    logic bank;
    logic [5:0] index;
    logic [31:0] data;
    bit meet_read;
  } command_t;

  typedef struct {
    longint issued;
    int memory;
    logic [6:0] address;
    logic [255:0] data;
    bit deferred;
  } write_t;

  typedef struct {
    longint issued;
    bit bank;
    logic [31:0] key;
    logic [7:0] class_expected;
    bit lost;
  } lookup_t;

  command_t commands[$];
  write_t writes[$];
  lookup_t lookups[$];
  int reads[longint];

  // traffic settings, changed by the runs
  int lookup_percent = 0;
  bit lookup_on[2] = '{0, 0};
  int command_gap_extra = 0;
  bit reset_garbage = 0;
  bit traffic_after_reset = 0;

  // driver state
  longint last_lookup = -100;
  longint last_command = -100;
  longint last_bank_command[2] = '{-100, -100};
  int meet_wait = 0;
  int next_gap = 4;
  longint reset_fall = 0;
  int reset_length = 10;
  int reset_after_command = -1;

  // judging
  int error_count = 0;
  bit class_known = 0;
  logic [7:0] class_expected = '0;
  string test_name = "tables";
  int seed = 1;
  bit trace = 0;

  int lookups_sent = 0;
  int lookups_lost = 0;
  int classes_checked = 0;
  int prompt_writes = 0;
  int deferred_writes = 0;
  int commands_sent = 0;
  int resets_done = 0;
  int transfers_in_reset = 0;
  int words_compared = 0;

  function automatic void fail(string message);
    error_count++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (error_count == ERROR_STOP) begin
      $display("BENCH FAIL: stopped after %0d errors in run %s", error_count, test_name);
      $finish;
    end
  endfunction

  function automatic bit bank_command(command_t command);
    return command.op inside {3'd1, 3'd2, 3'd3, 3'd4};
  endfunction

  function automatic longint latest_lookup(int bank);
    for (int i = lookups.size() - 1; i >= 0; i--)
      if (lookups[i].bank == bank && !lookups[i].lost)
        return lookups[i].issued;
    return -100;
  endfunction

  function automatic bit lookup_sent_at(longint when);
    foreach (lookups[i])
      if (lookups[i].issued == when && !lookups[i].lost)
        return 1;
    return 0;
  endfunction

  function automatic void add_read(longint when, int memory);
    if (reads.exists(when))
      reads[when] |= 1 << memory;
    else
      reads[when] = 1 << memory;
  endfunction

  function automatic logic [31:0] pick_key(bit bank);
    logic [31:0] base;
    case (random_below(8))
      0: return random_word();
      1: return random_percent(50) ? 32'h0000_0000 : 32'hFFFF_FFFF;
      default: base = pool[bank][random_below(POOL_SIZE)];
    endcase
    return base + 32'(random_below(3)) - 32'd1;
  endfunction

  // bus values while the valids are low
  task automatic idle_key_bus();
    key_valid = 0;
    key_bank = random_percent(50);
    key_data = random_word();
  endtask

  task automatic idle_command_bus();
    cfg_valid = 0;
    cfg_addr = 10'(random_word());
    cfg_data = random_word();
  endtask

  task automatic send_lookup(longint now, bit bank);
    logic [31:0] key = pick_key(bank);
    lookups.push_back('{now, bank, key, class_of(bank, key), 1'b0});
    add_read(now + 1, LEVEL1);
    add_read(now + 3, LEVEL2_BANK0 + int'(bank));
    add_read(now + 5, CLASS_WORDS);
    last_lookup = now;
    lookups_sent++;
    if (trace)
      $display("%0d: lookup bank %0d key %h class %h", now, bank, key, lookups[$].class_expected);
    key_valid = 1;
    key_bank = bank;
    key_data = key;
  endtask

  task automatic send_command(longint now, command_t command);
    logic [255:0] word = staging_register();
    bit needs_staging = command.op inside {3'd2, 3'd3};
    if (needs_staging || command.op == 3'd4)
      for (int i = 0; i < (needs_staging ? 8 : 2); i++)
        if (!staging_known[i])
          fail($sformatf("bench: op %0d sent with staging word %0d never written", command.op, i));

    case (command.op)
      3'd0: begin
        staging[command.index[2:0]] = command.data;
        staging_known[command.index[2:0]] = 1;
      end
      3'd1: begin
        if (command.index[2:0] != 3'd7)
          root[command.bank][command.index[2:0]] = command.data;
      end
      3'd2: begin
        level1[command.bank][command.index[2:0]] = word;
        writes.push_back('{now, LEVEL1, 7'({command.bank, 2'b00, command.index[2:0]}), word, 1'b0});
      end
      3'd3: begin
        level2[command.bank][command.index] = word;
        writes.push_back('{now, LEVEL2_BANK0 + int'(command.bank), 7'(command.index), word, 1'b0});
      end
      3'd4: begin
        class_words[command.bank][command.index] = word[63:0];
        writes.push_back('{now, CLASS_WORDS, {command.bank, command.index}, 256'(word[63:0]), 1'b0});
      end
      default: ;
    endcase

    last_command = now;
    if (bank_command(command))
      last_bank_command[command.bank] = now;
    commands_sent++;
    if (trace)
      $display("%0d: command op %0d bank %0d index %0d data %h", now, command.op, command.bank,
               command.index, command.data);
    cfg_valid = 1;
    cfg_addr = {command.op, command.bank, command.index};
    cfg_data = command.data;

    if (reset_after_command >= 0 && command.op inside {3'd2, 3'd3, 3'd4}) begin
      reset_fall = now + reset_after_command;
      reset_after_command = -1;
    end
  endtask

  // rst_n low from cycle F for L cycles: lookups from F-4 on never complete, and no
  // stage works from F+2, so their later memory reads are gone
  task automatic start_reset(longint now);
    longint cancelled[$];
    foreach (lookups[i])
      if (!lookups[i].lost && lookups[i].issued >= now - 4) begin
        lookups[i].lost = 1;
        lookups_lost++;
      end
    foreach (reads[when])
      if (when >= now + 2)
        cancelled.push_back(when);
    foreach (cancelled[i])
      reads.delete(cancelled[i]);
    resets_done++;
    if (trace)
      $display("%0d: rst_n low for %0d cycles", now, reset_length);
  endtask

  // inputs of one cycle, set at its falling edge
  task automatic drive(longint now);
    bit key_send = 0;
    bit key_bank_choice = 0;
    bit command_ready = 0;
    bit can_lookup[2];
    command_t head;
    bit have_head = commands.size() > 0;
    bit lookup_forced = 0;
    bit command_forced = 0;
    bit command_held = 0;

    scan_in = 2'(random_word());

    // reset: lookups from F+1 and commands from F+2 up to the first cycle with rst_n high must
    // leave no trace, and no command is sent in F+1, which the design still takes
    if (reset_fall >= 0 && now == reset_fall && now > 0)
      start_reset(now);
    rst_n = !(reset_fall >= 0 && now >= reset_fall && now < reset_fall + reset_length);
    if (reset_fall >= 0 && now >= reset_fall && now <= reset_fall + reset_length) begin
      idle_key_bus();
      idle_command_bus();
      if (reset_garbage && now > reset_fall) begin
        if (random_percent(40)) begin
          key_valid = 1;
          transfers_in_reset++;
        end
        if (now > reset_fall + 1 && random_percent(40)) begin
          cfg_valid = 1;
          transfers_in_reset++;
        end
      end
      return;
    end
    // lookups resume in the second cycle with rst_n high, commands in the third, since the
    // design drops a command in the second
    if (reset_fall >= 0 && now == reset_fall + reset_length + 1) begin
      lookup_forced = traffic_after_reset;
      command_held = 1;
    end
    if (reset_fall >= 0 && now == reset_fall + reset_length + 2) begin
      command_forced = traffic_after_reset;
      reset_fall = -1;
    end

    // a lookup of a bank waits three cycles after a command to that bank, and such a command
    // waits until no lookup of its bank is in flight; a level-1 or class word command marked
    // meet_read goes where a lookup of the other bank reads its memory in the cycle after
    if (have_head)
      head = commands[0];
    for (int bank = 0; bank < 2; bank++)
      can_lookup[bank] = lookup_on[bank] && bank_ready[bank] && now - last_lookup >= 2
                         && now - last_bank_command[bank] >= 3
                         && !(have_head && bank_command(head) && head.bank == bank);
    if (have_head && head.meet_read && head.op == 3'd2 && can_lookup[!head.bank]) begin
      key_send = 1;
      key_bank_choice = !head.bank;
    end else if (lookup_forced || random_percent(lookup_percent)) begin
      if (can_lookup[0] && can_lookup[1]) begin
        key_send = 1;
        key_bank_choice = random_percent(50);
      end else if (can_lookup[0] || can_lookup[1]) begin
        key_send = 1;
        key_bank_choice = can_lookup[1];
      end
    end
    if (key_send)
      send_lookup(now, key_bank_choice);
    else
      idle_key_bus();

    if (have_head && !command_held && (command_forced || now - last_command >= next_gap)) begin
      command_ready = !bank_command(head) || now - latest_lookup(head.bank) >= 8;
      if (command_ready && head.meet_read && meet_wait < 40) begin
        if (head.op == 3'd2)
          command_ready = key_send && key_bank_choice != head.bank;
        else if (head.op == 3'd4)
          command_ready = lookup_sent_at(now - 4);
        meet_wait++;
      end
      if (now - last_command < 4)
        command_ready = 0;
    end
    if (command_ready) begin
      void'(commands.pop_front());
      send_command(now, head);
      meet_wait = 0;
      next_gap = 4 + random_below(command_gap_extra + 1);
    end else begin
      idle_command_bus();
    end
  endtask

  // outputs of the cycle that the last rising edge ended, and class_data of this one
  task automatic check(longint now);
    longint ended = now - 1;
    pin_event_t seen[MEMORIES];
    bit seen_any[MEMORIES];
    bit due_any[MEMORIES];
    write_t due[MEMORIES];
    int read_mask = 0;
    int kept = 0;

    foreach (seen_any[m]) begin
      seen_any[m] = 0;
      due_any[m] = 0;
    end
    while (pin_events.size() > 0) begin
      pin_event_t pins = pin_events.pop_front();
      if (seen_any[pins.memory])
        fail($sformatf("two probes report memory %s", memory_name(pins.memory)));
      seen[pins.memory] = pins;
      seen_any[pins.memory] = 1;
    end
    if (reads.exists(ended)) begin
      read_mask = reads[ended];
      reads.delete(ended);
    end

    // the command state takes the power-up reset a cycle after the lookup valid bits, so the
    // macro pins are judged from cycle 3
    if (ended >= 3) begin
      for (int i = 0; i < writes.size(); i++) begin
        write_t write = writes[i];
        if (write.issued + 1 == ended && read_mask[write.memory]) begin
          writes[i].deferred = 1;
          writes[kept++] = writes[i];
        end else if (write.issued + 1 == ended || write.issued + 2 == ended) begin
          if (write.deferred && read_mask[write.memory])
            fail($sformatf("bench: a lookup reads %s in the cycle of a deferred write",
                           memory_name(write.memory)));
          if (due_any[write.memory])
            fail($sformatf("bench: two writes of %s due in one cycle", memory_name(write.memory)));
          due[write.memory] = write;
          due_any[write.memory] = 1;
          if (write.deferred)
            deferred_writes++;
          else
            prompt_writes++;
        end else begin
          writes[kept++] = writes[i];
        end
      end
      while (writes.size() > kept)
        void'(writes.pop_back());

      for (int m = 0; m < MEMORIES; m++) begin
        if (due_any[m]) begin
          if (!seen_any[m] || seen[m].enable !== 1'b1 || seen[m].write !== 1'b1)
            fail($sformatf("%s not written in cycle %0d for the command of cycle %0d", memory_name(m),
                           ended, due[m].issued));
          else if (seen[m].address !== due[m].address || seen[m].data !== due[m].data)
            fail($sformatf("%s written in cycle %0d at %0d with %h, expected %0d with %h", memory_name(m),
                           ended, seen[m].address, seen[m].data, due[m].address, due[m].data));
          memory_image[m][due[m].address] = due[m].data;
          memory_written[m][due[m].address] = 1;
        end else if (read_mask[m]) begin
          if (!seen_any[m] || seen[m].enable !== 1'b1 || seen[m].write !== 1'b0)
            fail($sformatf("%s not read alone in cycle %0d for a lookup", memory_name(m), ended));
        end else if (seen_any[m] && seen[m].enable !== 1'b0) begin
          fail($sformatf("%s enabled in cycle %0d with no lookup read or command write (write %b, address %0d)",
                         memory_name(m), ended, seen[m].write, seen[m].address));
        end
      end
    end

    // class of the latest completed lookup, held until the next one
    foreach (lookups[i])
      if (lookups[i].issued + 7 == now && !lookups[i].lost) begin
        class_expected = lookups[i].class_expected;
        class_known = 1;
        classes_checked++;
      end
    while (lookups.size() > 0 && lookups[0].issued + 8 <= now)
      void'(lookups.pop_front());
    if (class_known && class_data !== class_expected)
      fail($sformatf("class_data %h, expected %h", class_data, class_expected));
  endtask

  always @(negedge clk) begin
    check(cycle);
    drive(cycle);
  end

  always @(posedge clk)
    if (cycle >= WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, cycle));
      finish_run();
    end

  // runs

  task automatic finish_run();
    $display("run %s seed %0d: %0d cycles, %0d commands, %0d lookups (%0d lost to resets), %0d classes",
             test_name, seed, cycle, commands_sent, lookups_sent, lookups_lost, classes_checked);
    $display("memory writes %0d in the cycle after the command, %0d a cycle later; %0d resets, %0d transfers during reset, %0d words compared",
             prompt_writes, deferred_writes, resets_done, transfers_in_reset, words_compared);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in run %s", error_count, test_name);
    $finish;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic drain();
    while (commands.size() > 0 || writes.size() > 0 || cycle - last_command < 4 || reset_fall >= 0
           || reset_after_command >= 0)
      @(negedge clk);
  endtask

  // every written word of every memory against the probes' copies
  task automatic check_memories();
    drain();
    snapshot_request = 1;
    @(negedge clk);
    snapshot_request = 0;
    for (int m = 0; m < MEMORIES; m++)
      for (int address = 0; address < 128; address++)
        if (memory_written[m][address]) begin
          words_compared++;
          if (snapshot[m][address] !== memory_image[m][address])
            fail($sformatf("%s word %0d holds %h, expected %h", memory_name(m), address,
                           snapshot[m][address], memory_image[m][address]));
        end
  endtask

  task automatic push(logic [2:0] op, bit bank, logic [5:0] index, logic [31:0] data, bit meet_read = 0);
    commands.push_back('{op, bank, index, data, meet_read});
  endtask

  task automatic push_no_effect();
    if (random_percent(30))
      push(3'd1, random_percent(50), {3'(random_word()), 3'd7}, random_word());
    else
      push(3'(5 + random_below(3)), random_percent(50), 6'(random_word()), random_word());
  endtask

  function automatic logic [31:0] boundary(bit bank);
    case (random_below(16))
      0: return 32'h0000_0000;
      1: return 32'hFFFF_FFFF;
      default: return pool[bank][random_below(POOL_SIZE)];
    endcase
  endfunction

  task automatic new_pool(bit bank);
    for (int i = 0; i < POOL_SIZE; i++)
      pool[bank][i] = random_word();
  endtask

  // staging words in random order, some left as they were
  task automatic stage(int words, bit bank);
    int order[8];
    for (int i = 0; i < 8; i++)
      order[i] = i;
    for (int i = 7; i > 0; i--) begin
      int j = random_below(i + 1);
      int swap = order[i];
      order[i] = order[j];
      order[j] = swap;
    end
    for (int i = 0; i < 8; i++) begin
      int word = order[i];
      if ((word < words && (!staging_known[word] || random_percent(75))) || random_percent(5))
        push(3'd0, random_percent(50), {3'(random_word()), 3'(word)},
             word == 7 ? random_word() : boundary(bank));
      if (random_percent(8))
        push_no_effect();
    end
  endtask

  task automatic load_root(bit bank, int index);
    push(3'd1, bank, {3'(random_word()), 3'(index)}, boundary(bank));
  endtask

  task automatic load_level1(bit bank, int index, bit meet_read);
    stage(8, bank);
    push(3'd2, bank, {3'(random_word()), 3'(index)}, random_word(), meet_read);
  endtask

  task automatic load_level2(bit bank, int index);
    stage(8, bank);
    push(3'd3, bank, 6'(index), random_word());
  endtask

  task automatic load_class(bit bank, int index, bit meet_read);
    stage(2, bank);
    push(3'd4, bank, 6'(index), random_word(), meet_read);
  endtask

  task automatic shuffle(ref int order[], input int size);
    order = new[size];
    for (int i = 0; i < size; i++)
      order[i] = i;
    for (int i = size - 1; i > 0; i--) begin
      int j = random_below(i + 1);
      int swap = order[i];
      order[i] = order[j];
      order[j] = swap;
    end
  endtask

  task automatic load_bank(bit bank, bit meet_read);
    int order[];
    new_pool(bank);
    shuffle(order, 7);
    foreach (order[i])
      load_root(bank, order[i]);
    shuffle(order, 8);
    foreach (order[i])
      load_level1(bank, order[i], meet_read);
    shuffle(order, 64);
    foreach (order[i]) begin
      load_level2(bank, order[i]);
    end
    shuffle(order, 64);
    foreach (order[i]) begin
      load_class(bank, order[i], meet_read && random_percent(50));
    end
    drain();
    bank_ready[bank] = 1;
  endtask

  // a few entries of a bank, new values drawn from the same pool
  task automatic reload(bit bank, int count, bit meet_read);
    for (int n = 0; n < count; n++) begin
      case (random_below(5))
        0: load_root(bank, random_below(7));
        1: load_level1(bank, random_below(8), meet_read);
        2: load_level2(bank, random_below(64));
        default: load_class(bank, random_below(64), meet_read);
      endcase
      if (random_percent(10))
        push_no_effect();
    end
    drain();
  endtask

  task automatic lookups_on(bit bank0, bit bank1, int percent);
    lookup_on[0] = bank0;
    lookup_on[1] = bank1;
    lookup_percent = percent;
  endtask

  task automatic run_tables();
    load_bank(0, 0);
    lookups_on(1, 0, 60);
    load_bank(1, 1);
    check_memories();
    for (int phase = 0; phase < 6; phase++) begin
      bit active = phase[0];
      lookups_on(!active, active, 30 + random_below(60));
      command_gap_extra = random_below(4);
      reload(!active, 20, 1);
      check_memories();
    end
    // commands and lookups on both banks, kept apart by the driver
    lookups_on(1, 1, 70);
    command_gap_extra = 2;
    reload(0, 12, 0);
    reload(1, 12, 0);
    check_memories();
  endtask

  // lookups every other cycle on one bank while the other is rewritten
  task automatic run_rate();
    load_bank(0, 0);
    command_gap_extra = 0;
    lookups_on(1, 0, 100);
    load_bank(1, 1);
    check_memories();
    lookups_on(0, 1, 100);
    reload(0, 40, 1);
    lookups_on(1, 0, 100);
    reload(1, 40, 1);
    lookups_on(1, 1, 100);
    for (int n = 0; n < 40; n++) begin
      stage(8, 0);
      push_no_effect();
    end
    drain();
    lookups_on(0, 0, 0);
    wait_cycles(10);
    reload(0, 10, 0);
    check_memories();
  endtask

  task automatic run_resets();
    load_bank(0, 0);
    lookups_on(1, 0, 50);
    load_bank(1, 1);
    check_memories();
    reset_garbage = 1;
    traffic_after_reset = 1;
    for (int n = 0; n < 36; n++) begin
      bit active = random_percent(50);
      reset_length = 1 + random_below(n % 3 == 0 ? 1 : 6);
      case (n % 4)
        // reset after a memory write request, with the write delayed by a lookup or not
        0, 1: begin
          lookups_on(!active, active, 100);
          stage(8, !active);
          drain();
          reset_after_command = 1 + random_below(3);
          if (random_percent(50))
            load_level1(!active, random_below(8), 1);
          else
            load_class(!active, random_below(64), 1);
          push_no_effect();
          reload(!active, 1, 0);
        end
        // reset among lookups of both banks, staging kept through it
        2: begin
          lookups_on(1, 1, 100);
          stage(8, active);
          drain();
          reset_fall = cycle + 1 + random_below(12);
          drain();
          lookups_on(!active, active, 50);
          push(3'd3, !active, 6'(random_word()), random_word());
          drain();
        end
        // reset with commands waiting, so that a lookup and a command come in the first cycles taken
        default: begin
          lookups_on(!active, active, 60);
          reset_fall = cycle + 2;
          wait_cycles(1);
          reload(!active, 3, 0);
        end
      endcase
      wait_cycles(random_below(12));
    end
    reset_garbage = 0;
    traffic_after_reset = 0;
    lookups_on(1, 1, 50);
    reload(0, 8, 0);
    check_memories();
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "tables";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    trace = $test$plusargs("trace");
    seed_random(seed * 7919 + test_name.len());
    $display("run %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    reset_fall = 0;
    reset_length = 10;
    wait_cycles(14);
    for (int m = 0; m < MEMORIES; m++)
      if (probes_found[m] != 1)
        fail($sformatf("%0d probes found on the %s memory", probes_found[m], memory_name(m)));

    case (test_name)
      "tables": run_tables();
      "rate": run_rate();
      "resets": run_resets();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    drain();
    wait_cycles(10);
    check_memories();

    if (deferred_writes == 0 || prompt_writes == 0)
      fail("run never wrote a memory both in the cycle after a command and one cycle later");
    if (classes_checked < 1000)
      fail($sformatf("only %0d classes checked", classes_checked));
    if (test_name == "resets" && (lookups_lost == 0 || transfers_in_reset == 0))
      fail("no lookup lost to a reset, or no transfer sent during one");
    finish_run();
  end

endmodule
