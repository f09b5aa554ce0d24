// Scan shift through every chain of a griffon_bre netlist.
`timescale 1ns/1ps

module griffon_bre_scan_tb;

  localparam int CHAINS = 16;
  localparam int CTL_CHAIN = 15;     // the one chain on ctl_clk
  localparam int MAX_CYCLES = 8192;

  logic clk = 1'b0;
  logic ctl_clk = 1'b0;
  logic [15:0] scan_in = 16'h0;

  wire rec_valid;
  wire [63:0] rec_data;
  wire cfg_ack;
  wire [31:0] cfg_rdata;
  wire mbist_done;
  wire mbist_fail;
  wire [15:0] scan_out;

  int expected [CHAINS];
  int measured [CHAINS];
  int cycles [CHAINS];
  logic pattern [CHAINS][MAX_CYCLES];
  logic observed [CHAINS][MAX_CYCLES];

  // Resets stay released, so test_mode holds every flop out of reset during the shift
  griffon_bre dut (
    .clk(clk), .rst_n(1'b1), .ctl_clk(ctl_clk), .ctl_rst_n(1'b1),
    .smp_i(8'h0), .smp_q(8'h0), .acq_req(1'b0),
    .rec_valid(rec_valid), .rec_ready(1'b1), .rec_data(rec_data),
    .cfg_req(1'b0), .cfg_we(1'b0), .cfg_addr(8'h0), .cfg_wdata(32'h0),
    .cfg_ack(cfg_ack), .cfg_rdata(cfg_rdata),
    .mbist_en(1'b0), .mbist_done(mbist_done), .mbist_fail(mbist_fail),
    .test_mode(1'b1), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

  // SHIFT
  // Each chain gets zeros until its clock's longest chain is full, a single one that
  // measures the length, and random bits that must come out after exactly that length.
  task automatic shift(input bit on_ctl_clk);
    int flush = 16;
    int length;
    logic idle;
    int mismatches;
    int unknown;
    string clock = on_ctl_clk ? "ctl_clk" : "clk";
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ((chain == CTL_CHAIN) == on_ctl_clk && expected[chain] + 16 > flush) begin
        flush = expected[chain] + 16;
      end
    end
    length = 2 * flush + 1;
    if (length > MAX_CYCLES) begin
      $display("chains too long to shift, %0d cycles", length);
      $finish;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if ((chain == CTL_CHAIN) != on_ctl_clk) continue;
      cycles[chain] = length;
      for (int cycle = 0; cycle < length; cycle++) begin
        pattern[chain][cycle] = cycle < flush ? 1'b0 : cycle == flush ? 1'b1 : $urandom;
      end
    end

    for (int cycle = 0; cycle < length; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if ((chain == CTL_CHAIN) == on_ctl_clk) scan_in[chain] = pattern[chain][cycle];
      end
      #20;
      if (on_ctl_clk) ctl_clk = 1'b1;
      else clk = 1'b1;
      #20;
      if (on_ctl_clk) ctl_clk = 1'b0;
      else clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if ((chain == CTL_CHAIN) == on_ctl_clk) observed[chain][cycle] = scan_out[chain];
      end
    end

    // MEASURE AND COMPARE
    // The chain's output after the flush is its idle level, and the first change is the one.
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ((chain == CTL_CHAIN) != on_ctl_clk) continue;
      mismatches = 0;
      unknown = 0;
      idle = observed[chain][flush - 1];
      measured[chain] = 0;
      for (int cycle = flush; cycle < length && measured[chain] == 0; cycle++) begin
        if (observed[chain][cycle] !== idle) measured[chain] = cycle - flush + 1;
      end
      for (int cycle = flush - 1; cycle < length; cycle++) begin
        if (observed[chain][cycle] !== 1'b0 && observed[chain][cycle] !== 1'b1) unknown++;
        else if (measured[chain] == 0 || observed[chain][cycle] !== (pattern[chain][cycle - measured[chain] + 1] ^ idle)) mismatches++;
      end
      if (measured[chain] == expected[chain] && expected[chain] > 0 && mismatches == 0 && unknown == 0) begin
        $display("chain %0d %s length %0d PASS", chain, clock, measured[chain]);
      end else begin
        $display("chain %0d %s length %0d FAIL expected %0d, %0d mismatches, %0d unknown",
                 chain, clock, measured[chain], expected[chain], mismatches, unknown);
      end
    end
  endtask

  initial begin
    int length;
    for (int chain = 0; chain < CHAINS; chain++) begin
      expected[chain] = $value$plusargs($sformatf("length%0d=%%d", chain), length) ? length : 0;
    end

    // The main clock idles while ctl_clk shifts and the other way round, so a flop on the
    // wrong clock stops its chain.
    shift(1'b0);
    shift(1'b1);
    $finish;
  end

endmodule
