module acl_result_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        result_valid,
  input  logic [36:0] result_data,
  input  logic        result_mres_valid,
  input  logic [19:0] result_mres_data,
  output logic        res_valid,
  output logic [36:0] res_data,
  output logic        mres_valid,
  output logic [19:0] mres_data
);

  logic        held_valid;
  logic [36:0] held_data;
  logic        held_mres_valid;
  logic [19:0] held_mres_data;

  // result register, end of cycle 13
  always_ff @(posedge clk) begin
    held_valid <= result_valid & enable;
    held_mres_valid <= result_mres_valid & enable;
    held_data <= result_data;
    held_mres_data <= result_mres_data;
  end

  // output register, end of cycle 14, cleared by the raw reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      mres_valid <= 1'b0;
    end else begin
      res_valid <= held_valid;
      mres_valid <= held_mres_valid;
    end
  end

  always_ff @(posedge clk) begin
    res_data <= held_data;
    mres_data <= held_mres_data;
  end

endmodule
