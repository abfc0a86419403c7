// Canceller slot: two-tap complex predictor with sign-error LMS
//
// The slot predicts each input sample from the two samples before it and
// passes on the saturated difference. The next prediction is formed in the two
// cycles after a sample arrives: radix-4 Booth rows of all eight real products
// are reduced in carry-save form in the first cycle and added in the second.
// One cycle after the subtraction the taps step along the sign of the residual,
// and a load command on the last sample of an epoch seeds or clears them.
module canceller_slot #(
  parameter int WIDTH        = 14,
  parameter int INDEX        = 0,
  parameter int SLOTS        = 4,
  parameter int COMMAND_BITS = 34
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
  localparam int FIELD           = COMMAND_BITS * INDEX;

  // Carry-save schedule
  function automatic int rows_after(int levels);
    rows_after = TERMS;
    for (int l = 0; l < levels; l++) begin
      rows_after = rows_after - rows_after / 3;
    end
  endfunction

  function automatic int tree_levels();
    tree_levels = 0;
    while (rows_after(tree_levels) > 2) begin
      tree_levels = tree_levels + 1;
    end
  endfunction

  localparam int LEVELS = tree_levels();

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
  logic                   command_load;
  logic                   command_active;

  assign capture     = x_valid & x_apply;
  assign load_now    = capture & command_in[FIELD+COMMAND_BITS-1];
  assign seed_active = command_in[FIELD+COMMAND_BITS-2];
  assign seed_i      = command_in[FIELD+31:FIELD+16];
  assign seed_q      = command_in[FIELD+15:FIELD];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_load   <= 1'b0;
      command_active <= 1'b0;
    end else if (capture) begin
      command_load   <= command_in[FIELD+COMMAND_BITS-1];
      command_active <= command_in[FIELD+COMMAND_BITS-2];
    end
  end

  if (INDEX + 1 < SLOTS) begin : g_forward
    logic [(SLOTS-INDEX-1)*COMMAND_BITS-1:0] forward;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        forward <= '0;
      end else if (capture) begin
        forward <= command_in[SLOTS*COMMAND_BITS-1:FIELD+COMMAND_BITS];
      end
    end

    assign command_out = {forward, {(FIELD+COMMAND_BITS){1'b0}}};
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

  // Taps
  logic [1:0][TAP_BITS-1:0] tap_i;
  logic [1:0][TAP_BITS-1:0] tap_q;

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
      logic [rows_after(l)*SUM_BITS-1:0] rows;

      if (l == 0) begin : g_terms
        assign rows = terms[p];
      end else begin : g_reduce
        localparam int INPUTS = rows_after(l - 1);
        localparam int GROUPS = INPUTS / 3;

        logic [rows_after(l)*SUM_BITS-1:0] reduced;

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
          assign reduced[rows_after(l)*SUM_BITS-1:2*GROUPS*SUM_BITS] = g_level[l-1].rows[INPUTS*SUM_BITS-1:3*GROUPS*SUM_BITS];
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

  // Update terms
  // With s = x_i + x_q and d = x_q - x_i, the update of the I tap part is
  // s or d by the residual's sign pattern and the Q part the other one, so the
  // accumulators need no adder for the sample parts. Both sums are registered
  // along the sample delay, which keeps them off the accumulate path.
  logic signed [WIDTH:0] current_sum;
  logic signed [WIDTH:0] current_difference;
  logic signed [WIDTH:0] previous_sum;
  logic signed [WIDTH:0] previous_difference;
  logic signed [WIDTH:0] older_sum;
  logic signed [WIDTH:0] older_difference;
  logic                  negative_i;
  logic                  negative_q;
  logic                  swap;
  logic [3:0]            shift;

  assign current_sum        = (WIDTH+1)'(current_i) + (WIDTH+1)'(current_q);
  assign current_difference = (WIDTH+1)'(current_q) - (WIDTH+1)'(current_i);
  assign negative_i         = e_i[WIDTH];
  assign negative_q         = e_q[WIDTH];
  assign swap               = negative_i ^ negative_q;
  assign shift              = ~step;

  function automatic logic signed [TAP_BITS-1:0] accumulate(
    input logic signed [TAP_BITS-1:0] tap,
    input logic signed [WIDTH:0]      source,
    input logic                       negate,
    input logic [3:0]                 amount
  );
    logic [TAP_BITS:0]   shifted;
    logic [TAP_BITS+1:0] total;
    shifted = (TAP_BITS+1)'(source) << amount;
    total   = {tap[TAP_BITS-1], tap, 1'b1} + {shifted ^ {(TAP_BITS+1){negate}}, negate};
    if (total[TAP_BITS+1] != total[TAP_BITS]) begin
      accumulate = {total[TAP_BITS+1], {(TAP_BITS-1){~total[TAP_BITS+1]}}};
    end else begin
      accumulate = total[TAP_BITS:1];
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
      tap_i[0] <= seed_active ? {(TAP_BITS-16)'(seed_i), 16'b0} : '0;
      tap_q[0] <= seed_active ? {(TAP_BITS-16)'(seed_q), 16'b0} : '0;
      tap_i[1] <= '0;
      tap_q[1] <= '0;
    end else begin
      tap_i[0] <= accumulate(tap_i[0], swap ? previous_difference : previous_sum, negative_q, shift);
      tap_q[0] <= accumulate(tap_q[0], swap ? previous_sum : previous_difference, ~negative_i, shift);
      tap_i[1] <= accumulate(tap_i[1], swap ? older_difference : older_sum, negative_q, shift);
      tap_q[1] <= accumulate(tap_q[1], swap ? older_sum : older_difference, ~negative_i, shift);
    end
  end

endmodule
