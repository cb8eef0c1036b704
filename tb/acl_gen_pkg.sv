package acl_gen_pkg;
  import acl_ref_pkg::*;

  typedef struct {
    logic [15:0] address;
    logic [31:0] data;
  } write_t;

  localparam logic [7:0] KNOWN_PROTOCOLS[12] = '{8'd1, 8'd6, 8'd17, 8'd47, 8'd50, 8'd58,
                                                  8'd132, 8'd16, 8'd31, 8'd32, 8'd255, 8'd0};
  localparam logic [15:0] KNOWN_PORTS[8] = '{16'd0, 16'd53, 16'd80, 16'd443, 16'd1023,
                                             16'd1024, 16'd8080, 16'hFFFF};

  // One set of tables: the values that traffic uses, the rules, and class trees that agree
  // with the rules on every one of those values.
  class acl_plan;
    logic [31:0] values[FIELDS][$];
    logic [7:0] classes[FIELDS][$];
    int leaves[FIELDS][$];
    logic [7:0] protocols[$];
    logic [2:0] protocol_classes[$];
    rule_t rules[RULES];
    bit rule_defined[RULES];
    int scan_limit;
    header_t flows[$];
    acl_random random;
    logic [255:0] root_word[FIELDS];
    logic [255:0] level1_word[FIELDS][8];
    logic [255:0] level2_word[FIELDS][64];
    logic [63:0] class_bytes[FIELDS][64];
    bit frozen = 0;

    function new(acl_random random);
      this.random = random;
    endfunction

    function bit contains(logic [31:0] list[$], logic [31:0] value);
      foreach (list[i])
        if (list[i] == value)
          return 1;
      return 0;
    endfunction

    function void make_universe(int address_count, int port_count, int protocol_count);
      logic [31:0] prefixes[3];
      logic [31:0] value;
      foreach (prefixes[i])
        prefixes[i] = {random.word()[31:16], 16'h0};
      for (int f = 0; f < FIELDS; f++) begin
        values[f].delete();
        while (values[f].size() < (f < 2 ? address_count : port_count)) begin
          if (f < 2)
            value = random.chance(80) ? (prefixes[random.below(3)] | 32'(random.word()[15:0]))
                                      : random.word();
          else
            value = random.chance(25) ? {16'h0, KNOWN_PORTS[random.below(8)]}
                                      : {16'h0, random.word()[15:0]};
          if (value != NO_BOUNDARY && !contains(values[f], value))
            values[f].push_back(value);
        end
        values[f].sort();
      end
      protocols.delete();
      while (protocols.size() < protocol_count) begin
        logic [7:0] protocol;
        bit seen;
        protocol = random.chance(70) ? KNOWN_PROTOCOLS[random.below(12)] : random.word()[7:0];
        seen = 0;
        foreach (protocols[i])
          seen |= protocols[i] == protocol;
        if (!seen)
          protocols.push_back(protocol);
      end
    endfunction

    function void copy_universe(acl_plan other);
      for (int f = 0; f < FIELDS; f++)
        values[f] = other.values[f];
      protocols = other.protocols;
      flows = other.flows;
    endfunction

    function logic [31:0] pick(int f);
      return values[f][random.below(values[f].size())];
    endfunction

    function rule_t random_rule(bit valid);
      logic [31:0] bounds[8];
      logic [7:0] mask;
      logic [7:0] value;
      for (int f = 0; f < FIELDS; f++) begin
        logic [31:0] low;
        logic [31:0] high;
        if (random.chance(20)) begin
          low = 0;
          high = f < 2 ? 32'hFFFF_FFFF : (random.chance(50) ? 32'hFFFF : 32'hFFFF_FFFF);
        end else begin
          low = pick(f);
          high = pick(f);
          if (low > high) begin
            logic [31:0] swap;
            swap = low;
            low = high;
            high = swap;
          end
          if (random.chance(15) && low != 32'hFFFF_FFFF)
            low = low + 1;
          if (random.chance(15) && high != 0)
            high = high - 1;
        end
        bounds[2*f] = low;
        bounds[2*f+1] = high;
      end
      value = protocols[random.below(protocols.size())];
      case (random.below(3))
        0: mask = 8'h00;
        1: mask = 8'hFF;
        default: mask = random.word()[7:0];
      endcase
      return make_rule(bounds, valid, random.word()[7:0], mask, value);
    endfunction

    function rule_t match_all_rule(logic [7:0] action);
      logic [31:0] bounds[8];
      for (int f = 0; f < FIELDS; f++) begin
        bounds[2*f] = 0;
        bounds[2*f+1] = 32'hFFFF_FFFF;
      end
      return make_rule(bounds, 1'b1, action, 8'h00, random.word()[7:0]);
    endfunction

    // rules 0 to last are written; with a match-all rule at last, no scan goes further
    function void random_rules(int last, int valid_percent);
      foreach (rule_defined[i])
        rule_defined[i] = 0;
      scan_limit = last;
      for (int i = 0; i < last; i++) begin
        rules[i] = random_rule(random.chance(valid_percent));
        rule_defined[i] = 1;
      end
      if (last < CATCH_ALL)
        rules[last] = match_all_rule(random.word()[7:0]);
      else
        rules[last] = random_rule(random.chance(50));
      rule_defined[last] = 1;
      rules[CATCH_ALL] = random_rule(random.chance(50));
      rule_defined[CATCH_ALL] = 1;
    endfunction

    // Each rule bounds one field only, so that most values share their class with values
    // under other tree nodes, and a wrong class from any node changes a key that other
    // headers also use.
    function void coarse_rules(int count);
      foreach (rule_defined[i])
        rule_defined[i] = 0;
      scan_limit = count;
      for (int i = 0; i < count; i++) begin
        logic [31:0] bounds[8];
        logic [31:0] low;
        logic [31:0] high;
        int f;
        f = random.below(FIELDS);
        for (int k = 0; k < FIELDS; k++) begin
          bounds[2*k] = 0;
          bounds[2*k+1] = 32'hFFFF_FFFF;
        end
        low = pick(f);
        high = pick(f);
        if (low > high) begin
          logic [31:0] swap;
          swap = low;
          low = high;
          high = swap;
        end
        bounds[2*f] = low;
        bounds[2*f+1] = high;
        rules[i] = make_rule(bounds, 1'b1, random.word()[7:0], 8'h00, 8'h00);
        rule_defined[i] = 1;
      end
      rules[count] = match_all_rule(random.word()[7:0]);
      rule_defined[count] = 1;
      rules[CATCH_ALL] = random_rule(random.chance(50));
      rule_defined[CATCH_ALL] = 1;
    endfunction

    // rules that each match one flow exactly, so that most flows have a first match of their own
    function void point_rules(int count);
      for (int i = 0; i < count && i < flows.size(); i++) begin
        logic [31:0] bounds[8];
        int index;
        index = random.below(scan_limit);
        for (int f = 0; f < FIELDS; f++) begin
          bounds[2*f] = field_key(flows[i], f);
          bounds[2*f+1] = field_key(flows[i], f);
        end
        rules[index] = make_rule(bounds, 1'b1, random.word()[7:0], 8'hFF, flows[i].protocol);
      end
    endfunction

    function logic [254:0] field_vector(int f, logic [31:0] key);
      logic [254:0] vector;
      vector = '0;
      for (int i = 0; i < CATCH_ALL; i++)
        if (rule_defined[i] && rule_valid(rules[i]) && rule_field_matches(rules[i], f, key))
          vector[i] = 1;
      return vector;
    endfunction

    function logic [254:0] protocol_vector(logic [7:0] protocol);
      logic [254:0] vector;
      vector = '0;
      for (int i = 0; i < CATCH_ALL; i++)
        if (rule_defined[i] && rule_valid(rules[i]) && rule_protocol_matches(rules[i], protocol))
          vector[i] = 1;
      return vector;
    endfunction

    // values share a class only when every rule treats them alike
    function void assign_classes(int split_percent);
      int_queue_t numbers;
      int_queue_t protocol_numbers;
      frozen = 0;
      for (int f = 0; f < FIELDS; f++) begin
        logic [254:0] vectors[$];
        int next;
        numbers = random.permutation(256);
        next = 0;
        classes[f].delete();
        for (int j = 0; j < values[f].size(); j++) begin
          vectors.push_back(field_vector(f, values[f][j]));
          classes[f].push_back(8'h0);
        end
        for (int j = 0; j < values[f].size(); j++) begin
          bit found;
          found = 0;
          if (!random.chance(split_percent))
            for (int k = 0; k < j; k++)
              if (vectors[k] == vectors[j] && !found) begin
                classes[f][j] = classes[f][k];
                found = 1;
              end
          if (!found) begin
            classes[f][j] = 8'(numbers[next]);
            next++;
          end
        end
      end
      protocol_numbers = random.permutation(8);
      protocol_classes.delete();
      begin
        logic [254:0] vectors[$];
        int next;
        next = 0;
        foreach (protocols[j]) begin
          bit found;
          vectors.push_back(protocol_vector(protocols[j]));
          protocol_classes.push_back(3'h0);
          found = 0;
          for (int k = 0; k < j; k++)
            if (vectors[k] == vectors[j] && !found) begin
              protocol_classes[j] = protocol_classes[k];
              found = 1;
            end
          if (!found) begin
            protocol_classes[j] = 3'(protocol_numbers[next]);
            next++;
          end
        end
      end
    endfunction

    // give value index j of field f its own class number; every class of f must be a single value
    function void set_class(int f, int j, logic [7:0] number);
      frozen = 0;
      for (int k = 0; k < classes[f].size(); k++)
        if (k != j && classes[f][k] == number)
          classes[f][k] = classes[f][j];
      classes[f][j] = number;
    endfunction

    function int index_of(int f, logic [31:0] value);
      for (int j = 0; j < values[f].size(); j++)
        if (values[f][j] == value)
          return j;
      return -1;
    endfunction

    function logic [7:0] class_of(int f, logic [31:0] value);
      return classes[f][index_of(f, value)];
    endfunction

    function logic [2:0] protocol_class_of(logic [7:0] protocol);
      foreach (protocols[j])
        if (protocols[j] == protocol)
          return protocol_classes[j];
      return 3'h0;
    endfunction

    function logic [34:0] key_of(header_t header);
      return make_key(class_of(0, header.src_addr), class_of(1, header.dst_addr),
                      class_of(2, {16'h0, header.src_port}), class_of(3, {16'h0, header.dst_port}),
                      protocol_class_of(header.protocol));
    endfunction

    // leaf numbers rise with the values, spread over a few level-2 nodes
    function void assign_leaves();
      for (int f = 0; f < FIELDS; f++) begin
        int count;
        int nodes;
        int chosen[$];
        int sizes[$];
        count = values[f].size();
        nodes = (count + 3) / 4;
        while (chosen.size() < nodes) begin
          int node;
          bit seen;
          node = random.below(64);
          seen = 0;
          foreach (chosen[k])
            seen |= chosen[k] == node;
          if (!seen)
            chosen.push_back(node);
        end
        chosen.sort();
        for (int k = 0; k < nodes; k++)
          sizes.push_back(1);
        for (int extra = count - nodes; extra > 0; ) begin
          int k;
          k = random.below(nodes);
          if (sizes[k] < 8) begin
            sizes[k]++;
            extra--;
          end
        end
        leaves[f].delete();
        for (int k = 0; k < nodes; k++) begin
          int_queue_t slots;
          slots = random.permutation(8);
          slots = slots[0:sizes[k]-1];
          slots.sort();
          foreach (slots[s])
            leaves[f].push_back(chosen[k] * 8 + slots[s]);
        end
      end
      frozen = 0;
    endfunction

    // the words of every node are drawn once, so that each load of the plan writes the same
    function void freeze();
      for (int f = 0; f < FIELDS; f++) begin
        root_word[f] = node_word(f, 0, 0);
        for (int j = 0; j < leaves[f].size(); j++) begin
          if (j == 0 || leaves[f][j] / 64 != leaves[f][j-1] / 64)
            level1_word[f][leaves[f][j] / 64] = node_word(f, 1, leaves[f][j] / 64);
          if (j == 0 || leaves[f][j] / 8 != leaves[f][j-1] / 8) begin
            level2_word[f][leaves[f][j] / 8] = node_word(f, 2, leaves[f][j] / 8);
            class_bytes[f][leaves[f][j] / 8] = class_word(f, leaves[f][j] / 8);
          end
        end
      end
      frozen = 1;
    endfunction

    function int first_level1(int f);
      return leaves[f][0] / 64;
    endfunction

    function void make_flows(int count);
      flows.delete();
      for (int i = 0; i < count; i++)
        flows.push_back(random_header());
    endfunction

    function header_t random_header();
      header_t header;
      header.src_addr = pick(0);
      header.dst_addr = pick(1);
      header.src_port = pick(2)[15:0];
      header.dst_port = pick(3)[15:0];
      header.protocol = protocols[random.below(protocols.size())];
      header.handle = random.word()[15:0];
      return header;
    endfunction

    // node boundaries: slot s holds the first member whose branch is above s
    function logic [255:0] node_word(int f, int level, int node);
      logic [255:0] word;
      int_queue_t order;
      int first_member;
      word = {32'(random.word()), {7{NO_BOUNDARY}}};
      order = random.permutation(7);
      first_member = -1;
      for (int j = 0; j < leaves[f].size(); j++) begin
        int parent;
        int child;
        parent = level == 0 ? 0 : (level == 1 ? leaves[f][j] / 64 : leaves[f][j] / 8);
        child = level == 0 ? leaves[f][j] / 64 : (level == 1 ? (leaves[f][j] / 8) % 8
                                                            : leaves[f][j] % 8);
        if (parent != node)
          continue;
        if (first_member < 0)
          first_member = j;
        for (int s = 0; s < 7; s++)
          if (child >= s + 1 && word[32*order[s] +: 32] == NO_BOUNDARY) begin
            // the node's smallest member is below no key that reaches the node
            word[32*order[s] +: 32] = (j == first_member && random.chance(30)) ? 32'h0
                                                                                 : values[f][j];
          end
      end
      return word;
    endfunction

    function logic [63:0] class_word(int f, int node);
      logic [63:0] word;
      word = {random.word(), random.word()};
      for (int j = 0; j < leaves[f].size(); j++)
        if (leaves[f][j] / 8 == node)
          word[8*(leaves[f][j] % 8) +: 8] = classes[f][j];
      return word;
    endfunction

    function void stage(ref write_t writes[$], ref logic [31:0] field_data,
                        ref logic [255:0] staging, ref bit [7:0] staging_known,
                        input int f, input logic [255:0] word, input int words);
      for (int w = 0; w < words; w++) begin
        if (staging_known[w] && staging[32*w +: 32] == word[32*w +: 32])
          continue;
        if (field_data != word[32*w +: 32]) begin
          writes.push_back('{ADDR_FIELD_DATA, word[32*w +: 32]});
          field_data = word[32*w +: 32];
        end
        writes.push_back('{ADDR_FIELD_CMD, field_command(f, OP_STAGING, w)});
        staging[32*w +: 32] = word[32*w +: 32];
        staging_known[w] = 1;
      end
    endfunction

    function logic [31:0] field_command(int f, int op, int index);
      // the bank bit is the shadow bank whatever is written here
      return {18'h0, 2'(f), 2'b00, 3'(op), 1'(random.below(2)), 6'(index)};
    endfunction

    function void table_writes(acl_tables tables, ref write_t writes[$]);
      logic [31:0] field_data;
      if (!frozen)
        freeze();
      field_data = tables.field_data;
      for (int f = 0; f < FIELDS; f++) begin
        logic [255:0] staging;
        bit [7:0] staging_known;
        logic [255:0] word;
        int nodes1[$];
        int nodes2[$];
        int_queue_t root_order;
        root_order = random.permutation(7);
        staging = tables.staging[f];
        staging_known = tables.staging_known[f];
        word = root_word[f];
        // root boundaries in random order, so that a write also lands after its neighbours
        foreach (root_order[k]) begin
          int s;
          s = root_order[k];
          if (field_data != word[32*s +: 32]) begin
            writes.push_back('{ADDR_FIELD_DATA, word[32*s +: 32]});
            field_data = word[32*s +: 32];
          end
          writes.push_back('{ADDR_FIELD_CMD, field_command(f, OP_ROOT, s)});
        end
        for (int j = 0; j < leaves[f].size(); j++) begin
          if (nodes1.size() == 0 || nodes1[$] != leaves[f][j] / 64)
            nodes1.push_back(leaves[f][j] / 64);
          if (nodes2.size() == 0 || nodes2[$] != leaves[f][j] / 8)
            nodes2.push_back(leaves[f][j] / 8);
        end
        foreach (nodes1[k]) begin
          stage(writes, field_data, staging, staging_known, f, level1_word[f][nodes1[k]], 7);
          writes.push_back('{ADDR_FIELD_CMD, field_command(f, OP_LEVEL1, nodes1[k])});
        end
        foreach (nodes2[k]) begin
          stage(writes, field_data, staging, staging_known, f, level2_word[f][nodes2[k]], 7);
          writes.push_back('{ADDR_FIELD_CMD, field_command(f, OP_LEVEL2, nodes2[k])});
          stage(writes, field_data, staging, staging_known, f, {192'h0, class_bytes[f][nodes2[k]]},
                2);
          writes.push_back('{ADDR_FIELD_CMD, field_command(f, OP_CLASS_WORD, nodes2[k])});
        end
      end
      foreach (protocols[j])
        writes.push_back('{ADDR_PROTO_CMD, {21'h0, protocol_classes[j], protocols[j]}});
    endfunction

    // only rules that differ from what the bench knows to be in the table
    function void rule_writes(acl_tables tables, ref write_t writes[$]);
      logic [31:0] data[9];
      data = tables.rule_data;
      for (int i = 0; i < RULES; i++) begin
        if (!rule_defined[i])
          continue;
        if (tables.rules.known[i] && tables.rules.rules[i] == rules[i])
          continue;
        for (int w = 0; w < 9; w++)
          if (data[w] != rules[i][w]) begin
            writes.push_back('{16'(ADDR_RULE_DATA + 4 * w), rules[i][w]});
            data[w] = rules[i][w];
          end
        writes.push_back('{ADDR_RULE_CMD, 32'(i)});
      end
    endfunction
  endclass

endpackage
