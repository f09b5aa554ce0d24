// Four-frame peak history in SRAM and its prefetch for the vote of the open slot.
module bre_history
  import bre_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       func_block,
  input  logic [8:0]                 cfg_w,
  input  logic [9:0]                 cfg_s,

  // OPEN WINDOW
  input  logic                       win_first,
  input  logic [SLOT_WIDTH-1:0]      win_slot,
  input  logic [1:0]                 win_macro,           // frame modulo 4
  input  logic [2:0]                 win_history_depth,

  // WRITE OF THE ENDED WINDOW
  input  logic                       cancel,
  input  logic                       sel_valid,
  input  logic                       det_valid,
  input  logic [BRANCH_WIDTH-1:0]    det_branch,
  input  logic [OFFSET_WIDTH-1:0]    det_offset,
  input  logic [METRIC_WIDTH-1:0]    det_metric,
  input  logic [SLOT_WIDTH-1:0]      det_slot,
  input  logic [1:0]                 det_macro,

  // ENTRIES FOR THE VOTE, INDEX 0 IS LAG 1
  output logic [2:0]                 prev_valid,          // slot before, across the frame edge
  output logic [3*BRANCH_WIDTH-1:0]  prev_branch,
  output logic [2:0]                 prev_at_last,        // offset W-1
  output logic [2:0]                 prev_at_second_last, // offset W-2
  output logic [2:0]                 same_valid,
  output logic [3*BRANCH_WIDTH-1:0]  same_branch,
  output logic [3*OFFSET_WIDTH-1:0]  same_offset,
  output logic [2:0]                 next_valid,          // slot after, across the frame edge
  output logic [3*BRANCH_WIDTH-1:0]  next_branch,
  output logic [2:0]                 next_at_first,       // offset 0
  output logic [2:0]                 next_at_second,      // offset 1

  // BIST
  input  logic                       bist_en,
  input  logic                       bist_men,
  input  logic                       bist_wen,
  input  logic                       bist_ren,
  input  logic [7:0]                 bist_addr,
  input  logic                       bist_din_even,
  input  logic                       bist_din_odd,
  input  logic                       bist_cmp,
  input  logic                       bist_exp_even,
  input  logic                       bist_exp_odd,
  input  logic                       bist_clear,
  output logic [3:0]                 bist_fail
);

  // Steps count from the cycle after win_first. Step 1 registers the
  // neighbour slots and macro selects of the open slot. The ended window's write
  // reaches the macros in step 5, the reads follow in steps 6 to 8, and
  // their data leaves the capture registers in steps 8 to 10, after the
  // vote of the ended window.
  localparam logic [3:0] STEP_PLAN = 4'd1;
  localparam logic [3:0] STEP_READ_PREV = 4'd5;   // request cycles, one ahead of the macros
  localparam logic [3:0] STEP_READ_NEXT = 4'd6;
  localparam logic [3:0] STEP_READ_SAME = 4'd7;
  localparam logic [3:0] STEP_LOAD_PREV = 4'd8;
  localparam logic [3:0] STEP_LOAD_NEXT = 4'd9;
  localparam logic [3:0] STEP_LOAD_SAME = 4'd10;

  logic [3:0]              step;
  logic [SLOT_WIDTH-1:0]   open_slot;
  logic [1:0]              open_macro;
  logic [2:0]              open_depth;
  logic [9:0]              slot_count_last;
  logic                    open_first;
  logic                    open_last;
  logic                    slot_last;
  logic [SLOT_WIDTH-1:0]   prev_slot;
  logic [SLOT_WIDTH-1:0]   next_slot;
  logic                    third_read;           // S odd and the open slot is S-1
  logic [1:0]              prev_skip;
  logic [1:0]              next_skip;
  logic                    read_prev;
  logic                    read_next;
  logic                    read_same;
  logic                    write;
  logic [1:0]              skip_macro;           // the one macro a read does not need
  logic [7:0]              read_addr;
  logic [3:0]              mem_enable;
  logic                    mem_write;
  logic [7:0]              mem_addr;
  logic                    entry_valid;
  logic [ENTRY_WIDTH-1:0]  entry;
  logic [63:0]             mem_dout [4];
  logic [3:0]              read_done;
  logic                    load_prev;
  logic                    load_next;
  logic                    load_same;
  logic                    prev_clk;
  logic                    next_clk;
  logic                    same_clk;
  logic [8:0]              w_last;
  logic [8:0]              w_second_last;

  // OPEN SLOT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_slot <= '0;
      open_macro <= '0;
      open_depth <= '0;
    end else if (win_first) begin
      open_slot <= win_slot;
      open_macro <= win_macro;
      open_depth <= win_history_depth;
    end
  end

  // NEIGHBOUR SLOTS
  // Registered in step 1, well before the first read, so that the SRAM
  // controls and the prefetch selects start from flops. The slot count is
  // static during a search, so its last slot is registered as well.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_count_last <= '0;
    end else begin
      slot_count_last <= cfg_s - 1'b1;
    end
  end

  assign open_first = open_slot == '0;
  assign open_last = {1'b0, open_slot} == slot_count_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_last <= 1'b0;
      prev_slot <= '0;
      next_slot <= '0;
      third_read <= 1'b0;
      prev_skip <= '0;
      next_skip <= '0;
    end else if (step == STEP_PLAN) begin
      slot_last <= open_last;
      prev_slot <= open_first ? slot_count_last[SLOT_WIDTH-1:0] : open_slot - 1'b1;
      next_slot <= open_last ? '0 : open_slot + 1'b1;
      third_read <= open_last && !open_slot[0];
      prev_skip <= open_macro - open_first;
      next_skip <= open_macro + open_last;
    end
  end

  // SCHEDULE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else if (win_first) begin
      step <= 4'd1;
    end else if (step == STEP_LOAD_SAME) begin
      step <= '0;
    end else if (step != '0) begin
      step <= step + 1'b1;
    end
  end

  // SRAM ACCESS
  // A slot word holds slots 2i and 2i+1. The slot before and the slot after
  // are always in two words, and the open slot shares one of them except
  // for slot S-1 when S is odd.
  assign read_prev = step == STEP_READ_PREV;
  assign read_next = step == STEP_READ_NEXT;
  assign read_same = step == STEP_READ_SAME && third_read;

  always_comb begin
    read_addr = open_slot[8:1];
    skip_macro = open_macro;
    if (read_prev) begin
      read_addr = prev_slot[8:1];
      skip_macro = prev_skip;
    end else if (read_next) begin
      read_addr = next_slot[8:1];
      skip_macro = next_skip;
    end
  end

  // A window of the old search may still end in the cycle of the cancel,
  // which follows the start, so its write is dropped here.
  assign write = sel_valid && !cancel;

  // The macro controls and the valid bit are registered here. The rest of
  // the entry and the masks come from the detection registers, which hold
  // until the next window ends.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_enable <= '0;
      mem_write <= 1'b0;
      mem_addr <= '0;
      entry_valid <= 1'b0;
    end else begin
      for (int m = 0; m < 4; m++) begin
        mem_enable[m] <= !func_block
                         && ((write && det_macro == 2'(m))
                             || (!write && (read_prev || read_next || read_same) && skip_macro != 2'(m)));
      end
      mem_write <= write;
      mem_addr <= write ? det_slot[8:1] : read_addr;
      if (write) begin
        entry_valid <= det_valid;
      end
    end
  end

  assign entry = pack_history_entry(entry_valid, det_branch, det_offset, det_metric);

  for (genvar m = 0; m < 4; m++) begin : macros
    bre_sram_history sram (
      .clk           (clk),
      .rst_n         (rst_n),
      .men           (mem_enable[m]),
      .wen           (mem_write),
      .ren           (!mem_write),
      .addr          (mem_addr),
      .din           (entry),
      .bm_lo         (!det_slot[0]),
      .bm_hi         (det_slot[0]),
      .dout_q        (mem_dout[m]),
      .rd_done       (read_done[m]),
      .bist_en       (bist_en),
      .bist_men      (bist_men),
      .bist_wen      (bist_wen),
      .bist_ren      (bist_ren),
      .bist_addr     (bist_addr),
      .bist_din_even (bist_din_even),
      .bist_din_odd  (bist_din_odd),
      .bist_cmp      (bist_cmp),
      .bist_exp_even (bist_exp_even),
      .bist_exp_odd  (bist_exp_odd),
      .bist_clear    (bist_clear),
      .bist_fail     (bist_fail[m])
    );
  end

  // PREFETCH CLOCKS
  assign load_prev = step == STEP_LOAD_PREV && |read_done;
  assign load_next = step == STEP_LOAD_NEXT && |read_done;
  assign load_same = |read_done
                     && ((step == STEP_LOAD_PREV && open_slot[0])
                         || (step == STEP_LOAD_NEXT && !open_slot[0] && !slot_last)
                         || (step == STEP_LOAD_SAME && third_read));

  bre_clock_gate prev_gate (
    .clk     (clk),
    .enable  (load_prev),
    .scan_en (scan_en),
    .gclk    (prev_clk)
  );

  bre_clock_gate next_gate (
    .clk     (clk),
    .enable  (load_next),
    .scan_en (scan_en),
    .gclk    (next_clk)
  );

  bre_clock_gate same_gate (
    .clk     (clk),
    .enable  (load_same),
    .scan_en (scan_en),
    .gclk    (same_clk)
  );

  // PREFETCH REGISTERS
  // Frame f - L lies in macro f - L. Across the frame edge the slot before
  // slot 0 is one frame older and the slot after slot S-1 one frame newer.
  // An entry whose frame lies before the start of the search is not valid,
  // whatever the SRAM holds.
  // The slot length is static during a search and first used here many
  // cycles after the start, so its limits are registered.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w_last <= '0;
      w_second_last <= '0;
    end else begin
      w_last <= cfg_w - 1'b1;
      w_second_last <= cfg_w - 2'd2;
    end
  end

  for (genvar lag = 1; lag <= 3; lag++) begin : lags
    logic [1:0]              prev_macro;
    logic [1:0]              same_macro;
    logic [1:0]              next_macro;
    logic [ENTRY_WIDTH-1:0]  prev_entry;
    logic [ENTRY_WIDTH-1:0]  same_entry;
    logic [ENTRY_WIDTH-1:0]  next_entry;
    logic [OFFSET_WIDTH-1:0] prev_entry_offset;
    logic [OFFSET_WIDTH-1:0] next_entry_offset;
    logic                    prev_exists;
    logic                    same_exists;
    logic                    next_exists;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        prev_macro <= '0;
        same_macro <= '0;
        next_macro <= '0;
        prev_exists <= 1'b0;
        same_exists <= 1'b0;
        next_exists <= 1'b0;
      end else if (step == STEP_PLAN) begin
        prev_macro <= open_macro - 2'(lag) - open_first;
        same_macro <= open_macro - 2'(lag);
        next_macro <= open_macro - 2'(lag) + open_last;
        prev_exists <= open_depth >= 3'(lag) + open_first;
        same_exists <= open_depth >= 3'(lag);
        next_exists <= open_depth + open_last >= 3'(lag);
      end
    end

    assign prev_entry = prev_slot[0] ? mem_dout[prev_macro][63:32] : mem_dout[prev_macro][31:0];
    assign same_entry = open_slot[0] ? mem_dout[same_macro][63:32] : mem_dout[same_macro][31:0];
    assign next_entry = next_slot[0] ? mem_dout[next_macro][63:32] : mem_dout[next_macro][31:0];
    assign prev_entry_offset = prev_entry[ENTRY_OFFSET +: OFFSET_WIDTH];
    assign next_entry_offset = next_entry[ENTRY_OFFSET +: OFFSET_WIDTH];

    always_ff @(posedge prev_clk or negedge rst_n) begin
      if (!rst_n) begin
        prev_valid[lag-1] <= 1'b0;
      end else begin
        prev_valid[lag-1] <= prev_exists && prev_entry[ENTRY_VALID];
      end
    end

    always_ff @(posedge prev_clk) begin
      prev_branch[(lag-1)*BRANCH_WIDTH +: BRANCH_WIDTH] <= prev_entry[ENTRY_BRANCH +: BRANCH_WIDTH];
      prev_at_last[lag-1] <= prev_entry_offset == w_last;
      prev_at_second_last[lag-1] <= prev_entry_offset == w_second_last;
    end

    always_ff @(posedge same_clk or negedge rst_n) begin
      if (!rst_n) begin
        same_valid[lag-1] <= 1'b0;
      end else begin
        same_valid[lag-1] <= same_exists && same_entry[ENTRY_VALID];
      end
    end

    always_ff @(posedge same_clk) begin
      same_branch[(lag-1)*BRANCH_WIDTH +: BRANCH_WIDTH] <= same_entry[ENTRY_BRANCH +: BRANCH_WIDTH];
      same_offset[(lag-1)*OFFSET_WIDTH +: OFFSET_WIDTH] <= same_entry[ENTRY_OFFSET +: OFFSET_WIDTH];
    end

    always_ff @(posedge next_clk or negedge rst_n) begin
      if (!rst_n) begin
        next_valid[lag-1] <= 1'b0;
      end else begin
        next_valid[lag-1] <= next_exists && next_entry[ENTRY_VALID];
      end
    end

    always_ff @(posedge next_clk) begin
      next_branch[(lag-1)*BRANCH_WIDTH +: BRANCH_WIDTH] <= next_entry[ENTRY_BRANCH +: BRANCH_WIDTH];
      next_at_first[lag-1] <= next_entry_offset == '0;
      next_at_second[lag-1] <= next_entry_offset == 9'd1;
    end
  end

endmodule
