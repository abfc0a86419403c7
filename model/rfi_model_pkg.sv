`timescale 1ns/1ps

// Reference model of the RFI canceller, one call per accepted sample
package rfi_model_pkg;

  localparam int MAX_SLOTS = 5;
  localparam int EPOCH_LENGTH = 4096;
  localparam int FRAME_LENGTH = 512;
  localparam int CAPTURE_LENGTH = 768;

  function automatic longint saturate(longint value, int bits);
    longint high;
    longint low;

    high = (longint'(1) <<< (bits - 1)) - 1;
    low = -(longint'(1) <<< (bits - 1));
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  function automatic int sign_extend(int value, int bits);
    return (value << (32 - bits)) >>> (32 - bits);
  endfunction

  function automatic int circular_distance(int a, int b);
    int d;

    d = (a - b) & (FRAME_LENGTH - 1);
    return (d > FRAME_LENGTH / 2) ? FRAME_LENGTH - d : d;
  endfunction

  function automatic int bit_reverse_9(int index);
    int reversed;

    reversed = 0;
    for (int i = 0; i < 9; i++)
      reversed |= ((index >> i) & 1) << (8 - i);
    return reversed;
  endfunction

  // Round half away from zero. No entry of the standard table lies within
  // 1e-4 of a half.
  function automatic int round_to_int(real value);
    if (value >= 0.0)
      return $rtoi(value + 0.5);
    return -$rtoi(-value + 0.5);
  endfunction

  function automatic void standard_table_entry(int entry, output int window, output int cos_value, output int minus_sin);
    real pi;
    real s;

    pi = 3.14159265358979323846;
    s = $sin(pi * entry / 511.0);
    window = round_to_int(32767.0 * s * s);
    cos_value = round_to_int(32767.0 * $cos(2.0 * pi * entry / 512.0));
    minus_sin = -round_to_int(32767.0 * $sin(2.0 * pi * entry / 512.0));
  endfunction

  // The model works at sample level. push_sample runs the cascade on one
  // accepted sample, runs both FFTs and their tracking at once on position 767
  // of a processed epoch, and runs the allocator pass on position 0 of the next
  // epoch. Cycle timing is not modelled, so frame results show here earlier
  // than at the registers.
  class rfi_model;

    int slot_count;

    // Registers
    bit engine_enable;
    int detect_threshold;
    int persist_threshold;
    int step[MAX_SLOTS];
    int slot_mode[MAX_SLOTS];
    int slot_pin_bin[MAX_SLOTS];

    // Window and twiddle table
    int table_window[256];
    int table_cos[256];
    int table_minus_sin[256];

    // Slots
    bit     active[MAX_SLOTS];
    longint tap_r[MAX_SLOTS][2];
    longint tap_i[MAX_SLOTS][2];
    longint past_r[MAX_SLOTS][2];
    longint past_i[MAX_SLOTS][2];

    // A prediction uses the taps from before the latest update
    longint delayed_r[MAX_SLOTS][2];
    longint delayed_i[MAX_SLOTS][2];

    // Regressor notch sections, r[n-1] and r[n-2] of each slot
    longint regressor_r[MAX_SLOTS][2];
    longint regressor_i[MAX_SLOTS][2];
    longint section_r[MAX_SLOTS][MAX_SLOTS];
    longint section_i[MAX_SLOTS][MAX_SLOTS];
    longint notch_r[MAX_SLOTS];
    longint notch_i[MAX_SLOTS];

    // Window centres in units of M, from the seeds of the last load
    longint centre_r[MAX_SLOTS][2];
    longint centre_i[MAX_SLOTS][2];

    // Error section, the difference d[n-1] of each slot
    longint difference_r[MAX_SLOTS];
    longint difference_i[MAX_SLOTS];

    // Tap age. Each value is the sample whose update (or load) left the taps
    // that formed a term, and -1 for a term formed from the input alone.
    longint sample_number;
    longint taps_from[MAX_SLOTS];
    longint delayed_from[MAX_SLOTS];
    longint difference_from[MAX_SLOTS];
    int     term_age[MAX_SLOTS];
    longint residual_peak[MAX_SLOTS];

    // Assignment that the slot applies
    int status_bin[MAX_SLOTS];
    bit status_pinned[MAX_SLOTS];

    // Allocator
    bit assigned[MAX_SLOTS];
    bit pinned[MAX_SLOTS];
    int assigned_bin[MAX_SLOTS];
    bit command_load[MAX_SLOTS];
    bit command_active[MAX_SLOTS];
    int command_seed_r[MAX_SLOTS];
    int command_seed_i[MAX_SLOTS];
    int command_seed2_r[MAX_SLOTS];
    int command_seed2_i[MAX_SLOTS];
    bit commands_pending;

    // Epochs and capture
    int position;
    bit epoch_processed;
    bit previous_processed;
    int capture_r[CAPTURE_LENGTH];
    int capture_i[CAPTURE_LENGTH];

    // FFT engine
    int work_r[FRAME_LENGTH];
    int work_i[FRAME_LENGTH];
    int log_power[FRAME_LENGTH];
    bit saturated;
    int exponent_a;
    int exponent_b;
    int pairs;

    // Tracker
    int history[FRAME_LENGTH][8];
    int frame_median[FRAME_LENGTH];
    int median[FRAME_LENGTH];
    int count[FRAME_LENGTH];
    bit persistent[FRAME_LENGTH];

    function new(int slots);
      if (slots < 3 || slots > MAX_SLOTS)
        $fatal(1, "rfi_model: %0d slots, 3 to %0d supported", slots, MAX_SLOTS);
      slot_count = slots;
      for (int k = 0; k < 256; k++) begin
        table_window[k] = 0;
        table_cos[k] = 0;
        table_minus_sin[k] = 0;
      end
      reset();
    endfunction

    // The table is a memory and keeps its contents
    function void reset();
      engine_enable = 0;
      detect_threshold = 27;
      persist_threshold = 8;
      for (int s = 0; s < MAX_SLOTS; s++) begin
        step[s] = 8;
        slot_mode[s] = 0;
        slot_pin_bin[s] = 0;
        active[s] = 0;
        status_bin[s] = 0;
        status_pinned[s] = 0;
        assigned[s] = 0;
        pinned[s] = 0;
        assigned_bin[s] = 0;
        command_load[s] = 0;
        command_active[s] = 0;
        command_seed_r[s] = 0;
        command_seed_i[s] = 0;
        command_seed2_r[s] = 0;
        command_seed2_i[s] = 0;
        notch_r[s] = 0;
        notch_i[s] = 0;
        difference_r[s] = 0;
        difference_i[s] = 0;
        taps_from[s] = -1;
        delayed_from[s] = -1;
        difference_from[s] = -1;
        term_age[s] = -1;
        residual_peak[s] = 0;
        for (int j = 0; j < MAX_SLOTS; j++) begin
          section_r[s][j] = 0;
          section_i[s][j] = 0;
        end
        for (int k = 0; k < 2; k++) begin
          tap_r[s][k] = 0;
          tap_i[s][k] = 0;
          centre_r[s][k] = 0;
          centre_i[s][k] = 0;
          delayed_r[s][k] = 0;
          delayed_i[s][k] = 0;
          past_r[s][k] = 0;
          past_i[s][k] = 0;
          regressor_r[s][k] = 0;
          regressor_i[s][k] = 0;
        end
      end
      commands_pending = 0;

      sample_number = 0;
      position = 0;
      epoch_processed = 0;
      previous_processed = 0;
      saturated = 0;
      exponent_a = 0;
      exponent_b = 0;
      pairs = 0;

      for (int b = 0; b < FRAME_LENGTH; b++) begin
        for (int k = 0; k < 8; k++)
          history[b][k] = 0;
        median[b] = 0;
        count[b] = 0;
        persistent[b] = 0;
        log_power[b] = 0;
      end
    endfunction

    // Register writes
    function void set_engine_enable(bit on);
      engine_enable = on;
    endfunction

    function void set_detect_threshold(int value);
      detect_threshold = value & 255;
    endfunction

    function void set_persist_threshold(int value);
      persist_threshold = value & 127;
    endfunction

    function void set_step(int slot, int mu);
      step[slot] = mu & 15;
    endfunction

    function void set_slot_mode(int slot, int mode, int pin_bin);
      slot_mode[slot] = mode & 3;
      slot_pin_bin[slot] = pin_bin & 511;
    endfunction

    function void write_table(int entry, int window, int cos_value, int minus_sin);
      table_window[entry & 255] = sign_extend(window, 16);
      table_cos[entry & 255] = sign_extend(cos_value, 16);
      table_minus_sin[entry & 255] = sign_extend(minus_sin, 16);
    endfunction

    // One accepted sample
    function void push_sample(int in_i, int in_q, output int out_i, output int out_q);
      int sample_r;
      int sample_i;
      longint x_r;
      longint x_i;
      bit apply_now;

      sample_r = sign_extend(in_i, 14);
      sample_i = sign_extend(in_q, 14);

      if (position == 0) begin
        if (previous_processed)
          run_pass();
        epoch_processed = engine_enable;
      end
      apply_now = commands_pending && position == EPOCH_LENGTH - 1;

      x_r = longint'(sample_r);
      x_i = longint'(sample_i);
      for (int s = 0; s < slot_count; s++)
        run_slot(s, apply_now && command_load[s], x_r, x_i);
      out_i = int'(saturate(x_r, 14));
      out_q = int'(saturate(x_i, 14));

      if (epoch_processed && position < CAPTURE_LENGTH) begin
        capture_r[position] = sample_r;
        capture_i[position] = sample_i;
      end
      if (epoch_processed && position == CAPTURE_LENGTH - 1)
        process_frame_pair();

      if (apply_now)
        apply_commands();

      if (position == EPOCH_LENGTH - 1)
        previous_processed = epoch_processed;
      position = (position + 1) % EPOCH_LENGTH;
      sample_number++;
    endfunction

    // Tap part held within 2^-8 of its seed, the centre in units of M
    function longint tap_window(longint value, longint centre);
      if ((value >>> 16) > centre + 127)
        return ((centre + 127) <<< 16) + 65535;
      if ((value >>> 16) < centre - 128)
        return (centre - 128) <<< 16;
      return value;
    endfunction

    // Canceller slot s, which replaces x by its residual
    function void run_slot(int s, bit discard_update, inout longint x_r, inout longint x_i);
      longint m0_r;
      longint m0_i;
      longint m1_r;
      longint m1_i;
      longint p_r;
      longint p_i;
      longint e_r;
      longint e_i;
      longint sr;
      longint si;
      longint y_r;
      longint y_i;
      longint u_r;
      longint u_i;
      longint q_r;
      longint q_i;
      longint d_r;
      longint d_i;
      longint f_r;
      longint f_i;
      longint n_r;
      longint n_i;
      longint d_from;
      int shift;

      m0_r = delayed_r[s][0] >>> 16;
      m0_i = delayed_i[s][0] >>> 16;
      m1_r = delayed_r[s][1] >>> 16;
      m1_i = delayed_i[s][1] >>> 16;
      p_r = (m0_r * past_r[s][0] - m0_i * past_i[s][0] + m1_r * past_r[s][1] - m1_i * past_i[s][1]) >>> 15;
      p_i = (m0_r * past_i[s][0] + m0_i * past_r[s][0] + m1_r * past_i[s][1] + m1_i * past_r[s][1]) >>> 15;

      if (active[s]) begin
        d_r = x_r - p_r;
        d_i = x_i - p_i;
        d_from = delayed_from[s];
      end else begin
        d_r = x_r;
        d_i = x_i;
        d_from = -1;
      end
      e_r = saturate(d_r, 15 + s);
      e_i = saturate(d_i, 15 + s);
      if (e_r > residual_peak[s] || -e_r > residual_peak[s])
        residual_peak[s] = (e_r < 0) ? -e_r : e_r;
      if (e_i > residual_peak[s] || -e_i > residual_peak[s])
        residual_peak[s] = (e_i < 0) ? -e_i : e_i;

      // Error section of the next slot, on the residual of the previous
      // sample cut to its top bits with a one below them
      f_r = d_r;
      f_i = d_i;
      if (s + 1 < slot_count) begin
        n_r = 2 * (saturate(difference_r[s], 15 + s) >>> 4) + 1;
        n_i = 2 * (saturate(difference_i[s], 15 + s) >>> 4) + 1;
        q_r = (notch_r[s + 1] * n_r - notch_i[s + 1] * n_i) >>> 8;
        q_i = (notch_r[s + 1] * n_i + notch_i[s + 1] * n_r) >>> 8;
        f_r = d_r - q_r;
        f_i = d_i - q_i;
      end

      // Sign-error update on r[n-1] and r[n-2], held in the window
      delayed_r[s] = tap_r[s];
      delayed_i[s] = tap_i[s];
      delayed_from[s] = taps_from[s];
      term_age[s] = -1;
      if (active[s] && !discard_update) begin
        sr = (f_r < 0) ? -1 : 1;
        si = (f_i < 0) ? -1 : 1;
        shift = 15 - step[s];
        for (int k = 0; k < 2; k++) begin
          y_r = regressor_r[s][k];
          y_i = regressor_i[s][k];
          tap_r[s][k] = tap_window(saturate(tap_r[s][k] + ((sr * y_r + si * y_i) <<< shift), 34), centre_r[s][k]);
          tap_i[s][k] = tap_window(saturate(tap_i[s][k] + ((si * y_r - sr * y_i) <<< shift), 34), centre_i[s][k]);
        end
        taps_from[s] = sample_number;
        if (d_from >= 0)
          term_age[s] = int'(sample_number - d_from);
        if (s + 1 < slot_count && difference_from[s] >= 0 && sample_number - difference_from[s] > term_age[s])
          term_age[s] = int'(sample_number - difference_from[s]);
      end
      difference_r[s] = d_r;
      difference_i[s] = d_i;
      difference_from[s] = d_from;

      // Notch sections for the downstream slots, section j at slot s + j,
      // with the coefficients after the commands of the previous sample
      u_r = x_r;
      u_i = x_i;
      for (int j = 1; s + j < slot_count; j++) begin
        q_r = (notch_r[s + j] * section_r[s][j - 1] - notch_i[s + j] * section_i[s][j - 1]) >>> 11;
        q_i = (notch_r[s + j] * section_i[s][j - 1] + notch_i[s + j] * section_r[s][j - 1]) >>> 11;
        section_r[s][j - 1] = u_r;
        section_i[s][j - 1] = u_i;
        u_r = u_r - q_r;
        u_i = u_i - q_i;
      end

      past_r[s][1] = past_r[s][0];
      past_i[s][1] = past_i[s][0];
      past_r[s][0] = x_r;
      past_i[s][0] = x_i;
      regressor_r[s][1] = regressor_r[s][0];
      regressor_i[s][1] = regressor_i[s][0];
      regressor_r[s][0] = u_r;
      regressor_i[s][0] = u_i;
      x_r = e_r;
      x_i = e_i;
    endfunction

    // Activation and release at the epoch boundary
    function void apply_commands();
      for (int s = 0; s < slot_count; s++) begin
        if (command_load[s]) begin
          active[s] = command_active[s];
          notch_r[s] = command_active[s] ? longint'(command_seed_r[s]) >>> 4 : 0;
          notch_i[s] = command_active[s] ? longint'(command_seed_i[s]) >>> 4 : 0;
          for (int k = 0; k < 2; k++) begin
            tap_r[s][k] = 0;
            tap_i[s][k] = 0;
          end
          if (command_active[s]) begin
            tap_r[s][0] = longint'(command_seed_r[s]) <<< 15;
            tap_i[s][0] = longint'(command_seed_i[s]) <<< 15;
            tap_r[s][1] = longint'(command_seed2_r[s]) <<< 15;
            tap_i[s][1] = longint'(command_seed2_i[s]) <<< 15;
          end
          for (int k = 0; k < 2; k++) begin
            centre_r[s][k] = tap_r[s][k] >>> 16;
            centre_i[s][k] = tap_i[s][k] >>> 16;
          end
          delayed_r[s] = tap_r[s];
          delayed_i[s] = tap_i[s];
          taps_from[s] = sample_number;
          delayed_from[s] = sample_number;
        end
        if (assigned[s]) begin
          status_bin[s] = assigned_bin[s];
          status_pinned[s] = pinned[s];
        end
        command_load[s] = 0;
      end
      commands_pending = 0;
    endfunction

    // Allocator pass
    function void run_pass();
      bit was_assigned[MAX_SLOTS];
      int was_bin[MAX_SLOTS];
      int best;

      for (int s = 0; s < slot_count; s++) begin
        was_assigned[s] = assigned[s];
        was_bin[s] = assigned_bin[s];
      end

      // Overrides and releases
      for (int s = 0; s < slot_count; s++) begin
        if (slot_mode[s] >= 2) begin
          assigned[s] = 0;
        end else if (slot_mode[s] == 1) begin
          if (!assigned[s] || assigned_bin[s] != slot_pin_bin[s]) begin
            assigned[s] = 1;
            assigned_bin[s] = slot_pin_bin[s];
            pinned[s] = 1;
          end
        end else if (assigned[s] && !persistent[assigned_bin[s]]) begin
          assigned[s] = 0;
        end
      end

      // Strongest candidates
      for (int s = 0; s < slot_count; s++) begin
        if (assigned[s] || slot_mode[s] != 0)
          continue;
        best = -1;
        for (int c = 0; c < FRAME_LENGTH; c++) begin
          if (!is_candidate(c))
            continue;
          if (best < 0 || median[c] > median[best])
            best = c;
        end
        if (best >= 0) begin
          assigned[s] = 1;
          pinned[s] = 0;
          assigned_bin[s] = best;
        end
      end

      // Commands and seeds
      for (int s = 0; s < slot_count; s++) begin
        command_load[s] = 0;
        command_active[s] = 0;
        if (assigned[s] && (!was_assigned[s] || was_bin[s] != assigned_bin[s])) begin
          command_load[s] = 1;
          command_active[s] = 1;
          phasor(assigned_bin[s], command_seed_r[s], command_seed_i[s]);
          phasor((2 * assigned_bin[s]) % FRAME_LENGTH, command_seed2_r[s], command_seed2_i[s]);
        end else if (!assigned[s] && was_assigned[s]) begin
          command_load[s] = 1;
        end
      end
      commands_pending = 1;
    endfunction

    // Phasor of a bin from the table
    function void phasor(int bin, output int phasor_r, output int phasor_i);
      int entry;

      entry = bin & 255;
      if (bin < 256) begin
        phasor_r = table_cos[entry];
        phasor_i = int'(saturate(-longint'(table_minus_sin[entry]), 16));
      end else begin
        phasor_r = int'(saturate(-longint'(table_cos[entry]), 16));
        phasor_i = table_minus_sin[entry];
      end
    endfunction

    function bit is_candidate(int c);
      if (!persistent[c])
        return 0;
      if (median[c] <= median[(c - 1) & (FRAME_LENGTH - 1)])
        return 0;
      if (median[c] < median[(c + 1) & (FRAME_LENGTH - 1)])
        return 0;
      for (int s = 0; s < slot_count; s++)
        if (assigned[s] && circular_distance(assigned_bin[s], c) <= 2)
          return 0;
      return 1;
    endfunction

    // Frame path of a processed epoch
    function void process_frame_pair();
      int detect;
      int persist;

      detect = detect_threshold;
      persist = persist_threshold;

      exponent_a = transform(0);
      track_frame(detect, persist);
      exponent_b = transform(FRAME_LENGTH / 2);
      track_frame(detect, persist);
      pairs = (pairs + 1) & 65535;
    endfunction

    // Windowed FFT of capture positions first to first + 511, log power out
    function int transform(int first);
      int c;
      int shift;
      int exponent;
      int low;
      int high;
      int h;
      int i0;
      int i1;
      int k;
      int a_r;
      int a_i;
      int b_r;
      int b_i;
      int t_r;
      int t_i;
      int half;
      longint power;

      // Window load
      for (int n = 0; n < FRAME_LENGTH; n++) begin
        c = (n < 256) ? table_window[n] : table_window[511 - n];
        work_r[bit_reverse_9(n)] = (capture_r[first + n] * c + 16384) >>> 15;
        work_i[bit_reverse_9(n)] = (capture_i[first + n] * c + 16384) >>> 15;
      end

      exponent = 0;
      for (int s = 0; s < 9; s++) begin

        // Input shift
        low = 0;
        high = 0;
        for (int i = 0; i < FRAME_LENGTH; i++) begin
          low = (work_r[i] < low) ? work_r[i] : low;
          low = (work_i[i] < low) ? work_i[i] : low;
          high = (work_r[i] > high) ? work_r[i] : high;
          high = (work_i[i] > high) ? work_i[i] : high;
        end
        if (low >= -8192 && high <= 8191)
          shift = 0;
        else if (low >= -16384 && high <= 16383)
          shift = 1;
        else
          shift = 2;
        exponent += shift;
        half = (shift > 0) ? (1 << (shift - 1)) : 0;

        // Butterflies
        h = 1 << s;
        for (int j = 0; j < 256; j++) begin
          i0 = 2 * h * (j >> s) + (j & (h - 1));
          i1 = i0 + h;
          k = (j & (h - 1)) << (8 - s);
          a_r = (work_r[i0] + half) >>> shift;
          a_i = (work_i[i0] + half) >>> shift;
          b_r = (work_r[i1] + half) >>> shift;
          b_i = (work_i[i1] + half) >>> shift;
          t_r = (b_r * table_cos[k] - b_i * table_minus_sin[k] + 16384) >>> 15;
          t_i = (b_r * table_minus_sin[k] + b_i * table_cos[k] + 16384) >>> 15;
          work_r[i0] = butterfly_output(a_r + t_r);
          work_i[i0] = butterfly_output(a_i + t_i);
          work_r[i1] = butterfly_output(a_r - t_r);
          work_i[i1] = butterfly_output(a_i - t_i);
        end
      end

      // Log power
      for (int b = 0; b < FRAME_LENGTH; b++) begin
        power = longint'(work_r[b]) * work_r[b] + longint'(work_i[b]) * work_i[b];
        log_power[b] = log_power_of(power, exponent);
      end
      return exponent;
    endfunction

    function int butterfly_output(int value);
      if (value > 32767 || value < -32768)
        saturated = 1;
      return int'(saturate(longint'(value), 16));
    endfunction

    function int log_power_of(longint power, int exponent);
      int m;
      int f;
      int t;

      if (power < 32)
        power = 32;
      m = 0;
      while ((power >> (m + 1)) != 0)
        m++;
      if (m >= 3)
        f = int'((power >> (m - 3)) & 7);
      else
        f = int'((power << (3 - m)) & 7);
      t = m + 2 * exponent;
      if (t < 10)
        return 0;
      if (t >= 42)
        return 255;
      return 8 * (t - 10) + f;
    endfunction

    // Tracker, on the log powers of one frame
    function void track_frame(int detect, int persist);
      int values[9];
      int neighbours[8];
      int neighbour_median;
      bit over;

      // Median of nine and history shift
      for (int b = 0; b < FRAME_LENGTH; b++) begin
        for (int k = 0; k < 8; k++)
          values[k] = history[b][k];
        values[8] = log_power[b];
        frame_median[b] = fifth_of_nine(values);
        for (int k = 7; k > 0; k--)
          history[b][k] = history[b][k - 1];
        history[b][0] = log_power[b];
      end

      // Detection and persistence
      for (int b = 0; b < FRAME_LENGTH; b++) begin
        for (int d = 2; d <= 5; d++) begin
          neighbours[d - 2] = frame_median[(b - d) & (FRAME_LENGTH - 1)];
          neighbours[d + 2] = frame_median[(b + d) & (FRAME_LENGTH - 1)];
        end
        neighbour_median = fourth_of_eight(neighbours);
        over = (frame_median[b] - neighbour_median > detect);
        if (over)
          count[b] = (count[b] < 127) ? count[b] + 1 : 127;
        else
          count[b] = (count[b] > 0) ? count[b] - 1 : 0;
        persistent[b] = (count[b] >= persist);
      end
      for (int b = 0; b < FRAME_LENGTH; b++)
        median[b] = frame_median[b];
    endfunction

    function int fifth_of_nine(int values[9]);
      int value;
      int i;

      for (int k = 1; k < 9; k++) begin
        value = values[k];
        i = k - 1;
        while (i >= 0 && values[i] > value) begin
          values[i + 1] = values[i];
          i--;
        end
        values[i + 1] = value;
      end
      return values[4];
    endfunction

    function int fourth_of_eight(int values[8]);
      int value;
      int i;

      for (int k = 1; k < 8; k++) begin
        value = values[k];
        i = k - 1;
        while (i >= 0 && values[i] > value) begin
          values[i + 1] = values[i];
          i--;
        end
        values[i + 1] = value;
      end
      return values[3];
    endfunction

    // Register reads
    function int bin_data(int bin);
      int b;

      b = bin & (FRAME_LENGTH - 1);
      return (int'(persistent[b]) << 31) | (count[b] << 24) | (median[b] << 16) | (history[b][0] << 8);
    endfunction

    function int block_exp();
      return (exponent_b << 8) | exponent_a;
    endfunction

    function bit fft_saturated();
      return saturated;
    endfunction

    function void clear_fft_saturated();
      saturated = 0;
    endfunction

    function int frame_pairs();
      return pairs;
    endfunction

    function int slot_status(int slot);
      return (status_bin[slot] << 16) | (int'(status_pinned[slot]) << 1) | int'(active[slot]);
    endfunction

    function int epoch_position();
      return position;
    endfunction

    // Tap A (34 bits), part 0 real and 1 imaginary
    function longint slot_tap(int slot, int tap, int part);
      return (part == 0) ? tap_r[slot][tap] : tap_i[slot][tap];
    endfunction

    // Largest part of the slot's residual since reset
    function longint slot_residual_peak(int slot);
      return residual_peak[slot];
    endfunction

    // Samples between the oldest term that steered the slot's latest update
    // and that update, or -1 when the latest sample made no update
    function int steering_age(int slot);
      return term_age[slot];
    endfunction

  endclass

endpackage
