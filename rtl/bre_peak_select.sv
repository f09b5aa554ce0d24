// Winning branch of each complete window and its threshold test.
module bre_peak_select
  import bre_pkg::*;
#(
  parameter int BRANCHES = 6
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 cancel,
  input  logic [BRANCHES-1:0]                  peak_valid,
  input  logic [BRANCHES-1:0]                  peak_found,
  input  logic [BRANCHES*METRIC_WIDTH-1:0]     peak_metric,
  input  logic [BRANCHES*OFFSET_WIDTH-1:0]     peak_offset,
  input  logic                                 wend_valid,
  input  logic [SLOT_WIDTH-1:0]                wend_slot,
  input  logic [FRAME_WIDTH-1:0]               wend_frame,
  input  logic [8:0]                           wend_base,
  input  logic [METRIC_WIDTH-1:0]              cfg_threshold,
  output logic                                 sel_valid,      // window done, for the history write
  output logic                                 det_valid,
  output logic [BRANCH_WIDTH-1:0]              det_branch,
  output logic [METRIC_WIDTH-1:0]              det_metric,
  output logic [OFFSET_WIDTH-1:0]              det_offset,
  output logic [SLOT_WIDTH-1:0]                det_slot,
  output logic [FRAME_WIDTH-1:0]               det_frame,
  output logic [8:0]                           det_sample
);

  localparam int PAIRS = (BRANCHES + 1) / 2;
  localparam int MATCHES = PAIRS * (PAIRS - 1) / 2;

  typedef struct packed {
    logic                    found;
    logic                    pass;
    logic [METRIC_WIDTH-1:0] metric;
    logic [OFFSET_WIDTH-1:0] offset;
    logic [8:0]              sample;
    logic [BRANCH_WIDTH-1:0] branch;
  } peak_t;

  logic [BRANCHES-1:0]         branch_found;
  logic [PAIRS-1:0]            gather_found;   // pair winners
  logic [PAIRS-1:0]            gather_upper;   // the odd branch of the pair won
  logic [METRIC_WIDTH-1:0]     gather_metric [PAIRS];
  logic [OFFSET_WIDTH-1:0]     gather_offset [PAIRS];
  peak_t [PAIRS-1:0]           pair;
  logic [MATCHES-1:0]          lower_keeps;   // per pair i < j, pair i is not beaten by pair j
  logic [PAIRS-1:0]            chosen;
  peak_t                       best;

  // Index of the match between pairs i < j
  function automatic int match(input int i, input int j);
    return i * PAIRS - i * (i + 1) / 2 + j - i - 1;
  endfunction

  // The higher peak replaces the lower only with a larger metric
  function automatic logic beaten(
    input logic                    lower_found,
    input logic [METRIC_WIDTH-1:0] lower_metric,
    input logic                    higher_found,
    input logic [METRIC_WIDTH-1:0] higher_metric
  );
    return higher_found && (!lower_found || higher_metric > lower_metric);
  endfunction

  // GATHER
  // Neighbouring branches are compared as they are gathered, so that the
  // selection stage only compares the pair winners.
  assign branch_found = peak_valid & peak_found;

  for (genvar k = 0; k < PAIRS; k++) begin : gather
    logic                    upper;
    logic [METRIC_WIDTH-1:0] lower_metric;
    logic [METRIC_WIDTH-1:0] upper_metric;
    logic [OFFSET_WIDTH-1:0] lower_offset;
    logic [OFFSET_WIDTH-1:0] upper_offset;

    assign lower_metric = peak_metric[2*k*METRIC_WIDTH +: METRIC_WIDTH];
    assign lower_offset = peak_offset[2*k*OFFSET_WIDTH +: OFFSET_WIDTH];

    if (2*k + 1 < BRANCHES) begin : both
      assign upper_metric = peak_metric[(2*k+1)*METRIC_WIDTH +: METRIC_WIDTH];
      assign upper_offset = peak_offset[(2*k+1)*OFFSET_WIDTH +: OFFSET_WIDTH];
      assign upper = beaten(branch_found[2*k], lower_metric, branch_found[2*k+1], upper_metric);
    end else begin : single
      assign upper_metric = '0;
      assign upper_offset = '0;
      assign upper = 1'b0;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        gather_found[k] <= 1'b0;
        gather_upper[k] <= 1'b0;
      end else begin
        gather_found[k] <= upper || branch_found[2*k];
        gather_upper[k] <= upper;
      end
    end

    always_ff @(posedge clk) begin
      gather_metric[k] <= upper ? upper_metric : lower_metric;
      gather_offset[k] <= upper ? upper_offset : lower_offset;
    end
  end

  // PAIR WINNERS
  // The threshold test and the buffer sample of every pair winner are
  // formed beside the selection, so that its last stage ends the path.
  for (genvar k = 0; k < PAIRS; k++) begin : pairs
    logic       pass;
    logic [8:0] sample;

    assign pass = gather_metric[k] >= cfg_threshold;
    assign sample = wend_base + gather_offset[k];
    assign pair[k] = {gather_found[k], pass, gather_metric[k], gather_offset[k], sample, BRANCH_WIDTH'(2*k) | BRANCH_WIDTH'(gather_upper[k])};
  end

  // SELECTION
  // The pair winners are compared all against all, and a lower pair, which
  // holds the lower branches, keeps a tie.
  for (genvar i = 0; i < PAIRS; i++) begin : rows
    logic [PAIRS-1:0] keeps;

    for (genvar j = 0; j < PAIRS; j++) begin : columns
      if (i < j) begin : lower
        assign lower_keeps[match(i, j)] = !beaten(pair[i].found, pair[i].metric, pair[j].found, pair[j].metric);
        assign keeps[j] = lower_keeps[match(i, j)];
      end else if (i > j) begin : higher
        assign keeps[j] = !lower_keeps[match(j, i)];
      end else begin : self
        assign keeps[j] = 1'b1;
      end
    end

    assign chosen[i] = &keeps;
  end

  always_comb begin
    best = '0;
    for (int k = 0; k < PAIRS; k++) begin
      best = best | (chosen[k] ? pair[k] : '0);
    end
  end

  // DETECTION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sel_valid <= 1'b0;
      det_valid <= 1'b0;
    end else begin
      sel_valid <= wend_valid && !cancel;
      det_valid <= wend_valid && !cancel && best.found && best.pass;
    end
  end

  // The result holds until the next window ends, which the voter and the
  // lock record rely on in the cycle after det_valid.
  always_ff @(posedge clk) begin
    if (wend_valid) begin
      det_branch <= best.branch;
      det_metric <= best.metric;
      det_offset <= best.offset;
      det_sample <= best.sample;
    end
  end

  // The search control holds the window's slot and frame for the whole next window
  assign det_slot = wend_slot;
  assign det_frame = wend_frame;

endmodule
