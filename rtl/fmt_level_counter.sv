// High-magnitude sample counts of one stream, with a snapshot per channel each second.
module fmt_level_counter
  import fmt_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic [CHANNELS-1:0]            code_valid,
  /* verilator lint_off UNUSEDSIGNAL */  // sign bits
  input  logic [2*CHANNELS-1:0]          code_value,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [CHANNELS-1:0]            code_first,
  input  logic [CHANNELS-1:0]            code_upper,
  input  logic                           code_bad,
  /* verilator lint_off UNUSEDSIGNAL */  // fields of the corner turn
  input  logic [6:0]                     code_desc_lo,
  input  logic [6:0]                     code_desc_hi,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [COUNT_BITS*CHANNELS-1:0] count
);

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic                  second_start;  // descriptor bit 6
    logic                  counted_next;  // descriptor bit 5
    logic                  counted;
    logic                  hit;
    logic                  restart;
    logic [COUNT_BITS-1:0] running;
    logic                  running_clk;
    logic [COUNT_BITS-1:0] snapshot;
    logic                  snapshot_clk;

    // DESCRIPTOR AT THE FIRST MARK
    assign second_start = code_upper[c] ? code_desc_hi[6] : code_desc_lo[6];
    assign counted_next = code_upper[c] ? code_desc_hi[5] : code_desc_lo[5];
    assign restart = code_first[c] & second_start;
    assign hit = code_valid[c] & ~code_bad & code_value[2*c] & (code_first[c] ? counted_next : counted);

    // S6 COUNT
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        counted <= 1'b0;
      end else if (code_first[c]) begin
        counted <= counted_next;
      end
    end

    // The gates are open during reset, so that the count and the snapshot
    // take their reset at a clock edge even when the reset never falls.
    fmt_clock_gate u_running_gate (
      .clk(clk),
      .enable(restart | hit | ~rst_n),
      .test_enable(scan_en),
      .gated_clk(running_clk)
    );

    always_ff @(posedge running_clk or negedge rst_n) begin
      if (!rst_n) begin
        running <= '0;
      end else if (restart) begin
        running <= COUNT_BITS'(hit);
      end else begin
        running <= running + 1'b1;
      end
    end

    // SNAPSHOT
    fmt_clock_gate u_snapshot_gate (
      .clk(clk),
      .enable(restart | ~rst_n),
      .test_enable(scan_en),
      .gated_clk(snapshot_clk)
    );

    always_ff @(posedge snapshot_clk or negedge rst_n) begin
      if (!rst_n) begin
        snapshot <= '0;
      end else begin
        snapshot <= running;
      end
    end

    assign count[COUNT_BITS*c +: COUNT_BITS] = snapshot;
  end

endmodule
