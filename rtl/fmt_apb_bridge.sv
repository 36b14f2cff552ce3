// APB3 slave that carries each access into the core domain by a four-phase handshake.
module fmt_apb_bridge (
  // APB side
  input  logic        apb_pclk,
  input  logic        apb_presetn,
  input  logic        scan_mode,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_paddr,                // byte address, bits 1 and 0 ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Core side
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        req_valid,
  output logic        req_write,
  output logic [9:0]  req_addr,
  output logic [31:0] req_wdata,
  input  logic [31:0] rsp_rdata,
  input  logic        rsp_error
);

  // RESETS
  logic apb_rst_n;
  logic core_up;                                // apb_pclk domain
  logic apb_up;                                 // clk domain

  fmt_reset_sync u_apb_reset (
    .clk(apb_pclk),
    .rst_n_in(apb_presetn),
    .scan_mode(scan_mode),
    .rst_n_out(apb_rst_n)
  );

  // Each side sees the other side's synchronized reset as a level through a
  // synchronizer that only its own reset clears. A reset view that cleared
  // asynchronously would change in the setup window of this side's registers
  // and of the core's clock-gate enables, and split an access between them.
  fmt_sync u_core_seen (
    .clk(apb_pclk),
    .rst_n(apb_rst_n),
    .d(rst_n),
    .q(core_up)
  );

  fmt_sync u_apb_seen (
    .clk(clk),
    .rst_n(rst_n),
    .d(apb_rst_n),
    .q(apb_up)
  );

  // HANDSHAKE SYNCHRONIZERS
  logic request;                                // apb_pclk domain
  logic acknowledge;                            // clk domain
  logic request_seen;
  logic acknowledge_seen;

  fmt_sync u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(request),
    .q(request_seen)
  );

  fmt_sync u_acknowledge_sync (
    .clk(apb_pclk),
    .rst_n(apb_rst_n),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  // APB SIDE
  localparam logic [2:0] CORE_WAIT = 3'd4;

  logic        start;
  logic        loaded;                          // holds loaded at the last edge
  logic        idle;                            // nothing loaded or requested
  logic        done;
  logic        waiting;
  logic        refuse;
  logic [2:0]  wait_count;
  logic [9:0]  addr_hold;
  logic [31:0] wdata_hold;
  logic        write_hold;
  logic [31:0] rdata_hold;
  logic        error_hold;

  // A new request waits until the previous acknowledge has been seen low. It
  // rises a cycle after the holds load, so an APB reset that cuts the load
  // cannot leave a request under holds that took only part of it. idle
  // repeats ~loaded & ~request in a register that the reset clears, so that
  // reset skew cannot open the holds under an outstanding request.
  assign start = apb_psel & ~apb_pready & idle & ~acknowledge_seen & core_up;
  assign done = request & acknowledge_seen;

  // An access that finds the core domain in reset is refused only after
  // CORE_WAIT access cycles. The view of the core reset lags its release by up
  // to about 85 ns, and the wait lets an access that starts just after rst_n
  // rises see the core come up and be served. A request in flight is
  // abandoned as soon as the core reset is seen.
  assign waiting = apb_psel & apb_penable & ~apb_pready & ~request & ~core_up;
  assign refuse = (request & ~acknowledge_seen & ~core_up) | (waiting & (wait_count == CORE_WAIT));

  always_ff @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      loaded <= 1'b0;
      idle <= 1'b0;
      request <= 1'b0;
      wait_count <= '0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      loaded <= start;
      idle <= ~start & ~(loaded | (request & ~acknowledge_seen & core_up));
      request <= loaded | (request & ~acknowledge_seen & core_up);
      wait_count <= waiting ? wait_count + 3'd1 : 3'd0;
      apb_pready <= done | refuse;
      apb_pslverr <= (done & error_hold) | refuse;
      apb_prdata <= rdata_hold & {32{done & ~write_hold & ~error_hold}};
    end
  end

  // Holds
  always_ff @(posedge apb_pclk) begin
    if (start) begin
      addr_hold <= apb_paddr[11:2];
      wdata_hold <= apb_pwdata;
      write_hold <= apb_pwrite;
    end
  end

  // CORE SIDE
  // The access is the one cycle in which the request is seen and not yet
  // accepted. The acknowledge rises a cycle after the response holds load, so
  // a core reset that cuts the load cannot acknowledge holds that took only
  // part of it. armed repeats ~accepted in a register that the reset clears,
  // so that every term of req_valid falls at a core reset and the response
  // gate cannot open then. No access starts while the APB side is seen in
  // reset.
  logic accepted;
  logic armed;

  assign req_valid = request_seen & apb_up & armed;
  assign req_write = write_hold;
  assign req_addr = addr_hold;
  assign req_wdata = wdata_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted <= 1'b0;
      armed <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      accepted <= request_seen & apb_up;
      armed <= ~(request_seen & apb_up);
      acknowledge <= accepted;
    end
  end

  // Holds
  logic response_clk;

  fmt_clock_gate u_response_gate (
    .clk(clk),
    .enable(req_valid),
    .test_enable(scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    rdata_hold <= rsp_rdata;
    error_hold <= rsp_error;
  end

endmodule
