`timescale 1ns / 1ps

// Snapshot cut: rst_n falls a given time before the clk edge at which the clk domain loads its held copy of
// the snapshot, and registers 0x10 to 0x15 read during the reset must hold one state of the clk domain in
// every bit: the state before the reset, or all cleared. The state before each cut: one search of 832 cycles
// at W 128, S 4 and THRESHOLD 0 with full-scale random samples, then 62 short searches, engine idle.
module griffon_bre_snapshot_cut_tb;

  localparam real CLK_PERIOD = 7.299;
  localparam real CTL_PERIOD = 20.0;

  localparam bit [7:0] COMMIT = 8'h01;
  localparam bit [7:0] FRAME = 8'h02;
  localparam bit [7:0] THRESHOLD = 8'h03;
  localparam bit [7:0] ENGINE = 8'h10;

  localparam int LONG_SEARCH = 832;
  localparam int SHORT_SEARCHES = 62;

  logic        clk = 0;
  logic        rst_n = 0;
  logic        ctl_clk = 0;
  logic        ctl_rst_n = 0;
  logic [7:0]  smp_i = 0;
  logic [7:0]  smp_q = 0;
  logic        acq_req = 0;
  logic        cfg_req = 0;
  logic        cfg_we = 0;
  logic [7:0]  cfg_addr = 0;
  logic [31:0] cfg_wdata = 0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        rec_valid;
  logic [63:0] rec_data;
  logic        mbist_done;
  logic        mbist_fail;
  logic [15:0] scan_out;

  // The snapshot request's synchronizer in the clk domain, joined to the netlist by the run script
  logic snap_first;
  logic snap_sync;

  string sdf_file;
  real   offsets[$];
  int    errors = 0;
  int    old_kept = 0;
  int    cleared = 0;
  int    records = 0;
  bit [31:0] unused;

  always #(CLK_PERIOD / 2.0) clk = !clk;

  initial begin
    #3.1;
    forever #(CTL_PERIOD / 2.0) ctl_clk = !ctl_clk;
  end

  // Full-scale random samples throughout
  always @(negedge clk) begin
    smp_i <= $urandom;
    smp_q <= $urandom;
  end

  always @(posedge clk)
    if (rec_valid === 1'b1)
      records++;

  griffon_bre dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .ctl_clk   (ctl_clk),
    .ctl_rst_n (ctl_rst_n),
    .smp_i     (smp_i),
    .smp_q     (smp_q),
    .acq_req   (acq_req),
    .rec_valid (rec_valid),
    .rec_ready (1'b1),
    .rec_data  (rec_data),
    .cfg_req   (cfg_req),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .mbist_en  (1'b0),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (16'd0),
    .scan_out  (scan_out)
  );

  `include "snap_taps.vh"

  // REGISTER PORT
  task automatic access(bit we, bit [7:0] addr, bit [31:0] wdata, output bit [31:0] rdata);
    int waited = 0;
    @(negedge ctl_clk);
    cfg_req = 1;
    cfg_we = we;
    cfg_addr = addr;
    cfg_wdata = wdata;
    do begin
      @(negedge ctl_clk);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < 100);
    if (cfg_ack !== 1'b1) begin
      $display("ERROR: no cfg_ack for address %h", addr);
      errors++;
    end
    rdata = cfg_rdata;
    cfg_req = 0;
    waited = 0;
    while (cfg_ack !== 1'b0 && waited < 100) begin
      @(negedge ctl_clk);
      waited++;
    end
  endtask

  // Polls COMMIT until its bits under the mask read the value
  task automatic wait_commit(bit [1:0] mask, bit [1:0] value, string what);
    bit [31:0] data;
    int polls = 0;
    do begin
      access(0, COMMIT, 0, data);
      polls++;
    end while ((data[1:0] & mask) != value && polls < 200);
    if ((data[1:0] & mask) != value) begin
      $display("ERROR: COMMIT reads %h while waiting for %s", data, what);
      errors++;
    end
  endtask

  task automatic read_snapshot(output bit [191:0] values);
    bit [31:0] data;
    for (int k = 0; k < 6; k++) begin
      access(0, ENGINE + 8'(k), 0, data);
      values[32 * k +: 32] = data;
    end
  endtask

  function automatic string show(bit [191:0] values);
    string names[6] = '{"ENGINE", "LOCKS", "FINES", "FINE_BUSY", "LOCK_DROPS", "FINE_DROPS"};
    string text = "";
    for (int k = 0; k < 6; k++)
      text = {text, $sformatf("%s%s %h", k ? ", " : "", names[k], values[32 * k +: 32])};
    return text;
  endfunction

  // STATE
  // One search of 832 cycles and its drain, then 62 short searches (3 cycles high, 2 low), then idle
  task automatic make_state(int trial, output bit [191:0] old_state);
    int first_records = records;
    int polls = 0;
    bit [31:0] engine;
    @(negedge clk);
    acq_req = 1;
    repeat (LONG_SEARCH) @(negedge clk);
    acq_req = 0;
    // The engine drains: ENGINE's running bit reads 0 in a refresh taken after the fall
    repeat (100) @(negedge clk);
    do begin
      access(0, ENGINE, 0, engine);
      polls++;
    end while (engine[8] !== 1'b0 && polls < 100);
    if (engine[8] !== 1'b0) begin
      $display("ERROR: trial %0d: the engine does not drain after the first search", trial);
      errors++;
    end
    polls = 0;
    for (int k = 0; k < SHORT_SEARCHES; k++) begin
      acq_req = 1;
      repeat (3) @(negedge clk);
      acq_req = 0;
      repeat (2) @(negedge clk);
    end
    // Idle once ENGINE's running bit reads 0 in a refresh taken after the last search
    repeat (400) @(negedge clk);
    do begin
      read_snapshot(old_state);
      polls++;
    end while (old_state[8] !== 1'b0 && polls < 20);
    $display("trial %0d: %0d records, state before the cut: %s", trial, records - first_records, show(old_state));
    if (old_state[5:0] != 6'(1 + SHORT_SEARCHES) || old_state[8] || old_state[63:32] == 0 || old_state[95:64] == 0) begin
      $display("ERROR: trial %0d: the state before the cut is not that of the example (search 63, idle, locks and fines counted)", trial);
      errors++;
    end
  endtask

  // SNAPSHOT CUT
  // At a clk pin edge where the synchronizer's first stage holds 1 and its output 0, the output is 1 and the
  // acknowledge 0 after the next edge E, which is the capture edge; rst_n falls 'offset' ns before E.
  task automatic cut_snapshot(int trial, real offset);
    bit [191:0] old_state;   // registers 0x10 to 0x15 from bit 0 up
    bit [191:0] during;
    bit [191:0] again;
    bit        found = 0;
    make_state(trial, old_state);

    repeat (200) begin
      @(posedge clk);
      if (snap_first === 1'b1 && snap_sync === 1'b0) begin
        found = 1;
        break;
      end
    end
    if (!found) begin
      $display("ERROR: trial %0d: no snapshot capture edge found", trial);
      errors++;
    end else begin
      #(CLK_PERIOD - offset);
      rst_n = 0;
    end

    // Reads while the clk domain is in reset, after the ctl_clk side has had time to take the copy
    repeat (20) @(negedge ctl_clk);
    read_snapshot(during);
    read_snapshot(again);
    if (during !== again) begin
      $display("ERROR: trial %0d, rst_n %0.3f ns before the edge: the snapshot changed during the reset: %s, then %s",
               trial, offset, show(during), show(again));
      errors++;
    end
    if (during === old_state) begin
      old_kept++;
      $display("trial %0d: rst_n %0.3f ns before the edge, reads during the reset hold the state before it", trial, offset);
    end else if (during === '0) begin
      cleared++;
      $display("trial %0d: rst_n %0.3f ns before the edge, reads during the reset are all cleared", trial, offset);
    end else begin
      $display("ERROR: trial %0d, rst_n %0.3f ns before the edge: reads during the reset give %s, a mix of the state before (%s) and the cleared one",
               trial, offset, show(during), show(old_state));
      errors++;
    end

    repeat (3) @(negedge clk);
    rst_n = 1;
    repeat (4) @(negedge ctl_clk);
    wait_commit(2'b10, 2'b10, "CLK_READY after rst_n");
  endtask

  initial begin
    real first;
    real last;
    real step;
    int trials;
    if (!$value$plusargs("sdf=%s", sdf_file)) begin
      $display("SNAPSHOT CUT FAIL: no +sdf given");
      $finish;
    end
    if (!$value$plusargs("first=%f", first) || !$value$plusargs("last=%f", last) || !$value$plusargs("step=%f", step)
        || step <= 0.0 || first <= -CLK_PERIOD / 2.0 || last >= CLK_PERIOD) begin
      $display("SNAPSHOT CUT FAIL: +first, +last and +step give the offsets, from above minus half the clk period to below the period");
      $finish;
    end
    $sdf_annotate(sdf_file, dut);
    for (real offset = first; offset <= last; offset += step)
      offsets.push_back(offset);

    // power-up, then W 128, S 4 and THRESHOLD 0, committed
    repeat (4) @(negedge ctl_clk);
    ctl_rst_n = 1;
    rst_n = 1;
    wait_commit(2'b10, 2'b10, "CLK_READY after power-up");
    access(1, FRAME, {6'd0, 10'd4, 7'd0, 8'd64, 1'b0}, unused);
    access(1, THRESHOLD, 0, unused);
    access(1, COMMIT, 1, unused);
    wait_commit(2'b01, 2'b00, "the commit");

    trials = 0;
    foreach (offsets[k]) begin
      cut_snapshot(k, offsets[k]);
      trials++;
    end
    $display("%0d trials: state before the reset kept %0d, cleared %0d, errors %0d", trials, old_kept, cleared, errors);
    if (errors == 0 && trials == offsets.size() && trials > 0)
      $display("SNAPSHOT CUT PASS");
    else
      $display("SNAPSHOT CUT FAIL");
    $finish;
  end

  initial begin
    #200ms;
    $display("SNAPSHOT CUT FAIL: watchdog");
    $finish;
  end

endmodule
