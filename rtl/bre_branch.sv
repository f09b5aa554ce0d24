// One frequency branch from the sample broadcast to the slot peak and buffer.
module bre_branch #(
  parameter int K = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  smp_i_q,
  input  logic [7:0]  smp_q_q,
  input  logic [31:0] start_acc,
  input  logic [31:0] spacing_acc,
  input  logic [3:0]  cfg_quant,
  input  logic [31:0] cfg_uw_i,
  input  logic [31:0] cfg_uw_q,
  input  logic        start,
  input  logic        win_valid,
  input  logic        win_first,
  input  logic        win_last,
  input  logic [8:0]  win_offset,
  input  logic        rd_req,
  input  logic [7:0]  rd_addr,
  input  logic        func_block,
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
  output logic        peak_valid,
  output logic        peak_found,
  output logic [17:0] peak_metric,
  output logic [8:0]  peak_offset,
  output logic        rd_valid,
  output logic [47:0] rd_data,
  output logic        bist_fail
);

  logic signed [7:0]  sample_i;   // broadcast registers
  logic signed [7:0]  sample_q;
  logic [3:0]         quant_shift;
  logic [31:0]        uw_i;
  logic [31:0]        uw_q;
  logic [9:0]         phase;
  logic signed [11:0] derot_i;
  logic signed [11:0] derot_q;
  logic signed [2:0]  quant_i;
  logic signed [2:0]  quant_q;
  logic [7:0]         magnitude_i;
  logic [7:0]         magnitude_q;
  logic [17:0]        metric;
  logic               mem_enable;
  logic               mem_write;
  logic               mem_read;
  logic [7:0]         mem_addr;
  logic [47:0]        mem_data;

  // SAMPLE BROADCAST
  always_ff @(posedge clk) begin
    sample_i <= smp_i_q;
    sample_q <= smp_q_q;
  end

  // CONFIGURATION BROADCAST
  // A new configuration is active from the cycle of sample 0 and the quantizer first needs
  // it for sample 1, five cycles later, so a local copy one cycle late is safe. It keeps the
  // strip-long configuration wires out of the correlator's cycle.
  always_ff @(posedge clk) begin
    quant_shift <= cfg_quant;
    uw_i <= cfg_uw_i;
    uw_q <= cfg_uw_q;
  end

  // DEROTATION
  bre_phase_gen #(
    .K (K)
  ) phase_gen (
    .clk         (clk),
    .start_acc   (start_acc),
    .spacing_acc (spacing_acc),
    .phase       (phase)
  );

  bre_derotator derotator (
    .clk      (clk),
    .sample_i (sample_i),
    .sample_q (sample_q),
    .phase    (phase),
    .derot_i  (derot_i),
    .derot_q  (derot_q)
  );

  // CORRELATION
  bre_quantizer quantizer (
    .clk       (clk),
    .cfg_quant (quant_shift),
    .derot_i   (derot_i),
    .derot_q   (derot_q),
    .quant_i   (quant_i),
    .quant_q   (quant_q)
  );

  bre_correlator correlator (
    .clk         (clk),
    .cfg_uw_i    (uw_i),
    .cfg_uw_q    (uw_q),
    .quant_i     (quant_i),
    .quant_q     (quant_q),
    .magnitude_i (magnitude_i),
    .magnitude_q (magnitude_q)
  );

  bre_metric metric_unit (
    .clk         (clk),
    .magnitude_i (magnitude_i),
    .magnitude_q (magnitude_q),
    .metric      (metric)
  );

  bre_slot_peak slot_peak (
    .clk         (clk),
    .rst_n       (rst_n),
    .metric      (metric),
    .win_valid   (win_valid),
    .win_first   (win_first),
    .win_last    (win_last),
    .win_offset  (win_offset),
    .peak_valid  (peak_valid),
    .peak_found  (peak_found),
    .peak_metric (peak_metric),
    .peak_offset (peak_offset)
  );

  // BUFFER
  bre_buffer_writer buffer_writer (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (start),
    .func_block (func_block),
    .derot_i    (derot_i),
    .derot_q    (derot_q),
    .rd_req     (rd_req),
    .rd_addr    (rd_addr),
    .mem_enable (mem_enable),
    .mem_write  (mem_write),
    .mem_read   (mem_read),
    .mem_addr   (mem_addr),
    .mem_data   (mem_data)
  );

  bre_sram_buffer buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .men           (mem_enable),
    .wen           (mem_write),
    .ren           (mem_read),
    .addr          (mem_addr),
    .din           (mem_data),
    .dout_q        (rd_data),
    .rd_done       (rd_valid),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_din_even (bist_din_even),
    .bist_din_odd  (bist_din_odd),
    .bist_cmp      (bist_cmp),
    .bist_exp_even (bist_exp_even),
    .bist_exp_odd  (bist_exp_odd),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail)
  );

endmodule
