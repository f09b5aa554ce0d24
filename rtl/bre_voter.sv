// Vote of a detection against the prefetched history and its lock record.
module bre_voter
  import bre_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       cancel,
  input  logic [8:0]                 cfg_w,
  input  logic [SEARCH_WIDTH-1:0]    search_num,

  // DETECTION
  input  logic                       det_valid,
  input  logic [BRANCH_WIDTH-1:0]    det_branch,
  input  logic [METRIC_WIDTH-1:0]    det_metric,
  input  logic [OFFSET_WIDTH-1:0]    det_offset,
  input  logic [SLOT_WIDTH-1:0]      det_slot,
  input  logic [FRAME_WIDTH-1:0]     det_frame,

  // HISTORY, INDEX 0 IS LAG 1
  input  logic [2:0]                 prev_valid,
  input  logic [3*BRANCH_WIDTH-1:0]  prev_branch,
  input  logic [2:0]                 prev_at_last,
  input  logic [2:0]                 prev_at_second_last,
  input  logic [2:0]                 same_valid,
  input  logic [3*BRANCH_WIDTH-1:0]  same_branch,
  input  logic [3*OFFSET_WIDTH-1:0]  same_offset,
  input  logic [2:0]                 next_valid,
  input  logic [3*BRANCH_WIDTH-1:0]  next_branch,
  input  logic [2:0]                 next_at_first,
  input  logic [2:0]                 next_at_second,

  output logic                       lock_valid,
  output logic [RECORD_WIDTH-1:0]    lock_record
);

  logic [8:0] w_last;
  logic       at_first;
  logic       at_second;
  logic       at_second_last;
  logic       at_last;
  logic [2:0] lag_match;
  logic [1:0] match_count;
  logic [2:0] votes;
  logic       locked;

  function automatic logic branch_near(input logic [BRANCH_WIDTH-1:0] entry, input logic [BRANCH_WIDTH-1:0] peak);
    logic signed [BRANCH_WIDTH:0] distance;
    distance = $signed({1'b0, entry}) - $signed({1'b0, peak});
    return distance >= -1 && distance <= 1;
  endfunction

  // OFFSETS AT THE SLOT EDGES
  assign w_last = cfg_w - 1'b1;
  assign at_first = det_offset == '0;
  assign at_second = det_offset == 9'd1;
  assign at_second_last = det_offset == w_last - 1'b1;
  assign at_last = det_offset == w_last;

  // MATCH PER LAG
  // The entry position minus the lagged peak position is e - o in the same
  // slot, e - o - W in the slot before and e - o + W in the slot after.
  for (genvar lag = 0; lag < 3; lag++) begin : lags
    logic signed [OFFSET_WIDTH:0] same_distance;
    logic                         same_match;
    logic                         prev_match;
    logic                         next_match;

    assign same_distance = $signed({1'b0, same_offset[lag*OFFSET_WIDTH +: OFFSET_WIDTH]}) - $signed({1'b0, det_offset});

    assign same_match = same_valid[lag]
                        && same_distance >= -2 && same_distance <= 2
                        && branch_near(same_branch[lag*BRANCH_WIDTH +: BRANCH_WIDTH], det_branch);
    assign prev_match = prev_valid[lag]
                        && ((at_first && (prev_at_last[lag] || prev_at_second_last[lag]))
                            || (at_second && prev_at_last[lag]))
                        && branch_near(prev_branch[lag*BRANCH_WIDTH +: BRANCH_WIDTH], det_branch);
    assign next_match = next_valid[lag]
                        && ((next_at_first[lag] && (at_last || at_second_last))
                            || (next_at_second[lag] && at_last))
                        && branch_near(next_branch[lag*BRANCH_WIDTH +: BRANCH_WIDTH], det_branch);

    assign lag_match[lag] = same_match || prev_match || next_match;
  end

  assign match_count = 2'(lag_match[0]) + 2'(lag_match[1]) + 2'(lag_match[2]);

  // VOTE REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_valid <= 1'b0;
      votes <= 3'd1;
      locked <= 1'b0;
    end else begin
      lock_valid <= det_valid && !cancel;
      if (det_valid) begin
        votes <= 3'(match_count) + 3'd1;
        locked <= match_count[1];
      end
    end
  end

  // The detection fields hold until the next window ends
  assign lock_record = pack_lock_record(search_num, det_slot, det_offset, det_branch, locked,
                                        votes, det_frame, det_metric);

endmodule
