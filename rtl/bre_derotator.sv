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

  logic [8:0]        quarter_sin;            // Q[i]
  logic [8:0]        quarter_cos;            // Q[255 - i]
  logic [8:0]        sin_magnitude;
  logic [8:0]        cos_magnitude;
  logic [9:0]        sin_next;
  logic [9:0]        cos_next;
  logic [9:0]        sine;                   // table registers
  logic [9:0]        cosine;
  logic [8:0]        booth_bits_i;
  logic [8:0]        booth_bits_q;
  logic [2:0]        digit_i [DIGITS];       // {negative, two, one}
  logic [2:0]        digit_q [DIGITS];
  logic [2:0]        digit_neg_i [DIGITS];
  logic [8:0][17:0]  terms_i;
  logic [8:0][17:0]  terms_q;
  logic [17:0]       vector_sum_i;
  logic [17:0]       vector_carry_i;
  logic [17:0]       vector_sum_q;
  logic [17:0]       vector_carry_q;
  logic              low_carry_next_i;
  logic              low_carry_next_q;
  logic [11:0]       partial_sum_i;
  logic [11:0]       partial_carry_i;
  logic              low_carry_i;
  logic [11:0]       partial_sum_q;
  logic [11:0]       partial_carry_q;
  logic              low_carry_q;

  function automatic logic [2:0] booth_digit(input logic [2:0] bits);
    logic one;
    logic two;
    one = bits[1] ^ bits[0];
    two = (bits == 3'b100) || (bits == 3'b011);
    return {bits[2], two, one};
  endfunction

  // Digit times a signed table value as an 11-bit row with its sign bit inverted
  function automatic logic [10:0] booth_row(input logic [2:0] digit, input logic [9:0] value);
    logic [10:0] multiple;
    logic [10:0] row;
    multiple = (digit[0] ? {value[9], value} : 11'd0) | (digit[1] ? {value, 1'b0} : 11'd0);
    row = multiple ^ {11{digit[2]}};
    return {!row[10], row[9:0]};
  endfunction

  // Three operands to a sum and a carry vector
  function automatic logic [35:0] carry_save(input logic [17:0] a, input logic [17:0] b, input logic [17:0] c);
    logic [17:0] sum;
    logic [17:0] carry;
    sum = a ^ b ^ c;
    carry = {(a[16:0] & b[16:0]) | (a[16:0] & c[16:0]) | (b[16:0] & c[16:0]), 1'b0};
    return {carry, sum};
  endfunction

  // Sum and carry vectors of the rows and the bias
  function automatic logic [35:0] reduce(input logic [8:0][17:0] terms);
    logic [17:0] level1 [6];
    logic [17:0] level2 [4];
    logic [17:0] level3 [3];
    {level1[1], level1[0]} = carry_save(terms[0], terms[1], terms[2]);
    {level1[3], level1[2]} = carry_save(terms[3], terms[4], terms[5]);
    {level1[5], level1[4]} = carry_save(terms[6], terms[7], terms[8]);
    {level2[1], level2[0]} = carry_save(level1[0], level1[1], level1[2]);
    {level2[3], level2[2]} = carry_save(level1[3], level1[4], level1[5]);
    {level3[1], level3[0]} = carry_save(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];
    return carry_save(level3[0], level3[1], level3[2]);
  endfunction

  // TABLE LOOKUP
  // The phase arrives one cycle ahead of its sample, so the table and the
  // quadrant have a cycle of their own and the multiply starts from signed
  // sine and cosine registers.
  bre_sine_table table_lookup (
    .index     (phase[7:0]),
    .sin_value (quarter_sin),
    .cos_value (quarter_cos)
  );

  assign sin_magnitude = phase[8] ? quarter_cos : quarter_sin;
  assign cos_magnitude = phase[8] ? quarter_sin : quarter_cos;
  assign sin_next = phase[9] ? -10'(sin_magnitude) : 10'(sin_magnitude);
  assign cos_next = (phase[9] ^ phase[8]) ? -10'(cos_magnitude) : 10'(cos_magnitude);

  always_ff @(posedge clk) begin
    sine <= sin_next;
    cosine <= cos_next;
  end

  // BOOTH DIGITS
  assign booth_bits_i = {sample_i, 1'b0};
  assign booth_bits_q = {sample_q, 1'b0};

  always_comb begin
    for (int k = 0; k < DIGITS; k++) begin
      digit_i[k] = booth_digit(booth_bits_i[2 * k +: 3]);
      digit_q[k] = booth_digit(booth_bits_q[2 * k +: 3]);
      digit_neg_i[k] = digit_i[k];
      digit_neg_i[k][2] = !digit_i[k][2];
    end
  end

  // PARTIAL PRODUCTS
  // Terms 0 to 3 are the rows of the cosine product and 4 to 7 those of the
  // sine product. The +1 of a negated row rides two places below the next
  // row. Term 8 holds the bias and the +1 of both top rows, added as two bits.
  always_comb begin
    for (int k = 0; k < DIGITS; k++) begin
      terms_i[k] = 18'(booth_row(digit_i[k], cosine)) << (2 * k);
      terms_i[DIGITS + k] = 18'(booth_row(digit_q[k], sine)) << (2 * k);
      terms_q[k] = 18'(booth_row(digit_q[k], cosine)) << (2 * k);
      terms_q[DIGITS + k] = 18'(booth_row(digit_neg_i[k], sine)) << (2 * k);
    end
    for (int k = 1; k < DIGITS; k++) begin
      terms_i[k] = terms_i[k] | (18'(digit_i[k - 1][2]) << (2 * k - 2));
      terms_i[DIGITS + k] = terms_i[DIGITS + k] | (18'(digit_q[k - 1][2]) << (2 * k - 2));
      terms_q[k] = terms_q[k] | (18'(digit_q[k - 1][2]) << (2 * k - 2));
      terms_q[DIGITS + k] = terms_q[DIGITS + k] | (18'(digit_neg_i[k - 1][2]) << (2 * k - 2));
    end
    terms_i[8] = ROW_BIAS;
    terms_i[8][7:6] = 2'(digit_i[DIGITS - 1][2]) + 2'(digit_q[DIGITS - 1][2]);
    terms_q[8] = ROW_BIAS;
    terms_q[8][7:6] = 2'(digit_q[DIGITS - 1][2]) + 2'(digit_neg_i[DIGITS - 1][2]);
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
