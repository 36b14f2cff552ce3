// Requantizer of one stream: 2-bit sign and magnitude codes against the channel thresholds.
module fmt_requant
  import fmt_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [CHANNELS-1:0]   slot_valid,
  input  logic [8*CHANNELS-1:0] slot_sample,
  input  logic [CHANNELS-1:0]   slot_first,
  input  logic [CHANNELS-1:0]   slot_upper,
  input  logic                  slot_bad,
  input  logic                  slot_commit,
  input  logic [6:0]            slot_desc_lo,
  input  logic [6:0]            slot_desc_hi,
  input  logic [8*CHANNELS-1:0] thresh,
  output logic [CHANNELS-1:0]   code_valid,
  output logic [2*CHANNELS-1:0] code_value,
  output logic [CHANNELS-1:0]   code_first,
  output logic [CHANNELS-1:0]   code_upper,
  output logic                  code_bad,
  output logic [6:0]            code_desc_lo,
  output logic [6:0]            code_desc_hi
);

  logic [8*CHANNELS-1:0] committed;
  logic                  committed_clk;
  logic [2*CHANNELS-1:0] value_next;

  // COMMITTED SET
  // The gate is open during reset, so that the set takes its reset at a
  // clock edge even when the reset never falls.
  fmt_clock_gate u_committed_gate (
    .clk(clk),
    .enable(slot_commit | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(committed_clk)
  );

  always_ff @(posedge committed_clk or negedge rst_n) begin
    if (!rst_n) begin
      committed <= {CHANNELS{THRESH_RESET}};
    end else begin
      committed <= thresh;
    end
  end

  // CODES
  // No channel keeps an active threshold of its own. Each channel's next
  // sample after a commit beat is its first of the new epoch, so the committed
  // set is always the set in force, except in the upper slots of the commit
  // beat, which take the shadow set before it is copied.
  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic [7:0] sample;
    logic [7:0] limit;
    logic [7:0] magnitude;
    logic       negative;
    logic       high;

    assign sample = slot_sample[8*c +: 8];
    assign negative = sample[7];
    assign limit = (slot_commit & slot_upper[c]) ? thresh[8*c +: 8] : committed[8*c +: 8];
    assign magnitude = negative ? 8'(-sample) : sample;  // -128 gives 0x80
    assign high = magnitude >= limit;
    assign value_next[2*c +: 2] = slot_bad ? 2'b00 : {negative, high};
  end

  // S5 CODES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_valid <= '0;
      code_value <= '0;
      code_first <= '0;
      code_upper <= '0;
      code_bad <= 1'b0;
      code_desc_lo <= '0;
      code_desc_hi <= '0;
    end else begin
      code_valid <= slot_valid;
      code_value <= value_next;
      code_first <= slot_first;
      code_upper <= slot_upper;
      code_bad <= slot_bad;
      code_desc_lo <= slot_desc_lo;
      code_desc_hi <= slot_desc_hi;
    end
  end

endmodule
