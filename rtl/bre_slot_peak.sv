// Best peak candidate of each slot window in one branch.
module bre_slot_peak (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [17:0] metric,
  input  logic        win_valid,
  input  logic        win_first,
  input  logic        win_last,
  input  logic [8:0]  win_offset,
  output logic        peak_valid,
  output logic        peak_found,
  output logic [17:0] peak_metric,
  output logic [8:0]  peak_offset
);

  logic        valid_metric;   // window control aligned with the metric
  logic        first_metric;
  logic        last_metric;
  logic [8:0]  offset_metric;
  logic        valid_test;     // window control aligned with the test
  logic        first_test;
  logic        last_test;
  logic [8:0]  offset_test;
  logic [17:0] metric_test;    // M(n) while M(n + 1) is on metric
  logic        rising;         // M(n) > M(n - 1)
  logic        beats;          // M(n) above the slot's best so far
  logic        candidate;
  logic        held;
  logic        take;

  // WINDOW CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_metric <= 1'b0;
      first_metric <= 1'b0;
      last_metric <= 1'b0;
      valid_test <= 1'b0;
      first_test <= 1'b0;
      last_test <= 1'b0;
    end else begin
      valid_metric <= win_valid;
      first_metric <= win_first;
      last_metric <= win_last;
      valid_test <= valid_metric;
      first_test <= first_metric;
      last_test <= last_metric;
    end
  end

  always_ff @(posedge clk) begin
    offset_metric <= win_offset;
    offset_test <= offset_metric;
  end

  // EARLY COMPARES
  // Both compares are made a cycle ahead of the test, so beats sees the best
  // from before sample n - 1. That is the current best whenever n is a
  // candidate, because n - 1 cannot be a candidate as well.
  always_ff @(posedge clk) begin
    metric_test <= metric;
    rising <= metric > metric_test;
    beats <= metric > peak_metric;
  end

  // NEIGHBOUR TEST AND BEST
  assign candidate = valid_test && rising && metric_test >= metric;
  assign held = peak_found && !first_test;
  assign take = candidate && (!held || beats);

  // The slot result stays in these registers for the cycle after the
  // window's last test, which is the cycle of peak_valid.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_valid <= 1'b0;
      peak_found <= 1'b0;
      peak_metric <= '0;
      peak_offset <= '0;
    end else begin
      peak_valid <= valid_test && last_test;
      peak_found <= take || held;
      if (take) begin
        peak_metric <= metric_test;
        peak_offset <= offset_test;
      end
    end
  end

endmodule
