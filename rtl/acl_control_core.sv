module acl_control_core (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         request,
  input  logic         request_write,
  input  logic [31:0]  request_data,
  input  logic         request_status,
  input  logic         request_commit,
  input  logic         request_overrun,
  input  logic         request_field,
  input  logic         request_proto,
  input  logic         request_rule,
  input  logic         request_sensor,
  input  logic [1:0]   request_channel,
  input  logic         request_droop,
  input  logic         request_temp,
  input  logic [31:0]  field_data,
  input  logic [287:0] rule_data,
  output logic         core_acknowledge,
  output logic         core_response_error,
  output logic [31:0]  core_response_data,
  output logic         core_in_reset,
  output logic         commit_now,
  output logic         active_bank,
  output logic         live,
  output logic         alloc_ok,
  output logic [3:0]   field_cfg_valid,
  output logic [9:0]   field_cfg_addr,
  output logic [31:0]  field_cfg_data,
  output logic         proto_cfg_valid,
  output logic         proto_cfg_bank,
  output logic [7:0]   proto_cfg_index,
  output logic [2:0]   proto_cfg_class,
  output logic         rule_wr_valid,
  output logic [7:0]   rule_wr_index,
  output logic [287:0] rule_wr_data,
  output logic [9:0]   droop_threshold,
  output logic [9:0]   temp_threshold,
  input  logic         overrun,
  input  logic [4:0]   cache_pending_count,
  input  logic         cache_old_pending,
  input  logic         engine_idle,
  input  logic [9:0]   sensor_code0,
  input  logic [9:0]   sensor_code1,
  input  logic [9:0]   sensor_code2,
  input  logic [9:0]   sensor_code3,
  input  logic [3:0]   sensor_seen
);

  localparam logic [4:0] COMMIT_GUARD = 5'd16;
  localparam logic [4:0] RULE_SETTLE = 5'd20;

  logic reset_n;
  logic reset_hold;
  logic overrun_seen;
  logic [4:0] pending_count;
  logic old_pending;
  logic idle;
  logic armed;
  logic table_hold;
  logic perform;
  logic [31:0] read_data;
  logic [9:0] sensor_code [4];
  logic [4:0] commit_guard;
  logic commit_busy;
  logic commit_request;
  logic rule_busy;
  logic rules_dirty;
  logic [4:0] dirty_age;
  logic rule_request;
  logic rule_write;
  logic live_next;
  logic rules_dirty_next;
  logic [31:0] overrun_count;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    reset_hold <= ~reset_n;
  end

  // The flag is stretched to two cycles so that an AXI edge sees every
  // core reset, a one-cycle rst_n pulse included. A request left high
  // across a reset the AXI side missed would never be served.
  assign core_in_reset = ~reset_n | reset_hold;

  // inputs from the partitions and the engine
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      overrun_seen <= 1'b0;
      pending_count <= '0;
      old_pending <= 1'b0;
      idle <= 1'b0;
    end else begin
      overrun_seen <= overrun;
      pending_count <= cache_pending_count;
      old_pending <= cache_old_pending;
      idle <= engine_idle;
    end
  end

  // Field and protocol commands wait until lookups accepted before the
  // last commit have left the tables, because the old active bank is now
  // the shadow bank that the command writes.
  assign table_hold = (request_field | request_proto) & (commit_guard != '0);
  assign perform = request & armed & ~core_acknowledge & ~table_hold;

  // request handshake
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      armed <= 1'b0;
      core_acknowledge <= 1'b0;
    end else begin
      if (!request) begin
        armed <= 1'b1;
      end
      if (perform) begin
        core_acknowledge <= 1'b1;
      end else if (!request) begin
        core_acknowledge <= 1'b0;
      end
    end
  end

  assign sensor_code[0] = sensor_code0;
  assign sensor_code[1] = sensor_code1;
  assign sensor_code[2] = sensor_code2;
  assign sensor_code[3] = sensor_code3;

  always_comb begin
    read_data = '0;
    if (request_status) begin
      read_data[0] = active_bank;
      read_data[1] = live;
      read_data[2] = commit_busy;
      read_data[3] = rule_busy;
      read_data[4] = rules_dirty;
      read_data[12:8] = pending_count;
    end else if (request_overrun) begin
      read_data = overrun_count;
    end else if (request_sensor) begin
      read_data[16] = sensor_seen[request_channel];
      read_data[9:0] = sensor_code[request_channel];
    end else if (request_droop) begin
      read_data[9:0] = droop_threshold;
    end else if (request_temp) begin
      read_data[9:0] = temp_threshold;
    end
  end

  always_ff @(posedge clk) begin
    if (perform) begin
      core_response_error <= (request_commit & commit_busy) | (request_rule & rule_busy);
      core_response_data <= read_data;
    end
  end

  // commit
  assign commit_busy = (commit_guard != '0) | old_pending;
  assign commit_request = perform & request_commit & ~commit_busy;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      commit_now <= 1'b0;
      active_bank <= 1'b0;
      commit_guard <= '0;
    end else begin
      commit_now <= commit_request;
      if (commit_request) begin
        active_bank <= ~active_bank;
        commit_guard <= COMMIT_GUARD;
      end else if (commit_guard != '0) begin
        commit_guard <= commit_guard - 5'd1;
      end
    end
  end

  // A commit that meets a waiting rule write leaves rules_dirty set, so
  // no lookup allocates until a commit that follows the write.
  assign rule_request = perform & request_rule & ~rule_busy;
  assign rule_write = rule_busy & (dirty_age == RULE_SETTLE) & idle & (pending_count == '0);

  always_comb begin
    live_next = live | commit_request;
    rules_dirty_next = rules_dirty;
    if (rule_request) begin
      rules_dirty_next = 1'b1;
    end else if (commit_request && !rule_busy) begin
      rules_dirty_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      live <= 1'b0;
      rules_dirty <= 1'b0;
      alloc_ok <= 1'b0;
      rule_busy <= 1'b0;
      rule_wr_valid <= 1'b0;
      rule_wr_index <= '0;
      dirty_age <= '0;
    end else begin
      live <= live_next;
      rules_dirty <= rules_dirty_next;
      alloc_ok <= live_next & ~rules_dirty_next;
      rule_wr_valid <= rule_write;
      if (rule_request) begin
        rule_busy <= 1'b1;
        rule_wr_index <= request_data[7:0];
      end else if (rule_write) begin
        rule_busy <= 1'b0;
      end
      if (!rules_dirty) begin
        dirty_age <= '0;
      end else if (dirty_age != RULE_SETTLE) begin
        dirty_age <= dirty_age + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rule_request) begin
      rule_wr_data <= rule_data;
    end
  end

  // field and protocol table commands
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      field_cfg_valid <= '0;
      field_cfg_addr <= '0;
      proto_cfg_valid <= 1'b0;
      proto_cfg_bank <= 1'b0;
      proto_cfg_index <= '0;
      proto_cfg_class <= '0;
    end else begin
      field_cfg_valid <= '0;
      proto_cfg_valid <= perform & request_proto;
      if (perform && request_field) begin
        field_cfg_valid[request_data[13:12]] <= 1'b1;
        field_cfg_addr <= {request_data[9:7], ~active_bank, request_data[5:0]};
      end
      if (perform && request_proto) begin
        proto_cfg_bank <= ~active_bank;
        proto_cfg_index <= request_data[7:0];
        proto_cfg_class <= request_data[10:8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (perform && request_field) begin
      field_cfg_data <= field_data;
    end
  end

  // thresholds and counters
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      droop_threshold <= '0;
      temp_threshold <= '1;
      overrun_count <= '0;
    end else begin
      if (perform && request_droop && request_write) begin
        droop_threshold <= request_data[9:0];
      end
      if (perform && request_temp && request_write) begin
        temp_threshold <= request_data[9:0];
      end
      if (overrun_seen) begin
        overrun_count <= overrun_count + 32'd1;
      end
    end
  end

endmodule
