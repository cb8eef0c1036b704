package acl_ref_pkg;

  localparam int FIELDS = 4;
  // the cache is built with 11 ways
  localparam int WAYS = 11;
  localparam int SETS = 256;
  localparam int PENDING_ENTRIES = 16;
  localparam int RULES = 256;
  localparam int CATCH_ALL = 255;
  localparam int RESULT_LATENCY = 15;
  localparam int LATENCY_BOUND = 18;
  localparam logic [31:0] NO_BOUNDARY = 32'hFFFF_FFFF;
  localparam logic [31:0] ID_VALUE = 32'hAC1C_0001;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0004;
  localparam logic [15:0] ADDR_COMMIT = 16'h0008;
  localparam logic [15:0] ADDR_OVERRUN = 16'h000C;
  localparam logic [15:0] ADDR_FIELD_DATA = 16'h0020;
  localparam logic [15:0] ADDR_FIELD_CMD = 16'h0024;
  localparam logic [15:0] ADDR_PROTO_CMD = 16'h0030;
  localparam logic [15:0] ADDR_RULE_DATA = 16'h0040;
  localparam logic [15:0] ADDR_RULE_CMD = 16'h0064;
  localparam logic [15:0] ADDR_SENSOR_CODE = 16'h0070;
  localparam logic [15:0] ADDR_DROOP_THRESHOLD = 16'h0080;
  localparam logic [15:0] ADDR_TEMP_THRESHOLD = 16'h0084;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam int OP_STAGING = 0;
  localparam int OP_ROOT = 1;
  localparam int OP_LEVEL1 = 2;
  localparam int OP_LEVEL2 = 3;
  localparam int OP_CLASS_WORD = 4;

  localparam int STATUS_ACTIVE_BANK = 0;
  localparam int STATUS_LIVE = 1;
  localparam int STATUS_COMMIT_BUSY = 2;
  localparam int STATUS_RULE_BUSY = 3;
  localparam int STATUS_RULES_DIRTY = 4;

  typedef struct packed {
    logic [31:0] src_addr;
    logic [31:0] dst_addr;
    logic [15:0] src_port;
    logic [15:0] dst_port;
    logic [7:0] protocol;
    logic [15:0] handle;
  } header_t;

  typedef struct packed {
    logic [15:0] handle;
    logic hit;
    logic [7:0] rule;
    logic [7:0] action;
    logic [3:0] miss_id;
  } result_t;

  typedef struct packed {
    logic [3:0] miss_id;
    logic [7:0] rule;
    logic [7:0] action;
  } resolution_t;

  // RULE_DATA0 to RULE_DATA8, word 0 in the low bits
  typedef logic [8:0][31:0] rule_t;

  typedef int int_queue_t[$];

  int error_count = 0;
  int error_print_limit = 25;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= error_print_limit)
      $display("ERROR: %s", message);
  endfunction

  function automatic logic [31:0] field_key(header_t header, int index);
    case (index)
      0: return header.src_addr;
      1: return header.dst_addr;
      2: return {16'h0, header.src_port};
      default: return {16'h0, header.dst_port};
    endcase
  endfunction

  function automatic int branch(logic [255:0] node, logic [31:0] key);
    int count = 0;
    for (int i = 0; i < 7; i++)
      if (node[32*i +: 32] <= key)
        count++;
    return count;
  endfunction

  function automatic logic [7:0] rotl8(logic [7:0] value, int amount);
    return 8'((value << amount) | (value >> (8 - amount)));
  endfunction

  function automatic logic [34:0] make_key(logic [7:0] c0, logic [7:0] c1, logic [7:0] c2,
                                           logic [7:0] c3, logic [2:0] protocol_class);
    return {c0, c1, c2, c3, protocol_class};
  endfunction

  function automatic logic [7:0] cache_set(logic [34:0] key);
    logic [2:0] p;
    p = key[2:0];
    return key[34:27] ^ rotl8(key[26:19], 3) ^ rotl8(key[18:11], 5) ^ rotl8(key[10:3], 7)
           ^ {p, p, p[2:1]};
  endfunction

  function automatic logic [31:0] rule_low(rule_t rule, int index);
    return rule[2*index];
  endfunction

  function automatic logic [31:0] rule_high(rule_t rule, int index);
    return rule[2*index+1];
  endfunction

  function automatic bit rule_valid(rule_t rule);
    return rule[8][24];
  endfunction

  function automatic logic [7:0] rule_action(rule_t rule);
    return rule[8][23:16];
  endfunction

  function automatic bit rule_field_matches(rule_t rule, int index, logic [31:0] key);
    return rule_low(rule, index) <= key && key <= rule_high(rule, index);
  endfunction

  function automatic bit rule_protocol_matches(rule_t rule, logic [7:0] protocol);
    logic [7:0] mask;
    mask = rule[8][15:8];
    return (protocol & mask) == (rule[8][7:0] & mask);
  endfunction

  function automatic bit rule_matches(rule_t rule, header_t header);
    if (!rule_valid(rule))
      return 0;
    for (int i = 0; i < FIELDS; i++)
      if (!rule_field_matches(rule, i, field_key(header, i)))
        return 0;
    return rule_protocol_matches(rule, header.protocol);
  endfunction

  function automatic rule_t make_rule(logic [31:0] bounds[8], bit valid, logic [7:0] action,
                                      logic [7:0] mask, logic [7:0] value);
    rule_t rule;
    for (int i = 0; i < 8; i++)
      rule[i] = bounds[i];
    rule[8] = {7'h0, valid, action, mask, value};
    return rule;
  endfunction

  function automatic string header_text(header_t header);
    return $sformatf("%08h %08h %0d %0d p%0d h%04h", header.src_addr, header.dst_addr,
                     header.src_port, header.dst_port, header.protocol, header.handle);
  endfunction

  function automatic string result_text(result_t result);
    if (result.hit)
      return $sformatf("hit rule %0d action %02h", result.rule, result.action);
    if (result.action == 8'd1 && result.rule == 8'd0)
      return $sformatf("miss id %0d", result.miss_id);
    if (result.action == 8'd0 && result.rule == 8'd0 && result.miss_id == 4'd0)
      return "miss without id";
    return $sformatf("malformed miss rule %0d action %02h id %0d", result.rule, result.action,
                     result.miss_id);
  endfunction

  class acl_rule_table;
    rule_t rules[RULES];
    bit known[RULES];

    function new();
      foreach (known[i])
        known[i] = 0;
    endfunction

    function bit rule_lookup(header_t header, output logic [7:0] rule, output logic [7:0] action);
      for (int i = 0; i < CATCH_ALL; i++) begin
        if (!known[i])
          return 0;
        if (rule_matches(rules[i], header)) begin
          rule = 8'(i);
          action = rule_action(rules[i]);
          return 1;
        end
      end
      if (!known[CATCH_ALL])
        return 0;
      rule = 8'(CATCH_ALL);
      action = rule_action(rules[CATCH_ALL]);
      return 1;
    endfunction

    function acl_rule_table copy();
      copy = new this;
    endfunction
  endclass

  // what the registers have put into the tables, as far as the bench knows
  class acl_tables;
    logic [255:0] root[2][FIELDS];
    bit [6:0] root_known[2][FIELDS];
    logic [255:0] level1[2][FIELDS][8];
    bit level1_known[2][FIELDS][8];
    logic [255:0] level2[2][FIELDS][64];
    bit level2_known[2][FIELDS][64];
    logic [63:0] class_word[2][FIELDS][64];
    bit class_known[2][FIELDS][64];
    logic [255:0] staging[FIELDS];
    bit [7:0] staging_known[FIELDS];
    logic [2:0] protocol_class[2][256];
    bit protocol_known[2][256];
    logic [31:0] field_data;
    logic [31:0] rule_data[9];
    acl_rule_table rules;

    function new();
      rules = new;
      foreach (root_known[b, f]) begin
        root_known[b][f] = 0;
        staging_known[f] = 0;
        for (int n = 0; n < 8; n++)
          level1_known[b][f][n] = 0;
        for (int n = 0; n < 64; n++) begin
          level2_known[b][f][n] = 0;
          class_known[b][f][n] = 0;
        end
      end
      foreach (protocol_known[b, p])
        protocol_known[b][p] = 0;
      axi_reset();
    endfunction

    function void axi_reset();
      field_data = 0;
      foreach (rule_data[i])
        rule_data[i] = 0;
    endfunction

    function void core_reset();
      foreach (staging_known[i])
        staging_known[i] = 0;
    endfunction

    function void field_command(bit shadow, logic [31:0] command);
      int field_index;
      int op;
      int index;
      field_index = int'(command[13:12]);
      op = int'(command[9:7]);
      index = int'(command[5:0]);
      case (op)
        OP_STAGING: begin
          staging[field_index][32*(index%8) +: 32] = field_data;
          staging_known[field_index][index%8] = 1;
        end
        OP_ROOT: begin
          if (index % 8 < 7) begin
            root[shadow][field_index][32*(index%8) +: 32] = field_data;
            root_known[shadow][field_index][index%8] = 1;
          end
        end
        OP_LEVEL1: begin
          level1[shadow][field_index][index%8] = staging[field_index];
          level1_known[shadow][field_index][index%8] = &staging_known[field_index][6:0];
        end
        OP_LEVEL2: begin
          level2[shadow][field_index][index] = staging[field_index];
          level2_known[shadow][field_index][index] = &staging_known[field_index][6:0];
        end
        OP_CLASS_WORD: begin
          class_word[shadow][field_index][index] = staging[field_index][63:0];
          class_known[shadow][field_index][index] = &staging_known[field_index][1:0];
        end
        default: ;
      endcase
    endfunction

    function void protocol_command(bit shadow, logic [31:0] value);
      protocol_class[shadow][value[7:0]] = value[10:8];
      protocol_known[shadow][value[7:0]] = 1;
    endfunction

    function void rule_command(logic [31:0] value);
      for (int i = 0; i < 9; i++)
        rules.rules[value[7:0]][i] = rule_data[i];
      rules.known[value[7:0]] = 1;
    endfunction

    function bit classify(bit bank, int index, logic [31:0] key, output logic [7:0] class_number);
      int branch0;
      int branch1;
      int branch2;
      int node;
      if (root_known[bank][index] != 7'h7F)
        return 0;
      branch0 = branch(root[bank][index], key);
      if (!level1_known[bank][index][branch0])
        return 0;
      branch1 = branch(level1[bank][index][branch0], key);
      node = branch0 * 8 + branch1;
      if (!level2_known[bank][index][node] || !class_known[bank][index][node])
        return 0;
      branch2 = branch(level2[bank][index][node], key);
      class_number = class_word[bank][index][node][8*branch2 +: 8];
      return 1;
    endfunction

    function bit cache_key(bit bank, header_t header, output logic [34:0] key);
      logic [7:0] classes[FIELDS];
      for (int i = 0; i < FIELDS; i++)
        if (!classify(bank, i, field_key(header, i), classes[i]))
          return 0;
      if (!protocol_known[bank][header.protocol])
        return 0;
      key = make_key(classes[0], classes[1], classes[2], classes[3],
                     protocol_class[bank][header.protocol]);
      return 1;
    endfunction
  endclass

  // xorshift, so that runs repeat from their seed alone
  class acl_random;
    logic [63:0] state;

    function new(longint seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed) * 64'hBF58_476D_1CE4_E5B9;
      if (state == 0)
        state = 1;
      void'(next());
    endfunction

    function logic [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function logic [31:0] word();
      return next()[47:16];
    endfunction

    function int below(int limit);
      if (limit <= 1)
        return 0;
      return int'(next()[62:31] % 32'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    // 0 to count-1 in random order
    function int_queue_t permutation(int count);
      int_queue_t order;
      for (int i = 0; i < count; i++)
        order.push_back(i);
      for (int i = count - 1; i > 0; i--) begin
        int j;
        int swap;
        j = below(i + 1);
        swap = order[i];
        order[i] = order[j];
        order[j] = swap;
      end
      return order;
    endfunction
  endclass

endpackage
