// Shared NCO holding the start and spacing phase accumulators.
module bre_nco (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [31:0] cfg_nco_start,
  input  logic [31:0] cfg_nco_spacing,
  output logic [31:0] start_acc,
  output logic [31:0] spacing_acc
);

  // Cleared at the edge that ends the start cycle, so both hold 0 for sample 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_acc <= '0;
      spacing_acc <= '0;
    end else if (start) begin
      start_acc <= '0;
      spacing_acc <= '0;
    end else begin
      start_acc <= start_acc + cfg_nco_start;
      spacing_acc <= spacing_acc + cfg_nco_spacing;
    end
  end

endmodule
