// Sample crossbar of one stream: beat lanes into channel slots by the expected phase.
module fmt_crossbar
  import fmt_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [63:0]           beat_data,
  input  logic                  ctl_valid,
  input  logic [3:0]            ctl_phase,
  input  logic                  ctl_bad,
  input  logic [3:0]            ctl_split,
  input  logic                  ctl_first_lo,
  input  logic                  ctl_first_hi,
  input  logic [6:0]            ctl_desc_lo,
  input  logic [6:0]            ctl_desc_hi,
  input  logic                  ctl_commit,
  output logic [CHANNELS-1:0]   slot_valid,
  output logic [8*CHANNELS-1:0] slot_sample,
  output logic [CHANNELS-1:0]   slot_first,
  output logic [CHANNELS-1:0]   slot_upper,
  output logic                  slot_bad,
  output logic                  slot_commit,
  output logic [6:0]            slot_desc_lo,
  output logic [6:0]            slot_desc_hi
);

  logic [63:0]           beat_data_q;
  logic [CHANNELS-1:0]   valid_next;
  logic [8*CHANNELS-1:0] sample_next;
  logic [CHANNELS-1:0]   first_next;
  logic [CHANNELS-1:0]   upper_next;

  // S3 BEAT DATA
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_data_q <= '0;
    end else begin
      beat_data_q <= beat_data;
    end
  end

  // LANE OF EACH SLOT
  // Each slot decodes its lane from the four registered phase bits alone, so
  // the select stays a few gates deep ahead of the 8:1 sample mux.
  for (genvar c = 0; c < CHANNELS; c++) begin : g_slot
    logic [4:0] difference;
    logic [4:0] offset;
    logic [2:0] lane;
    logic       hit;
    logic       upper;

    assign difference = 5'(c) - {1'b0, ctl_phase};
    assign offset = difference[4] ? difference + 5'(CHANNELS) : difference;
    assign lane = offset[2:0];
    assign hit = offset < 5'(LANES);
    assign upper = {1'b0, lane} >= ctl_split;

    assign valid_next[c] = ctl_valid & hit;
    assign upper_next[c] = upper;
    assign first_next[c] = valid_next[c] & (upper ? ctl_first_hi : ctl_first_lo);
    assign sample_next[8*c +: 8] = beat_data_q[8*lane +: 8];
  end

  // S4 SLOTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_sample <= '0;
      slot_first <= '0;
      slot_upper <= '0;
      slot_bad <= 1'b0;
      slot_commit <= 1'b0;
      slot_desc_lo <= '0;
      slot_desc_hi <= '0;
    end else begin
      slot_valid <= valid_next;
      slot_sample <= sample_next;
      slot_first <= first_next;
      slot_upper <= upper_next;
      slot_bad <= ctl_bad;
      slot_commit <= ctl_commit;
      slot_desc_lo <= ctl_desc_lo;
      slot_desc_hi <= ctl_desc_hi;
    end
  end

endmodule
