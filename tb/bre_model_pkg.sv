`timescale 1ns / 1ps

package bre_model_pkg;

  localparam real PI = 3.14159265358979323846;
  localparam int LOCK_KIND = 1;
  localparam int FINE_KIND = 2;
  localparam int WINDOW_DELAY = 64;             // position 0 is sample 64 of the search

  // CONFIGURATION
  typedef struct {
    int w;
    int s;
    int threshold;
    bit [31:0] nco_start;
    bit [31:0] nco_spacing;
    int quant;
    bit [31:0] uw_i;
    bit [31:0] uw_q;
  } bre_config_t;

  function automatic bre_config_t reset_config();
    bre_config_t c;
    c.w = 128;
    c.s = 512;
    c.threshold = 'h10000;
    c.nco_start = 0;
    c.nco_spacing = 0;
    c.quant = 8;
    c.uw_i = 0;
    c.uw_q = 0;
    return c;
  endfunction

  function automatic bit [31:0] frame_register(bre_config_t c);
    bit [31:0] value = 0;
    value[8:1] = 8'(c.w / 2);
    value[25:16] = 10'(c.s);
    return value;
  endfunction

  function automatic string config_text(bre_config_t c);
    return $sformatf("W %0d S %0d threshold %0d start %h spacing %h quant %0d UW %h/%h",
                     c.w, c.s, c.threshold, c.nco_start, c.nco_spacing, c.quant, c.uw_i, c.uw_q);
  endfunction

  function automatic bit same_config(bre_config_t a, bre_config_t b);
    return a.w == b.w && a.s == b.s && a.threshold == b.threshold && a.nco_start == b.nco_start &&
           a.nco_spacing == b.nco_spacing && a.quant == b.quant && a.uw_i == b.uw_i && a.uw_q == b.uw_q;
  endfunction

  // QUARTER-WAVE TABLE
  int quarter_wave[256];
  bit quarter_wave_built = 0;

  function automatic void build_quarter_wave();
    for (int i = 0; i < 256; i++)
      quarter_wave[i] = int'($floor(511.0 * $sin(2.0 * PI * (real'(i) + 0.5) / 1024.0) + 0.5));
    quarter_wave_built = 1;
  endfunction

  function automatic int sine_of(int index);
    int i = index & 255;
    if (!quarter_wave_built)
      build_quarter_wave();
    case ((index >> 8) & 3)
      0: return quarter_wave[i];
      1: return quarter_wave[255 - i];
      2: return -quarter_wave[i];
      default: return -quarter_wave[255 - i];
    endcase
  endfunction

  function automatic int cosine_of(int index);
    return sine_of((index + 256) & 1023);
  endfunction

  // NCO AND DEROTATION
  function automatic int phase_index(bre_config_t c, int branch, int n);
    bit [63:0] phase = 64'(n) * 64'(c.nco_start) + 64'(branch) * 64'(n) * 64'(c.nco_spacing);
    return int'(phase[31:22]);
  endfunction

  function automatic void derotate(int sample_i, int sample_q, int index, output int di, output int dq);
    int c = cosine_of(index);
    int s = sine_of(index);
    di = (sample_i * c + sample_q * s) >>> 6;
    dq = (sample_q * c - sample_i * s) >>> 6;
  endfunction

  function automatic int quantize(int value, int shift);
    int q = value >>> shift;
    if (q > 3)
      q = 3;
    if (q < -4)
      q = -4;
    return q;
  endfunction

  function automatic int uw_sign(bit [31:0] word, int j);
    return word[j] ? -1 : 1;
  endfunction

  // CORDIC
  function automatic int cordic_angle(longint x_in, longint y_in);
    int table_z[14] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1};
    longint x = x_in;
    longint y = y_in;
    longint x_shift;
    longint y_shift;
    int z = 0;
    int angle;
    if (x < 0) begin
      x = -x;
      y = -y;
      z = 32768;
    end
    for (int i = 0; i < 14; i++) begin
      x_shift = x >>> i;
      y_shift = y >>> i;
      if (y >= 0) begin
        x = x + y_shift;
        y = y - x_shift;
        z = z + table_z[i];
      end
      else begin
        x = x - y_shift;
        y = y + x_shift;
        z = z - table_z[i];
      end
    end
    angle = (z & 65535) >> 4;
    if (angle >= 2048)
      angle -= 4096;
    return angle;
  endfunction

  function automatic int timing_quotient(longint early, longint late);
    longint q;
    if (early + late == 0)
      return 0;
    q = (128 * (late - early)) / (late + early);
    if (q == 128)
      q = 127;
    return int'(q);
  endfunction

  // Ee or El of a sum whose only nonzero term is sample (I, Q) at sample n of branch k as symbol j
  function automatic longint lone_energy(bre_config_t c, int branch, int n, int j, int sample_i, int sample_q);
    int y_i;
    int y_q;
    longint t_i;
    longint t_q;
    derotate(sample_i, sample_q, phase_index(c, branch, n), y_i, y_q);
    t_i = y_i * uw_sign(c.uw_i, j) + y_q * uw_sign(c.uw_q, j);
    t_q = y_q * uw_sign(c.uw_i, j) - y_i * uw_sign(c.uw_q, j);
    return (t_i >>> 5) * (t_i >>> 5) + (t_q >>> 5) * (t_q >>> 5);
  endfunction

  // RECORDS
  function automatic bit [63:0] lock_record(int search, int slot, int offset, int branch, int votes, int frame,
                                            int metric);
    bit [63:0] r = 0;
    r[63:62] = 2'b01;
    r[61:56] = 6'(search);
    r[55:47] = 9'(slot);
    r[46:38] = 9'(offset);
    r[37:35] = 3'(branch);
    r[34] = votes >= 3;
    r[33:31] = 3'(votes);
    r[30:18] = 13'(frame);
    r[17:0] = 18'(metric);
    return r;
  endfunction

  function automatic bit [63:0] fine_record(int search, int slot, int offset, int branch, int timing,
                                            int frequency, int phase, int frame);
    bit [63:0] r = 0;
    r[63:62] = 2'b10;
    r[61:56] = 6'(search);
    r[55:47] = 9'(slot);
    r[46:38] = 9'(offset);
    r[37:35] = 3'(branch);
    r[34:27] = 8'(timing);
    r[26:15] = 12'(frequency);
    r[14:3] = 12'(phase);
    r[2:0] = 3'(frame);
    return r;
  endfunction

  function automatic int record_kind(bit [63:0] r);
    return int'(r[63:62]);
  endfunction

  function automatic int record_search(bit [63:0] r);
    return int'(r[61:56]);
  endfunction

  function automatic int record_slot(bit [63:0] r);
    return int'(r[55:47]);
  endfunction

  function automatic int record_frame(bit [63:0] r);
    return r[63:62] == 2'b01 ? int'(r[30:18]) : int'(r[2:0]);
  endfunction

  function automatic string record_text(bit [63:0] r);
    if (r[63:62] == 2'b01)
      return $sformatf("lock search %0d slot %0d offset %0d branch %0d locked %0d votes %0d frame %0d metric %0d",
                       r[61:56], r[55:47], r[46:38], r[37:35], r[34], r[33:31], r[30:18], r[17:0]);
    if (r[63:62] == 2'b10)
      return $sformatf("fine search %0d slot %0d offset %0d branch %0d timing %0d frequency %0d phase %0d frame %0d",
                       r[61:56], r[55:47], r[46:38], r[37:35], $signed(r[34:27]), $signed(r[26:15]),
                       $signed(r[14:3]), r[2:0]);
    return $sformatf("record of kind %b, data %h", r[63:62], r);
  endfunction

  function automatic string record_diff(bit [63:0] expected, bit [63:0] seen);
    string names[9];
    int high[9];
    int low[9];
    bit signed_field[9] = '{0, 0, 0, 0, 0, 0, 0, 0, 0};
    string text = "";
    if (expected[63:62] == 2'b10) begin
      names = '{"kind", "search", "slot", "offset", "branch", "timing", "frequency", "phase", "frame"};
      high = '{63, 61, 55, 46, 37, 34, 26, 14, 2};
      low = '{62, 56, 47, 38, 35, 27, 15, 3, 0};
      signed_field = '{0, 0, 0, 0, 0, 1, 1, 1, 0};
    end
    else begin
      names = '{"kind", "search", "slot", "offset", "branch", "locked", "votes", "frame", "metric"};
      high = '{63, 61, 55, 46, 37, 34, 33, 30, 17};
      low = '{62, 56, 47, 38, 35, 34, 31, 18, 0};
    end
    for (int f = 0; f < 9; f++) begin
      int width = high[f] - low[f] + 1;
      bit [63:0] mask = (64'd1 << width) - 1;
      longint e = longint'((expected >> low[f]) & mask);
      longint s = longint'((seen >> low[f]) & mask);
      if (signed_field[f]) begin
        e = (e << (64 - width)) >>> (64 - width);
        s = (s << (64 - width)) >>> (64 - width);
      end
      if (e != s)
        text = {text, $sformatf(" %s expected %0d seen %0d;", names[f], e, s)};
    end
    return text;
  endfunction

  // RANDOM NUMBERS
  // The bench keeps its own generator so that runs repeat whatever the simulator seeds.
  class bre_random;
    bit [31:0] state;

    function new(int seed);
      state = 32'(seed) ^ 32'h9e3779b9;
      if (state == 0)
        state = 1;
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int range(int low, int high);
      return low + int'(next() % 32'(high - low + 1));
    endfunction
  endclass

  // SAMPLES SEEN AT THE PINS
  class bre_sample_store;
    int sample_i[$];
    int sample_q[$];

    function void put(int cycle, int i, int q);
      while (sample_i.size() <= cycle) begin
        sample_i.push_back(0);
        sample_q.push_back(0);
      end
      sample_i[cycle] = i;
      sample_q[cycle] = q;
    endfunction

    function int size();
      return sample_i.size();
    endfunction
  endclass

  // WINDOW RESULT
  typedef struct {
    int g;                // window index since the search start, frame x S + slot
    int frame;
    int slot;
    bit found;            // some branch had a candidate
    bit detection;
    int branch;
    int offset;
    int metric;
    int votes;
    int timing;
    int frequency;
    int phase;
    longint early_energy;
    longint late_energy;
    bit [63:0] lock;
    bit [63:0] fine;
  } bre_window_t;

  // SEARCH
  // One search on one configuration. The bench adds what it saw of the search (start, fall, cancel) and
  // the records taken, and the model gives the windows in order as they complete.
  class bre_search_model;
    bre_config_t cfg;
    int branches;
    int number;
    bre_sample_store store;
    int accept_cycle;               // edge at which the accepted acq_req edge was sampled, -1 while unknown
    int sample_base;                // cycle of sample 0
    int pending_from;               // earliest start while the start is unknown
    bit start_lost;                 // no start edge fits the first record
    int samples_taken;              // samples taken with acq_req high, -1 while the search runs
    int cancel_cycle;               // -1 unless cancelled
    int cancel_grace;               // a record first presented after cancel_cycle + grace is an error
    string cancel_reason;
    bit strict;                     // every record of a complete window arrives in order (rec_ready high)
    bit latency_check;

    int derotated;
    int di[$];
    int dq[$];
    int qi[$];
    int qq[$];
    int metric_at[$];
    bre_window_t windows[$];
    int detections[$];              // window index of each detection, in order
    bit lock_taken[$];
    bit fine_taken[$];
    int lock_latency[$];
    int lock_next;
    int fine_next;
    int locks_seen;
    int fines_seen;

    function new(bre_config_t cfg, int branches, int number, bre_sample_store store);
      this.cfg = cfg;
      this.branches = branches;
      this.number = number;
      this.store = store;
      accept_cycle = -1;
      sample_base = -1;
      pending_from = -1;
      start_lost = 0;
      samples_taken = -1;
      cancel_cycle = -1;
      cancel_grace = 0;
      cancel_reason = "";
      strict = 1;
      latency_check = 0;
      derotated = 0;
      lock_next = 0;
      fine_next = 0;
      locks_seen = 0;
      fines_seen = 0;
    endfunction

    function void start_at(int cycle);
      accept_cycle = cycle;
      sample_base = cycle + 2;
    endfunction

    function bit pending();
      return sample_base < 0;
    endfunction

    function int sample_i(int n);
      return store.sample_i[sample_base + n];
    endfunction

    function int sample_q(int n);
      return store.sample_q[sample_base + n];
    endfunction

    // DATAPATH
    function void derotate_to(int last);
      int k;
      int a;
      int y_i;
      int y_q;
      int ci;
      int cq;
      int m;
      if (sample_base + last >= store.size())
        $fatal(1, "model needs sample %0d of search %0d at cycle %0d, which is not driven yet", last, number,
               sample_base + last);
      while (derotated <= last) begin
        for (k = 0; k < branches; k++) begin
          a = phase_index(cfg, k, derotated);
          derotate(sample_i(derotated), sample_q(derotated), a, y_i, y_q);
          di.push_back(y_i);
          dq.push_back(y_q);
          qi.push_back(quantize(y_i, cfg.quant));
          qq.push_back(quantize(y_q, cfg.quant));
        end
        for (k = 0; k < branches; k++) begin
          m = 0;
          if (derotated >= 62) begin
            ci = 0;
            cq = 0;
            for (int j = 0; j < 32; j++) begin
              int at = (derotated - 62 + 2 * j) * branches + k;
              int aj = uw_sign(cfg.uw_i, j);
              int bj = uw_sign(cfg.uw_q, j);
              ci += aj * qi[at] + bj * qq[at];
              cq += aj * qq[at] - bj * qi[at];
            end
            m = ci * ci + cq * cq;
          end
          metric_at.push_back(m);
        end
        derotated++;
      end
    endfunction

    function int metric(int branch, int n);
      return metric_at[n * branches + branch];
    endfunction

    function int last_sample(int g);
      return WINDOW_DELAY + (g + 1) * cfg.w - 1;
    endfunction

    function int last_cycle(int g);
      return sample_base + last_sample(g);
    endfunction

    // windows whose last sample and the sample after it are among the first 'taken' samples
    function int complete_windows(int taken);
      if (taken < WINDOW_DELAY + 1)
        return 0;
      return (taken - WINDOW_DELAY - 1) / cfg.w;
    endfunction

    function int taken_by(int cycle);
      int taken;
      if (pending())
        return 0;
      taken = cycle - sample_base + 1;
      if (taken < 0)
        taken = 0;
      if (samples_taken >= 0 && samples_taken < taken)
        taken = samples_taken;
      return taken;
    endfunction

    function void advance(int cycle);
      int count = complete_windows(taken_by(cycle));
      while (windows.size() < count)
        compute_window(windows.size());
    endfunction

    // SLOT PEAK, SELECT AND VOTE
    function void compute_window(int g);
      bre_window_t r;
      int first = g * cfg.w;
      derotate_to(WINDOW_DELAY + first + cfg.w);
      r.g = g;
      r.frame = g / cfg.s;
      r.slot = g % cfg.s;
      r.found = 0;
      r.branch = 0;
      r.offset = 0;
      r.metric = 0;
      for (int k = 0; k < branches; k++) begin
        bit branch_found;
        int branch_metric;
        int branch_offset;
        branch_peak(g, k, branch_found, branch_metric, branch_offset);
        if (branch_found && (!r.found || branch_metric > r.metric)) begin
          r.found = 1;
          r.branch = k;
          r.offset = branch_offset;
          r.metric = branch_metric;
        end
      end
      r.detection = r.found && r.metric >= cfg.threshold;
      r.votes = 0;
      r.timing = 0;
      r.frequency = 0;
      r.phase = 0;
      r.early_energy = 0;
      r.late_energy = 0;
      r.lock = 0;
      r.fine = 0;
      if (r.detection) begin
        int position = first + r.offset;
        r.votes = vote(g, position, r.branch);
        fine_estimate(r.branch, WINDOW_DELAY + position, r.timing, r.frequency, r.phase, r.early_energy,
                      r.late_energy);
        r.lock = lock_record(number, r.slot, r.offset, r.branch, r.votes, r.frame % 8192, r.metric);
        r.fine = fine_record(number, r.slot, r.offset, r.branch, r.timing, r.frequency, r.phase, r.frame % 8);
        detections.push_back(g);
        lock_taken.push_back(0);
        fine_taken.push_back(0);
        lock_latency.push_back(-1);
      end
      windows.push_back(r);
    endfunction

    // candidate of branch k with the largest metric in window g, the earliest winning a tie
    function void branch_peak(int g, int k, output bit found, output int best_metric, output int best_offset);
      int first = g * cfg.w;
      derotate_to(WINDOW_DELAY + first + cfg.w);
      found = 0;
      best_metric = 0;
      best_offset = 0;
      for (int o = 0; o < cfg.w; o++) begin
        int n = WINDOW_DELAY + first + o;
        int m = metric(k, n);
        if (m > metric(k, n - 1) && m >= metric(k, n + 1) && (!found || m > best_metric)) begin
          found = 1;
          best_metric = m;
          best_offset = o;
        end
      end
    endfunction

    // frames among this one and the three before whose valid entry lies within two samples and one branch
    function int vote(int g, int position, int branch);
      int frame_length = cfg.s * cfg.w;
      int votes = 1;
      for (int lag = 1; lag <= 3; lag++) begin
        int target = position - lag * frame_length;
        bit match = 0;
        for (int h = g - lag * cfg.s - 1; h <= g - lag * cfg.s + 1; h++) begin
          if (h >= 0 && h < g && windows[h].detection) begin
            int distance = h * cfg.w + windows[h].offset - target;
            int spread = windows[h].branch - branch;
            if (distance >= -2 && distance <= 2 && spread >= -1 && spread <= 1)
              match = 1;
          end
        end
        votes += match;
      end
      return votes;
    endfunction

    // FINE ESTIMATOR
    function void fine_estimate(int branch, int e, output int timing, output int frequency, output int phase,
                                output longint early_energy, output longint late_energy);
      longint early_i = 0;
      longint early_q = 0;
      longint late_i = 0;
      longint late_q = 0;
      longint first_i = 0;
      longint first_q = 0;
      longint second_i = 0;
      longint second_q = 0;
      longint a_i;
      longint a_q;
      longint b_i;
      longint b_q;
      for (int j = 0; j < 32; j++) begin
        int aj = uw_sign(cfg.uw_i, j);
        int bj = uw_sign(cfg.uw_q, j);
        for (int shift = -1; shift <= 1; shift++) begin
          int at = (e - 62 + 2 * j + shift) * branches + branch;
          longint t_i = di[at] * aj + dq[at] * bj;
          longint t_q = dq[at] * aj - di[at] * bj;
          if (shift < 0) begin
            early_i += t_i;
            early_q += t_q;
          end
          else if (shift > 0) begin
            late_i += t_i;
            late_q += t_q;
          end
          else if (j < 16) begin
            first_i += t_i;
            first_q += t_q;
          end
          else begin
            second_i += t_i;
            second_q += t_q;
          end
        end
      end
      early_energy = (early_i >>> 5) * (early_i >>> 5) + (early_q >>> 5) * (early_q >>> 5);
      late_energy = (late_i >>> 5) * (late_i >>> 5) + (late_q >>> 5) * (late_q >>> 5);
      timing = timing_quotient(early_energy, late_energy);
      phase = cordic_angle(first_i + second_i, first_q + second_q);
      a_i = first_i >>> 5;
      a_q = first_q >>> 5;
      b_i = second_i >>> 5;
      b_q = second_q >>> 5;
      frequency = cordic_angle(b_i * a_i + b_q * a_q, b_q * a_i - b_i * a_q);
    endfunction

    // EXPECTED RECORDS
    function int detection_count();
      return detections.size();
    endfunction

    function bit [63:0] expected_lock(int d);
      return windows[detections[d]].lock;
    endfunction

    function bit [63:0] expected_fine(int d);
      return windows[detections[d]].fine;
    endfunction

    function int window_of_detection(int d);
      return detections[d];
    endfunction

    // detection index of window g, or -1
    function int detection_of_window(int g);
      foreach (detections[d])
        if (detections[d] == g)
          return d;
      return -1;
    endfunction

    function int first_sample_cycle(int g);
      return sample_base + WINDOW_DELAY + g * cfg.w;
    endfunction

    function string window_text(int g);
      return $sformatf("window frame %0d slot %0d (first sample n=%0d at cycle %0d, last n=%0d at cycle %0d)",
                       g / cfg.s, g % cfg.s, WINDOW_DELAY + g * cfg.w, first_sample_cycle(g), last_sample(g),
                       last_cycle(g));
    endfunction
  endclass

  // ENGINE
  // Search control as seen at the pins: edge detector, search numbers, commits, resets and BIST.
  class bre_engine_model;
    int branches;
    bre_sample_store store;
    bre_config_t committed;
    bre_config_t waiting;
    bre_config_t active;
    bit waiting_valid;
    int search_number;
    bit ready;
    bit previous_acq;
    bit previous_mbist;
    bit in_reset;
    int reset_release;
    int first_after_reset;          // index in searches of the first search after the last clk reset
    bre_search_model searches[$];
    bre_search_model current;       // running or draining
    bit strict_default;
    bit latency_default;

    function new(int branches, bre_sample_store store);
      this.branches = branches;
      this.store = store;
      committed = reset_config();
      waiting = committed;
      active = committed;
      waiting_valid = 0;
      search_number = 0;
      ready = 0;
      previous_acq = 0;
      previous_mbist = 0;
      in_reset = 1;
      reset_release = 0;
      first_after_reset = 0;
      current = null;
      strict_default = 1;
      latency_default = 1;
    endfunction

    // a commit write copies the registers into the committed set
    function void commit_written(bre_config_t c);
      committed = c;
    endfunction

    // COMMIT_BUSY fell, so the clk domain holds the set and applies it when idle or at the next start
    function void commit_arrived();
      waiting = committed;
      waiting_valid = 1;
    endfunction

    // the bench saw CLK_READY with no acq_req pending
    function void mark_ready();
      if (!ready) begin
        ready = 1;
        previous_acq = 0;
        active = committed;
        waiting_valid = 0;
      end
    endfunction

    function bre_search_model new_search(int cycle);
      bre_search_model s;
      if (waiting_valid) begin
        active = waiting;
        waiting_valid = 0;
      end
      search_number = (search_number + 1) % 64;
      s = new(active, branches, search_number, store);
      s.strict = strict_default;
      s.latency_check = latency_default;
      searches.push_back(s);
      return s;
    endfunction

    function void cancel(bre_search_model s, int cycle, int grace, string reason);
      if (s == null)
        return;
      if (s.cancel_cycle >= 0)
        return;
      if (s.samples_taken < 0)
        s.samples_taken = s.taken_by(cycle - 1);
      s.cancel_cycle = cycle;
      s.cancel_grace = grace;
      s.cancel_reason = reason;
    endfunction

    // one rising edge of clk, with the levels sampled by the pin registers at that edge
    function void step(int cycle, bit acq, bit mbist, bit rst_n);
      bit searching;
      if (!rst_n) begin
        if (!in_reset) begin
          cancel(current, cycle, 0, "clk reset");
          current = null;
          first_after_reset = searches.size();
          search_number = 0;
          ready = 0;
          waiting_valid = 0;
        end
        in_reset = 1;
        previous_acq = 0;
        previous_mbist = mbist;
        return;
      end
      if (in_reset) begin
        in_reset = 0;
        reset_release = cycle;
      end

      // handle tests stay out of && because Verilator 5.046 miscompiles a bit && (handle == null)
      searching = current != null;
      if (mbist && !previous_mbist && searching) begin
        cancel(current, cycle, 12, "memory BIST");
        current = null;
        searching = 0;
      end
      previous_mbist = mbist;

      if (!ready) begin
        // the reload ends at a time that the pins do not show, so the start is found from the first record
        if (acq && !searching) begin
          active = committed;
          waiting_valid = 0;
          current = new_search(cycle);
          current.pending_from = cycle;
        end
      end
      else if (mbist) begin
        previous_acq = acq;
      end
      else begin
        if (acq && !previous_acq) begin
          if (searching)
            cancel(current, cycle, 2, "restart");
          current = new_search(cycle);
          current.start_at(cycle);
        end
        else if (!acq && previous_acq && searching) begin
          if (current.samples_taken < 0)
            current.samples_taken = current.taken_by(cycle - 1);
        end
        previous_acq = acq;
      end

      foreach (searches[i])
        if (!searches[i].pending() && searches[i].windows.size() < searches[i].complete_windows(
                searches[i].taken_by(cycle)))
          searches[i].advance(cycle);
    endfunction

    // the start of a search that began after a reset is now known
    function void resolve(bre_search_model s, int cycle);
      s.start_at(cycle);
      ready = 1;
      previous_acq = 1;
    endfunction

    function bre_search_model find(int number);
      for (int i = searches.size() - 1; i >= 0; i--)
        if (searches[i].number == number)
          return searches[i];
      return null;
    endfunction
  endclass

endpackage
