`timescale 1ns / 1ps

module griffon_bre_commit_cut_tb;

  localparam real CLK_PERIOD = 7.299;
  localparam real CTL_PERIOD = 20.0;

  localparam bit [7:0] COMMIT = 8'h01;
  localparam bit [7:0] FRAME = 8'h02;
  localparam bit [7:0] THRESHOLD = 8'h03;
  localparam bit [7:0] NCO_START = 8'h04;
  localparam bit [7:0] NCO_SPACING = 8'h05;
  localparam bit [7:0] QUANT = 8'h06;
  localparam bit [7:0] UW_I = 8'h07;
  localparam bit [7:0] UW_Q = 8'h08;

  // w_half, slots, threshold, nco_start, nco_spacing, quant, uw_i, uw_q
  localparam int SET_BITS = 8 + 10 + 18 + 32 + 32 + 4 + 32 + 32;
  localparam bit [SET_BITS-1:0] SET_A = {8'h55, 10'h2AA, 18'h2AAAA, 32'hAAAA_AAAA, 32'h5555_5555, 4'hA,
                                         32'hA5A5_A5A5, 32'h5A5A_5A5A};
  localparam bit [SET_BITS-1:0] SET_B = ~SET_A;

  logic        clk = 0;
  logic        rst_n = 0;
  logic        ctl_clk = 0;
  logic        ctl_rst_n = 0;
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

  logic [SET_BITS-1:0] committed;
  logic [SET_BITS-1:0] active;

  string sdf_file;
  real   offsets[$];
  int    errors = 0;
  int    old_kept = 0;
  int    new_taken = 0;
  bit [31:0] unused;

  always #(CLK_PERIOD / 2.0) clk = !clk;

  initial begin
    #3.1;
    forever #(CTL_PERIOD / 2.0) ctl_clk = !ctl_clk;
  end

  griffon_bre dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .ctl_clk   (ctl_clk),
    .ctl_rst_n (ctl_rst_n),
    .smp_i     (8'd0),
    .smp_q     (8'd0),
    .acq_req   (1'b0),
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

  // The committed and active sets, joined to the netlist's flops by the run script
  `include "set_taps.vh"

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

  task automatic write_set(bit [SET_BITS-1:0] set);
    access(1, FRAME, {6'd0, set[SET_BITS-9 -: 10], 7'd0, set[SET_BITS-1 -: 8], 1'b0}, unused);
    access(1, THRESHOLD, {14'd0, set[SET_BITS-19 -: 18]}, unused);
    access(1, NCO_START, set[SET_BITS-37 -: 32], unused);
    access(1, NCO_SPACING, set[SET_BITS-69 -: 32], unused);
    access(1, QUANT, {28'd0, set[SET_BITS-101 -: 4]}, unused);
    access(1, UW_I, set[63:32], unused);
    access(1, UW_Q, set[31:0], unused);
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

  function automatic string set_name(bit [SET_BITS-1:0] values, bit [SET_BITS-1:0] old_set, bit [SET_BITS-1:0] new_set);
    if (values === old_set)
      return "the set before the commit";
    if (values === new_set)
      return "the set written before the commit";
    return $sformatf("neither set (%0d bits differ from the old one, %0d from the new)", $countones(values ^ old_set),
                     $countones(values ^ new_set));
  endfunction

  // COMMIT CUT
  // A commit write is raised for the ctl_clk edge E, and ctl_rst_n falls 'offset' ns before E. After both
  // resets the committed set and the active set must each be one of the two sets, in every bit.
  task automatic cut_commit(int trial, real offset);
    bit [SET_BITS-1:0] old_set = trial % 2 ? SET_B : SET_A;
    bit [SET_BITS-1:0] new_set = trial % 2 ? SET_A : SET_B;
    write_set(old_set);
    access(1, COMMIT, 1, unused);
    wait_commit(2'b01, 2'b00, "the commit");
    write_set(new_set);

    @(negedge ctl_clk);
    cfg_req = 1;
    cfg_we = 1;
    cfg_addr = COMMIT;
    cfg_wdata = 1;
    #(CTL_PERIOD / 2.0 - offset);
    ctl_rst_n = 0;
    @(negedge ctl_clk);
    cfg_req = 0;
    repeat (4) @(negedge ctl_clk);
    ctl_rst_n = 1;
    repeat (12) @(negedge ctl_clk);
    if (committed === old_set)
      old_kept++;
    else if (committed === new_set)
      new_taken++;
    else begin
      $display("ERROR: trial %0d, ctl_rst_n %0.3f ns before the edge: the committed set holds %s", trial, offset,
               set_name(committed, old_set, new_set));
      errors++;
    end

    // rst_n alone: the reload makes the committed set active
    @(negedge clk);
    rst_n = 0;
    repeat (3) @(negedge clk);
    rst_n = 1;
    repeat (4) @(negedge ctl_clk);
    wait_commit(2'b10, 2'b10, "CLK_READY after rst_n");
    if (active !== committed) begin
      $display("ERROR: trial %0d, ctl_rst_n %0.3f ns before the edge: after rst_n the active set holds %s", trial,
               offset, set_name(active, old_set, new_set));
      errors++;
    end
    $display("trial %0d: ctl_rst_n %0.3f ns before the edge, committed set is %s", trial, offset,
             set_name(committed, old_set, new_set));
  endtask

  initial begin
    real first;
    real last;
    real step;
    int trials;
    if (!$value$plusargs("sdf=%s", sdf_file)) begin
      $display("COMMIT CUT FAIL: no +sdf given");
      $finish;
    end
    if (!$value$plusargs("first=%f", first) || !$value$plusargs("last=%f", last) || !$value$plusargs("step=%f", step)
        || step <= 0.0) begin
      $display("COMMIT CUT FAIL: +first, +last and +step give the offsets");
      $finish;
    end
    $sdf_annotate(sdf_file, dut);
    for (real offset = first; offset <= last; offset += step)
      offsets.push_back(offset);

    // power-up
    repeat (4) @(negedge ctl_clk);
    ctl_rst_n = 1;
    rst_n = 1;
    wait_commit(2'b10, 2'b10, "CLK_READY after power-up");

    trials = 0;
    foreach (offsets[k]) begin
      cut_commit(k, offsets[k]);
      trials++;
    end
    $display("%0d trials: old set kept %0d, new set taken %0d, errors %0d", trials, old_kept, new_taken, errors);
    if (errors == 0 && trials == offsets.size() && trials > 0)
      $display("COMMIT CUT PASS");
    else
      $display("COMMIT CUT FAIL");
    $finish;
  end

  initial begin
    #50ms;
    $display("COMMIT CUT FAIL: watchdog");
    $finish;
  end

endmodule
