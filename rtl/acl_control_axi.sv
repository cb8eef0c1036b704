module acl_control_axi (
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
  output logic         request,
  output logic         request_write,
  output logic [31:0]  request_data,
  output logic         request_status,
  output logic         request_commit,
  output logic         request_overrun,
  output logic         request_field,
  output logic         request_proto,
  output logic         request_rule,
  output logic         request_sensor,
  output logic [1:0]   request_channel,
  output logic         request_droop,
  output logic         request_temp,
  input  logic         core_acknowledge,
  input  logic         core_response_error,
  input  logic [31:0]  core_response_data,
  input  logic         core_in_reset,
  output logic [31:0]  field_data,
  output logic [287:0] rule_data
);

  localparam logic [31:0] IDENTITY = 32'hac1c_0001;

  typedef enum logic [2:0] {
    IDLE,
    ACCEPT,
    EXECUTE,
    CORE_WAIT,
    RESPOND
  } state_t;

  state_t state;
  logic reset_n;
  logic [15:0] address;
  logic decode_error;
  logic decode_identity;
  logic decode_field_data;
  logic decode_rule_data;
  logic decode_status;
  logic decode_commit;
  logic decode_overrun;
  logic decode_field;
  logic decode_proto;
  logic decode_rule;
  logic decode_sensor;
  logic decode_droop;
  logic decode_temp;
  logic access_error;
  logic access_core;
  logic access_identity;
  logic access_field_data;
  logic access_rule_data;
  logic [3:0] access_rule_index;
  logic [31:0] rule_word [9];
  logic [31:0] local_read_data;
  logic finish;
  logic finish_error;
  logic [31:0] finish_data;
  logic write_error;
  logic read_error;

  // staging registers sit one register behind the port reset
  always_ff @(posedge s_axi_aclk) begin
    reset_n <= s_axi_aresetn;
  end

  // address decode, taken in the handshake cycle
  assign address = request_write ? s_axi_awaddr : s_axi_araddr;

  always_comb begin
    decode_error = 1'b0;
    decode_identity = 1'b0;
    decode_field_data = 1'b0;
    decode_rule_data = 1'b0;
    decode_status = 1'b0;
    decode_commit = 1'b0;
    decode_overrun = 1'b0;
    decode_field = 1'b0;
    decode_proto = 1'b0;
    decode_rule = 1'b0;
    decode_sensor = 1'b0;
    decode_droop = 1'b0;
    decode_temp = 1'b0;

    case (address)
      16'h0000: begin
        decode_error = request_write;
        decode_identity = 1'b1;
      end
      16'h0004: begin
        decode_error = request_write;
        decode_status = 1'b1;
      end
      16'h0008: begin
        decode_commit = request_write;
      end
      16'h000c: begin
        decode_error = request_write;
        decode_overrun = 1'b1;
      end
      16'h0020: begin
        decode_field_data = 1'b1;
      end
      16'h0024: begin
        decode_field = request_write;
      end
      16'h0030: begin
        decode_proto = request_write;
      end
      16'h0040, 16'h0044, 16'h0048, 16'h004c, 16'h0050, 16'h0054, 16'h0058, 16'h005c, 16'h0060: begin
        decode_rule_data = 1'b1;
      end
      16'h0064: begin
        decode_rule = request_write;
      end
      16'h0070, 16'h0074, 16'h0078, 16'h007c: begin
        decode_error = request_write;
        decode_sensor = 1'b1;
      end
      16'h0080: begin
        decode_droop = 1'b1;
      end
      16'h0084: begin
        decode_temp = 1'b1;
      end
      default: begin
        decode_error = 1'b1;
      end
    endcase

    if (request_write && s_axi_wstrb != 4'hf) begin
      decode_error = 1'b1;
    end
  end

  // held for the core until the next access is accepted
  always_ff @(posedge s_axi_aclk) begin
    if (state == ACCEPT) begin
      access_error <= decode_error;
      access_core <= ~decode_error & (decode_status | decode_commit | decode_overrun | decode_field | decode_proto | decode_rule | decode_sensor | decode_droop | decode_temp);
      access_identity <= decode_identity;
      access_field_data <= decode_field_data;
      access_rule_data <= decode_rule_data;
      access_rule_index <= address[5:2];
      request_data <= s_axi_wdata;
      request_status <= decode_status;
      request_commit <= decode_commit;
      request_overrun <= decode_overrun;
      request_field <= decode_field;
      request_proto <= decode_proto;
      request_rule <= decode_rule;
      request_sensor <= decode_sensor;
      request_channel <= address[3:2];
      request_droop <= decode_droop;
      request_temp <= decode_temp;
    end
  end

  // local registers
  always_comb begin
    local_read_data = '0;
    if (access_identity) begin
      local_read_data = IDENTITY;
    end else if (access_field_data) begin
      local_read_data = field_data;
    end else if (access_rule_data) begin
      for (int i = 0; i < 9; i++) begin
        if (access_rule_index == 4'(i)) begin
          local_read_data = rule_word[i];
        end
      end
    end
  end

  always_ff @(posedge s_axi_aclk) begin
    if (!reset_n) begin
      field_data <= '0;
      for (int i = 0; i < 9; i++) begin
        rule_word[i] <= '0;
      end
    end else if (state == EXECUTE && request_write && !access_error && !access_core) begin
      if (access_field_data) begin
        field_data <= request_data;
      end
      for (int i = 0; i < 9; i++) begin
        if (access_rule_data && access_rule_index == 4'(i)) begin
          rule_word[i] <= request_data;
        end
      end
    end
  end

  for (genvar i = 0; i < 9; i++) begin : g_rule_data
    assign rule_data[32*i +: 32] = rule_word[i];
  end

  // responses are OKAY or SLVERR
  assign s_axi_bresp = {write_error, 1'b0};
  assign s_axi_rresp = {read_error, 1'b0};

  // response of the current access
  always_comb begin
    finish = 1'b0;
    finish_error = 1'b0;
    finish_data = '0;
    if (state == EXECUTE) begin
      if (access_error) begin
        finish = 1'b1;
        finish_error = 1'b1;
      end else if (!access_core) begin
        finish = 1'b1;
        finish_data = local_read_data;
      end else if (core_in_reset) begin
        finish = 1'b1;
        finish_error = 1'b1;
      end
    end else if (state == CORE_WAIT) begin
      if (core_in_reset) begin
        finish = 1'b1;
        finish_error = 1'b1;
      end else if (core_acknowledge) begin
        finish = 1'b1;
        finish_error = core_response_error;
        finish_data = core_response_data;
      end
    end
  end

  // One access at a time. A write with both AW and W present goes ahead
  // of a read that arrives in the same cycle.
  always_ff @(posedge s_axi_aclk) begin
    if (!s_axi_aresetn) begin
      state <= IDLE;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      write_error <= 1'b0;
      s_axi_rvalid <= 1'b0;
      read_error <= 1'b0;
      s_axi_rdata <= '0;
      request <= 1'b0;
      request_write <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (s_axi_awvalid && s_axi_wvalid) begin
            s_axi_awready <= 1'b1;
            s_axi_wready <= 1'b1;
            request_write <= 1'b1;
            state <= ACCEPT;
          end else if (s_axi_arvalid) begin
            s_axi_arready <= 1'b1;
            request_write <= 1'b0;
            state <= ACCEPT;
          end
        end

        ACCEPT: begin
          s_axi_awready <= 1'b0;
          s_axi_wready <= 1'b0;
          s_axi_arready <= 1'b0;
          state <= EXECUTE;
        end

        // a new request waits until the acknowledge of the last one has fallen
        EXECUTE, CORE_WAIT: begin
          if (finish) begin
            request <= 1'b0;
            if (request_write) begin
              s_axi_bvalid <= 1'b1;
              write_error <= finish_error;
            end else begin
              s_axi_rvalid <= 1'b1;
              read_error <= finish_error;
              s_axi_rdata <= finish_data;
            end
            state <= RESPOND;
          end else if (state == EXECUTE && !core_acknowledge) begin
            request <= 1'b1;
            state <= CORE_WAIT;
          end
        end

        RESPOND: begin
          if (s_axi_bvalid && s_axi_bready) begin
            s_axi_bvalid <= 1'b0;
            state <= IDLE;
          end
          if (s_axi_rvalid && s_axi_rready) begin
            s_axi_rvalid <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
