// Correlation metric CI^2 + CQ^2.
module bre_metric (
  input  logic              clk,
  input  logic signed [9:0] corr_i,
  input  logic signed [9:0] corr_q,
  output logic [17:0]       metric
);

  logic [8:0]  folded_i;
  logic [8:0]  folded_q;
  logic [17:0] metric_next;

  // Row i of the square of value, all products value[i] * value[j] with j >= i
  function automatic logic [17:0] square_row(input logic [8:0] value, input int i);
    logic [17:0] row;
    row = 18'(value >> (i + 1)) << (2 * i + 2);
    row[2 * i] = 1'b1;
    return value[i] ? row : '0;
  endfunction

  // A negative x is folded to its ones' complement y = -x - 1, which fits 9
  // bits over the range -256 to 256, and x^2 = y^2 + 2y + 1 is summed without
  // a negation.
  assign folded_i = corr_i[8:0] ^ {9{corr_i[9]}};
  assign folded_q = corr_q[8:0] ^ {9{corr_q[9]}};

  // SUM OF SQUARES
  always_comb begin
    metric_next = corr_i[9] ? {8'd0, folded_i, 1'b1} : '0;
    metric_next += corr_q[9] ? {8'd0, folded_q, 1'b1} : '0;
    for (int i = 0; i < 9; i++) begin
      metric_next += square_row(folded_i, i);
      metric_next += square_row(folded_q, i);
    end
  end

  always_ff @(posedge clk) begin
    metric <= metric_next;
  end

endmodule
