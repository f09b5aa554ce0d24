// Shift and saturation of the derotated sample to 3 bits.
module bre_quantizer (
  input  logic               clk,
  input  logic [3:0]         cfg_quant,
  input  logic signed [11:0] derot_i,
  input  logic signed [11:0] derot_q,
  output logic signed [2:0]  quant_i,
  output logic signed [2:0]  quant_q
);

  // The shifted value fits 3 bits when the bits that land at 2 and above all
  // equal the sign. They are checked on the unshifted value under a mask, so
  // the check runs beside the shifter instead of after it.
  function automatic logic signed [2:0] saturate(input logic signed [11:0] value, input logic [3:0] shift);
    logic signed [11:0] shifted;
    logic [11:0]        outside;
    shifted = value >>> shift;
    outside = (value ^ {12{value[11]}}) & (12'hffc << shift);
    if (outside != '0) begin
      return {value[11], {2{!value[11]}}};
    end
    return shifted[2:0];
  endfunction

  always_ff @(posedge clk) begin
    quant_i <= saturate(derot_i, cfg_quant);
    quant_q <= saturate(derot_q, cfg_quant);
  end

endmodule
