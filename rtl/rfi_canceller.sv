// Narrowband RFI canceller, one antenna arm
module rfi_canceller #(
  parameter int SLOTS = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  input  logic        in_valid,
  input  logic [13:0] in_i,
  input  logic [13:0] in_q,

  output logic        out_valid,
  output logic [13:0] out_i,
  output logic [13:0] out_q,

  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  input  logic [2:0]  apb_pprot,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int CASCADE_BITS = 14 + SLOTS;

  // Command bus
  // Slot s has {load, active, seed} at bit 34 * s and its second seed at bit
  // 34 * SLOTS + 32 * s. A seed is {I, Q} with 16 bits per part.
  localparam int COMMAND_BITS = 66;

  // Resets
  logic core_rst_n;
  logic apb_rst_n;

  reset_sync u_core_reset (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  reset_sync u_apb_reset (
    .clk       (pclk),
    .arst_n    (presetn),
    .test_mode (test_mode),
    .rst_n     (apb_rst_n)
  );

  // Scan chains are stitched by the flow
  assign scan_out = '0;

  // Sample stream
  logic        sample_valid;
  logic [13:0] sample_i;
  logic [13:0] sample_q;
  logic [11:0] sample_index;
  logic        sample_apply;
  logic        cadence_error;
  logic        apply_armed;
  logic        apply_taken;

  sample_in u_sample_in (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .in_valid      (in_valid),
    .in_i          (in_i),
    .in_q          (in_q),
    .apply_armed   (apply_armed),
    .apply_taken   (apply_taken),
    .sample_valid  (sample_valid),
    .sample_i      (sample_i),
    .sample_q      (sample_q),
    .sample_index  (sample_index),
    .sample_apply  (sample_apply),
    .cadence_error (cadence_error)
  );

  // Canceller cascade
  logic                          chain_valid [SLOTS+1];
  logic                          chain_apply [SLOTS+1];
  logic signed [CASCADE_BITS-1:0] chain_i    [SLOTS+1];
  logic signed [CASCADE_BITS-1:0] chain_q    [SLOTS+1];
  logic [SLOTS*COMMAND_BITS-1:0] chain_command [SLOTS+1];
  logic [SLOTS*COMMAND_BITS-1:0] slot_command;
  logic [SLOTS-1:0]              slot_active;
  logic [SLOTS*4-1:0]            slot_step;

  assign chain_valid[0]   = sample_valid;
  assign chain_apply[0]   = sample_apply;
  assign chain_i[0]       = CASCADE_BITS'(signed'(sample_i));
  assign chain_q[0]       = CASCADE_BITS'(signed'(sample_q));
  assign chain_command[0] = slot_command;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    canceller_slot #(
      .WIDTH         (14 + s),
      .INDEX         (s),
      .SLOTS         (SLOTS),
      .COMMAND_BITS  (COMMAND_BITS)
    ) u_slot (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .scan_en     (scan_en),
      .step        (slot_step[4*s +: 4]),
      .x_valid     (chain_valid[s]),
      .x_apply     (chain_apply[s]),
      .x_i         (chain_i[s][13+s:0]),
      .x_q         (chain_q[s][13+s:0]),
      .command_in  (chain_command[s]),
      .e_valid     (chain_valid[s+1]),
      .e_apply     (chain_apply[s+1]),
      .e_i         (chain_i[s+1][14+s:0]),
      .e_q         (chain_q[s+1][14+s:0]),
      .command_out (chain_command[s+1]),
      .active      (slot_active[s])
    );

    if (s + 1 < SLOTS) begin : g_extend
      assign chain_i[s+1][CASCADE_BITS-1:15+s] = '0;
      assign chain_q[s+1][CASCADE_BITS-1:15+s] = '0;
    end
  end

  sample_out #(
    .WIDTH (CASCADE_BITS)
  ) u_sample_out (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .e_valid   (chain_valid[SLOTS]),
    .e_i       (chain_i[SLOTS]),
    .e_q       (chain_q[SLOTS]),
    .out_valid (out_valid),
    .out_i     (out_i),
    .out_q     (out_q)
  );

  // Frame capture
  logic        engine_enable;
  logic        capture_busy;
  logic [1:0]  frame_ready;
  logic        load_enable;
  logic        load_buffer;
  logic [8:0]  load_address;
  logic [31:0] load_data;

  logic        cap0_enable;
  logic        cap0_write;
  logic [8:0]  cap0_address;
  logic [31:0] cap0_wdata;
  logic [31:0] cap0_rdata;
  logic        cap1_enable;
  logic        cap1_write;
  logic [8:0]  cap1_address;
  logic [31:0] cap1_wdata;
  logic [31:0] cap1_rdata;

  frame_capture u_capture (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .sample_valid  (sample_valid),
    .sample_i      (sample_i),
    .sample_q      (sample_q),
    .sample_index  (sample_index),
    .engine_enable (engine_enable),
    .busy          (capture_busy),
    .frame_ready   (frame_ready),
    .load_enable   (load_enable),
    .load_buffer   (load_buffer),
    .load_address  (load_address),
    .load_data     (load_data),
    .cap0_enable   (cap0_enable),
    .cap0_write    (cap0_write),
    .cap0_address  (cap0_address),
    .cap0_wdata    (cap0_wdata),
    .cap0_rdata    (cap0_rdata),
    .cap1_enable   (cap1_enable),
    .cap1_write    (cap1_write),
    .cap1_address  (cap1_address),
    .cap1_wdata    (cap1_wdata),
    .cap1_rdata    (cap1_rdata)
  );

  sram_512x32 cap0 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (cap0_enable),
    .write   (cap0_write),
    .address (cap0_address),
    .wdata   (cap0_wdata),
    .rdata   (cap0_rdata)
  );

  sram_512x32 cap1 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (cap1_enable),
    .write   (cap1_write),
    .address (cap1_address),
    .wdata   (cap1_wdata),
    .rdata   (cap1_rdata)
  );

  // FFT engine with its working store and table
  logic        fft_busy;
  logic        fft_saturated;
  logic [4:0]  exponent_a;
  logic [4:0]  exponent_b;

  logic        bin_valid;
  logic [8:0]  bin_index;
  logic [7:0]  bin_power;
  logic        bin_frame;

  logic        seed_request;
  logic [7:0]  seed_address;
  logic        seed_grant;
  logic        table_request;
  logic        table_write;
  logic [7:0]  table_address;
  logic [47:0] table_wdata;
  logic        table_done;
  logic [47:0] table_rdata;

  logic [3:0]  bank_read_enable;
  logic [7:0]  bank_read_address  [4];
  logic [31:0] bank_rdata         [4];
  logic [3:0]  bank_write_enable;
  logic [7:0]  bank_write_address [4];
  logic [31:0] bank_wdata         [4];

  logic        wtab_enable;
  logic        wtab_write;
  logic [7:0]  wtab_address;
  logic [47:0] wtab_wdata;
  logic [47:0] wtab_rdata;

  fft_engine u_fft (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .frame_ready        (frame_ready),
    .load_enable        (load_enable),
    .load_buffer        (load_buffer),
    .load_address       (load_address),
    .load_data          (load_data),
    .bin_valid          (bin_valid),
    .bin_index          (bin_index),
    .bin_power          (bin_power),
    .bin_frame          (bin_frame),
    .busy               (fft_busy),
    .saturated          (fft_saturated),
    .exponent_a         (exponent_a),
    .exponent_b         (exponent_b),
    .seed_request       (seed_request),
    .seed_address       (seed_address),
    .seed_grant         (seed_grant),
    .table_request      (table_request),
    .table_write        (table_write),
    .table_address      (table_address),
    .table_wdata        (table_wdata),
    .table_done         (table_done),
    .table_rdata        (table_rdata),
    .bank_read_enable   (bank_read_enable),
    .bank_read_address  (bank_read_address),
    .bank_rdata         (bank_rdata),
    .bank_write_enable  (bank_write_enable),
    .bank_write_address (bank_write_address),
    .bank_wdata         (bank_wdata),
    .wtab_enable        (wtab_enable),
    .wtab_write         (wtab_write),
    .wtab_address       (wtab_address),
    .wtab_wdata         (wtab_wdata),
    .wtab_rdata         (wtab_rdata)
  );

  sram_256x32_2p fft0 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (bank_read_enable[0]),
    .read_address  (bank_read_address[0]),
    .rdata         (bank_rdata[0]),
    .write_enable  (bank_write_enable[0]),
    .write_address (bank_write_address[0]),
    .wdata         (bank_wdata[0])
  );

  sram_256x32_2p fft1 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (bank_read_enable[1]),
    .read_address  (bank_read_address[1]),
    .rdata         (bank_rdata[1]),
    .write_enable  (bank_write_enable[1]),
    .write_address (bank_write_address[1]),
    .wdata         (bank_wdata[1])
  );

  sram_256x32_2p fft2 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (bank_read_enable[2]),
    .read_address  (bank_read_address[2]),
    .rdata         (bank_rdata[2]),
    .write_enable  (bank_write_enable[2]),
    .write_address (bank_write_address[2]),
    .wdata         (bank_wdata[2])
  );

  sram_256x32_2p fft3 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (bank_read_enable[3]),
    .read_address  (bank_read_address[3]),
    .rdata         (bank_rdata[3]),
    .write_enable  (bank_write_enable[3]),
    .write_address (bank_write_address[3]),
    .wdata         (bank_wdata[3])
  );

  sram_256x48 wtab (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (wtab_enable),
    .write   (wtab_write),
    .address (wtab_address),
    .wdata   (wtab_wdata),
    .rdata   (wtab_rdata)
  );

  // Carrier tracker with history and persistence
  logic [7:0]  detect_threshold;
  logic [6:0]  persist_threshold;
  logic        tracker_busy;
  logic        tracker_done;
  logic        pers_request;
  logic [8:0]  pers_address;
  logic [15:0] pers_rdata;
  logic        bin_request;
  logic [8:0]  bin_address;
  logic        bin_done;
  logic [31:0] bin_rdata;

  logic        hist0_enable;
  logic        hist0_write;
  logic [7:0]  hist0_address;
  logic [63:0] hist0_wdata;
  logic [63:0] hist0_rdata;
  logic        hist1_enable;
  logic        hist1_write;
  logic [7:0]  hist1_address;
  logic [63:0] hist1_wdata;
  logic [63:0] hist1_rdata;
  logic        pers_enable;
  logic        pers_write;
  logic [8:0]  pers_sram_address;
  logic [15:0] pers_wdata;
  logic [15:0] pers_sram_rdata;

  carrier_tracker u_tracker (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .bin_valid         (bin_valid),
    .bin_index         (bin_index),
    .bin_power         (bin_power),
    .bin_frame         (bin_frame),
    .detect_threshold  (detect_threshold),
    .persist_threshold (persist_threshold),
    .busy              (tracker_busy),
    .done              (tracker_done),
    .pers_request      (pers_request),
    .pers_address      (pers_address),
    .pers_rdata        (pers_rdata),
    .bin_request       (bin_request),
    .bin_address       (bin_address),
    .bin_done          (bin_done),
    .bin_rdata         (bin_rdata),
    .hist0_enable      (hist0_enable),
    .hist0_write       (hist0_write),
    .hist0_address     (hist0_address),
    .hist0_wdata       (hist0_wdata),
    .hist0_rdata       (hist0_rdata),
    .hist1_enable      (hist1_enable),
    .hist1_write       (hist1_write),
    .hist1_address     (hist1_address),
    .hist1_wdata       (hist1_wdata),
    .hist1_rdata       (hist1_rdata),
    .pers_enable       (pers_enable),
    .pers_write        (pers_write),
    .pers_sram_address (pers_sram_address),
    .pers_wdata        (pers_wdata),
    .pers_sram_rdata   (pers_sram_rdata)
  );

  sram_256x64 hist0 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (hist0_enable),
    .write   (hist0_write),
    .address (hist0_address),
    .wdata   (hist0_wdata),
    .rdata   (hist0_rdata)
  );

  sram_256x64 hist1 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (hist1_enable),
    .write   (hist1_write),
    .address (hist1_address),
    .wdata   (hist1_wdata),
    .rdata   (hist1_rdata)
  );

  sram_512x16 pers (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (pers_enable),
    .write   (pers_write),
    .address (pers_sram_address),
    .wdata   (pers_wdata),
    .rdata   (pers_sram_rdata)
  );

  // Slot allocator
  logic [2*SLOTS-1:0] slot_mode;
  logic [9*SLOTS-1:0] slot_pin_bin;
  logic [9*SLOTS-1:0] slot_bin;
  logic [SLOTS-1:0]   slot_pinned;
  logic               allocator_busy;

  slot_allocator #(
    .SLOTS        (SLOTS),
    .COMMAND_BITS (COMMAND_BITS)
  ) u_allocator (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .sample_valid   (sample_valid),
    .sample_index   (sample_index),
    .tracker_done   (tracker_done),
    .tracker_busy   (tracker_busy),
    .pers_request   (pers_request),
    .pers_address   (pers_address),
    .pers_rdata     (pers_rdata),
    .seed_request   (seed_request),
    .seed_address   (seed_address),
    .seed_grant     (seed_grant),
    .seed_rdata     (table_rdata),
    .slot_mode      (slot_mode),
    .slot_pin_bin   (slot_pin_bin),
    .apply_armed    (apply_armed),
    .apply_taken    (apply_taken),
    .slot_command   (slot_command),
    .slot_bin       (slot_bin),
    .slot_pinned    (slot_pinned),
    .busy           (allocator_busy)
  );

  // Registers and APB bridge
  logic        core_request;
  logic        core_write;
  logic [11:0] core_address;
  logic [31:0] core_wdata;
  logic [3:0]  core_strobe;
  logic        core_done;
  logic [31:0] core_rdata;
  logic        core_error;

  apb_bridge u_bridge (
    .pclk         (pclk),
    .apb_rst_n    (apb_rst_n),
    .apb_paddr    (apb_paddr),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_pwdata   (apb_pwdata),
    .apb_pstrb    (apb_pstrb),
    .apb_pprot    (apb_pprot),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .core_request (core_request),
    .core_write   (core_write),
    .core_address (core_address),
    .core_wdata   (core_wdata),
    .core_strobe  (core_strobe),
    .core_done    (core_done),
    .core_rdata   (core_rdata),
    .core_error   (core_error)
  );

  control_regs #(
    .SLOTS (SLOTS)
  ) u_regs (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .core_request      (core_request),
    .core_write        (core_write),
    .core_address      (core_address),
    .core_wdata        (core_wdata),
    .core_strobe       (core_strobe),
    .core_done         (core_done),
    .core_rdata        (core_rdata),
    .core_error        (core_error),
    .engine_enable     (engine_enable),
    .detect_threshold  (detect_threshold),
    .persist_threshold (persist_threshold),
    .slot_step         (slot_step),
    .slot_mode         (slot_mode),
    .slot_pin_bin      (slot_pin_bin),
    .capture_busy      (capture_busy),
    .fft_busy          (fft_busy),
    .tracker_busy      (tracker_busy),
    .allocator_busy    (allocator_busy),
    .tracker_done      (tracker_done),
    .cadence_error     (cadence_error),
    .fft_saturated     (fft_saturated),
    .exponent_a        (exponent_a),
    .exponent_b        (exponent_b),
    .slot_active       (slot_active),
    .slot_bin          (slot_bin),
    .slot_pinned       (slot_pinned),
    .table_request     (table_request),
    .table_write       (table_write),
    .table_address     (table_address),
    .table_wdata       (table_wdata),
    .table_done        (table_done),
    .table_rdata       (table_rdata),
    .bin_request       (bin_request),
    .bin_address       (bin_address),
    .bin_done          (bin_done),
    .bin_rdata         (bin_rdata)
  );

endmodule
