// Sequential vectoring CORDIC giving the angle of a vector in units of 2 pi/4096.
module bre_cordic (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               start,
  input  logic signed [26:0] x_in,
  input  logic signed [26:0] y_in,
  output logic               done,
  output logic signed [11:0] angle
);

  logic               prerotate;
  logic               running;
  logic [3:0]         iteration;
  logic signed [26:0] x;
  logic signed [26:0] y;
  logic [15:0]        z;            // 65536 units a turn, wraps
  logic               clockwise;
  logic signed [26:0] x_shifted;
  logic signed [26:0] y_shifted;
  logic signed [26:0] x_next;
  logic signed [26:0] y_next;
  logic [15:0]        z_next;
  logic [15:0]        step_angle;

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prerotate <= 1'b0;
      running <= 1'b0;
      iteration <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (clear) begin
        prerotate <= 1'b0;
        running <= 1'b0;
      end else if (start) begin
        prerotate <= 1'b1;
        running <= 1'b0;
      end else if (prerotate) begin
        prerotate <= 1'b0;
        running <= 1'b1;
        iteration <= '0;
      end else if (running) begin
        iteration <= iteration + 4'd1;
        if (iteration == 4'd13) begin
          running <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // ARCTANGENT TABLE
  always_comb begin
    case (iteration)
      4'd0:    step_angle = 16'd8192;
      4'd1:    step_angle = 16'd4836;
      4'd2:    step_angle = 16'd2555;
      4'd3:    step_angle = 16'd1297;
      4'd4:    step_angle = 16'd651;
      4'd5:    step_angle = 16'd326;
      4'd6:    step_angle = 16'd163;
      4'd7:    step_angle = 16'd81;
      4'd8:    step_angle = 16'd41;
      4'd9:    step_angle = 16'd20;
      4'd10:   step_angle = 16'd10;
      4'd11:   step_angle = 16'd5;
      4'd12:   step_angle = 16'd3;
      default: step_angle = 16'd1;
    endcase
  end

  // Sum of two operands and a carry as a carry-select adder of three 9-bit
  // blocks, since a ripple adder behind the shifter fills the cycle. ABC
  // folds a prefix network back into a ripple, but keeps the selected blocks.
  function automatic logic [26:0] add(input logic [26:0] a, input logic [26:0] b, input logic carry);
    logic [9:0] low;
    logic [9:0] middle_zero;
    logic [9:0] middle_one;
    logic [9:0] middle;
    logic [8:0] high_zero;
    logic [8:0] high_one;
    low = 10'(a[8:0]) + 10'(b[8:0]) + 10'(carry);
    middle_zero = 10'(a[17:9]) + 10'(b[17:9]);
    middle_one = 10'(a[17:9]) + 10'(b[17:9]) + 10'd1;
    middle = low[9] ? middle_one : middle_zero;
    high_zero = a[26:18] + b[26:18];
    high_one = a[26:18] + b[26:18] + 9'd1;
    return {middle[9] ? high_one : high_zero, middle[8:0], low[8:0]};
  endfunction

  // ROTATION
  // y >= 0 turns clockwise: x adds y >>> i, y subtracts x >>> i, z adds T[i].
  assign clockwise = !y[26];
  assign x_shifted = x >>> iteration;
  assign y_shifted = y >>> iteration;
  assign x_next = add(x, y_shifted ^ {27{!clockwise}}, !clockwise);
  assign y_next = add(y, x_shifted ^ {27{clockwise}}, clockwise);
  assign z_next = z + (step_angle ^ {16{!clockwise}}) + 16'(!clockwise);

  always_ff @(posedge clk) begin
    if (start) begin
      x <= x_in;
      y <= y_in;
      z <= '0;
    end else if (prerotate) begin
      if (x < 0) begin
        x <= -x;
        y <= -y;
        z <= 16'h8000;
      end
    end else if (running) begin
      x <= x_next;
      y <= y_next;
      z <= z_next;
    end
  end

  assign angle = z[15:4];

endmodule
