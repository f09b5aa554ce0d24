// Unique word correlator over a delay line at two samples per symbol.
module bre_correlator (
  input  logic              clk,
  input  logic [31:0]       cfg_uw_i,
  input  logic [31:0]       cfg_uw_q,
  input  logic signed [2:0] quant_i,
  input  logic signed [2:0] quant_q,
  output logic [7:0]        magnitude_i,   // |VI|
  output logic [7:0]        magnitude_q    // |VQ|
);

  localparam int SYMBOLS = 32;
  localparam int SPAN = 2 * SYMBOLS - 2;   // samples behind the head
  localparam int HALF = SYMBOLS / 2;

  logic [SPAN:1][2:0]  line_i;
  logic [SPAN:1][2:0]  line_q;
  logic [2:0]         tap_i [SYMBOLS];
  logic [2:0]         tap_q [SYMBOLS];
  logic [SYMBOLS-1:0] swap;              // term takes the other component
  logic [SYMBOLS-1:0][2:0] term_i;  // offset binary terms of VI
  logic [SYMBOLS-1:0][2:0] term_q;  // offset binary terms of VQ
  logic [1:0][13:0]   half_i_next;       // carry and sum vectors
  logic [1:0][13:0]   half_q_next;
  logic [1:0][13:0]   half_i;
  logic [1:0][13:0]   half_q;
  logic [3:0]         byte_ones_i [4];
  logic [3:0]         byte_ones_q [4];
  logic [5:0]         ones_i;            // ones of UW_I
  logic [5:0]         ones_q;            // ones of UW_Q
  logic [8:0]         bias_i;            // ones of UW_Q - 128
  logic [8:0]         bias_q;            // ones of UW_I - 128
  logic [8:0]         negated_bias_i;    // 132 - ones of UW_Q
  logic [8:0]         negated_bias_q;    // 132 - ones of UW_I
  logic [8:0]         value_i;
  logic [8:0]         value_q;
  logic [8:0]         negated_i;
  logic [8:0]         negated_q;

  // The term of a symbol, (qI + i qQ)(a - i b) with i the imaginary unit,
  // equals (1 - i) times the sample turned by a multiple of 90 degrees. The
  // sums therefore run over V, the sum of the turned samples, with 32 terms
  // per component, and CI = VI + VQ, CQ = VQ - VI. A negated term enters as
  // its ones' complement and in offset binary (value + 4), so every operand
  // is unsigned. The bias puts back +1 per negated term and -4 per term.
  // CI^2 + CQ^2 = 2 (VI^2 + VQ^2), so only the magnitudes of VI and VQ leave.
  function automatic logic [2:0] offset_pattern(input logic negate);
    return {!negate, negate, negate};
  endfunction

  // DELAY LINE
  always_ff @(posedge clk) begin
    line_i[1] <= quant_i;
    line_q[1] <= quant_q;
    for (int k = 2; k <= SPAN; k++) begin
      line_i[k] <= line_i[k - 1];
      line_q[k] <= line_q[k - 1];
    end
  end

  // Symbol j lies 62 - 2j samples behind the head
  always_comb begin
    for (int j = 0; j < SYMBOLS - 1; j++) begin
      tap_i[j] = line_i[SPAN - 2 * j];
      tap_q[j] = line_q[SPAN - 2 * j];
    end
    tap_i[SYMBOLS - 1] = quant_i;
    tap_q[SYMBOLS - 1] = quant_q;
  end

  // TURNED SAMPLES
  // The UW is static during a search and first used 63 samples after the start, so the
  // swap bits take a register stage of their own ahead of the carry-save trees.
  always_ff @(posedge clk) begin
    swap <= cfg_uw_i ^ cfg_uw_q;
  end

  always_comb begin
    for (int j = 0; j < SYMBOLS; j++) begin
      term_i[j] = (swap[j] ? tap_q[j] : tap_i[j]) ^ offset_pattern(cfg_uw_q[j]);
      term_q[j] = (swap[j] ? tap_i[j] : tap_q[j]) ^ offset_pattern(cfg_uw_i[j]);
    end
  end

  // Three operands to a sum and a carry vector
  function automatic logic [13:0] carry_save(input logic [6:0] a, input logic [6:0] b, input logic [6:0] c);
    logic [6:0] sum;
    logic [6:0] carry;
    sum = a ^ b ^ c;
    carry = {(a[5:0] & b[5:0]) | (a[5:0] & c[5:0]) | (b[5:0] & c[5:0]), 1'b0};
    return {carry, sum};
  endfunction

  // Sum of sixteen terms as a carry and a sum vector, after six levels of
  // carry-save adders. The total stays below 128, so no carry is lost.
  function automatic logic [13:0] half_sum(input logic [HALF-1:0][2:0] terms);
    logic [6:0] level1 [11];
    logic [6:0] level2 [8];
    logic [6:0] level3 [6];
    logic [6:0] level4 [4];
    logic [6:0] level5 [3];
    logic [6:0] level6 [2];
    {level1[1], level1[0]} = carry_save(7'(terms[0]), 7'(terms[1]), 7'(terms[2]));
    {level1[3], level1[2]} = carry_save(7'(terms[3]), 7'(terms[4]), 7'(terms[5]));
    {level1[5], level1[4]} = carry_save(7'(terms[6]), 7'(terms[7]), 7'(terms[8]));
    {level1[7], level1[6]} = carry_save(7'(terms[9]), 7'(terms[10]), 7'(terms[11]));
    {level1[9], level1[8]} = carry_save(7'(terms[12]), 7'(terms[13]), 7'(terms[14]));
    level1[10] = 7'(terms[15]);
    {level2[1], level2[0]} = carry_save(level1[0], level1[1], level1[2]);
    {level2[3], level2[2]} = carry_save(level1[3], level1[4], level1[5]);
    {level2[5], level2[4]} = carry_save(level1[6], level1[7], level1[8]);
    level2[6] = level1[9];
    level2[7] = level1[10];
    {level3[1], level3[0]} = carry_save(level2[0], level2[1], level2[2]);
    {level3[3], level3[2]} = carry_save(level2[3], level2[4], level2[5]);
    level3[4] = level2[6];
    level3[5] = level2[7];
    {level4[1], level4[0]} = carry_save(level3[0], level3[1], level3[2]);
    {level4[3], level4[2]} = carry_save(level3[3], level3[4], level3[5]);
    {level5[1], level5[0]} = carry_save(level4[0], level4[1], level4[2]);
    level5[2] = level4[3];
    {level6[1], level6[0]} = carry_save(level5[0], level5[1], level5[2]);
    return {level6[1], level6[0]};
  endfunction

  // HALF SUMS
  always_comb begin
    half_i_next[0] = half_sum(term_i[HALF-1:0]);
    half_i_next[1] = half_sum(term_i[SYMBOLS-1:HALF]);
    half_q_next[0] = half_sum(term_q[HALF-1:0]);
    half_q_next[1] = half_sum(term_q[SYMBOLS-1:HALF]);
  end

  always_ff @(posedge clk) begin
    half_i <= half_i_next;
    half_q <= half_q_next;
  end

  // BIAS
  // The UW is static during a search and first used 63 samples after the start, so the
  // ones count takes two register stages: bytes first, then the sum.
  function automatic logic [3:0] byte_ones(input logic [7:0] bits);
    logic [1:0] pair [4];
    for (int k = 0; k < 4; k++) begin
      pair[k] = 2'(bits[2 * k]) + 2'(bits[2 * k + 1]);
    end
    return (4'(pair[0]) + 4'(pair[1])) + (4'(pair[2]) + 4'(pair[3]));
  endfunction

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      byte_ones_i[b] <= byte_ones(cfg_uw_i[8 * b +: 8]);
      byte_ones_q[b] <= byte_ones(cfg_uw_q[8 * b +: 8]);
    end
  end

  assign ones_i = (6'(byte_ones_i[0]) + 6'(byte_ones_i[1])) + (6'(byte_ones_i[2]) + 6'(byte_ones_i[3]));
  assign ones_q = (6'(byte_ones_q[0]) + 6'(byte_ones_q[1])) + (6'(byte_ones_q[2]) + 6'(byte_ones_q[3]));

  // The magnitude is taken from V and from -V, added in parallel, and -V uses
  // -x = ~x + 1 on the four vectors of the half sums.
  always_ff @(posedge clk) begin
    bias_i <= 9'(ones_q) - 9'd128;
    bias_q <= 9'(ones_i) - 9'd128;
    negated_bias_i <= 9'd132 - 9'(ones_q);
    negated_bias_q <= 9'd132 - 9'(ones_i);
  end

  // Five operands to one value, through three levels of carry-save adders
  function automatic logic [8:0] total(input logic [8:0] a, input logic [8:0] b, input logic [8:0] c, input logic [8:0] d,
                                       input logic [8:0] e);
    logic [8:0] sum [3];
    logic [8:0] carry [3];
    sum[0] = a ^ b ^ c;
    carry[0] = {(a[7:0] & b[7:0]) | (a[7:0] & c[7:0]) | (b[7:0] & c[7:0]), 1'b0};
    sum[1] = sum[0] ^ carry[0] ^ d;
    carry[1] = {(sum[0][7:0] & carry[0][7:0]) | (sum[0][7:0] & d[7:0]) | (carry[0][7:0] & d[7:0]), 1'b0};
    sum[2] = sum[1] ^ carry[1] ^ e;
    carry[2] = {(sum[1][7:0] & carry[1][7:0]) | (sum[1][7:0] & e[7:0]) | (carry[1][7:0] & e[7:0]), 1'b0};
    return sum[2] + carry[2];
  endfunction

  // TOTAL
  always_comb begin
    value_i = total(9'(half_i[0][6:0]), 9'(half_i[0][13:7]), 9'(half_i[1][6:0]), 9'(half_i[1][13:7]), bias_i);
    value_q = total(9'(half_q[0][6:0]), 9'(half_q[0][13:7]), 9'(half_q[1][6:0]), 9'(half_q[1][13:7]), bias_q);
    negated_i = total(~9'(half_i[0][6:0]), ~9'(half_i[0][13:7]), ~9'(half_i[1][6:0]), ~9'(half_i[1][13:7]), negated_bias_i);
    negated_q = total(~9'(half_q[0][6:0]), ~9'(half_q[0][13:7]), ~9'(half_q[1][6:0]), ~9'(half_q[1][13:7]), negated_bias_q);
  end

  always_ff @(posedge clk) begin
    magnitude_i <= value_i[8] ? negated_i[7:0] : value_i[7:0];
    magnitude_q <= value_q[8] ? negated_q[7:0] : value_q[7:0];
  end

endmodule
