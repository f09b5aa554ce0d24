// Read capture register and BIST compare at the pins of one SRAM macro.
module bre_sram_capture #(
  parameter int WIDTH = 48
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             men,
  input  logic             ren,
  input  logic             bist_en,
  input  logic             bist_men,
  input  logic             bist_ren,
  input  logic [WIDTH-1:0] sram_dout,
  output logic [WIDTH-1:0] dout_q,
  output logic             rd_done,       // dout_q holds a functional read
  input  logic             bist_cmp,
  input  logic             bist_exp_even,
  input  logic             bist_exp_odd,
  input  logic             bist_clear,
  output logic             bist_fail
);

  logic             read_issued;
  logic             func_read_issued;
  logic [WIDTH-1:0] expected;
  logic             mismatch;

  // READ CAPTURE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued      <= 1'b0;
      func_read_issued <= 1'b0;
      rd_done          <= 1'b0;
    end else begin
      read_issued      <= bist_en ? (bist_men & bist_ren) : (men & ren);
      func_read_issued <= !bist_en & men & ren;
      rd_done          <= func_read_issued;
    end
  end

  // Read data settles late in the cycle, so only the load enable sits ahead of this register
  always_ff @(posedge clk) begin
    if (read_issued)
      dout_q <= sram_dout;
  end

  // BIST COMPARE
  assign expected = {(WIDTH / 2){bist_exp_odd, bist_exp_even}};
  assign mismatch = |(dout_q ^ expected);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      bist_fail <= 1'b0;
    else if (bist_clear)
      bist_fail <= 1'b0;
    else if (bist_cmp && mismatch)
      bist_fail <= 1'b1;
  end

endmodule
