// Output stage: saturation to 14 bits and pin registers
module sample_out #(
  parameter int WIDTH = 18
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    e_valid,
  input  logic signed [WIDTH-1:0] e_i,
  input  logic signed [WIDTH-1:0] e_q,
  output logic                    out_valid,
  output logic [13:0]             out_i,
  output logic [13:0]             out_q
);

  logic [13:0] clipped_i;
  logic [13:0] clipped_q;

  // Saturation
  assign clipped_i = (e_i[WIDTH-1:13] == '0 || e_i[WIDTH-1:13] == '1) ? e_i[13:0] : {e_i[WIDTH-1], {13{~e_i[WIDTH-1]}}};
  assign clipped_q = (e_q[WIDTH-1:13] == '0 || e_q[WIDTH-1:13] == '1) ? e_q[13:0] : {e_q[WIDTH-1], {13{~e_q[WIDTH-1]}}};

  // Pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_i     <= '0;
      out_q     <= '0;
    end else begin
      out_valid <= e_valid;
      if (e_valid) begin
        out_i <= clipped_i;
        out_q <= clipped_q;
      end
    end
  end

endmodule
