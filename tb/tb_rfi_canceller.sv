`timescale 1ns/1ps

// Top-level testbench of the RFI canceller
module tb_rfi_canceller;

  import rfi_model_pkg::*;

  // Register map
  localparam logic [11:0] ADDR_ID                = 12'h000;
  localparam logic [11:0] ADDR_CTRL              = 12'h004;
  localparam logic [11:0] ADDR_STATUS            = 12'h008;
  localparam logic [11:0] ADDR_DETECT_THRESHOLD  = 12'h00C;
  localparam logic [11:0] ADDR_PERSIST_THRESHOLD = 12'h010;
  localparam logic [11:0] ADDR_STEP              = 12'h014;
  localparam logic [11:0] ADDR_TABLE_ADDR        = 12'h018;
  localparam logic [11:0] ADDR_TABLE_WINDOW      = 12'h01C;
  localparam logic [11:0] ADDR_TABLE_TWIDDLE     = 12'h020;
  localparam logic [11:0] ADDR_BIN_ADDR          = 12'h024;
  localparam logic [11:0] ADDR_BIN_DATA          = 12'h028;
  localparam logic [11:0] ADDR_BLOCK_EXP         = 12'h02C;
  localparam logic [11:0] ADDR_SLOT_CTRL         = 12'h040;
  localparam logic [11:0] ADDR_SLOT_STATUS       = 12'h060;

  localparam logic [31:0] ID_VALUE      = 32'h5246_4901;
  localparam int          DETECT_RESET  = 27;
  localparam int          PERSIST_RESET = 8;
  localparam int          STEP_RESET    = 8;
  localparam int          EPOCH         = 4096;
  localparam int          NEVER         = 32'h7fff_ffff;
  localparam real         PCLK_PERIOD   = 20.0;
  localparam real         PCLK_PHASE    = 3.7;
  localparam real         RESET_LENGTH  = 100.0;
  localparam real         PI            = 3.14159265358979323846;
  localparam int          MODE_AUTO     = 0;
  localparam int          MODE_PIN      = 1;
  localparam int          MODE_HOLD_OFF = 2;

  localparam int STIMULUS_CARRIERS = 0;
  localparam int STIMULUS_RANDOM   = 1;
  localparam int STIMULUS_SQUARE   = 2;

  // Clocks
  real  period_ns = 8.333;
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The APB clock starts at an odd phase so that its edges wander against clk
  initial begin
    #(PCLK_PHASE);
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // Design under test
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        in_valid = 1'b0;
  logic [13:0] in_i = '0;
  logic [13:0] in_q = '0;
  logic        out_valid;
  logic [13:0] out_i;
  logic [13:0] out_q;
  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0]  apb_pstrb = '0;
  logic [2:0]  apb_pprot = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [7:0]  scan_out;

  rfi_canceller dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .in_valid    (in_valid),
    .in_i        (in_i),
    .in_q        (in_q),
    .out_valid   (out_valid),
    .out_i       (out_i),
    .out_q       (out_q),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (apb_pprot),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (8'h00),
    .scan_out    (scan_out)
  );

  // Bench state
  rfi_model    model;
  int          slots = 0;
  int          latency = 0;
  bit          checks_on = 1'b0;
  longint      cycle = 0;
  int          accepted_count = 0;
  int          stream_stop_at = 0;
  int          gap_extra_max = 0;
  int          drop_requests = 0;
  bit          every_cycle = 1'b0;
  bit          core_ready = 1'b0;
  bit          junk_in_reset = 1'b0;
  longint      last_accept_cycle = -100;
  longint      next_allowed_cycle = 0;
  bit          cadence_flag = 1'b0;
  int          passthrough_first = NEVER;
  int          passthrough_last = -1;
  int          last_out_i = 0;
  int          last_out_q = 0;
  longint      output_count = 0;
  longint      first_output_cycle = -1;
  longint      last_output_cycle = -1;
  int          latency_seen = -1;
  real         input_energy [int];
  real         output_energy [int];
  bit          measure_carriers = 1'b0;
  real         carrier_input_r [int];
  real         carrier_input_i [int];
  real         carrier_output_r [int];
  real         carrier_output_i [int];
  longint      epoch_start_cycle [int];
  bit          track_tap = 1'b0;
  longint      tap_peak = 0;
  int          term_age_max = -1;
  int          epoch_slot_bin [64][8];
  logic [31:0] shadow [logic [11:0]];
  logic [31:0] status_seen = '0;
  logic [31:0] slot_seen [8];
  int          table_window [256];
  int          table_cos [256];
  int          table_minus_sin [256];
  bit          table_loaded = 1'b0;
  bit          reset_asserted = 1'b0;
  real         reset_assert_time = 0.0;

  // Stimulus
  typedef struct {
    real bin;
    real amplitude;
    int  first;
    int  last;
    real phase;
  } carrier_t;

  carrier_t  carriers [$];
  int        stimulus_kind = STIMULUS_CARRIERS;
  int        noise_amplitude = 0;
  real       noise_rms = 0.0;
  int        square_period = 32;
  bit [31:0] noise_state = 32'h2545_f491;

  // Expected residuals
  typedef struct {
    longint cycle;
    int     number;
    int     in_i;
    int     in_q;
    int     out_i;
    int     out_q;
  } expected_t;

  expected_t expected [$];

  // APB requests
  typedef struct {
    bit          done;
    bit          error;
    logic [31:0] data;
    int          waits;
  } apb_result_t;

  bit          request_write = 1'b0;
  logic [11:0] request_address = '0;
  logic [31:0] request_data = '0;
  logic [3:0]  request_strobe = '0;
  bit          request_immediate = 1'b0;
  int          requests_made = 0;
  int          requests_served = 0;
  apb_result_t served_result;

  // Checks, stimulus and bookkeeping, which take no time. They live in a class
  // because a class method is compiled once, where a module task is inlined at
  // every call. Anything that waits stays in module tasks: in a class task that
  // loops around a call which suspends, version 5.046 of the simulator loses
  // assignments.
  class bench_checks;

    function automatic void fail(input string reason);
      $display("BENCH FAIL: %s (time %0.3f ns, epoch %0d, position %0d)", reason, $realtime,
               accepted_count / EPOCH, accepted_count % EPOCH);
      $finish;
    endfunction

    // APB answers and register reads
    function automatic void check_transfer(input apb_result_t result);
      if (apb_pslverr !== 1'b0 && apb_pslverr !== 1'b1) fail("apb_pslverr unknown");
      if (!request_write && result.error && result.data !== '0)
        fail($sformatf("read of %03h with PSLVERR returned %08h", request_address, result.data));
    endfunction

    function automatic void check_answer(input apb_result_t result, input bit write, input logic [11:0] address,
                                         input logic [31:0] data, input logic [3:0] strobe, input bit expect_error);
      if (!result.done) fail($sformatf("access to %03h abandoned", address));
      if (result.error != expect_error && write)
        fail($sformatf("write of %08h to %03h (strobes %04b): PSLVERR %0b, expected %0b", data, address, strobe,
                       result.error, expect_error));
      if (result.error != expect_error && !write)
        fail($sformatf("read of %03h: PSLVERR %0b, expected %0b", address, result.error, expect_error));
    endfunction

    function automatic void check_register(input logic [11:0] address, input logic [31:0] data);
      if (data !== shadow[address])
        fail($sformatf("register %03h reads %08h, expected %08h", address, data, shadow[address]));
    endfunction

    function automatic void check_status_value(input bit check_stopped, input bit stopped, input bit check_pairs);
      if (status_seen[11:8] != 4'(slots)) fail($sformatf("STATUS.SLOTS reads %0d", status_seen[11:8]));
      if (status_seen[1] != cadence_flag) fail($sformatf("STATUS.CADENCE_ERROR reads %0b, expected %0b", status_seen[1], cadence_flag));
      if (status_seen[2] != model.fft_saturated()) fail($sformatf("STATUS.FFT_SATURATED reads %0b", status_seen[2]));
      if (status_seen[2]) fail("STATUS.FFT_SATURATED set");
      if (status_seen[7:3] != 0 || status_seen[15:12] != 0) fail($sformatf("STATUS reserved bits set: %08h", status_seen));
      if (check_stopped && status_seen[0] != stopped) fail($sformatf("STATUS.STOPPED reads %0b, expected %0b", status_seen[0], stopped));
      if (check_pairs && status_seen[31:16] != 16'(model.frame_pairs()))
        fail($sformatf("STATUS.FRAME_PAIRS reads %0d, model %0d", status_seen[31:16], model.frame_pairs()));
    endfunction

    function automatic void check_slot_value(input int slot);
      if (slot_seen[slot] !== 32'(model.slot_status(slot)))
        fail($sformatf("SLOT_STATUS[%0d] reads %08h, model %08h", slot, slot_seen[slot], 32'(model.slot_status(slot))));
    endfunction

    function automatic void check_bin_value(input int bin, input logic [31:0] data);
      if (data !== 32'(model.bin_data(bin)))
        fail($sformatf("BIN_DATA of bin %0d reads %08h, model %08h", bin, data, 32'(model.bin_data(bin))));
      shadow[ADDR_BIN_ADDR] = 32'((bin + 1) % 512);
    endfunction

    // Taps right after a load: both seeds at half scale
    function automatic void check_seeds(input int slot, input int seed_r, input int seed_i, input int seed2_r, input int seed2_i);
      if (model.slot_tap(slot, 0, 0) != longint'(seed_r) * 32768 || model.slot_tap(slot, 0, 1) != longint'(seed_i) * 32768 ||
          model.slot_tap(slot, 1, 0) != longint'(seed2_r) * 32768 || model.slot_tap(slot, 1, 1) != longint'(seed2_i) * 32768)
        fail($sformatf("model seeds slot %0d with A0 (%0d, %0d) and A1 (%0d, %0d)", slot, model.slot_tap(slot, 0, 0),
                       model.slot_tap(slot, 0, 1), model.slot_tap(slot, 1, 0), model.slot_tap(slot, 1, 1)));
    endfunction

    function automatic void table_phasor(input int bin, output int phasor_r, output int phasor_i);
      int entry = bin % 256;
      phasor_r = bin < 256 ? table_cos[entry] : -table_cos[entry];
      phasor_i = bin < 256 ? -table_minus_sin[entry] : table_minus_sin[entry];
    endfunction

    // Stimulus
    function automatic void add_carrier(input real bin, input real amplitude, input int first = 0, input int last = NEVER,
                                        input real phase = 0.0);
      carrier_t carrier;
      carrier.bin = bin;
      carrier.amplitude = amplitude;
      carrier.first = first;
      carrier.last = last;
      carrier.phase = phase;
      carriers.push_back(carrier);
    endfunction

    function automatic bit [31:0] next_word();
      noise_state ^= noise_state << 13;
      noise_state ^= noise_state >> 17;
      noise_state ^= noise_state << 5;
      return noise_state;
    endfunction

    function automatic int next_noise();
      bit [31:0] word = next_word();
      if (noise_amplitude == 0) return 0;
      return int'(word % (2 * noise_amplitude + 1)) - noise_amplitude;
    endfunction

    // Box-Muller, one Gaussian value for each part
    function automatic void gaussian_noise(output real noise_i, output real noise_q);
      real first = (real'(next_word()) + 1.0) / 4294967296.0;
      real second = real'(next_word()) / 4294967296.0;
      real radius = noise_rms * $sqrt(-2.0 * $ln(first));
      noise_i = radius * $cos(2.0 * PI * second);
      noise_q = radius * $sin(2.0 * PI * second);
    endfunction

    function automatic int clip14(input real value);
      int rounded = $rtoi(value >= 0.0 ? value + 0.5 : value - 0.5);
      if (rounded > 8191) return 8191;
      if (rounded < -8192) return -8192;
      return rounded;
    endfunction

    function automatic int random_sample();
      case ($urandom_range(7))
        0: return 8191;
        1: return -8192;
        2: return 0;
        3: return -1;
        default: return int'($urandom_range(16383)) - 8192;
      endcase
    endfunction

    function automatic void make_sample(input int number, output int sample_i, output int sample_q);
      real sum_i = 0.0;
      real sum_q = 0.0;
      if (stimulus_kind == STIMULUS_RANDOM) begin
        sample_i = random_sample();
        sample_q = random_sample();
        return;
      end
      if (stimulus_kind == STIMULUS_SQUARE) begin
        sample_i = ((number / square_period) % 2 == 0) ? 8191 : -8192;
        sample_q = (((number + square_period / 4) / square_period) % 2 == 0) ? 8191 : -8192;
        return;
      end
      foreach (carriers[k]) begin
        if (number >= carriers[k].first && number <= carriers[k].last) begin
          real angle = 2.0 * PI * carriers[k].bin * real'(number) / 512.0 + carriers[k].phase;
          sum_i += carriers[k].amplitude * $cos(angle);
          sum_q += carriers[k].amplitude * $sin(angle);
        end
      end
      if (noise_rms > 0.0) begin
        real noise_i;
        real noise_q;
        gaussian_noise(noise_i, noise_q);
        sample_i = clip14(sum_i + noise_i);
        sample_q = clip14(sum_q + noise_q);
        return;
      end
      sample_i = clip14(sum_i + real'(next_noise()));
      sample_q = clip14(sum_q + real'(next_noise()));
    endfunction

    // Each carrier's content of a sample, summed per epoch under the key 8 * epoch + carrier
    function automatic void add_carrier_content(input int number, input int value_i, input int value_q, input bit residual);
      foreach (carriers[k]) begin
        real angle = 2.0 * PI * carriers[k].bin * real'(number) / 512.0 + carriers[k].phase;
        real along_r = real'(value_i) * $cos(angle) + real'(value_q) * $sin(angle);
        real along_i = real'(value_q) * $cos(angle) - real'(value_i) * $sin(angle);
        int  key = 8 * (number / EPOCH) + k;
        if (residual) begin
          if (!carrier_output_r.exists(key)) begin
            carrier_output_r[key] = 0.0;
            carrier_output_i[key] = 0.0;
          end
          carrier_output_r[key] += along_r;
          carrier_output_i[key] += along_i;
        end else begin
          if (!carrier_input_r.exists(key)) begin
            carrier_input_r[key] = 0.0;
            carrier_input_i[key] = 0.0;
          end
          carrier_input_r[key] += along_r;
          carrier_input_i[key] += along_i;
        end
      end
    endfunction

    // Sample driver and output checker
    function automatic void drive_input();
      int sample_i;
      int sample_q;
      int residual_i;
      int residual_q;
      expected_t entry;
      bit present;
      in_valid = 1'b0;
      in_i = 14'($urandom);
      in_q = 14'($urandom);
      if (!core_ready) begin
        if (junk_in_reset && rst_n == 1'b0) in_valid = 1'b1;
        return;
      end
      if (accepted_count >= stream_stop_at) return;
      present = every_cycle || cycle >= next_allowed_cycle ||
                (drop_requests > 0 && cycle == last_accept_cycle + 1);
      if (!present) return;
      in_valid = 1'b1;

      // Dropped by the cadence check
      if (cycle == last_accept_cycle + 1) begin
        cadence_flag = 1'b1;
        if (drop_requests > 0) drop_requests--;
        return;
      end

      make_sample(accepted_count, sample_i, sample_q);
      in_i = 14'(sample_i);
      in_q = 14'(sample_q);
      model.push_sample(sample_i, sample_q, residual_i, residual_q);
      if (model.epoch_position() != (accepted_count + 1) % EPOCH) fail("model out of step with the sample count");
      for (int s = 0; s < slots; s++) begin
        if (model.steering_age(s) > 3)
          fail($sformatf("slot %0d: update of sample %0d steered by a term formed with taps %0d samples old", s,
                         accepted_count, model.steering_age(s)));
        if (model.steering_age(s) > term_age_max) term_age_max = model.steering_age(s);
      end
      entry.cycle = cycle;
      entry.number = accepted_count;
      entry.in_i = sample_i;
      entry.in_q = sample_q;
      entry.out_i = residual_i;
      entry.out_q = residual_q;
      expected.push_back(entry);
      if (accepted_count % EPOCH == 0) epoch_start_cycle[accepted_count / EPOCH] = cycle;
      if (!input_energy.exists(accepted_count / EPOCH)) input_energy[accepted_count / EPOCH] = 0.0;
      input_energy[accepted_count / EPOCH] += real'(sample_i) * real'(sample_i) + real'(sample_q) * real'(sample_q);
      if (measure_carriers) add_carrier_content(accepted_count, sample_i, sample_q, 1'b0);
      if (track_tap && model.slot_tap(0, 0, 0) > tap_peak) tap_peak = model.slot_tap(0, 0, 0);
      last_accept_cycle = cycle;
      next_allowed_cycle = cycle + 2 + longint'($urandom_range(gap_extra_max));
      accepted_count++;
    endfunction

    function automatic void check_output();
      expected_t entry;
      int value_i = int'($signed(out_i));
      int value_q = int'($signed(out_q));
      if (!core_ready) begin
        if (out_valid !== 1'b0 || out_i !== '0 || out_q !== '0) fail("output not cleared by the core reset");
        return;
      end
      if (out_valid === 1'b1) begin
        if (expected.size() == 0) fail("out_valid without an accepted sample");
        entry = expected.pop_front();
        if (latency_seen < 0) latency_seen = int'(cycle - entry.cycle);
        if (cycle - entry.cycle != longint'(latency))
          fail($sformatf("sample %0d came out after %0d cycles, expected %0d", entry.number, cycle - entry.cycle, latency));
        if (value_i != entry.out_i || value_q != entry.out_q)
          fail($sformatf("sample %0d: output (%0d, %0d), model (%0d, %0d), input (%0d, %0d)", entry.number,
                         value_i, value_q, entry.out_i, entry.out_q, entry.in_i, entry.in_q));
        if (entry.number >= passthrough_first && entry.number <= passthrough_last &&
            (value_i != entry.in_i || value_q != entry.in_q))
          fail($sformatf("sample %0d: output (%0d, %0d) differs from input (%0d, %0d) with no slot active",
                         entry.number, value_i, value_q, entry.in_i, entry.in_q));
        if (!output_energy.exists(entry.number / EPOCH)) output_energy[entry.number / EPOCH] = 0.0;
        output_energy[entry.number / EPOCH] += real'(value_i) * real'(value_i) + real'(value_q) * real'(value_q);
        if (measure_carriers) add_carrier_content(entry.number, value_i, value_q, 1'b1);
        if (first_output_cycle < 0) first_output_cycle = cycle;
        last_output_cycle = cycle;
        output_count++;
        last_out_i = value_i;
        last_out_q = value_q;
      end else if (out_valid !== 1'b0) begin
        fail("out_valid unknown");
      end else if (value_i != last_out_i || value_q != last_out_q) begin
        fail("out_i or out_q changed while out_valid was low");
      end
      if (expected.size() > 0 && cycle - expected[0].cycle > longint'(latency))
        fail($sformatf("no output for sample %0d", expected[0].number));
    endfunction

    // Stream control
    function automatic int sample_at(input int epoch, input int position);
      return epoch * EPOCH + position;
    endfunction

    function automatic void resume();
      stream_stop_at = NEVER;
    endfunction

    function automatic real residual_ratio(input int epoch);
      if (!input_energy.exists(epoch) || !output_energy.exists(epoch) || input_energy[epoch] == 0.0)
        fail($sformatf("no samples measured in epoch %0d", epoch));
      return output_energy[epoch] / input_energy[epoch];
    endfunction

    function automatic void check_suppression(input int epoch, input real limit);
      real ratio = residual_ratio(epoch);
      $display("epoch %0d: residual power %0.1f dB below the input", epoch, -10.0 * $log10(ratio));
      if (ratio > limit)
        fail($sformatf("residual in epoch %0d only %0.1f dB below the input", epoch, -10.0 * $log10(ratio)));
    endfunction

    // Residual power of one carrier against its input power
    function automatic real carrier_ratio(input int epoch, input int carrier);
      int key = 8 * epoch + carrier;
      real input_power;
      if (!carrier_input_r.exists(key) || !carrier_output_r.exists(key))
        fail($sformatf("carrier %0d not measured in epoch %0d", carrier, epoch));
      input_power = carrier_input_r[key] * carrier_input_r[key] + carrier_input_i[key] * carrier_input_i[key];
      if (input_power == 0.0) fail($sformatf("carrier %0d absent from the input in epoch %0d", carrier, epoch));
      return (carrier_output_r[key] * carrier_output_r[key] + carrier_output_i[key] * carrier_output_i[key]) / input_power;
    endfunction

    // Slots seen active in an epoch, and the carriers that they own
    function automatic void note_slots(input int epoch);
      if (epoch >= 64) fail("more epochs than the slot record holds");
      for (int s = 0; s < 8; s++) epoch_slot_bin[epoch][s] = (s < slots && slot_seen[s][0]) ? int'(slot_seen[s][24:16]) : -1;
    endfunction

    function automatic int carrier_owner(input int epoch, input real bin);
      for (int s = 0; s < slots; s++)
        if (epoch_slot_bin[epoch][s] >= 0 && real'(epoch_slot_bin[epoch][s]) == bin) return s;
      return -1;
    endfunction

    // Gain of a seeded slot at a distance from its bin, in radians per sample
    function automatic real seeded_gain(input real distance);
      real half_chord = $sin(distance / 2.0);
      if (half_chord < 0.0) half_chord = -half_chord;
      return 2.0 * half_chord * $sqrt(1.25 + $cos(distance));
    endfunction

    // Largest gain in dB of a carrier over the slots active in the epoch,
    // with each tap part within its window. A carrier that no slot owns is
    // held to it as R(v), an owned one, with its own slot's term, as A(v).
    function automatic real raise_bound(input int epoch, input real bin);
      real deviation = 2.0 * $sqrt(2.0) * (1.0 / 256.0 + 1.0 / 16384.0);
      real bound = 0.0;
      for (int s = 0; s < slots; s++)
        if (epoch_slot_bin[epoch][s] >= 0)
          bound += 20.0 * $log10(seeded_gain(2.0 * PI * (real'(epoch_slot_bin[epoch][s]) - bin) / 512.0) + deviation);
      return bound;
    endfunction

    function automatic void apb_idle();
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      apb_paddr = 12'($urandom);
      apb_pwdata = $urandom;
      apb_pstrb = 4'($urandom);
    endfunction

    // Register shadow
    function automatic logic [11:0] slot_ctrl_address(input int slot);
      return ADDR_SLOT_CTRL + 12'(4 * slot);
    endfunction

    function automatic logic [11:0] slot_status_address(input int slot);
      return ADDR_SLOT_STATUS + 12'(4 * slot);
    endfunction

    function automatic logic [31:0] slot_value(input int mode, input int bin);
      return (32'(bin) << 16) | 32'(mode);
    endfunction

    function automatic logic [31:0] uniform_step(input int mu);
      logic [31:0] value = '0;
      for (int s = 0; s < slots; s++) value |= 32'(mu) << (4 * s);
      return value;
    endfunction

    function automatic logic [31:0] step_mask();
      return 32'((64'd1 << (4 * slots)) - 1);
    endfunction

    function automatic logic [31:0] write_mask(input logic [11:0] address);
      case (address)
        ADDR_CTRL:              return 32'h0000_0001;
        ADDR_DETECT_THRESHOLD:  return 32'h0000_00FF;
        ADDR_PERSIST_THRESHOLD: return 32'h0000_007F;
        ADDR_STEP:              return step_mask();
        ADDR_TABLE_ADDR:        return 32'h0000_00FF;
        ADDR_TABLE_WINDOW:      return 32'h0000_FFFF;
        ADDR_BIN_ADDR:          return 32'h0000_01FF;
        default:                return 32'h01FF_0003;
      endcase
    endfunction

    function automatic void mirror(input logic [11:0] address);
      logic [31:0] value = shadow[address];
      case (address)
        ADDR_CTRL:              model.set_engine_enable(value[0]);
        ADDR_DETECT_THRESHOLD:  model.set_detect_threshold(int'(value[7:0]));
        ADDR_PERSIST_THRESHOLD: model.set_persist_threshold(int'(value[6:0]));
        ADDR_STEP:              for (int s = 0; s < slots; s++) model.set_step(s, int'(value[4 * s +: 4]));
        default:
          if (address >= ADDR_SLOT_CTRL && address < slot_ctrl_address(slots))
            model.set_slot_mode(int'(address - ADDR_SLOT_CTRL) / 4, int'(value[1:0]), int'(value[24:16]));
      endcase
    endfunction

    function automatic void shadow_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
      logic [31:0] bytes = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
      shadow[address] = ((shadow[address] & ~bytes) | (data & bytes)) & write_mask(address);
      mirror(address);
    endfunction

    function automatic void shadow_reset();
      shadow[ADDR_CTRL] = 0;
      shadow[ADDR_DETECT_THRESHOLD] = DETECT_RESET;
      shadow[ADDR_PERSIST_THRESHOLD] = PERSIST_RESET;
      shadow[ADDR_STEP] = uniform_step(STEP_RESET);
      shadow[ADDR_TABLE_ADDR] = 0;
      shadow[ADDR_BIN_ADDR] = 0;
      shadow[ADDR_TABLE_WINDOW] = 0;
      for (int s = 0; s < slots; s++) shadow[slot_ctrl_address(s)] = 0;
      cadence_flag = 1'b0;
    endfunction

    function automatic bit slot_on_bin(input int bin);
      for (int s = 0; s < slots; s++) if (slot_seen[s][0] && int'(slot_seen[s][24:16]) == bin) return 1'b1;
      return 1'b0;
    endfunction

    function automatic int slots_near(input int bin, input int reach);
      int count = 0;
      int distance;
      for (int s = 0; s < slots; s++) begin
        distance = (int'(slot_seen[s][24:16]) - bin + 512) % 512;
        if (distance > 256) distance = 512 - distance;
        count += int'(slot_seen[s][0] && distance <= reach);
      end
      return count;
    endfunction

    function automatic int active_slots();
      int count = 0;
      for (int s = 0; s < slots; s++) count += int'(slot_seen[s][0]);
      return count;
    endfunction

    // Stimulus and measurements back to their start for the next test of a run
    function automatic void clear_stimulus();
      carriers.delete();
      stimulus_kind = STIMULUS_CARRIERS;
      noise_amplitude = 0;
      noise_rms = 0.0;
      passthrough_first = NEVER;
      passthrough_last = -1;
      gap_extra_max = 0;
      drop_requests = 0;
      every_cycle = 1'b0;
      junk_in_reset = 1'b0;
      measure_carriers = 1'b0;
      track_tap = 1'b0;
      tap_peak = 0;
      table_loaded = 1'b0;
      output_count = 0;
      first_output_cycle = -1;
      last_output_cycle = -1;
    endfunction

    // Resets
    function automatic void resync();
      model.reset();
      if (table_loaded)
        for (int entry = 0; entry < 256; entry++)
          model.write_table(entry, table_window[entry], table_cos[entry], table_minus_sin[entry]);
      accepted_count = 0;
      stream_stop_at = 0;
      last_accept_cycle = -100;
      next_allowed_cycle = 0;
      input_energy.delete();
      output_energy.delete();
      carrier_input_r.delete();
      carrier_input_i.delete();
      carrier_output_r.delete();
      carrier_output_i.delete();
      epoch_start_cycle.delete();
      core_ready = 1'b1;
    endfunction

    function automatic void core_reset_assert();
      rst_n = 1'b0;
      core_ready = 1'b0;
      expected.delete();
      last_out_i = 0;
      last_out_q = 0;
      shadow_reset();
      reset_assert_time = $realtime;
      reset_asserted = 1'b1;
    endfunction

    function automatic void apb_reset_assert();
      presetn = 1'b0;
      apb_idle();
      reset_assert_time = $realtime;
      reset_asserted = 1'b1;
    endfunction

  endclass

  bench_checks bench = new;

  // Stream and APB access
  task automatic wait_until(input real time_ns);
    if ($realtime < time_ns) #(time_ns - $realtime);
  endtask

  task automatic wait_sample(input int number);
    if (stream_stop_at < number) stream_stop_at = NEVER;
    wait (accepted_count >= number);
  endtask

  task automatic pause_at(input int number);
    stream_stop_at = number;
    wait (accepted_count >= number);
    while (expected.size() != 0) @(negedge clk);
    repeat (4) @(negedge clk);
  endtask

  // The server starts at the next falling pclk edge, or at once when immediate is set
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic [3:0] strobe, input bit immediate, output apb_result_t result);
    request_write = write;
    request_address = address;
    request_data = data;
    request_strobe = strobe;
    request_immediate = immediate;
    requests_made++;
    wait (requests_served == requests_made);
    result = served_result;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input bit expect_error);
    apb_result_t result;
    apb_transfer(1'b1, address, data, strobe, 1'b0, result);
    bench.check_answer(result, 1'b1, address, data, strobe, expect_error);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input bit expect_error);
    apb_result_t result;
    apb_transfer(1'b0, address, '0, 4'h0, 1'b0, result);
    bench.check_answer(result, 1'b0, address, '0, 4'h0, expect_error);
    data = result.data;
  endtask

  task automatic status_clear(input logic [31:0] data, input logic [3:0] strobe);
    apb_write(ADDR_STATUS, data, strobe, 1'b0);
    if (strobe[0] && data[1]) cadence_flag = 1'b0;
    if (strobe[0] && data[2]) model.clear_fft_saturated();
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    apb_write(address, data, strobe, 1'b0);
    bench.shadow_write(address & 12'hFFC, data, strobe);
  endtask

  task automatic reg_check(input logic [11:0] address);
    logic [31:0] data;
    apb_read(address, data, 1'b0);
    bench.check_register(address, data);
  endtask

  task automatic check_registers();
    logic [31:0] data;
    apb_read(ADDR_ID, data, 1'b0);
    if (data !== ID_VALUE) bench.fail($sformatf("ID reads %08h", data));
    foreach (shadow[address]) reg_check(address);
  endtask

  task automatic check_status(input bit check_stopped, input bit stopped, input bit check_pairs);
    apb_read(ADDR_STATUS, status_seen, 1'b0);
    bench.check_status_value(check_stopped, stopped, check_pairs);
  endtask

  task automatic check_slots();
    for (int s = 0; s < slots; s++) begin
      apb_read(bench.slot_status_address(s), slot_seen[s], 1'b0);
      bench.check_slot_value(s);
    end
  endtask

  task automatic wait_stopped();
    longint start = cycle;
    do begin
      apb_read(ADDR_STATUS, status_seen, 1'b0);
      if (cycle - start > 40000) bench.fail("STATUS.STOPPED did not rise");
    end while (!status_seen[0]);
    if (status_seen[31:16] != 16'(model.frame_pairs()))
      bench.fail($sformatf("STOPPED high before the tracking ended: FRAME_PAIRS reads %0d, model %0d",
                           status_seen[31:16], model.frame_pairs()));
  endtask

  // Reset values; the fields without a stated reset value are taken as read
  task automatic check_reset_values(input bit stopped);
    logic [31:0] data;
    if (stopped) wait_stopped();
    apb_read(ADDR_TABLE_WINDOW, data, 1'b0);
    shadow[ADDR_TABLE_WINDOW] = data & 32'h0000_FFFF;
    for (int s = 0; s < slots; s++) begin
      apb_read(bench.slot_ctrl_address(s), data, 1'b0);
      if (data[1:0] != 2'(MODE_AUTO)) bench.fail($sformatf("SLOT_CTRL[%0d].MODE reads %0d after reset", s, data[1:0]));
      shadow[bench.slot_ctrl_address(s)] = data & 32'h01FF_0000;
      bench.mirror(bench.slot_ctrl_address(s));
    end
    check_registers();
    check_status(stopped, 1'b1, 1'b1);
    if (status_seen[31:16] != 0) bench.fail("FRAME_PAIRS not zero after reset");
    apb_read(ADDR_BLOCK_EXP, data, 1'b0);
    if (data !== 32'(model.block_exp())) bench.fail($sformatf("BLOCK_EXP reads %08h, model %08h", data, 32'(model.block_exp())));
    check_slots();
    if (bench.active_slots() != 0) bench.fail("slot active after reset");
  endtask

  // Table and bins
  task automatic table_entry_write(input int window, input int cos_value, input int minus_sin);
    int entry = int'(shadow[ADDR_TABLE_ADDR]);
    reg_write(ADDR_TABLE_WINDOW, 32'(window) & 32'h0000_FFFF);
    apb_write(ADDR_TABLE_TWIDDLE, {16'(cos_value), 16'(minus_sin)}, 4'hF, 1'b0);
    table_window[entry] = window;
    table_cos[entry] = cos_value;
    table_minus_sin[entry] = minus_sin;
    model.write_table(entry, window, cos_value, minus_sin);
    shadow[ADDR_TABLE_ADDR] = 32'((entry + 1) % 256);
  endtask

  task automatic load_table();
    int window;
    int cos_value;
    int minus_sin;
    reg_write(ADDR_TABLE_ADDR, 0);
    for (int entry = 0; entry < 256; entry++) begin
      standard_table_entry(entry, window, cos_value, minus_sin);
      table_entry_write(window, cos_value, minus_sin);
    end
    table_loaded = 1'b1;
    reg_check(ADDR_TABLE_ADDR);
  endtask

  task automatic table_entry_check(input int entry);
    logic [31:0] data;
    apb_read(ADDR_TABLE_TWIDDLE, data, 1'b0);
    if (data !== {16'(table_cos[entry]), 16'(table_minus_sin[entry])})
      bench.fail($sformatf("table entry %0d reads %08h", entry, data));
    shadow[ADDR_TABLE_ADDR] = 32'((entry + 1) % 256);
    shadow[ADDR_TABLE_WINDOW] = 32'(table_window[entry]) & 32'h0000_FFFF;
    reg_check(ADDR_TABLE_WINDOW);
  endtask

  task automatic check_table();
    reg_write(ADDR_TABLE_ADDR, 0);
    for (int entry = 0; entry < 256; entry++) table_entry_check(entry);
    reg_check(ADDR_TABLE_ADDR);
  endtask

  task automatic bin_check(input int bin);
    logic [31:0] data;
    apb_read(ADDR_BIN_DATA, data, 1'b0);
    bench.check_bin_value(bin, data);
  endtask

  task automatic compare_bins();
    logic [31:0] data;
    reg_write(ADDR_BIN_ADDR, 0);
    for (int bin = 0; bin < 512; bin++) bin_check(bin);
    reg_check(ADDR_BIN_ADDR);
    apb_read(ADDR_BLOCK_EXP, data, 1'b0);
    if (data !== 32'(model.block_exp())) bench.fail($sformatf("BLOCK_EXP reads %08h, model %08h", data, 32'(model.block_exp())));
  endtask

  // The core leaves reset on the second clk edge after rst_n rises
  task automatic core_reset_release();
    rst_n = 1'b1;
    fork
      begin
        repeat (3) @(posedge clk);
        bench.resync();
      end
    join_none
  endtask

  task automatic start_run();
    logic [31:0] status;
    if (checks_on) begin
      bench.clear_stimulus();
      bench.core_reset_assert();
      bench.apb_reset_assert();
    end
    rst_n = 1'b0;
    presetn = 1'b0;
    #(2.0 * RESET_LENGTH);
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
    repeat (2) @(negedge pclk);
    checks_on = 1'b1;
    apb_read(ADDR_STATUS, status, 1'b0);
    slots = int'(status[11:8]);
    if (slots < 1 || slots > 8) bench.fail($sformatf("STATUS.SLOTS reads %0d", slots));
    latency = 3 + 2 * slots;
    model = new(slots);
    bench.shadow_reset();
    bench.resync();
    check_reset_values(1'b1);
  endtask

  // Passthrough: no slot active
  task automatic test_passthrough();
    start_run();
    load_table();
    stimulus_kind = STIMULUS_RANDOM;
    passthrough_first = 0;
    passthrough_last = NEVER;
    gap_extra_max = 6;
    bench.resume();
    wait_sample(3000);
    check_status(1'b1, 1'b1, 1'b1);
    wait_sample(5000);
    gap_extra_max = 0;
    wait_sample(bench.sample_at(2, 1000));
    check_status(1'b1, 1'b1, 1'b1);
    check_slots();
    if (bench.active_slots() != 0) bench.fail("slot active with the engine disabled");
    pause_at(bench.sample_at(2, 1200));
  endtask

  // Workload: carriers come and go in a sustained full-cadence stream
  task automatic test_workload();
    int  pairs [15];
    real cycles_per_pair;
    real cycles_per_sample;
    start_run();
    load_table();
    reg_write(ADDR_PERSIST_THRESHOLD, 1);
    reg_write(ADDR_DETECT_THRESHOLD, 30);
    reg_write(ADDR_STEP, bench.uniform_step(7));
    noise_amplitude = 64;
    bench.add_carrier(37.0, 3000.0, 0, bench.sample_at(5, 0) - 1);
    bench.add_carrier(362.0, 1500.0, bench.sample_at(2, 0));
    reg_write(ADDR_CTRL, 1);
    bench.resume();
    for (int epoch = 0; epoch < 15; epoch++) begin
      wait_sample(bench.sample_at(epoch, 600));
      check_slots();
      check_status(1'b1, 1'b0, 1'b1);
      pairs[epoch] = int'(status_seen[31:16]);
      if (pairs[epoch] != epoch) bench.fail($sformatf("FRAME_PAIRS reads %0d in epoch %0d", pairs[epoch], epoch));
      if (epoch == 5 && !bench.slot_on_bin(37)) bench.fail("no slot on the carrier at bin 37 in epoch 5");
      if (epoch >= 7 && !bench.slot_on_bin(362)) bench.fail($sformatf("no slot on the carrier at bin 362 in epoch %0d", epoch));
      if (epoch == 14 && bench.slot_on_bin(37)) bench.fail("slot of the vanished carrier at bin 37 not released by epoch 14");
    end
    pause_at(bench.sample_at(15, 0));
    bench.check_suppression(8, 0.05);

    // Throughput
    cycles_per_pair = real'(epoch_start_cycle[14] - epoch_start_cycle[2]) / real'(pairs[14] - pairs[2]);
    cycles_per_sample = real'(last_output_cycle - first_output_cycle) / real'(output_count - 1);
    $display("FIGURE cycles_per_sample %0.3f", cycles_per_sample);
    $display("FIGURE cycles_per_frame_pair %0.1f", cycles_per_pair);
  endtask

  // Full-scale spectra against block floating point
  task automatic test_fft_fullscale();
    logic [31:0] exponents;
    start_run();
    load_table();
    noise_amplitude = 2;
    for (int phase = 0; phase < 5; phase++) begin
      carriers.delete();
      stimulus_kind = STIMULUS_CARRIERS;
      case (phase)
        0: begin
          bench.add_carrier(350.625, 2730.0);
          bench.add_carrier(224.75, 2730.0);
          bench.add_carrier(362.75, 2730.0);
        end
        1: begin
          bench.add_carrier(350.625, 8191.0);
          bench.add_carrier(224.75, 8191.0);
          bench.add_carrier(362.75, 8191.0);
        end
        2: stimulus_kind = STIMULUS_SQUARE;
        3: bench.add_carrier(64.0, 8191.0);

        // Midway between bins 55 and 56, the largest inputs of stage 8 all
        // lie in the odd banks, so their range alone sets d_8. The carrier
        // ends with frame A, which gives frame B a smaller block exponent.
        default: bench.add_carrier(55.5, 5500.0, bench.sample_at(2 * phase, 0), bench.sample_at(2 * phase, 511));
      endcase
      reg_write(ADDR_CTRL, 1);
      bench.resume();
      wait_sample(bench.sample_at(2 * phase, 3800));
      reg_write(ADDR_CTRL, 0);
      pause_at(bench.sample_at(2 * phase + 1, 10));
      wait_stopped();
      compare_bins();
      check_status(1'b1, 1'b1, 1'b1);
    end

    // Distinct frame exponents
    exponents = 32'(model.block_exp());
    if (exponents[4:0] == exponents[12:8])
      bench.fail($sformatf("frames A and B of the last epoch share the block exponent %0d", exponents[4:0]));
  endtask

  // Off-bin carriers take one slot each
  task automatic test_offbin();
    start_run();
    load_table();
    reg_write(ADDR_PERSIST_THRESHOLD, 1);
    noise_amplitude = 6;
    bench.add_carrier(100.5, 5000.0);
    bench.add_carrier(300.0, 400.0);
    bench.add_carrier(511.5, 1200.0);
    reg_write(ADDR_CTRL, 1);
    bench.resume();
    for (int epoch = 0; epoch < 6; epoch++) begin
      wait_sample(bench.sample_at(epoch, 600));
      check_slots();
      check_status(1'b1, 1'b0, 1'b1);

      // Frame B took its thresholds at cycle 7,348 of the epoch, so these first
      // act on the next epoch's frame A.
      if (epoch == 4) begin
        wait_sample(bench.sample_at(epoch, 3900));
        reg_write(ADDR_DETECT_THRESHOLD, 40);
        reg_write(ADDR_PERSIST_THRESHOLD, 3);
      end
    end
    if (!(bench.slot_on_bin(100) || bench.slot_on_bin(101))) bench.fail("no slot on the carrier at bin 100.5");
    if (!(bench.slot_on_bin(511) || bench.slot_on_bin(0))) bench.fail("no slot on the carrier at bin 511.5");
    if (!bench.slot_on_bin(300)) bench.fail("no slot on the carrier at bin 300");

    // One slot per carrier; a further auto slot may take any other persistent peak
    for (int s = 0; s < slots; s++) $display("slot %0d: SLOT_STATUS %08h", s, slot_seen[s]);
    if (bench.slots_near(100, 5) != 1 || bench.slots_near(511, 5) != 1 || bench.slots_near(300, 5) != 1)
      bench.fail("a carrier holds more than one slot");
    reg_write(ADDR_CTRL, 0);
    pause_at(bench.sample_at(6, 10));
    bench.check_suppression(5, 0.01);
    wait_stopped();
    compare_bins();
  endtask

  // Release by hold-off and by a fading carrier
  task automatic test_release();
    start_run();
    load_table();
    reg_write(ADDR_PERSIST_THRESHOLD, 1);
    reg_write(bench.slot_ctrl_address(1), bench.slot_value(MODE_PIN, 420));
    for (int s = 2; s < slots; s++) reg_write(bench.slot_ctrl_address(s), bench.slot_value(MODE_HOLD_OFF, 0));
    noise_amplitude = 87;
    bench.add_carrier(200.0, 3000.0, 0, bench.sample_at(2, 767));
    bench.add_carrier(200.0, 5.0, bench.sample_at(2, 768));
    bench.add_carrier(420.0, 2000.0);
    passthrough_first = bench.sample_at(11, 0);
    passthrough_last = bench.sample_at(12, 0) - 1;
    reg_write(ADDR_CTRL, 1);
    bench.resume();
    for (int epoch = 0; epoch < 12; epoch++) begin
      wait_sample(bench.sample_at(epoch, 600));
      check_slots();
      check_status(1'b1, 1'b0, 1'b1);
      if (epoch >= 2 && epoch <= 10 && !bench.slot_on_bin(420)) bench.fail($sformatf("pinned slot not on bin 420 in epoch %0d", epoch));
      if (epoch == 5 && !bench.slot_on_bin(200)) bench.fail("no slot on the carrier at bin 200 in epoch 5");
      if (epoch == 10 && bench.slot_on_bin(200)) bench.fail("slot on the faded carrier at bin 200 not released by epoch 10");

      // A second pin on the pinned bin: both slots hold it
      if (epoch == 6 && slots >= 3) begin
        wait_sample(bench.sample_at(epoch, 3800));
        reg_write(bench.slot_ctrl_address(2), bench.slot_value(MODE_PIN, 420));
      end
      if ((epoch == 8 || epoch == 9) && slots >= 3 &&
          (slot_seen[1] !== (bench.slot_value(0, 420) | 32'h3) || slot_seen[2] !== (bench.slot_value(0, 420) | 32'h3)))
        bench.fail($sformatf("SLOT_STATUS[1] and [2] read %08h and %08h with both pinned to bin 420", slot_seen[1], slot_seen[2]));

      if (epoch == 9) begin
        wait_sample(bench.sample_at(epoch, 3800));
        reg_write(bench.slot_ctrl_address(0), bench.slot_value(MODE_HOLD_OFF, 0));
        reg_write(bench.slot_ctrl_address(1), bench.slot_value(MODE_HOLD_OFF + 1, 420));
        if (slots >= 3) reg_write(bench.slot_ctrl_address(2), bench.slot_value(MODE_HOLD_OFF, 0));
      end
      if (epoch == 11 && bench.active_slots() != 0) bench.fail("slot still active after hold-off");
    end
    pause_at(bench.sample_at(12, 0));
  endtask

  // Cadence errors and their W1C bit
  task automatic cadence_error_checks();
    drop_requests = 1;
    wait (drop_requests == 0);
    repeat (10) @(negedge clk);
    check_status(1'b0, 1'b0, 1'b0);
    if (!status_seen[1]) bench.fail("CADENCE_ERROR not set by a dropped sample");
    status_clear(32'h0000_0002, 4'b1110);
    check_status(1'b0, 1'b0, 1'b0);
    status_clear(32'h0000_0002, 4'b0001);
    check_status(1'b0, 1'b0, 1'b0);

    // W1C against a dropped sample every other cycle: the new event wins
    every_cycle = 1'b1;
    repeat (10) @(negedge clk);
    for (int attempt = 0; attempt < 4; attempt++) begin
      status_clear(32'h0000_0002, 4'hF);
      repeat (6) @(negedge clk);
      apb_read(ADDR_STATUS, status_seen, 1'b0);
      if (!status_seen[1]) bench.fail("CADENCE_ERROR cleared while samples were being dropped");
    end
    every_cycle = 1'b0;
    repeat (10) @(negedge clk);
    status_clear(32'hFFFF_FFFF, 4'hF);
    check_status(1'b0, 1'b0, 1'b0);
  endtask

  task automatic test_cadence();
    start_run();
    load_table();
    noise_amplitude = 30;
    bench.add_carrier(77.0, 2000.0);
    bench.add_carrier(400.0, 1200.0);
    reg_write(ADDR_CTRL, 1);
    bench.resume();

    // Dropped samples in frame A, a long gap in frame B
    wait_sample(100);
    drop_requests = 1;
    pause_at(600);
    fork
      repeat (5000) @(negedge clk);
      begin
        check_status(1'b1, 1'b0, 1'b0);
        status_clear(32'h0000_0002, 4'hF);
        check_status(1'b1, 1'b0, 1'b0);
      end
    join
    bench.resume();
    wait_sample(1500);
    cadence_error_checks();
    wait_sample(2500);
    every_cycle = 1'b1;
    repeat (41) @(negedge clk);
    every_cycle = 1'b0;
    wait_sample(3800);
    reg_write(ADDR_CTRL, 0);
    pause_at(bench.sample_at(1, 10));
    wait_stopped();
    compare_bins();
    check_status(1'b1, 1'b1, 1'b1);

    // A gap in frame A and a slower stream in the next processed epoch
    reg_write(ADDR_CTRL, 1);
    gap_extra_max = 3;
    bench.resume();
    pause_at(bench.sample_at(2, 300));
    repeat (3000) @(negedge clk);
    bench.resume();
    wait_sample(bench.sample_at(2, 1000));
    drop_requests = 2;
    wait_sample(bench.sample_at(2, 3800));
    reg_write(ADDR_CTRL, 0);
    gap_extra_max = 0;
    pause_at(bench.sample_at(3, 10));
    wait_stopped();
    compare_bins();
    check_status(1'b1, 1'b1, 1'b1);
  endtask

  // Seeds at the quarter points of the circle
  task automatic test_seeds();
    int  pinned_bins [4] = '{0, 128, 256, 384};
    int  seed_r [4] = '{32767, 0, -32767, 0};
    int  seed_i [4] = '{0, 32767, 0, -32767};
    int  seed2_r [4] = '{32767, -32767, 32767, -32767};
    int  pinned;
    start_run();
    pinned = slots < 4 ? slots : 4;
    load_table();
    noise_amplitude = 3;
    for (int s = 0; s < pinned; s++) begin
      reg_write(bench.slot_ctrl_address(s), bench.slot_value(MODE_PIN, pinned_bins[s]));
      bench.add_carrier(real'(pinned_bins[s]), 1800.0);
    end
    reg_write(ADDR_CTRL, 1);
    bench.resume();
    wait_sample(bench.sample_at(1, 3800));
    check_slots();
    pause_at(bench.sample_at(2, 0));
    for (int s = 0; s < pinned; s++) bench.check_seeds(s, seed_r[s], seed_i[s], seed2_r[s], 0);
    bench.resume();
    for (int epoch = 2; epoch < 4; epoch++) begin
      wait_sample(bench.sample_at(epoch, 3800));
      check_slots();
      for (int s = 0; s < pinned; s++)
        if (slot_seen[s] !== (bench.slot_value(0, pinned_bins[s]) | 32'h3)) bench.fail($sformatf("SLOT_STATUS[%0d] reads %08h", s, slot_seen[s]));
    end
    pause_at(bench.sample_at(4, 0));
    bench.check_suppression(3, 0.01);
  endtask

  // Guard bits: slot 0 raises the far carrier by its largest gain (1.59, at 138
  // bins from its own) past 14 bits on its way to slot 2
  task automatic test_guard();
    int pinned_bins [3] = '{10, 20, 148};
    int seed_r;
    int seed_i;
    int seed2_r;
    int seed2_i;
    start_run();
    load_table();
    noise_amplitude = 3;
    bench.add_carrier(10.0, 1500.0);
    bench.add_carrier(20.0, 1000.0);
    bench.add_carrier(148.0, 5600.0);
    for (int s = 0; s < 3 && s < slots; s++) reg_write(bench.slot_ctrl_address(s), bench.slot_value(MODE_PIN, pinned_bins[s]));
    reg_write(ADDR_CTRL, 1);
    bench.resume();
    pause_at(bench.sample_at(2, 0));
    for (int s = 0; s < 3 && s < slots; s++) begin
      bench.table_phasor(pinned_bins[s], seed_r, seed_i);
      bench.table_phasor(2 * pinned_bins[s] % 512, seed2_r, seed2_i);
      bench.check_seeds(s, seed_r, seed_i, seed2_r, seed2_i);
    end
    bench.resume();
    for (int epoch = 2; epoch < 5; epoch++) begin
      wait_sample(bench.sample_at(epoch, 600));
      check_slots();
      check_status(1'b1, 1'b0, 1'b1);
    end
    pause_at(bench.sample_at(5, 0));
    $display("largest residual part of slot 0: %0d", model.slot_residual_peak(0));
    if (model.slot_residual_peak(0) <= 8191) bench.fail("residual of slot 0 never needed its guard bit");
    if (slots >= 3) bench.check_suppression(4, 0.01);
  endtask

  // Tap window: a real carrier pulls Re(w0) towards 2 cos(w), and the window
  // holds it at the top of its range
  task automatic test_taps();
    longint window_top;
    start_run();
    load_table();
    reg_write(ADDR_STEP, (bench.uniform_step(STEP_RESET) & ~32'hF) | 32'h6);
    reg_write(bench.slot_ctrl_address(0), bench.slot_value(MODE_PIN, 40));
    noise_amplitude = 3;
    bench.add_carrier(40.0, 2500.0);
    bench.add_carrier(472.0, 2500.0);
    bench.add_carrier(0.0, 1500.0, bench.sample_at(4, 0));
    reg_write(ADDR_CTRL, 1);
    track_tap = 1'b1;
    bench.resume();
    for (int epoch = 0; epoch < 7; epoch++) begin
      wait_sample(bench.sample_at(epoch, 600));
      check_slots();
      check_status(1'b1, 1'b0, 1'b1);
      if (epoch == 3) begin
        wait_sample(bench.sample_at(epoch, 3800));
        reg_write(bench.slot_ctrl_address(1), bench.slot_value(MODE_PIN, 0));
      end
    end
    pause_at(bench.sample_at(7, 0));
    window_top = (longint'(table_cos[40] >>> 1) + 127) * 65536 + 65535;
    $display("largest Re(w0) of slot 0: %0.4f, window top %0.4f", real'(tap_peak) / 2147483648.0, real'(window_top) / 2147483648.0);
    if (tap_peak != window_top) bench.fail($sformatf("largest Re(A0) of slot 0 is %0d, the window's top %0d", tap_peak, window_top));
    if (slots >= 2 && !bench.slot_on_bin(0)) bench.fail("no slot on the carrier at bin 0");
  endtask

  // Three carriers on three pinned slots
  task automatic restart_core();
    pause_at(accepted_count);
    bench.core_reset_assert();
    #(RESET_LENGTH);
    core_reset_release();
    wait (core_ready);
    repeat (4) @(negedge pclk);
    carriers.delete();
  endtask

  task automatic carrier_case(input string name, input real carrier_bins [3], input real amplitudes [3],
                              input real phases [3], input int mu, input int last_epoch, output bit missed);
    real ratio;
    real worst;
    string line;
    noise_amplitude = 3;
    measure_carriers = 1'b1;
    if (mu != STEP_RESET) reg_write(ADDR_STEP, bench.uniform_step(mu));
    for (int s = 0; s < slots; s++) begin
      if (s < 3) reg_write(bench.slot_ctrl_address(s), bench.slot_value(MODE_PIN, int'(carrier_bins[s])));
      else reg_write(bench.slot_ctrl_address(s), bench.slot_value(MODE_HOLD_OFF, 0));
    end
    for (int k = 0; k < 3; k++) bench.add_carrier(carrier_bins[k], amplitudes[k], 0, NEVER, phases[k]);
    reg_write(ADDR_CTRL, 1);
    bench.resume();

    // Only epoch 0 is processed. Its pass applies the pins at the end of epoch 1,
    // and with no later pass the frame path stays idle.
    wait_sample(bench.sample_at(0, 100));
    reg_write(ADDR_CTRL, 0);
    wait_sample(bench.sample_at(2, 600));
    check_slots();
    for (int s = 0; s < 3; s++)
      if (slot_seen[s] !== (bench.slot_value(0, int'(carrier_bins[s])) | 32'h3))
        bench.fail($sformatf("SLOT_STATUS[%0d] reads %08h", s, slot_seen[s]));

    // Whole residual and each carrier, judged from epoch 3 on
    missed = 1'b0;
    for (int epoch = 2; epoch <= last_epoch; epoch++) begin
      wait_sample(bench.sample_at(epoch + 1, 16));
      ratio = bench.residual_ratio(epoch);
      worst = ratio;
      line = $sformatf("%s epoch %0d: residual %0.1f dB, carriers", name, epoch, -10.0 * $log10(ratio));
      for (int k = 0; k < 3; k++) begin
        ratio = bench.carrier_ratio(epoch, k);
        if (ratio > worst) worst = ratio;
        line = {line, $sformatf(" %0.1f", -10.0 * $log10(ratio))};
      end
      line = {line, $sformatf(" dB below the input; model slot 0 w0 (%0.3f, %0.3f)",
                              real'(model.slot_tap(0, 0, 0)) / 2147483648.0, real'(model.slot_tap(0, 0, 1)) / 2147483648.0)};
      if (epoch >= 3 && worst > 0.01) begin
        line = {line, " MISSED"};
        missed = 1'b1;
      end
      $display("%s", line);
    end
    pause_at(accepted_count);
    measure_carriers = 1'b0;
  endtask

  task automatic test_carriers();
    string missed_cases = "";
    bit    missed;
    real   phases [3];
    start_run();
    load_table();

    // The S9 case runs at mu = 6, four times the default step
    restart_core();
    carrier_case("S9", '{100.0, 150.0, 230.0}, '{3000.0, 2500.0, 2000.0}, '{0.0, 0.0, 0.0}, 6, 22, missed);
    if (missed) missed_cases = {missed_cases, " S9"};

    restart_core();
    carrier_case("S10 taps", '{100.0, 150.0, 200.0}, '{4000.0, 2000.0, 1000.0}, '{0.0, 0.0, 0.0}, STEP_RESET, 12, missed);
    if (missed) missed_cases = {missed_cases, " S10-taps"};

    for (int set = 0; set < 8; set++) begin
      restart_core();
      for (int k = 0; k < 3; k++) phases[k] = 2.0 * PI * real'($urandom) / 4294967296.0;
      $display("S10 phases %0d: %0.3f %0.3f %0.3f rad", set, phases[0], phases[1], phases[2]);
      carrier_case($sformatf("S10 phases %0d", set), '{0.0, 128.0, 256.0}, '{1800.0, 1800.0, 1800.0}, phases,
                   STEP_RESET, 3, missed);
      if (missed) missed_cases = {missed_cases, $sformatf(" S10-phases-%0d", set)};
    end

    if (missed_cases != "") bench.fail($sformatf("carrier left less than 20 dB down in%s", missed_cases));
  endtask

  // Carriers with and without a slot (design review S11). An assigned carrier
  // must be 20 dB down from the second epoch of its slot on, and a carrier
  // that no active slot owns may be raised by at most the bound R(v) of the
  // slots active in that epoch. Only epoch 0 is processed, so the pins apply
  // from epoch 2. With a slot to release, epoch release_epoch - 2 is
  // processed too, and its pass frees the slot from release_epoch on.
  task automatic slot_bound_case(input string name, input int pins [$], input int release_slot, input int release_epoch,
                                 input int last_epoch);
    int    seeded [8];
    int    expected_bin;
    int    owner;
    real   down;
    real   bound;
    real   own_min = 1.0e9;
    real   margin_min = 1.0e9;
    real   own_margin_min = 1.0e9;
    bit    missed = 1'b0;
    bit    any_active;
    string line;
    noise_rms = 4.0;
    measure_carriers = 1'b1;
    foreach (seeded[k]) seeded[k] = -1;
    for (int s = 0; s < slots; s++) begin
      if (s < pins.size() && pins[s] >= 0) reg_write(bench.slot_ctrl_address(s), bench.slot_value(MODE_PIN, pins[s]));
      else reg_write(bench.slot_ctrl_address(s), bench.slot_value(MODE_HOLD_OFF, 0));
    end
    reg_write(ADDR_CTRL, 1);
    bench.resume();
    wait_sample(bench.sample_at(0, 100));
    reg_write(ADDR_CTRL, 0);

    for (int epoch = 0; epoch <= last_epoch; epoch++) begin
      wait_sample(bench.sample_at(epoch, 600));
      check_slots();
      bench.note_slots(epoch);
      for (int s = 0; s < slots; s++) begin
        expected_bin = -1;
        if (epoch >= 2 && s < pins.size() && pins[s] >= 0 && !(s == release_slot && epoch >= release_epoch))
          expected_bin = pins[s];
        if (epoch_slot_bin[epoch][s] != expected_bin)
          bench.fail($sformatf("SLOT_STATUS[%0d] reads %08h in epoch %0d", s, slot_seen[s], epoch));
      end

      // Release
      if (release_slot >= 0 && epoch == release_epoch - 3) begin
        wait_sample(bench.sample_at(epoch, 3800));
        reg_write(ADDR_CTRL, 1);
      end
      if (release_slot >= 0 && epoch == release_epoch - 2) begin
        reg_write(ADDR_CTRL, 0);
        wait_sample(bench.sample_at(epoch, 3800));
        reg_write(bench.slot_ctrl_address(release_slot), bench.slot_value(MODE_HOLD_OFF, 0));
      end

      // Each carrier over the whole epoch
      wait_sample(bench.sample_at(epoch + 1, 16));
      any_active = 1'b0;
      for (int s = 0; s < slots; s++) any_active |= epoch_slot_bin[epoch][s] >= 0;
      line = $sformatf("%s epoch %0d:", name, epoch);
      foreach (carriers[k]) begin
        down = -10.0 * $log10(bench.carrier_ratio(epoch, k));
        owner = bench.carrier_owner(epoch, carriers[k].bin);
        if (owner >= 0) begin
          if (seeded[k] < 0) seeded[k] = epoch;
          line = {line, $sformatf(" bin %0.0f %0.1f dB down on slot %0d", carriers[k].bin, down, owner)};
          if (epoch > seeded[k]) begin
            bound = bench.raise_bound(epoch, carriers[k].bin);
            line = {line, $sformatf(" (bound %0.1f)", -bound)};
            if (down < own_min) own_min = down;
            if (bound + down < own_margin_min) own_margin_min = bound + down;
            if (down < 20.0 || bound + down < 0.0) begin
              line = {line, " MISSED"};
              missed = 1'b1;
            end
          end
        end else begin
          seeded[k] = -1;
          bound = bench.raise_bound(epoch, carriers[k].bin);
          line = {line, $sformatf(" bin %0.0f raised %0.2f dB, bound %0.2f dB", carriers[k].bin, -down, bound)};
          if (any_active) begin
            if (bound + down < margin_min) margin_min = bound + down;
            if (bound + down < 0.0) begin
              line = {line, " MISSED"};
              missed = 1'b1;
            end
          end
        end
        line = {line, (k + 1 < carriers.size()) ? "," : ""};
      end
      $display("%s", line);
    end
    pause_at(accepted_count);
    measure_carriers = 1'b0;
    $display("FIGURE %s_own_db_min %0.2f", name, own_min);
    $display("FIGURE %s_own_margin_db_min %0.2f", name, own_margin_min);
    $display("FIGURE %s_raise_margin_db_min %0.2f", name, margin_min);
    if (missed) bench.fail($sformatf("%s: an assigned carrier less than 20 dB down or past its bound, or a carrier without a slot raised past its bound", name));
  endtask

  // Two carriers wait without a slot beside slot 0's own
  task automatic test_lone_slot();
    start_run();
    load_table();
    bench.add_carrier(0.0, 2500.0);
    bench.add_carrier(128.0, 2500.0);
    bench.add_carrier(256.0, 2500.0);
    slot_bound_case("lone_slot", '{0, -1, -1}, -1, 0, 10);
  endtask

  // Five carriers for three slots. The phases keep the sum below full scale.
  task automatic test_five_carriers();
    start_run();
    load_table();
    bench.add_carrier(100.0, 3000.0, 0, NEVER, 0.0);
    bench.add_carrier(150.0, 1500.0, 0, NEVER, 2.26);
    bench.add_carrier(200.0, 1000.0, 0, NEVER, 0.33);
    bench.add_carrier(300.0, 1500.0, 0, NEVER, 5.03);
    bench.add_carrier(400.0, 1500.0, 0, NEVER, 1.47);
    slot_bound_case("five_carriers", '{100, 150, 200}, -1, 0, 10);
  endtask

  // Slot 1 held off while its carrier stays
  task automatic test_held_slot();
    start_run();
    load_table();
    bench.add_carrier(100.0, 3000.0);
    bench.add_carrier(150.0, 2500.0);
    bench.add_carrier(230.0, 2000.0);
    slot_bound_case("held_slot", '{100, 150, 230}, 1, 5, 12);
  endtask

  // Quiet bins beside one strong carrier, then a weak carrier half a band away.
  // The case is fixed: bin 140 at 7,000 counts, bin 396 at 150 counts from
  // epoch 13 and 2 counts rms of noise. At the reset thresholds the weak
  // carrier is persistent in the tracking of the twelfth frame that holds it,
  // in epoch 18, so its slot applies from epoch 20.
  task automatic test_log_floor();
    int          strong_bin = 140;
    int          weak_bin = strong_bin + 256;
    int          appears = 13;
    int          last_epoch = appears + 8;
    bit          stray;
    real         strong_down;
    real         weak_down;
    logic [31:0] data;
    string       stray_epochs = "";
    string       strong_missed = "";
    string       weak_missed = "";
    string       problems = "";
    start_run();
    load_table();

    // Same noise whichever test ran before in this run
    noise_state = 32'h2545_f491;
    noise_rms = 2.0;
    bench.add_carrier(real'(strong_bin), 7000.0);
    bench.add_carrier(real'(weak_bin), 150.0, bench.sample_at(appears, 0));
    bench.resume();
    wait_sample(bench.sample_at(0, 200));
    reg_write(ADDR_CTRL, 1);

    // One slot, on the strong carrier, after twelve epochs
    wait_sample(bench.sample_at(12, 600));
    check_slots();
    for (int s = 0; s < slots; s++) $display("log_floor epoch 12: SLOT_STATUS[%0d] %08h", s, slot_seen[s]);
    if (bench.active_slots() != 1 || !bench.slot_on_bin(strong_bin))
      problems = $sformatf(" %0d active slots in epoch 12, expected one on bin %0d", bench.active_slots(), strong_bin);
    apb_read(ADDR_BLOCK_EXP, data, 1'b0);
    $display("log_floor epoch 12: BLOCK_EXP %08h, model %08h", data, 32'(model.block_exp()));
    if (data !== 32'(model.block_exp())) bench.fail($sformatf("BLOCK_EXP reads %08h, model %08h", data, 32'(model.block_exp())));
    measure_carriers = 1'b1;

    // The weak carrier's slot applies from exactly seven epochs after it appears
    for (int epoch = appears; epoch <= last_epoch; epoch++) begin
      wait_sample(bench.sample_at(epoch, 600));
      check_slots();
      stray = 1'b0;
      for (int s = 0; s < slots; s++) begin
        if (slot_seen[s][0] && int'(slot_seen[s][24:16]) != strong_bin &&
            !(int'(slot_seen[s][24:16]) == weak_bin && epoch >= appears + 7)) begin
          $display("log_floor epoch %0d: SLOT_STATUS[%0d] %08h", epoch, s, slot_seen[s]);
          stray = 1'b1;
        end
      end
      if (stray) stray_epochs = {stray_epochs, $sformatf(" %0d", epoch)};
      if (!bench.slot_on_bin(strong_bin)) strong_missed = {strong_missed, $sformatf(" %0d", epoch)};
      if (epoch >= appears + 7 && !bench.slot_on_bin(weak_bin)) weak_missed = {weak_missed, $sformatf(" %0d", epoch)};
    end
    reg_write(ADDR_CTRL, 0);
    pause_at(bench.sample_at(last_epoch + 1, 16));
    measure_carriers = 1'b0;
    if (stray_epochs != "") problems = {problems, problems == "" ? "" : ";", " slots on other bins in epochs", stray_epochs};
    if (strong_missed != "") problems = {problems, problems == "" ? "" : ";", $sformatf(" no slot on bin %0d in epochs", strong_bin), strong_missed};
    if (weak_missed != "") problems = {problems, problems == "" ? "" : ";", $sformatf(" no slot on bin %0d in epochs", weak_bin), weak_missed};

    // Both carriers over each whole epoch, the weak one 20 dB down by the last
    for (int epoch = appears; epoch <= last_epoch; epoch++) begin
      strong_down = -10.0 * $log10(bench.carrier_ratio(epoch, 0));
      weak_down = -10.0 * $log10(bench.carrier_ratio(epoch, 1));
      $display("log_floor epoch %0d: bin %0d %0.1f dB down, bin %0d %0.1f dB down", epoch, strong_bin, strong_down,
               weak_bin, weak_down);
      if (strong_down < 20.0)
        problems = {problems, problems == "" ? "" : ";", $sformatf(" bin %0d %0.1f dB down in epoch %0d", strong_bin, strong_down, epoch)};
    end
    $display("FIGURE log_floor_weak_db %0.2f", weak_down);
    if (weak_down < 20.0)
      problems = {problems, problems == "" ? "" : ";", $sformatf(" bin %0d %0.1f dB down in epoch %0d", weak_bin, weak_down, last_epoch)};
    if (problems != "") bench.fail($sformatf("log_floor:%s", problems));

    // Bins and exponents of the last processed epoch
    wait_stopped();
    compare_bins();
  endtask

  // Table writes refused until the block stops
  task automatic table_write_until_stopped();
    apb_result_t result;
    int          entry;
    int          refused = 0;
    bit          stopped_seen = 1'b0;
    forever begin
      entry = int'(shadow[ADDR_TABLE_ADDR]);
      reg_write(ADDR_TABLE_WINDOW, 32'(table_window[entry]) & 32'h0000_FFFF);
      apb_transfer(1'b1, ADDR_TABLE_TWIDDLE, {16'(table_cos[entry]), 16'(table_minus_sin[entry])}, 4'hF, 1'b0, result);
      if (!result.done) bench.fail("table write abandoned");
      if (!result.error) break;
      if (stopped_seen) bench.fail("table write refused after STOPPED rose");
      refused++;
      reg_check(ADDR_TABLE_ADDR);
      apb_read(ADDR_STATUS, status_seen, 1'b0);
      stopped_seen = status_seen[0];
    end
    shadow[ADDR_TABLE_ADDR] = 32'((entry + 1) % 256);
    reg_check(ADDR_TABLE_ADDR);
    check_status(1'b1, 1'b1, 1'b0);
    $display("table writes refused while draining: %0d", refused);
    if (refused == 0) bench.fail("no table write was refused after the disable");
  endtask

  // STATUS read while FRAME_PAIRS counts the last epoch, then a pin written while
  // the pass that this count starts is still sweeping the persistence memory
  task automatic pin_during_pass(input int epoch, input int slot, input int bin);
    int newest;
    int old_reads = 0;
    int counted_at;
    if (!model.assigned[0] || model.slot_mode[0] != MODE_AUTO)
      bench.fail("slot 0 not on an AUTO assignment, so the pass has no release sweep");
    wait_sample(bench.sample_at(epoch - 1, 4000));
    newest = model.frame_pairs();
    forever begin
      apb_read(ADDR_STATUS, status_seen, 1'b0);
      bench.check_status_value(1'b0, 1'b0, 1'b0);
      if (status_seen[31:16] == 16'(newest)) break;
      if (status_seen[31:16] != 16'(newest - 1))
        bench.fail($sformatf("FRAME_PAIRS reads %0d while counting from %0d to %0d", status_seen[31:16], newest - 1, newest));
      old_reads++;
      if (accepted_count > bench.sample_at(epoch, 1000)) bench.fail("FRAME_PAIRS did not count the tracking of the last epoch");
    end
    if (accepted_count < bench.sample_at(epoch, 0)) bench.fail("FRAME_PAIRS counted the last epoch before its next one began");
    counted_at = accepted_count % EPOCH;
    reg_write(bench.slot_ctrl_address(slot), bench.slot_value(MODE_PIN, bin));
    $display("FRAME_PAIRS read %0d times before it counted, by position %0d; SLOT_CTRL[%0d] written by position %0d",
             old_reads, counted_at, slot, accepted_count % EPOCH);
  endtask

  task automatic test_registers();
    logic [31:0]  data;
    logic [31:0]  value;
    logic [3:0]   strobe;
    logic [11:0]  address;
    logic [11:0]  read_write [$];
    logic [11:0]  unmapped [$];
    start_run();

    // A pin before the table, with the engine disabled
    reg_write(bench.slot_ctrl_address(1), bench.slot_value(MODE_PIN, 50));
    check_status(1'b1, 1'b1, 1'b1);
    load_table();
    check_table();

    // Twiddle writes need every strobe
    reg_write(ADDR_TABLE_ADDR, 5);
    reg_write(ADDR_TABLE_WINDOW, 32'h0000_1234);
    apb_write(ADDR_TABLE_TWIDDLE, 32'hDEAD_BEEF, 4'b0111, 1'b1);
    apb_write(ADDR_TABLE_TWIDDLE, 32'hDEAD_BEEF, 4'b0000, 1'b1);
    reg_check(ADDR_TABLE_ADDR);
    table_entry_check(5);
    reg_write(ADDR_TABLE_ADDR, 255);
    table_entry_check(255);
    reg_check(ADDR_TABLE_ADDR);

    // Read-write fields and byte strobes
    foreach (shadow[address]) read_write.push_back(address);
    foreach (read_write[k]) begin
      address = read_write[k];
      reg_write(address, 32'hFFFF_FFFF);
      reg_check(address);
      reg_write(address, 32'h0000_0000);
      reg_check(address);
      for (int trial = 0; trial < 6; trial++) begin
        value = $urandom;
        strobe = 4'($urandom);
        reg_write(address, value, strobe);
        reg_check(address);
      end
    end
    reg_write(ADDR_CTRL, 0);

    // Address bits 1:0 are ignored
    apb_read(ADDR_ID | 12'h3, data, 1'b0);
    if (data !== ID_VALUE) bench.fail($sformatf("ID at offset 3 reads %08h", data));
    reg_write(ADDR_DETECT_THRESHOLD | 12'h2, 32'h0000_0031);
    reg_check(ADDR_DETECT_THRESHOLD);

    // Read-only registers
    apb_write(ADDR_ID, 32'h0, 4'hF, 1'b1);
    apb_write(ADDR_BIN_DATA, 32'hFFFF_FFFF, 4'hF, 1'b1);
    apb_write(ADDR_BLOCK_EXP, 32'hFFFF_FFFF, 4'hF, 1'b1);
    for (int s = 0; s < slots; s++) apb_write(bench.slot_status_address(s), 32'h01FF_0003, 4'hF, 1'b1);
    status_clear(32'hFFFF_FFFF, 4'hF);

    // Unmapped addresses
    unmapped = '{12'h030, 12'h034, 12'h038, 12'h03C, 12'h080, 12'h0FC, 12'h100, 12'h7FC, 12'hFFC};
    for (int s = slots; s < 8; s++) begin
      unmapped.push_back(bench.slot_ctrl_address(s));
      unmapped.push_back(bench.slot_status_address(s));
    end
    for (int k = 0; k < 4; k++) unmapped.push_back(12'h080 + 12'($urandom_range(12'hF7F)) & 12'hFFC);
    foreach (unmapped[k]) begin
      apb_read(unmapped[k], data, 1'b1);
      apb_write(unmapped[k], 32'hFFFF_FFFF, 4'hF, 1'b1);
    end
    check_registers();
    check_status(1'b1, 1'b1, 1'b1);

    // Bin address wraps
    reg_write(ADDR_BIN_ADDR, 510);
    bin_check(510);
    bin_check(511);
    bin_check(0);
    reg_check(ADDR_BIN_ADDR);

    // Configuration for traffic
    reg_write(ADDR_DETECT_THRESHOLD, DETECT_RESET);
    reg_write(ADDR_PERSIST_THRESHOLD, 2);
    reg_write(ADDR_STEP, bench.uniform_step(STEP_RESET));
    for (int s = 0; s < slots; s++) reg_write(bench.slot_ctrl_address(s), bench.slot_value(s == 1 ? MODE_PIN : MODE_AUTO, s == 1 ? 50 : 0));
    noise_amplitude = 40;
    bench.add_carrier(50.0, 2500.0);
    bench.add_carrier(300.0, 1500.0);
    bench.add_carrier(303.0, 900.0, bench.sample_at(5, 0));
    bench.resume();

    // The pin waits for a pass
    wait_sample(2000);
    check_slots();
    if (bench.active_slots() != 0) bench.fail("slot active before any pass");
    cadence_error_checks();
    wait_sample(3800);
    reg_write(ADDR_CTRL, 1);

    // Table and bins while the engine runs
    wait_sample(bench.sample_at(1, 600));
    check_status(1'b1, 1'b0, 1'b1);
    apb_write(ADDR_TABLE_TWIDDLE, 32'h1234_5678, 4'hF, 1'b1);
    reg_check(ADDR_TABLE_ADDR);
    apb_read(ADDR_TABLE_TWIDDLE, data, 1'b1);
    reg_check(ADDR_TABLE_ADDR);
    reg_check(ADDR_TABLE_WINDOW);
    apb_read(ADDR_BIN_DATA, data, 1'b1);
    reg_check(ADDR_BIN_ADDR);

    // Table writes while the engine drains and the seed reads are pending
    wait_sample(bench.sample_at(1, 3800));
    reg_write(ADDR_CTRL, 0);
    if (slots >= 3) reg_write(bench.slot_ctrl_address(2), bench.slot_value(MODE_PIN, 300));
    table_write_until_stopped();
    if (accepted_count < bench.sample_at(2, 1)) bench.fail("block stopped before the pass of the next epoch");
    pause_at(accepted_count);
    wait_stopped();
    compare_bins();
    check_slots();
    bench.resume();
    wait_sample(bench.sample_at(2, 3800));
    reg_write(ADDR_CTRL, 1);

    // Pinned slots, then a step change while they run
    wait_sample(bench.sample_at(3, 1500));
    check_slots();
    if (slot_seen[1] !== (bench.slot_value(0, 50) | 32'h3)) bench.fail($sformatf("SLOT_STATUS[1] reads %08h", slot_seen[1]));
    if (slots >= 3 && slot_seen[2] !== (bench.slot_value(0, 300) | 32'h3)) bench.fail($sformatf("SLOT_STATUS[2] reads %08h", slot_seen[2]));
    pause_at(bench.sample_at(3, 2000));
    repeat (20) @(negedge clk);
    reg_write(ADDR_STEP, bench.uniform_step(5) ^ 32'h0000_0A30);
    repeat (16) @(negedge clk);
    bench.resume();

    // Hold-off, auto and a pin next to an auto slot's carrier
    wait_sample(bench.sample_at(3, 3800));
    reg_write(bench.slot_ctrl_address(1), bench.slot_value(MODE_HOLD_OFF + 1, 50));
    if (slots >= 3) reg_write(bench.slot_ctrl_address(2), bench.slot_value(MODE_AUTO, 0));
    for (int epoch = 4; epoch < 9; epoch++) begin
      if (epoch == 6) pin_during_pass(epoch, 1, 420);
      wait_sample(bench.sample_at(epoch, 600));
      check_slots();
      check_status(1'b1, 1'b0, 1'b1);
      if (epoch == 5 && slots >= 4) begin
        wait_sample(bench.sample_at(epoch, 3800));
        reg_write(bench.slot_ctrl_address(3), bench.slot_value(MODE_PIN, 301));
      end
      if (epoch == 7 && slot_seen[1][0]) bench.fail("slot 1 pinned by the pass that was running when SLOT_CTRL[1] was written");
      if (epoch == 8 && slot_seen[1] !== (bench.slot_value(0, 420) | 32'h3))
        bench.fail($sformatf("SLOT_STATUS[1] reads %08h, the pin written during the last pass not taken by this one", slot_seen[1]));
    end
    reg_write(ADDR_CTRL, 0);
    pause_at(bench.sample_at(9, 10));
    wait_stopped();
    compare_bins();
    check_status(1'b1, 1'b1, 1'b1);

    // Refused table writes left the table as it was
    check_table();
  endtask

  // Resets
  task automatic apb_reset_during_traffic();
    apb_result_t result;
    logic [31:0] window = shadow[ADDR_TABLE_WINDOW];
    logic [31:0] attempted = window;
    logic [31:0] data;
    reset_asserted = 1'b0;
    fork
      begin
        #(real'($urandom_range(600, 100)) + 0.3);
        bench.apb_reset_assert();
      end
    join_none
    while (!reset_asserted) begin
      attempted = $urandom & 32'h0000_FFFF;
      apb_transfer(1'b1, ADDR_TABLE_WINDOW, attempted, 4'hF, 1'b0, result);
      if (result.done && !result.error) window = attempted;
      if (result.done && result.error) bench.fail("TABLE_WINDOW write refused");
      apb_transfer(1'b0, ADDR_DETECT_THRESHOLD, '0, 4'h0, 1'b0, result);
      if (result.done && (result.error || result.data !== shadow[ADDR_DETECT_THRESHOLD])) bench.fail("DETECT_THRESHOLD read wrong during traffic");
    end

    // No access is taken while presetn is low
    @(negedge pclk);
    apb_paddr = ADDR_ID;
    apb_pwrite = 1'b0;
    apb_psel = 1'b1;
    @(negedge pclk);
    apb_penable = 1'b1;
    repeat (2) @(negedge pclk);
    bench.apb_idle();
    wait_until(reset_assert_time + RESET_LENGTH + real'($urandom_range(60)));
    presetn = 1'b1;
    apb_transfer(1'b0, ADDR_TABLE_WINDOW, '0, 4'h0, 1'b1, result);
    if (!result.done || result.error) bench.fail("first access after presetn did not complete normally");
    if (result.data !== window && result.data !== attempted) bench.fail($sformatf("TABLE_WINDOW reads %08h after presetn", result.data));
    shadow[ADDR_TABLE_WINDOW] = result.data;
    check_registers();
  endtask

  task automatic core_reset_during_traffic();
    apb_result_t result;
    reset_asserted = 1'b0;
    fork
      begin
        #(real'($urandom_range(600, 100)) + 0.7);
        bench.core_reset_assert();
        junk_in_reset = 1'b1;
      end
    join_none

    // Accesses that begin three pclk cycles into the reset are refused
    forever begin
      real started = $realtime;
      apb_transfer(1'b0, ADDR_DETECT_THRESHOLD, '0, 4'h0, 1'b0, result);
      if (!result.done) bench.fail("read abandoned without presetn");
      if (!reset_asserted && (result.error || result.data !== 32'd40)) bench.fail("DETECT_THRESHOLD read wrong before the core reset");
      if (reset_asserted && started > reset_assert_time + 3.0 * PCLK_PERIOD && !result.error)
        bench.fail("access accepted while the core was in reset");
      if (reset_asserted && !result.error && result.data !== 32'd40) bench.fail("read returned neither its data nor PSLVERR");
      apb_transfer(1'b1, ADDR_TABLE_WINDOW, $urandom, 4'hF, 1'b0, result);
      if (reset_asserted && started > reset_assert_time + 3.0 * PCLK_PERIOD && !result.error)
        bench.fail("write accepted while the core was in reset");
      if (!reset_asserted && result.error) bench.fail("write refused before the core reset");
      if (reset_asserted && $realtime > reset_assert_time + 6.0 * PCLK_PERIOD) break;
    end
    wait_until(reset_assert_time + RESET_LENGTH + real'($urandom_range(80)));
    junk_in_reset = 1'b0;
    core_reset_release();

    // First access after rst_n rises: refused with no effect, or done
    apb_transfer(1'b1, ADDR_DETECT_THRESHOLD, 32'd77, 4'hF, 1'b1, result);
    wait (core_ready);
    if (!result.error) bench.shadow_write(ADDR_DETECT_THRESHOLD, 32'd77, 4'hF);
    repeat (5) @(negedge pclk);
    check_reset_values(1'b1);
    compare_bins();
  endtask

  // One access per assertion time, with the reset at its minimum length
  task automatic reset_sweep(input bit core, input bit write);
    apb_result_t result;
    apb_result_t first;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [11:0] target;
    real         offset;
    real         completed_at;
    for (int point = 0; point < 50; point++) begin
      offset = 0.5 + 3.0 * real'(point);
      target = core ? (write ? ADDR_DETECT_THRESHOLD : ADDR_PERSIST_THRESHOLD)
                    : (write ? ADDR_STEP : ADDR_DETECT_THRESHOLD);
      if (core && !write) reg_write(ADDR_PERSIST_THRESHOLD, 32'h33);
      if (!core && !write) reg_write(ADDR_DETECT_THRESHOLD, 32'hA5);
      old_value = shadow[target];
      new_value = write ? (~old_value & bench.write_mask(target)) : old_value;
      reset_asserted = 1'b0;
      @(negedge pclk);
      fork
        begin
          @(negedge pclk);
          #(offset);
          if (core) bench.core_reset_assert();
          else bench.apb_reset_assert();
        end
      join_none
      apb_transfer(write, target, new_value, 4'hF, 1'b0, result);
      completed_at = $realtime - PCLK_PERIOD / 2.0;
      wait (reset_asserted);
      wait_until(reset_assert_time + RESET_LENGTH);
      if (point == 49 && (!result.done || reset_assert_time < completed_at))
        bench.fail("the last assertion time of the sweep falls inside the access");

      if (core) begin
        if (!result.done) bench.fail("access abandoned by a core reset");
        if (!write && !result.error && result.data !== old_value)
          bench.fail($sformatf("read during core reset returned %08h", result.data));
        core_reset_release();
        apb_transfer(1'b1, ADDR_PERSIST_THRESHOLD, 32'h22, 4'hF, 1'b1, first);
        if (!first.done) bench.fail("first access after rst_n abandoned");
        wait (core_ready);
        if (!first.error) bench.shadow_write(ADDR_PERSIST_THRESHOLD, 32'h22, 4'hF);
        repeat (3) @(negedge pclk);
        check_reset_values(1'b0);
      end else begin
        if (result.done && result.error) bench.fail($sformatf("access to %03h refused around presetn", target));
        if (!write && result.done && result.data !== old_value)
          bench.fail($sformatf("read around presetn returned %08h", result.data));
        presetn = 1'b1;
        apb_transfer(1'b0, target, '0, 4'h0, 1'b1, first);
        if (!first.done || first.error) bench.fail("first access after presetn did not complete normally");
        if (first.data !== old_value && first.data !== new_value)
          bench.fail($sformatf("register %03h reads %08h after presetn, neither %08h nor %08h", target, first.data, old_value, new_value));
        shadow[target] = first.data;
        bench.mirror(target);
        check_registers();
      end
    end
  endtask

  // Both resets at their minimum length from a busy state
  task automatic both_resets(input int round);
    apb_result_t result;
    int          count = int'($urandom_range(6000, 1000));
    int          start;
    reg_write(ADDR_DETECT_THRESHOLD, $urandom);
    reg_write(ADDR_PERSIST_THRESHOLD, $urandom);
    reg_write(ADDR_STEP, $urandom);
    reg_write(ADDR_BIN_ADDR, $urandom);
    reg_write(ADDR_TABLE_ADDR, $urandom);
    reg_write(ADDR_TABLE_WINDOW, $urandom);
    for (int s = 0; s < slots; s++) reg_write(bench.slot_ctrl_address(s), $urandom);
    reg_write(ADDR_CTRL, 1);
    passthrough_first = NEVER;
    gap_extra_max = int'($urandom_range(2));
    start = accepted_count;
    bench.resume();
    wait_sample(start + count / 2);
    drop_requests = 1;
    wait_sample(start + count);
    reset_asserted = 1'b0;
    fork
      begin
        #(real'($urandom_range(150)) + 0.9);
        bench.core_reset_assert();
        bench.apb_reset_assert();
        #(RESET_LENGTH);
        presetn = 1'b1;
        core_reset_release();
      end
    join_none
    apb_transfer($urandom_range(1), ADDR_TABLE_WINDOW, 32'h0000_5A5A, 4'hF, 1'b0, result);
    wait (reset_asserted);
    wait (presetn);
    apb_transfer(1'b1, ADDR_DETECT_THRESHOLD, 32'd66, 4'hF, 1'b1, result);
    if (!result.done) bench.fail("first access after both resets abandoned");
    wait (core_ready);
    if (!result.error) bench.shadow_write(ADDR_DETECT_THRESHOLD, 32'd66, 4'hF);
    repeat (3) @(negedge pclk);
    gap_extra_max = 0;
    check_reset_values(1'b1);
    if (round == 0) compare_bins();
    passthrough_first = 0;
    passthrough_last = NEVER;
    bench.resume();
    wait_sample(1500);
    pause_at(1500);
  endtask

  task automatic test_resets();
    start_run();
    load_table();
    reg_write(ADDR_DETECT_THRESHOLD, 40);
    reg_write(bench.slot_ctrl_address(0), bench.slot_value(MODE_PIN, 64));
    if (slots >= 2) reg_write(bench.slot_ctrl_address(1), bench.slot_value(MODE_PIN, 200));
    noise_amplitude = 20;
    bench.add_carrier(64.0, 2500.0);
    bench.add_carrier(200.0, 2000.0);
    reg_write(ADDR_CTRL, 1);
    bench.resume();

    // The APB side alone, with slots cancelling
    wait_sample(bench.sample_at(2, 500));
    check_slots();
    if (!bench.slot_on_bin(64)) bench.fail("no slot on bin 64 before the resets");
    apb_reset_during_traffic();
    wait_sample(bench.sample_at(2, 1500));
    check_slots();

    // The core alone, with samples and APB traffic
    core_reset_during_traffic();
    passthrough_first = 0;
    passthrough_last = NEVER;
    bench.resume();
    wait_sample(2000);
    pause_at(2000);

    // Each reset across a read and a write
    reset_sweep(1'b0, 1'b1);
    reset_sweep(1'b0, 1'b0);
    reset_sweep(1'b1, 1'b1);
    reset_sweep(1'b1, 1'b0);

    for (int round = 0; round < 3; round++) both_resets(round);
  endtask

  
  // Sample driver and output checker
  initial forever begin
    @(negedge clk);
    cycle++;
    if (checks_on) bench.check_output();
    bench.drive_input();
  end

  // APB master, one transfer per request
  initial forever begin
    apb_result_t result;
    wait (requests_served != requests_made);
    result.done = 1'b0;
    result.error = 1'b0;
    result.data = '0;
    result.waits = 0;
    if (!request_immediate) @(negedge pclk);
    if (presetn === 1'b1) begin

      // Setup phase
      apb_paddr = request_address;
      apb_pwrite = request_write;
      apb_pwdata = request_write ? request_data : $urandom;
      apb_pstrb = request_write ? request_strobe : 4'h0;
      apb_pprot = 3'($urandom);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      if (request_immediate) @(posedge pclk);
      @(negedge pclk);

      // Access phase, abandoned when presetn falls
      if (presetn === 1'b1) begin
        apb_penable = 1'b1;
        forever begin
          #(PCLK_PERIOD / 2.0 - 1.0);
          if (presetn !== 1'b1 || apb_pready === 1'b1) break;
          result.waits++;
          if (result.waits > 200) bench.fail($sformatf("APB access to %03h never completed", request_address));
          @(negedge pclk);
        end
        if (presetn === 1'b1) begin
          result.done = 1'b1;
          result.error = apb_pslverr;
          result.data = apb_prdata;
          bench.check_transfer(result);
          @(negedge pclk);
        end
      end
      bench.apb_idle();
    end
    served_result = result;
    requests_served = requests_made;
  end

  // APB outputs outside transfers
  initial forever begin
    @(negedge pclk);
    #(PCLK_PERIOD / 2.0 - 1.0);
    if (checks_on) begin
      if (presetn === 1'b0) begin
        if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || apb_prdata !== '0) bench.fail("APB outputs not low while presetn is low");
      end else if ((apb_psel !== 1'b1 || apb_pwrite === 1'b1) && apb_prdata !== '0) begin
        bench.fail("apb_prdata not zero outside a read");
      end
    end
  end

  // Main
  // A run can hold several tests joined by '+' (+test=seeds+guard), each from
  // both resets, because sign-off takes at most twelve runs.
  initial begin
    string tests [$];
    string run_name = "workload";
    real   limit_us = 0.0;
    int    first = 0;
    void'($value$plusargs("test=%s", run_name));
    for (int k = 0; k <= run_name.len(); k++) begin
      if (k == run_name.len() || run_name[k] == "+") begin
        tests.push_back(run_name.substr(first, k - 1));
        first = k + 1;
      end
    end
    foreach (tests[k]) begin
      case (tests[k])
        "passthrough":   limit_us += 800.0;
        "workload":      limit_us += 2500.0;
        "fft_fullscale": limit_us += 2000.0;
        "offbin":        limit_us += 1200.0;
        "release":       limit_us += 2000.0;
        "registers":     limit_us += 2500.0;
        "cadence":       limit_us += 1200.0;
        "seeds":         limit_us += 1000.0;
        "guard":         limit_us += 1000.0;
        "taps":          limit_us += 1200.0;
        "resets":        limit_us += 3000.0;
        "carriers":      limit_us += 6000.0;
        "lone_slot":     limit_us += 1200.0;
        "five_carriers": limit_us += 1200.0;
        "held_slot":     limit_us += 1400.0;
        "log_floor":     limit_us += 2000.0;
        default:         bench.fail($sformatf("unknown test %s", tests[k]));
      endcase
    end
    fork
      begin
        #(limit_us * 1000.0 * period_ns / 8.333);
        bench.fail($sformatf("watchdog: test %s still running after %0.0f us", run_name, limit_us));
      end
    join_none

    foreach (tests[k]) begin
      case (tests[k])
        "passthrough":   test_passthrough();
        "workload":      test_workload();
        "fft_fullscale": test_fft_fullscale();
        "offbin":        test_offbin();
        "release":       test_release();
        "registers":     test_registers();
        "cadence":       test_cadence();
        "seeds":         test_seeds();
        "guard":         test_guard();
        "taps":          test_taps();
        "carriers":      test_carriers();
        "lone_slot":     test_lone_slot();
        "five_carriers": test_five_carriers();
        "held_slot":     test_held_slot();
        "log_floor":     test_log_floor();
        default:         test_resets();
      endcase
      pause_at(accepted_count);
    end
    if (latency_seen < 0) bench.fail("no sample came out");
    $display("FIGURE slots %0d", slots);
    $display("FIGURE latency_cycles %0d", latency_seen);
    if (term_age_max >= 0) $display("FIGURE term_age_max %0d", term_age_max);
    $display("BENCH PASS");
    $finish;
  end

endmodule
