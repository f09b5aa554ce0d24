// Unique word correlator over a delay line at two samples per symbol.
module bre_correlator (
  input  logic              clk,
  input  logic [31:0]       cfg_uw_i,
  input  logic [31:0]       cfg_uw_q,
  input  logic signed [2:0] quant_i,
  input  logic signed [2:0] quant_q,
  output logic signed [9:0] corr_i,
  output logic signed [9:0] corr_q
);

  localparam int SYMBOLS = 32;
  localparam int SPAN = 2 * SYMBOLS - 2;   // samples behind the head
  localparam int HALF = SYMBOLS / 2;

  logic [2:0]         line_i [1:SPAN];
  logic [2:0]         line_q [1:SPAN];
  logic [2:0]         tap_i [SYMBOLS];
  logic [2:0]         tap_q [SYMBOLS];
  logic [SYMBOLS-1:0] swap;              // term takes the other component
  logic [2:0]         term_i [SYMBOLS];  // offset binary terms of VI
  logic [2:0]         term_q [SYMBOLS];  // offset binary terms of VQ
  logic [3:0]         pair_i [2][8];
  logic [3:0]         pair_q [2][8];
  logic [4:0]         quad_i [2][4];
  logic [4:0]         quad_q [2][4];
  logic [1:0][6:0]    half_i_next;
  logic [1:0][6:0]    half_q_next;
  logic [1:0][6:0]    half_i;
  logic [1:0][6:0]    half_q;
  logic [3:0]         byte_ones_i [4];
  logic [3:0]         byte_ones_q [4];
  logic [5:0]         ones_i;            // ones of UW_I
  logic [5:0]         ones_q;            // ones of UW_Q
  logic signed [9:0]  bias_i;
  logic signed [9:0]  bias_q;

  // The term of a symbol, (qI + i qQ)(a - i b) with i the imaginary unit,
  // equals (1 - i) times the sample turned by a multiple of 90 degrees. The
  // sums therefore run over V, the sum of the turned samples, with 32 terms
  // per component, and CI = VI + VQ, CQ = VQ - VI. A negated term enters as
  // its ones' complement and in offset binary (value + 4), so every operand
  // is unsigned. The bias puts back +1 per negated term and -4 per term.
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
  always_comb begin
    for (int j = 0; j < SYMBOLS; j++) begin
      swap[j] = cfg_uw_i[j] ^ cfg_uw_q[j];
      term_i[j] = (swap[j] ? tap_q[j] : tap_i[j]) ^ offset_pattern(cfg_uw_q[j]);
      term_q[j] = (swap[j] ? tap_i[j] : tap_q[j]) ^ offset_pattern(cfg_uw_i[j]);
    end
  end

  // HALF SUMS
  // Written as a balanced tree, since a chain of 16 additions mapped into a ripple of
  // 14 XOR levels in one branch.
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      for (int k = 0; k < 8; k++) begin
        pair_i[h][k] = 4'(term_i[HALF * h + 2 * k]) + 4'(term_i[HALF * h + 2 * k + 1]);
        pair_q[h][k] = 4'(term_q[HALF * h + 2 * k]) + 4'(term_q[HALF * h + 2 * k + 1]);
      end
      for (int k = 0; k < 4; k++) begin
        quad_i[h][k] = 5'(pair_i[h][2 * k]) + 5'(pair_i[h][2 * k + 1]);
        quad_q[h][k] = 5'(pair_q[h][2 * k]) + 5'(pair_q[h][2 * k + 1]);
      end
      half_i_next[h] = (7'(quad_i[h][0]) + 7'(quad_i[h][1])) + (7'(quad_i[h][2]) + 7'(quad_i[h][3]));
      half_q_next[h] = (7'(quad_q[h][0]) + 7'(quad_q[h][1])) + (7'(quad_q[h][2]) + 7'(quad_q[h][3]));
    end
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

  always_ff @(posedge clk) begin
    bias_i <= 10'(ones_i) + 10'(ones_q) - 10'sd256;
    bias_q <= 10'(ones_i) - 10'(ones_q);
  end

  // TOTAL
  always_ff @(posedge clk) begin
    corr_i <= bias_i + 10'(half_i[0]) + 10'(half_i[1]) + 10'(half_q[0]) + 10'(half_q[1]);
    corr_q <= bias_q + 10'(half_q[0]) + 10'(half_q[1]) - 10'(half_i[0]) - 10'(half_i[1]);
  end

endmodule
