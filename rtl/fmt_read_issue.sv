// Read sequencer of the draining buffer, paced by the output FIFO's credits.
module fmt_read_issue
  import fmt_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // buffers
  input  logic [1:0]          buffer_full,
  output logic                drain_start,
  output logic                drain_buffer,
  output logic                drain_done,

  // reorder memory
  output logic                rd_en,
  output logic                rd_pair,
  output logic                rd_buffer,
  output logic [ROW_BITS-1:0] rd_addr,

  // frame packer
  input  logic                credit_return,
  output logic                mark_valid,
  output logic                mark_header,
  output logic                mark_pair,
  output logic                mark_buffer,
  output logic                mark_last,
  output logic [1:0]          next_index,     // header index and buffer of the next marks
  output logic                next_buffer
);

  localparam int CREDIT_BITS = $clog2(FIFO_DEPTH) + 1;
  localparam logic [3:0] LAST_CHANNEL = 4'(CHANNELS - 1);
  localparam logic [4:0] LAST_BEAT = 5'(CHANNEL_BEATS - 1);

  logic [CREDIT_BITS-1:0] credit;
  logic [CREDIT_BITS-1:0] credit_next;
  logic                   credit_ok;     // credit above zero
  logic                   active;        // the draining buffer has beats left
  logic                   header;        // the next beat is a header beat
  logic [1:0]             header_index;
  logic [3:0]             channel;
  logic [4:0]             beat;
  logic                   take;
  logic                   issue;
  logic                   last;
  logic                   issued_valid;
  logic                   issued_header;
  logic [1:0]             issued_index;
  logic                   issued_pair;
  logic                   issued_buffer;
  logic                   issued_last;

  // ISSUE DECISION
  // Keep rd_en one gate from the registers, because it must reach MEN and REN
  // of all eight macros within the cycle. Header beats read no macro.
  assign issue = active & credit_ok;
  assign rd_en = active & credit_ok & ~header;
  assign rd_addr = {channel, beat};
  assign drain_buffer = rd_buffer;

  assign take = ~active & (buffer_full != 2'b00);
  assign last = ~header & rd_pair & (channel == LAST_CHANNEL) & (beat == LAST_BEAT);

  // CREDITS
  always_comb begin
    credit_next = credit;
    if (issue & ~credit_return) begin
      credit_next = credit - 1'b1;
    end else if (~issue & credit_return) begin
      credit_next = credit + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit <= CREDIT_BITS'(FIFO_DEPTH);
      credit_ok <= 1'b1;
    end else begin
      credit <= credit_next;
      credit_ok <= credit_next != '0;
    end
  end

  // SEQUENCER
  // Header beats, then beats 0 to 24 of each channel of stream A and then of
  // stream B. The counters wrap to the first header beat on the last beat.
  // drain_start and drain_done are registered, so each comes one cycle after
  // the take and after the last issue.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      rd_buffer <= 1'b0;
      header <= 1'b1;
      header_index <= 2'd0;
      rd_pair <= 1'b0;
      channel <= 4'd0;
      beat <= 5'd0;
      drain_start <= 1'b0;
      drain_done <= 1'b0;
    end else begin
      drain_start <= take;
      drain_done <= issue & last;

      if (take) begin
        active <= 1'b1;
        rd_buffer <= buffer_full[1];
      end else if (issue & last) begin
        active <= 1'b0;
      end

      if (issue) begin
        if (header) begin
          header_index <= header_index + 2'd1;
          header <= header_index != 2'd3;
        end else if (beat == LAST_BEAT) begin
          beat <= 5'd0;
          if (channel == LAST_CHANNEL) begin
            channel <= 4'd0;
            rd_pair <= ~rd_pair;
            header <= rd_pair;
          end else begin
            channel <= channel + 4'd1;
          end
        end else begin
          beat <= beat + 5'd1;
        end
      end
    end
  end

  // MARKERS
  // Two stages, so the packer sees each beat's marker with its capture data.
  // The packer forms header beats from the first stage.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued_valid <= 1'b0;
      mark_valid <= 1'b0;
    end else begin
      issued_valid <= issue;
      mark_valid <= issued_valid;
    end
  end

  always_ff @(posedge clk) begin
    issued_header <= header;
    issued_index <= header_index;
    issued_pair <= rd_pair;
    issued_buffer <= rd_buffer;
    issued_last <= last;
    mark_header <= issued_header;
    mark_pair <= issued_pair;
    mark_buffer <= issued_buffer;
    mark_last <= issued_last;
  end

  assign next_index = issued_index;
  assign next_buffer = issued_buffer;

endmodule
