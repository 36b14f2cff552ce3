// Sizes shared by the Goulburn-FMT units.
package fmt_pkg;

  // CHANNEL SLOTS
`ifdef FMT_CHANNELS
  localparam int CHANNELS = `FMT_CHANNELS;
`else
  localparam int CHANNELS = 16;
`endif
  localparam int LANES = 8;
  localparam int SAMPLE_BITS = 8;
  localparam int CODE_BITS = 2;

  // EPOCH AND FRAME
  localparam int SAMPLES_PER_WORD = 16;
  localparam int WORDS_PER_CHANNEL = 50;
  localparam int FRAMES_PER_EPOCH = 800;
`ifdef FMT_EPOCHS_PER_SECOND
  localparam int EPOCHS_PER_SECOND = `FMT_EPOCHS_PER_SECOND;
`else
  localparam int EPOCHS_PER_SECOND = 75000;
`endif
  localparam int HEADER_BEATS = 4;
  localparam int CHANNEL_BEATS = WORDS_PER_CHANNEL / 2;
  localparam int FRAME_BEATS = HEADER_BEATS + 2 * CHANNELS * CHANNEL_BEATS;
  localparam int FRAME_BYTES = 8 * FRAME_BEATS;
  localparam int FORMAT_VERSION = 1;

  // LEVEL COUNTS AND THRESHOLDS
  localparam int COUNT_BITS = 26;
  localparam int THRESH_BITS = 8;
  localparam logic [THRESH_BITS-1:0] THRESH_RESET = 8'h20;

  // READ SIDE
  localparam int FIFO_DEPTH = 8;
  localparam int ROW_BITS = 9;
  localparam int TAG_BITS = 3;

endpackage
