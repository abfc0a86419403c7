`timescale 1ns/1ps

// Shift bench for the scan chains of a netlist
module scan_shift_bench;

  localparam real PERIOD = 40.0;
  localparam int  CHAINS = 8;
  localparam int  MAX_REPORTS = 10;

  logic        clock = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;
  wire         out_valid;
  wire  [13:0] out_i;
  wire  [13:0] out_q;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;

  // Shift mode, with both resets held off as the tester holds them
  rfi_canceller dut (
    .clk         (clock),
    .rst_n       (1'b1),
    .pclk        (clock),
    .presetn     (1'b1),
    .in_valid    (1'b0),
    .in_i        (14'd0),
    .in_q        (14'd0),
    .out_valid   (out_valid),
    .out_i       (out_i),
    .out_q       (out_q),
    .apb_paddr   (12'd0),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_pwdata  (32'd0),
    .apb_pstrb   (4'd0),
    .apb_pprot   (3'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  int length [CHAINS];
  int longest = 0;
  int cycles;
  int errors = 0;
  int wrong = 0;
  int unknown_outputs = 0;
  int checked = 0;
  logic [7:0] sent [];
  logic [62:0] outputs;

  task automatic report(input string message);
    errors++;
    if (errors <= MAX_REPORTS) $display("error: %s", message);
  endtask

  initial begin
    string lengths;
    if (!$value$plusargs("lengths=%s", lengths) ||
        $sscanf(lengths, "%d,%d,%d,%d,%d,%d,%d,%d", length[0], length[1], length[2], length[3],
                length[4], length[5], length[6], length[7]) != CHAINS) begin
      $display("SHIFT FAIL: +lengths= needs eight chain lengths");
      $finish;
    end
    foreach (length[chain]) if (length[chain] > longest) longest = length[chain];

    // A bit that comes out has passed every flop of its chain, so 128 bits
    // past the longest chain check each flop with both values many times.
    cycles = longest + 128;
    sent = new[cycles];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(PERIOD / 4);

      // Compare with the bit sent one chain length earlier
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic [7:0] earlier;
        logic seen;
        logic expected;
        if (cycle < length[chain]) continue;
        earlier = sent[cycle - length[chain]];
        seen = scan_out[chain];
        expected = earlier[chain];
        checked++;
        if (seen !== expected) wrong++;
        if ($isunknown(seen))
          report($sformatf("scan_out[%0d] is %b in cycle %0d", chain, seen, cycle));
        else if (seen !== expected)
          report($sformatf("scan_out[%0d] is %b in cycle %0d, sent %b in cycle %0d", chain, seen, cycle, expected,
                           cycle - length[chain]));
      end

      // Once every chain holds known bits, so must every output. Icarus 13
      // misjudges $isunknown on some concatenations, so it gets a variable.
      outputs = {out_valid, out_i, out_q, apb_prdata, apb_pready, apb_pslverr};
      if (cycle >= longest && $isunknown(outputs)) begin
        unknown_outputs++;
        report($sformatf("outputs unknown in cycle %0d: out_valid %b out_i %b out_q %b apb_prdata %b apb_pready %b apb_pslverr %b",
                         cycle, out_valid, out_i, out_q, apb_prdata, apb_pready, apb_pslverr));
      end

      sent[cycle] = 8'($urandom);
      scan_in = sent[cycle];

      #(PERIOD / 4) clock = 1'b1;
      #(PERIOD / 2) clock = 1'b0;
    end

    if (errors == 0) $display("SHIFT PASS: %0d cycles at %0.0f ns, %0d bits compared", cycles, PERIOD, checked);
    else $display("SHIFT FAIL: %0d of %0d bits wrong, outputs unknown in %0d cycles", wrong, checked, unknown_outputs);
    $finish;
  end

endmodule
