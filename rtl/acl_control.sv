module acl_control (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         s_axi_aclk,
  input  logic         s_axi_aresetn,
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
  output logic [1:0]   s_axi_rresp,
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

  logic request;
  logic request_write;
  logic [31:0] request_data;
  logic request_status;
  logic request_commit;
  logic request_overrun;
  logic request_field;
  logic request_proto;
  logic request_rule;
  logic request_sensor;
  logic [1:0] request_channel;
  logic request_droop;
  logic request_temp;
  logic core_acknowledge;
  logic core_response_error;
  logic [31:0] core_response_data;
  logic core_in_reset;
  logic [31:0] field_data;
  logic [287:0] rule_data;

  acl_control_axi u_axi (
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
    .request             (request),
    .request_write       (request_write),
    .request_data        (request_data),
    .request_status      (request_status),
    .request_commit      (request_commit),
    .request_overrun     (request_overrun),
    .request_field       (request_field),
    .request_proto       (request_proto),
    .request_rule        (request_rule),
    .request_sensor      (request_sensor),
    .request_channel     (request_channel),
    .request_droop       (request_droop),
    .request_temp        (request_temp),
    .core_acknowledge    (core_acknowledge),
    .core_response_error (core_response_error),
    .core_response_data  (core_response_data),
    .core_in_reset       (core_in_reset),
    .field_data          (field_data),
    .rule_data           (rule_data)
  );

  acl_control_core u_core (
    .clk                 (clk),
    .rst_n               (rst_n),
    .request             (request),
    .request_write       (request_write),
    .request_data        (request_data),
    .request_status      (request_status),
    .request_commit      (request_commit),
    .request_overrun     (request_overrun),
    .request_field       (request_field),
    .request_proto       (request_proto),
    .request_rule        (request_rule),
    .request_sensor      (request_sensor),
    .request_channel     (request_channel),
    .request_droop       (request_droop),
    .request_temp        (request_temp),
    .field_data          (field_data),
    .rule_data           (rule_data),
    .core_acknowledge    (core_acknowledge),
    .core_response_error (core_response_error),
    .core_response_data  (core_response_data),
    .core_in_reset       (core_in_reset),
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

endmodule
