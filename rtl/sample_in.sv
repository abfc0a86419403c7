// Input stage: pin registers, cadence check, epoch position and apply flag
module sample_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [13:0] in_i,
  input  logic [13:0] in_q,
  input  logic        apply_armed,
  output logic        apply_taken,
  output logic        sample_valid,
  output logic [13:0] sample_i,
  output logic [13:0] sample_q,
  output logic [11:0] sample_index,
  output logic        sample_apply,
  output logic        cadence_error
);

  logic        pin_valid;
  logic [13:0] pin_i;
  logic [13:0] pin_q;
  logic        accept;
  logic [11:0] next_index;

  // Pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_i     <= '0;
      pin_q     <= '0;
    end else begin
      pin_valid <= in_valid;
      pin_i     <= in_i;
      pin_q     <= in_q;
    end
  end

  // Cadence check against the last accepted sample
  assign accept     = pin_valid & ~sample_valid;
  assign next_index = sample_index + 12'd1;

  // The position resets to 4095 so that the first accepted sample gets 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid  <= 1'b0;
      sample_i      <= '0;
      sample_q      <= '0;
      sample_index  <= '1;
      sample_apply  <= 1'b0;
      cadence_error <= 1'b0;
    end else begin
      sample_valid  <= accept;
      sample_apply  <= accept & apply_armed & (&next_index);
      cadence_error <= pin_valid & sample_valid;
      if (accept) begin
        sample_i     <= pin_i;
        sample_q     <= pin_q;
        sample_index <= next_index;
      end
    end
  end

  assign apply_taken = sample_apply;

endmodule
