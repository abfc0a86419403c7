// Canceller slot: two-tap complex predictor with sign-error LMS
//
// The slot predicts each input sample from the two samples before it and
// passes on the saturated difference. The next prediction is formed in the two
// cycles after a sample arrives: radix-4 Booth rows of all eight real products
// are reduced in carry-save form in the first cycle and added in the second.
// One cycle after the subtraction the taps step along the sign of the
// difference times a regressor, and each tap part is then held within a window
// around its seed. The regressor is passed through one first-order notch for
// every downstream slot and the difference through that of the next slot, so
// that those carriers do not steer this slot's taps. A load command on the last
// sample of an epoch seeds or clears the taps.
module canceller_slot #(
  parameter int WIDTH        = 14,
  parameter int INDEX        = 0,
  parameter int SLOTS        = 4,
  parameter int COMMAND_BITS = 66
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [3:0]                    step,
  input  logic                          x_valid,
  input  logic                          x_apply,
  input  logic signed [WIDTH-1:0]       x_i,
  input  logic signed [WIDTH-1:0]       x_q,
  input  logic [SLOTS*COMMAND_BITS-1:0] command_in,
  output logic                          e_valid,
  output logic                          e_apply,
  output logic signed [WIDTH:0]         e_i,
  output logic signed [WIDTH:0]         e_q,
  output logic [SLOTS*COMMAND_BITS-1:0] command_out,
  output logic                          active
);

  localparam int TAP_BITS        = 34;
  localparam int FACTOR_BITS     = 18;
  localparam int DIGITS          = FACTOR_BITS / 2;
  localparam int SUM_BITS        = WIDTH + 19;
  localparam int PREDICTION_BITS = WIDTH + 4;
  localparam int DIFFERENCE_BITS = WIDTH + 5;
  localparam int TERMS           = 4 * DIGITS + 1;

  // Tap window, 256 steps of the truncated tap around half the seed
  localparam int FRACTION        = TAP_BITS - FACTOR_BITS;
  localparam int CENTRE_BITS     = 15;
  localparam int REACH           = 127;
  localparam int SPAN_BITS       = FRACTION + 8;

  // Command bus
  // The low SLOTS * HEAD_BITS bits hold the load bit, the active bit and the
  // seed of every slot, and the bits above them the second seed of every slot.
  localparam int SEED_BITS       = 32;
  localparam int HEAD_BITS       = COMMAND_BITS - SEED_BITS;
  localparam int FIELD           = HEAD_BITS * INDEX;
  localparam int SECOND_FIELD    = HEAD_BITS * SLOTS + SEED_BITS * INDEX;

  // Notch sections, one per downstream slot, each adding two bits
  localparam int SECTIONS        = SLOTS - 1 - INDEX;
  localparam int NOTCH_BITS      = 12;
  localparam int NOTCH_DIGITS    = NOTCH_BITS / 2;
  localparam int NOTCH_SHIFT     = NOTCH_BITS - 1;
  localparam int NOTCH_TERMS     = 2 * NOTCH_DIGITS + 1;
  localparam int REGRESSOR_BITS  = WIDTH + 2 * SECTIONS;
  localparam int SOURCE_BITS     = REGRESSOR_BITS + 1;
  localparam int ADD_BITS        = (SOURCE_BITS + 15 > TAP_BITS ? SOURCE_BITS + 15 : TAP_BITS) + 1;

  // Error section, on the difference before saturation
  localparam int ERROR_DROP      = 4;
  localparam int ERROR_SHIFT     = NOTCH_SHIFT + 1 - ERROR_DROP;
  localparam int ERROR_INPUT     = WIDTH + 2 - ERROR_DROP;
  localparam int ERROR_SUM       = ERROR_INPUT + NOTCH_BITS;
  localparam int ERROR_OUTPUT    = ERROR_SUM - ERROR_SHIFT;
  localparam int ERROR_BITS      = WIDTH + 6;

  // Carry-save schedule
  function automatic int rows_after(int inputs, int levels);
    rows_after = inputs;
    for (int l = 0; l < levels; l++) begin
      rows_after = rows_after - rows_after / 3;
    end
  endfunction

  function automatic int tree_levels(int inputs);
    tree_levels = 0;
    while (rows_after(inputs, tree_levels) > 2) begin
      tree_levels = tree_levels + 1;
    end
  endfunction

  // Booth sign correction of a section's two products
  function automatic logic [63:0] notch_sign_constant(int operand_bits);
    notch_sign_constant = '0;
    for (int d = 0; d < NOTCH_DIGITS; d++) begin
      notch_sign_constant = notch_sign_constant - (64'(2) << (operand_bits + 2 * d));
    end
  endfunction

  localparam int LEVELS       = tree_levels(TERMS);
  localparam int NOTCH_LEVELS = tree_levels(NOTCH_TERMS);

  // Levels reduced before the stage register, any others join the final add
  localparam int SPLIT = LEVELS;

  // Booth rows carry their sign as an inverted top bit, and this constant
  // takes back the 2^WIDTH that the inversion adds to every row.
  function automatic logic [SUM_BITS-1:0] sign_constant();
    sign_constant = '0;
    for (int j = 0; j < DIGITS; j++) begin
      sign_constant = sign_constant - (SUM_BITS'(4) << (WIDTH + 2 * j));
    end
  endfunction

  // Input register and sample delay
  logic                    current_valid;
  logic                    current_apply;
  logic signed [WIDTH-1:0] current_i;
  logic signed [WIDTH-1:0] current_q;
  logic signed [WIDTH-1:0] previous_i;
  logic signed [WIDTH-1:0] previous_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      current_apply <= 1'b0;
      current_i     <= '0;
      current_q     <= '0;
      previous_i    <= '0;
      previous_q    <= '0;
    end else begin
      current_valid <= x_valid;
      current_apply <= x_valid & x_apply;
      if (x_valid) begin
        current_i  <= x_i;
        current_q  <= x_q;
        previous_i <= current_i;
        previous_q <= current_q;
      end
    end
  end

  // Command capture
  logic                   capture;
  logic                   load_now;
  logic                   seed_active;
  logic signed [15:0]     seed_i;
  logic signed [15:0]     seed_q;
  logic signed [15:0]     second_seed_i;
  logic signed [15:0]     second_seed_q;
  logic                   command_load;
  logic                   command_active;

  assign capture       = x_valid & x_apply;
  assign load_now      = capture & command_in[FIELD+HEAD_BITS-1];
  assign seed_active   = command_in[FIELD+HEAD_BITS-2];
  assign seed_i        = command_in[FIELD+31:FIELD+16];
  assign seed_q        = command_in[FIELD+15:FIELD];
  assign second_seed_i = command_in[SECOND_FIELD+31:SECOND_FIELD+16];
  assign second_seed_q = command_in[SECOND_FIELD+15:SECOND_FIELD];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_load   <= 1'b0;
      command_active <= 1'b0;
    end else if (capture) begin
      command_load   <= command_in[FIELD+HEAD_BITS-1];
      command_active <= command_in[FIELD+HEAD_BITS-2];
    end
  end

  // The heads of the downstream slots stay in the low bits of the forward
  // register and their second seeds go above them.
  if (INDEX + 1 < SLOTS) begin : g_forward
    localparam int HEADS = (SLOTS - INDEX - 1) * HEAD_BITS;

    logic [(SLOTS-INDEX-1)*COMMAND_BITS-1:0] forward;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        forward <= '0;
      end else if (capture) begin
        forward <= {command_in[SLOTS*COMMAND_BITS-1:SECOND_FIELD+SEED_BITS], command_in[SLOTS*HEAD_BITS-1:FIELD+HEAD_BITS]};
      end
    end

    assign command_out = {forward[(SLOTS-INDEX-1)*COMMAND_BITS-1:HEADS], {(SEED_BITS*(INDEX+1)){1'b0}},
                          forward[HEADS-1:0], {(FIELD+HEAD_BITS){1'b0}}};
  end else begin : g_last
    assign command_out = '0;
  end

  // State switch after the subtraction of the command sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (current_valid & current_apply & command_load) begin
      active <= command_active;
    end
  end

  // Taps and window centres
  logic [1:0][TAP_BITS-1:0]    tap_i;
  logic [1:0][TAP_BITS-1:0]    tap_q;
  logic [1:0][CENTRE_BITS-1:0] centre_i;
  logic [1:0][CENTRE_BITS-1:0] centre_q;

  // Booth digits of the truncated taps, indexed by tap and part
  logic [1:0][1:0][FACTOR_BITS:0] window;
  logic [1:0][1:0][DIGITS-1:0]    one;
  logic [1:0][1:0][DIGITS-1:0]    two;
  logic [1:0][1:0][DIGITS-1:0]    minus;

  for (genvar t = 0; t < 2; t++) begin : g_tap
    assign window[t][0] = {tap_i[t][TAP_BITS-1:TAP_BITS-FACTOR_BITS], 1'b0};
    assign window[t][1] = {tap_q[t][TAP_BITS-1:TAP_BITS-FACTOR_BITS], 1'b0};

    for (genvar c = 0; c < 2; c++) begin : g_part
      for (genvar j = 0; j < DIGITS; j++) begin : g_digit
        assign one[t][c][j]   = window[t][c][2*j+1] ^ window[t][c][2*j];
        assign two[t][c][j]   = (window[t][c][2*j+2] & ~window[t][c][2*j+1] & ~window[t][c][2*j])
                              | (~window[t][c][2*j+2] & window[t][c][2*j+1] & window[t][c][2*j]);
        assign minus[t][c][j] = window[t][c][2*j+2];
      end
    end
  end

  // Multiplicands, indexed by delay and part
  logic [1:0][1:0][WIDTH-1:0] operand;

  assign operand[0][0] = current_i;
  assign operand[0][1] = current_q;
  assign operand[1][0] = previous_i;
  assign operand[1][1] = previous_q;

  // Partial products
  // Product k of output part p multiplies tap k/2, part k%2, with the sample
  // of delay k/2, part (k%2)^p. Only the Q-by-Q products of the I part subtract.
  logic [1:0][TERMS-1:0][SUM_BITS-1:0] terms;
  logic [1:0][3:0][DIGITS-1:0]         flip;
  logic [1:0][2:0]                     last_flips;

  for (genvar p = 0; p < 2; p++) begin : g_output
    for (genvar k = 0; k < 4; k++) begin : g_product
      for (genvar j = 0; j < DIGITS; j++) begin : g_row
        logic [WIDTH:0] chosen;
        logic [WIDTH:0] signed_row;
        logic [WIDTH:0] row;

        assign chosen     = one[k/2][k%2][j] ? {operand[k/2][(k%2)^p][WIDTH-1], operand[k/2][(k%2)^p]}
                          : two[k/2][k%2][j] ? {operand[k/2][(k%2)^p], 1'b0}
                          : '0;
        assign flip[p][k][j] = minus[k/2][k%2][j] ^ (p == 0 && k % 2 == 1);
        assign signed_row = chosen ^ {(WIDTH+1){flip[p][k][j]}};
        assign row        = {~signed_row[WIDTH], signed_row[WIDTH-1:0]};

        // The +1 of a negated row rides in the free low bits of the next row.
        if (j == 0) begin : g_first
          assign terms[p][4*j+k] = SUM_BITS'(row);
        end else begin : g_next
          assign terms[p][4*j+k] = (SUM_BITS'(row) << (2 * j)) | (SUM_BITS'(flip[p][k][j-1]) << (2 * j - 2));
        end
      end
    end

    assign last_flips[p]   = 3'(flip[p][0][DIGITS-1]) + 3'(flip[p][1][DIGITS-1])
                           + 3'(flip[p][2][DIGITS-1]) + 3'(flip[p][3][DIGITS-1]);
    assign terms[p][TERMS-1] = sign_constant() + (SUM_BITS'(last_flips[p]) << (2 * DIGITS - 2));
  end

  // Carry-save tree
  // Each level holds its rows side by side in one vector, row r at r*SUM_BITS.
  for (genvar p = 0; p < 2; p++) begin : g_tree
    for (genvar l = 0; l <= LEVELS; l++) begin : g_level
      logic [rows_after(TERMS, l)*SUM_BITS-1:0] rows;

      if (l == 0) begin : g_terms
        assign rows = terms[p];
      end else begin : g_reduce
        localparam int INPUTS = rows_after(TERMS, l - 1);
        localparam int GROUPS = INPUTS / 3;

        logic [rows_after(TERMS, l)*SUM_BITS-1:0] reduced;

        for (genvar g = 0; g < GROUPS; g++) begin : g_group
          logic [SUM_BITS-1:0] a;
          logic [SUM_BITS-1:0] b;
          logic [SUM_BITS-1:0] c;

          assign a = g_level[l-1].rows[3*g*SUM_BITS +: SUM_BITS];
          assign b = g_level[l-1].rows[(3*g+1)*SUM_BITS +: SUM_BITS];
          assign c = g_level[l-1].rows[(3*g+2)*SUM_BITS +: SUM_BITS];
          assign reduced[2*g*SUM_BITS +: SUM_BITS]     = a ^ b ^ c;
          assign reduced[(2*g+1)*SUM_BITS +: SUM_BITS] = ((a & b) | (a & c) | (b & c)) << 1;
        end

        if (INPUTS > 3 * GROUPS) begin : g_pass
          assign reduced[rows_after(TERMS, l)*SUM_BITS-1:2*GROUPS*SUM_BITS] = g_level[l-1].rows[INPUTS*SUM_BITS-1:3*GROUPS*SUM_BITS];
        end

        // Stage register
        if (l == SPLIT) begin : g_stage
          always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
              rows <= '0;
            end else begin
              rows <= reduced;
            end
          end
        end else begin : g_wire
          assign rows = reduced;
        end
      end
    end
  end

  // Final add, the prediction waits for its sample
  logic signed [PREDICTION_BITS-1:0] total_i;
  logic signed [PREDICTION_BITS-1:0] total_q;
  logic signed [PREDICTION_BITS-1:0] prediction_i;
  logic signed [PREDICTION_BITS-1:0] prediction_q;

  assign total_i = PREDICTION_BITS'((g_tree[0].g_level[LEVELS].rows[SUM_BITS-1:0] + g_tree[0].g_level[LEVELS].rows[2*SUM_BITS-1:SUM_BITS]) >> 15);
  assign total_q = PREDICTION_BITS'((g_tree[1].g_level[LEVELS].rows[SUM_BITS-1:0] + g_tree[1].g_level[LEVELS].rows[2*SUM_BITS-1:SUM_BITS]) >> 15);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prediction_i <= '0;
      prediction_q <= '0;
    end else if (e_valid) begin
      prediction_i <= total_i;
      prediction_q <= total_q;
    end
  end

  // Subtraction with saturation
  logic signed [PREDICTION_BITS-1:0] subtrahend_i;
  logic signed [PREDICTION_BITS-1:0] subtrahend_q;
  logic signed [DIFFERENCE_BITS-1:0] difference_i;
  logic signed [DIFFERENCE_BITS-1:0] difference_q;
  logic signed [WIDTH:0]             residual_i;
  logic signed [WIDTH:0]             residual_q;

  assign subtrahend_i = active ? prediction_i : '0;
  assign subtrahend_q = active ? prediction_q : '0;
  assign difference_i = DIFFERENCE_BITS'(current_i) - DIFFERENCE_BITS'(subtrahend_i);
  assign difference_q = DIFFERENCE_BITS'(current_q) - DIFFERENCE_BITS'(subtrahend_q);

  assign residual_i = (difference_i[DIFFERENCE_BITS-1:WIDTH] == '0 || difference_i[DIFFERENCE_BITS-1:WIDTH] == '1)
                    ? difference_i[WIDTH:0] : {difference_i[DIFFERENCE_BITS-1], {WIDTH{~difference_i[DIFFERENCE_BITS-1]}}};
  assign residual_q = (difference_q[DIFFERENCE_BITS-1:WIDTH] == '0 || difference_q[DIFFERENCE_BITS-1:WIDTH] == '1)
                    ? difference_q[WIDTH:0] : {difference_q[DIFFERENCE_BITS-1], {WIDTH{~difference_q[DIFFERENCE_BITS-1]}}};

  // Residual register, read by the next slot only with e_valid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e_valid <= 1'b0;
      e_apply <= 1'b0;
      e_i     <= '0;
      e_q     <= '0;
    end else begin
      e_valid <= current_valid;
      e_apply <= current_apply;
      e_i     <= residual_i;
      e_q     <= residual_q;
    end
  end

  // Notch sections
  // Section j removes the carrier of slot INDEX+j from the input, which gives
  // the regressor, and the first section also removes the next slot's carrier
  // from the difference, whose sign steers the update. The regressor's product
  // rows are registered in every cycle, the last time on the edge that takes
  // the sample in, so a coefficient loaded with the command sample first acts
  // on the sample after it. The error product is formed in the cycle after the
  // subtraction and held until the next one, which gives it the same
  // convention.
  logic signed [REGRESSOR_BITS-1:0] regressor_i;
  logic signed [REGRESSOR_BITS-1:0] regressor_q;
  logic                             negative_i;
  logic                             negative_q;

  if (SECTIONS > 0) begin : g_notched
    localparam int NOTCH_SUM = REGRESSOR_BITS + NOTCH_SHIFT;

    // Registered rows of every regressor section, Q_j = upper_a + upper_b + carry
    logic [REGRESSOR_BITS-1:0] upper_a_i [1:SECTIONS];
    logic [REGRESSOR_BITS-1:0] upper_a_q [1:SECTIONS];
    logic [REGRESSOR_BITS-1:0] upper_b_i [1:SECTIONS];
    logic [REGRESSOR_BITS-1:0] upper_b_q [1:SECTIONS];
    logic                      carry_i   [1:SECTIONS];
    logic                      carry_q   [1:SECTIONS];

    // Sign of the difference after the first section
    logic                      error_negative_i;
    logic                      error_negative_q;

    for (genvar j = 1; j <= SECTIONS; j++) begin : g_section
      localparam int IN_BITS      = WIDTH + 2 * (j - 1);
      localparam int OUT_BITS     = IN_BITS + 2;
      localparam int SLOT_FIELD   = HEAD_BITS * (INDEX + j);
      localparam int PATHS        = j == 1 ? 2 : 1;

      // Coefficient of the downstream slot, zero while it is inactive
      logic signed [NOTCH_BITS-1:0] notch_i;
      logic signed [NOTCH_BITS-1:0] notch_q;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          notch_i <= '0;
          notch_q <= '0;
        end else if (capture & command_in[SLOT_FIELD+HEAD_BITS-1]) begin
          notch_i <= command_in[SLOT_FIELD+HEAD_BITS-2] ? command_in[SLOT_FIELD+31:SLOT_FIELD+32-NOTCH_BITS] : '0;
          notch_q <= command_in[SLOT_FIELD+HEAD_BITS-2] ? command_in[SLOT_FIELD+15:SLOT_FIELD+16-NOTCH_BITS] : '0;
        end
      end

      // Section input of the previous sample
      logic signed [IN_BITS-1:0] older_i;
      logic signed [IN_BITS-1:0] older_q;

      if (j == 1) begin : g_input
        assign older_i = current_i;
        assign older_q = current_q;
      end else begin : g_chain
        assign older_i = g_section[j-1].stored_i;
        assign older_q = g_section[j-1].stored_q;
      end

      // Booth digits of the coefficient, indexed by part
      logic [1:0][NOTCH_BITS:0]     notch_window;
      logic [1:0][NOTCH_DIGITS-1:0] notch_one;
      logic [1:0][NOTCH_DIGITS-1:0] notch_two;
      logic [1:0][NOTCH_DIGITS-1:0] notch_minus;

      assign notch_window[0] = {notch_i, 1'b0};
      assign notch_window[1] = {notch_q, 1'b0};

      for (genvar c = 0; c < 2; c++) begin : g_part
        for (genvar d = 0; d < NOTCH_DIGITS; d++) begin : g_digit
          assign notch_one[c][d]   = notch_window[c][2*d+1] ^ notch_window[c][2*d];
          assign notch_two[c][d]   = (notch_window[c][2*d+2] & ~notch_window[c][2*d+1] & ~notch_window[c][2*d])
                                   | (~notch_window[c][2*d+2] & notch_window[c][2*d+1] & notch_window[c][2*d]);
          assign notch_minus[c][d] = notch_window[c][2*d+2];
        end
      end

      // Complex products, path 0 for the regressor and path 1, in the first
      // section only, for the error
      for (genvar path = 0; path < PATHS; path++) begin : g_path
        localparam int OPERAND_BITS = path == 0 ? IN_BITS : ERROR_INPUT;
        localparam int SUM          = path == 0 ? NOTCH_SUM : ERROR_SUM;

        logic [1:0][OPERAND_BITS-1:0] section_operand;

        if (path == 0) begin : g_input_operand
          assign section_operand[0] = older_i;
          assign section_operand[1] = older_q;
        end else begin : g_error_operand
          // The residual is cut to its bits from ERROR_DROP up, and a one is
          // appended so that the cut does not bias the product.
          assign section_operand[0] = {e_i[WIDTH:ERROR_DROP], 1'b1};
          assign section_operand[1] = {e_q[WIDTH:ERROR_DROP], 1'b1};
        end

        // Partial products, sign rows as in the prediction
        // Product k of output part p multiplies coefficient part k with sample
        // part k^p. Only the Q-by-Q product of the I part subtracts.
        localparam logic [SUM-1:0] NOTCH_CONSTANT = SUM'(notch_sign_constant(OPERAND_BITS));

        logic [1:0][NOTCH_TERMS-1:0][SUM-1:0] notch_terms;
        logic [1:0][1:0][NOTCH_DIGITS-1:0]    notch_flip;

        for (genvar p = 0; p < 2; p++) begin : g_output
          for (genvar k = 0; k < 2; k++) begin : g_product
            for (genvar d = 0; d < NOTCH_DIGITS; d++) begin : g_row
              logic [OPERAND_BITS:0] chosen;
              logic [OPERAND_BITS:0] signed_row;
              logic [OPERAND_BITS:0] row;

              assign chosen              = notch_one[k][d] ? {section_operand[k^p][OPERAND_BITS-1], section_operand[k^p]}
                                         : notch_two[k][d] ? {section_operand[k^p], 1'b0}
                                         : '0;
              assign notch_flip[p][k][d] = notch_minus[k][d] ^ (p == 0 && k == 1);
              assign signed_row          = chosen ^ {(OPERAND_BITS+1){notch_flip[p][k][d]}};
              assign row                 = {~signed_row[OPERAND_BITS], signed_row[OPERAND_BITS-1:0]};

              if (d == 0) begin : g_first
                assign notch_terms[p][2*d+k] = SUM'(row);
              end else begin : g_next
                assign notch_terms[p][2*d+k] = (SUM'(row) << (2 * d)) | (SUM'(notch_flip[p][k][d-1]) << (2 * d - 2));
              end
            end
          end

          assign notch_terms[p][NOTCH_TERMS-1] = NOTCH_CONSTANT
                                               + (SUM'(2'(notch_flip[p][0][NOTCH_DIGITS-1]) + 2'(notch_flip[p][1][NOTCH_DIGITS-1])) << (2 * NOTCH_DIGITS - 2));
        end

        // Carry-save tree
        logic [1:0][SUM-1:0] row_a;
        logic [1:0][SUM-1:0] row_b;

        for (genvar p = 0; p < 2; p++) begin : g_sum
          for (genvar l = 0; l <= NOTCH_LEVELS; l++) begin : g_level
            logic [rows_after(NOTCH_TERMS, l)*SUM-1:0] rows;

            if (l == 0) begin : g_terms
              assign rows = notch_terms[p];
            end else begin : g_reduce
              localparam int INPUTS = rows_after(NOTCH_TERMS, l - 1);
              localparam int GROUPS = INPUTS / 3;

              for (genvar g = 0; g < GROUPS; g++) begin : g_group
                logic [SUM-1:0] a;
                logic [SUM-1:0] b;
                logic [SUM-1:0] c;

                assign a = g_level[l-1].rows[3*g*SUM +: SUM];
                assign b = g_level[l-1].rows[(3*g+1)*SUM +: SUM];
                assign c = g_level[l-1].rows[(3*g+2)*SUM +: SUM];
                assign rows[2*g*SUM +: SUM]     = a ^ b ^ c;
                assign rows[(2*g+1)*SUM +: SUM] = ((a & b) | (a & c) | (b & c)) << 1;
              end

              if (INPUTS > 3 * GROUPS) begin : g_pass
                assign rows[rows_after(NOTCH_TERMS, l)*SUM-1:2*GROUPS*SUM] = g_level[l-1].rows[INPUTS*SUM-1:3*GROUPS*SUM];
              end
            end
          end

          assign row_a[p] = g_level[NOTCH_LEVELS].rows[SUM-1:0];
          assign row_b[p] = g_level[NOTCH_LEVELS].rows[2*SUM-1:SUM];
        end
      end

      // Regressor rows and the carry out of the bits below the shift
      logic [1:0][NOTCH_SHIFT:0] low_sum;

      for (genvar p = 0; p < 2; p++) begin : g_low
        assign low_sum[p] = (NOTCH_SHIFT+1)'(g_path[0].row_a[p][NOTCH_SHIFT-1:0]) + (NOTCH_SHIFT+1)'(g_path[0].row_b[p][NOTCH_SHIFT-1:0]);
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          upper_a_i[j] <= '0;
          upper_a_q[j] <= '0;
          upper_b_i[j] <= '0;
          upper_b_q[j] <= '0;
          carry_i[j]   <= 1'b0;
          carry_q[j]   <= 1'b0;
        end else begin
          upper_a_i[j] <= g_path[0].row_a[0][NOTCH_SUM-1:NOTCH_SHIFT];
          upper_a_q[j] <= g_path[0].row_a[1][NOTCH_SUM-1:NOTCH_SHIFT];
          upper_b_i[j] <= g_path[0].row_b[0][NOTCH_SUM-1:NOTCH_SHIFT];
          upper_b_q[j] <= g_path[0].row_b[1][NOTCH_SUM-1:NOTCH_SHIFT];
          carry_i[j]   <= low_sum[0][NOTCH_SHIFT];
          carry_q[j]   <= low_sum[1][NOTCH_SHIFT];
        end
      end

      // Section output, registered with the sample after the subtraction
      // Sections are taken from j down to 1, so that no two sums share a
      // leading term and synthesis keeps each one a separate carry-save tree.
      logic signed [OUT_BITS-1:0] filtered_i;
      logic signed [OUT_BITS-1:0] filtered_q;
      logic signed [OUT_BITS-1:0] stored_i;
      logic signed [OUT_BITS-1:0] stored_q;

      always_comb begin
        filtered_i = OUT_BITS'(current_i);
        filtered_q = OUT_BITS'(current_q);
        for (int i = j; i >= 1; i--) begin
          filtered_i = filtered_i - OUT_BITS'(upper_a_i[i]) - OUT_BITS'(upper_b_i[i]) - OUT_BITS'(carry_i[i]);
          filtered_q = filtered_q - OUT_BITS'(upper_a_q[i]) - OUT_BITS'(upper_b_q[i]) - OUT_BITS'(carry_q[i]);
        end
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          stored_i <= '0;
          stored_q <= '0;
        end else if (current_valid) begin
          stored_i <= filtered_i;
          stored_q <= filtered_q;
        end
      end

      // Error product, held from one residual to the next
      // It is declared in every section, which keeps its netlist name in the
      // first, and only the first section forms it.
      /* verilator lint_off UNUSEDSIGNAL */
      logic signed [ERROR_OUTPUT-1:0] error_held_i;
      logic signed [ERROR_OUTPUT-1:0] error_held_q;
      /* verilator lint_on UNUSEDSIGNAL */

      if (j == 1) begin : g_error
        logic [ERROR_SUM-1:0] error_total_i;
        logic [ERROR_SUM-1:0] error_total_q;

        assign error_total_i = g_path[1].row_a[0] + g_path[1].row_b[0];
        assign error_total_q = g_path[1].row_a[1] + g_path[1].row_b[1];

        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            error_held_i <= '0;
            error_held_q <= '0;
          end else if (e_valid) begin
            error_held_i <= error_total_i[ERROR_SUM-1:ERROR_SHIFT];
            error_held_q <= error_total_q[ERROR_SUM-1:ERROR_SHIFT];
          end
        end

        // Difference through the first section, in the subtraction cycle
        // The sum starts from the sample and takes the prediction last, so
        // that it shares no partial sum with the residual's own subtraction.
        logic [ERROR_BITS-1:0] passed_sum_i;
        logic [ERROR_BITS-1:0] passed_sum_q;

        assign passed_sum_i = ERROR_BITS'(current_i) - ERROR_BITS'(error_held_i) - ERROR_BITS'(subtrahend_i);
        assign passed_sum_q = ERROR_BITS'(current_q) - ERROR_BITS'(error_held_q) - ERROR_BITS'(subtrahend_q);

        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            error_negative_i <= 1'b0;
            error_negative_q <= 1'b0;
          end else if (current_valid) begin
            error_negative_i <= passed_sum_i[ERROR_BITS-1];
            error_negative_q <= passed_sum_q[ERROR_BITS-1];
          end
        end
      end
    end

    assign regressor_i = g_section[SECTIONS].stored_i;
    assign regressor_q = g_section[SECTIONS].stored_q;
    assign negative_i  = error_negative_i;
    assign negative_q  = error_negative_q;
  end else begin : g_plain
    assign regressor_i = current_i;
    assign regressor_q = current_q;
    assign negative_i  = e_i[WIDTH];
    assign negative_q  = e_q[WIDTH];
  end

  // Update terms
  // With s = r_i + r_q and d = r_q - r_i, the update of the I tap part is
  // s or d by the error sign pattern and the Q part the other one, so the
  // accumulators need no adder for the sample parts. Both sums are registered
  // along the sample delay, which keeps them off the accumulate path.
  logic signed [SOURCE_BITS-1:0] current_sum;
  logic signed [SOURCE_BITS-1:0] current_difference;
  logic signed [SOURCE_BITS-1:0] previous_sum;
  logic signed [SOURCE_BITS-1:0] previous_difference;
  logic signed [SOURCE_BITS-1:0] older_sum;
  logic signed [SOURCE_BITS-1:0] older_difference;
  logic                          swap;
  logic [3:0]                    shift;

  assign current_sum        = SOURCE_BITS'(regressor_i) + SOURCE_BITS'(regressor_q);
  assign current_difference = SOURCE_BITS'(regressor_q) - SOURCE_BITS'(regressor_i);
  assign swap               = negative_i ^ negative_q;
  assign shift              = ~step;

  // Accumulate and window
  // A tap always lies inside its window, since a load puts it at the centre
  // and every update is clamped. Its position above the lower edge therefore
  // fits in SPAN_BITS bits, and the update leaves the window where it moves
  // that position below zero or to 2^SPAN_BITS. The test is then one short sum
  // beside the accumulate, and the clamp also does the saturation.
  function automatic logic signed [TAP_BITS-1:0] accumulate(
    input logic signed [TAP_BITS-1:0]    tap,
    input logic signed [SOURCE_BITS-1:0] source,
    input logic                          negate,
    input logic [3:0]                    amount,
    input logic signed [CENTRE_BITS-1:0] centre
  );
    logic [ADD_BITS-1:0]         shifted;
    logic [ADD_BITS-1:0]         addend;
    logic [TAP_BITS:0]           total;
    logic signed [CENTRE_BITS:0] highest;
    logic signed [CENTRE_BITS:0] lowest;
    logic [SPAN_BITS-1:0]        position;
    logic [ADD_BITS+1:0]         moved;
    shifted  = ADD_BITS'(source) << amount;
    addend   = shifted ^ {ADD_BITS{negate}};
    total    = {tap, 1'b1} + {addend[TAP_BITS-1:0], negate};
    highest  = (CENTRE_BITS+1)'(centre) + (CENTRE_BITS+1)'(REACH);
    lowest   = (CENTRE_BITS+1)'(centre) - (CENTRE_BITS+1)'(REACH + 1);
    position = tap[SPAN_BITS-1:0] - {lowest[SPAN_BITS-FRACTION-1:0], {FRACTION{1'b0}}};
    moved    = {(ADD_BITS+1)'(position), 1'b1} + {(ADD_BITS+1)'($signed(addend)), negate};
    if (moved[ADD_BITS+1]) begin
      accumulate = {(TAP_BITS-FRACTION)'(lowest), {FRACTION{1'b0}}};
    end else if (moved[ADD_BITS:SPAN_BITS+1] != '0) begin
      accumulate = {(TAP_BITS-FRACTION)'(highest), {FRACTION{1'b1}}};
    end else begin
      accumulate = TAP_BITS'(total >> 1);
    end
  endfunction

  // Tap and update registers
  // The update registers also run on the command sample of an activation, so
  // that the first update after it finds both older samples.
  logic update_now;
  logic tap_clk;
  logic sums_clk;

  assign update_now = e_valid & active & ~(e_apply & command_load);

  clock_gate u_tap_gate (
    .clk         (clk),
    .enable      (load_now | update_now),
    .test_enable (scan_en),
    .gated_clk   (tap_clk)
  );

  clock_gate u_sums_gate (
    .clk         (clk),
    .enable      ((x_valid & active) | (load_now & seed_active)),
    .test_enable (scan_en),
    .gated_clk   (sums_clk)
  );

  always_ff @(posedge sums_clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_sum        <= '0;
      previous_difference <= '0;
      older_sum           <= '0;
      older_difference    <= '0;
    end else begin
      previous_sum        <= current_sum;
      previous_difference <= current_difference;
      older_sum           <= previous_sum;
      older_difference    <= previous_difference;
    end
  end

  // A load wins over the update that completes in the same cycle.
  always_ff @(posedge tap_clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_i[0] <= '0;
      tap_q[0] <= '0;
      tap_i[1] <= '0;
      tap_q[1] <= '0;
    end else if (load_now) begin
      tap_i[0] <= seed_active ? {(TAP_BITS-15)'(seed_i), 15'b0} : '0;
      tap_q[0] <= seed_active ? {(TAP_BITS-15)'(seed_q), 15'b0} : '0;
      tap_i[1] <= seed_active ? {(TAP_BITS-15)'(second_seed_i), 15'b0} : '0;
      tap_q[1] <= seed_active ? {(TAP_BITS-15)'(second_seed_q), 15'b0} : '0;
    end else begin
      tap_i[0] <= accumulate(tap_i[0], swap ? previous_difference : previous_sum, negative_q, shift, centre_i[0]);
      tap_q[0] <= accumulate(tap_q[0], swap ? previous_sum : previous_difference, ~negative_i, shift, centre_q[0]);
      tap_i[1] <= accumulate(tap_i[1], swap ? older_difference : older_sum, negative_q, shift, centre_i[1]);
      tap_q[1] <= accumulate(tap_q[1], swap ? older_sum : older_difference, ~negative_i, shift, centre_q[1]);
    end
  end

  // Window centres, half of each seed part in units of the truncated tap
  // They are loaded on the tap clock whatever the active bit, since a slot
  // that is not active makes no update.
  always_ff @(posedge tap_clk or negedge rst_n) begin
    if (!rst_n) begin
      centre_i <= '0;
      centre_q <= '0;
    end else if (load_now) begin
      centre_i[0] <= seed_i[15:1];
      centre_q[0] <= seed_q[15:1];
      centre_i[1] <= second_seed_i[15:1];
      centre_q[1] <= second_seed_q[15:1];
    end
  end

endmodule
