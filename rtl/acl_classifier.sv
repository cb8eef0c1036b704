module acl_classifier (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         s_axi_aclk,
  input  logic         s_axi_aresetn,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         hdr_valid,
  input  logic [119:0] hdr_data,
  output logic         res_valid,
  output logic [36:0]  res_data,
  output logic         mres_valid,
  output logic [19:0]  mres_data,
  output logic [1:0]   alarm,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [15:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [15:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp
);

  // control
  logic         commit_now;
  logic         active_bank;
  logic         live;
  logic         alloc_ok;
  logic [3:0]   field_cfg_valid;
  logic [9:0]   field_cfg_addr;
  logic [31:0]  field_cfg_data;
  logic         proto_cfg_valid;
  logic         proto_cfg_bank;
  logic [7:0]   proto_cfg_index;
  logic [2:0]   proto_cfg_class;
  logic         rule_wr_valid;
  logic [7:0]   rule_wr_index;
  logic [287:0] rule_wr_data;
  logic [9:0]   droop_threshold;
  logic [9:0]   temp_threshold;
  logic         overrun;
  logic         engine_idle;

  // sensor
  logic         sensor_clk;
  logic         sensor_en;
  logic [1:0]   sensor_ch_sel;
  logic [9:0]   sensor_code;
  logic         sensor_valid;
  logic [9:0]   sensor_code0;
  logic [9:0]   sensor_code1;
  logic [9:0]   sensor_code2;
  logic [9:0]   sensor_code3;
  logic [3:0]   sensor_seen;

  // resets
  logic         pipe_reset_n;
  logic         engine_reset_n;
  logic         result_enable;

  // header register
  logic         header_valid;
  logic         header_commit;
  logic         header_bank;
  logic         header_live;
  logic         header_alloc;
  logic [103:0] header_tuple;
  logic [15:0]  header_handle;
  logic [2:0]   header_slot;
  logic [2:0]   protocol_class;

  // field searches
  logic [7:0]   source_address_class;
  logic [7:0]   destination_address_class;
  logic [7:0]   source_port_class;
  logic [7:0]   destination_port_class;
  logic [1:0]   source_address_scan;
  logic [1:0]   destination_address_scan;
  logic [1:0]   source_port_scan;
  logic [1:0]   destination_port_scan;

  // cache port
  logic         lookup_valid;
  logic         lookup_commit;
  logic         lookup_bank;
  logic         lookup_live;
  logic         lookup_alloc;
  logic [15:0]  lookup_handle;
  logic [2:0]   lookup_slot;
  logic [2:0]   lookup_class;
  logic         result_valid;
  logic [36:0]  result_data;
  logic         result_mres_valid;
  logic [19:0]  result_mres_data;
  logic         miss_valid;
  logic [3:0]   miss_id;
  logic [2:0]   miss_slot;
  logic         fill_valid;
  logic [3:0]   fill_id;
  logic [7:0]   fill_rule;
  logic [7:0]   fill_action;
  logic         fill_ready;
  logic [4:0]   cache_pending_count;
  logic         cache_old_pending;
  logic [3:0]   cache_scan_in;
  logic [3:0]   cache_scan_out;

  // miss store and engine
  logic [2:0]   miss_slot_select;
  logic [103:0] miss_slot_tuple;
  logic         queue_valid;
  logic [3:0]   queue_id;
  logic         queue_pop;
  logic [3:0]   engine_tuple_id;
  logic [103:0] engine_tuple;
  logic         store_busy;
  logic         engine_busy;
  logic [1:0]   unused_scan_in;

  acl_reset_tree u_reset (
    .clk            (clk),
    .rst_n          (rst_n),
    .pipe_reset_n   (pipe_reset_n),
    .engine_reset_n (engine_reset_n),
    .result_enable  (result_enable)
  );

  acl_control u_control (
    .clk                 (clk),
    .rst_n               (rst_n),
    .s_axi_aclk          (s_axi_aclk),
    .s_axi_aresetn       (s_axi_aresetn),
    .s_axi_awvalid       (s_axi_awvalid),
    .s_axi_awready       (s_axi_awready),
    .s_axi_awaddr        (s_axi_awaddr),
    .s_axi_wvalid        (s_axi_wvalid),
    .s_axi_wready        (s_axi_wready),
    .s_axi_wdata         (s_axi_wdata),
    .s_axi_wstrb         (s_axi_wstrb),
    .s_axi_bvalid        (s_axi_bvalid),
    .s_axi_bready        (s_axi_bready),
    .s_axi_bresp         (s_axi_bresp),
    .s_axi_arvalid       (s_axi_arvalid),
    .s_axi_arready       (s_axi_arready),
    .s_axi_araddr        (s_axi_araddr),
    .s_axi_rvalid        (s_axi_rvalid),
    .s_axi_rready        (s_axi_rready),
    .s_axi_rdata         (s_axi_rdata),
    .s_axi_rresp         (s_axi_rresp),
    .commit_now          (commit_now),
    .active_bank         (active_bank),
    .live                (live),
    .alloc_ok            (alloc_ok),
    .field_cfg_valid     (field_cfg_valid),
    .field_cfg_addr      (field_cfg_addr),
    .field_cfg_data      (field_cfg_data),
    .proto_cfg_valid     (proto_cfg_valid),
    .proto_cfg_bank      (proto_cfg_bank),
    .proto_cfg_index     (proto_cfg_index),
    .proto_cfg_class     (proto_cfg_class),
    .rule_wr_valid       (rule_wr_valid),
    .rule_wr_index       (rule_wr_index),
    .rule_wr_data        (rule_wr_data),
    .droop_threshold     (droop_threshold),
    .temp_threshold      (temp_threshold),
    .overrun             (overrun),
    .cache_pending_count (cache_pending_count),
    .cache_old_pending   (cache_old_pending),
    .engine_idle         (engine_idle),
    .sensor_code0        (sensor_code0),
    .sensor_code1        (sensor_code1),
    .sensor_code2        (sensor_code2),
    .sensor_code3        (sensor_code3),
    .sensor_seen         (sensor_seen)
  );

  // header register at the west edge, cycle 0
  acl_header_stage u_header (
    .clk           (clk),
    .rst_n         (rst_n),
    .control_ready (pipe_reset_n),
    .hdr_valid     (hdr_valid),
    .hdr_data      (hdr_data),
    .commit_now    (commit_now),
    .active_bank   (active_bank),
    .live          (live),
    .alloc_ok      (alloc_ok),
    .valid         (header_valid),
    .commit        (header_commit),
    .bank          (header_bank),
    .lookup_live   (header_live),
    .lookup_alloc  (header_alloc),
    .tuple         (header_tuple),
    .handle        (header_handle),
    .slot          (header_slot),
    .overrun       (overrun)
  );

  // protocol class, cycles 1 and 2
  acl_proto_table u_proto_table (
    .clk           (clk),
    .write_valid   (proto_cfg_valid),
    .write_bank    (proto_cfg_bank),
    .write_index   (proto_cfg_index),
    .write_class   (proto_cfg_class),
    .read_bank     (header_bank),
    .read_protocol (header_tuple[7:0]),
    .read_class    (protocol_class)
  );

  // field searches, key in cycle 1, class in cycle 8
  field_search u_field_src_addr (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    ({source_address_scan[0], scan_in[2]}),
    .scan_out   (source_address_scan),
    .key_valid  (header_valid),
    .key_bank   (header_bank),
    .key_data   (header_tuple[103:72]),
    .class_data (source_address_class),
    .cfg_valid  (field_cfg_valid[0]),
    .cfg_addr   (field_cfg_addr),
    .cfg_data   (field_cfg_data)
  );

  field_search u_field_dst_addr (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    ({destination_address_scan[0], scan_in[3]}),
    .scan_out   (destination_address_scan),
    .key_valid  (header_valid),
    .key_bank   (header_bank),
    .key_data   (header_tuple[71:40]),
    .class_data (destination_address_class),
    .cfg_valid  (field_cfg_valid[1]),
    .cfg_addr   (field_cfg_addr),
    .cfg_data   (field_cfg_data)
  );

  field_search u_field_src_port (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    ({source_port_scan[0], scan_in[4]}),
    .scan_out   (source_port_scan),
    .key_valid  (header_valid),
    .key_bank   (header_bank),
    .key_data   ({16'd0, header_tuple[39:24]}),
    .class_data (source_port_class),
    .cfg_valid  (field_cfg_valid[2]),
    .cfg_addr   (field_cfg_addr),
    .cfg_data   (field_cfg_data)
  );

  field_search u_field_dst_port (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    ({destination_port_scan[0], scan_in[5]}),
    .scan_out   (destination_port_scan),
    .key_valid  (header_valid),
    .key_bank   (header_bank),
    .key_data   ({16'd0, header_tuple[23:8]}),
    .class_data (destination_port_class),
    .cfg_valid  (field_cfg_valid[3]),
    .cfg_addr   (field_cfg_addr),
    .cfg_data   (field_cfg_data)
  );

  // header fields travel beside the field searches to the cache port
  acl_lookup_delay u_delay (
    .clk           (clk),
    .reset_n       (pipe_reset_n),
    .in_valid      (header_valid),
    .in_commit     (header_commit),
    .in_bank       (header_bank),
    .in_live       (header_live),
    .in_alloc      (header_alloc),
    .in_handle     (header_handle),
    .in_slot       (header_slot),
    .in_class      (protocol_class),
    .lookup_valid  (lookup_valid),
    .lookup_commit (lookup_commit),
    .lookup_bank   (lookup_bank),
    .lookup_live   (lookup_live),
    .lookup_alloc  (lookup_alloc),
    .lookup_handle (lookup_handle),
    .lookup_slot   (lookup_slot),
    .lookup_class  (lookup_class)
  );

  // cache, lookup in cycle 8, result in cycle 13
  xp_cache u_xp_cache (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (cache_scan_in),
    .scan_out          (cache_scan_out),
    .lookup_valid      (lookup_valid),
    .lookup_commit     (lookup_commit),
    .lookup_bank       (lookup_bank),
    .lookup_live       (lookup_live),
    .lookup_alloc      (lookup_alloc),
    .lookup_key        ({source_address_class, destination_address_class, source_port_class, destination_port_class, lookup_class}),
    .lookup_handle     (lookup_handle),
    .lookup_slot       (lookup_slot),
    .result_valid      (result_valid),
    .result_data       (result_data),
    .result_mres_valid (result_mres_valid),
    .result_mres_data  (result_mres_data),
    .miss_valid        (miss_valid),
    .miss_id           (miss_id),
    .miss_slot         (miss_slot),
    .fill_valid        (fill_valid),
    .fill_id           (fill_id),
    .fill_rule         (fill_rule),
    .fill_action       (fill_action),
    .fill_ready        (fill_ready),
    .cfg_pending_count (cache_pending_count),
    .cfg_old_pending   (cache_old_pending)
  );

  // slot buffer, written in cycle 1
  acl_slot_buffer u_slot_buffer (
    .clk         (clk),
    .scan_en     (scan_en),
    .write_valid (header_valid),
    .write_slot  (header_slot),
    .write_tuple (header_tuple),
    .read_slot   (miss_slot_select),
    .read_tuple  (miss_slot_tuple)
  );

  // miss store, written in cycle 14
  acl_miss_store u_miss_store (
    .clk         (clk),
    .reset_n     (engine_reset_n),
    .scan_en     (scan_en),
    .miss_valid  (miss_valid & result_enable),
    .miss_id     (miss_id),
    .miss_slot   (miss_slot),
    .slot_select (miss_slot_select),
    .slot_tuple  (miss_slot_tuple),
    .queue_valid (queue_valid),
    .queue_id    (queue_id),
    .queue_pop   (queue_pop),
    .read_id     (engine_tuple_id),
    .read_tuple  (engine_tuple),
    .busy        (store_busy)
  );

  fallback_engine u_engine (
    .clk           (clk),
    .reset_n       (engine_reset_n),
    .scan_en       (scan_en),
    .queue_valid   (queue_valid),
    .queue_id      (queue_id),
    .queue_pop     (queue_pop),
    .tuple_id      (engine_tuple_id),
    .tuple_data    (engine_tuple),
    .rule_wr_valid (rule_wr_valid),
    .rule_wr_index (rule_wr_index),
    .rule_wr_data  (rule_wr_data),
    .fill_valid    (fill_valid),
    .fill_id       (fill_id),
    .fill_rule     (fill_rule),
    .fill_action   (fill_action),
    .fill_ready    (fill_ready),
    .busy          (engine_busy)
  );

  assign engine_idle = ~engine_busy & ~store_busy;

  // result and resolution to the east edge, at the port in cycle 15
  acl_result_stage u_result (
    .clk               (clk),
    .rst_n             (rst_n),
    .enable            (result_enable),
    .result_valid      (result_valid),
    .result_data       (result_data),
    .result_mres_valid (result_mres_valid),
    .result_mres_data  (result_mres_data),
    .res_valid         (res_valid),
    .res_data          (res_data),
    .mres_valid        (mres_valid),
    .mres_data         (mres_data)
  );

  // sensor
  sensor_ctrl u_sensor_ctrl (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .sensor_clk      (sensor_clk),
    .sensor_en       (sensor_en),
    .sensor_ch_sel   (sensor_ch_sel),
    .sensor_code     (sensor_code),
    .sensor_valid    (sensor_valid),
    .sensor_code0    (sensor_code0),
    .sensor_code1    (sensor_code1),
    .sensor_code2    (sensor_code2),
    .sensor_code3    (sensor_code3),
    .sensor_seen     (sensor_seen),
    .droop_threshold (droop_threshold),
    .temp_threshold  (temp_threshold),
    .alarm           (alarm)
  );

  droop_temp_sensor u_sensor (
    .clk    (sensor_clk),
    .en     (sensor_en),
    .ch_sel (sensor_ch_sel),
    .code   (sensor_code),
    .valid  (sensor_valid)
  );

  // scan chains, with chains 0 and 1 tied low until they are stitched
  assign cache_scan_in = {cache_scan_out[2], scan_in[7], cache_scan_out[0], scan_in[6]};
  assign unused_scan_in = scan_in[1:0];

  assign scan_out = {cache_scan_out[3], cache_scan_out[1], destination_port_scan[1], source_port_scan[1], destination_address_scan[1], source_address_scan[1], 2'b00};

endmodule
