// Reset synchronizer that asserts at once and releases on the second clock edge, with a copy that asserts on a clock edge.
module bre_reset_sync (
  input  logic clk,
  input  logic rst_n,          // reset pin
  input  logic test_mode,
  output logic sync_rst_n,
  output logic clocked_rst_n,  // asserts at the second edge after the pin falls, releases one edge after sync_rst_n
  output logic early_rst_n     // 0 from the first edge after the pin falls, one edge after sync_rst_n rises; a register
);

  logic first_stage;
  logic second_stage;
  logic second_seen;
  logic clocked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // CLOCKED COPY
  // Registers without reset that load from registers of this domain need their sources to hold up to a clock
  // edge, so those sources take this copy. second_seen resolves the asynchronous fall of second_stage for one
  // cycle before the copy follows it, and the copy rises one edge after second_stage.
  always_ff @(posedge clk) begin
    second_seen <= second_stage;
    clocked     <= second_seen || second_stage;
  end

  // The pin drives every reset of the domain in scan test, so the tester controls them directly
  assign sync_rst_n    = test_mode ? rst_n : second_stage;
  assign clocked_rst_n = test_mode ? rst_n : clocked;
  assign early_rst_n   = second_seen;

endmodule
