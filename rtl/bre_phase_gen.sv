// Phase index of one branch from the shared NCO accumulators.
module bre_phase_gen #(
  parameter int K = 0
) (
  input  logic        clk,
  input  logic [31:0] start_acc,
  input  logic [31:0] spacing_acc,
  output logic [9:0]  phase
);

  logic [31:0] start_local;   // broadcast registers
  logic [31:0] spacing_local;
  logic [9:0]  phase_next;

  // BROADCAST
  always_ff @(posedge clk) begin
    start_local <= start_acc;
    spacing_local <= spacing_acc;
  end

  // PHASE
  assign phase_next = 10'((start_local + 32'(K) * spacing_local) >> 22);

  always_ff @(posedge clk) begin
    phase <= phase_next;
  end

endmodule
