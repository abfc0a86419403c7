// Register file on the core clock. Every request from the bridge gets one core_done:
// in the same cycle for a register, or when the table or the tracker has answered for
// a table or bin access, which is passed on only while the block is stopped.
module control_regs #(
  parameter int SLOTS = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 core_request,
  input  logic                 core_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]          core_address,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]          core_wdata,
  input  logic [3:0]           core_strobe,
  output logic                 core_done,
  output logic [31:0]          core_rdata,
  output logic                 core_error,

  output logic                 engine_enable,
  output logic [7:0]           detect_threshold,
  output logic [6:0]           persist_threshold,
  output logic [SLOTS*4-1:0]   slot_step,
  output logic [2*SLOTS-1:0]   slot_mode,
  output logic [9*SLOTS-1:0]   slot_pin_bin,

  input  logic                 capture_busy,
  input  logic                 fft_busy,
  input  logic                 tracker_busy,
  input  logic                 allocator_busy,
  input  logic                 tracker_done,
  input  logic                 cadence_error,
  input  logic                 fft_saturated,
  input  logic [4:0]           exponent_a,
  input  logic [4:0]           exponent_b,
  input  logic [SLOTS-1:0]     slot_active,
  input  logic [9*SLOTS-1:0]   slot_bin,
  input  logic [SLOTS-1:0]     slot_pinned,

  output logic                 table_request,
  output logic                 table_write,
  output logic [7:0]           table_address,
  output logic [47:0]          table_wdata,
  input  logic                 table_done,
  input  logic [47:0]          table_rdata,

  output logic                 bin_request,
  output logic [8:0]           bin_address,
  input  logic                 bin_done,
  input  logic [31:0]          bin_rdata
);

  localparam logic [31:0] IDENTITY = 32'h5246_4901;

  localparam logic [9:0] ID_WORD                = 10'h000;
  localparam logic [9:0] CTRL_WORD              = 10'h001;
  localparam logic [9:0] STATUS_WORD            = 10'h002;
  localparam logic [9:0] DETECT_THRESHOLD_WORD  = 10'h003;
  localparam logic [9:0] PERSIST_THRESHOLD_WORD = 10'h004;
  localparam logic [9:0] STEP_WORD              = 10'h005;
  localparam logic [9:0] TABLE_ADDR_WORD        = 10'h006;
  localparam logic [9:0] TABLE_WINDOW_WORD      = 10'h007;
  localparam logic [9:0] TABLE_TWIDDLE_WORD     = 10'h008;
  localparam logic [9:0] BIN_ADDR_WORD          = 10'h009;
  localparam logic [9:0] BIN_DATA_WORD          = 10'h00A;
  localparam logic [9:0] BLOCK_EXP_WORD         = 10'h00B;
  localparam logic [9:0] SLOT_CTRL_WORD         = 10'h010;
  localparam logic [9:0] SLOT_STATUS_WORD       = 10'h018;

  logic [9:0]  word;
  logic [24:0] byte_mask;
  logic        stopped;
  logic        cadence_flag;
  logic        saturated_flag;
  logic [15:0] frame_pairs;
  logic [15:0] table_window;

  assign word = core_address[11:2];

  // Byte lanes up to the highest writable bit
  assign byte_mask = {core_strobe[3], {8{core_strobe[2]}}, {8{core_strobe[1]}}, {8{core_strobe[0]}}};

  // Units idle
  // The busy flags come from units across the die, so they are registered here
  // and the access checks start from idle_q. A unit can only turn busy while
  // ENGINE_ENABLE is set or another unit is busy, so the late flag never lets
  // through an access that the live flags would refuse.
  logic idle_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_q <= 1'b0;
    end else begin
      idle_q <= ~capture_busy & ~fft_busy & ~tracker_busy & ~allocator_busy;
    end
  end

  assign stopped = ~engine_enable & idle_q;

  // Address decode and read data
  logic [31:0] read_value;
  logic        mapped;
  logic        read_only;

  always_comb begin
    read_value = '0;
    mapped     = 1'b1;
    read_only  = 1'b0;
    case (word)
      ID_WORD: begin
        read_value = IDENTITY;
        read_only  = 1'b1;
      end
      CTRL_WORD: begin
        read_value[0] = engine_enable;
      end
      STATUS_WORD: begin
        read_value[0]     = stopped;
        read_value[1]     = cadence_flag;
        read_value[2]     = saturated_flag;
        read_value[11:8]  = 4'(SLOTS);
        read_value[31:16] = frame_pairs;
      end
      DETECT_THRESHOLD_WORD: begin
        read_value[7:0] = detect_threshold;
      end
      PERSIST_THRESHOLD_WORD: begin
        read_value[6:0] = persist_threshold;
      end
      STEP_WORD: begin
        read_value[SLOTS*4-1:0] = slot_step;
      end
      TABLE_ADDR_WORD: begin
        read_value[7:0] = table_address;
      end
      TABLE_WINDOW_WORD: begin
        read_value[15:0] = table_window;
      end
      TABLE_TWIDDLE_WORD: begin
        read_value = table_rdata[31:0];
      end
      BIN_ADDR_WORD: begin
        read_value[8:0] = bin_address;
      end
      BIN_DATA_WORD: begin
        read_value = bin_rdata;
        read_only  = 1'b1;
      end
      BLOCK_EXP_WORD: begin
        read_value[4:0]  = exponent_a;
        read_value[12:8] = exponent_b;
        read_only        = 1'b1;
      end
      default: begin
        mapped = 1'b0;
      end
    endcase

    for (int s = 0; s < SLOTS; s++) begin
      if (word == SLOT_CTRL_WORD + 10'(s)) begin
        read_value[1:0]   = slot_mode[2*s +: 2];
        read_value[24:16] = slot_pin_bin[9*s +: 9];
        mapped            = 1'b1;
      end
      if (word == SLOT_STATUS_WORD + 10'(s)) begin
        read_value[0]     = slot_active[s];
        read_value[1]     = slot_pinned[s];
        read_value[24:16] = slot_bin[9*s +: 9];
        mapped            = 1'b1;
        read_only         = 1'b1;
      end
    end
  end

  assign core_rdata = read_value;

  // Access checks
  logic table_selected;
  logic bin_selected;
  logic refused;
  logic accepted;
  logic write_accepted;

  assign table_selected = word == TABLE_TWIDDLE_WORD;
  assign bin_selected   = word == BIN_DATA_WORD;

  assign refused = ~mapped
                 | (core_write & read_only)
                 | ((table_selected | bin_selected) & ~stopped)
                 | (table_selected & core_write & ~&core_strobe);

  assign accepted       = core_request & ~refused;
  assign write_accepted = accepted & core_write;

  // Answer
  // A table or bin access answers when the table or the tracker has finished, and
  // with no error, because nothing can end the stopped state while it waits.
  assign core_done  = (core_request & (refused | ~(table_selected | bin_selected))) | table_done | bin_done;
  assign core_error = core_request & refused;

  // Control fields
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_enable     <= 1'b0;
      detect_threshold  <= 8'd27;
      persist_threshold <= 7'd8;
      slot_step         <= {SLOTS{4'd8}};
    end else if (write_accepted) begin
      if (word == CTRL_WORD && core_strobe[0]) begin
        engine_enable <= core_wdata[0];
      end
      if (word == DETECT_THRESHOLD_WORD && core_strobe[0]) begin
        detect_threshold <= core_wdata[7:0];
      end
      if (word == PERSIST_THRESHOLD_WORD && core_strobe[0]) begin
        persist_threshold <= core_wdata[6:0];
      end
      if (word == STEP_WORD) begin
        slot_step <= (slot_step & ~byte_mask[SLOTS*4-1:0]) | (core_wdata[SLOTS*4-1:0] & byte_mask[SLOTS*4-1:0]);
      end
    end
  end

  // Slot overrides
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_mode    <= '0;
      slot_pin_bin <= '0;
    end else if (write_accepted) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (word == SLOT_CTRL_WORD + 10'(s)) begin
          slot_mode[2*s +: 2]    <= (slot_mode[2*s +: 2] & ~byte_mask[1:0]) | (core_wdata[1:0] & byte_mask[1:0]);
          slot_pin_bin[9*s +: 9] <= (slot_pin_bin[9*s +: 9] & ~byte_mask[24:16]) | (core_wdata[24:16] & byte_mask[24:16]);
        end
      end
    end
  end

  // Table access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_request <= 1'b0;
      table_address <= '0;
      table_window  <= '0;
    end else begin
      table_request <= accepted & table_selected;
      if (table_done) begin
        table_address <= table_address + 8'd1;
        if (!core_write) begin
          table_window <= table_rdata[47:32];
        end
      end
      if (write_accepted && word == TABLE_ADDR_WORD) begin
        table_address <= (table_address & ~byte_mask[7:0]) | (core_wdata[7:0] & byte_mask[7:0]);
      end
      if (write_accepted && word == TABLE_WINDOW_WORD) begin
        table_window <= (table_window & ~byte_mask[15:0]) | (core_wdata[15:0] & byte_mask[15:0]);
      end
    end
  end

  assign table_write = core_write;
  assign table_wdata = {table_window, core_wdata};

  // Bin access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_request <= 1'b0;
      bin_address <= '0;
    end else begin
      bin_request <= accepted & bin_selected;
      if (bin_done) begin
        bin_address <= bin_address + 9'd1;
      end
      if (write_accepted && word == BIN_ADDR_WORD) begin
        bin_address <= (bin_address & ~byte_mask[8:0]) | (core_wdata[8:0] & byte_mask[8:0]);
      end
    end
  end

  // Status flags and frame count
  // A new event in the cycle of a clearing write leaves its flag set.
  logic [1:0] flag_clear;

  assign flag_clear = (write_accepted && word == STATUS_WORD && core_strobe[0]) ? core_wdata[2:1] : 2'b00;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cadence_flag   <= 1'b0;
      saturated_flag <= 1'b0;
      frame_pairs    <= '0;
    end else begin
      cadence_flag   <= cadence_error | (cadence_flag & ~flag_clear[0]);
      saturated_flag <= fft_saturated | (saturated_flag & ~flag_clear[1]);
      frame_pairs    <= frame_pairs + 16'(tracker_done);
    end
  end

endmodule
