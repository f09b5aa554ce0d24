// Shift and saturation of the derotated sample to 3 bits.
module bre_quantizer (
  input  logic               clk,
  input  logic [3:0]         cfg_quant,
  input  logic signed [11:0] derot_i,
  input  logic signed [11:0] derot_q,
  output logic signed [2:0]  quant_i,
  output logic signed [2:0]  quant_q
);

  logic signed [11:0] shifted_i;
  logic signed [11:0] shifted_q;

  function automatic logic signed [2:0] saturate(input logic signed [11:0] value);
    if (value > 12'sd3) begin
      return 3'sd3;
    end
    if (value < -12'sd4) begin
      return -3'sd4;
    end
    return value[2:0];
  endfunction

  assign shifted_i = derot_i >>> cfg_quant;
  assign shifted_q = derot_q >>> cfg_quant;

  always_ff @(posedge clk) begin
    quant_i <= saturate(shifted_i);
    quant_q <= saturate(shifted_q);
  end

endmodule
