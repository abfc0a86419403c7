// FFT engine. A frame is loaded from its capture buffer through the window
// into bank pair P in bit-reversed order, transformed by nine radix-2 stages
// at one butterfly per cycle with a block-floating-point shift before each
// stage, and read out of pair Q as one log power per bin. A single complex
// multiplier of three real products serves the window, the twiddles and the
// power, and the load of frame B takes the cycles that the readout of frame A
// leaves free. The engine owns the window and twiddle table and serves seed
// reads and register accesses in the cycles in which it does not read it.
// Every bank and the table take their pins from registers of their own.
module fft_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [1:0]  frame_ready,
  output logic        load_enable,
  output logic        load_buffer,
  output logic [8:0]  load_address,
  input  logic [31:0] load_data,

  output logic        bin_valid,
  output logic [8:0]  bin_index,
  output logic [7:0]  bin_power,
  output logic        bin_frame,

  output logic        busy,
  output logic        saturated,
  output logic [4:0]  exponent_a,
  output logic [4:0]  exponent_b,

  input  logic        seed_request,
  input  logic [7:0]  seed_address,
  output logic        seed_grant,
  input  logic        table_request,
  input  logic        table_write,
  input  logic [7:0]  table_address,
  input  logic [47:0] table_wdata,
  output logic        table_done,
  output logic [47:0] table_rdata,

  output logic [3:0]  bank_read_enable,
  output logic [7:0]  bank_read_address  [4],
  input  logic [31:0] bank_rdata         [4],
  output logic [3:0]  bank_write_enable,
  output logic [7:0]  bank_write_address [4],
  output logic [31:0] bank_wdata         [4],

  output logic        wtab_enable,
  output logic        wtab_write,
  output logic [7:0]  wtab_address,
  output logic [47:0] wtab_wdata,
  input  logic [47:0] wtab_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    LOAD_A,
    STAGES_A,
    READOUT_A,
    STAGES_B,
    READOUT_B
  } phase_t;

  // Bank enables, pair P is fft0 and fft2, pair Q is fft1 and fft3
  localparam logic [3:0] PAIR_P       = 4'b0101;
  localparam logic [3:0] PAIR_Q       = 4'b1010;
  localparam logic [3:0] PAIR_P_EVEN  = 4'b0001;
  localparam logic [3:0] PAIR_P_ODD   = 4'b0100;
  localparam logic [3:0] PAIR_Q_EVEN  = 4'b0010;
  localparam logic [3:0] PAIR_Q_ODD   = 4'b1000;

  // Words of the two butterfly operands in the even and odd bank, and
  // whether operand a (index i0) lies in the odd bank
  function automatic logic [16:0] butterfly_words(input logic [7:0] count,
                                                  input logic [3:0] stage_number);
    logic [7:0] word_a;
    logic [7:0] word_b;
    logic       a_odd;
    for (int bit_position = 1; bit_position < 9; bit_position++) begin
      if (bit_position < int'(stage_number)) begin
        word_a[bit_position-1] = count[bit_position];
      end else if (bit_position == int'(stage_number)) begin
        word_a[bit_position-1] = 1'b0;
      end else begin
        word_a[bit_position-1] = count[bit_position-1];
      end
    end
    word_b = word_a | 8'((9'd1 << stage_number) >> 1);
    a_odd  = ^count;
    if (a_odd) begin
      return {a_odd, word_b, word_a};
    end
    return {a_odd, word_a, word_b};
  endfunction

  function automatic logic [7:0] bit_reverse(input logic [7:0] value);
    logic [7:0] reversed;
    for (int bit_position = 0; bit_position < 8; bit_position++) begin
      reversed[bit_position] = value[7-bit_position];
    end
    return reversed;
  endfunction

  // Shift that brings a part within -8192 to 8191
  function automatic logic [1:0] part_range(input logic [2:0] sign_bits);
    if (sign_bits == 3'b000 || sign_bits == 3'b111) begin
      return 2'd0;
    end
    if (sign_bits[2] == sign_bits[1]) begin
      return 2'd1;
    end
    return 2'd2;
  endfunction

  function automatic logic [1:0] word_range(input logic [2:0] real_sign_bits,
                                            input logic [2:0] imag_sign_bits);
    logic [1:0] real_range;
    logic [1:0] imag_range;
    real_range = part_range(real_sign_bits);
    imag_range = part_range(imag_sign_bits);
    return (real_range > imag_range) ? real_range : imag_range;
  endfunction

  // Stage input shift, rounding half up
  function automatic logic signed [15:0] shift_round(input logic signed [15:0] value,
                                                     input logic [1:0]         shift_count);
    logic signed [16:0] rounding;
    rounding = 17'sd0;
    if (shift_count == 2'd1) begin
      rounding = 17'sd1;
    end else if (shift_count == 2'd2) begin
      rounding = 17'sd2;
    end
    return 16'((17'(value) + rounding) >>> shift_count);
  endfunction

  // An 18-bit sum fits 16 bits when its top three bits are equal
  function automatic logic overflows(input logic [2:0] top_bits);
    return top_bits != 3'b000 && top_bits != 3'b111;
  endfunction

  function automatic logic [15:0] saturate(input logic [17:0] value);
    if (overflows(value[17:15])) begin
      return {value[17], {15{!value[17]}}};
    end
    return value[15:0];
  endfunction

  // Log power in eighths of an octave, 0 at 2^10 and clamped at 255. The
  // power is shifted left until its leading one reaches bit 31.
  // Powers below 32 read as 32. The rounding of the nine stages leaves a few
  // LSB in bins away from a strong carrier, and without the floor the step
  // from 0 to 1 LSB alone passes the detection threshold at a high exponent.
  function automatic logic [7:0] log_power(input logic [31:0] power,
                                           input logic [4:0]  exponent);
    logic [31:0] normalized;
    logic [4:0]  leading_zeros;
    logic [6:0]  octave;
    normalized = power;
    if (power[31:5] == '0) begin
      normalized = 32'd32;
    end
    leading_zeros[4] = normalized[31:16] == '0;
    if (leading_zeros[4]) begin
      normalized = normalized << 16;
    end
    leading_zeros[3] = normalized[31:24] == '0;
    if (leading_zeros[3]) begin
      normalized = normalized << 8;
    end
    leading_zeros[2] = normalized[31:28] == '0;
    if (leading_zeros[2]) begin
      normalized = normalized << 4;
    end
    leading_zeros[1] = normalized[31:30] == '0;
    if (leading_zeros[1]) begin
      normalized = normalized << 2;
    end
    leading_zeros[0] = !normalized[31];
    if (leading_zeros[0]) begin
      normalized = normalized << 1;
    end
    octave = 7'(5'd31 - leading_zeros) + {1'b0, exponent, 1'b0};
    if (octave < 7'd10) begin
      return 8'd0;
    end
    if (octave >= 7'd42) begin
      return 8'd255;
    end
    return {5'(octave - 7'd10), normalized[30:28]};
  endfunction

  // Full adder on three words, sums low and carries high
  function automatic logic [63:0] carry_save(input logic [31:0] a,
                                             input logic [31:0] b,
                                             input logic [31:0] c);
    return {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  // Five words to a carry-save pair. The fifth goes in last, since it is a
  // constant or a rounding term.
  function automatic logic [63:0] compress(input logic [31:0] a,
                                           input logic [31:0] b,
                                           input logic [31:0] c,
                                           input logic [31:0] d,
                                           input logic [31:0] e);
    logic [63:0] first;
    logic [63:0] second;
    first  = carry_save(a, b, c);
    second = carry_save(first[31:0], first[63:32], d);
    return carry_save(second[31:0], second[63:32], e);
  endfunction

  // Radix-4 Booth rows of x * y, reduced to two words whose sum is the
  // product modulo 2^32. Each row carries its sign as an inverted top bit,
  // and the last row takes back the 2^17 that this adds to every row. The +1
  // of a negated row rides in the free low bits of the next row.
  function automatic logic [63:0] booth_product(input logic [15:0] x,
                                                input logic [16:0] y);
    logic [31:0] rows [9];
    logic [2:0]  window;
    logic [17:0] chosen;
    logic [17:0] signed_row;
    logic        negative;
    logic        last_negative;
    logic [31:0] correction;
    logic [63:0] level_1 [3];
    logic [63:0] level_2 [2];
    logic [63:0] level_3;
    logic [63:0] level_4;

    correction    = '0;
    last_negative = 1'b0;
    for (int j = 0; j < 8; j++) begin
      window = {x[2*j+1], x[2*j], (j == 0) ? 1'b0 : x[2*j-1]};
      case (window)
        3'b001, 3'b010, 3'b101, 3'b110: chosen = {y[16], y};
        3'b011, 3'b100:                 chosen = {y, 1'b0};
        default:                        chosen = '0;
      endcase
      negative   = window[2];
      signed_row = chosen ^ {18{negative}};
      rows[j]    = 32'({~signed_row[17], signed_row[16:0]}) << (2 * j);
      if (j > 0) begin
        rows[j][2*j-2] = last_negative;
      end
      correction    = correction - (32'd1 << (17 + 2 * j));
      last_negative = negative;
    end
    rows[8]     = correction;
    rows[8][14] = last_negative;

    level_1[0] = carry_save(rows[0], rows[1], rows[2]);
    level_1[1] = carry_save(rows[3], rows[4], rows[5]);
    level_1[2] = carry_save(rows[6], rows[7], rows[8]);
    level_2[0] = carry_save(level_1[0][31:0], level_1[0][63:32], level_1[1][31:0]);
    level_2[1] = carry_save(level_1[1][63:32], level_1[2][31:0], level_1[2][63:32]);
    level_3    = carry_save(level_2[0][31:0], level_2[0][63:32], level_2[1][31:0]);
    level_4    = carry_save(level_3[31:0], level_3[63:32], level_2[1][63:32]);
    return level_4;
  endfunction

  // Control state
  phase_t      phase;
  logic        frame_a_due;
  logic        frame_b_due;
  logic        frame_b_loaded;
  logic        load_run;
  logic        butterfly_run;
  logic        readout_run;
  logic        readout_wait;
  logic [8:0]  load_count;
  logic [7:0]  butterfly_count;
  logic [8:0]  readout_count;
  logic [8:0]  write_count;
  logic [3:0]  stage;
  logic [1:0]  shift;
  logic [1:0]  next_shift;
  logic [4:0]  block_exponent;
  logic [9:1]  load_pipe;
  logic [9:1]  butterfly_pipe;
  logic [8:1]  readout_pipe;
  logic [3:0]  write_select;
  logic        write_copying;

  logic        drained;
  logic        last_stage;
  logic        start_load_a;
  logic        start_load_b;
  logic        start_stage;
  logic        start_readout;
  logic [3:0]  next_stage;
  logic        load_issue;
  logic        butterfly_issue;
  logic        readout_issue;

  // Clock gates
  logic        engine_clk;
  logic        table_clk;
  logic        copy_clk;
  logic        pair_p_clk;
  logic        pair_q_clk;
  logic        table_capture;
  logic        copy_capture;
  logic        pair_p_capture;
  logic        pair_q_capture;

  assign busy = (phase != IDLE) || frame_a_due || frame_b_due;

  clock_gate u_engine_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  clock_gate u_table_gate (
    .clk         (clk),
    .enable      (table_capture),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (copy_capture),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  clock_gate u_pair_p_gate (
    .clk         (clk),
    .enable      (pair_p_capture),
    .test_enable (scan_en),
    .gated_clk   (pair_p_clk)
  );

  clock_gate u_pair_q_gate (
    .clk         (clk),
    .enable      (pair_q_capture),
    .test_enable (scan_en),
    .gated_clk   (pair_q_clk)
  );

  // Sequencing
  assign drained = !load_run && !butterfly_run && !readout_run
                && load_pipe == '0 && butterfly_pipe == '0 && readout_pipe == '0
                && write_select == '0 && !write_copying && !bin_valid;

  assign last_stage    = stage == 4'd8;
  assign start_load_a  = phase == IDLE && frame_a_due;
  assign start_load_b  = phase == READOUT_A && frame_b_due && !load_run && !frame_b_loaded;
  assign start_readout = drained && last_stage && (phase == STAGES_A || phase == STAGES_B);
  assign start_stage   = drained && (phase == LOAD_A
                                  || (phase == READOUT_A && frame_b_loaded)
                                  || (!last_stage && (phase == STAGES_A || phase == STAGES_B)));
  assign next_stage    = (phase == STAGES_A || phase == STAGES_B) ? stage + 4'd1 : 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase       <= IDLE;
      frame_a_due <= 1'b0;
      frame_b_due <= 1'b0;
    end else begin
      if (frame_ready[0]) begin
        frame_a_due <= 1'b1;
      end else if (start_load_a) begin
        frame_a_due <= 1'b0;
      end

      if (frame_ready[1]) begin
        frame_b_due <= 1'b1;
      end else if (start_load_b) begin
        frame_b_due <= 1'b0;
      end

      case (phase)
        IDLE: begin
          if (start_load_a) begin
            phase <= LOAD_A;
          end
        end
        LOAD_A: begin
          if (drained) begin
            phase <= STAGES_A;
          end
        end
        STAGES_A: begin
          if (start_readout) begin
            phase <= READOUT_A;
          end
        end
        READOUT_A: begin
          if (start_stage) begin
            phase <= STAGES_B;
          end
        end
        STAGES_B: begin
          if (start_readout) begin
            phase <= READOUT_B;
          end
        end
        READOUT_B: begin
          if (drained) begin
            phase <= IDLE;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // Issue, the readout takes every second cycle and the load the others
  assign butterfly_issue = butterfly_run;
  assign readout_issue   = readout_run && !readout_wait;
  assign load_issue      = load_run && !readout_issue;

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_b_loaded  <= 1'b0;
      load_run        <= 1'b0;
      load_buffer     <= 1'b0;
      load_count      <= '0;
      butterfly_run   <= 1'b0;
      butterfly_count <= '0;
      stage           <= '0;
      shift           <= '0;
      block_exponent  <= '0;
      exponent_a      <= '0;
      exponent_b      <= '0;
      readout_run     <= 1'b0;
      readout_wait    <= 1'b0;
      readout_count   <= '0;
      load_pipe       <= '0;
      butterfly_pipe  <= '0;
      readout_pipe    <= '0;
    end else begin
      if (start_load_a || start_load_b) begin
        load_run    <= 1'b1;
        load_buffer <= start_load_b;
        load_count  <= '0;
      end else if (load_issue) begin
        load_count <= load_count + 9'd1;
        if (load_count == 9'd511) begin
          load_run <= 1'b0;
        end
      end

      if (load_issue && load_count == 9'd511 && load_buffer) begin
        frame_b_loaded <= 1'b1;
      end else if (start_stage) begin
        frame_b_loaded <= 1'b0;
      end

      if (start_stage) begin
        butterfly_run   <= 1'b1;
        butterfly_count <= '0;
        stage           <= next_stage;
        shift           <= next_shift;
        block_exponent  <= (next_stage == 4'd0 ? 5'd0 : block_exponent) + 5'(next_shift);
      end else if (butterfly_issue) begin
        butterfly_count <= butterfly_count + 8'd1;
        if (butterfly_count == 8'd255) begin
          butterfly_run <= 1'b0;
        end
      end

      if (start_readout && phase == STAGES_A) begin
        exponent_a <= block_exponent;
      end
      if (start_readout && phase == STAGES_B) begin
        exponent_b <= block_exponent;
      end

      if (start_readout) begin
        readout_run   <= 1'b1;
        readout_count <= '0;
      end else if (readout_issue) begin
        readout_count <= readout_count + 9'd1;
        if (readout_count == 9'd511) begin
          readout_run <= 1'b0;
        end
      end
      readout_wait <= readout_issue;

      load_pipe      <= {load_pipe[8:1], load_issue};
      butterfly_pipe <= {butterfly_pipe[8:1], butterfly_issue};
      readout_pipe   <= {readout_pipe[7:1], readout_issue};
    end
  end

  // Bank and table reads
  logic [16:0] issue_words;
  logic [7:0]  twiddle_index;
  logic [7:0]  window_index;
  logic [3:0]  read_select;
  logic        pair_p_read;
  logic        pair_q_read;
  logic        table_read;
  logic [7:0]  table_read_address;
  logic [7:0]  read_address_even;
  logic [7:0]  read_address_odd;
  logic        a_odd_bank [1:4];

  assign issue_words   = butterfly_words(butterfly_count, stage);
  assign twiddle_index = butterfly_count << (4'd8 - stage);
  assign window_index  = load_count[8] ? ~load_count[7:0] : load_count[7:0];

  // The table is read one cycle ahead of the banks, because its data passes
  // through one more register.
  assign table_read         = butterfly_issue || load_issue;
  assign table_read_address = butterfly_run ? twiddle_index : window_index;

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_select    <= '0;
      load_enable    <= 1'b0;
      pair_p_read    <= 1'b0;
      pair_q_read    <= 1'b0;
      pair_p_capture <= 1'b0;
      pair_q_capture <= 1'b0;
    end else begin
      if (butterfly_issue) begin
        read_select <= stage[0] ? PAIR_Q : PAIR_P;
      end else if (readout_issue) begin
        read_select <= ^readout_count ? PAIR_Q_ODD : PAIR_Q_EVEN;
      end else begin
        read_select <= '0;
      end
      load_enable    <= load_issue;
      pair_p_read    <= (read_select & PAIR_P) != '0;
      pair_q_read    <= (read_select & PAIR_Q) != '0;
      pair_p_capture <= pair_p_read;
      pair_q_capture <= pair_q_read;
    end
  end

  always_ff @(posedge engine_clk) begin
    read_address_even  <= butterfly_run ? issue_words[15:8] : readout_count[8:1];
    read_address_odd   <= butterfly_run ? issue_words[7:0] : readout_count[8:1];
    a_odd_bank[1]      <= butterfly_run ? issue_words[16] : ^readout_count;
    a_odd_bank[2]      <= a_odd_bank[1];
    a_odd_bank[3]      <= a_odd_bank[2];
    a_odd_bank[4]      <= a_odd_bank[3];
    load_address       <= load_count;
  end

  // Macro output registers
  logic [31:0] pair_p_even_word;
  logic [31:0] pair_p_odd_word;
  logic [31:0] pair_q_even_word;
  logic [31:0] pair_q_odd_word;
  logic [47:0] table_word;
  logic [47:0] weight_copy;
  logic [47:0] port_copy;

  always_ff @(posedge pair_p_clk) begin
    pair_p_even_word <= bank_rdata[0];
    pair_p_odd_word  <= bank_rdata[2];
  end

  always_ff @(posedge pair_q_clk) begin
    pair_q_even_word <= bank_rdata[1];
    pair_q_odd_word  <= bank_rdata[3];
  end

  // The table's output register feeds only the two copies, so it can sit
  // beside the table. The weight copy goes to the multipliers in the frame
  // band and the port copy to the registers and the allocator in the slot
  // band. A single copy with both loads was placed between them, and its nets
  // ran the length of the frame band. Keep stops synthesis from merging the
  // equal copies.
  always_ff @(posedge table_clk) begin
    table_word <= wtab_rdata;
  end

  (* keep *)
  always_ff @(posedge copy_clk) begin
    weight_copy <= table_word;
  end

  (* keep *)
  always_ff @(posedge copy_clk) begin
    port_copy <= table_word;
  end

  // Operand select and shift
  logic               pair_q_select;
  logic [31:0]        even_word;
  logic [31:0]        odd_word;
  logic [31:0]        a_word;
  logic [31:0]        b_word;
  logic [31:0]        operand_word;
  logic [1:0]         operand_shift;
  logic signed [15:0] operand_real;
  logic signed [15:0] operand_imag;
  logic signed [14:0] a_shifted_real;
  logic signed [14:0] a_shifted_imag;
  logic signed [15:0] weight_cos_next;
  logic signed [15:0] weight_sin_next;

  assign pair_q_select = readout_pipe[4] || stage[0];
  assign even_word     = pair_q_select ? pair_q_even_word : pair_p_even_word;
  assign odd_word      = pair_q_select ? pair_q_odd_word : pair_p_odd_word;
  assign a_word        = a_odd_bank[4] ? odd_word : even_word;
  assign b_word        = a_odd_bank[4] ? even_word : odd_word;

  always_comb begin
    if (butterfly_pipe[4]) begin
      operand_word = b_word;
    end else if (readout_pipe[4]) begin
      operand_word = a_word;
    end else begin
      operand_word = load_data;
    end
  end

  assign operand_shift  = butterfly_pipe[4] ? shift : 2'd0;
  assign operand_real   = shift_round(signed'(operand_word[31:16]), operand_shift);
  assign operand_imag   = shift_round(signed'(operand_word[15:0]), operand_shift);
  assign a_shifted_real = 15'(shift_round(signed'(a_word[31:16]), shift));
  assign a_shifted_imag = 15'(shift_round(signed'(a_word[15:0]), shift));

  // The load multiplies by (c, 0). The readout multiplies the bin by
  // (v_i, v_r), whose imaginary product is v_r^2 + v_i^2.
  always_comb begin
    if (butterfly_pipe[4]) begin
      weight_cos_next = signed'(weight_copy[31:16]);
      weight_sin_next = signed'(weight_copy[15:0]);
    end else if (load_pipe[4]) begin
      weight_cos_next = signed'(weight_copy[47:32]);
      weight_sin_next = '0;
    end else begin
      weight_cos_next = signed'(a_word[15:0]);
      weight_sin_next = signed'(a_word[31:16]);
    end
  end

  // Complex multiply with three products
  // t_r = C (b_r + b_i) - b_i (C + S), t_i = C (b_r + b_i) + b_r (S - C)
  // The weights take a second register here, beside the multipliers, since
  // the table sits about 1 mm away. Products and sums wrap at 32 bits,
  // which is exact because every result used fits. The readout adds no
  // rounding constant to the imaginary sum, since that sum is the power.
  // The products stay in carry-save form until they are summed. The Booth
  // rows of each product are reduced to a pair, the pairs of the two products
  // in each sum and its rounding are compressed to one pair, and one add per
  // part follows, a step per cycle. A 16 x 17 multiply with its final add,
  // and a three-operand add of products, each missed the clock after routing.
  logic signed [15:0] multiplier_real;
  logic signed [15:0] multiplier_imag;
  logic signed [16:0] multiplier_sum;
  logic signed [15:0] weight_cos;
  logic signed [16:0] weight_difference;
  logic signed [16:0] weight_total;
  logic [63:0]        common_carry_save;
  logic [63:0]        real_carry_save;
  logic [63:0]        imag_carry_save;
  logic [63:0]        real_pair;
  logic [63:0]        imag_pair;
  logic [31:0]        real_total;
  logic signed [16:0] twiddled_real;
  logic signed [31:0] imag_sum;
  logic [31:0]        imag_rounding;
  logic signed [14:0] a_real [5:8];
  logic signed [14:0] a_imag [5:8];

  localparam logic [31:0] HALF_LSB = 32'd16384;

  // The real sum subtracts the imaginary product as its two inverted words,
  // so its constant carries the two ones that complete the negation.
  localparam logic [31:0] REAL_ROUNDING = HALF_LSB + 32'd2;

  assign imag_rounding = readout_pipe[6] ? 32'd0 : HALF_LSB;
  assign real_total    = real_pair[31:0] + real_pair[63:32];

  always_ff @(posedge engine_clk) begin
    multiplier_real   <= operand_real;
    multiplier_imag   <= operand_imag;
    multiplier_sum    <= 17'(operand_real) + 17'(operand_imag);
    weight_cos        <= weight_cos_next;
    weight_difference <= 17'(weight_sin_next) - 17'(weight_cos_next);
    weight_total      <= 17'(weight_cos_next) + 17'(weight_sin_next);
    a_real[5]         <= butterfly_pipe[4] ? a_shifted_real : 15'd0;
    a_imag[5]         <= butterfly_pipe[4] ? a_shifted_imag : 15'd0;

    common_carry_save <= booth_product(weight_cos, multiplier_sum);
    real_carry_save   <= booth_product(multiplier_real, weight_difference);
    imag_carry_save   <= booth_product(multiplier_imag, weight_total);
    a_real[6]         <= a_real[5];
    a_imag[6]         <= a_imag[5];

    real_pair <= compress(common_carry_save[31:0], common_carry_save[63:32],
                          ~imag_carry_save[31:0], ~imag_carry_save[63:32], REAL_ROUNDING);
    imag_pair <= compress(common_carry_save[31:0], common_carry_save[63:32],
                          real_carry_save[31:0], real_carry_save[63:32], imag_rounding);
    a_real[7] <= a_real[6];
    a_imag[7] <= a_imag[6];

    twiddled_real <= signed'(real_total[31:15]);
    imag_sum      <= signed'(imag_pair[31:0] + imag_pair[63:32]);
    a_real[8]     <= a_real[7];
    a_imag[8]     <= a_imag[7];
  end

  // Add and subtract
  logic signed [16:0] twiddled_imag;
  logic signed [17:0] sum_real;
  logic signed [17:0] sum_imag;
  logic signed [17:0] difference_real;
  logic signed [17:0] difference_imag;

  assign twiddled_imag = imag_sum[31:15];

  always_ff @(posedge engine_clk) begin
    sum_real        <= 18'(a_real[8]) + 18'(twiddled_real);
    sum_imag        <= 18'(a_imag[8]) + 18'(twiddled_imag);
    difference_real <= 18'(a_real[8]) - 18'(twiddled_real);
    difference_imag <= 18'(a_imag[8]) - 18'(twiddled_imag);
  end

  // Saturate and write
  logic [31:0]        result_a;
  logic [31:0]        result_b;
  logic               result_overflow;
  logic [16:0]        write_words;
  logic               write_a_odd;
  logic [7:0]         load_word;
  logic [7:0]         write_address_even;
  logic [7:0]         write_address_odd;
  logic [31:0]        write_data_even;
  logic [31:0]        write_data_odd;

  assign result_a        = {saturate(sum_real), saturate(sum_imag)};
  assign result_b        = {saturate(difference_real), saturate(difference_imag)};
  assign result_overflow = overflows(sum_real[17:15]) || overflows(sum_imag[17:15])
                        || overflows(difference_real[17:15]) || overflows(difference_imag[17:15]);

  assign write_words = butterfly_words(write_count[7:0], stage);
  assign write_a_odd = butterfly_pipe[9] && write_words[16];
  assign load_word   = bit_reverse(write_count[7:0]);

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_select  <= '0;
      write_copying <= 1'b0;
      write_count   <= '0;
      saturated     <= 1'b0;
    end else begin
      if (butterfly_pipe[9]) begin
        write_select <= stage[0] ? PAIR_P : PAIR_Q;
      end else if (load_pipe[9]) begin
        write_select <= ^write_count ? PAIR_P_ODD : PAIR_P_EVEN;
      end else begin
        write_select <= '0;
      end
      write_copying <= write_select != '0;

      if (start_stage || start_load_a || start_load_b) begin
        write_count <= '0;
      end else if (butterfly_pipe[9] || load_pipe[9]) begin
        write_count <= write_count + 9'd1;
      end

      saturated <= butterfly_pipe[9] && result_overflow;
    end
  end

  // A load writes result_a alone, to the bank of its parity
  always_ff @(posedge engine_clk) begin
    write_address_even <= butterfly_pipe[9] ? write_words[15:8] : load_word;
    write_address_odd  <= butterfly_pipe[9] ? write_words[7:0] : load_word;
    write_data_even    <= write_a_odd ? result_b : result_a;
    write_data_odd     <= (butterfly_pipe[9] && !write_a_odd) ? result_b : result_a;
  end

  // Bank-side registers
  // Each bank gets its own copy of the read and write fields one cycle
  // later, so the copy can sit beside the macro and drive its pins without
  // logic. The pairs stand about 700 um apart. Keep stops synthesis from
  // merging the equal copies of the two pairs.
  for (genvar k = 0; k < 4; k++) begin : g_bank
    logic        read_enable;
    logic [7:0]  read_address;
    logic        write_enable;
    logic [7:0]  write_address;
    logic [31:0] write_data;

    (* keep *)
    always_ff @(posedge engine_clk or negedge rst_n) begin
      if (!rst_n) begin
        read_enable  <= 1'b0;
        write_enable <= 1'b0;
      end else begin
        read_enable  <= read_select[k];
        write_enable <= write_select[k];
      end
    end

    (* keep *)
    always_ff @(posedge engine_clk) begin
      read_address  <= (k < 2) ? read_address_even : read_address_odd;
      write_address <= (k < 2) ? write_address_even : write_address_odd;
      write_data    <= (k < 2) ? write_data_even : write_data_odd;
    end

    assign bank_read_enable[k]   = read_enable;
    assign bank_read_address[k]  = read_address;
    assign bank_write_enable[k]  = write_enable;
    assign bank_write_address[k] = write_address;
    assign bank_wdata[k]         = write_data;
  end

  // Range of the words written, for the next stage's shift
  logic [1:0] even_range;
  logic [1:0] odd_range;
  logic [1:0] written_range;

  logic       even_written;
  logic       odd_written;

  assign even_written  = (write_select & (PAIR_P_EVEN | PAIR_Q_EVEN)) != '0;
  assign odd_written   = (write_select & (PAIR_P_ODD | PAIR_Q_ODD)) != '0;
  assign even_range    = even_written ? word_range(write_data_even[31:29], write_data_even[15:13]) : 2'd0;
  assign odd_range     = odd_written ? word_range(write_data_odd[31:29], write_data_odd[15:13]) : 2'd0;
  assign written_range = (even_range > odd_range) ? even_range : odd_range;

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_shift <= '0;
    end else if (start_stage || start_load_a || start_load_b) begin
      next_shift <= '0;
    end else if (written_range > next_shift) begin
      next_shift <= written_range;
    end
  end

  // Bin stream
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_valid <= 1'b0;
    end else begin
      bin_valid <= readout_pipe[8];
    end
  end

  // The index starts at 511 so that the first bin carries 0
  always_ff @(posedge engine_clk) begin
    if (start_readout) begin
      bin_index <= '1;
      bin_frame <= phase == STAGES_B;
    end else if (readout_pipe[8]) begin
      bin_index <= bin_index + 9'd1;
      bin_power <= log_power(imag_sum, block_exponent);
    end
  end

  // Table port. Register accesses come only while the engine is stopped and
  // cannot wait, so they take the port first and their done pulse is never
  // lost. Seeds take the cycles that neither uses. Read data reaches
  // table_rdata four cycles after the request, through the port copy.
  logic       seed_issue;
  logic [2:0] seed_pending;
  logic [2:0] access_pending;

  assign seed_issue  = seed_request && seed_pending == '0 && !seed_grant && !table_request && !table_read;
  assign table_rdata = port_copy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wtab_enable    <= 1'b0;
      wtab_write     <= 1'b0;
      table_capture  <= 1'b0;
      copy_capture   <= 1'b0;
      access_pending <= '0;
      table_done     <= 1'b0;
      seed_pending   <= '0;
      seed_grant     <= 1'b0;
    end else begin
      wtab_enable    <= table_request || table_read || seed_issue;
      wtab_write     <= table_request && table_write;
      table_capture  <= wtab_enable && !wtab_write;
      copy_capture   <= table_capture;
      access_pending <= {access_pending[1:0], table_request};
      table_done     <= access_pending[2];
      seed_pending   <= {seed_pending[1:0], seed_issue};
      seed_grant     <= seed_pending[2];
    end
  end

  always_ff @(posedge clk) begin
    wtab_wdata <= table_wdata;
    if (table_request) begin
      wtab_address <= table_address;
    end else if (table_read) begin
      wtab_address <= table_read_address;
    end else begin
      wtab_address <= seed_address;
    end
  end

endmodule
