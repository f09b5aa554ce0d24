// Reset synchronizer that asserts at once and releases on the second clock edge.
module bre_reset_sync (
  input  logic clk,
  input  logic rst_n,       // reset pin
  input  logic test_mode,
  output logic sync_rst_n
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // The pin drives every reset of the domain in scan test, so the tester controls them directly
  assign sync_rst_n = test_mode ? rst_n : second_stage;

endmodule
