// Four-state check that no control output is unknown after reset.
`timescale 1ns/1ps

module griffon_bre_xprop_tb;

  logic clk = 1'b0;
  logic ctl_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ctl_rst_n = 1'b0;
  logic [7:0] smp_i;
  logic [7:0] smp_q;
  logic acq_req = 1'b0;
  logic rec_ready = 1'b1;
  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [7:0] cfg_addr = 8'h00;
  logic [31:0] cfg_wdata = 32'h0;
  logic mbist_en = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = 16'h0;

  wire rec_valid;
  wire [63:0] rec_data;
  wire cfg_ack;
  wire [31:0] cfg_rdata;
  wire mbist_done;
  wire mbist_fail;
  wire [15:0] scan_out;

  integer errors = 0;
  integer cycle;

  always #3.6495 clk = ~clk;
  always #10.0 ctl_clk = ~ctl_clk;

  griffon_bre dut (
    .clk(clk), .rst_n(rst_n), .ctl_clk(ctl_clk), .ctl_rst_n(ctl_rst_n),
    .smp_i(smp_i), .smp_q(smp_q), .acq_req(acq_req),
    .rec_valid(rec_valid), .rec_ready(rec_ready), .rec_data(rec_data),
    .cfg_req(cfg_req), .cfg_we(cfg_we), .cfg_addr(cfg_addr), .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack), .cfg_rdata(cfg_rdata),
    .mbist_en(mbist_en), .mbist_done(mbist_done), .mbist_fail(mbist_fail),
    .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  // RANDOM SAMPLES
  always @(negedge clk) begin
    smp_i <= $random;
    smp_q <= $random;
  end

  task automatic check_controls(input string phase);
    if ($isunknown({rec_valid, cfg_ack, mbist_done, mbist_fail, scan_out})) begin
      $display("XPROP FAIL %s: rec_valid=%b cfg_ack=%b mbist_done=%b mbist_fail=%b scan_out=%b",
               phase, rec_valid, cfg_ack, mbist_done, mbist_fail, scan_out);
      errors = errors + 1;
    end
    if (cfg_ack === 1'b0 && $isunknown(cfg_rdata)) begin
      $display("XPROP FAIL %s: cfg_rdata=%h while cfg_ack is low", phase, cfg_rdata);
      errors = errors + 1;
    end
  endtask

  task automatic register_access(input logic write, input logic [7:0] index, input logic [31:0] data,
                                 output logic [31:0] value);
    @(negedge ctl_clk);
    cfg_we = write;
    cfg_addr = index;
    cfg_wdata = data;
    cfg_req = 1'b1;
    while (cfg_ack !== 1'b1) @(negedge ctl_clk);
    value = cfg_rdata;
    cfg_req = 1'b0;
    while (cfg_ack !== 1'b0) @(negedge ctl_clk);
  endtask

  logic [31:0] readback;

  // RESET, THEN WATCH
  initial begin
    repeat (4) @(posedge ctl_clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge ctl_clk);
    ctl_rst_n = 1'b1;
    for (cycle = 0; cycle < 400; cycle = cycle + 1) begin
      @(negedge clk);
      check_controls("after reset");
    end

    // A search on random samples, with every slot a detection.
    register_access(1'b1, 8'h02, 32'h0004_0080, readback);
    register_access(1'b1, 8'h03, 32'h0, readback);
    register_access(1'b1, 8'h01, 32'h1, readback);
    readback = 32'h1;
    while (readback[0] !== 1'b0) register_access(1'b0, 8'h01, 32'h0, readback);
    @(negedge clk);
    acq_req = 1'b1;
    for (cycle = 0; cycle < 2000; cycle = cycle + 1) begin
      @(negedge clk);
      check_controls("during search");
    end

    if (errors == 0) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL %0d", errors);
    end
    $finish;
  end

endmodule
