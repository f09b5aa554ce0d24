// Widths, record kinds and packing shared by the Griffon-BRE units.
package bre_pkg;

  // WIDTHS
  localparam int METRIC_WIDTH = 18;
  localparam int OFFSET_WIDTH = 9;
  localparam int SLOT_WIDTH = 9;
  localparam int FRAME_WIDTH = 13;
  localparam int SEARCH_WIDTH = 6;
  localparam int BRANCH_WIDTH = 3;
  localparam int RECORD_WIDTH = 64;
  localparam int ENTRY_WIDTH = 32;

  // RECORD KINDS
  localparam logic [1:0] KIND_LOCK = 2'b01;
  localparam logic [1:0] KIND_FINE = 2'b10;

  // LOCK RECORD
  function automatic logic [RECORD_WIDTH-1:0] pack_lock_record(
    input logic [SEARCH_WIDTH-1:0] search,
    input logic [SLOT_WIDTH-1:0]   slot,
    input logic [OFFSET_WIDTH-1:0] offset,
    input logic [BRANCH_WIDTH-1:0] branch,
    input logic                    locked,
    input logic [2:0]              votes,
    input logic [FRAME_WIDTH-1:0]  frame,
    input logic [METRIC_WIDTH-1:0] metric
  );
    return {KIND_LOCK, search, slot, offset, branch, locked, votes, frame, metric};
  endfunction

  // FINE RECORD
  function automatic logic [RECORD_WIDTH-1:0] pack_fine_record(
    input logic [SEARCH_WIDTH-1:0] search,
    input logic [SLOT_WIDTH-1:0]   slot,
    input logic [OFFSET_WIDTH-1:0] offset,
    input logic [BRANCH_WIDTH-1:0] branch,
    input logic [7:0]              timing,
    input logic [11:0]             frequency,
    input logic [11:0]             phase,
    input logic [2:0]              frame
  );
    return {KIND_FINE, search, slot, offset, branch, timing, frequency, phase, frame};
  endfunction

  // HISTORY ENTRY
  localparam int ENTRY_VALID = 31;
  localparam int ENTRY_BRANCH = 28;   // lowest bit of the field
  localparam int ENTRY_OFFSET = 19;

  function automatic logic [ENTRY_WIDTH-1:0] pack_history_entry(
    input logic                    valid,
    input logic [BRANCH_WIDTH-1:0] branch,
    input logic [OFFSET_WIDTH-1:0] offset,
    input logic [METRIC_WIDTH-1:0] metric
  );
    return {valid, branch, offset, 1'b0, metric};
  endfunction

endpackage
