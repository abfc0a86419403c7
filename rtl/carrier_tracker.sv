// Carrier tracker. Each bin of a processed frame reads its history of eight
// past log powers, takes the median of nine and writes the shifted history
// back. The medians pass through a window, where each centre bin is compared
// with the fourth smallest of its neighbours 2 to 5 bins away and its
// persistence count is updated. Both rank selections resolve two bits a cycle
// over four cycles, so each history bank has its own median unit and two
// reference units take turns. The first ten medians are kept to close the
// circular neighbourhood after bin 511.
module carrier_tracker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        bin_valid,
  input  logic [8:0]  bin_index,
  input  logic [7:0]  bin_power,
  input  logic        bin_frame,
  input  logic [7:0]  detect_threshold,
  input  logic [6:0]  persist_threshold,
  output logic        busy,
  output logic        done,

  input  logic        pers_request,
  input  logic [8:0]  pers_address,
  output logic [15:0] pers_rdata,

  input  logic        bin_request,
  input  logic [8:0]  bin_address,
  output logic        bin_done,
  output logic [31:0] bin_rdata,

  output logic        hist0_enable,
  output logic        hist0_write,
  output logic [7:0]  hist0_address,
  output logic [63:0] hist0_wdata,
  input  logic [63:0] hist0_rdata,
  output logic        hist1_enable,
  output logic        hist1_write,
  output logic [7:0]  hist1_address,
  output logic [63:0] hist1_wdata,
  input  logic [63:0] hist1_rdata,
  output logic        pers_enable,
  output logic        pers_write,
  output logic [8:0]  pers_sram_address,
  output logic [15:0] pers_wdata,
  input  logic [15:0] pers_sram_rdata
);

  localparam logic [8:0] LAST_BIN     = 9'd511;
  localparam logic [8:0] HEAD_BINS    = 9'd10;
  localparam logic [8:0] FIRST_CENTER = 9'd5;
  localparam logic [8:0] LAST_CENTER  = 9'd4;
  localparam logic [3:0] TAIL_STEPS   = 4'd10;
  localparam logic [6:0] COUNT_LIMIT  = 7'd127;
  localparam logic [1:0] LAST_PHASE   = 2'd3;
  localparam logic [1:0] READ_PHASE   = 2'd2;

  // At least five of nine flags. The count of each group of three is taken as
  // a thermometer code, which maps to about half the depth of an adder tree.
  function automatic logic at_least_five(input logic [8:0] flags);
    logic [2:0] reach [3];
    for (int g = 0; g < 3; g++) begin
      reach[g][0] = flags[3*g] | flags[3*g+1] | flags[3*g+2];
      reach[g][1] = (flags[3*g] & flags[3*g+1]) | (flags[3*g] & flags[3*g+2]) | (flags[3*g+1] & flags[3*g+2]);
      reach[g][2] = flags[3*g] & flags[3*g+1] & flags[3*g+2];
    end
    // groups reaching 3 + 2 + 0, 3 + 1 + 1 and 2 + 2 + 1 in any order
    at_least_five = (reach[0][2] & reach[1][1]) | (reach[0][2] & reach[2][1])
                  | (reach[1][2] & reach[0][1]) | (reach[1][2] & reach[2][1])
                  | (reach[2][2] & reach[0][1]) | (reach[2][2] & reach[1][1])
                  | (reach[0][2] & reach[1][0] & reach[2][0])
                  | (reach[1][2] & reach[0][0] & reach[2][0])
                  | (reach[2][2] & reach[0][0] & reach[1][0])
                  | (reach[0][1] & reach[1][1] & reach[2][0])
                  | (reach[0][1] & reach[2][1] & reach[1][0])
                  | (reach[1][1] & reach[2][1] & reach[0][0]);
  endfunction

  // Two bits of a rank selection over nine values, most significant first. A
  // result bit is one when at least five values carry a one, and every value
  // that differs from it is settled above or below for the bits that follow.
  // With a zero as ninth value the same selection gives the fourth smallest
  // of the other eight.
  function automatic logic [19:0] select_pair(input logic [17:0] pairs,
                                              input logic [8:0]  settled_in,
                                              input logic [8:0]  above_in);
    logic [8:0] settled;
    logic [8:0] above;
    logic [8:0] bits;
    logic [1:0] result;
    settled = settled_in;
    above   = above_in;
    for (int level = 1; level >= 0; level--) begin
      for (int i = 0; i < 9; i++) begin
        bits[i] = settled[i] ? above[i] : pairs[2*i+level];
      end
      result[level] = at_least_five(bits);
      settled       = settled | (bits ^ {9{result[level]}});
      above         = bits;
    end
    select_pair = {result, settled, above};
  endfunction

  // Control state
  logic       swept;
  logic       tracking;
  logic       frame_b_due;
  logic [8:0] write_address;
  logic       write_pending;
  logic       write_last;
  logic       fetch_bin;
  logic       fetch_readback;
  logic       arrive_bin;
  logic       arrive_readback;
  logic       update_bin;
  logic [1:0] bank_read_done;
  logic       pers_read_done;
  logic [3:0] tail_left;
  logic       tail_phase;
  logic       step_start;
  logic       next_unit;
  logic       detect;
  logic       detect_unit;
  logic [8:0] center;

  // Data registers
  logic [8:0]  fetch_index;
  logic [7:0]  fetch_power;
  logic [8:0]  arrive_index;
  logic [7:0]  arrive_power;
  logic [8:0]  update_index;
  logic [15:0] pers_read;
  // Packed, so that synthesis keeps one register per entry. As an unpacked
  // array it became a memory that Yosys widens to two entries a word, and the
  // RTL comparison in sign-off then paired its bits with the wrong entries.
  logic [11:0][7:0] window;
  logic [7:0]  head [10];
  logic [7:0]  reference;
  logic [15:0] result;
  logic        frame_b;
  logic [7:0]  detect_level;
  logic [6:0]  persist_level;

  // Per bank and per unit signals
  logic [63:0] bank_rdata [2];
  logic [63:0] bank_wdata [2];
  logic [7:0]  bank_newest [2];
  logic [1:0]  bank_read;
  logic [1:0]  bank_write;
  logic [1:0]  bank_clear;
  logic [1:0]  median_finish;
  logic [1:0]  median_head;
  logic [1:0]  median_last;
  logic [7:0]  median_value [2];
  logic [1:0]  reference_finish;
  logic [1:0]  reference_read;
  logic [7:0]  reference_value [2];
  logic [7:0]  center_median [2];
  logic [8:0]  center_index [2];

  // Memory access decisions
  logic       frame_start;
  logic       fetch;
  logic       write_now;
  logic       step_read;
  logic       allocator_read;
  logic       frame_end;
  logic       tail_shift;
  logic       median_done;
  logic       median_first;
  logic       median_final;
  logic [7:0] median;
  logic       window_shift;
  logic       head_shift;
  logic       reference_done;
  logic       awake;

  assign frame_start    = bin_valid & (bin_index == '0);
  assign fetch          = fetch_bin | fetch_readback;
  assign bank_read      = {fetch & fetch_index[0], fetch & ~fetch_index[0]};
  assign bank_write     = {update_bin & update_index[0], update_bin & ~update_index[0]};
  assign bank_clear     = {~swept & write_address[0], ~swept & ~write_address[0]};
  assign step_read      = |reference_read;
  // a result waits one cycle when a step reads in the same cycle
  assign write_now      = write_pending & ~step_read;
  assign allocator_read = pers_request & ~busy;
  assign frame_end      = write_now & write_last;
  assign tail_shift     = tail_phase & (tail_left != '0);
  assign median_done    = |median_finish;
  assign median_first   = |(median_finish & median_head);
  assign median_final   = |(median_finish & median_last);
  assign median         = median_finish[1] ? median_value[1] : median_value[0];
  assign window_shift   = median_done | tail_shift;
  assign head_shift     = median_first | tail_shift;
  assign reference_done = |reference_finish;

  // Frame B is due from the end of frame A, so the allocator never reads the
  // persistence memory between the two frames of an epoch.
  assign busy = ~swept | tracking | frame_b_due | done;

  // Clock gates
  logic control_clock;
  logic fetch_clock;
  logic arrive_clock;
  logic update_clock;
  logic pers_clock;
  logic window_clock;
  logic head_clock;
  logic reference_clock;
  logic result_clock;
  logic threshold_clock;

  assign awake = bin_valid | bin_request | pers_request | ~swept | tracking | fetch_readback
               | arrive_readback | bin_done | done | (|bank_read_done) | pers_read_done;

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (awake),
    .test_enable (scan_en),
    .gated_clk   (control_clock)
  );

  clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (bin_valid | bin_request),
    .test_enable (scan_en),
    .gated_clk   (fetch_clock)
  );

  clock_gate u_arrive_gate (
    .clk         (clk),
    .enable      (fetch),
    .test_enable (scan_en),
    .gated_clk   (arrive_clock)
  );

  clock_gate u_update_gate (
    .clk         (clk),
    .enable      (arrive_bin | arrive_readback),
    .test_enable (scan_en),
    .gated_clk   (update_clock)
  );

  clock_gate u_pers_gate (
    .clk         (clk),
    .enable      (pers_read_done),
    .test_enable (scan_en),
    .gated_clk   (pers_clock)
  );

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_shift),
    .test_enable (scan_en),
    .gated_clk   (window_clock)
  );

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_shift),
    .test_enable (scan_en),
    .gated_clk   (head_clock)
  );

  clock_gate u_reference_gate (
    .clk         (clk),
    .enable      (reference_done),
    .test_enable (scan_en),
    .gated_clk   (reference_clock)
  );

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (detect),
    .test_enable (scan_en),
    .gated_clk   (result_clock)
  );

  clock_gate u_threshold_gate (
    .clk         (clk),
    .enable      (frame_start),
    .test_enable (scan_en),
    .gated_clk   (threshold_clock)
  );

  // Bin and readback stages
  always_ff @(posedge control_clock or negedge rst_n) begin
    if (!rst_n) begin
      fetch_bin       <= 1'b0;
      fetch_readback  <= 1'b0;
      arrive_bin      <= 1'b0;
      arrive_readback <= 1'b0;
      update_bin      <= 1'b0;
      bin_done        <= 1'b0;
      bank_read_done  <= '0;
      pers_read_done  <= 1'b0;
    end else begin
      fetch_bin       <= bin_valid;
      fetch_readback  <= bin_request;
      arrive_bin      <= fetch_bin;
      arrive_readback <= fetch_readback;
      update_bin      <= arrive_bin;
      bin_done        <= arrive_readback;
      bank_read_done  <= bank_read;
      pers_read_done  <= pers_enable & ~pers_write;
    end
  end

  always_ff @(posedge fetch_clock or negedge rst_n) begin
    if (!rst_n) begin
      fetch_index <= '0;
      fetch_power <= '0;
    end else begin
      fetch_index <= bin_valid ? bin_index : bin_address;
      fetch_power <= bin_power;
    end
  end

  always_ff @(posedge arrive_clock or negedge rst_n) begin
    if (!rst_n) begin
      arrive_index <= '0;
      arrive_power <= '0;
    end else begin
      arrive_index <= fetch_index;
      arrive_power <= fetch_power;
    end
  end

  always_ff @(posedge update_clock or negedge rst_n) begin
    if (!rst_n) begin
      update_index <= '0;
    end else begin
      update_index <= arrive_index;
    end
  end

  // History banks and their median units
  assign bank_rdata[0] = hist0_rdata;
  assign bank_rdata[1] = hist1_rdata;

  for (genvar k = 0; k < 2; k++) begin : g_bank
    logic        bank_clock;
    logic        median_clock;
    logic [63:0] history;
    logic [7:0]  power;
    logic        start;
    logic        running;
    logic [1:0]  phase;
    logic        head_bin;
    logic        last_bin;
    logic [8:0]  settled;
    logic [8:0]  above;
    logic [5:0]  upper;
    logic [71:0] values;
    logic [17:0] pairs;
    logic [19:0] select;

    assign start  = bank_write[k];
    assign values = {history, power};

    clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (bank_read_done[k]),
      .test_enable (scan_en),
      .gated_clk   (bank_clock)
    );

    clock_gate u_median_gate (
      .clk         (clk),
      .enable      (start | running),
      .test_enable (scan_en),
      .gated_clk   (median_clock)
    );

    // The clear sweep writes these registers' reset value, zero, so they must
    // not load before it ends.
    always_ff @(posedge bank_clock or negedge rst_n) begin
      if (!rst_n) begin
        history <= '0;
        power   <= '0;
      end else begin
        history <= bank_rdata[k];
        power   <= arrive_power;
      end
    end

    always_comb begin
      for (int i = 0; i < 9; i++) begin
        pairs[2*i +: 2] = values[8*i + 6 - 2*phase +: 2];
      end
    end

    assign select = select_pair(pairs, settled, above);

    always_ff @(posedge median_clock or negedge rst_n) begin
      if (!rst_n) begin
        running   <= 1'b0;
        phase     <= '0;
        head_bin  <= 1'b0;
        last_bin  <= 1'b0;
        settled   <= '0;
        above     <= '0;
        upper     <= '0;
      end else begin
        // phase and settled flags return to zero after the last pair, ready
        // for the next start
        running <= phase != LAST_PHASE;
        phase   <= phase + 2'd1;
        settled <= (phase == LAST_PHASE) ? 9'b0 : select[17:9];
        above   <= select[8:0];
        upper   <= {upper[3:0], select[19:18]};
        if (start) begin
          head_bin <= update_index < HEAD_BINS;
          last_bin <= update_index == LAST_BIN;
        end
      end
    end

    assign median_finish[k] = running & (phase == LAST_PHASE);
    assign median_head[k]   = head_bin;
    assign median_last[k]   = last_bin;
    assign median_value[k]  = {upper, select[19:18]};
    assign bank_wdata[k]    = {history[55:0], power};
    assign bank_newest[k]   = history[7:0];
  end

  // History memories
  assign hist0_enable  = bank_read[0] | bank_write[0] | bank_clear[0];
  assign hist0_write   = bank_write[0] | bank_clear[0];
  assign hist0_address = bank_read[0] ? fetch_index[8:1] : (swept ? update_index[8:1] : write_address[8:1]);
  assign hist0_wdata   = bank_wdata[0];

  assign hist1_enable  = bank_read[1] | bank_write[1] | bank_clear[1];
  assign hist1_write   = bank_write[1] | bank_clear[1];
  assign hist1_address = bank_read[1] ? fetch_index[8:1] : (swept ? update_index[8:1] : write_address[8:1]);
  assign hist1_wdata   = bank_wdata[1];

  // Median window and first medians. The oldest entry keeps the value that
  // left the neighbourhood, for a reference unit caught by a shift.
  always_ff @(posedge window_clock) begin
    for (int k = 0; k < 11; k++) begin
      window[k] <= window[k+1];
    end
    window[11] <= tail_shift ? head[0] : median;
  end

  always_ff @(posedge head_clock) begin
    for (int k = 0; k < 9; k++) begin
      head[k] <= head[k+1];
    end
    head[9] <= median;
  end

  // Wrap after bin 511, one step every second cycle
  always_ff @(posedge control_clock or negedge rst_n) begin
    if (!rst_n) begin
      tail_left  <= '0;
      tail_phase <= 1'b0;
    end else if (median_final) begin
      tail_left  <= TAIL_STEPS;
      tail_phase <= 1'b0;
    end else if (tail_left != '0) begin
      tail_phase <= ~tail_phase;
      if (tail_phase) begin
        tail_left <= tail_left - 4'd1;
      end
    end
  end

  // Detection steps
  always_ff @(posedge control_clock or negedge rst_n) begin
    if (!rst_n) begin
      step_start  <= 1'b0;
      next_unit   <= 1'b0;
      detect      <= 1'b0;
      detect_unit <= 1'b0;
      center      <= '0;
    end else begin
      step_start  <= (median_done & ~median_first) | tail_shift;
      detect      <= reference_done;
      detect_unit <= reference_finish[1];
      if (step_start) begin
        next_unit <= ~next_unit;
      end
      if (frame_start) begin
        center <= FIRST_CENTER;
      end else if (step_start) begin
        center <= center + 9'd1;
      end
    end
  end

  // Neighbour reference units
  for (genvar j = 0; j < 2; j++) begin : g_reference
    logic        unit_clock;
    logic        center_clock;
    logic        start;
    logic        running;
    logic [1:0]  phase;
    logic        shifted;
    logic [8:0]  settled;
    logic [8:0]  above;
    logic [5:0]  upper;
    logic [63:0] neighbours;
    logic [17:0] pairs;
    logic [19:0] select;
    logic [7:0]  median_held;
    logic [8:0]  index_held;

    // The window may shift once during the four cycles, which moves this
    // unit's neighbours down by one entry.
    assign start      = step_start & (next_unit == 1'(j));
    assign neighbours = shifted
                      ? {window[10], window[9], window[8], window[7], window[3], window[2], window[1], window[0]}
                      : {window[11], window[10], window[9], window[8], window[4], window[3], window[2], window[1]};

    clock_gate u_unit_gate (
      .clk         (clk),
      .enable      (start | running),
      .test_enable (scan_en),
      .gated_clk   (unit_clock)
    );

    clock_gate u_center_gate (
      .clk         (clk),
      .enable      (start),
      .test_enable (scan_en),
      .gated_clk   (center_clock)
    );

    always_comb begin
      pairs[17:16] = 2'b00;
      for (int i = 0; i < 8; i++) begin
        pairs[2*i +: 2] = neighbours[8*i + 6 - 2*phase +: 2];
      end
    end

    assign select = select_pair(pairs, settled, above);

    always_ff @(posedge unit_clock or negedge rst_n) begin
      if (!rst_n) begin
        running <= 1'b0;
        phase   <= '0;
        shifted <= 1'b0;
        settled <= '0;
        above   <= '0;
        upper   <= '0;
      end else begin
        running <= phase != LAST_PHASE;
        phase   <= phase + 2'd1;
        shifted <= (phase != LAST_PHASE) & (shifted | window_shift);
        settled <= (phase == LAST_PHASE) ? 9'b0 : select[17:9];
        above   <= select[8:0];
        upper   <= {upper[3:0], select[19:18]};
      end
    end

    always_ff @(posedge center_clock or negedge rst_n) begin
      if (!rst_n) begin
        median_held <= '0;
        index_held  <= '0;
      end else begin
        median_held <= window[6];
        index_held  <= center;
      end
    end

    assign reference_finish[j] = running & (phase == LAST_PHASE);
    // the count is read in the third cycle so that it arrives with the reference
    assign reference_read[j]   = running & (phase == READ_PHASE);
    assign reference_value[j]  = {upper, select[19:18]};
    assign center_median[j]    = median_held;
    assign center_index[j]     = index_held;
  end

  always_ff @(posedge reference_clock or negedge rst_n) begin
    if (!rst_n) begin
      reference <= '0;
    end else begin
      reference <= reference_finish[1] ? reference_value[1] : reference_value[0];
    end
  end

  // Persistence update
  logic [7:0] detect_median;
  logic [8:0] detect_index;
  logic [9:0] limit;
  logic       over;
  logic [6:0] count;
  logic [6:0] count_next;
  logic       persistent;

  assign detect_median = detect_unit ? center_median[1] : center_median[0];
  assign detect_index  = detect_unit ? center_index[1] : center_index[0];
  assign limit         = {2'b00, reference} + {2'b00, detect_level};
  assign over          = {2'b00, detect_median} > limit;
  assign count         = pers_read[14:8];
  assign count_next    = over ? ((count == COUNT_LIMIT) ? count : count + 7'd1)
                              : ((count == '0) ? count : count - 7'd1);
  assign persistent    = count_next >= persist_level;

  // The clear sweep writes this register's reset value, zero.
  always_ff @(posedge result_clock or negedge rst_n) begin
    if (!rst_n) begin
      result <= '0;
    end else begin
      result <= {persistent, count_next, detect_median};
    end
  end

  always_ff @(posedge threshold_clock or negedge rst_n) begin
    if (!rst_n) begin
      frame_b       <= 1'b0;
      detect_level  <= '0;
      persist_level <= '0;
    end else begin
      frame_b       <= bin_frame;
      detect_level  <= detect_threshold;
      persist_level <= persist_threshold;
    end
  end

  // Persistence writes, clear sweep and frame end
  always_ff @(posedge control_clock or negedge rst_n) begin
    if (!rst_n) begin
      swept         <= 1'b0;
      write_address <= '0;
      write_pending <= 1'b0;
      write_last    <= 1'b0;
      tracking      <= 1'b0;
      frame_b_due   <= 1'b0;
      done          <= 1'b0;
    end else begin
      if (!swept) begin
        write_address <= write_address + 9'd1;
        swept         <= write_address == LAST_BIN;
      end else if (detect) begin
        write_address <= detect_index;
      end

      if (detect) begin
        write_pending <= 1'b1;
        write_last    <= detect_index == LAST_CENTER;
      end else if (write_now) begin
        write_pending <= 1'b0;
      end

      if (bin_valid) begin
        tracking    <= 1'b1;
        frame_b_due <= 1'b0;
      end else if (frame_end) begin
        tracking    <= 1'b0;
        frame_b_due <= ~frame_b;
      end

      done <= frame_end & frame_b;
    end
  end

  // Persistence memory, shared with the allocator and bin reads while idle
  assign pers_enable       = ~swept | step_read | write_now | fetch_readback | allocator_read;
  assign pers_write        = ~swept | write_now;
  assign pers_sram_address = step_read      ? (reference_read[1] ? center_index[1] : center_index[0])
                           : fetch_readback ? fetch_index
                           : pers_write     ? write_address
                           : pers_address;
  assign pers_wdata        = result;

  always_ff @(posedge pers_clock or negedge rst_n) begin
    if (!rst_n) begin
      pers_read <= '0;
    end else begin
      pers_read <= pers_sram_rdata;
    end
  end

  // The macro output feeds this register alone, so the allocator sees its
  // data two cycles after the request.
  assign pers_rdata = pers_read;

  // Bin readback
  assign bin_rdata = {pers_read, bank_newest[update_index[0]], 8'h00};

endmodule
