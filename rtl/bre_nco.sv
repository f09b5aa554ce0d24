// Shared NCO holding the start and spacing phase accumulators.
module bre_nco (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [31:0] cfg_nco_start,
  input  logic [31:0] cfg_nco_spacing,
  input  logic [31:0] launch_nco_start,     // active from the end of a start cycle
  input  logic [31:0] launch_nco_spacing,
  output logic [31:0] start_acc,
  output logic [31:0] spacing_acc
);

  logic [31:0] start_sum;
  logic [31:0] spacing_sum;

  // ACCUMULATORS
  // The sums run one sample ahead of the branches' phase registers. The start
  // cycle loads the values of sample 1 from the set that the start makes
  // active, since the active set changes only at the end of that cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_sum <= '0;
      spacing_sum <= '0;
    end else if (start) begin
      start_sum <= launch_nco_start;
      spacing_sum <= launch_nco_spacing;
    end else begin
      start_sum <= start_sum + cfg_nco_start;
      spacing_sum <= spacing_sum + cfg_nco_spacing;
    end
  end

  // Sample 0 is out during the start cycle itself
  assign start_acc = start ? '0 : start_sum;
  assign spacing_acc = start ? '0 : spacing_sum;

endmodule
