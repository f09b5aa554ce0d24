// Search start, restart and drain, and the window positions of the search.
module bre_search_ctrl
  import bre_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    clocked_rst_n,   // clk reset asserted at a clock edge
  input  logic                    acq_q,           // pin register
  input  logic                    mbist_q,         // pin register
  input  logic                    ready,
  input  logic                    det_valid,
  input  logic                    fine_valid,
  input  logic                    fine_busy,
  input  logic [8:0]              cfg_w,
  input  logic [9:0]              cfg_s,
  output logic                    start,
  output logic                    restart,
  output logic                    cancel,
  output logic                    idle,
  output logic [SEARCH_WIDTH-1:0] search_num,
  output logic                    status_idle,     // copies for the snapshot, on the clocked reset
  output logic [SEARCH_WIDTH-1:0] status_search,
  output logic                    win_valid,
  output logic                    win_first,
  output logic                    win_last,
  output logic [OFFSET_WIDTH-1:0] win_offset,
  output logic [SLOT_WIDTH-1:0]   win_slot,
  output logic [1:0]              win_macro,           // frame modulo 4, for the history
  output logic [2:0]              win_history_depth,   // earlier frames of the search, at most 4
  output logic                    wend_valid,
  output logic [SLOT_WIDTH-1:0]   wend_slot,
  output logic [FRAME_WIDTH-1:0]  wend_frame,
  output logic [8:0]              wend_base
);

  // Position 0 is sample 64, and its window control is due 7 cycles after
  // the sample is on the pins. The count runs from 0 in the cycle of sample 0.
  localparam logic [6:0] WARMUP_LAST = 7'd70;
  localparam logic [8:0] FIRST_BASE = 9'd64;

  // The detection of the last complete window reaches the fine estimator at
  // most 9 cycles after the fall is seen on acq_q. The count outlasts that,
  // and the fine estimates in flight cover the rest of the drain.
  localparam logic [3:0] DRAIN_CYCLES = 4'd12;

  logic                   acq_prev;
  logic                   mbist_prev;
  logic                   stop;
  logic                   started;        // start of the cycle before
  logic                   alive;          // every sample so far taken with acq_req high
  logic [2:0]             alive_delay;
  logic                   warming;
  logic [6:0]             warmup_count;
  logic                   warmup_done;
  logic [3:0]             drain_count;
  logic [1:0]             fine_pending;   // detections without a fine record or busy pulse yet
  logic                   next_idle;
  logic                   positions_next;
  logic [7:0]             w_last_pair;
  logic                   offset_at_end;
  logic                   offset_before_end;
  logic                   slot_at_end;
  logic [8:0]             win_base;
  logic [FRAME_WIDTH-1:0] win_frame;
  logic [2:0]             end_delay;

  // EDGE DETECTION
  // start stays one gate on registers and serves only the units that act at
  // the edge itself. restart and cancel reach every unit, so they are
  // registered and follow start or the first mbist_q by one cycle. Each unit
  // drops the old work that arrives in that cycle.
  assign start = acq_q && !acq_prev && ready && !mbist_q;
  assign stop = mbist_q && !mbist_prev;

  // The previous value is held at 0 until ready and follows acq_q otherwise,
  // also during BIST, so that a search after BIST needs a new rising edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acq_prev <= 1'b0;
      mbist_prev <= 1'b0;
      started <= 1'b0;
      restart <= 1'b0;
      cancel <= 1'b0;
    end else begin
      acq_prev <= acq_q && ready;
      mbist_prev <= mbist_q;
      started <= start;
      restart <= start && !idle;
      cancel <= (start && !idle) || stop;
    end
  end

  // SEARCH NUMBER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_num <= '0;
    end else if (started) begin
      search_num <= search_num + 1'b1;
    end
  end

  // STATUS COPIES
  // The snapshot's held copy loads from registers that change only at clock edges, so idle and the search
  // number have copies on the clocked reset. They equal the originals except from the first edge after rst_n
  // falls until the clocked reset has cleared them.
  always_ff @(posedge clk or negedge clocked_rst_n) begin
    if (!clocked_rst_n) begin
      status_search <= '0;
      status_idle <= 1'b1;
    end else begin
      if (started)
        status_search <= search_num + 1'b1;
      status_idle <= next_idle;
    end
  end

  // SEARCH STATE
  // alive_delay[2] in the cycle ahead of a position's window control tells
  // that the position's sample and the one after it were taken.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alive <= 1'b0;
      alive_delay <= '0;
    end else begin
      alive <= start || (alive && acq_q && !stop);
      alive_delay <= {alive_delay[1:0], alive};
    end
  end

  assign warmup_done = warming && warmup_count == WARMUP_LAST;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      warming <= 1'b0;
      warmup_count <= '0;
    end else if (start) begin
      warming <= 1'b1;
      warmup_count <= '0;
    end else if (stop || warmup_done) begin
      warming <= 1'b0;
    end else if (warming) begin
      warmup_count <= warmup_count + 1'b1;
    end
  end

  // DRAIN AND IDLE
  // Every detection ends in one fine record or one busy pulse. The estimator
  // drops all its work on cancel.
  assign next_idle = !start && !alive && drain_count == '0 && fine_pending == '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fine_pending <= '0;
    end else if (cancel) begin
      fine_pending <= '0;
    end else begin
      fine_pending <= fine_pending + 2'(det_valid) - 2'(fine_valid) - 2'(fine_busy);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_count <= '0;
      idle <= 1'b1;
    end else begin
      if (stop) begin
        drain_count <= '0;
      end else if (alive) begin
        drain_count <= DRAIN_CYCLES;
      end else if (drain_count != '0) begin
        drain_count <= drain_count - 1'b1;
      end
      idle <= next_idle;
    end
  end

  // POSITION COUNTERS
  assign positions_next = (win_valid || warmup_done) && alive_delay[2] && !cancel;

  // W is even, so W-2 and W-1 share their upper bits
  assign w_last_pair = cfg_w[8:1] - 1'b1;
  assign offset_at_end = win_offset[8:1] == w_last_pair && win_offset[0];
  assign offset_before_end = win_offset[8:1] == w_last_pair && !win_offset[0];
  assign slot_at_end = {1'b0, win_slot} == cfg_s - 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_valid <= 1'b0;
      win_first <= 1'b0;
      win_last <= 1'b0;
    end else begin
      win_valid <= positions_next;
      win_first <= positions_next && (warmup_done || offset_at_end);
      win_last <= positions_next && win_valid && offset_before_end;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_offset <= '0;
      win_slot <= '0;
      win_frame <= '0;
      win_history_depth <= '0;
      win_base <= '0;
    end else if (warmup_done) begin
      win_offset <= '0;
      win_slot <= '0;
      win_frame <= '0;
      win_history_depth <= '0;
      win_base <= FIRST_BASE;
    end else if (win_valid) begin
      if (offset_at_end) begin
        win_offset <= '0;
        win_base <= win_base + cfg_w;
        if (slot_at_end) begin
          win_slot <= '0;
          win_frame <= win_frame + 1'b1;
          if (!win_history_depth[2]) begin
            win_history_depth <= win_history_depth + 1'b1;
          end
        end else begin
          win_slot <= win_slot + 1'b1;
        end
      end else begin
        win_offset <= win_offset + 1'b1;
      end
    end
  end

  assign win_macro = win_frame[1:0];

  // WINDOW END
  // The slot, frame and base of a complete window are held from the cycle
  // after its last position until the next window ends.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_delay <= '0;
      wend_valid <= 1'b0;
    end else if (cancel) begin
      end_delay <= '0;
      wend_valid <= 1'b0;
    end else begin
      end_delay <= {end_delay[1:0], win_last};
      wend_valid <= end_delay[2];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wend_slot <= '0;
      wend_frame <= '0;
      wend_base <= '0;
    end else if (win_last) begin
      wend_slot <= win_slot;
      wend_frame <= win_frame;
      wend_base <= win_base;
    end
  end

endmodule
