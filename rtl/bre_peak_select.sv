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

  logic [BRANCHES-1:0]         gather_found;
  logic [METRIC_WIDTH-1:0]     gather_metric [BRANCHES];
  logic [OFFSET_WIDTH-1:0]     gather_offset [BRANCHES];
  peak_t [2*PAIRS-1:0]         leaf;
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
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gather_found <= '0;
    end else begin
      gather_found <= peak_valid & peak_found;
    end
  end

  for (genvar k = 0; k < BRANCHES; k++) begin : gather
    always_ff @(posedge clk) begin
      gather_metric[k] <= peak_metric[k*METRIC_WIDTH +: METRIC_WIDTH];
      gather_offset[k] <= peak_offset[k*OFFSET_WIDTH +: OFFSET_WIDTH];
    end
  end

  // LEAVES
  // The threshold test and the buffer sample of every branch are formed
  // beside the selection, so that its last stage ends the path.
  for (genvar k = 0; k < 2*PAIRS; k++) begin : leaves
    if (k < BRANCHES) begin : used
      logic       pass;
      logic [8:0] sample;

      assign pass = gather_metric[k] >= cfg_threshold;
      assign sample = wend_base + gather_offset[k];
      assign leaf[k] = {gather_found[k], pass, gather_metric[k], gather_offset[k], sample, BRANCH_WIDTH'(k)};
    end else begin : unused
      assign leaf[k] = '0;
    end
  end

  // SELECTION
  // Neighbouring branches are paired first. The pair winners are then
  // compared all against all, and a lower pair, which holds the lower
  // branches, keeps a tie.
  for (genvar k = 0; k < PAIRS; k++) begin : pairs
    assign pair[k] = beaten(leaf[2*k].found, leaf[2*k].metric, leaf[2*k+1].found, leaf[2*k+1].metric)
                     ? leaf[2*k+1] : leaf[2*k];
  end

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
