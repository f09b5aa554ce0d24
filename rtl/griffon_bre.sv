// Griffon-BRE blind TDMA burst reacquisition engine.
module griffon_bre
  import bre_pkg::*;
#(
  parameter int BRANCHES = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ctl_clk,
  input  logic        ctl_rst_n,
  input  logic [7:0]  smp_i,
  input  logic [7:0]  smp_q,
  input  logic        acq_req,
  output logic        rec_valid,
  input  logic        rec_ready,
  output logic [63:0] rec_data,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  input  logic        mbist_en,
  output logic        mbist_done,
  output logic        mbist_fail,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int MACROS = BRANCHES + 4;   // buffers, then the four history macros

  // RESETS
  logic clk_rst_n;
  logic clk_clocked_rst_n;
  logic clk_early_rst_n;
  logic ctl_domain_rst_n;
  logic ctl_clocked_rst_n;

  // PIN REGISTERS
  logic [7:0] smp_i_q;
  logic [7:0] smp_q_q;
  logic       acq_q;
  logic       mbist_q;

  // CONFIGURATION CROSSINGS
  logic        ctl_alive;
  logic        commit_req;
  logic        commit_ack;
  logic        ready;
  logic [7:0]  committed_w_half;
  logic [9:0]  committed_s;
  logic [17:0] committed_threshold;
  logic [31:0] committed_nco_start;
  logic [31:0] committed_nco_spacing;
  logic [3:0]  committed_quant;
  logic [31:0] committed_uw_i;
  logic [31:0] committed_uw_q;
  logic        snap_req;
  logic        snap_ack;
  logic [5:0]  held_search;
  logic        held_running;
  logic        held_waiting;
  logic        held_mbist_done;
  logic        held_mbist_fail;
  logic [MACROS-1:0] held_macro_fail;
  logic [15:0] held_locks;
  logic [15:0] held_fines;
  logic [15:0] held_fine_busy;
  logic [15:0] held_lock_drops;
  logic [15:0] held_fine_drops;

  // ACTIVE CONFIGURATION
  logic [8:0]  cfg_w;
  logic [9:0]  cfg_s;
  logic [17:0] cfg_threshold;
  logic [31:0] cfg_nco_start;
  logic [31:0] cfg_nco_spacing;
  logic [31:0] launch_nco_start;
  logic [31:0] launch_nco_spacing;
  logic [3:0]  cfg_quant;
  logic [31:0] cfg_uw_i;
  logic [31:0] cfg_uw_q;

  // SEARCH
  logic                    start;
  logic                    restart;
  logic                    cancel;
  logic                    idle;
  logic [SEARCH_WIDTH-1:0] search_num;
  logic [SEARCH_WIDTH-1:0] status_search;
  logic                    status_idle;
  logic                    win_valid;
  logic                    win_first;
  logic                    win_last;
  logic [OFFSET_WIDTH-1:0] win_offset;
  logic [SLOT_WIDTH-1:0]   win_slot;
  logic [1:0]              win_macro;
  logic [2:0]              win_history_depth;
  logic                    wend_valid;
  logic [SLOT_WIDTH-1:0]   wend_slot;
  logic [FRAME_WIDTH-1:0]  wend_frame;
  logic [8:0]              wend_base;
  logic [31:0]             start_acc;
  logic [31:0]             spacing_acc;

  // BRANCH RESULTS
  logic [BRANCHES-1:0]              peak_valid;
  logic [BRANCHES-1:0]              peak_found;
  logic [BRANCHES*METRIC_WIDTH-1:0] peak_metric;
  logic [BRANCHES*OFFSET_WIDTH-1:0] peak_offset;
  logic [BRANCHES-1:0]              rd_req;
  logic [8*BRANCHES-1:0]            rd_addr;
  logic [BRANCHES-1:0]              rd_valid;
  logic [48*BRANCHES-1:0]           rd_data;

  // DETECTION AND VOTE
  logic                        sel_valid;
  logic                        det_valid;
  logic [BRANCH_WIDTH-1:0]     det_branch;
  logic [METRIC_WIDTH-1:0]     det_metric;
  logic [OFFSET_WIDTH-1:0]     det_offset;
  logic [SLOT_WIDTH-1:0]       det_slot;
  logic [FRAME_WIDTH-1:0]      det_frame;
  logic [8:0]                  det_sample;
  logic [2:0]                  prev_valid;
  logic [3*BRANCH_WIDTH-1:0]   prev_branch;
  logic [2:0]                  prev_at_last;
  logic [2:0]                  prev_at_second_last;
  logic [2:0]                  same_valid;
  logic [3*BRANCH_WIDTH-1:0]   same_branch;
  logic [3*OFFSET_WIDTH-1:0]   same_offset;
  logic [2:0]                  next_valid;
  logic [3*BRANCH_WIDTH-1:0]   next_branch;
  logic [2:0]                  next_at_first;
  logic [2:0]                  next_at_second;
  logic                        lock_valid;
  logic [RECORD_WIDTH-1:0]     lock_record;
  logic                        fine_valid;
  logic [RECORD_WIDTH-1:0]     fine_record;
  logic                        fine_busy;
  logic                        lock_made;
  logic                        fine_made;
  logic                        lock_drop;
  logic                        fine_drop;

  // MEMORY BIST
  logic              func_block;
  logic              bist_en;
  logic              bist_men;
  logic              bist_wen;
  logic              bist_ren;
  logic [7:0]        bist_addr;
  logic              bist_din_even;
  logic              bist_din_odd;
  logic              bist_cmp;
  logic              bist_exp_even;
  logic              bist_exp_odd;
  logic              bist_clear;
  logic [MACROS-1:0] bist_fail;
  logic [MACROS-1:0] macro_fail;
  logic              status_mbist_done;
  logic              status_mbist_fail;

  // RESET SYNCHRONIZERS
  bre_reset_sync clk_reset_sync (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .sync_rst_n    (clk_rst_n),
    .clocked_rst_n (clk_clocked_rst_n),
    .early_rst_n   (clk_early_rst_n)
  );

  bre_reset_sync ctl_reset_sync (
    .clk           (ctl_clk),
    .rst_n         (ctl_rst_n),
    .test_mode     (test_mode),
    .sync_rst_n    (ctl_domain_rst_n),
    .clocked_rst_n (ctl_clocked_rst_n),
    .early_rst_n   ()
  );

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    smp_i_q <= smp_i;
    smp_q_q <= smp_q;
  end

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      acq_q <= 1'b0;
      mbist_q <= 1'b0;
    end else begin
      acq_q <= acq_req;
      mbist_q <= mbist_en;
    end
  end

  // REGISTER FILE
  bre_regfile #(
    .BRANCHES (BRANCHES)
  ) regfile (
    .ctl_clk               (ctl_clk),
    .ctl_rst_n             (ctl_domain_rst_n),
    .ctl_clocked_rst_n     (ctl_clocked_rst_n),
    .clk_rst_n             (clk_rst_n),
    .cfg_req               (cfg_req),
    .cfg_we                (cfg_we),
    .cfg_addr              (cfg_addr),
    .cfg_wdata             (cfg_wdata),
    .cfg_ack               (cfg_ack),
    .cfg_rdata             (cfg_rdata),
    .ctl_alive             (ctl_alive),
    .commit_req            (commit_req),
    .commit_ack            (commit_ack),
    .clk_ready             (ready),
    .committed_w_half      (committed_w_half),
    .committed_s           (committed_s),
    .committed_threshold   (committed_threshold),
    .committed_nco_start   (committed_nco_start),
    .committed_nco_spacing (committed_nco_spacing),
    .committed_quant       (committed_quant),
    .committed_uw_i        (committed_uw_i),
    .committed_uw_q        (committed_uw_q),
    .snap_req              (snap_req),
    .snap_ack              (snap_ack),
    .held_search           (held_search),
    .held_running          (held_running),
    .held_waiting          (held_waiting),
    .held_mbist_done       (held_mbist_done),
    .held_mbist_fail       (held_mbist_fail),
    .held_macro_fail       (held_macro_fail),
    .held_locks            (held_locks),
    .held_fines            (held_fines),
    .held_fine_busy        (held_fine_busy),
    .held_lock_drops       (held_lock_drops),
    .held_fine_drops       (held_fine_drops)
  );

  // ACTIVE CONFIGURATION AND STATUS
  bre_clk_config #(
    .BRANCHES (BRANCHES)
  ) clk_config (
    .clk                   (clk),
    .rst_n                 (clk_rst_n),
    .clocked_rst_n         (clk_clocked_rst_n),
    .early_rst_n           (clk_early_rst_n),
    .scan_en               (scan_en),
    .ctl_alive             (ctl_alive),
    .commit_req            (commit_req),
    .commit_ack            (commit_ack),
    .ready                 (ready),
    .committed_w_half      (committed_w_half),
    .committed_s           (committed_s),
    .committed_threshold   (committed_threshold),
    .committed_nco_start   (committed_nco_start),
    .committed_nco_spacing (committed_nco_spacing),
    .committed_quant       (committed_quant),
    .committed_uw_i        (committed_uw_i),
    .committed_uw_q        (committed_uw_q),
    .snap_req              (snap_req),
    .snap_ack              (snap_ack),
    .held_search           (held_search),
    .held_running          (held_running),
    .held_waiting          (held_waiting),
    .held_mbist_done       (held_mbist_done),
    .held_mbist_fail       (held_mbist_fail),
    .held_macro_fail       (held_macro_fail),
    .held_locks            (held_locks),
    .held_fines            (held_fines),
    .held_fine_busy        (held_fine_busy),
    .held_lock_drops       (held_lock_drops),
    .held_fine_drops       (held_fine_drops),
    .start                 (start),
    .idle                  (idle),
    .status_idle           (status_idle),
    .status_search         (status_search),
    .status_mbist_done     (status_mbist_done),
    .status_mbist_fail     (status_mbist_fail),
    .mbist_macro_fail      (macro_fail),
    .lock_made             (lock_made),
    .fine_made             (fine_made),
    .fine_busy             (fine_busy),
    .lock_drop             (lock_drop),
    .fine_drop             (fine_drop),
    .cfg_w                 (cfg_w),
    .cfg_s                 (cfg_s),
    .cfg_threshold         (cfg_threshold),
    .cfg_nco_start         (cfg_nco_start),
    .cfg_nco_spacing       (cfg_nco_spacing),
    .launch_nco_start      (launch_nco_start),
    .launch_nco_spacing    (launch_nco_spacing),
    .cfg_quant             (cfg_quant),
    .cfg_uw_i              (cfg_uw_i),
    .cfg_uw_q              (cfg_uw_q)
  );

  // SEARCH CONTROL
  bre_search_ctrl search_ctrl (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .clocked_rst_n     (clk_clocked_rst_n),
    .acq_q             (acq_q),
    .mbist_q           (mbist_q),
    .ready             (ready),
    .det_valid         (det_valid),
    .fine_valid        (fine_valid),
    .fine_busy         (fine_busy),
    .cfg_w             (cfg_w),
    .cfg_s             (cfg_s),
    .start             (start),
    .restart           (restart),
    .cancel            (cancel),
    .idle              (idle),
    .search_num        (search_num),
    .status_idle       (status_idle),
    .status_search     (status_search),
    .win_valid         (win_valid),
    .win_first         (win_first),
    .win_last          (win_last),
    .win_offset        (win_offset),
    .win_slot          (win_slot),
    .win_macro         (win_macro),
    .win_history_depth (win_history_depth),
    .wend_valid        (wend_valid),
    .wend_slot         (wend_slot),
    .wend_frame        (wend_frame),
    .wend_base         (wend_base)
  );

  // NCO
  bre_nco nco (
    .clk                (clk),
    .rst_n              (clk_rst_n),
    .start              (start),
    .cfg_nco_start      (cfg_nco_start),
    .cfg_nco_spacing    (cfg_nco_spacing),
    .launch_nco_start   (launch_nco_start),
    .launch_nco_spacing (launch_nco_spacing),
    .start_acc          (start_acc),
    .spacing_acc        (spacing_acc)
  );

  // BRANCHES
  for (genvar k = 0; k < BRANCHES; k++) begin : branches
    bre_branch #(
      .K (k)
    ) branch (
      .clk           (clk),
      .rst_n         (clk_rst_n),
      .smp_i_q       (smp_i_q),
      .smp_q_q       (smp_q_q),
      .start_acc     (start_acc),
      .spacing_acc   (spacing_acc),
      .cfg_quant     (cfg_quant),
      .cfg_uw_i      (cfg_uw_i),
      .cfg_uw_q      (cfg_uw_q),
      .start         (start),
      .win_valid     (win_valid),
      .win_first     (win_first),
      .win_last      (win_last),
      .win_offset    (win_offset),
      .rd_req        (rd_req[k]),
      .rd_addr       (rd_addr[8*k +: 8]),
      .func_block    (func_block),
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
      .peak_valid    (peak_valid[k]),
      .peak_found    (peak_found[k]),
      .peak_metric   (peak_metric[k*METRIC_WIDTH +: METRIC_WIDTH]),
      .peak_offset   (peak_offset[k*OFFSET_WIDTH +: OFFSET_WIDTH]),
      .rd_valid      (rd_valid[k]),
      .rd_data       (rd_data[48*k +: 48]),
      .bist_fail     (bist_fail[k])
    );
  end

  // PEAK SELECT
  bre_peak_select #(
    .BRANCHES (BRANCHES)
  ) peak_select (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .cancel        (cancel),
    .peak_valid    (peak_valid),
    .peak_found    (peak_found),
    .peak_metric   (peak_metric),
    .peak_offset   (peak_offset),
    .wend_valid    (wend_valid),
    .wend_slot     (wend_slot),
    .wend_frame    (wend_frame),
    .wend_base     (wend_base),
    .cfg_threshold (cfg_threshold),
    .sel_valid     (sel_valid),
    .det_valid     (det_valid),
    .det_branch    (det_branch),
    .det_metric    (det_metric),
    .det_offset    (det_offset),
    .det_slot      (det_slot),
    .det_frame     (det_frame),
    .det_sample    (det_sample)
  );

  // HISTORY
  bre_history history (
    .clk                 (clk),
    .rst_n               (clk_rst_n),
    .scan_en             (scan_en),
    .func_block          (func_block),
    .cfg_w               (cfg_w),
    .cfg_s               (cfg_s),
    .win_first           (win_first),
    .win_slot            (win_slot),
    .win_macro           (win_macro),
    .win_history_depth   (win_history_depth),
    .cancel              (cancel),
    .sel_valid           (sel_valid),
    .det_valid           (det_valid),
    .det_branch          (det_branch),
    .det_offset          (det_offset),
    .det_metric          (det_metric),
    .det_slot            (det_slot),
    .det_macro           (det_frame[1:0]),
    .prev_valid          (prev_valid),
    .prev_branch         (prev_branch),
    .prev_at_last        (prev_at_last),
    .prev_at_second_last (prev_at_second_last),
    .same_valid          (same_valid),
    .same_branch         (same_branch),
    .same_offset         (same_offset),
    .next_valid          (next_valid),
    .next_branch         (next_branch),
    .next_at_first       (next_at_first),
    .next_at_second      (next_at_second),
    .bist_en             (bist_en),
    .bist_men            (bist_men),
    .bist_wen            (bist_wen),
    .bist_ren            (bist_ren),
    .bist_addr           (bist_addr),
    .bist_din_even       (bist_din_even),
    .bist_din_odd        (bist_din_odd),
    .bist_cmp            (bist_cmp),
    .bist_exp_even       (bist_exp_even),
    .bist_exp_odd        (bist_exp_odd),
    .bist_clear          (bist_clear),
    .bist_fail           (bist_fail[MACROS-1:BRANCHES])
  );

  // VOTE
  bre_voter voter (
    .clk                 (clk),
    .rst_n               (clk_rst_n),
    .cancel              (cancel),
    .cfg_w               (cfg_w),
    .search_num          (search_num),
    .det_valid           (det_valid),
    .det_branch          (det_branch),
    .det_metric          (det_metric),
    .det_offset          (det_offset),
    .det_slot            (det_slot),
    .det_frame           (det_frame),
    .prev_valid          (prev_valid),
    .prev_branch         (prev_branch),
    .prev_at_last        (prev_at_last),
    .prev_at_second_last (prev_at_second_last),
    .same_valid          (same_valid),
    .same_branch         (same_branch),
    .same_offset         (same_offset),
    .next_valid          (next_valid),
    .next_branch         (next_branch),
    .next_at_first       (next_at_first),
    .next_at_second      (next_at_second),
    .lock_valid          (lock_valid),
    .lock_record         (lock_record)
  );

  // FINE ESTIMATOR
  bre_fine_est #(
    .BRANCHES (BRANCHES)
  ) fine_est (
    .clk         (clk),
    .rst_n       (clk_rst_n),
    .scan_en     (scan_en),
    .cancel      (cancel),
    .cfg_uw_i    (cfg_uw_i),
    .cfg_uw_q    (cfg_uw_q),
    .det_valid   (det_valid),
    .det_branch  (det_branch),
    .det_offset  (det_offset),
    .det_slot    (det_slot),
    .det_frame   (det_frame[2:0]),
    .det_sample  (det_sample),
    .search_num  (search_num),
    .rd_req      (rd_req),
    .rd_addr     (rd_addr),
    .rd_valid    (rd_valid),
    .rd_data     (rd_data),
    .fine_valid  (fine_valid),
    .fine_record (fine_record),
    .fine_busy   (fine_busy)
  );

  // RECORD LINK
  bre_record_link record_link (
    .clk         (clk),
    .rst_n       (clk_rst_n),
    .restart     (restart),
    .cancel      (cancel),
    .lock_valid  (lock_valid),
    .lock_record (lock_record),
    .fine_valid  (fine_valid),
    .fine_record (fine_record),
    .rec_ready   (rec_ready),
    .rec_valid   (rec_valid),
    .rec_data    (rec_data),
    .lock_made   (lock_made),
    .fine_made   (fine_made),
    .lock_drop   (lock_drop),
    .fine_drop   (fine_drop)
  );

  // MEMORY BIST
  bre_mbist #(
    .MACROS (MACROS)
  ) mbist (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .clocked_rst_n (clk_clocked_rst_n),
    .scan_en       (scan_en),
    .mbist_en      (mbist_q),
    .bist_fail     (bist_fail),
    .func_block    (func_block),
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
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail),
    .status_done   (status_mbist_done),
    .status_fail   (status_mbist_fail),
    .macro_fail    (macro_fail)
  );

  // SCAN
  // The flow inserts the chains and connects them to these ports
  assign scan_out = '0;

endmodule
