// Frame pair capture into cap0 and cap1, with the FFT load's read port
module frame_capture (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        sample_valid,
  input  logic [13:0] sample_i,
  input  logic [13:0] sample_q,
  input  logic [11:0] sample_index,
  input  logic        engine_enable,
  output logic [1:0]  frame_ready,
  output logic        busy,

  input  logic        load_enable,
  input  logic        load_buffer,
  input  logic [8:0]  load_address,
  output logic [31:0] load_data,

  output logic        cap0_enable,
  output logic        cap0_write,
  output logic [8:0]  cap0_address,
  output logic [31:0] cap0_wdata,
  input  logic [31:0] cap0_rdata,
  output logic        cap1_enable,
  output logic        cap1_write,
  output logic [8:0]  cap1_address,
  output logic [31:0] cap1_wdata,
  input  logic [31:0] cap1_rdata
);

  // Epoch decision at position 0
  logic epoch_processed;
  logic sample_processed;
  logic in_frame_a;
  logic in_frame_b;

  assign sample_processed = (sample_index == '0) ? engine_enable : epoch_processed;
  assign in_frame_a       = sample_index < 12'd512;
  assign in_frame_b       = sample_index >= 12'd256 && sample_index < 12'd768;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_processed <= 1'b0;
    end else if (sample_valid && sample_index == '0) begin
      epoch_processed <= engine_enable;
    end
  end

  // Busy until frame B is ready
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (sample_valid && sample_index == '0) begin
      busy <= engine_enable;
    end else if (frame_ready[1]) begin
      busy <= 1'b0;
    end
  end

  // Write decision
  logic        write_a;
  logic        write_b;
  logic [31:0] write_word;

  assign write_a    = sample_valid && sample_processed && in_frame_a;
  assign write_b    = sample_valid && sample_processed && in_frame_b;
  assign write_word = {{2{sample_i[13]}}, sample_i, {2{sample_q[13]}}, sample_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_ready <= '0;
    end else begin
      frame_ready[0] <= sample_valid && sample_processed && sample_index == 12'd511;
      frame_ready[1] <= sample_valid && sample_processed && sample_index == 12'd767;
    end
  end

  // Buffer-side registers
  // Each buffer's pins come straight from registers of its own, which sit
  // beside the macro. A sample cannot wait, so its write wins over a load
  // read. The engine starts a load only after the frame's last write. Keep
  // stops synthesis from merging the two copies of the write word.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap0_enable <= 1'b0;
      cap0_write  <= 1'b0;
      cap1_enable <= 1'b0;
      cap1_write  <= 1'b0;
    end else begin
      cap0_enable <= write_a || (load_enable && !load_buffer);
      cap0_write  <= write_a;
      cap1_enable <= write_b || (load_enable && load_buffer);
      cap1_write  <= write_b;
    end
  end

  // Frame B word is position - 256
  (* keep *)
  always_ff @(posedge clk) begin
    cap0_address <= write_a ? sample_index[8:0] : load_address;
    cap0_wdata   <= write_word;
    cap1_address <= write_b ? {sample_index[9], sample_index[7:0]} : load_address;
    cap1_wdata   <= write_word;
  end

  // Macro outputs go straight into registers, load_data is valid three
  // cycles after load_enable
  logic [31:0] cap0_word;
  logic [31:0] cap1_word;

  always_ff @(posedge clk) begin
    cap0_word <= cap0_rdata;
    cap1_word <= cap1_rdata;
  end

  assign load_data = load_buffer ? cap1_word : cap0_word;

endmodule
