// History SRAM with its read capture register and BIST compare.
module bre_sram_history (
  input  logic        clk,
  input  logic        rst_n,

  // FUNCTIONAL PORT
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [7:0]  addr,
  input  logic [31:0] din,           // written to both halves
  input  logic        bm_lo,         // write bits 31:0
  input  logic        bm_hi,         // write bits 63:32
  output logic [63:0] dout_q,
  output logic        rd_done,       // dout_q holds a functional read

  // BIST PORT
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic        bist_din_even,
  input  logic        bist_din_odd,
  input  logic        bist_cmp,
  input  logic        bist_exp_even,
  input  logic        bist_exp_odd,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic [63:0] sram_dout;

  // MACRO
  RM_IHPSG13_1P_256x64_c2_bm_bist sram (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       ({din, din}),
    .A_DLY       (1'b1),
    .A_DOUT      (sram_dout),
    .A_BM        ({{32{bm_hi}}, {32{bm_lo}}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  ({32{bist_din_odd, bist_din_even}}),
    .A_BIST_BM   ({64{1'b1}})
  );

  // READ CAPTURE AND BIST COMPARE
  bre_sram_capture #(
    .WIDTH (64)
  ) capture (
    .clk           (clk),
    .rst_n         (rst_n),
    .men           (men),
    .ren           (ren),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_ren      (bist_ren),
    .sram_dout     (sram_dout),
    .dout_q        (dout_q),
    .rd_done       (rd_done),
    .bist_cmp      (bist_cmp),
    .bist_exp_even (bist_exp_even),
    .bist_exp_odd  (bist_exp_odd),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail)
  );

endmodule
