// Derotation of the sample by the branch phase.
module bre_derotator (
  input  logic               clk,
  input  logic signed [7:0]  sample_i,
  input  logic signed [7:0]  sample_q,
  input  logic [9:0]         phase,
  output logic signed [11:0] derot_i,
  output logic signed [11:0] derot_q
);

  localparam int DIGITS = 4;   // radix-4 Booth digits of an 8-bit sample

  // Every Booth row carries +1024 so that it enters the sums unsigned, and
  // the bias removes the eight offsets again.
  localparam logic [17:0] ROW_BIAS = 18'(-2 * 1024 * (1 + 4 + 16 + 64));

  logic [1:0]       quadrant;
  logic [8:0]       quarter_sin;             // Q[i]
  logic [8:0]       quarter_cos;             // Q[255 - i]
  logic [8:0]       booth_bits_i;
  logic [8:0]       booth_bits_q;
  logic [2:0]       digit_i [DIGITS];        // {negative, two, one}
  logic [2:0]       digit_q [DIGITS];
  logic [2:0]       digit_rot_i [DIGITS];    // digits of the rotated sample
  logic [2:0]       digit_rot_q [DIGITS];
  logic [2:0]       digit_neg_rot_i [DIGITS];
  logic [9:0][17:0] terms_i;
  logic [9:0][17:0] terms_q;
  logic [17:0]      vector_sum_i;
  logic [17:0]      vector_carry_i;
  logic [17:0]      vector_sum_q;
  logic [17:0]      vector_carry_q;
  logic             low_carry_next_i;
  logic             low_carry_next_q;
  logic [11:0]      partial_sum_i;
  logic [11:0]      partial_carry_i;
  logic             low_carry_i;
  logic [11:0]      partial_sum_q;
  logic [11:0]      partial_carry_q;
  logic             low_carry_q;

  function automatic logic [2:0] booth_digit(input logic [2:0] bits);
    logic one;
    logic two;
    one = bits[1] ^ bits[0];
    two = (bits == 3'b100) || (bits == 3'b011);
    return {bits[2], two, one};
  endfunction

  // Digit times the table value as an 11-bit row with its sign bit inverted
  function automatic logic [10:0] booth_row(input logic [2:0] digit, input logic [8:0] value);
    logic [9:0] magnitude;
    magnitude = (digit[0] ? {1'b0, value} : 10'd0) | (digit[1] ? {value, 1'b0} : 10'd0);
    return {!digit[2], magnitude ^ {10{digit[2]}}};
  endfunction

  // Three operands to a sum and a carry vector
  function automatic logic [35:0] carry_save(input logic [17:0] a, input logic [17:0] b, input logic [17:0] c);
    logic [17:0] sum;
    logic [17:0] carry;
    sum = a ^ b ^ c;
    carry = {(a[16:0] & b[16:0]) | (a[16:0] & c[16:0]) | (b[16:0] & c[16:0]), 1'b0};
    return {carry, sum};
  endfunction

  // Sum and carry vectors of rows, corrections and bias
  function automatic logic [35:0] reduce(input logic [9:0][17:0] terms);
    logic [17:0] level1 [7];
    logic [17:0] level2 [5];
    logic [17:0] level3 [4];
    logic [17:0] level4 [3];
    {level1[1], level1[0]} = carry_save(terms[0], terms[1], terms[2]);
    {level1[3], level1[2]} = carry_save(terms[3], terms[4], terms[5]);
    {level1[5], level1[4]} = carry_save(terms[6], terms[7], terms[8]);
    level1[6] = terms[9];
    {level2[1], level2[0]} = carry_save(level1[0], level1[1], level1[2]);
    {level2[3], level2[2]} = carry_save(level1[3], level1[4], level1[5]);
    level2[4] = level1[6];
    {level3[1], level3[0]} = carry_save(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];
    level3[3] = level2[4];
    {level4[1], level4[0]} = carry_save(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];
    return carry_save(level4[0], level4[1], level4[2]);
  endfunction

  // TABLE LOOKUP
  assign quadrant = phase[9:8];

  bre_sine_table table_lookup (
    .index     (phase[7:0]),
    .sin_value (quarter_sin),
    .cos_value (quarter_cos)
  );

  // QUADRANT ROTATION
  // The quadrant turns the sample by a multiple of 90 degrees, which swaps
  // and negates Booth digits, so the unsigned table values give I*cos +
  // Q*sin and Q*cos - I*sin exactly.
  assign booth_bits_i = {sample_i, 1'b0};
  assign booth_bits_q = {sample_q, 1'b0};

  always_comb begin
    for (int k = 0; k < DIGITS; k++) begin
      digit_i[k] = booth_digit(booth_bits_i[2 * k +: 3]);
      digit_q[k] = booth_digit(booth_bits_q[2 * k +: 3]);
      digit_rot_i[k] = quadrant[0] ? digit_q[k] : digit_i[k];
      digit_rot_q[k] = quadrant[0] ? digit_i[k] : digit_q[k];
      digit_rot_i[k][2] = digit_rot_i[k][2] ^ quadrant[1];
      digit_rot_q[k][2] = digit_rot_q[k][2] ^ (quadrant[1] ^ quadrant[0]);
      digit_neg_rot_i[k] = digit_rot_i[k];
      digit_neg_rot_i[k][2] = !digit_rot_i[k][2];
    end
  end

  // PARTIAL PRODUCTS
  // Terms 0 to 7 are the rows of the two products. Term 8 adds the bias and
  // the +1 of every negated row of the first product, term 9 those of the
  // second.
  always_comb begin
    terms_i[8] = ROW_BIAS;
    terms_i[9] = '0;
    terms_q[8] = ROW_BIAS;
    terms_q[9] = '0;
    for (int k = 0; k < DIGITS; k++) begin
      terms_i[k] = 18'(booth_row(digit_rot_i[k], quarter_cos)) << (2 * k);
      terms_i[DIGITS + k] = 18'(booth_row(digit_rot_q[k], quarter_sin)) << (2 * k);
      terms_i[8][2 * k] = digit_rot_i[k][2];
      terms_i[9][2 * k] = digit_rot_q[k][2];
      terms_q[k] = 18'(booth_row(digit_rot_q[k], quarter_cos)) << (2 * k);
      terms_q[DIGITS + k] = 18'(booth_row(digit_neg_rot_i[k], quarter_sin)) << (2 * k);
      terms_q[8][2 * k] = digit_rot_q[k][2];
      terms_q[9][2 * k] = digit_neg_rot_i[k][2];
    end
  end

  always_comb begin
    {vector_carry_i, vector_sum_i} = reduce(terms_i);
    {vector_carry_q, vector_sum_q} = reduce(terms_q);
  end

  // Only the carry out of the six bits that the shift drops is kept
  assign low_carry_next_i = 1'((7'(vector_sum_i[5:0]) + 7'(vector_carry_i[5:0])) >> 6);
  assign low_carry_next_q = 1'((7'(vector_sum_q[5:0]) + 7'(vector_carry_q[5:0])) >> 6);

  always_ff @(posedge clk) begin
    partial_sum_i <= vector_sum_i[17:6];
    partial_carry_i <= vector_carry_i[17:6];
    low_carry_i <= low_carry_next_i;
    partial_sum_q <= vector_sum_q[17:6];
    partial_carry_q <= vector_carry_q[17:6];
    low_carry_q <= low_carry_next_q;
  end

  // SUMS
  always_ff @(posedge clk) begin
    derot_i <= partial_sum_i + partial_carry_i + 12'(low_carry_i);
    derot_q <= partial_sum_q + partial_carry_q + 12'(low_carry_q);
  end

endmodule
