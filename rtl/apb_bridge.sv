// APB4 slave that carries each access from pclk to the core clock and back with a
// four-phase handshake. The access fields wait in pclk registers while the request
// level crosses, and the answer waits in a core register while the acknowledge level
// returns. Neither store takes a reset, so a reset on one side never changes a value
// that the other side may still be capturing.
module apb_bridge (
  input  logic        pclk,
  input  logic        apb_rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  apb_pprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic        core_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  output logic        core_request,
  output logic        core_write,
  output logic [11:0] core_address,
  output logic [31:0] core_wdata,
  output logic [3:0]  core_strobe,
  input  logic        core_done,
  input  logic [31:0] core_rdata,
  input  logic        core_error
);

  logic        request_q;
  logic        acknowledge_q;
  logic        request_seen;
  logic        acknowledge_seen;
  logic        core_running;

  logic [9:0]  held_address;
  logic        held_write;
  logic [31:0] held_wdata;
  logic [3:0]  held_strobe;

  logic [31:0] result_rdata;
  logic        result_error;

  // Level synchronizers
  // They take no reset, so that after either reset they show the true level of the
  // other side and not a low that was never there.
  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request_q),
    .q     (request_seen)
  );

  sync_2ff u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (acknowledge_q),
    .q     (acknowledge_seen)
  );

  sync_2ff u_core_state_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_running)
  );

  // APB side
  // While the core is in reset an access is refused in its first access cycle, so it
  // still takes one wait state like every other access.
  logic launch;
  logic refuse;
  logic answered;
  logic abandoned;

  assign launch    = apb_psel & ~apb_pready & ~request_q & ~acknowledge_seen & core_running;
  assign refuse    = apb_psel & apb_penable & ~apb_pready & ~request_q & ~core_running;
  assign answered  = request_q & acknowledge_seen;
  assign abandoned = request_q & ~acknowledge_seen & ~core_running;

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      request_q   <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else begin
      request_q   <= launch | (request_q & ~answered & ~abandoned);
      apb_pready  <= answered | abandoned | refuse;
      apb_pslverr <= (answered & result_error) | abandoned | refuse;
      if (answered && !held_write && !result_error) begin
        apb_prdata <= result_rdata;
      end else begin
        apb_prdata <= '0;
      end
    end
  end

  // Held access fields
  always_ff @(posedge pclk) begin
    if (launch) begin
      held_address <= apb_paddr[11:2];
      held_write   <= apb_pwrite;
      held_wdata   <= apb_pwdata;
      held_strobe  <= apb_pstrb;
    end
  end

  // Core side
  // A request is taken only once its level has been seen low since the last one or
  // since the core reset. A request withdrawn while the core is busy gets no
  // acknowledge, and one raised again meanwhile is taken after the busy access ends.
  logic armed_q;
  logic busy_q;
  logic start;
  logic finish;
  logic [9:0] core_word;

  assign start  = request_seen & armed_q & ~busy_q;
  assign finish = busy_q & core_done;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      armed_q       <= 1'b0;
      busy_q        <= 1'b0;
      core_request  <= 1'b0;
      acknowledge_q <= 1'b0;
    end else begin
      armed_q       <= ~request_seen | (armed_q & ~start);
      busy_q        <= start | (busy_q & ~core_done);
      core_request  <= start;
      acknowledge_q <= request_seen & (acknowledge_q | (finish & ~armed_q));
    end
  end

  // Access capture
  always_ff @(posedge clk) begin
    if (start) begin
      core_word   <= held_address;
      core_write  <= held_write;
      core_wdata  <= held_wdata;
      core_strobe <= held_strobe;
    end
  end

  assign core_address = {core_word, 2'b00};

  // Answer hold
  always_ff @(posedge clk) begin
    if (finish) begin
      result_rdata <= core_rdata;
      result_error <= core_error;
    end
  end

endmodule
