module field_search_branch (
  input  logic [31:0]  key,
  input  logic [223:0] node,
  output logic [2:0]   branch
);

  logic [6:0] at_or_below;

  for (genvar i = 0; i < 7; i++) begin : compare
    assign at_or_below[i] = node[32*i +: 32] <= key;
  end

  // 7-to-3 counter of full adders
  logic [1:0] low_count;
  logic [1:0] high_count;
  logic [1:0] ones_count;
  logic [1:0] twos_count;

  assign low_count = 2'(at_or_below[0]) + 2'(at_or_below[1]) + 2'(at_or_below[2]);
  assign high_count = 2'(at_or_below[3]) + 2'(at_or_below[4]) + 2'(at_or_below[5]);
  assign ones_count = 2'(low_count[0]) + 2'(high_count[0]) + 2'(at_or_below[6]);
  assign twos_count = 2'(low_count[1]) + 2'(high_count[1]) + 2'(ones_count[1]);
  assign branch = {twos_count, ones_count[0]};

endmodule
