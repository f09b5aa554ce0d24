// Correlation metric CI^2 + CQ^2, formed as 2 (VI^2 + VQ^2).
module bre_metric (
  input  logic        clk,
  input  logic [7:0]  magnitude_i,
  input  logic [7:0]  magnitude_q,
  output logic [17:0] metric
);

  logic [15:0] rows [6];
  logic [15:0] level1 [4];
  logic [15:0] level2 [3];
  logic [15:0] level3 [2];

  // Three rows of the square of a magnitude of at most 128. With the magnitude
  // split into fields high, middle and low of 2, 3 and 3 bits, the squares of
  // the fields form one row and the cross products two more.
  function automatic logic [47:0] square_rows(input logic [7:0] value);
    logic [1:0]  high;
    logic [2:0]  middle;
    logic [2:0]  low;
    logic [15:0] squares;
    logic [15:0] outer;
    logic [15:0] inner;
    high = value[7:6];
    middle = value[5:3];
    low = value[2:0];
    squares = {4'(high * high), 6'(middle * middle), 6'(low * low)};
    outer = {2'd0, 4'(high * middle), 6'(middle * low), 4'd0};
    inner = 16'(5'(high * low)) << 7;
    return {inner, outer, squares};
  endfunction

  // Three operands to a sum and a carry vector
  function automatic logic [31:0] carry_save(input logic [15:0] a, input logic [15:0] b, input logic [15:0] c);
    logic [15:0] sum;
    logic [15:0] carry;
    sum = a ^ b ^ c;
    carry = {(a[14:0] & b[14:0]) | (a[14:0] & c[14:0]) | (b[14:0] & c[14:0]), 1'b0};
    return {carry, sum};
  endfunction

  // SUM OF SQUARES
  always_comb begin
    {rows[2], rows[1], rows[0]} = square_rows(magnitude_i);
    {rows[5], rows[4], rows[3]} = square_rows(magnitude_q);
    {level1[1], level1[0]} = carry_save(rows[0], rows[1], rows[2]);
    {level1[3], level1[2]} = carry_save(rows[3], rows[4], rows[5]);
    {level2[1], level2[0]} = carry_save(level1[0], level1[1], level1[2]);
    level2[2] = level1[3];
    {level3[1], level3[0]} = carry_save(level2[0], level2[1], level2[2]);
  end

  always_ff @(posedge clk) begin
    metric <= {1'b0, level3[0] + level3[1], 1'b0};
  end

endmodule
