`timescale 1ns / 1ps

module griffon_bre_tb;
  import bre_model_pkg::*;

  localparam int LOCK_LATENCY_LIMIT = 15;
  localparam int FINE_LIMIT = 400;        // cycles from a window's end by which its fine record must be out
  localparam int ERROR_LIMIT = 60;
  localparam int MARCH_ACCESSES = 2 * 10 * 256;  // March C-, solid and alternating, over 256 words
  localparam int FULL = -1;                      // energy of a full-size lone sample

  // register indices
  localparam bit [7:0] ID = 8'h00;
  localparam bit [7:0] COMMIT = 8'h01;
  localparam bit [7:0] FRAME = 8'h02;
  localparam bit [7:0] THRESHOLD = 8'h03;
  localparam bit [7:0] NCO_START = 8'h04;
  localparam bit [7:0] NCO_SPACING = 8'h05;
  localparam bit [7:0] QUANT = 8'h06;
  localparam bit [7:0] UW_I = 8'h07;
  localparam bit [7:0] UW_Q = 8'h08;
  localparam bit [7:0] ENGINE = 8'h10;
  localparam bit [7:0] LOCKS = 8'h11;
  localparam bit [7:0] FINES = 8'h12;
  localparam bit [7:0] FINE_BUSY = 8'h13;
  localparam bit [7:0] LOCK_DROPS = 8'h14;
  localparam bit [7:0] FINE_DROPS = 8'h15;

  // branch frequencies 1/128 turn per sample apart around zero
  localparam bit [31:0] SPACING_128 = 32'h0200_0000;
  localparam bit [31:0] START_CENTRED = 32'hFB00_0000;

  // PINS
  logic clk = 0;
  logic rst_n = 0;
  logic ctl_clk = 0;
  logic ctl_rst_n = 0;
  logic [7:0] smp_i = 0;
  logic [7:0] smp_q = 0;
  logic acq_req = 0;
  logic rec_valid;
  logic rec_ready = 0;
  logic [63:0] rec_data;
  logic cfg_req = 0;
  logic cfg_we = 0;
  logic [7:0] cfg_addr = 0;
  logic [31:0] cfg_wdata = 0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic mbist_en = 0;
  logic mbist_done;
  logic mbist_fail;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [15:0] scan_in = 0;
  logic [15:0] scan_out;

  griffon_bre dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .ctl_clk   (ctl_clk),
    .ctl_rst_n (ctl_rst_n),
    .smp_i     (smp_i),
    .smp_q     (smp_q),
    .acq_req   (acq_req),
    .rec_valid (rec_valid),
    .rec_ready (rec_ready),
    .rec_data  (rec_data),
    .cfg_req   (cfg_req),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .mbist_en  (mbist_en),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // RUN SETTINGS
  string test_name = "";
  int seed = 1;
  real period_ns = 7.299;
  real ctl_period_ns = 20.0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
  end

  // CLOCKS
  initial begin
    #1;
    forever begin
      #(period_ns / 2.0) clk = 1;
      #(period_ns - period_ns / 2.0) clk = 0;
    end
  end

  // The control clock starts off the main clock's phase so that the two never keep a fixed relation.
  initial begin
    #3.1;
    forever begin
      #(ctl_period_ns / 2.0) ctl_clk = 1;
      #(ctl_period_ns / 2.0) ctl_clk = 0;
    end
  end

  // ERRORS
  int error_count = 0;

  function automatic void fail(string text);
    error_count++;
    if (error_count <= ERROR_LIMIT)
      $display("ERROR at %0.1f ns, cycle %0d: %s", $realtime, cycle, text);
    if (error_count == ERROR_LIMIT)
      $display("ERROR limit reached, later errors are counted only");
  endfunction

  function automatic void note(string text);
    $display("NOTE cycle %0d: %s", cycle, text);
  endfunction

  // MODEL AND STIMULUS STATE
  int cycle = 0;
  bre_sample_store store = new();
  bre_engine_model engine = new(6, store);
  bre_random stimulus_random;
  bre_random ready_random;
  bre_random port_random;
  bre_config_t registers = reset_config();       // what the register file should hold
  int branches = 6;

  typedef struct {
    int end_cycle;          // cycle of the sample that carries symbol 31 on time
    real amplitude;
    real frequency;         // turns per sample
    real phase;             // turns
    real tau;               // timing offset in samples
    int shape;
    bit [31:0] uw_i;
    bit [31:0] uw_q;
  } burst_t;

  // symbol shapes
  localparam int TRIANGLE = 0;                   // each symbol spread over three samples
  localparam int HOLD = 1;                       // each symbol held for two samples
  localparam int IMPULSE = 2;                    // each symbol on its on-time sample only

  typedef struct {
    int at_cycle;
    int sample_i;
    int sample_q;
  } spike_t;

  burst_t bursts[$];
  spike_t spikes[$];
  int noise_amplitude = 0;
  bit full_scale = 0;

  bit rst_level = 0;
  bit rst_previous = 0;
  bit acq_level = 0;
  bit mbist_level = 0;
  int mbist_rise_cycle = 0;
  int ready_mode = 100;                          // percent of cycles with rec_ready high
  int rst_plan[int];
  real rst_fall_delay = 0.0;                     // ns after the falling edge of clk at which a planned rst_n falls
  int acq_plan[int];
  int mbist_plan[int];
  int ready_plan[int];

  bit pin_pulse_wanted = 0;                      // reset pulse on both pins, between two clock edges
  bit link_pending = 0;
  bit [63:0] pending_data;
  int presented_cycle = 0;
  int records_taken = 0;
  int mbist_low_cycles = 0;
  bit mbist_output_error = 0;
  int max_lock_latency = 0;
  int lock_latency_count = 0;
  bre_config_t alternatives[$];
  string alternative_names[$];

  initial begin
    stimulus_random = new(seed);
    ready_random = new(seed + 7);
    port_random = new(seed + 13);
  end

  // SAMPLE SOURCE
  function automatic void make_sample(int c, output int sample_i, output int sample_q);
    real sum_i = 0.0;
    real sum_q = 0.0;
    if (full_scale) begin
      sample_i = stimulus_random.range(-128, 127);
      sample_q = stimulus_random.range(-128, 127);
      return;
    end
    foreach (bursts[b]) begin
      if (c >= bursts[b].end_cycle - 66 && c <= bursts[b].end_cycle + 3) begin
        real angle = 2.0 * PI * (bursts[b].frequency * real'(c - bursts[b].end_cycle) + bursts[b].phase);
        real rotation_cos = $cos(angle);
        real rotation_sin = $sin(angle);
        for (int j = 0; j < 32; j++) begin
          real distance = real'(c) - (real'(bursts[b].end_cycle - 62 + 2 * j) + bursts[b].tau);
          real weight;
          real symbol_i = real'(uw_sign(bursts[b].uw_i, j));
          real symbol_q = real'(uw_sign(bursts[b].uw_q, j));
          if (bursts[b].shape == HOLD)
            weight = (distance >= -1.0 && distance <= 0.0) ? 1.0 : 0.0;
          else if (bursts[b].shape == IMPULSE)
            weight = (distance > -0.5 && distance < 0.5) ? 1.0 : 0.0;
          else
            weight = distance < 0.0 ? 1.0 + distance / 2.0 : 1.0 - distance / 2.0;
          if (weight > 0.0) begin
            sum_i += bursts[b].amplitude * weight * (symbol_i * rotation_cos - symbol_q * rotation_sin);
            sum_q += bursts[b].amplitude * weight * (symbol_i * rotation_sin + symbol_q * rotation_cos);
          end
        end
      end
    end
    foreach (spikes[p])
      if (spikes[p].at_cycle == c) begin
        sum_i += real'(spikes[p].sample_i);
        sum_q += real'(spikes[p].sample_q);
      end
    sample_i = int'(sum_i);
    sample_q = int'(sum_q);
    if (noise_amplitude > 0) begin
      sample_i += stimulus_random.range(-noise_amplitude, noise_amplitude);
      sample_q += stimulus_random.range(-noise_amplitude, noise_amplitude);
    end
    if (sample_i > 127)
      sample_i = 127;
    if (sample_i < -128)
      sample_i = -128;
    if (sample_q > 127)
      sample_q = 127;
    if (sample_q < -128)
      sample_q = -128;
  endfunction

  // burst whose peak lies at position 'position' of a search that starts at edge 'start'
  function automatic void add_burst(int start, bre_config_t c, int position, real amplitude, real frequency,
                                    real phase, real tau, int shape);
    add_burst_at(start + 2 + WINDOW_DELAY + position, c, amplitude, frequency, phase, tau, shape);
  endfunction

  function automatic void add_burst_at(int end_cycle, bre_config_t c, real amplitude, real frequency, real phase,
                                       real tau, int shape);
    burst_t b;
    b.end_cycle = end_cycle;
    b.amplitude = amplitude;
    b.frequency = frequency;
    b.phase = phase;
    b.tau = tau;
    b.shape = shape;
    b.uw_i = c.uw_i;
    b.uw_q = c.uw_q;
    bursts.push_back(b);
  endfunction

  // one sample added at the pins in cycle 'at'
  function automatic void add_spike(int at, int sample_i, int sample_q);
    spike_t spike;
    spike.at_cycle = at;
    spike.sample_i = sample_i;
    spike.sample_q = sample_q;
    spikes.push_back(spike);
  endfunction

  // frequency of branch k, in turns per sample
  function automatic real branch_frequency(bre_config_t c, real k);
    return (real'($signed(c.nco_start)) + k * real'($signed(c.nco_spacing))) / 4294967296.0;
  endfunction

  // MAIN CLOCK DRIVER AND MONITOR
  // Inputs change and outputs are read on the falling edge, half a period away from the sampling edge.
  always @(negedge clk) begin
    bit seen_valid;
    bit [63:0] seen_data;
    bit ready;
    int sample_i;
    int sample_q;
    cycle++;
    seen_valid = rec_valid;
    seen_data = rec_data;

    if (rst_plan.exists(cycle))
      rst_level = rst_plan[cycle][0];
    if (acq_plan.exists(cycle))
      acq_level = acq_plan[cycle][0];
    if (mbist_plan.exists(cycle)) begin
      if (mbist_plan[cycle][0] && !mbist_level)
        mbist_rise_cycle = cycle;
      mbist_level = mbist_plan[cycle][0];
    end
    if (ready_plan.exists(cycle))
      ready_mode = ready_plan[cycle];
    if (rst_level != rst_previous && cycle > 1)
      note(rst_level ? "rst_n released" : "rst_n asserted");
    if (!rst_level && rst_previous && rst_fall_delay > 0.0)
      fork
        begin
          #(rst_fall_delay);
          rst_n = 0;
        end
      join_none
    else
      rst_n = rst_level;
    acq_req = acq_level;
    mbist_en = mbist_level;

    make_sample(cycle, sample_i, sample_q);
    smp_i = 8'(sample_i);
    smp_q = 8'(sample_q);
    store.put(cycle, sample_i, sample_q);

    // The pulse falls in the high phase of ctl_clk, so neither clock has an edge inside it.
    if (pin_pulse_wanted && ctl_clk === 1'b1) begin
      pin_pulse_wanted = 0;
      link_pending = 0;
      note("rst_n and ctl_rst_n pulsed between two clock edges");
      engine.step(cycle, acq_level, mbist_level, 0);
      fork
        begin
          #0.5;
          rst_n = 0;
          ctl_rst_n = 0;
          #1.0;
          rst_n = 1;
          ctl_rst_n = 1;
        end
      join_none
    end
    engine.step(cycle, acq_level, mbist_level, rst_level);

    if (ready_mode >= 100)
      ready = 1;
    else if (ready_mode <= 0)
      ready = 0;
    else
      ready = ready_random.range(0, 99) < ready_mode;
    rec_ready = ready;
    check_link(seen_valid, seen_data, ready);
    check_mbist_outputs();
    rst_previous = rst_level;
  end

  function automatic void check_link(bit seen_valid, bit [63:0] seen_data, bit ready);
    if (!rst_previous) begin
      if (seen_valid && cycle > 3)
        fail("rec_valid is high during a clk reset");
      link_pending = 0;
      return;
    end
    if (link_pending) begin
      if (!seen_valid)
        fail($sformatf("rec_valid fell without a transfer; the record was %s", record_text(pending_data)));
      else if (seen_data != pending_data)
        fail($sformatf("rec_data changed without a transfer from %s to %s", record_text(pending_data),
                       record_text(seen_data)));
    end
    if (seen_valid && !link_pending)
      presented_cycle = cycle;
    if (!rst_level) begin
      link_pending = 0;
      return;
    end
    if (seen_valid && ready) begin
      link_pending = 0;
      take_record(seen_data, presented_cycle);
    end
    else begin
      link_pending = seen_valid;
      pending_data = seen_data;
    end
  endfunction

  function automatic void check_mbist_outputs();
    if (mbist_level || !rst_level)
      mbist_low_cycles = 0;
    else
      mbist_low_cycles++;
    if (mbist_low_cycles > 4 && cycle > 8 && (mbist_done !== 1'b0 || mbist_fail !== 1'b0)) begin
      if (!mbist_output_error)
        fail($sformatf("mbist_done %b mbist_fail %b while mbist_en has been low for %0d cycles", mbist_done,
                       mbist_fail, mbist_low_cycles));
      mbist_output_error = 1;
    end
    else
      mbist_output_error = 0;
  endfunction

  // RECORD CHECKER
  function automatic void take_record(bit [63:0] r, int presented);
    int kind = record_kind(r);
    bre_search_model s;
    records_taken++;
    if (kind != LOCK_KIND && kind != FINE_KIND) begin
      fail($sformatf("record of unknown kind %b taken: %h", r[63:62], r));
      return;
    end
    s = engine.find(record_search(r));
    if (s == null) begin
      fail($sformatf("record of search %0d, which the model never started: %s", record_search(r), record_text(r)));
      return;
    end
    if (s.pending()) begin
      if (s.start_lost)
        return;
      if (kind != LOCK_KIND) begin
        fail($sformatf("the first record of search %0d after the reset is not a lock record: %s", s.number,
                       record_text(r)));
        return;
      end
      infer_start(s, r, presented);
      if (s.pending()) begin
        s.start_lost = 1;
        return;
      end
    end
    if (s.cancel_cycle >= 0 && presented > s.cancel_cycle + s.cancel_grace)
      fail($sformatf("%s first presented at cycle %0d, after the %s at cycle %0d", record_text(r), presented,
                     s.cancel_reason, s.cancel_cycle));
    s.advance(cycle);
    if (kind == LOCK_KIND)
      match_lock(s, r, presented);
    else
      match_fine(s, r);
  endfunction

  function automatic void match_lock(bre_search_model s, bit [63:0] r, int presented);
    int found = -1;
    int latency;
    for (int d = s.lock_next; d < s.detection_count(); d++) begin
      if (s.expected_lock(d) == r) begin
        found = d;
        break;
      end
      if (s.strict)
        break;
    end
    if (found < 0) begin
      report_mismatch(s, r);
      return;
    end
    s.lock_taken[found] = 1;
    s.lock_next = found + 1;
    s.locks_seen++;
    latency = presented - s.last_cycle(s.window_of_detection(found));
    s.lock_latency[found] = latency;
    if (s.latency_check) begin
      lock_latency_count++;
      if (latency > max_lock_latency)
        max_lock_latency = latency;
      if (latency > LOCK_LATENCY_LIMIT)
        fail($sformatf("lock record of search %0d %s came %0d cycles after the window's last sample", s.number,
                       s.window_text(s.window_of_detection(found)), latency));
    end
  endfunction

  function automatic void match_fine(bre_search_model s, bit [63:0] r);
    int found = -1;
    for (int d = s.fine_next; d < s.detection_count(); d++) begin
      if (s.expected_fine(d) == r) begin
        found = d;
        break;
      end
      if (s.strict)
        break;
    end
    if (found < 0) begin
      report_mismatch(s, r);
      return;
    end
    s.fine_taken[found] = 1;
    s.fine_next = found + 1;
    s.fines_seen++;
  endfunction

  // Field by field against the model's record of the same window, or why the model has none.
  function automatic void report_mismatch(bre_search_model s, bit [63:0] r);
    bit lock = record_kind(r) == LOCK_KIND;
    string kind = lock ? "lock" : "fine";
    int next = lock ? s.lock_next : s.fine_next;
    int same = -1;
    int g = -1;
    for (int d = 0; d < s.detection_count() && same < 0; d++) begin
      int w = s.window_of_detection(d);
      if (w % s.cfg.s == record_slot(r) && (lock ? (w / s.cfg.s) % 8192 : (w / s.cfg.s) % 8) == record_frame(r) &&
          (lock || d >= next))
        same = d;
    end
    if (same >= 0) begin
      g = s.window_of_detection(same);
      fail($sformatf("%s record of search %0d, %s, does not match the model:%s seen %s", kind, s.number,
                     s.window_text(g), record_diff(lock ? s.expected_lock(same) : s.expected_fine(same), r),
                     record_text(r)));
      if (s.strict && same > next)
        fail($sformatf("%0d %s record(s) of search %0d missing before it, the first for %s", same - next, kind,
                       s.number, s.window_text(s.window_of_detection(next))));
      if (same >= next) begin
        if (lock)
          s.lock_next = same + 1;
        else
          s.fine_next = same + 1;
      end
      return;
    end
    if (lock) begin
      g = record_frame(r) * s.cfg.s + record_slot(r);
      if (record_slot(r) >= s.cfg.s)
        fail($sformatf("lock record of search %0d names slot %0d, beyond S = %0d: %s", s.number, record_slot(r),
                       s.cfg.s, record_text(r)));
      else if (g >= s.windows.size())
        fail($sformatf("lock record of search %0d for %s, which is not complete (%0d samples taken): %s",
                       s.number, s.window_text(g), s.taken_by(cycle), record_text(r)));
      else if (!s.windows[g].detection)
        fail($sformatf("lock record of search %0d for %s, which the model does not detect (best metric %0d, found %0d, offset %0d, branch %0d, threshold %0d): %s",
                       s.number, s.window_text(g), s.windows[g].metric, s.windows[g].found, s.windows[g].offset,
                       s.windows[g].branch, s.cfg.threshold, record_text(r)));
      else
        fail($sformatf("lock record of search %0d for %s out of order (next expected %s): %s", s.number,
                       s.window_text(g), next < s.detection_count() ? record_text(s.expected_lock(next)) : "none",
                       record_text(r)));
    end
    else
      fail($sformatf("fine record of search %0d has no detection of the model behind it (next expected %s): %s",
                     s.number, next < s.detection_count() ? record_text(s.expected_fine(next)) : "none",
                     record_text(r)));
  endfunction

  // START AFTER A RESET
  // The first lock record fixes the edge at which the search began, so every candidate edge is tried.
  function automatic void infer_start(bre_search_model s, bit [63:0] r, int presented);
    int g = record_frame(r) * s.cfg.s + record_slot(r);
    int latest = presented - 2 - WINDOW_DELAY - (g + 1) * s.cfg.w;
    int hits = 0;
    int found = -1;
    bre_config_t other;
    if (record_slot(r) >= s.cfg.s || latest < s.pending_from) begin
      fail($sformatf("first record of search %0d after the reset, %s, presented at cycle %0d, cannot come from %s started at edge %0d or later",
                     s.number, record_text(r), presented, config_text(s.cfg), s.pending_from));
      report_alternative(s, r, presented);
      return;
    end
    for (int e = s.pending_from; e <= latest; e++) begin
      if (lock_at(s.cfg, s.number, e, g) == r) begin
        hits++;
        found = e;
      end
    end
    if (hits == 1) begin
      engine.resolve(s, found);
      note($sformatf("search %0d began at edge %0d, %0d cycles after the reset ended", s.number, found,
                     found - engine.reset_release));
      return;
    end
    if (hits > 1)
      fail($sformatf("first record of search %0d after the reset fits %0d start edges: %s", s.number, hits,
                     record_text(r)));
    else begin
      fail($sformatf("first record of search %0d after the reset fits no start edge from cycle %0d to %0d on %s: %s",
                     s.number, s.pending_from, latest, config_text(s.cfg), record_text(r)));
      report_alternative(s, r, presented);
    end
  endfunction

  function automatic bit [63:0] lock_at(bre_config_t c, int number, int start, int g);
    bre_search_model trial = new(c, branches, number, store);
    trial.start_at(start);
    while (trial.windows.size() <= g)
      trial.compute_window(trial.windows.size());
    return trial.windows[g].detection ? trial.windows[g].lock : 64'd0;
  endfunction

  // On a failed start the other sets are tried, and the one that fits is followed from then on. The error
  // is then reported once and the later records are still checked.
  function automatic void report_alternative(bre_search_model s, bit [63:0] r, int presented);
    foreach (alternatives[a]) begin
      bre_config_t c = alternatives[a];
      int g = record_frame(r) * c.s + record_slot(r);
      int latest = presented - 2 - WINDOW_DELAY - (g + 1) * c.w;
      if (record_slot(r) < c.s)
        for (int e = s.pending_from; e <= latest; e++)
          if (lock_at(c, s.number, e, g) == r) begin
            fail($sformatf("the record fits the %s (%s) started at edge %0d, which the bench follows from now on",
                           alternative_names[a], config_text(c), e));
            s.cfg = c;
            engine.resolve(s, e);
            return;
          end
    end
  endfunction

  // FINAL RECORD CHECK
  function automatic void check_complete(int limit);
    foreach (engine.searches[i]) begin
      bre_search_model s = engine.searches[i];
      int end_cycle = s.cancel_cycle >= 0 ? s.cancel_cycle : limit;
      int missing_lock = 0;
      int missing_fine = 0;
      string first_lock = "";
      string first_fine = "";
      if (s.pending()) begin
        if (!s.start_lost)
          fail($sformatf("search %0d after the reset gave no record, so its start was never seen", s.number));
        continue;
      end
      s.advance(limit);
      if (!s.strict)
        continue;
      for (int d = 0; d < s.detection_count(); d++) begin
        int last = s.last_cycle(s.window_of_detection(d));
        if (!s.lock_taken[d] && last + LOCK_LATENCY_LIMIT < end_cycle) begin
          if (missing_lock == 0)
            first_lock = $sformatf("%s for %s", record_text(s.expected_lock(d)), s.window_text(s.window_of_detection(d)));
          missing_lock++;
        end
        if (!s.fine_taken[d] && last + FINE_LIMIT < end_cycle) begin
          if (missing_fine == 0)
            first_fine = $sformatf("%s for %s", record_text(s.expected_fine(d)), s.window_text(s.window_of_detection(d)));
          missing_fine++;
        end
      end
      if (missing_lock > 0)
        fail($sformatf("%0d lock record(s) of search %0d never came, the first %s", missing_lock, s.number, first_lock));
      if (missing_fine > 0)
        fail($sformatf("%0d fine record(s) of search %0d never came, the first %s", missing_fine, s.number, first_fine));
    end
  endfunction

  // REGISTER PORT
  task automatic cfg_access(bit we, bit [7:0] addr, bit [31:0] wdata, output bit [31:0] rdata);
    @(negedge ctl_clk);
    cfg_access_now(we, addr, wdata, rdata);
  endtask

  // starts in the current cycle of ctl_clk, for the first cycle after a reset
  task automatic cfg_access_now(bit we, bit [7:0] addr, bit [31:0] wdata, output bit [31:0] rdata);
    int waited = 0;
    cfg_req = 1;
    cfg_we = we;
    cfg_addr = addr;
    cfg_wdata = wdata;
    do begin
      @(negedge ctl_clk);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < 200);
    rdata = cfg_rdata;
    if (cfg_ack !== 1'b1)
      fail($sformatf("no cfg_ack for %s of index %h", we ? "a write" : "a read", addr));
    repeat (port_random.range(0, 2)) begin
      @(negedge ctl_clk);
      if (cfg_ack !== 1'b1)
        fail($sformatf("cfg_ack fell while cfg_req was held, index %h", addr));
    end
    cfg_req = 0;
    waited = 0;
    do begin
      @(negedge ctl_clk);
      waited++;
    end while (cfg_ack !== 1'b0 && waited < 200);
    if (cfg_ack !== 1'b0)
      fail($sformatf("cfg_ack stays high after cfg_req fell, index %h", addr));
    cfg_we = 0;
  endtask

  task automatic reg_write(bit [7:0] addr, bit [31:0] data);
    bit [31:0] ignored;
    cfg_access(1, addr, data, ignored);
  endtask

  task automatic reg_read(bit [7:0] addr, output bit [31:0] data);
    cfg_access(0, addr, 0, data);
  endtask

  task automatic reg_expect(bit [7:0] addr, bit [31:0] mask, bit [31:0] expected, string what);
    bit [31:0] data;
    reg_read(addr, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("%s: index %h reads %h, expected %h under mask %h", what, addr, data, expected, mask));
  endtask

  // protocol of the register port, seen at each rising edge of ctl_clk
  bit ctl_req_before = 0;
  bit ctl_ack_before = 0;

  always @(posedge ctl_clk) begin
    if (ctl_rst_n === 1'b1 && $time > 200) begin
      if (cfg_ack === 1'b1 && !ctl_ack_before && !ctl_req_before)
        fail("cfg_ack rose without cfg_req sampled high before it");
      if (cfg_ack === 1'b0 && ctl_ack_before && ctl_req_before)
        fail("cfg_ack fell while cfg_req was high");
    end
    if (ctl_rst_n === 1'b0 && ctl_req_before === 1'b0 && cfg_ack !== 1'b0 && $time > 200)
      fail("cfg_ack is high during a ctl_clk reset");
    if (cfg_ack !== 1'b1 && cfg_rdata !== 32'd0 && $time > 200)
      fail($sformatf("cfg_rdata is %h while cfg_ack is low", cfg_rdata));
    ctl_req_before = cfg_req;
    ctl_ack_before = cfg_ack === 1'b1;
  end

  // CONFIGURATION
  function automatic bre_config_t make_config(int w, int s, int threshold, bit [31:0] start, bit [31:0] spacing,
                                              int quant, bit [31:0] uw_i, bit [31:0] uw_q);
    bre_config_t c;
    c.w = w;
    c.s = s;
    c.threshold = threshold;
    c.nco_start = start;
    c.nco_spacing = spacing;
    c.quant = quant;
    c.uw_i = uw_i;
    c.uw_q = uw_q;
    return c;
  endfunction

  task automatic write_config(bre_config_t c);
    reg_write(FRAME, frame_register(c));
    reg_write(THRESHOLD, 32'(c.threshold));
    reg_write(NCO_START, c.nco_start);
    reg_write(NCO_SPACING, c.nco_spacing);
    reg_write(QUANT, 32'(c.quant));
    reg_write(UW_I, c.uw_i);
    reg_write(UW_Q, c.uw_q);
    registers = c;
  endtask

  task automatic wait_commit_done(string what);
    bit [31:0] data;
    int polls = 0;
    do begin
      reg_read(COMMIT, data);
      polls++;
    end while (data[0] && polls < 100);
    if (data[0])
      fail($sformatf("COMMIT_BUSY stays 1 after %s", what));
  endtask

  // Polls COMMIT until CLK_READY reads 1, and then lets the model accept acq_req edges
  task automatic wait_clk_ready(string what);
    bit [31:0] data;
    int polls = 0;
    do begin
      reg_read(COMMIT, data);
      polls++;
    end while (!data[1] && polls < 100);
    if (!data[1])
      fail($sformatf("CLK_READY never rose after %s", what));
    engine.mark_ready();
  endtask

  task automatic commit();
    reg_write(COMMIT, 1);
    engine.commit_written(registers);
    wait_commit_done("a commit");
    engine.commit_arrived();
  endtask

  task automatic configure(bre_config_t c);
    write_config(c);
    commit();
  endtask

  // TIME AND SEARCH CONTROL
  task automatic wait_cycle(int c);
    while (cycle < c)
      @(posedge clk);
  endtask

  task automatic wait_cycles(int n);
    wait_cycle(cycle + n);
  endtask

  // edge at which a search planned now will start
  function automatic int next_start(int delay);
    return cycle + delay;
  endfunction

  task automatic start_search(int at, output bre_search_model s);
    acq_plan[at] = 1;
    wait_cycle(at);
    s = engine.current;
    if (s == null)
      fail($sformatf("bench: the model did not start a search at edge %0d", at));
    else if (s.accept_cycle != at)
      fail($sformatf("bench: the model started search %0d at edge %0d, not %0d", s.number, s.accept_cycle, at));
    else
      note($sformatf("search %0d starts at edge %0d on %s", s.number, at, config_text(s.cfg)));
  endtask

  task automatic power_up();
    bit [31:0] data;
    rst_plan[1] = 0;
    ctl_rst_n = 0;
    repeat (4) @(negedge ctl_clk);
    ctl_rst_n = 1;
    rst_plan[cycle + 3] = 1;
    wait_clk_ready("power-up");
    reg_read(ID, data);
    if (data[31:8] != 24'h474201)
      fail($sformatf("ID reads %h", data));
    if (data[7:0] < 6 || data[7:0] > 8)
      fail($sformatf("ID gives %0d branches", data[7:0]));
    else
      branches = data[7:0];
    engine.branches = branches;
    note($sformatf("%0d branches", branches));
  endtask

  // the engine is idle well after this
  task automatic drain();
    wait_cycles(FINE_LIMIT + 100);
  endtask

  // the snapshot may be about 12 ctl_clk cycles old, so it is read after it has settled
  task automatic expect_engine(bit [31:0] mask, bit [31:0] expected, string what);
    repeat (30) @(negedge ctl_clk);
    reg_expect(ENGINE, mask, expected, what);
  endtask

  // Counters count from the last clk reset. A search that was cancelled made between what was taken and
  // what its complete windows could give.
  task automatic check_counters(string what, bit exact_drops);
    int locks_low = 0;
    int locks_high = 0;
    int fines_low = 0;
    int fines_high = 0;
    int lock_drops_low = 0;
    int lock_drops_high = 0;
    int fine_drops_low = 0;
    int fine_drops_high = 0;
    bit [31:0] data;
    wait_cycles(100);
    for (int i = engine.first_after_reset; i < engine.searches.size(); i++) begin
      bre_search_model s = engine.searches[i];
      if (s.pending())
        continue;
      s.advance(cycle);
      locks_high += s.detection_count();
      fines_high += s.detection_count();
      lock_drops_high += s.detection_count() - s.locks_seen;
      fine_drops_high += s.detection_count() - s.fines_seen;
      if (s.cancel_cycle < 0) begin
        locks_low += s.detection_count();
        fines_low += s.detection_count();
        if (exact_drops) begin
          lock_drops_low += s.detection_count() - s.locks_seen;
          fine_drops_low += s.detection_count() - s.fines_seen;
        end
      end
      else begin
        locks_low += s.locks_seen;
        fines_low += s.fines_seen;
      end
    end
    if (!exact_drops) begin
      lock_drops_high = 0;
      fine_drops_high = 0;
    end
    reg_read(LOCKS, data);
    if (data[15:0] < 16'(locks_low) || data[15:0] > 16'(locks_high))
      fail($sformatf("%s: LOCKS reads %0d, the model made %0d to %0d", what, data[15:0], locks_low, locks_high));
    reg_read(FINES, data);
    if (data[15:0] < 16'(fines_low) || data[15:0] > 16'(fines_high))
      fail($sformatf("%s: FINES reads %0d, the model made %0d to %0d", what, data[15:0], fines_low, fines_high));
    reg_read(FINE_BUSY, data);
    if (data[15:0] != 0)
      fail($sformatf("%s: FINE_BUSY reads %0d", what, data[15:0]));
    reg_read(LOCK_DROPS, data);
    if (data[15:0] < 16'(lock_drops_low) || data[15:0] > 16'(lock_drops_high))
      fail($sformatf("%s: LOCK_DROPS reads %0d, records missing %0d to %0d", what, data[15:0], lock_drops_low,
                     lock_drops_high));
    reg_read(FINE_DROPS, data);
    if (data[15:0] < 16'(fine_drops_low) || data[15:0] > 16'(fine_drops_high))
      fail($sformatf("%s: FINE_DROPS reads %0d, records missing %0d to %0d", what, data[15:0], fine_drops_low,
                     fine_drops_high));
    note($sformatf("%s: counters checked, %0d to %0d lock records made", what, locks_low, locks_high));
  endtask

  // every window of the model, for debugging with +show_windows
  function automatic void show_windows();
    foreach (engine.searches[i]) begin
      bre_search_model s = engine.searches[i];
      foreach (s.windows[g])
        $display("WINDOW search %0d frame %0d slot %0d found %0d detection %0d branch %0d offset %0d metric %0d votes %0d lock %0d fine %0d",
                 s.number, s.windows[g].frame, s.windows[g].slot, s.windows[g].found, s.windows[g].detection,
                 s.windows[g].branch, s.windows[g].offset, s.windows[g].metric, s.windows[g].votes,
                 s.detection_of_window(g) >= 0 ? s.lock_taken[s.detection_of_window(g)] : 0,
                 s.detection_of_window(g) >= 0 ? s.fine_taken[s.detection_of_window(g)] : 0);
    end
  endfunction

  // RUN END
  task automatic finish_run();
    check_complete(cycle);
    if ($test$plusargs("show_windows"))
      show_windows();
    $display("records taken %0d, cycles %0d", records_taken, cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d error(s)", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin : watchdog
    #3ms;
    fail($sformatf("watchdog: test %s still running", test_name));
    $display("BENCH FAIL");
    $finish;
  end

  // SCENARIO CHECKS
  // the model must give each burst of a track its votes, and the engine must have sent the lock record
  function automatic void expect_track(bre_search_model s, int positions[$], int votes_of[$], string what);
    for (int f = 0; f < positions.size(); f++) begin
      int g = positions[f] / s.cfg.w;
      int offset = positions[f] % s.cfg.w;
      int d;
      int votes = votes_of[f];
      if (g >= s.windows.size()) begin
        fail($sformatf("bench: %s burst %0d lies beyond the search", what, f));
        continue;
      end
      d = s.detection_of_window(g);
      if (d < 0 || s.windows[g].offset != offset || s.windows[g].votes != votes) begin
        fail($sformatf("bench: %s burst %0d at %s offset %0d gives detection %0d offset %0d branch %0d votes %0d, meant %0d",
                       what, f, s.window_text(g), offset, d >= 0, s.windows[g].offset, s.windows[g].branch,
                       s.windows[g].votes, votes));
        continue;
      end
      if (!s.lock_taken[d])
        fail($sformatf("%s burst %0d: no lock record for %s", what, f, s.window_text(g)));
    end
  endfunction

  // no detection in a window
  function automatic void expect_quiet(bre_search_model s, int g, string what);
    if (g < s.windows.size() && s.windows[g].detection)
      fail($sformatf("bench: %s, %s detects (offset %0d metric %0d)", what, s.window_text(g), s.windows[g].offset,
                     s.windows[g].metric));
  endfunction

  // UNIQUE WORDS
  localparam bit [31:0] UW_A_I = 32'h1ACF_FC1D;
  localparam bit [31:0] UW_A_Q = 32'h5E3B_96A4;
  localparam bit [31:0] UW_B_I = 32'h9C7E_2B51;
  localparam bit [31:0] UW_B_Q = 32'h36D0_E98F;
  localparam bit [31:0] UW_C_I = 32'hE24D_6A3B;
  localparam bit [31:0] UW_C_Q = 32'h0F5A_C7D2;
  localparam bit [31:0] UW_D_I = 32'h7B19_C4E6;
  localparam bit [31:0] UW_D_Q = 32'hA2F5_3D08;

  // fall and rise of acq_req at two planned cycles
  task automatic plan_restart(int fall, int rise);
    if (fall <= cycle + 1)
      fail($sformatf("bench: restart planned at cycle %0d from cycle %0d", fall, cycle));
    acq_plan[fall] = 0;
    acq_plan[rise] = 1;
  endtask

  // stop a search one cycle after window g has taken the sample after its last one
  task automatic stop_after(bre_search_model s, int g);
    wait_cycle(s.last_cycle(g) - 4);
    acq_plan[s.last_cycle(g) + 2] = 0;
    wait_cycle(s.last_cycle(g) + 2);
  endtask

  task automatic wait_mbist_done(int limit);
    int waited = 0;
    while (mbist_done !== 1'b1 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (mbist_done !== 1'b1)
      fail($sformatf("mbist_done did not rise within %0d cycles", limit));
    else if (cycle - mbist_rise_cycle < MARCH_ACCESSES)
      fail($sformatf("mbist_done rose %0d cycles after mbist_en, too few for %0d accesses per macro",
                     cycle - mbist_rise_cycle, MARCH_ACCESSES));
    else
      note($sformatf("mbist_done %0d cycles after mbist_en", cycle - mbist_rise_cycle));
  endtask

  // A null handle is tested alone, never inside && or ||, which Verilator 5.046 can miscompile
  function automatic bit started(bre_search_model s);
    if (s == null)
      return 0;
    return !s.pending();
  endfunction

  function automatic bit waits_for_reload(bre_search_model s);
    if (s == null)
      return 0;
    return s.pending();
  endfunction

  function automatic void add_alternative(bre_config_t c, string name);
    alternatives.push_back(c);
    alternative_names.push_back(name);
  endfunction

  // LOCK
  // Bursts at the slot edge offsets with jitter and drift, each in its own frequency branch.
  task automatic test_lock();
    bre_config_t c = make_config(128, 6, 8192, START_CENTRED, SPACING_128, 7, UW_A_I, UW_A_Q);
    bre_search_model s;
    int start;
    int frames = 5;
    int frame_length = c.w * c.s;
    int offset0[$];
    int offset1[$];
    int jitter[$];
    int last[$];
    int drift[$];
    int rising[$] = '{1, 2, 3, 4, 4};
    int drifting[$] = '{1, 2, 3, 3, 3};         // three frames back the drift is three samples
    int early_energy[6] = '{FULL, 0, 0, 1, 1, 5};
    int late_energy[6] = '{0, FULL, 0, 0, 2, 4};
    int timing[6] = '{-128, 127, 0, -128, 42, -14};
    power_up();
    configure(c);
    noise_amplitude = 3;
    start = next_start(10);
    for (int f = 0; f < frames; f++) begin
      offset0.push_back(f * frame_length);
      offset1.push_back(f * frame_length + c.w + 1);
      jitter.push_back(f * frame_length + 3 * c.w - 2 + stimulus_random.range(-1, 1));
      last.push_back(f * frame_length + 4 * c.w - 1);
      drift.push_back(f * frame_length + 5 * c.w - 2 + f);
      add_burst(start, c, offset0[f], 80.0, branch_frequency(c, 1.2), 0.13 * f, 0.2, TRIANGLE);
      add_burst(start, c, offset1[f], 80.0, branch_frequency(c, 3.7), 0.31 * f, -0.25, TRIANGLE);
      add_burst(start, c, jitter[f], 80.0, branch_frequency(c, 2.1), 0.07 * f, 0.0, TRIANGLE);
      add_burst(start, c, last[f], 80.0, branch_frequency(c, 4.85), 0.52 * f, 0.4, TRIANGLE);
      add_burst(start, c, drift[f], 80.0, branch_frequency(c, 0.35), 0.77 * f, -0.4, TRIANGLE);
    end
    start_search(start, s);
    stop_after(s, frames * c.s - 1);
    drain();
    expect_track(s, offset0, rising, "offset 0");
    expect_track(s, offset1, rising, "offset 1");
    expect_track(s, jitter, rising, "offset W-2 with jitter");
    expect_track(s, last, rising, "offset W-1");
    expect_track(s, drift, drifting, "drift across the slot edge");
    check_counters("lock", 1);

    // Fine timing at its limits and at energies of a few units. The symbols sit on the on-time samples
    // alone, so the early sum sees only a sample placed just before the burst and the late sum one just after.
    noise_amplitude = 0;
    start = next_start(10);
    foreach (early_energy[t])
      add_timing_burst(start, c, t * c.w + 70, 2.0 + real'(t % 3), early_energy[t], late_energy[t]);
    start_search(start, s);
    stop_after(s, $size(early_energy) - 1);
    drain();
    foreach (early_energy[t])
      expect_timing(s, t * c.w + 70, early_energy[t], late_energy[t], timing[t]);
    check_counters("lock and timing", 1);

    // the lower branch of each pair without a candidate, holding its peak of the window before
    for (int pair = 0; pair < branches / 2; pair++)
      lock_without_lower_branch(pair);
  endtask

  // A burst at the frequency of branch 2p gives that branch a large peak in window 1. In window 2 one lone sample
  // is seen by branch 2p + 1 and above only, so branch 2p + 1 must win with a metric far below that old peak.
  task automatic lock_without_lower_branch(int pair);
    int lower = 2 * pair;
    int n = WINDOW_DELAY + 2 * 128 + 10;
    bit [31:0] spacing = 32'(4294967296.0 / 36.0 / real'(n));  // 10 degrees between branches at sample n
    bre_config_t c = make_config(128, 4, 1, -(32'(lower) * spacing), spacing, 7, UW_B_I, UW_B_Q);
    bre_search_model s;
    string what = $sformatf("pair %0d with branch %0d silent", pair, lower);
    int start;
    int sample_i;
    int sample_q;
    int d;
    bit old_found;
    int old_metric;
    bit found;
    int metric;
    int offset;
    configure(c);
    start = next_start(10);
    add_burst(start, c, c.w + 8, 80.0, branch_frequency(c, lower), 0.2, 0.0, TRIANGLE);
    if (!lone_sample_above(c, lower, n, sample_i, sample_q)) begin
      fail($sformatf("bench: no lone sample for %s", what));
      return;
    end
    add_spike(start + 2 + n, sample_i, sample_q);
    start_search(start, s);
    stop_after(s, c.s - 1);
    drain();
    s.branch_peak(1, lower, old_found, old_metric, offset);
    s.branch_peak(2, lower, found, metric, offset);
    d = s.detection_of_window(2);
    if (!old_found || found || d < 0 || s.windows[2].branch != lower + 1 || s.windows[2].metric >= old_metric)
      fail($sformatf("bench: %s gives branch %0d a peak of %0d in window 1 and %0d in window 2, the window's winner branch %0d metric %0d",
                     what, lower, old_found ? old_metric : -1, found ? metric : -1, s.windows[2].branch,
                     s.windows[2].metric));
    else if (!s.lock_taken[d])
      fail($sformatf("%s: no lock record for %s", what, s.window_text(2)));
    check_counters(what, 1);
  endtask

  // The first sample that quantizes to zero in branches 0 to 'lower' and not in branch lower + 1, with no
  // branch above it quantizing to more, so that lower + 1 wins every tie.
  function automatic bit lone_sample_above(bre_config_t c, int lower, int n, output int sample_i, output int sample_q);
    for (int index = 0; index < 16 * 16; index++) begin
      int weight[8];
      bit fits = 1;
      sample_i = index / 16;
      sample_q = index % 16;
      for (int k = 0; k < branches; k++) begin
        int di;
        int dq;
        int qi;
        int qq;
        derotate(sample_i, sample_q, phase_index(c, k, n), di, dq);
        qi = quantize(di, c.quant);
        qq = quantize(dq, c.quant);
        weight[k] = qi * qi + qq * qq;
      end
      for (int k = 0; k < branches; k++)
        if ((k <= lower && weight[k] != 0) || (k == lower + 1 && weight[k] == 0) ||
            (k > lower + 1 && weight[k] > weight[lower + 1]))
          fits = 0;
      if (fits)
        return 1;
    end
    return 0;
  endfunction

  // UW on the on-time samples in branch k, with a sample before and after it that give the early and late
  // energies (FULL for a full-size sample, 0 for none)
  function automatic void add_timing_burst(int start, bre_config_t c, int position, real k, int early, int late);
    int e = WINDOW_DELAY + position;
    add_burst(start, c, position, 80.0, branch_frequency(c, k), 0.3, 0.0, IMPULSE);
    if (early != 0)
      add_lone_sample(start, c, int'(k), e - 63, 0, early);
    if (late != 0)
      add_lone_sample(start, c, int'(k), e + 1, 31, late);
  endfunction

  // The first sample, in a fixed search order, that gives the energy as the term of symbol j. The search is one
  // flat loop, because Verilator unrolls nested loops with constant bounds here into gigabytes of C++.
  function automatic void add_lone_sample(int start, bre_config_t c, int k, int n, int j, int energy);
    if (energy == FULL) begin
      add_spike(start + 2 + n, 90, -60);
      return;
    end
    for (int index = 0; index < 49 * 49; index++) begin
      int sample_i = index / 49 - 24;
      int sample_q = index % 49 - 24;
      if (lone_energy(c, k, n, j, sample_i, sample_q) == longint'(energy)) begin
        add_spike(start + 2 + n, sample_i, sample_q);
        return;
      end
    end
    fail($sformatf("bench: no sample gives energy %0d at sample %0d of branch %0d", energy, n, k));
  endfunction

  // the model must detect the peak at 'position' with these energies and this timing, and the engine must
  // have sent its fine record
  function automatic void expect_timing(bre_search_model s, int position, int early, int late, int timing);
    int g = position / s.cfg.w;
    int d;
    bit energies;
    if (g >= s.windows.size()) begin
      fail($sformatf("bench: the timing case at position %0d lies beyond the search", position));
      return;
    end
    d = s.detection_of_window(g);
    energies = (early == FULL ? s.windows[g].early_energy > 100 : s.windows[g].early_energy == early) &&
               (late == FULL ? s.windows[g].late_energy > 100 : s.windows[g].late_energy == late);
    if (d < 0 || s.windows[g].offset != position % s.cfg.w || !energies || s.windows[g].timing != timing) begin
      fail($sformatf("bench: %s gives detection %0d offset %0d Ee %0d El %0d timing %0d, meant offset %0d timing %0d",
                     s.window_text(g), d >= 0, s.windows[g].offset, s.windows[g].early_energy,
                     s.windows[g].late_energy, s.windows[g].timing, position % s.cfg.w, timing));
      return;
    end
    if (!s.fine_taken[d])
      fail($sformatf("no fine record with timing %0d for %s", timing, s.window_text(g)));
  endfunction

  // WORKLOAD
  // Full-scale random samples with the threshold at zero make every slot a detection.
  task automatic test_workload();
    bre_config_t c = make_config(128, 4, 0, 32'h0123_4567, 32'h0040_0000, 9, UW_B_I, UW_B_Q);
    bre_search_model s;
    int frames = 6;
    int matched = 0;
    int first;
    int last;
    power_up();
    configure(c);
    full_scale = 1;
    start_search(next_start(4), s);
    stop_after(s, frames * c.s - 1);
    drain();
    full_scale = 0;
    if (s.detection_count() != s.windows.size() || s.windows.size() != frames * c.s)
      fail($sformatf("bench: %0d windows and %0d detections in the workload", s.windows.size(), s.detection_count()));
    for (int d = 0; d < s.detection_count(); d++)
      matched += s.lock_taken[d];
    first = s.first_sample_cycle(0);
    last = s.last_cycle(s.windows.size() - 1);
    if (lock_latency_count == 0)
      fail("no lock record to measure the latency on");
    $display("FIGURE lock_latency_cycles %0d", max_lock_latency);
    $display("FIGURE samples_per_cycle %0.4f", real'(matched * c.w) / real'(last - first + 1));
    check_counters("workload", 1);
  endtask

  // BACKPRESSURE
  task automatic test_backpressure();
    bre_config_t c = make_config(128, 4, 0, 32'h0200_0000, 32'h0080_0000, 8, UW_C_I, UW_C_Q);
    bre_search_model s;
    int start;
    int frames = 7;
    int lock_missing;
    int fine_missing;
    power_up();
    configure(c);
    full_scale = 1;
    engine.strict_default = 0;
    engine.latency_default = 0;
    start = next_start(4);
    ready_plan[start + 100] = 50;
    ready_plan[start + 1000] = 0;
    ready_plan[start + 1900] = 25;
    ready_plan[start + 2800] = 70;
    ready_plan[start + 3300] = 100;
    start_search(start, s);
    stop_after(s, frames * c.s - 1);
    drain();
    lock_missing = s.detection_count() - s.locks_seen;
    fine_missing = s.detection_count() - s.fines_seen;
    note($sformatf("%0d detections, %0d lock and %0d fine records missing", s.detection_count(), lock_missing,
                   fine_missing));
    if (lock_missing == 0 || fine_missing == 0)
      fail("bench: the backpressure dropped no record of one kind");

    // with rec_ready low over a whole search only the presented record, two locks and four fines remain
    ready_plan[cycle + 2] = 0;
    start_search(next_start(6), s);
    stop_after(s, 2 * c.s - 1);
    drain();
    ready_plan[cycle + 2] = 100;
    wait_cycles(40);
    full_scale = 0;
    if (s.locks_seen != 3 || s.fines_seen != 4)
      fail($sformatf("%0d lock and %0d fine records of %0d came out of the queues, expected 3 and 4", s.locks_seen,
                     s.fines_seen, s.detection_count()));
    for (int d = 0; d < 3; d++)
      if (!s.lock_taken[d])
        fail($sformatf("lock record %0d of the held search is missing", d));
    for (int d = 0; d < 4; d++)
      if (!s.fine_taken[d])
        fail($sformatf("fine record %0d of the held search is missing", d));
    check_counters("backpressure", 1);

    // A clk reset just after a lock record found the buffer full. The reset is moved over every cycle in which
    // the record may arrive, so that one of them meets the drop.
    full_scale = 1;
    for (int late = 10; late <= LOCK_LATENCY_LIMIT; late++)
      reset_after_lock_drop(late);
    full_scale = 0;
    ready_plan[cycle + 2] = 100;
    wait_cycles(10);
  endtask

  // With rec_ready low the lock record of window 3 finds the presented record and two queued ones. A drop
  // before the reset is not counted after it.
  task automatic reset_after_lock_drop(int late);
    bre_search_model s;
    int reset_at;
    ready_plan[cycle + 2] = 0;
    start_search(next_start(6), s);
    reset_at = s.last_cycle(3) + late;
    wait_cycle(reset_at - 4);
    rst_plan[reset_at] = 0;
    acq_plan[reset_at] = 0;
    rst_plan[reset_at + 6] = 1;
    wait_cycle(reset_at + 7);
    wait_clk_ready("the clk reset");
    check_counters($sformatf("clk reset %0d cycles after the end of window 3, with the lock buffer full", late), 1);
  endtask

  // CLK RESET
  // rst_n alone in mid-traffic after a commit, with acq_req rising in the first cycle after the reset, then
  // ctl_rst_n released before, during and after the reload that follows rst_n.
  task automatic test_clk_reset();
    bre_config_t a = make_config(128, 4, 0, START_CENTRED, SPACING_128, 9, UW_A_I, UW_A_Q);
    bre_config_t b = make_config(144, 5, 0, 32'h0311_0000, 32'h00A0_0000, 8, UW_B_I, UW_B_Q);
    bre_config_t c = make_config(160, 6, 100, 0, 0, 7, UW_C_I, UW_C_Q);
    bre_search_model s;
    bre_search_model after;
    int reset_at;
    int release_at;
    bit [31:0] data;
    bit [31:0] engine_first;
    int polls;
    int running;
    int locks_before;
    int fines_before;
    power_up();
    configure(a);
    full_scale = 1;
    start_search(next_start(4), s);
    wait_cycle(s.last_cycle(3));
    write_config(b);
    commit();
    wait_cycles(100);
    expect_engine(32'h300, 32'h300, "commit waiting during a search");
    write_config(c);
    add_alternative(a, "set before the reset");
    add_alternative(c, "register values");
    add_alternative(reset_config(), "reset values");

    // reset while a lock record is in flight
    s.advance(cycle);
    reset_at = s.last_cycle(s.windows.size() + 1) + 6;
    wait_cycle(reset_at - 60);
    locks_before = s.locks_seen;
    fines_before = s.fines_seen;
    wait_cycle(reset_at - 4);
    rst_plan[reset_at] = 0;
    acq_plan[reset_at] = 0;
    wait_cycle(reset_at + 20);
    reg_read(COMMIT, data);
    if (data[1])
      fail($sformatf("CLK_READY is 1 during the clk reset (COMMIT %h)", data));
    reg_read(ENGINE, engine_first);
    reg_expect(ENGINE, 32'hFFFF_FFFF, engine_first, "snapshot during the clk reset");

    // the snapshot keeps the counters of the last refresh, which came after these records were taken
    reg_read(LOCKS, data);
    if (data[15:0] < 16'(locks_before) || locks_before == 0)
      fail($sformatf("LOCKS reads %0d during the clk reset, %0d lock records were taken before it", data[15:0],
                     locks_before));
    reg_read(FINES, data);
    if (data[15:0] < 16'(fines_before) || fines_before == 0)
      fail($sformatf("FINES reads %0d during the clk reset, %0d fine records were taken before it", data[15:0],
                     fines_before));
    release_at = cycle + 3;
    rst_plan[release_at] = 1;
    acq_plan[release_at + 1] = 1;
    wait_cycle(release_at + 1);
    after = engine.current;
    if (!waits_for_reload(after))
      fail("bench: no search waits for the reload");

    wait_cycles(WINDOW_DELAY + 4 * b.w * b.s + 300);
    acq_plan[cycle + 2] = 0;
    drain();
    if (started(after)) begin
      if (after.number != 1)
        fail($sformatf("the first search after the reset has number %0d", after.number));
      if (after.detection_count() < 3 * b.s)
        fail($sformatf("bench: only %0d detections after the reset", after.detection_count()));
    end
    reg_expect(COMMIT, 32'h3, 32'h2, "COMMIT after the reload");
    reg_expect(FRAME, 32'hFFFF_FFFF, frame_register(c), "register file across the clk reset");
    check_counters("after the clk reset", 1);

    // ctl_rst_n around the reload that follows rst_n
    reset_order("before", make_config(136, 5, 0, 32'h0311_0000, 32'h00A0_0000, 9, UW_D_I, UW_D_Q), c);
    reset_order("during", make_config(152, 4, 0, START_CENTRED, SPACING_128, 8, UW_A_I, UW_A_Q), b);
    reset_order("after", make_config(128, 5, 0, 32'h0100_0000, 32'h0080_0000, 7, UW_C_I, UW_C_Q), a);

    // A clk reset of an idle engine with acq_req low: every snapshot from before the fall to 100 cycles after the
    // release shows no search running or draining (ENGINE bit 8), since the reset clears the search.
    acq_plan[cycle + 2] = 0;
    drain();
    reg_expect(ENGINE, 32'h100, 32'h0, "ENGINE before the idle clk reset");
    reset_at = cycle + 4;
    release_at = reset_at + 20;
    rst_plan[reset_at] = 0;
    rst_plan[release_at] = 1;
    wait_cycle(reset_at);
    polls = 0;
    running = 0;
    while (cycle < release_at + 100) begin
      reg_read(ENGINE, data);
      polls++;
      if (data[8])
        running++;
    end
    note($sformatf("idle clk reset: %0d ENGINE reads, %0d with bit 8 set", polls, running));
    if (running > 0)
      fail($sformatf("%0d of %0d ENGINE reads around a clk reset of an idle engine show a search running or draining",
                     running, polls));
    wait_clk_ready("the idle clk reset");
  endtask

  // One reset of each domain, neither inside the other. The search waiting for the reload must run on the last
  // committed set whatever the order, and the register file must read its reset values.
  task automatic reset_order(string order, bre_config_t committed, bre_config_t written);
    bre_config_t defaults = reset_config();
    bre_search_model s;
    bre_search_model after;
    bit [31:0] data;
    int reset_at;
    int release_at;
    int polls = 0;
    string what = $sformatf("ctl_rst_n released %s the reload", order);
    configure(committed);
    write_config(written);
    add_alternative(written, "register values");
    add_alternative(defaults, "reset values");
    full_scale = 1;
    start_search(next_start(4), s);
    wait_cycle(s.last_cycle(2));
    if (order == "before") begin
      // rst_n falls after the ctl_clk synchronizer has released and before the domain judges CLK_READY
      @(negedge ctl_clk);
      ctl_rst_n = 0;
      repeat (3) @(negedge ctl_clk);
      ctl_rst_n = 1;
      registers = defaults;
      fork
        cfg_access_now(0, FRAME, 0, data);
        begin
          repeat (2) @(posedge ctl_clk);
          reset_at = cycle + 1;
          rst_plan[reset_at] = 0;
          acq_plan[reset_at] = 0;
          release_at = reset_at + 4;
          rst_plan[release_at] = 1;
          acq_plan[release_at + 1] = 1;
        end
      join
      if (data != frame_register(defaults))
        fail($sformatf("FRAME reads %h in the first access after the ctl_clk reset, %s", data, what));
      wait_cycle(release_at + 1);
    end
    else begin
      reset_at = cycle + 4;
      rst_plan[reset_at] = 0;
      acq_plan[reset_at] = 0;
      release_at = reset_at + 1;
      rst_plan[release_at] = 1;
      acq_plan[release_at + 1] = 1;
      if (order == "during") begin
        // the clk domain has left reset and waits, and the reload request has not been raised yet
        wait_cycle(release_at + 2);
        ctl_rst_n = 0;
        @(negedge ctl_clk);
        cfg_req = 1;
        cfg_we = 0;
        cfg_addr = COMMIT;
        repeat (4) begin
          @(negedge ctl_clk);
          if (cfg_ack !== 1'b0)
            fail($sformatf("cfg_ack rose during the ctl_clk reset, %s", what));
        end
        ctl_rst_n = 1;
        registers = defaults;
        cfg_access_now(0, COMMIT, 0, data);
        if (data[1])
          fail($sformatf("CLK_READY reads 1 in the first access after the ctl_clk reset, %s", what));
      end
      else begin
        // CLK_READY may still read 1 from before the clk reset for a few ctl_clk cycles
        wait_cycle(release_at + 30);
        do begin
          reg_read(COMMIT, data);
          polls++;
        end while (data[1:0] != 2'b10 && polls < 100);
        if (data[1:0] != 2'b10)
          fail($sformatf("the reload after the clk reset never ended (COMMIT %h), %s", data, what));
        @(negedge ctl_clk);
        ctl_rst_n = 0;
        repeat (4) @(negedge ctl_clk);
        ctl_rst_n = 1;
        registers = defaults;
        cfg_access_now(0, COMMIT, 0, data);
        if (data[1:0] != 2'b10)
          fail($sformatf("COMMIT reads %h in the first access after the ctl_clk reset, %s", data, what));
      end
    end
    after = engine.current;
    if (!waits_for_reload(after))
      fail($sformatf("bench: no search waits for the reload, %s", what));

    wait_cycles(WINDOW_DELAY + 4 * committed.w * committed.s + 300);
    acq_plan[cycle + 2] = 0;
    drain();
    if (waits_for_reload(after)) begin
      fail($sformatf("no record of the search after the reload fits the last committed set %s, %s",
                     config_text(committed), what));
      after.start_lost = 1;
      engine.current = null;
      engine.mark_ready();
    end
    else if (started(after)) begin
      if (!same_config(after.cfg, committed) || after.detection_count() < 3 * committed.s)
        fail($sformatf("the search after the reload ran on %s with %0d detections, %s", config_text(after.cfg),
                       after.detection_count(), what));
      note($sformatf("%s: search %0d ran on %s", what, after.number, config_text(after.cfg)));
    end
    reg_expect(COMMIT, 32'h3, 32'h2, $sformatf("COMMIT at the end, %s", what));
    reg_expect(FRAME, 32'hFFFF_FFFF, frame_register(defaults), $sformatf("FRAME at the end, %s", what));
    reg_expect(UW_I, 32'hFFFF_FFFF, 0, $sformatf("UW_I at the end, %s", what));
    check_counters(what, 1);
  endtask

  // CTL RESET
  // ctl_rst_n alone in mid-traffic, an access in the first cycle after it, and a later reload.
  task automatic test_ctl_reset();
    bre_config_t a = make_config(128, 4, 0, 32'h0123_0000, 32'h0100_0000, 9, UW_A_I, UW_A_Q);
    bre_config_t x = make_config(200, 9, 77, 32'h1111_1111, 32'h2222_2222, 3, UW_D_I, UW_D_Q);
    bre_config_t y = make_config(160, 6, 300, 0, 0, 7, UW_C_I, UW_C_Q);
    bre_config_t b = make_config(136, 5, 1000, 32'h0100_0000, 32'h0080_0000, 8, UW_B_I, UW_B_Q);
    bre_config_t defaults = reset_config();
    bre_search_model s;
    bre_search_model after;
    bit [31:0] data;
    int reset_at;
    int release_at;
    power_up();
    configure(a);
    full_scale = 1;
    start_search(next_start(4), s);
    wait_cycle(s.last_cycle(2) + 5);
    write_config(x);

    // reset of the ctl_clk domain alone, with a request raised inside it
    @(negedge ctl_clk);
    ctl_rst_n = 0;
    @(negedge ctl_clk);
    cfg_req = 1;
    cfg_addr = ID;
    repeat (3) begin
      @(negedge ctl_clk);
      if (cfg_ack !== 1'b0)
        fail("cfg_ack rose during the ctl_clk reset");
    end
    cfg_req = 0;
    @(negedge ctl_clk);
    ctl_rst_n = 1;
    registers = defaults;
    cfg_access_now(0, FRAME, 0, data);
    if (data != 32'h0200_0080)
      fail($sformatf("FRAME reads %h in the first access after the ctl_clk reset", data));
    reg_expect(ID, 32'hFFFF_FF00, 32'h4742_0100, "ID after the ctl_clk reset");
    reg_expect(THRESHOLD, 32'hFFFF_FFFF, 32'h0001_0000, "THRESHOLD after the ctl_clk reset");
    reg_expect(NCO_START, 32'hFFFF_FFFF, 0, "NCO_START after the ctl_clk reset");
    reg_expect(NCO_SPACING, 32'hFFFF_FFFF, 0, "NCO_SPACING after the ctl_clk reset");
    reg_expect(QUANT, 32'hFFFF_FFFF, 8, "QUANT after the ctl_clk reset");
    reg_expect(UW_I, 32'hFFFF_FFFF, 0, "UW_I after the ctl_clk reset");
    reg_expect(UW_Q, 32'hFFFF_FFFF, 0, "UW_Q after the ctl_clk reset");
    reg_expect(COMMIT, 32'h3, 32'h2, "COMMIT after the ctl_clk reset");
    wait_cycles(60);
    expect_engine(32'h13F, 32'h100 | 32'(s.number), "ENGINE after the ctl_clk reset");
    if (s.cancel_cycle >= 0)
      fail("bench: the search stopped during the ctl_clk reset");

    // the reload after a clk reset gets the committed set, not the registers
    write_config(y);
    add_alternative(y, "register values");
    add_alternative(defaults, "reset values");
    s.advance(cycle);
    reset_at = s.last_cycle(s.windows.size() + 1) + 9;
    wait_cycle(reset_at - 4);
    rst_plan[reset_at] = 0;
    release_at = reset_at + 30;
    rst_plan[release_at] = 1;
    wait_cycle(release_at + 1);
    after = engine.current;
    if (!waits_for_reload(after))
      fail("bench: no search waits for the reload with acq_req held high");
    wait_cycles(WINDOW_DELAY + 3 * a.w * a.s + 300);
    acq_plan[cycle + 2] = 0;
    drain();
    if (started(after))
      if (after.detection_count() < 2 * a.s)
        fail($sformatf("bench: only %0d detections after the reload", after.detection_count()));
    check_counters("after the ctl_clk and clk resets", 1);

    // Both resets together while a commit waits, through the synchronizers in mid-traffic and then in test
    // mode, where the pins reset every flop between two clock edges
    reset_both_domains(b, 0);
    reset_both_domains(b, 1);

    // ctl_rst_n around the edge at which the clk domain leaves reset
    both_resets_window();
  endtask

  // The committed set takes the register reset values, and the search after the reload runs on them, not on
  // the set that waited.
  task automatic reset_both_domains(bre_config_t waiting, bit in_test_mode);
    bre_config_t defaults = reset_config();
    bre_search_model s;
    bre_search_model after;
    int release_at;
    string what = in_test_mode ? "both resets in test mode" : "both resets";
    start_search(next_start(4), s);
    wait_cycle(s.last_cycle(1));
    write_config(waiting);
    commit();
    wait_cycles(100);
    expect_engine(32'h300, 32'h300, $sformatf("commit waiting before %s", what));
    add_alternative(waiting, "set that waited in the clk domain");
    if (in_test_mode) begin
      // The pins reset the flops at once in test mode, so a pulse between two edges must reach every one of them.
      // Test mode ends after both synchronizers have released.
      full_scale = 0;
      drain();
      test_mode = 1;
      wait_cycles(2);
      registers = defaults;
      engine.commit_written(defaults);
      pin_pulse_wanted = 1;
      while (pin_pulse_wanted)
        @(posedge clk);
      release_at = cycle;
      wait_cycles(20);
      test_mode = 0;
    end
    else begin
      @(negedge ctl_clk);
      ctl_rst_n = 0;
      rst_plan[cycle + 1] = 0;
      wait_cycle(cycle + 1);
      full_scale = 0;
      registers = defaults;
      engine.commit_written(defaults);
      repeat (4) @(negedge ctl_clk);
      ctl_rst_n = 1;
      release_at = cycle + 1;
      rst_plan[release_at] = 1;
      wait_cycle(release_at + 1);
    end
    after = engine.current;
    if (!waits_for_reload(after))
      fail($sformatf("bench: no search waits for the reload after %s", what));

    // with W 128 and UW 0, I = Q = -128 on 64 samples gives a metric of exactly the reset THRESHOLD
    add_burst_at(release_at + 600, defaults, 128.0, 0.0, 0.5, 0.0, HOLD);
    wait_cycle(release_at + 1000);
    acq_plan[cycle + 2] = 0;
    drain();
    if (started(after))
      if (!same_config(after.cfg, defaults) || after.detection_count() != 1 || after.locks_seen != 1 ||
          after.fines_seen != 1)
        fail($sformatf("the search after %s ran on %s with %0d detections, %0d lock and %0d fine records", what,
                       config_text(after.cfg), after.detection_count(), after.locks_seen, after.fines_seen));
    reg_expect(COMMIT, 32'h3, 32'h2, $sformatf("COMMIT after %s", what));
    reg_expect(FRAME, 32'hFFFF_FFFF, 32'h0200_0080, $sformatf("FRAME after %s", what));
    check_counters($sformatf("after %s", what), 1);
  endtask

  // The fall of ctl_rst_n moves from 40 ns before to 10 ns after the clk edge at which the clk domain leaves
  // reset. A fall before that edge puts both domains in reset together, so the search must run on the register
  // reset values, and a later fall must leave the committed set. A fall within 0.5 ns of the edge may give
  // either set and is not judged.
  task automatic both_resets_window();
    bre_config_t committed = make_config(128, 4, 0, 32'h0123_4567, 32'h0040_0000, 9, UW_D_I, UW_D_Q);
    int points = 41;
    int falls_before = 0;
    int falls_after = 0;
    note($sformatf("committed set of the sweep: %s", config_text(committed)));
    full_scale = 1;
    for (int point = 0; point < points; point++) begin
      real lead = 40.0 - 1.25 * real'(point);
      bit judged = lead > 0.5 || lead < -0.5;
      both_resets_at(committed, lead, judged);
      falls_before += int'(judged && lead > 0.0);
      falls_after += int'(judged && lead < 0.0);
    end
    full_scale = 0;
    note($sformatf("%0d points judged with ctl_rst_n falling before the clk domain left reset, %0d after, %0d not judged",
                   falls_before, falls_after, points - falls_before - falls_after));
  endtask

  // ctl_rst_n falls 'lead' ns before the clk domain leaves reset (after it where negative). rst_n is low for
  // eight cycles and ctl_rst_n for three ctl_clk cycles.
  task automatic both_resets_at(bre_config_t committed, real lead, bit judged);
    bre_config_t defaults = reset_config();
    bre_search_model s;
    bre_search_model other;
    bre_search_model ran;
    string what = $sformatf("ctl_rst_n fell %0.2f ns before the clk domain left reset", lead);
    int reset_at;
    int release_at;
    bit presented;
    if (lead < 0.0)
      what = $sformatf("ctl_rst_n fell %0.2f ns after the clk domain left reset", -lead);
    configure(committed);

    // both resets
    reset_at = cycle + 4;
    release_at = reset_at + 8;
    rst_plan[reset_at] = 0;
    rst_plan[release_at] = 1;
    wait_cycle(release_at - 7);
    // The clk domain leaves reset at the second rising edge after rst_n rises, eight edges after this one.
    #(8.0 * period_ns - lead);
    ctl_rst_n = 0;
    #(3.0 * ctl_period_ns);
    ctl_rst_n = 1;
    registers = defaults;
    if (lead > 0.0)
      engine.commit_written(defaults);

    // register file after the reload
    wait_clk_ready(what);
    repeat (20) @(negedge ctl_clk);
    expect_config_registers(defaults, what);

    // first window with rec_ready low
    ready_plan[cycle + 2] = 0;
    start_search(next_start(4), s);
    wait_cycle(s.last_cycle(0) + LOCK_LATENCY_LIMIT + 2);
    presented = rec_valid === 1'b1;

    // A struct chosen by ?: in the argument of new() comes out as the second one in Verilator 5.046, so the other
    // set is chosen by if.
    if (same_config(s.cfg, defaults))
      other = new(committed, branches, s.number, store);
    else
      other = new(defaults, branches, s.number, store);
    other.start_at(s.accept_cycle);
    other.advance(cycle);
    if (s.windows[0].detection == other.windows[0].detection)
      fail("bench: the committed set and the reset values agree on the first window");
    ran = presented == s.windows[0].detection ? s : other;

    // The bench follows the set that the engine ran on, so a wrong set is reported once and its records are
    // still checked.
    if (ran != s) begin
      if (judged)
        fail($sformatf("%s: the search ran on %s, expected %s", what, set_name(ran.cfg), set_name(s.cfg)));
      ran.strict = s.strict;
      ran.latency_check = s.latency_check;
      engine.searches[engine.searches.size() - 1] = ran;
      engine.current = ran;
      engine.active = ran.cfg;
    end
    note($sformatf("%s: the search ran on %s", what, set_name(ran.cfg)));

    // records of two windows
    ready_plan[cycle + 2] = 100;
    stop_after(ran, 1);
    drain();
    check_counters(what, 1);
  endtask

  function automatic string set_name(bre_config_t c);
    return same_config(c, reset_config()) ? "the register reset values" : "the committed set";
  endfunction

  // registers 0x02 to 0x08 against a set
  task automatic expect_config_registers(bre_config_t c, string what);
    bit [31:0] words[7] = '{frame_register(c), 32'(c.threshold), c.nco_start, c.nco_spacing, 32'(c.quant), c.uw_i,
                            c.uw_q};
    foreach (words[i])
      reg_expect(FRAME + 8'(i), 32'hFFFF_FFFF, words[i], what);
  endtask

  // MBIST
  task automatic test_mbist();
    bre_config_t a = make_config(128, 4, 0, START_CENTRED, SPACING_128, 9, UW_B_I, UW_B_Q);
    bre_search_model s;
    bre_search_model later;
    int rise_at;
    int taken;
    bit [31:0] data;
    power_up();
    configure(a);
    full_scale = 1;
    start_search(next_start(4), s);

    // raise mbist_en with a lock record and fine estimates in flight, abort once, then run
    s.advance(cycle);
    rise_at = s.last_cycle(s.windows.size() + 3) + 6;
    wait_cycle(rise_at - 4);
    mbist_plan[rise_at] = 1;
    mbist_plan[rise_at + 80] = 0;
    mbist_plan[rise_at + 100] = 1;
    acq_plan[rise_at + 300] = 0;
    acq_plan[rise_at + 303] = 1;
    while (cycle < rise_at + 100) begin
      @(posedge clk);
      if (mbist_done !== 1'b0)
        fail("mbist_done rose in a BIST that was aborted");
    end
    wait_mbist_done(200000);
    if (mbist_fail !== 1'b0)
      fail("mbist_fail with fault-free macros");
    expect_engine(32'h03FF_0C00, 32'h0000_0400, "ENGINE at the end of BIST");
    reg_read(ENGINE, data);
    note($sformatf("mbist_fail %b, BIST fail bits %b", mbist_fail, data[25:16]));

    // mbist_en low in one cycle only: both outputs and ENGINE's BIST bits return to 0 while the new test runs
    mbist_plan[cycle + 3] = 0;
    mbist_plan[cycle + 4] = 1;
    wait_cycles(10);
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0)
      fail("mbist_done or mbist_fail stays high after mbist_en fell for one cycle");
    expect_engine(32'h03FF_0C00, 32'h0000_0000, "ENGINE in the test after a one-cycle fall of mbist_en");
    wait_mbist_done(200000);
    expect_engine(32'h03FF_0C00, 32'h0000_0400, "ENGINE at the end of the test after a one-cycle fall");
    reg_read(ENGINE, data);
    note($sformatf("mbist_fail %b, BIST fail bits %b", mbist_fail, data[25:16]));
    mbist_plan[cycle + 3] = 0;
    wait_cycles(10);
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0)
      fail("mbist_done or mbist_fail stays high after mbist_en fell");

    // acq_req stayed high, so no search runs until a new rising edge
    taken = records_taken;
    wait_cycles(WINDOW_DELAY + 2 * a.w + 200);
    if (records_taken != taken)
      fail($sformatf("%0d record(s) after BIST without a new acq_req edge", records_taken - taken));
    expect_engine(32'h13F, 32'(s.number), "ENGINE after BIST");
    plan_restart(cycle + 3, cycle + 4);
    wait_cycle(cycle + 4);
    later = engine.current;
    if (!started(later))
      fail("bench: no search after BIST");
    else if (later.number == s.number)
      fail("bench: the search after BIST has the old number");
    wait_cycles(WINDOW_DELAY + 4 * a.w * a.s + 20);
    acq_plan[cycle + 2] = 0;
    drain();
    check_counters("after BIST", 1);
  endtask

  // MBIST FAULT
  // The plusargs plant the faults, and +fault_mask gives the ENGINE fail bits that they must set.
  task automatic test_mbist_fault();
    bit [31:0] mask;
    bit [31:0] data;
    int reset_at;
    power_up();
    if (!$value$plusargs("fault_mask=%h", mask)) begin
      fail("the mbist_fault run needs +fault_mask");
      return;
    end
    if (!$test$plusargs("sram_fault"))
      fail("the mbist_fault run needs +sram_fault");

    // rst_n in mid-March at a random phase of clk, held for three cycles with mbist_en high: the test is aborted,
    // the macro model checks the BIST enable rule, and the test runs again in full after the reset
    mbist_plan[cycle + 3] = 1;
    reset_at = cycle + 3 + 100 + $urandom_range(0, 4000);
    wait_cycle(reset_at - 4);
    rst_fall_delay = period_ns / 2.0 * real'($urandom_range(5, 95)) / 100.0;
    note($sformatf("rst_n falls %0.3f ns before the clk edge that follows cycle %0d", period_ns / 2.0 - rst_fall_delay,
                   reset_at));
    rst_plan[reset_at] = 0;
    rst_plan[reset_at + 3] = 1;
    wait_cycle(reset_at + 3);
    rst_fall_delay = 0.0;
    mbist_rise_cycle = cycle;
    wait_clk_ready("the clk reset in a memory test");
    wait_mbist_done(200000);
    if (mbist_fail !== 1'b1)
      fail("mbist_fail stays low with a planted fault in the test after the clk reset");
    repeat (30) @(negedge ctl_clk);
    reg_read(ENGINE, data);
    note($sformatf("mbist_fail %b, BIST fail bits %b", mbist_fail, data[25:16]));
    if (data[25:16] != mask[9:0])
      fail($sformatf("ENGINE reads %h after the test that followed the clk reset, fail bits expected %b", data,
                     mask[9:0]));
    mbist_plan[cycle + 3] = 0;
    wait_cycles(10);

    // a second test after a complete one runs in full again
    repeat (2) begin
      mbist_plan[cycle + 3] = 1;
      wait_mbist_done(200000);
      if (mbist_fail !== 1'b1)
        fail("mbist_fail stays low with a planted fault");
      repeat (30) @(negedge ctl_clk);
      reg_read(ENGINE, data);
      note($sformatf("mbist_fail %b, BIST fail bits %b", mbist_fail, data[25:16]));
      if (data[25:16] != mask[9:0] || !data[10] || !data[11])
        fail($sformatf("ENGINE reads %h, fail bits %b, expected %b", data, data[25:16], mask[9:0]));
      mbist_plan[cycle + 3] = 0;
      wait_cycles(10);
      if (mbist_done !== 1'b0 || mbist_fail !== 1'b0)
        fail("mbist_done or mbist_fail stays high after mbist_en fell");
    end
  endtask

  // COMMIT
  task automatic test_commit();
    bre_config_t a = make_config(128, 4, 0, START_CENTRED, SPACING_128, 9, UW_A_I, UW_A_Q);
    bre_config_t b = make_config(160, 5, 1500, 32'h0200_0000, 32'h0080_0000, 8, UW_B_I, UW_B_Q);
    bre_config_t c = make_config(128, 7, 0, 0, 32'h0100_0000, 9, UW_C_I, UW_C_Q);
    bre_config_t d = make_config(136, 4, 0, 32'hFF00_0000, 32'h0100_0000, 9, UW_D_I, UW_D_Q);
    bre_config_t e = make_config(130, 4, 0, 32'h0080_0000, 32'h0100_0000, 9, UW_A_Q, UW_C_I);
    bre_config_t f = make_config(152, 5, 0, 32'h0C00_0000, 32'h0040_0000, 8, UW_D_Q, UW_B_I);
    bre_search_model s;
    bre_search_model after;
    bit [31:0] data;
    int at;
    int release_at;
    power_up();
    configure(a);
    full_scale = 1;
    start_search(next_start(4), s);

    // a commit in mid-search waits for the next start
    wait_cycle(s.last_cycle(2));
    write_config(b);
    commit();
    wait_cycles(100);
    expect_engine(32'h300, 32'h300, "commit waiting during the search");
    at = s.last_cycle(3 * a.s - 1) + 20;
    wait_cycle(at - 4);
    plan_restart(at, at + 1);
    wait_cycle(at + 1);
    s = engine.current;
    if (!same_config(s.cfg, b))
      fail("bench: the restart did not take the waiting set");
    expect_engine(32'h200, 0, "no commit waiting after the restart");

    // a second arrival replaces the first
    wait_cycle(s.last_cycle(2 * b.s - 1));
    write_config(c);
    commit();
    write_config(d);
    commit();
    at = cycle + 6;
    plan_restart(at, at + 1);
    wait_cycle(at + 1);
    s = engine.current;
    wait_cycle(s.last_cycle(2 * d.s - 1) + 2);
    acq_plan[cycle + 2] = 0;
    drain();

    // the reload after a clk reset holds the commit crossing busy, so commits in the reset are ignored
    at = cycle + 4;
    rst_plan[at] = 0;
    wait_cycle(at + 10);
    reg_read(COMMIT, data);
    if (data[1:0] != 2'b01)
      fail($sformatf("COMMIT reads %h during the clk reset, expected busy and not ready", data));
    write_config(e);
    reg_write(COMMIT, 1);
    reg_read(COMMIT, data);
    if (!data[0])
      fail($sformatf("COMMIT reads %h after a commit during the clk reset", data));
    write_config(f);
    reg_write(COMMIT, 1);
    add_alternative(e, "set of the first ignored commit");
    add_alternative(f, "set of the second ignored commit");
    release_at = cycle + 3;
    rst_plan[release_at] = 1;
    acq_plan[release_at + 1] = 1;
    wait_cycle(release_at + 1);
    after = engine.current;
    wait_commit_done("the reload");
    wait_cycles(WINDOW_DELAY + 2 * d.w * d.s + 300);
    acq_plan[cycle + 2] = 0;
    drain();
    if (!started(after))
      fail("bench: no search after the clk reset");
    else if (!same_config(after.cfg, d) || after.detection_count() < d.s)
      fail("the search after the clk reset did not run on the last committed set");
    check_counters("commit", 1);
  endtask

  // RESTART
  task automatic test_restart();
    bre_config_t a = make_config(128, 4, 0, START_CENTRED, SPACING_128, 9, UW_C_I, UW_C_Q);
    bre_search_model first;
    bre_search_model second;
    bre_search_model third;
    bre_search_model last;
    int at;
    int held;
    int quick = 70;
    power_up();
    configure(a);
    full_scale = 1;
    start_search(next_start(4), first);

    // five cycles after a window ends, with rec_ready high
    at = first.last_cycle(5);
    wait_cycle(at - 4);
    plan_restart(at + 3, at + 5);
    wait_cycle(at + 5);
    second = engine.current;

    // with rec_ready low, records queued and dropped behind the presented one
    second.strict = 0;
    second.latency_check = 0;
    ready_plan[second.last_cycle(0) - 5] = 0;
    at = second.last_cycle(4);
    wait_cycle(at - 4);
    plan_restart(at + 3, at + 5);
    ready_plan[at + 100] = 100;
    wait_cycle(at + 5);
    third = engine.current;
    held = second.locks_seen + second.fines_seen;
    if (!link_pending || record_search(pending_data) != second.number)
      fail("bench: no record of the old search is presented at the restart");
    else
      note($sformatf("presented at the restart: %s", record_text(pending_data)));
    wait_cycle(third.last_cycle(2 * a.s - 1) + 2);
    if (second.locks_seen + second.fines_seen != held + 1)
      fail($sformatf("%0d records of the old search after the restart, expected the presented one only",
                     second.locks_seen + second.fines_seen - held));
    if (third.locks_seen == 0)
      fail("no record of the new search");

    // quick restarts carry the search number round
    at = cycle + 4;
    for (int i = 0; i < quick; i++) begin
      acq_plan[at + 2 * i] = 0;
      acq_plan[at + 2 * i + 1] = 1;
    end
    wait_cycle(at + 2 * quick);
    last = engine.current;
    if (last.number != (third.number + quick) % 64)
      fail($sformatf("bench: search number %0d after %0d restarts", last.number, quick));
    wait_cycle(last.last_cycle(2 * a.s - 1) + 2);
    acq_plan[cycle + 2] = 0;
    drain();
    expect_engine(32'h13F, 32'(last.number), "ENGINE after the restarts");
    check_counters("restart", 1);
  endtask

  // EDGES
  // Odd S, bursts drifting across the frame edge both ways, and two equal metrics at the frame edge.
  task automatic test_edges();
    bre_config_t a = make_config(128, 5, 8192, START_CENTRED, SPACING_128, 7, UW_A_I, UW_A_Q);
    bre_config_t b = make_config(130, 5, 8192, START_CENTRED, SPACING_128, 7, UW_B_I, UW_B_Q);
    bre_config_t c = make_config(128, 5, 8192, 0, 0, 7, UW_C_I, UW_C_Q);
    bre_search_model s;
    int start;
    int frame_length;
    int forward[$];
    int backward[$];
    int fixed[$];
    int tie[$];
    int three[$] = '{1, 2, 3, 3, 3};
    int rising[$] = '{1, 2, 3, 4, 4, 4};
    power_up();
    noise_amplitude = 3;

    // forward drift, in which slot 0 votes with slot S-1 of earlier frames
    configure(a);
    frame_length = a.w * a.s;
    start = next_start(10);
    for (int k = 0; k < 5; k++) begin
      forward.push_back((k + 1) * frame_length - 2 + k);
      add_burst(start, a, forward[k], 80.0, branch_frequency(a, 2.3), 0.21 * k, 0.1, TRIANGLE);
    end
    for (int f = 0; f < 6; f++) begin
      fixed.push_back(f * frame_length + 2 * a.w + 64);
      add_burst(start, a, fixed[f], 80.0, branch_frequency(a, 4.0), 0.4 * f, -0.1, TRIANGLE);
    end
    start_search(start, s);
    stop_after(s, 6 * a.s - 1);
    drain();
    expect_track(s, forward, three, "forward drift across the frame edge");
    expect_track(s, fixed, rising, "slot 2");

    // backward drift, in which slot S-1 votes with slot 0 of its own frame
    configure(b);
    frame_length = b.w * b.s;
    start = next_start(10);
    for (int k = 0; k < 5; k++) begin
      backward.push_back((k + 1) * frame_length + 2 - k);
      add_burst(start, b, backward[k], 80.0, branch_frequency(b, 0.6), 0.33 * k, -0.2, TRIANGLE);
    end
    start_search(start, s);
    stop_after(s, 5 * b.s - 1);
    drain();
    expect_track(s, backward, three, "backward drift across the frame edge");

    // equal metrics at the last position of a frame and the first of the next
    configure(c);
    noise_amplitude = 0;
    frame_length = c.w * c.s;
    start = next_start(10);
    for (int f = 0; f < 4; f++) begin
      tie.push_back((f + 1) * frame_length - 1);
      add_burst(start, c, (f + 1) * frame_length, 80.0, 0.0, 0.1, 0.0, HOLD);
    end
    start_search(start, s);
    stop_after(s, 4 * c.s);
    drain();
    expect_track(s, tie, rising, "equal metrics at the frame edge");
    for (int f = 0; f < 4; f++) begin
      int n = WINDOW_DELAY + tie[f];
      if (s.metric(0, n) != s.metric(0, n + 1))
        fail($sformatf("bench: metrics %0d and %0d at the frame edge differ", s.metric(0, n), s.metric(0, n + 1)));
      expect_quiet(s, (f + 1) * c.s, "slot 0 after the equal metrics");
    end
    check_counters("edges", 1);
  endtask

  // FALL
  task automatic test_fall();
    bre_config_t a = make_config(128, 4, 0, START_CENTRED, SPACING_128, 9, UW_A_I, UW_A_Q);
    bre_config_t b = make_config(128, 5, 0, 32'h0100_0000, 32'h0080_0000, 8, UW_B_I, UW_B_Q);
    bre_search_model s;
    int last;
    power_up();
    configure(a);
    full_scale = 1;
    start_search(next_start(4), s);
    wait_cycle(s.last_cycle(1));
    write_config(b);
    commit();

    // the fall leaves window 6 complete and window 7 open with one sample
    last = s.last_cycle(6);
    wait_cycle(last - 4);
    acq_plan[last + 2] = 0;
    wait_cycle(last + 2);
    reg_expect(ENGINE, 32'h300, 32'h300, "ENGINE in the drain");
    drain();
    expect_engine(32'h300, 0, "ENGINE after the drain");
    if (s.windows.size() != 7)
      fail($sformatf("bench: %0d complete windows before the fall", s.windows.size()));
    if (s.fines_seen != s.detection_count())
      fail($sformatf("%0d of %0d fine records came in the drain", s.fines_seen, s.detection_count()));

    // a fall one cycle earlier leaves the last window incomplete
    start_search(next_start(4), s);
    if (!same_config(s.cfg, b))
      fail("bench: the search after the drain did not take the committed set");
    last = s.last_cycle(5);
    wait_cycle(last - 4);
    acq_plan[last + 1] = 0;
    wait_cycle(last + 1);
    drain();
    if (s.windows.size() != 5)
      fail($sformatf("bench: %0d complete windows before the early fall", s.windows.size()));
    expect_engine(32'h100, 0, "ENGINE after the second drain");
    check_counters("fall", 1);
  endtask

  // REGISTERS
  task automatic test_regs();
    bit [31:0] data;
    bit [31:0] masks[9] = '{0, 0, 32'h03FF_01FE, 32'h0003_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0000_000F,
                            32'hFFFF_FFFF, 32'hFFFF_FFFF};
    bit [31:0] patterns[5] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h1234_5678};
    bit [31:0] resets[22] = '{32'h4742_0100, 32'h2, 32'h0200_0080, 32'h0001_0000, 0, 0, 8, 0, 0, 0, 0, 0, 0, 0, 0,
                              0, 0, 0, 0, 0, 0, 0};
    bre_config_t a = make_config(128, 4, 0, 32'h0123_4567, 32'h0100_0000, 9, UW_D_I, UW_D_Q);
    bre_search_model s;
    power_up();
    resets[0] |= 32'(branches);

    // reset values and the unmapped indices
    for (int i = 0; i < 256; i++) begin
      reg_read(8'(i), data);
      if (i <= 8 || (i >= 16 && i <= 21)) begin
        if (data != resets[i])
          fail($sformatf("index %h reads %h after reset, expected %h", i, data, resets[i]));
      end
      else if (data != 0)
        fail($sformatf("unmapped index %h reads %h", i, data));
    end

    // read and write of every writable register
    foreach (patterns[p]) begin
      for (int i = 2; i <= 8; i++)
        reg_write(8'(i), patterns[p] ^ 32'(i * 32'h0101_0101));
      for (int i = 2; i <= 8; i++)
        reg_expect(8'(i), 32'hFFFF_FFFF, (patterns[p] ^ 32'(i * 32'h0101_0101)) & masks[i], "read back");
    end
    for (int i = 2; i <= 8; i++) begin
      reg_write(8'(i), patterns[2]);
      reg_expect(8'(i), 32'hFFFF_FFFF, patterns[2] & masks[i], "write then read");
    end

    // read-only and unmapped indices ignore writes
    for (int i = 0; i < 256; i++)
      if (i != COMMIT && !(i >= 2 && i <= 8))
        reg_write(8'(i), 32'hFFFF_FFFF);
    for (int i = 0; i < 256; i++) begin
      reg_read(8'(i), data);
      if (i >= 2 && i <= 8) begin
        if (data != (patterns[2] & masks[i]))
          fail($sformatf("index %h reads %h after writes elsewhere", i, data));
      end
      else if (i == ID || i == COMMIT || (i >= 16 && i <= 21)) begin
        if (data != resets[i])
          fail($sformatf("read-only index %h reads %h after a write", i, data));
      end
      else if (data != 0)
        fail($sformatf("unmapped index %h reads %h after a write", i, data));
    end

    // a COMMIT write without bit 0 commits nothing
    reg_write(COMMIT, 32'hFFFF_FFFE);
    reg_expect(COMMIT, 32'hFFFF_FFFF, 32'h2, "COMMIT after a write without bit 0");
    wait_cycles(100);
    expect_engine(32'h300, 0, "ENGINE after a write without bit 0");

    // cfg_rdata keeps the value loaded at the acknowledge while cfg_req is held, here a COMMIT_BUSY of 1
    // through the end of the transfer
    write_config(a);
    reg_write(COMMIT, 1);
    engine.commit_written(registers);
    @(negedge ctl_clk);
    cfg_req = 1;
    cfg_addr = COMMIT;
    while (cfg_ack !== 1'b1)
      @(negedge ctl_clk);
    data = cfg_rdata;
    if (!data[0])
      fail($sformatf("COMMIT reads %h in the read after the commit write", data));
    repeat (40) begin
      @(negedge ctl_clk);
      if (cfg_rdata !== data || cfg_ack !== 1'b1)
        fail($sformatf("cfg_rdata changed from %h to %h while the read was held", data, cfg_rdata));
    end
    cfg_req = 0;
    while (cfg_ack !== 1'b0)
      @(negedge ctl_clk);
    wait_commit_done("a commit");
    engine.commit_arrived();

    // a short search moves the status registers
    full_scale = 1;
    start_search(next_start(4), s);
    wait_cycles(60);
    expect_engine(32'h13F, 32'h101, "ENGINE during the search");
    stop_after(s, 2 * a.s - 1);
    drain();
    expect_engine(32'h13F, 32'h001, "ENGINE after the search");
    check_counters("regs", 1);
    reg_expect(LOCKS, 32'hFFFF_FFFF, 32'(s.detection_count()), "LOCKS");
    reg_expect(FINES, 32'hFFFF_FFFF, 32'(s.detection_count()), "FINES");
  endtask

  initial begin
    #0;
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "lock": test_lock();
      "workload": test_workload();
      "backpressure": test_backpressure();
      "clk_reset": test_clk_reset();
      "ctl_reset": test_ctl_reset();
      "mbist": test_mbist();
      "mbist_fault": test_mbist_fault();
      "commit": test_commit();
      "restart": test_restart();
      "edges": test_edges();
      "fall": test_fall();
      "regs": test_regs();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    finish_run();
  end

endmodule
