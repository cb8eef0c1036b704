module xp_cache #(
  parameter int WAYS = 11
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic        lookup_valid,
  input  logic        lookup_commit,
  input  logic        lookup_bank,
  input  logic        lookup_live,
  input  logic        lookup_alloc,
  input  logic [34:0] lookup_key,
  input  logic [15:0] lookup_handle,
  input  logic [2:0]  lookup_slot,
  output logic        result_valid,
  output logic [36:0] result_data,
  output logic        result_mres_valid,
  output logic [19:0] result_mres_data,
  output logic        miss_valid,
  output logic [3:0]  miss_id,
  output logic [2:0]  miss_slot,
  input  logic        fill_valid,
  input  logic [3:0]  fill_id,
  input  logic [7:0]  fill_rule,
  input  logic [7:0]  fill_action,
  output logic        fill_ready,
  output logic [4:0]  cfg_pending_count,
  output logic        cfg_old_pending
);

  function automatic logic [7:0] rotate_left(input logic [7:0] value, input int amount);
    return (value << amount) | (value >> (8 - amount));
  endfunction

  function automatic logic [7:0] set_of(input logic [34:0] key);
    logic [7:0] set;
    logic [2:0] protocol;
    protocol = key[2:0];
    set = key[34:27];
    set = set ^ rotate_left(key[26:19], 3);
    set = set ^ rotate_left(key[18:11], 5);
    set = set ^ rotate_left(key[10:3], 7);
    set = set ^ {protocol, protocol, protocol[2:1]};
    return set;
  endfunction

  assign scan_out = '0;

  logic rst_reg_n;

  always_ff @(posedge clk) begin
    rst_reg_n <= rst_n;
  end

  // input registers, cycle 8
  logic        in_valid;
  logic        in_commit;
  logic        in_bank;
  logic        in_live;
  logic        in_alloc;
  logic [34:0] in_key;
  logic [15:0] in_handle;
  logic [2:0]  in_slot;
  logic        take_valid;
  logic [3:0]  take_id;
  logic [7:0]  take_rule;
  logic [7:0]  take_action;
  logic        fill_ready_last;

  always_ff @(posedge clk) begin
    if (!rst_reg_n) begin
      in_valid <= 1'b0;
      in_commit <= 1'b0;
      take_valid <= 1'b0;
      fill_ready_last <= 1'b0;
    end else begin
      in_valid <= lookup_valid;
      in_commit <= lookup_commit;
      take_valid <= fill_valid;
      fill_ready_last <= fill_ready;
    end
  end

  always_ff @(posedge clk) begin
    in_bank <= lookup_bank;
    in_live <= lookup_live;
    in_alloc <= lookup_alloc;
    in_key <= lookup_key;
    in_handle <= lookup_handle;
    in_slot <= lookup_slot;
    take_id <= fill_id;
    take_rule <= fill_rule;
    take_action <= fill_action;
  end

  // generation, set by a commit before the lookup beside it
  logic generation;
  logic write_generation;

  always_ff @(posedge clk) begin
    if (!rst_reg_n) begin
      generation <= 1'b0;
    end else if (in_commit) begin
      generation <= in_bank;
    end
  end

  assign write_generation = in_commit ? in_bank : generation;

  // cycle 9: set, way read or fill write
  logic [7:0]      in_set;
  logic [7:0]      row;
  logic [WAYS-1:0] victim;
  logic            write_slot;
  logic            write_valid;
  logic [34:0]     write_key;
  logic [7:0]      write_set;
  logic            write_bank;
  logic [7:0]      write_rule;
  logic [7:0]      write_action;
  logic            way_write;
  logic [63:0]     way_wdata;

  assign in_set = set_of(in_key);
  assign row = in_valid ? in_set : write_set;
  assign write_slot = !in_valid;

  // a fill of an older generation is dropped, but still uses its slot
  assign way_write = write_slot && write_valid && write_bank == write_generation;
  assign way_wdata = {13'b0, write_key, write_rule, write_action};

  logic [WAYS-1:0]       way_select;
  logic [WAYS-1:0]       way_enable;
  logic [WAYS-1:0][63:0] way_rdata;

  assign way_select = {WAYS{way_write}} & victim;
  assign way_enable = {WAYS{in_valid}} | way_select;

  sram_256x64 u_way [WAYS-1:0] (
    .clk   (clk),
    .ce    (way_enable),
    .we    (way_select),
    .addr  (row),
    .wdata (way_wdata),
    .rdata (way_rdata)
  );

  logic            s9_valid;
  logic            s9_bank;
  logic            s9_live;
  logic            s9_alloc;
  logic [34:0]     s9_key;
  logic [7:0]      s9_set;
  logic [15:0]     s9_handle;
  logic [2:0]      s9_slot;

  always_ff @(posedge clk) begin
    if (!rst_reg_n) begin
      s9_valid <= 1'b0;
    end else begin
      s9_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    s9_bank <= in_bank;
    s9_live <= in_live;
    s9_alloc <= in_alloc;
    s9_key <= in_key;
    s9_set <= in_set;
    s9_handle <= in_handle;
    s9_slot <= in_slot;
  end

  // cycle 10: valid bits, tag compare, hit data, pending compare
  // The valid bits are read here rather than beside the way read, which sees the same
  // bits because no fill writes in a lookup's read cycle. A commit beside the lookup has
  // already cleared them.
  logic [WAYS-1:0] way_valid;
  logic [WAYS-1:0] tag_hit;
  logic [15:0]     hit_data;
  logic [15:0]     compare_match;

  xp_cache_valid #(
    .WAYS (WAYS)
  ) u_valid (
    .clk          (clk),
    .reset_n      (rst_reg_n),
    .clear        (in_commit),
    .lookup_row   (s9_set),
    .lookup_ways  (way_valid),
    .write_row    (write_set),
    .write        (way_write),
    .victim       (victim)
  );

  always_comb begin
    hit_data = '0;
    for (int way = 0; way < WAYS; way++) begin
      tag_hit[way] = way_valid[way] && way_rdata[way][50:16] == s9_key;
      hit_data = hit_data | ({16{tag_hit[way]}} & way_rdata[way][15:0]);
    end
  end

  logic        s10_valid;
  logic        s10_bank;
  logic        s10_live;
  logic        s10_alloc;
  logic [34:0] s10_key;
  logic [7:0]  s10_set;
  logic [15:0] s10_handle;
  logic [2:0]  s10_slot;
  logic        s10_hit;
  logic [7:0]  s10_rule;
  logic [7:0]  s10_action;
  logic [15:0] s10_match;

  always_ff @(posedge clk) begin
    if (!rst_reg_n) begin
      s10_valid <= 1'b0;
    end else begin
      s10_valid <= s9_valid;
    end
  end

  always_ff @(posedge clk) begin
    s10_bank <= s9_bank;
    s10_live <= s9_live;
    s10_alloc <= s9_alloc;
    s10_key <= s9_key;
    s10_set <= s9_set;
    s10_handle <= s9_handle;
    s10_slot <= s9_slot;
    s10_hit <= |tag_hit;
    s10_rule <= hit_data[15:8];
    s10_action <= hit_data[7:0];
    s10_match <= compare_match;
  end

  // cycle 11: hit, merge or allocate, and resolutions in the free slots
  logic        merge_valid;
  logic [3:0]  merge_id;
  logic        merge_resolved;
  logic [7:0]  merge_rule;
  logic [7:0]  merge_action;
  logic        free_valid;
  logic [3:0]  free_id;
  logic        allocate;
  logic        resolve_valid;
  logic        resolve_accepted;
  logic [4:0]  busy_count;
  logic        old_busy;

  assign resolve_valid = take_valid & fill_ready_last;

  xp_cache_pending u_pending (
    .clk              (clk),
    .reset_n          (rst_reg_n),
    .generation       (generation),
    .compare_key      (s9_key),
    .compare_bank     (s9_bank),
    .compare_match    (compare_match),
    .lookup_match     (s10_match),
    .merge_valid      (merge_valid),
    .merge_id         (merge_id),
    .merge_resolved   (merge_resolved),
    .merge_rule       (merge_rule),
    .merge_action     (merge_action),
    .free_valid       (free_valid),
    .free_id          (free_id),
    .allocate         (allocate),
    .allocate_key     (s10_key),
    .allocate_set     (s10_set),
    .allocate_bank    (s10_bank),
    .resolve_valid    (resolve_valid),
    .resolve_id       (take_id),
    .resolve_rule     (take_rule),
    .resolve_action   (take_action),
    .resolve_accepted (resolve_accepted),
    .write_slot       (write_slot),
    .write_valid      (write_valid),
    .write_key        (write_key),
    .write_set        (write_set),
    .write_bank       (write_bank),
    .write_rule       (write_rule),
    .write_action     (write_action),
    .busy_count       (busy_count),
    .old_busy         (old_busy)
  );

  logic       cache_hit;
  logic       merge_hit;
  logic       merge_miss;
  logic       report_hit;
  logic       report_id;
  logic [7:0] report_rule;
  logic [7:0] report_action;
  logic [3:0] report_miss_id;

  assign cache_hit = s10_live & s10_hit;
  assign merge_hit = s10_live & !s10_hit & merge_valid & merge_resolved;
  assign merge_miss = s10_live & !s10_hit & merge_valid & !merge_resolved;
  assign allocate = s10_valid & s10_live & !s10_hit & !merge_valid & s10_alloc & free_valid;
  assign report_hit = cache_hit | merge_hit;
  assign report_id = merge_miss | allocate;
  assign report_rule = ({8{cache_hit}} & s10_rule) | ({8{merge_hit}} & merge_rule);
  assign report_action = ({8{cache_hit}} & s10_action) | ({8{merge_hit}} & merge_action) | {7'b0, report_id};
  assign report_miss_id = ({4{merge_miss}} & merge_id) | ({4{allocate}} & free_id);

  logic        s11_result_valid;
  logic [36:0] s11_result_data;
  logic        s11_miss_valid;
  logic [3:0]  s11_miss_id;
  logic [2:0]  s11_miss_slot;
  logic        s11_mres_valid;
  logic [19:0] s11_mres_data;

  always_ff @(posedge clk) begin
    if (!rst_reg_n) begin
      s11_result_valid <= 1'b0;
      s11_miss_valid <= 1'b0;
      s11_mres_valid <= 1'b0;
    end else begin
      s11_result_valid <= s10_valid;
      s11_miss_valid <= allocate;
      s11_mres_valid <= resolve_accepted;
    end
  end

  always_ff @(posedge clk) begin
    s11_result_data <= {s10_handle, report_hit, report_rule, report_action, report_miss_id};
    s11_miss_id <= free_id;
    s11_miss_slot <= s10_slot;
    s11_mres_data <= {take_id, take_rule, take_action};
  end

  // cycle 12: output registers
  always_ff @(posedge clk) begin
    if (!rst_reg_n) begin
      result_valid <= 1'b0;
      result_mres_valid <= 1'b0;
      miss_valid <= 1'b0;
    end else begin
      result_valid <= s11_result_valid;
      result_mres_valid <= s11_mres_valid;
      miss_valid <= s11_miss_valid;
    end
  end

  always_ff @(posedge clk) begin
    result_data <= s11_result_data;
    result_mres_data <= s11_mres_data;
    miss_id <= s11_miss_id;
    miss_slot <= s11_miss_slot;
  end

  // engine handshake and status
  // fill_ready is high in cycle t when the input register held no lookup in t-1. A
  // resolution taken in t is applied from the take registers in t+1, in that gap.
  // cfg_old_pending also counts a commit in the input register and an older lookup
  // that can still allocate behind it, so it covers a commit from the second cycle
  // after lookup_commit.
  always_ff @(posedge clk) begin
    if (!rst_reg_n) begin
      fill_ready <= 1'b0;
      cfg_pending_count <= '0;
      cfg_old_pending <= 1'b0;
    end else begin
      fill_ready <= !in_valid;
      cfg_pending_count <= busy_count;
      cfg_old_pending <= old_busy | in_commit | (s10_valid & s10_live & s10_alloc & s10_bank != generation);
    end
  end

endmodule
