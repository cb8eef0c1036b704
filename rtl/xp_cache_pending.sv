module xp_cache_pending (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        generation,

  input  logic [34:0] compare_key,
  input  logic        compare_bank,
  output logic [15:0] compare_match,

  input  logic [15:0] lookup_match,
  output logic        merge_valid,
  output logic [3:0]  merge_id,
  output logic        merge_resolved,
  output logic [7:0]  merge_rule,
  output logic [7:0]  merge_action,
  output logic        free_valid,
  output logic [3:0]  free_id,

  input  logic        allocate,
  input  logic [34:0] allocate_key,
  input  logic [7:0]  allocate_set,
  input  logic        allocate_bank,

  input  logic        resolve_valid,
  input  logic [3:0]  resolve_id,
  input  logic [7:0]  resolve_rule,
  input  logic [7:0]  resolve_action,
  output logic        resolve_accepted,

  input  logic        write_slot,
  output logic        write_valid,
  output logic [34:0] write_key,
  output logic [7:0]  write_set,
  output logic        write_bank,
  output logic [7:0]  write_rule,
  output logic [7:0]  write_action,

  output logic [4:0]  busy_count,
  output logic        old_busy
);

  localparam logic [2:0] FREE = 3'd0;
  localparam logic [2:0] WAITING = 3'd1;
  localparam logic [2:0] RESOLVED = 3'd2;
  localparam logic [2:0] QUEUED = 3'd3;
  localparam logic [2:0] RETIRING = 3'd4;

  logic [15:0][2:0]  state;
  logic [15:0][34:0] entry_key;
  logic [15:0][7:0]  entry_set;
  logic [15:0]       entry_bank;
  logic [15:0][7:0]  entry_rule;
  logic [15:0][7:0]  entry_action;
  logic [3:0]        write_id;

  logic [15:0] busy;
  logic [15:0] free;
  logic [15:0] resolved;
  logic [15:0] ready;
  logic [15:0] live_match;
  logic [15:0] free_grant;
  logic [15:0] load_grant;
  logic [15:0] resolve_select;
  logic [15:0] write_select;
  logic        load;
  logic        write_loaded;
  logic        write_settled;
  logic        write_done;
  logic [3:0]  load_id;
  logic [34:0] load_key;
  logic [7:0]  load_set;
  logic        load_bank;
  logic [7:0]  load_rule;
  logic [7:0]  load_action;

  always_comb begin
    for (int entry = 0; entry < 16; entry++) begin
      busy[entry] = state[entry] != FREE;
      free[entry] = state[entry] == FREE;
      resolved[entry] = state[entry] == RESOLVED || state[entry] == QUEUED || state[entry] == RETIRING;
      ready[entry] = state[entry] == RESOLVED;
    end
  end

  // key and generation compare, registered by the caller
  always_comb begin
    for (int entry = 0; entry < 16; entry++) begin
      compare_match[entry] = busy[entry] && entry_bank[entry] == compare_bank && entry_key[entry] == compare_key;
    end
  end

  // merge onto the entry as it is now, which may have resolved since the compare
  assign live_match = lookup_match & busy;
  assign merge_valid = |live_match;
  assign merge_resolved = |(live_match & resolved);

  always_comb begin
    merge_id = '0;
    merge_rule = '0;
    merge_action = '0;
    for (int entry = 0; entry < 16; entry++) begin
      merge_id = merge_id | ({4{live_match[entry]}} & 4'(entry));
      merge_rule = merge_rule | ({8{live_match[entry]}} & entry_rule[entry]);
      merge_action = merge_action | ({8{live_match[entry]}} & entry_action[entry]);
    end
  end

  // lowest free entry
  always_comb begin
    free_id = '0;
    for (int entry = 0; entry < 16; entry++) begin
      free_grant[entry] = free[entry] & ~|(free & ((16'd1 << entry) - 16'd1));
      free_id = free_id | ({4{free_grant[entry]}} & 4'(entry));
    end
  end

  assign free_valid = |free;

  // resolution from the engine
  always_comb begin
    for (int entry = 0; entry < 16; entry++) begin
      resolve_select[entry] = resolve_valid && resolve_id == 4'(entry) && state[entry] == WAITING;
    end
  end

  assign resolve_accepted = |resolve_select;

  // write register, loaded with the lowest resolved entry
  // A loaded entry waits one cycle before it may be written, while its victim way is chosen.
  assign write_valid = write_loaded & write_settled;
  assign write_done = write_slot & write_valid;
  assign load = (!write_loaded || write_done) && |ready;

  always_comb begin
    load_id = '0;
    load_key = '0;
    load_set = '0;
    load_bank = '0;
    load_rule = '0;
    load_action = '0;
    for (int entry = 0; entry < 16; entry++) begin
      load_grant[entry] = ready[entry] & ~|(ready & ((16'd1 << entry) - 16'd1));
      write_select[entry] = write_done && write_id == 4'(entry);
      load_id = load_id | ({4{load_grant[entry]}} & 4'(entry));
      load_key = load_key | ({35{load_grant[entry]}} & entry_key[entry]);
      load_set = load_set | ({8{load_grant[entry]}} & entry_set[entry]);
      load_bank = load_bank | (load_grant[entry] & entry_bank[entry]);
      load_rule = load_rule | ({8{load_grant[entry]}} & entry_rule[entry]);
      load_action = load_action | ({8{load_grant[entry]}} & entry_action[entry]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_loaded <= 1'b0;
      write_settled <= 1'b0;
    end else begin
      write_loaded <= load || (write_loaded && !write_done);
      write_settled <= write_loaded && !load;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      write_id <= load_id;
      write_key <= load_key;
      write_set <= load_set;
      write_bank <= load_bank;
      write_rule <= load_rule;
      write_action <= load_action;
    end
  end

  // entry states
  // An entry is held for one cycle after its write, until the lookup that read the set
  // just before the write has passed stage 11 and merged onto it.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 16; entry++) begin
      if (!reset_n) begin
        state[entry] <= FREE;
      end else begin
        case (state[entry])
          FREE: begin
            if (allocate && free_grant[entry]) begin
              state[entry] <= WAITING;
            end
          end
          WAITING: begin
            if (resolve_select[entry]) begin
              state[entry] <= RESOLVED;
            end
          end
          RESOLVED: begin
            if (load && load_grant[entry]) begin
              state[entry] <= QUEUED;
            end
          end
          QUEUED: begin
            if (write_select[entry]) begin
              state[entry] <= RETIRING;
            end
          end
          RETIRING: begin
            state[entry] <= FREE;
          end
          default: begin
            state[entry] <= FREE;
          end
        endcase
      end
    end
  end

  // entry contents
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 16; entry++) begin
      if (allocate && free_grant[entry]) begin
        entry_key[entry] <= allocate_key;
        entry_set[entry] <= allocate_set;
        entry_bank[entry] <= allocate_bank;
      end
      if (resolve_select[entry]) begin
        entry_rule[entry] <= resolve_rule;
        entry_action[entry] <= resolve_action;
      end
    end
  end

  // status
  always_comb begin
    busy_count = '0;
    for (int entry = 0; entry < 16; entry++) begin
      busy_count = busy_count + 5'(busy[entry]);
    end
  end

  assign old_busy = |(busy & (entry_bank ^ {16{generation}}));

endmodule
