// Sequential divider for the fine timing, 128 N / D rounded towards zero.
module bre_divider (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               load,
  input  logic               start,
  input  logic signed [25:0] numerator,
  input  logic [25:0]        denominator,
  output logic signed [7:0]  quotient
);

  logic               running;
  logic [3:0]         count;        // 0 to 7 quotient bits, 8 result
  logic [26:0]        remainder;
  logic [25:0]        divisor;
  logic               negative;
  logic [7:0]         bits;
  logic signed [27:0] trial;

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      count <= '0;
    end else if (clear) begin
      running <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      count <= '0;
    end else if (running) begin
      count <= count + 4'd1;
      if (count == 4'd8) begin
        running <= 1'b0;
      end
    end
  end

  // RESTORING STEPS
  // The magnitude never exceeds the divisor, so the first bit has weight 128
  // and is set only when they are equal.
  assign trial = 28'(remainder) - 28'(divisor);

  always_ff @(posedge clk) begin
    if (load) begin
      negative <= numerator[25];
      remainder <= numerator[25] ? 27'(-numerator) : 27'(numerator);
    end else if (start) begin
      divisor <= denominator;
    end else if (running && count <= 4'd7) begin
      if (trial >= 0) begin
        remainder <= {trial[25:0], 1'b0};
        bits <= {bits[6:0], 1'b1};
      end else begin
        remainder <= {remainder[25:0], 1'b0};
        bits <= {bits[6:0], 1'b0};
      end
    end else if (running) begin
      if (divisor == '0) begin
        quotient <= '0;
      end else if (negative) begin
        quotient <= -bits;
      end else if (bits[7]) begin
        quotient <= 8'sd127;
      end else begin
        quotient <= bits;
      end
    end
  end

endmodule
