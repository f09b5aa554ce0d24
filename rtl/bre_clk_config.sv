// Active configuration, status counters and the clk side of the commit and snapshot crossings.
module bre_clk_config #(
  parameter int BRANCHES = 6
) (
  input  logic                  clk,
  input  logic                  rst_n,              // reset synchronizer output
  input  logic                  clocked_rst_n,      // clk reset asserted at a clock edge
  input  logic                  early_rst_n,        // 0 from the first edge after rst_n falls, a register
  input  logic                  scan_en,

  // COMMIT CROSSING
  input  logic                  ctl_alive,          // ctl_clk domain
  input  logic                  commit_req,         // ctl_clk domain
  output logic                  commit_ack,
  output logic                  ready,
  input  logic [7:0]            committed_w_half,   // held data from the ctl_clk domain
  input  logic [9:0]            committed_s,
  input  logic [17:0]           committed_threshold,
  input  logic [31:0]           committed_nco_start,
  input  logic [31:0]           committed_nco_spacing,
  input  logic [3:0]            committed_quant,
  input  logic [31:0]           committed_uw_i,
  input  logic [31:0]           committed_uw_q,

  // SNAPSHOT CROSSING
  input  logic                  snap_req,           // ctl_clk domain
  output logic                  snap_ack,
  output logic [5:0]            held_search,
  output logic                  held_running,
  output logic                  held_waiting,
  output logic                  held_mbist_done,
  output logic                  held_mbist_fail,
  output logic [BRANCHES+3:0]   held_macro_fail,
  output logic [15:0]           held_locks,
  output logic [15:0]           held_fines,
  output logic [15:0]           held_fine_busy,
  output logic [15:0]           held_lock_drops,
  output logic [15:0]           held_fine_drops,

  // ENGINE STATUS
  input  logic                  start,
  input  logic                  idle,
  input  logic                  status_idle,        // copies on the clocked reset
  input  logic [5:0]            status_search,
  input  logic                  status_mbist_done,
  input  logic                  status_mbist_fail,
  input  logic [BRANCHES+3:0]   mbist_macro_fail,   // on the clocked reset
  input  logic                  lock_made,
  input  logic                  fine_made,
  input  logic                  fine_busy,
  input  logic                  lock_drop,
  input  logic                  fine_drop,

  // ACTIVE CONFIGURATION
  output logic [8:0]            cfg_w,
  output logic [9:0]            cfg_s,
  output logic [17:0]           cfg_threshold,
  output logic [31:0]           cfg_nco_start,
  output logic [31:0]           cfg_nco_spacing,
  output logic [31:0]           launch_nco_start,   // active set after a start cycle
  output logic [31:0]           launch_nco_spacing,
  output logic [3:0]            cfg_quant,
  output logic [31:0]           cfg_uw_i,
  output logic [31:0]           cfg_uw_q
);

  // waiting set
  logic [7:0]  waiting_w_half;
  logic [9:0]  waiting_s;
  logic [17:0] waiting_threshold;
  logic [31:0] waiting_nco_start;
  logic [31:0] waiting_nco_spacing;
  logic [3:0]  waiting_quant;
  logic [31:0] waiting_uw_i;
  logic [31:0] waiting_uw_q;

  logic [7:0]  active_w_half;
  logic [1:0]  settle;
  logic        settled;
  logic        pending;
  logic        capture;
  logic        apply;
  logic        waiting_gclk;
  logic        active_gclk;
  logic        commit_req_sync;
  logic        ctl_alive_sync;
  logic        status_pending;
  logic [1:0]  snap_settle;
  logic        snap_settled;
  logic        snap_req_sync;
  logic        snap_capture;

  logic [15:0] locks;
  logic [15:0] fines;
  logic [15:0] fine_busy_count;
  logic [15:0] lock_drops;
  logic [15:0] fine_drops;

  // SYNCHRONIZERS
  bre_sync commit_req_synchronizer (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (commit_req),
    .q     (commit_req_sync)
  );

  bre_sync ctl_alive_synchronizer (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ctl_alive),
    .q     (ctl_alive_sync)
  );

  bre_sync snap_req_synchronizer (
    .clk   (clk),
    .rst_n (clocked_rst_n),
    .d     (snap_req),
    .q     (snap_req_sync)
  );

  // START AFTER RESET
  // The synchronizers read 0 for two cycles after reset, so both handshakes wait until they are valid
  assign settled = settle == 2'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      settle <= 2'd0;
    else if (!settled)
      settle <= settle + 2'd1;
  end

  // COMMIT HANDSHAKE
  // A reload is taken only from a running ctl_clk domain, whose committed set is then defined
  assign capture = settled && commit_req_sync && !commit_ack && (ready || ctl_alive_sync);
  assign apply   = pending && (idle || start || !ready);

  // Both acknowledges have no reset and hold their phase through a clk reset, so
  // the held data never changes while the ctl_clk side may still be taking it
  always_ff @(posedge clk) begin
    if (capture)
      commit_ack <= 1'b1;
    else if (settled && !commit_req_sync)
      commit_ack <= 1'b0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      ready   <= 1'b0;
    end else begin
      if (capture)
        pending <= 1'b1;
      else if (apply)
        pending <= 1'b0;

      if (apply)
        ready <= 1'b1;
    end
  end

  // WAITING SET
  bre_clock_gate waiting_gate (
    .clk     (clk),
    .enable  (capture),
    .scan_en (scan_en),
    .gclk    (waiting_gclk)
  );

  always_ff @(posedge waiting_gclk) begin
    waiting_w_half      <= committed_w_half;
    waiting_s           <= committed_s;
    waiting_threshold   <= committed_threshold;
    waiting_nco_start   <= committed_nco_start;
    waiting_nco_spacing <= committed_nco_spacing;
    waiting_quant       <= committed_quant;
    waiting_uw_i        <= committed_uw_i;
    waiting_uw_q        <= committed_uw_q;
  end

  // ACTIVE SET
  bre_clock_gate active_gate (
    .clk     (clk),
    .enable  (apply),
    .scan_en (scan_en),
    .gclk    (active_gclk)
  );

  always_ff @(posedge active_gclk or negedge rst_n) begin
    if (!rst_n) begin
      active_w_half   <= 8'd64;
      cfg_s           <= 10'd512;
      cfg_threshold   <= 18'h10000;
      cfg_nco_start   <= 32'd0;
      cfg_nco_spacing <= 32'd0;
      cfg_quant       <= 4'd8;
      cfg_uw_i        <= 32'd0;
      cfg_uw_q        <= 32'd0;
    end else begin
      active_w_half   <= waiting_w_half;
      cfg_s           <= waiting_s;
      cfg_threshold   <= waiting_threshold;
      cfg_nco_start   <= waiting_nco_start;
      cfg_nco_spacing <= waiting_nco_spacing;
      cfg_quant       <= waiting_quant;
      cfg_uw_i        <= waiting_uw_i;
      cfg_uw_q        <= waiting_uw_q;
    end
  end

  assign cfg_w = {active_w_half, 1'b0};

  // A start applies any waiting set, so the NCO can step to sample 1 in the start cycle
  assign launch_nco_start   = pending ? waiting_nco_start : cfg_nco_start;
  assign launch_nco_spacing = pending ? waiting_nco_spacing : cfg_nco_spacing;

  // STATUS COUNTERS
  // The counters are read only through the snapshot, so they take the clocked reset
  always_ff @(posedge clk or negedge clocked_rst_n) begin
    if (!clocked_rst_n) begin
      locks           <= 16'd0;
      fines           <= 16'd0;
      fine_busy_count <= 16'd0;
      lock_drops      <= 16'd0;
      fine_drops      <= 16'd0;
    end else begin
      if (lock_made)
        locks <= locks + 16'd1;
      if (fine_made)
        fines <= fines + 16'd1;
      if (fine_busy)
        fine_busy_count <= fine_busy_count + 16'd1;
      if (lock_drop)
        lock_drops <= lock_drops + 16'd1;
      if (fine_drop)
        fine_drops <= fine_drops + 16'd1;
    end
  end

  // SNAPSHOT
  // The held copy has no reset and keeps its value through a clk reset. Its sources and the handshake that
  // loads it change only at clock edges: the counters, the status copies and the settle count take the
  // clocked reset, which asserts at the second edge after rst_n falls. A source can load a value that the
  // reset is clearing at the first edge after the fall, so the copy is not loaded from that edge on: at the
  // first edge it takes the sources as they were before the fall. This holds while the reset reaches every
  // source's inputs through the reset tree after it reaches early_rst_n's register.
  always_ff @(posedge clk or negedge clocked_rst_n) begin
    if (!clocked_rst_n) begin
      status_pending <= 1'b0;
    end else if (capture) begin
      status_pending <= 1'b1;
    end else if (apply) begin
      status_pending <= 1'b0;
    end
  end

  // The snapshot request's synchronizer reads 0 for two cycles after the clocked reset
  always_ff @(posedge clk or negedge clocked_rst_n) begin
    if (!clocked_rst_n)
      snap_settle <= 2'b00;
    else
      snap_settle <= {snap_settle[0], 1'b1};
  end

  assign snap_settled = snap_settle[1];

  assign snap_capture = early_rst_n && snap_settled && snap_req_sync && !snap_ack;

  always_ff @(posedge clk) begin
    if (snap_capture)
      snap_ack <= 1'b1;
    else if (snap_settled && !snap_req_sync)
      snap_ack <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (snap_capture) begin
      held_search     <= status_search;
      held_running    <= !status_idle;
      held_waiting    <= status_pending;
      held_mbist_done <= status_mbist_done;
      held_mbist_fail <= status_mbist_fail;
      held_macro_fail <= mbist_macro_fail;
      held_locks      <= locks;
      held_fines      <= fines;
      held_fine_busy  <= fine_busy_count;
      held_lock_drops <= lock_drops;
      held_fine_drops <= fine_drops;
    end
  end

endmodule
