// Read stage of the fine estimator, forming the early, on-time and late sums.
module bre_fine_read (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               cancel,
  input  logic [31:0]        cfg_uw_i,
  input  logic [31:0]        cfg_uw_q,
  input  logic               det_valid,
  input  logic [2:0]         det_branch,
  input  logic [8:0]         det_offset,
  input  logic [8:0]         det_slot,
  input  logic [2:0]         det_frame,
  input  logic [8:0]         det_sample,
  input  logic [5:0]         search_num,
  output logic               busy,
  output logic               fine_busy,
  output logic [2:0]         read_branch,
  output logic               read_req,
  output logic [7:0]         read_addr,
  input  logic               word_valid,
  input  logic [47:0]        word_data,
  output logic               sums_valid,
  input  logic               sums_taken,
  output logic signed [12:0] early_scaled_i,
  output logic signed [12:0] early_scaled_q,
  output logic signed [12:0] late_scaled_i,
  output logic signed [12:0] late_scaled_q,
  output logic signed [16:0] half_a_i,
  output logic signed [16:0] half_a_q,
  output logic signed [16:0] half_b_i,
  output logic signed [16:0] half_b_q,
  output logic [5:0]         record_search,
  output logic [8:0]         record_slot,
  output logic [8:0]         record_offset,
  output logic [2:0]         record_branch,
  output logic [2:0]         record_frame
);

  localparam int WORDS = 33;

  logic               accept;
  logic [8:0]         first_sample;
  logic [5:0]         issued;
  logic               request_gap;     // a request left in the cycle before
  logic [7:0]         next_addr;
  logic [5:0]         received;
  logic               word_taken;
  logic               read_active;     // words still to come
  logic               odd_start;       // sample e-63 is the odd sample of its word
  logic               early_uw_i;
  logic               early_uw_q;
  logic               late_uw_i;       // UW bits of the word before
  logic               late_uw_q;
  logic signed [11:0] even_di;
  logic signed [11:0] even_dq;
  logic signed [11:0] odd_di;
  logic signed [11:0] odd_dq;

  logic               term_valid;
  logic               term_last;
  logic signed [12:0] even_sum;
  logic signed [12:0] even_difference;
  logic signed [12:0] odd_sum;
  logic signed [12:0] odd_difference;
  logic               early_enable;
  logic               late_enable;
  logic               ontime_enable;
  logic               ontime_half_b;
  logic               early_a;
  logic               early_b;
  logic               late_a;
  logic               late_b;
  logic               ontime_a;
  logic               ontime_b;

  logic signed [17:0] early_i;
  logic signed [17:0] early_q;
  logic signed [17:0] late_i;
  logic signed [17:0] late_q;
  logic signed [17:0] early_re;
  logic signed [17:0] early_im;
  logic signed [17:0] late_re;
  logic signed [17:0] late_im;
  logic signed [16:0] ontime_base_i;
  logic signed [16:0] ontime_base_q;
  logic signed [16:0] ontime_next_i;
  logic signed [16:0] ontime_next_q;

  // SYMBOL TERMS
  // Symbol term of a sample from its sum s = DI + DQ and difference d = DI - DQ.
  // With UW signs a and b (1 is negative) the real part is +-s or +-d, and so is
  // the imaginary part, so each accumulator only adds or subtracts one operand.
  function automatic logic signed [17:0] add_or_subtract(
    input logic signed [17:0] accumulator,
    input logic signed [12:0] operand,
    input logic               subtract
  );
    return accumulator + (18'(operand) ^ {18{subtract}}) + 18'(subtract);
  endfunction

  function automatic logic signed [17:0] accumulate_re(
    input logic signed [17:0] accumulator,
    input logic signed [12:0] sum,
    input logic signed [12:0] difference,
    input logic               a,
    input logic               b
  );
    return add_or_subtract(accumulator, (a ^ b) ? difference : sum, a);
  endfunction

  function automatic logic signed [17:0] accumulate_im(
    input logic signed [17:0] accumulator,
    input logic signed [12:0] sum,
    input logic signed [12:0] difference,
    input logic               a,
    input logic               b
  );
    return add_or_subtract(accumulator, (a ^ b) ? sum : difference, !b);
  endfunction

  // DETECTION
  // A detection is also taken in the cycle that hands the sums over.
  assign accept = det_valid && !cancel && (!busy || sums_taken);
  assign first_sample = det_sample - 9'd63;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      fine_busy <= 1'b0;
    end else begin
      fine_busy <= det_valid && !cancel && busy && !sums_taken;
      if (cancel) begin
        busy <= 1'b0;
      end else if (accept) begin
        busy <= 1'b1;
      end else if (sums_taken) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      odd_start <= first_sample[0];
      record_search <= search_num;
      record_slot <= det_slot;
      record_offset <= det_offset;
      record_branch <= det_branch;
      record_frame <= det_frame;
    end
  end

  // READ REQUESTS
  // Words (e-63)>>1 to (e+1)>>1 modulo 256, one request every second cycle.
  // The first one leaves in the cycle of the detection, so the bank mux
  // registers it together with the detected branch.
  assign read_req = accept || (busy && !request_gap && issued != 6'(WORDS));
  assign read_addr = accept ? first_sample[8:1] : next_addr;
  assign read_branch = accept ? det_branch : record_branch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_gap <= 1'b0;
      issued <= '0;
      next_addr <= '0;
    end else begin
      request_gap <= read_req;
      if (read_req) begin
        issued <= accept ? 6'd1 : issued + 6'd1;
        next_addr <= read_addr + 8'd1;
      end
    end
  end

  // RETURNED WORDS
  assign word_taken = word_valid && read_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      received <= '0;
    end else if (cancel) begin
      read_active <= 1'b0;
    end else if (accept) begin
      read_active <= 1'b1;
      received <= '0;
    end else if (word_taken) begin
      received <= received + 6'd1;
      if (received == 6'(WORDS - 1)) begin
        read_active <= 1'b0;
      end
    end
  end

  // UW SIGNS AND LANES
  // Word i holds sample e-63+2i in its even or odd lane, which carries the early
  // and late terms, and the neighbouring sample on the other lane for on time.
  assign early_uw_i = cfg_uw_i[received[4:0]];
  assign early_uw_q = cfg_uw_q[received[4:0]];

  always_ff @(posedge clk) begin
    if (word_taken) begin
      late_uw_i <= early_uw_i;
      late_uw_q <= early_uw_q;
    end
  end

  assign even_di = odd_start ? word_data[35:24] : word_data[11:0];
  assign even_dq = odd_start ? word_data[47:36] : word_data[23:12];
  assign odd_di = odd_start ? word_data[11:0] : word_data[35:24];
  assign odd_dq = odd_start ? word_data[23:12] : word_data[47:36];

  // TERM STAGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
      term_last <= 1'b0;
    end else begin
      term_valid <= word_taken && !cancel;
      term_last <= word_taken && received == 6'(WORDS - 1);
    end
  end

  always_ff @(posedge clk) begin
    if (word_taken) begin
      even_sum <= 13'(even_di) + 13'(even_dq);
      even_difference <= 13'(even_di) - 13'(even_dq);
      odd_sum <= 13'(odd_di) + 13'(odd_dq);
      odd_difference <= 13'(odd_di) - 13'(odd_dq);
      early_enable <= received != 6'd32;
      late_enable <= received != 6'd0;
      early_a <= early_uw_i;
      early_b <= early_uw_q;
      late_a <= late_uw_i;
      late_b <= late_uw_q;
      if (odd_start) begin
        ontime_enable <= received != 6'd0;
        ontime_half_b <= received >= 6'd17;
        ontime_a <= late_uw_i;
        ontime_b <= late_uw_q;
      end else begin
        ontime_enable <= received != 6'd32;
        ontime_half_b <= received >= 6'd16;
        ontime_a <= early_uw_i;
        ontime_b <= early_uw_q;
      end
    end
  end

  // ACCUMULATORS
  assign early_re = accumulate_re(early_i, even_sum, even_difference, early_a, early_b);
  assign early_im = accumulate_im(early_q, even_sum, even_difference, early_a, early_b);
  assign late_re = accumulate_re(late_i, even_sum, even_difference, late_a, late_b);
  assign late_im = accumulate_im(late_q, even_sum, even_difference, late_a, late_b);

  assign ontime_base_i = ontime_half_b ? half_b_i : half_a_i;
  assign ontime_base_q = ontime_half_b ? half_b_q : half_a_q;
  assign ontime_next_i = 17'(accumulate_re(18'(ontime_base_i), odd_sum, odd_difference, ontime_a, ontime_b));
  assign ontime_next_q = 17'(accumulate_im(18'(ontime_base_q), odd_sum, odd_difference, ontime_a, ontime_b));

  always_ff @(posedge clk) begin
    if (accept) begin
      early_i <= '0;
      early_q <= '0;
      late_i <= '0;
      late_q <= '0;
      half_a_i <= '0;
      half_a_q <= '0;
      half_b_i <= '0;
      half_b_q <= '0;
    end else if (term_valid) begin
      if (early_enable) begin
        early_i <= early_re;
        early_q <= early_im;
      end
      if (late_enable) begin
        late_i <= late_re;
        late_q <= late_im;
      end
      if (ontime_enable && !ontime_half_b) begin
        half_a_i <= ontime_next_i;
        half_a_q <= ontime_next_q;
      end
      if (ontime_enable && ontime_half_b) begin
        half_b_i <= ontime_next_i;
        half_b_q <= ontime_next_q;
      end
    end
  end

  assign early_scaled_i = early_i[17:5];
  assign early_scaled_q = early_q[17:5];
  assign late_scaled_i = late_i[17:5];
  assign late_scaled_q = late_q[17:5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sums_valid <= 1'b0;
    end else if (cancel || accept || sums_taken) begin
      sums_valid <= 1'b0;
    end else if (term_valid && term_last) begin
      sums_valid <= 1'b1;
    end
  end

endmodule
