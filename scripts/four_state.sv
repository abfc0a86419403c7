`timescale 1ns/1ps

// Four-state bench of the control outputs in func mode
module four_state_bench;

  localparam real CLK_PERIOD   = 8.333;
  localparam real PCLK_PERIOD  = 20.0;
  localparam real PCLK_PHASE   = 3.7;
  localparam real RESET_START  = 30.0;
  localparam real RESET_LENGTH = 100.0;
  localparam real SETTLE       = 100.0;
  localparam real TRAFFIC      = 4000.0;
  localparam int  MAX_WAITS    = 40;
  localparam int  MAX_REPORTS  = 10;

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
  localparam logic [11:0] ADDR_UNMAPPED          = 12'h100;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        presetn = 1'b1;
  logic        in_valid = 1'b0;
  logic [13:0] in_i = '0;
  logic [13:0] in_q = '0;
  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0]  apb_pstrb = '0;
  wire         out_valid;
  wire  [13:0] out_i;
  wire  [13:0] out_q;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire  [7:0]  scan_out;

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
    .apb_pprot   (3'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(PCLK_PHASE);
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  int    errors = 0;
  int    checks = 0;
  int    samples_sent = 0;
  int    samples_out = 0;
  int    accesses = 0;
  bit    checking = 1'b0;
  bit    sending = 1'b0;
  string names [11] = '{"out_valid", "apb_pready", "apb_pslverr", "scan_out[0]", "scan_out[1]", "scan_out[2]",
                        "scan_out[3]", "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[7]"};
  int    unknown [11];
  string first_error;

  task automatic report(input string message);
    if (errors == 0) first_error = $sformatf("%s at %0.3f ns", message, $realtime);
    errors++;
    if (errors <= MAX_REPORTS) $display("error: %s at %0.3f ns", message, $realtime);
  endtask

  task automatic check_known(input int index, input logic value);
    if (!$isunknown(value)) return;
    unknown[index]++;
    report($sformatf("%s is %b", names[index], value));
  endtask

  // Control outputs, mid-cycle in their own clock
  always @(negedge clk) if (checking) begin
    checks++;
    check_known(0, out_valid);
    for (int chain = 0; chain < 8; chain++) check_known(3 + chain, scan_out[chain]);
    if (out_valid === 1'b1) samples_out++;
  end

  always @(negedge pclk) if (checking) begin
    checks++;
    check_known(1, apb_pready);
    check_known(2, apb_pslverr);
  end

  // Samples every second cycle, with a gap now and then
  always @(negedge clk) begin
    in_valid <= 1'b0;
    if (sending && !in_valid && $urandom_range(7) != 0) begin
      in_valid <= 1'b1;
      in_i <= 14'($urandom);
      in_q <= 14'($urandom);
      samples_sent++;
    end
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waits;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? wdata : 32'd0;
    apb_pstrb = write ? 4'hF : 4'h0;
    @(negedge pclk);
    apb_penable = 1'b1;
    for (waits = 0; waits <= MAX_WAITS; waits++) begin
      #(PCLK_PERIOD / 2.0 - 1.0);
      if (apb_pready === 1'b1) break;
      @(negedge pclk);
    end
    if (waits > MAX_WAITS) report($sformatf("access to %03h never completed", address));
    rdata = apb_prdata;
    accesses++;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    apb_access(1'b1, address, data, unused);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    apb_access(1'b0, address, 32'd0, data);
  endtask

  initial begin
    logic [31:0] data;

    // Both resets at the minimum length, from an unknown state
    #(RESET_START);
    rst_n = 1'b0;
    presetn = 1'b0;
    #(2 * PCLK_PERIOD);
    checking = 1'b1;
    #(RESET_LENGTH - 2 * PCLK_PERIOD);
    rst_n = 1'b1;
    presetn = 1'b1;

    // The core leaves reset two clk edges after rst_n, and the APB side
    // sees that up to three pclk edges later
    #(SETTLE);
    sending = 1'b1;

    // Register traffic
    apb_read(ADDR_ID, data);
    if (data !== 32'h5246_4901) report($sformatf("ID reads %h", data));
    apb_read(ADDR_STATUS, data);
    apb_write(ADDR_DETECT_THRESHOLD, 32'd40);
    apb_read(ADDR_DETECT_THRESHOLD, data);
    if (data !== 32'd40) report($sformatf("DETECT_THRESHOLD reads %h after writing 40", data));
    apb_write(ADDR_PERSIST_THRESHOLD, 32'd5);
    apb_write(ADDR_STEP, 32'h0000_0567);
    apb_read(ADDR_STEP, data);
    apb_write(ADDR_TABLE_ADDR, 32'd5);
    apb_write(ADDR_TABLE_WINDOW, 32'h0000_1234);
    apb_write(ADDR_TABLE_TWIDDLE, 32'h7FFF_0000);
    apb_read(ADDR_TABLE_ADDR, data);
    apb_write(ADDR_SLOT_CTRL, 32'd2);
    apb_read(ADDR_SLOT_STATUS, data);
    apb_write(ADDR_BIN_ADDR, 32'd17);
    apb_read(ADDR_BIN_DATA, data);
    apb_read(ADDR_BLOCK_EXP, data);
    apb_write(ADDR_CTRL, 32'd0);
    apb_read(ADDR_UNMAPPED, data);
    apb_write(ADDR_ID, 32'hFFFF_FFFF);
    apb_read(ADDR_STATUS, data);

    // Samples run on, then drain through the cascade
    if ($realtime < RESET_START + RESET_LENGTH + SETTLE + TRAFFIC)
      #(RESET_START + RESET_LENGTH + SETTLE + TRAFFIC - $realtime);
    sending = 1'b0;
    #(40 * CLK_PERIOD);
    if (samples_out != samples_sent) report($sformatf("%0d samples sent, %0d came out", samples_sent, samples_out));
    if (errors == 0) begin
      $display("FOUR STATE PASS: %0d sampled edges, %0d samples, %0d APB accesses", checks, samples_sent, accesses);
    end else begin
      string counts;
      counts = "";
      foreach (unknown[index]) if (unknown[index] > 0) counts = {counts, $sformatf(", %s %0d times", names[index], unknown[index])};
      if (counts != "") counts = {", unknown", counts.substr(1, counts.len() - 1)};
      $display("FOUR STATE FAIL: %0d errors in %0d sampled edges%s, first %s", errors, checks, counts, first_error);
    end
    $finish;
  end

endmodule
