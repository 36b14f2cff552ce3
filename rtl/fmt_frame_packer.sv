// Frame packer: beat register, header beats, output FIFO and the frame stream register slice.
module fmt_frame_packer
  import fmt_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // read side
  input  logic [255:0] cap_data,
  input  logic         mark_valid,
  input  logic         mark_header,
  input  logic         mark_pair,
  input  logic         mark_buffer,
  input  logic         mark_last,
  input  logic [1:0]   next_index,
  input  logic         next_buffer,
  output logic         credit_return,

  // descriptors and header fields
  input  logic [63:0]  desc_seconds,
  input  logic [33:0]  desc_epoch,
  input  logic [63:0]  desc_sequence,
  input  logic [9:0]   desc_flags,
  input  logic [15:0]  desc_sets,
  input  logic [31:0]  station,
  input  logic [31:0]  user,

  // frame stream
  output logic [63:0]  fs_tdata,
  output logic         fs_tvalid,
  output logic         fs_tlast,
  input  logic         fs_tready
);

  localparam int INDEX_BITS = $clog2(FIFO_DEPTH);
  localparam logic [31:0] LENGTH_WORD = {8'(FORMAT_VERSION), 8'(CHANNELS), 16'(FRAME_BYTES)};

  logic [31:0]         seconds;
  logic [16:0]         epoch;
  logic [31:0]         sequence_number;
  logic [4:0]          flags;
  logic [7:0]          sets;
  logic [63:0]         header_next;
  logic [63:0]         header_beat;
  logic [63:0]         data_beat;
  logic                beat_valid;
  logic                beat_last;
  logic [63:0]         beat_data;
  logic [64:0]         fifo_entry [FIFO_DEPTH];
  logic                fifo_clk;
  logic [INDEX_BITS:0] write_pointer;
  logic [INDEX_BITS:0] read_pointer;
  logic                fifo_valid;
  logic [64:0]         fifo_head;
  logic                pop;
  logic                out_main_valid;
  logic                out_main_last;
  logic [63:0]         out_main_data;
  logic                out_skid_valid;
  logic                out_skid_last;
  logic [63:0]         out_skid_data;
  logic                out_main_free;
  logic                out_load;

  // HEADER BEATS
  // Formed a cycle ahead of the beat register, from the marks' first stage,
  // because the descriptors and the STATION and USER registers sit far from
  // the beat register. A descriptor holds still while its buffer drains.
  assign seconds = next_buffer ? desc_seconds[63:32] : desc_seconds[31:0];
  assign epoch = next_buffer ? desc_epoch[33:17] : desc_epoch[16:0];
  assign sequence_number = next_buffer ? desc_sequence[63:32] : desc_sequence[31:0];
  assign flags = next_buffer ? desc_flags[9:5] : desc_flags[4:0];
  assign sets = next_buffer ? desc_sets[15:8] : desc_sets[7:0];

  always_comb begin
    case (next_index)
      2'd0: header_next = {15'b0, epoch, seconds};
      2'd1: header_next = {station, sequence_number};
      2'd2: header_next = {16'b0, sets, 3'b0, flags, LENGTH_WORD};
      default: header_next = {32'b0, user};
    endcase
  end

  always_ff @(posedge clk) begin
    header_beat <= header_next;
  end

  // DATA BEATS
  // Bank 0 of the pair holds word 2k, which goes on the low half of the beat.
  always_comb begin
    case ({mark_buffer, mark_pair})
      2'd0: data_beat = cap_data[63:0];
      2'd1: data_beat = cap_data[127:64];
      2'd2: data_beat = cap_data[191:128];
      default: data_beat = cap_data[255:192];
    endcase
  end

  // BEAT REGISTER (r3)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= mark_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= mark_header ? header_beat : data_beat;
    beat_last <= mark_last;
  end

  // OUTPUT FIFO (r4)
  // The read issue never has more beats in flight than free entries, so a
  // write never finds the FIFO full. The entries share one gate, because
  // synthesis maps the array to flops only while all its writes have one clock.
  fmt_clock_gate u_fifo_gate (
    .clk(clk),
    .enable(beat_valid),
    .test_enable(scan_en),
    .gated_clk(fifo_clk)
  );

  always_ff @(posedge fifo_clk) begin
    fifo_entry[write_pointer[INDEX_BITS-1:0]] <= {beat_last, beat_data};
  end

  assign fifo_valid = write_pointer != read_pointer;
  assign fifo_head = fifo_entry[read_pointer[INDEX_BITS-1:0]];
  assign pop = fifo_valid & ~out_skid_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      credit_return <= 1'b0;
    end else begin
      if (beat_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      credit_return <= pop;
    end
  end

  // OUTPUT SLICE
  // Only the main and skid registers see fs_tready. The FIFO pops on the
  // registered ready (skid empty), and a beat popped while the main register
  // stalls waits in the skid register. The main data register is reset and
  // loads only real beats, so fs_tdata is never unknown.
  assign out_main_free = ~out_main_valid | fs_tready;
  assign out_load = out_skid_valid | fifo_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_main_valid <= 1'b0;
      out_main_last <= 1'b0;
      out_main_data <= '0;
      out_skid_valid <= 1'b0;
    end else begin
      if (out_main_free) begin
        out_main_valid <= out_load;
      end
      if (out_main_free & out_load) begin
        out_main_last <= out_skid_valid ? out_skid_last : fifo_head[64];
        out_main_data <= out_skid_valid ? out_skid_data : fifo_head[63:0];
      end
      out_skid_valid <= ~out_main_free & out_load;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      out_skid_last <= fifo_head[64];
      out_skid_data <= fifo_head[63:0];
    end
  end

  assign fs_tdata = out_main_data;
  assign fs_tvalid = out_main_valid;
  assign fs_tlast = out_main_last;

endmodule
