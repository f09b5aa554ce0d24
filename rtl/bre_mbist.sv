// March C- memory BIST over every SRAM in parallel, with solid and then alternating data.
module bre_mbist #(
  parameter int MACROS = 10
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              clocked_rst_n,  // clk reset asserted at a clock edge
  input  logic              scan_en,
  input  logic              mbist_en,       // pin register output
  input  logic [MACROS-1:0] bist_fail,      // sticky compare results of the wrappers

  // FUNCTIONAL SIDE
  output logic              func_block,

  // MACRO BIST PORTS
  output logic              bist_en,
  output logic              bist_men,
  output logic              bist_wen,
  output logic              bist_ren,
  output logic [7:0]        bist_addr,
  output logic              bist_din_even,
  output logic              bist_din_odd,
  output logic              bist_cmp,
  output logic              bist_exp_even,
  output logic              bist_exp_odd,
  output logic              bist_clear,

  // RESULT
  output logic              mbist_done,
  output logic              mbist_fail,
  output logic              status_done,    // copies of the results for the snapshot, on the clocked reset
  output logic              status_fail,
  output logic [MACROS-1:0] macro_fail      // on the clocked reset
);

  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    RUN,
    LEAVE,
    DONE
  } state_t;

  state_t     state;
  logic [2:0] count;
  logic       finished;
  logic       gate_enable;
  logic       gclk;

  logic       pass;          // 0 solid data, 1 alternating data
  logic [2:0] element;       // March C- element 0 to 5
  logic       second_op;     // write half of a read-write element

  logic       single_op;
  logic       descending;
  logic       word_done;
  logic       last_word;
  logic       element_done;
  logic       run_done;
  logic       result_set;
  logic       result_clear;
  logic       hold_addr;
  logic       next_second_op;
  logic [2:0] next_element;
  logic       next_pass;
  logic [7:0] next_addr;
  logic       next_write;
  logic       next_value;

  logic       cmp_stage;
  logic       exp_stage_even;
  logic       exp_stage_odd;

  // CLOCK GATE
  assign gate_enable = mbist_en || state != IDLE;

  bre_clock_gate clock_gate (
    .clk     (clk),
    .enable  (gate_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // MARCH SEQUENCE
  // Elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  assign single_op    = element == 3'd0 || element == 3'd5;
  assign descending   = element == 3'd3 || element == 3'd4;
  assign word_done    = single_op || second_op;
  assign last_word    = descending ? bist_addr == 8'd0 : bist_addr == 8'd255;
  assign element_done = word_done && last_word;
  assign run_done     = element_done && element == 3'd5 && pass;

  // Elements 3 and 5 start where the previous element ended
  assign hold_addr = !word_done || (element_done && (element == 3'd2 || element == 3'd4));

  always_comb begin
    next_second_op = !word_done;
    next_element   = element;
    next_pass      = pass;
    if (element_done) begin
      next_element = element == 3'd5 ? 3'd0 : element + 3'd1;
      next_pass    = pass || element == 3'd5;
    end
    if (hold_addr)
      next_addr = bist_addr;
    else if (descending)
      next_addr = bist_addr - 8'd1;
    else
      next_addr = bist_addr + 8'd1;
  end

  // Writes carry the element's new value, reads expect the old one
  assign next_write = next_element == 3'd0 || next_second_op;
  assign next_value = next_write ? next_element[0] : !next_element[0];

  // CONTROL
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= IDLE;
      count          <= 3'd0;
      finished       <= 1'b0;
      func_block     <= 1'b0;
      bist_clear     <= 1'b0;
      bist_men       <= 1'b0;
      bist_wen       <= 1'b0;
      bist_ren       <= 1'b0;
      bist_addr      <= 8'd0;
      bist_din_even  <= 1'b0;
      bist_din_odd   <= 1'b0;
      pass           <= 1'b0;
      element        <= 3'd0;
      second_op      <= 1'b0;
      mbist_done     <= 1'b0;
      mbist_fail     <= 1'b0;
    end else begin
      bist_clear <= 1'b0;
      case (state)
        IDLE: begin
          if (mbist_en) begin
            state      <= ENTER;
            count      <= 3'd0;
            finished   <= 1'b0;
            func_block <= 1'b1;
            bist_clear <= 1'b1;
            pass       <= 1'b0;
            element    <= 3'd0;
            second_op  <= 1'b0;
            bist_addr  <= 8'd0;
          end
        end

        // Functional accesses stop four cycles before A_BIST_EN rises, BIST accesses start two cycles after
        ENTER: begin
          count <= count + 3'd1;
          if (!mbist_en) begin
            state <= LEAVE;
            count <= 3'd0;
          end else if (count == 3'd5) begin
            state         <= RUN;
            bist_men      <= 1'b1;
            bist_wen      <= 1'b1;
            bist_din_even <= 1'b0;
            bist_din_odd  <= 1'b0;
          end
        end

        RUN: begin
          if (run_done || !mbist_en) begin
            state    <= LEAVE;
            count    <= 3'd0;
            finished <= run_done;
            bist_men <= 1'b0;
            bist_wen <= 1'b0;
            bist_ren <= 1'b0;
          end else begin
            pass          <= next_pass;
            element       <= next_element;
            second_op     <= next_second_op;
            bist_addr     <= next_addr;
            bist_wen      <= next_write;
            bist_ren      <= !next_write;
            bist_din_even <= next_value;
            bist_din_odd  <= next_value ^ next_pass;
          end
        end

        // A_BIST_EN falls two idle cycles after the last access, the functional side is released four cycles later
        LEAVE: begin
          count <= count + 3'd1;
          if (!mbist_en)
            finished <= 1'b0;
          if (count == 3'd5) begin
            func_block <= 1'b0;
            if (mbist_en && finished) begin
              state      <= DONE;
              mbist_done <= 1'b1;
              mbist_fail <= |bist_fail;
            end else begin
              state <= IDLE;
            end
          end
        end

        DONE: begin
          if (!mbist_en) begin
            state      <= IDLE;
            mbist_done <= 1'b0;
            mbist_fail <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // RESULTS FOR THE SNAPSHOT
  // The snapshot's held copy loads from registers that change only at clock edges. These set and clear with
  // mbist_done and mbist_fail, and take the clocked reset, while the outputs fall as rst_n falls.
  assign result_set   = state == LEAVE && count == 3'd5 && mbist_en && finished;
  assign result_clear = state == DONE && !mbist_en;

  always_ff @(posedge gclk or negedge clocked_rst_n) begin
    if (!clocked_rst_n) begin
      status_done <= 1'b0;
      status_fail <= 1'b0;
      macro_fail  <= '0;
    end else if (result_set) begin
      status_done <= 1'b1;
      status_fail <= |bist_fail;
      macro_fail  <= bist_fail;
    end else if (result_clear) begin
      status_done <= 1'b0;
      status_fail <= 1'b0;
      macro_fail  <= '0;
    end
  end

  // BIST ENABLE
  // rst_n stops the accesses at once, but A_BIST_EN must not change in the cycle after an access. Its register
  // takes the clocked reset, so it falls at the second edge after rst_n, as in an abort by mbist_en.
  always_ff @(posedge gclk or negedge clocked_rst_n) begin
    if (!clocked_rst_n)
      bist_en <= 1'b0;
    else if (state == ENTER && mbist_en && count == 3'd3)
      bist_en <= 1'b1;
    else if (state == LEAVE && count == 3'd1)
      bist_en <= 1'b0;
  end

  // COMPARE ALIGNMENT
  // A read issued in one cycle is in the wrappers' capture registers two cycles later
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      cmp_stage      <= 1'b0;
      exp_stage_even <= 1'b0;
      exp_stage_odd  <= 1'b0;
      bist_cmp       <= 1'b0;
      bist_exp_even  <= 1'b0;
      bist_exp_odd   <= 1'b0;
    end else begin
      cmp_stage      <= bist_men & bist_ren;
      exp_stage_even <= bist_din_even;
      exp_stage_odd  <= bist_din_odd;
      bist_cmp       <= cmp_stage;
      bist_exp_even  <= exp_stage_even;
      bist_exp_odd   <= exp_stage_odd;
    end
  end

endmodule
