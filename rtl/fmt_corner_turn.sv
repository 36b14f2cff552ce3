// Corner turn of one stream: 16 codes of a channel into one word, one word written a cycle.
module fmt_corner_turn
  import fmt_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [CHANNELS-1:0]   code_valid,
  input  logic [2*CHANNELS-1:0] code_value,
  input  logic [CHANNELS-1:0]   code_first,
  input  logic [CHANNELS-1:0]   code_upper,
  input  logic                  code_bad,
  /* verilator lint_off UNUSEDSIGNAL */  // descriptor bits of the level counter
  input  logic [6:0]            code_desc_lo,
  input  logic [6:0]            code_desc_hi,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]            buffer_filling,
  input  logic [5:0]            buffer_tag,
  output logic                  wr_valid,
  output logic                  wr_buffer,
  output logic                  wr_bank,
  output logic [ROW_BITS-1:0]   wr_row,
  output logic [31:0]           wr_data,
  output logic                  word_done,
  output logic                  word_buffer,
  output logic                  word_bad
);

  localparam int HOLD_BITS = 1 + TAG_BITS + 1 + 6 + 32;
  localparam logic [5:0] WORD_STOP = 6'(WORDS_PER_CHANNEL);

  logic [CHANNELS-1:0]  copy;
  logic [CHANNELS-1:0]  hold_valid;
  logic [CHANNELS-1:0]  hold_live;
  logic [HOLD_BITS-1:0] hold [CHANNELS];
  logic [CHANNELS-1:0]  grant;
  logic                 taken;
  logic [HOLD_BITS-1:0] chosen;
  logic [3:0]           chosen_channel;
  logic                 chosen_bad;
  logic [TAG_BITS-1:0]  chosen_tag;
  logic                 chosen_buffer;
  logic [5:0]           chosen_word;
  logic [31:0]          chosen_data;
  logic                 writable;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic [4:0]           desc;      // keep, buffer, tag
    logic                 keep;
    logic                 buffer;
    logic [TAG_BITS-1:0]  tag;
    logic [3:0]           position;  // next sample within the word
    logic [5:0]           word;      // WORD_STOP after the last word
    logic                 active;
    logic                 bad;
    logic                 complete;
    logic [31:0]          shift;
    logic                 sample_clk;
    logic                 word_clk;
    logic                 hold_clk;
    logic [HOLD_BITS-1:0] hold_word;
    logic [TAG_BITS-1:0]  hold_tag;
    logic                 hold_buffer;

    // CHANNEL CLOCKS
    // Every gate is open during reset, so that its registers take their reset
    // at a clock edge even when the reset never falls.
    fmt_clock_gate u_sample_gate (
      .clk(clk),
      .enable(code_valid[c] | ~rst_n),
      .test_enable(scan_en),
      .gated_clk(sample_clk)
    );

    fmt_clock_gate u_word_gate (
      .clk(clk),
      .enable(code_first[c] | complete | ~rst_n),
      .test_enable(scan_en),
      .gated_clk(word_clk)
    );

    // DESCRIPTOR
    // Kept on the ungated clock, because both streams see the same
    // descriptors and synthesis shares these registers between them only
    // while their clocks are the same net.
    assign desc = code_upper[c] ? code_desc_hi[4:0] : code_desc_lo[4:0];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        {keep, buffer, tag} <= '0;
      end else if (code_first[c]) begin
        {keep, buffer, tag} <= desc;
      end
    end

    // S6 SHIFT WORD
    always_ff @(posedge sample_clk or negedge rst_n) begin
      if (!rst_n) begin
        shift <= '0;
      end else begin
        shift <= {code_value[2*c +: 2], shift[31:2]};
      end
    end

    // POSITION AND FAULT
    assign active = word != WORD_STOP;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        complete <= 1'b0;
      end else begin
        complete <= code_valid[c] & ~code_first[c] & active & (position == 4'(SAMPLES_PER_WORD - 1));
      end
    end

    always_ff @(posedge sample_clk or negedge rst_n) begin
      if (!rst_n) begin
        position <= '0;
        bad <= 1'b0;
      end else begin
        position <= code_first[c] ? 4'd1 : position + 4'd1;
        bad <= code_bad | (bad & ~code_first[c] & (position != 4'd0));
      end
    end

    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n) begin
        word <= WORD_STOP;
      end else if (code_first[c]) begin
        word <= '0;
      end else begin
        word <= word + 6'd1;
      end
    end

    // S7 HOLD WORD
    // The copy takes the word count and descriptor before they move on, so a
    // first mark in the copy cycle already belongs to the next word.
    assign copy[c] = complete & keep;

    fmt_clock_gate u_hold_gate (
      .clk(clk),
      .enable(copy[c] | ~rst_n),
      .test_enable(scan_en),
      .gated_clk(hold_clk)
    );

    always_ff @(posedge hold_clk or negedge rst_n) begin
      if (!rst_n) begin
        hold_word <= '0;
      end else begin
        hold_word <= {bad, tag, buffer, word, shift};
      end
    end

    assign hold[c] = hold_word;

    // A word whose buffer is no longer FILLING with its tag is cleared at the
    // next edge. It can still win that cycle's grant, but is not written. Left
    // waiting, it would be written when a run of resyncs brings its tag back.
    assign hold_tag = hold_word[32+6+1 +: TAG_BITS];
    assign hold_buffer = hold_word[32+6];
    assign hold_live[c] = buffer_filling[hold_buffer] & (hold_tag == buffer_tag[TAG_BITS*hold_buffer +: TAG_BITS]);
  end

  // DRAIN, LOWEST CHANNEL FIRST
  always_comb begin
    taken = 1'b0;
    for (int c = 0; c < CHANNELS; c++) begin
      grant[c] = hold_valid[c] & ~taken;
      taken = taken | hold_valid[c];
    end
  end

  always_comb begin
    chosen = '0;
    chosen_channel = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      chosen = chosen | ({HOLD_BITS{grant[c]}} & hold[c]);
      chosen_channel = chosen_channel | ({4{grant[c]}} & 4'(c));
    end
  end

  assign {chosen_bad, chosen_tag, chosen_buffer, chosen_word, chosen_data} = chosen;

  // A word whose buffer is no longer FILLING with its tag is dropped here.
  assign writable = taken & buffer_filling[chosen_buffer] & (chosen_tag == buffer_tag[TAG_BITS*chosen_buffer +: TAG_BITS]);

  // A copy overwrites a hold word that is still waiting. A channel completes
  // one word in 16 bank frames, at least 2 x CHANNELS cycles, and the hold
  // words drain in CHANNELS cycles, so it never happens at the bank's rates.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= '0;
    end else begin
      hold_valid <= copy | (hold_valid & ~grant & hold_live);
    end
  end

  // S8 WRITE REQUEST
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
      wr_buffer <= 1'b0;
      wr_bank <= 1'b0;
      wr_row <= '0;
      wr_data <= '0;
      word_bad <= 1'b0;
    end else begin
      wr_valid <= writable;
      wr_buffer <= chosen_buffer;
      wr_bank <= chosen_word[0];
      wr_row <= {chosen_channel, chosen_word[5:1]};
      wr_data <= chosen_data;
      word_bad <= chosen_bad;
    end
  end

  assign word_done = wr_valid;
  assign word_buffer = wr_buffer;

endmodule
