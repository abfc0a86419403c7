// Slot allocator. One pass runs at the start of every epoch that follows a
// processed epoch, once the tracker has finished that epoch's frame B: pins
// and hold-offs first, then a sweep of the persistence memory frees AUTO slots
// whose bin is no longer persistent, and one sweep per free AUTO slot finds the
// strongest peak clear of every assigned bin. The seeds of bins c and 2c of each
// new assignment are read from the table, and the commands wait on
// slot_command for the epoch's last sample.
module slot_allocator #(
  parameter int SLOTS        = 4,
  parameter int COMMAND_BITS = 66
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic                          sample_valid,
  input  logic [11:0]                   sample_index,
  input  logic                          tracker_done,
  input  logic                          tracker_busy,

  // Counts and window coefficients are not needed here
  /* verilator lint_off UNUSEDSIGNAL */
  output logic                          pers_request,
  output logic [8:0]                    pers_address,
  input  logic [15:0]                   pers_rdata,

  output logic                          seed_request,
  output logic [7:0]                    seed_address,
  input  logic                          seed_grant,
  input  logic [47:0]                   seed_rdata,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [2*SLOTS-1:0]            slot_mode,
  input  logic [9*SLOTS-1:0]            slot_pin_bin,
  output logic                          apply_armed,
  input  logic                          apply_taken,
  output logic [SLOTS*COMMAND_BITS-1:0] slot_command,
  output logic [9*SLOTS-1:0]            slot_bin,
  output logic [SLOTS-1:0]              slot_pinned,
  output logic                          busy
);

  localparam logic [11:0] EPOCH_FIRST  = 12'd0;
  localparam logic [11:0] FRAME_B_LAST = 12'd767;
  localparam logic [9:0]  SWEEP_READS  = 10'd514;
  localparam logic [8:0]  LAST_BIN     = 9'd511;
  localparam logic [2:0]  SLOT_END     = 3'(SLOTS);
  localparam logic [1:0]  MODE_AUTO    = 2'd0;
  localparam logic [1:0]  MODE_PIN     = 2'd1;
  localparam int          SEED_BITS    = 32;
  localparam int          HEAD_BITS    = COMMAND_BITS - SEED_BITS;

  typedef enum logic [2:0] {
    IDLE,
    RELEASE,
    PICK,
    SEARCH,
    CLAIM,
    SEED,
    WAIT,
    STORE
  } phase_t;

  // Pass trigger
  logic   begun;
  logic   due;
  logic   armed;
  phase_t phase;
  logic   start;

  // a pass that finished late holds the next one until its commands are taken
  assign start       = due & begun & (phase == IDLE) & ~armed;
  assign busy        = due | (phase != IDLE);
  assign apply_armed = armed;

  // Decided state, commands and applied state
  logic [2:0]       slot;
  logic [SLOTS-1:0] assigned;
  logic [SLOTS-1:0] pinned;
  logic [SLOTS-1:0] auto_mode;
  logic [SLOTS-1:0] load;
  logic [SLOTS-1:0] active;
  logic [8:0]       bin [SLOTS];
  logic [8:0]       shown_bin [SLOTS];
  logic [SLOTS-1:0] shown_pinned;

  // Sweep of the persistence memory
  logic       reading;
  logic [9:0] issued;
  logic       served;
  logic       fetched;
  logic       arrived;
  logic [1:0] filled;
  logic [8:0] center;
  logic [7:0] previous_median;
  logic [7:0] center_median;
  logic       center_persistent;
  logic       evaluate;
  logic       sweep_end;
  logic       best_found;
  logic [7:0] best_median;
  logic [8:0] best_bin;

  // Seed read
  logic [31:0] table_entry;
  logic        seed_upper;
  logic        doubled;

  assign pers_request = reading;
  assign pers_address = issued[8:0] - 9'd1;
  assign served       = reading & ~tracker_busy;
  assign evaluate     = arrived & (filled == 2'd2);
  assign sweep_end    = evaluate & (center == LAST_BIN);

  // Per-slot decisions
  logic [SLOTS-1:0] current;
  logic [SLOTS-1:0] mode_auto;
  logic [SLOTS-1:0] mode_pin;
  logic [SLOTS-1:0] mode_hold;
  logic [SLOTS-1:0] pin_kept;
  logic [SLOTS-1:0] near;
  logic [SLOTS-1:0] match;
  logic [SLOTS-1:0] release_now;
  logic [SLOTS-1:0] claim_now;
  logic [8:0]       offset [SLOTS];
  logic [8:0]       current_bin;

  always_comb begin
    current_bin = '0;
    for (int s = 0; s < SLOTS; s++) begin
      offset[s]      = center - bin[s];
      current[s]     = slot == 3'(s);
      mode_auto[s]   = slot_mode[2*s +: 2] == MODE_AUTO;
      mode_pin[s]    = slot_mode[2*s +: 2] == MODE_PIN;
      mode_hold[s]   = slot_mode[2*s+1];
      pin_kept[s]    = assigned[s] & (bin[s] == slot_pin_bin[9*s +: 9]);
      near[s]        = (offset[s] <= 9'd2) | (offset[s] >= 9'd510);
      match[s]       = offset[s] == '0;
      release_now[s] = (phase == RELEASE) & evaluate & auto_mode[s] & assigned[s]
                     & match[s] & ~center_persistent;
      claim_now[s]   = (phase == CLAIM) & best_found & current[s];
      if (current[s]) begin
        current_bin = bin[s];
      end
    end
  end

  logic release_needed;
  logic search_next;

  assign release_needed = |(mode_auto & assigned);
  assign search_next    = (phase == PICK) & |(current & auto_mode & ~assigned);

  // Peak rule and exclusion
  logic [7:0] next_median;
  logic       candidate;
  logic       stronger;

  assign next_median = pers_rdata[7:0];
  assign candidate   = center_persistent
                     & (center_median > previous_median)
                     & (center_median >= next_median)
                     & ~|(assigned & near);
  assign stronger    = ~best_found | (center_median > best_median);

  // Seed from table entry c mod 256, negated with saturation
  logic [15:0] cosine;
  logic [15:0] minus_sine;
  logic [15:0] negate_source;
  logic [15:0] negated;
  logic [31:0] new_seed;

  assign cosine        = table_entry[31:16];
  assign minus_sine    = table_entry[15:0];
  assign negate_source = seed_upper ? cosine : minus_sine;
  assign negated       = (negate_source == 16'h8000) ? 16'h7fff : 16'd0 - negate_source;
  assign new_seed      = seed_upper ? {negated, minus_sine} : {cosine, negated};

  // Clock gates
  logic pass_clock;
  logic entry_clock;
  logic shown_clock;

  clock_gate u_pass_gate (
    .clk         (clk),
    .enable      (start | (phase != IDLE)),
    .test_enable (scan_en),
    .gated_clk   (pass_clock)
  );

  clock_gate u_entry_gate (
    .clk         (clk),
    .enable      ((phase == WAIT) & seed_grant),
    .test_enable (scan_en),
    .gated_clk   (entry_clock)
  );

  clock_gate u_shown_gate (
    .clk         (clk),
    .enable      (apply_taken),
    .test_enable (scan_en),
    .gated_clk   (shown_clock)
  );

  // A pass needs frame B's tracking done and the first sample of the next
  // epoch, which come in either order. Tracking ends after position 767 of its
  // epoch and at most about 100 samples into the next, so a position 0 is
  // remembered until the next position 767.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      begun <= 1'b0;
      due   <= 1'b0;
      armed <= 1'b0;
    end else begin
      if (sample_valid && sample_index == EPOCH_FIRST) begin
        begun <= 1'b1;
      end else if (sample_valid && sample_index == FRAME_B_LAST) begin
        begun <= 1'b0;
      end

      if (tracker_done) begin
        due <= 1'b1;
      end else if (start) begin
        due <= 1'b0;
      end

      if (phase == SEED && slot == SLOT_END) begin
        armed <= 1'b1;
      end else if (apply_taken) begin
        armed <= 1'b0;
      end
    end
  end

  // Pass sequence
  always_ff @(posedge pass_clock or negedge rst_n) begin
    if (!rst_n) begin
      phase        <= IDLE;
      slot         <= '0;
      seed_request <= 1'b0;
      seed_address <= '0;
      seed_upper   <= 1'b0;
      doubled      <= 1'b0;
    end else begin
      case (phase)
        IDLE: begin
          if (start) begin
            slot <= '0;
            if (release_needed) begin
              phase <= RELEASE;
            end else begin
              phase <= PICK;
            end
          end
        end
        RELEASE: begin
          if (sweep_end) begin
            phase <= PICK;
          end
        end
        PICK: begin
          if (slot == SLOT_END) begin
            slot  <= '0;
            phase <= SEED;
          end else if (search_next) begin
            phase <= SEARCH;
          end else begin
            slot <= slot + 3'd1;
          end
        end
        SEARCH: begin
          if (sweep_end) begin
            phase <= CLAIM;
          end
        end
        CLAIM: begin
          slot  <= slot + 3'd1;
          phase <= PICK;
        end
        SEED: begin
          if (slot == SLOT_END) begin
            phase <= IDLE;
          end else if (|(current & active)) begin
            seed_request <= 1'b1;
            seed_address <= {current_bin[6:0], 1'b0};
            seed_upper   <= current_bin[7];
            doubled      <= 1'b1;
            phase        <= WAIT;
          end else begin
            slot <= slot + 3'd1;
          end
        end
        WAIT: begin
          if (seed_grant) begin
            seed_request <= 1'b0;
            phase        <= STORE;
          end
        end
        default: begin
          if (doubled) begin
            seed_request <= 1'b1;
            seed_address <= current_bin[7:0];
            seed_upper   <= current_bin[8];
            doubled      <= 1'b0;
            phase        <= WAIT;
          end else begin
            slot  <= slot + 3'd1;
            phase <= SEED;
          end
        end
      endcase
    end
  end

  // Sweep: addresses 511, 0 to 511 and 0, each word judged with both neighbours
  always_ff @(posedge pass_clock or negedge rst_n) begin
    if (!rst_n) begin
      reading           <= 1'b0;
      issued            <= '0;
      fetched           <= 1'b0;
      arrived           <= 1'b0;
      filled            <= '0;
      center            <= '0;
      previous_median   <= '0;
      center_median     <= '0;
      center_persistent <= 1'b0;
      best_found        <= 1'b0;
      best_median       <= '0;
      best_bin          <= '0;
    end else begin
      fetched <= served;
      arrived <= fetched;

      if ((start && release_needed) || search_next) begin
        reading    <= 1'b1;
        issued     <= '0;
        filled     <= '0;
        center     <= '0;
        best_found <= 1'b0;
      end else begin
        if (served) begin
          issued  <= issued + 10'd1;
          reading <= issued != SWEEP_READS - 10'd1;
        end

        if (arrived) begin
          previous_median   <= center_median;
          center_median     <= next_median;
          center_persistent <= pers_rdata[15];
          if (filled != 2'd2) begin
            filled <= filled + 2'd1;
          end
        end

        if (evaluate) begin
          center <= center + 9'd1;
        end

        if (evaluate && phase == SEARCH && candidate && stronger) begin
          best_found  <= 1'b1;
          best_median <= center_median;
          best_bin    <= center;
        end
      end
    end
  end

  // Slot decisions
  always_ff @(posedge pass_clock or negedge rst_n) begin
    if (!rst_n) begin
      assigned  <= '0;
      pinned    <= '0;
      auto_mode <= '0;
      load      <= '0;
      active    <= '0;
      for (int s = 0; s < SLOTS; s++) begin
        bin[s] <= '0;
      end
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (start) begin
          auto_mode[s] <= mode_auto[s];
          if (mode_pin[s] && !pin_kept[s]) begin
            assigned[s] <= 1'b1;
            pinned[s]   <= 1'b1;
            bin[s]      <= slot_pin_bin[9*s +: 9];
            load[s]     <= 1'b1;
            active[s]   <= 1'b1;
          end else if (mode_hold[s] && assigned[s]) begin
            assigned[s] <= 1'b0;
            load[s]     <= 1'b1;
            active[s]   <= 1'b0;
          end else begin
            load[s]     <= 1'b0;
            active[s]   <= 1'b0;
          end
        end else if (release_now[s]) begin
          assigned[s] <= 1'b0;
          load[s]     <= 1'b1;
          active[s]   <= 1'b0;
        end else if (claim_now[s]) begin
          assigned[s] <= 1'b1;
          pinned[s]   <= 1'b0;
          bin[s]      <= best_bin;
          load[s]     <= 1'b1;
          active[s]   <= 1'b1;
        end
      end
    end
  end

  // The table data may come straight from its macro, so it is registered
  // before the negation.
  always_ff @(posedge entry_clock or negedge rst_n) begin
    if (!rst_n) begin
      table_entry <= '0;
    end else begin
      table_entry <= seed_rdata[31:0];
    end
  end

  // Applied assignment
  always_ff @(posedge shown_clock or negedge rst_n) begin
    if (!rst_n) begin
      shown_pinned <= '0;
      for (int s = 0; s < SLOTS; s++) begin
        shown_bin[s] <= '0;
      end
    end else begin
      shown_pinned <= pinned;
      for (int s = 0; s < SLOTS; s++) begin
        shown_bin[s] <= bin[s];
      end
    end
  end

  // Seeds and outputs per slot
  // The entry of bin 2c is read first and moves on to second_seed when the
  // entry of bin c arrives, so both seeds take the same clock gate.
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic        seed_clock;
    logic [31:0] seed;
    logic [31:0] second_seed;

    clock_gate u_seed_gate (
      .clk         (clk),
      .enable      ((phase == STORE) & current[s]),
      .test_enable (scan_en),
      .gated_clk   (seed_clock)
    );

    always_ff @(posedge seed_clock or negedge rst_n) begin
      if (!rst_n) begin
        seed        <= '0;
        second_seed <= '0;
      end else begin
        seed        <= new_seed;
        second_seed <= seed;
      end
    end

    assign slot_command[HEAD_BITS*s +: HEAD_BITS]                 = {load[s], active[s], seed};
    assign slot_command[HEAD_BITS*SLOTS+SEED_BITS*s +: SEED_BITS] = second_seed;
    assign slot_bin[9*s +: 9] = shown_bin[s];
  end

  assign slot_pinned = shown_pinned;

endmodule
