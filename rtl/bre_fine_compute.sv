// Compute stage of the fine estimator, giving timing, frequency and phase.
module bre_fine_compute (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               cancel,
  input  logic               sums_valid,
  output logic               sums_taken,
  input  logic signed [12:0] early_scaled_i,
  input  logic signed [12:0] early_scaled_q,
  input  logic signed [12:0] late_scaled_i,
  input  logic signed [12:0] late_scaled_q,
  input  logic signed [16:0] half_a_i,
  input  logic signed [16:0] half_a_q,
  input  logic signed [16:0] half_b_i,
  input  logic signed [16:0] half_b_q,
  input  logic [5:0]         record_search,
  input  logic [8:0]         record_slot,
  input  logic [8:0]         record_offset,
  input  logic [2:0]         record_branch,
  input  logic [2:0]         record_frame,
  output logic               busy,
  output logic               fine_valid,
  output logic [63:0]        fine_record
);

  logic               frequency_pass;   // CORDIC works on the frequency angle
  logic [3:0]         step;             // 15 when idle
  logic               cordic_start;
  logic               cordic_done;
  logic signed [26:0] cordic_x;
  logic signed [26:0] cordic_y;
  logic signed [11:0] cordic_angle;
  logic signed [17:0] ontime_i;
  logic signed [17:0] ontime_q;

  logic signed [12:0] early_held_i;     // sums >>> 5
  logic signed [12:0] early_held_q;
  logic signed [12:0] late_held_i;
  logic signed [12:0] late_held_q;
  logic signed [11:0] half_a_held_i;
  logic signed [11:0] half_a_held_q;
  logic signed [11:0] half_b_held_i;
  logic signed [11:0] half_b_held_q;
  logic [5:0]         search;
  logic [8:0]         slot;
  logic [8:0]         offset;
  logic [2:0]         branch;
  logic [2:0]         frame;

  logic signed [12:0] factor_a;
  logic signed [12:0] factor_b;
  logic               factor_negate;
  logic signed [12:0] operand_a;
  logic signed [12:0] operand_b;
  logic signed [19:0] partial_low;
  logic signed [18:0] partial_high;
  logic               sum_first;
  logic signed [25:0] product_base;
  logic signed [25:0] product_sum;
  logic signed [23:0] frequency_x;
  logic               divider_load;
  logic               divider_start;
  logic signed [7:0]  timing;
  logic signed [11:0] phase;

  // HAND-OVER FROM THE READ STAGE
  // cancel is left out of sums_taken to keep it off the load enables. Every
  // register that a hand-over starts is cleared by cancel with priority.
  assign sums_taken = sums_valid && !busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      frequency_pass <= 1'b0;
      step <= 4'd15;
    end else if (cancel) begin
      busy <= 1'b0;
      frequency_pass <= 1'b0;
      step <= 4'd15;
    end else if (sums_taken) begin
      busy <= 1'b1;
      step <= '0;
    end else begin
      if (fine_valid) begin
        busy <= 1'b0;
        frequency_pass <= 1'b0;
      end else if (cordic_done) begin
        frequency_pass <= 1'b1;
      end
      if (busy && step != 4'd15) begin
        step <= step + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sums_taken) begin
      early_held_i <= early_scaled_i;
      early_held_q <= early_scaled_q;
      late_held_i <= late_scaled_i;
      late_held_q <= late_scaled_q;
      half_a_held_i <= half_a_i[16:5];
      half_a_held_q <= half_a_q[16:5];
      half_b_held_i <= half_b_i[16:5];
      half_b_held_q <= half_b_q[16:5];
      search <= record_search;
      slot <= record_slot;
      offset <= record_offset;
      branch <= record_branch;
      frame <= record_frame;
    end
  end

  // PRODUCT SCHEDULE
  // Steps 0 to 11 pick the factors of El - Ee and El + Ee (four products
  // each), then of the real and imaginary part of B' conj(A') (two each).
  always_comb begin
    factor_negate = 1'b0;
    case (step)
      4'd0, 4'd4: begin
        factor_a = late_held_i;
        factor_b = late_held_i;
      end
      4'd1, 4'd5: begin
        factor_a = late_held_q;
        factor_b = late_held_q;
      end
      4'd2, 4'd6: begin
        factor_a = early_held_i;
        factor_b = early_held_i;
        factor_negate = step == 4'd2;
      end
      4'd3, 4'd7: begin
        factor_a = early_held_q;
        factor_b = early_held_q;
        factor_negate = step == 4'd3;
      end
      4'd8: begin
        factor_a = 13'(half_b_held_i);
        factor_b = 13'(half_a_held_i);
      end
      4'd9: begin
        factor_a = 13'(half_b_held_q);
        factor_b = 13'(half_a_held_q);
      end
      4'd10: begin
        factor_a = 13'(half_b_held_q);
        factor_b = 13'(half_a_held_i);
      end
      default: begin
        factor_a = 13'(half_b_held_i);
        factor_b = 13'(half_a_held_q);
        factor_negate = 1'b1;
      end
    endcase
  end

  // MULTIPLIER
  // The 13x13 product is split into a low part on the seven low bits of
  // operand_b and a high part on its signed upper six, registered apart to
  // keep the tree inside one cycle.
  always_ff @(posedge clk) begin
    operand_a <= factor_a;
    operand_b <= factor_negate ? -factor_b : factor_b;
    partial_low <= operand_a * $signed({1'b0, operand_b[6:0]});
    partial_high <= operand_a * $signed(operand_b[12:7]);
  end

  // Product k is added at step k + 2. A new sum starts with products 0, 4, 8
  // and 10.
  assign sum_first = step == 4'd2 || step == 4'd6 || step == 4'd10 || step == 4'd12;
  assign product_base = sum_first ? 26'sd0 : product_sum;

  always_ff @(posedge clk) begin
    if (step >= 4'd2 && step <= 4'd13) begin
      product_sum <= product_base + 26'(partial_low) + (26'(partial_high) <<< 7);
    end
  end

  // TIMING
  // El - Ee is in product_sum at step 6, El + Ee at step 10. El + Ee can reach
  // 2^26 - 1 and is read unsigned, every other sum fits 26 bits signed.
  assign divider_load = step == 4'd6;
  assign divider_start = step == 4'd10;

  bre_divider divider (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (cancel),
    .load         (divider_load),
    .start        (divider_start),
    .numerator    (product_sum),
    .denominator  (product_sum),
    .quotient     (timing)
  );

  // FREQUENCY OPERANDS
  // The real part is in product_sum at step 12, the imaginary part from step 14
  // on. The phase angle ends at step 15, so both are ready for the second pass.
  always_ff @(posedge clk) begin
    if (step == 4'd12) begin
      frequency_x <= product_sum[23:0];
    end
  end

  // PHASE, THEN FREQUENCY
  assign ontime_i = 18'(half_a_i) + 18'(half_b_i);
  assign ontime_q = 18'(half_a_q) + 18'(half_b_q);
  assign cordic_start = sums_taken || (cordic_done && !frequency_pass);

  always_comb begin
    if (sums_taken) begin
      cordic_x = 27'(ontime_i);
      cordic_y = 27'(ontime_q);
    end else begin
      cordic_x = 27'(frequency_x);
      cordic_y = 27'(product_sum);
    end
  end

  bre_cordic cordic (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (cancel),
    .start (cordic_start),
    .x_in  (cordic_x),
    .y_in  (cordic_y),
    .done  (cordic_done),
    .angle (cordic_angle)
  );

  always_ff @(posedge clk) begin
    if (cordic_done && !frequency_pass) begin
      phase <= cordic_angle;
    end
  end

  // RECORD
  // The fields are held registers, stable while fine_valid is high.
  assign fine_valid = cordic_done && frequency_pass;
  assign fine_record = {2'b10, search, slot, offset, branch, timing, cordic_angle, phase, frame};

endmodule
