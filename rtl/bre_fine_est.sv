// Fine estimator of timing, frequency and phase for each detection.
module bre_fine_est #(
  parameter int BRANCHES = 6
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     cancel,
  input  logic [31:0]              cfg_uw_i,
  input  logic [31:0]              cfg_uw_q,
  input  logic                     det_valid,
  input  logic [2:0]               det_branch,
  input  logic [8:0]               det_offset,
  input  logic [8:0]               det_slot,
  input  logic [2:0]               det_frame,
  input  logic [8:0]               det_sample,
  input  logic [5:0]               search_num,
  output logic [BRANCHES-1:0]      rd_req,
  output logic [8*BRANCHES-1:0]    rd_addr,
  input  logic [BRANCHES-1:0]      rd_valid,
  input  logic [48*BRANCHES-1:0]   rd_data,
  output logic                     fine_valid,
  output logic [63:0]              fine_record,
  output logic                     fine_busy
);

  logic               gated_clk;
  logic               clock_enable;
  logic               read_busy;
  logic               compute_busy;
  logic [2:0]         read_branch;
  logic               read_req;
  logic [7:0]         read_addr;
  logic               word_valid;
  logic [47:0]        word_data;
  logic               sums_valid;
  logic               sums_taken;
  logic signed [12:0] early_scaled_i;
  logic signed [12:0] early_scaled_q;
  logic signed [12:0] late_scaled_i;
  logic signed [12:0] late_scaled_q;
  logic signed [16:0] half_a_i;
  logic signed [16:0] half_a_q;
  logic signed [16:0] half_b_i;
  logic signed [16:0] half_b_q;
  logic [5:0]         record_search;
  logic [8:0]         record_slot;
  logic [8:0]         record_offset;
  logic [2:0]         record_branch;
  logic [2:0]         record_frame;

  // CLOCK GATE
  // det_valid opens the gate in the cycle of the detection, so the read stage
  // takes it at the edge that ends that cycle. A fine_busy pulse needs no term
  // of its own because the read stage is still busy in the cycle after it.
  assign clock_enable = det_valid || read_busy || compute_busy;

  bre_clock_gate gate (
    .clk     (clk),
    .enable  (clock_enable),
    .scan_en (scan_en),
    .gclk    (gated_clk)
  );

  // READ STAGE
  bre_fine_read read_stage (
    .clk            (gated_clk),
    .rst_n          (rst_n),
    .cancel         (cancel),
    .cfg_uw_i       (cfg_uw_i),
    .cfg_uw_q       (cfg_uw_q),
    .det_valid      (det_valid),
    .det_branch     (det_branch),
    .det_offset     (det_offset),
    .det_slot       (det_slot),
    .det_frame      (det_frame),
    .det_sample     (det_sample),
    .search_num     (search_num),
    .busy           (read_busy),
    .fine_busy      (fine_busy),
    .read_branch    (read_branch),
    .read_req       (read_req),
    .read_addr      (read_addr),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .sums_valid     (sums_valid),
    .sums_taken     (sums_taken),
    .early_scaled_i (early_scaled_i),
    .early_scaled_q (early_scaled_q),
    .late_scaled_i  (late_scaled_i),
    .late_scaled_q  (late_scaled_q),
    .half_a_i       (half_a_i),
    .half_a_q       (half_a_q),
    .half_b_i       (half_b_i),
    .half_b_q       (half_b_q),
    .record_search  (record_search),
    .record_slot    (record_slot),
    .record_offset  (record_offset),
    .record_branch  (record_branch),
    .record_frame   (record_frame)
  );

  // BANK MUX
  bre_bank_mux #(
    .BRANCHES (BRANCHES)
  ) bank_mux (
    .clk         (gated_clk),
    .rst_n       (rst_n),
    .cancel      (cancel),
    .read_branch (read_branch),
    .read_req    (read_req),
    .read_addr   (read_addr),
    .word_valid  (word_valid),
    .word_data   (word_data),
    .rd_req      (rd_req),
    .rd_addr     (rd_addr),
    .rd_valid    (rd_valid),
    .rd_data     (rd_data)
  );

  // COMPUTE STAGE
  bre_fine_compute compute_stage (
    .clk            (gated_clk),
    .rst_n          (rst_n),
    .cancel         (cancel),
    .sums_valid     (sums_valid),
    .sums_taken     (sums_taken),
    .early_scaled_i (early_scaled_i),
    .early_scaled_q (early_scaled_q),
    .late_scaled_i  (late_scaled_i),
    .late_scaled_q  (late_scaled_q),
    .half_a_i       (half_a_i),
    .half_a_q       (half_a_q),
    .half_b_i       (half_b_i),
    .half_b_q       (half_b_q),
    .record_search  (record_search),
    .record_slot    (record_slot),
    .record_offset  (record_offset),
    .record_branch  (record_branch),
    .record_frame   (record_frame),
    .busy           (compute_busy),
    .fine_valid     (fine_valid),
    .fine_record    (fine_record)
  );

endmodule
