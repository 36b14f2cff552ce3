// Goulburn-FMT channelized data formatter.
module goulburn_fmt
  import fmt_pkg::*;
#(parameter int EPOCHS_PER_SECOND = fmt_pkg::EPOCHS_PER_SECOND) (
  // Core clock and reset
  input  logic        clk,
  input  logic        rst_n,

  // Filter bank
  input  logic        pfb_a_valid,
  input  logic [3:0]  pfb_a_phase,
  input  logic [63:0] pfb_a_data,
  input  logic        pfb_b_valid,
  input  logic [3:0]  pfb_b_phase,
  input  logic [63:0] pfb_b_data,

  // Timing block
  input  logic        tim_pps,

  // Frame stream
  output logic [63:0] fs_tdata,
  output logic        fs_tvalid,
  output logic        fs_tlast,
  input  logic        fs_tready,

  // APB
  input  logic        apb_pclk,
  input  logic        apb_presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Scan
  input  logic        scan_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]  scan_in,                  // stitched by the flow after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [9:0]  scan_out
);

  localparam int SLOT_BITS = SAMPLE_BITS * CHANNELS;
  localparam int THRESH_WIDTH = THRESH_BITS * CHANNELS;
  localparam int CODE_WIDTH = CODE_BITS * CHANNELS;
  localparam int COUNT_WIDTH = COUNT_BITS * CHANNELS;

  // CORE RESET
  logic core_rst_n;

  fmt_reset_sync u_core_reset (
    .clk(clk),
    .rst_n_in(rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(core_rst_n)
  );

  // INPUT STAGES
  logic        beat_a_valid;
  logic [3:0]  beat_a_phase;
  logic [63:0] beat_a_data;
  logic        beat_b_valid;
  logic [3:0]  beat_b_phase;
  logic [63:0] beat_b_data;

  fmt_input_stage u_input_a (
    .clk(clk),
    .rst_n(core_rst_n),
    .pin_valid(pfb_a_valid),
    .pin_phase(pfb_a_phase),
    .pin_data(pfb_a_data),
    .beat_valid(beat_a_valid),
    .beat_phase(beat_a_phase),
    .beat_data(beat_a_data)
  );

  fmt_input_stage u_input_b (
    .clk(clk),
    .rst_n(core_rst_n),
    .pin_valid(pfb_b_valid),
    .pin_phase(pfb_b_phase),
    .pin_data(pfb_b_data),
    .beat_valid(beat_b_valid),
    .beat_phase(beat_b_phase),
    .beat_data(beat_b_data)
  );

  // EPOCH CONTROLLER
  logic                  ctl_valid;
  logic [3:0]            ctl_phase;
  logic                  ctl_bad;
  logic [3:0]            ctl_split;
  logic                  ctl_first_lo;
  logic                  ctl_first_hi;
  logic [6:0]            ctl_desc_lo;
  logic [6:0]            ctl_desc_hi;
  logic                  ctl_commit;
  logic                  word_a_done;
  logic                  word_a_buffer;
  logic                  word_a_bad;
  logic                  word_b_done;
  logic                  word_b_buffer;
  logic                  word_b_bad;
  logic [1:0]            buffer_filling;
  logic [5:0]            buffer_tag;
  logic [1:0]            buffer_full;
  logic                  drain_start;
  logic                  drain_buffer;
  logic                  drain_done;
  logic [63:0]           desc_seconds;
  logic [33:0]           desc_epoch;
  logic [63:0]           desc_sequence;
  logic [9:0]            desc_flags;
  logic [15:0]           desc_sets;
  logic                  ctrl_enable;
  logic                  commit_pending;
  logic                  time_pending;
  logic [31:0]           sec_load;
  logic [16:0]           epoch_load;
  logic                  commit_taken;
  logic                  time_taken;
  logic                  event_missing;
  logic                  event_resync;
  logic                  event_drop;
  logic                  event_bad_beat;
  logic                  running;
  logic                  locked;
  logic [31:0]           seconds;
  logic [16:0]           epoch;
  logic [31:0]           sequence_number;
  logic [31:0]           count_second;

  fmt_epoch_ctrl #(.EPOCHS_PER_SECOND(EPOCHS_PER_SECOND)) u_epoch_ctrl (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .a_valid(beat_a_valid),
    .a_phase(beat_a_phase),
    .b_valid(beat_b_valid),
    .b_phase(beat_b_phase),
    .tim_pps(tim_pps),
    .ctl_valid(ctl_valid),
    .ctl_phase(ctl_phase),
    .ctl_bad(ctl_bad),
    .ctl_split(ctl_split),
    .ctl_first_lo(ctl_first_lo),
    .ctl_first_hi(ctl_first_hi),
    .ctl_desc_lo(ctl_desc_lo),
    .ctl_desc_hi(ctl_desc_hi),
    .ctl_commit(ctl_commit),
    .word_a_done(word_a_done),
    .word_a_buffer(word_a_buffer),
    .word_a_bad(word_a_bad),
    .word_b_done(word_b_done),
    .word_b_buffer(word_b_buffer),
    .word_b_bad(word_b_bad),
    .buffer_filling(buffer_filling),
    .buffer_tag(buffer_tag),
    .buffer_full(buffer_full),
    .drain_start(drain_start),
    .drain_buffer(drain_buffer),
    .drain_done(drain_done),
    .desc_seconds(desc_seconds),
    .desc_epoch(desc_epoch),
    .desc_sequence(desc_sequence),
    .desc_flags(desc_flags),
    .desc_sets(desc_sets),
    .ctrl_enable(ctrl_enable),
    .commit_pending(commit_pending),
    .time_pending(time_pending),
    .sec_load(sec_load),
    .epoch_load(epoch_load),
    .commit_taken(commit_taken),
    .time_taken(time_taken),
    .event_missing(event_missing),
    .event_resync(event_resync),
    .event_drop(event_drop),
    .event_bad_beat(event_bad_beat),
    .running(running),
    .locked(locked),
    .seconds(seconds),
    .epoch(epoch),
    .sequence_number(sequence_number),
    .count_second(count_second)
  );

  // CROSSBARS
  logic [CHANNELS-1:0]  slot_a_valid;
  logic [SLOT_BITS-1:0] slot_a_sample;
  logic [CHANNELS-1:0]  slot_a_first;
  logic [CHANNELS-1:0]  slot_a_upper;
  logic                 slot_a_bad;
  logic                 slot_a_commit;
  logic [6:0]           slot_a_desc_lo;
  logic [6:0]           slot_a_desc_hi;
  logic [CHANNELS-1:0]  slot_b_valid;
  logic [SLOT_BITS-1:0] slot_b_sample;
  logic [CHANNELS-1:0]  slot_b_first;
  logic [CHANNELS-1:0]  slot_b_upper;
  logic                 slot_b_bad;
  logic                 slot_b_commit;
  logic [6:0]           slot_b_desc_lo;
  logic [6:0]           slot_b_desc_hi;

  fmt_crossbar u_crossbar_a (
    .clk(clk),
    .rst_n(core_rst_n),
    .beat_data(beat_a_data),
    .ctl_valid(ctl_valid),
    .ctl_phase(ctl_phase),
    .ctl_bad(ctl_bad),
    .ctl_split(ctl_split),
    .ctl_first_lo(ctl_first_lo),
    .ctl_first_hi(ctl_first_hi),
    .ctl_desc_lo(ctl_desc_lo),
    .ctl_desc_hi(ctl_desc_hi),
    .ctl_commit(ctl_commit),
    .slot_valid(slot_a_valid),
    .slot_sample(slot_a_sample),
    .slot_first(slot_a_first),
    .slot_upper(slot_a_upper),
    .slot_bad(slot_a_bad),
    .slot_commit(slot_a_commit),
    .slot_desc_lo(slot_a_desc_lo),
    .slot_desc_hi(slot_a_desc_hi)
  );

  fmt_crossbar u_crossbar_b (
    .clk(clk),
    .rst_n(core_rst_n),
    .beat_data(beat_b_data),
    .ctl_valid(ctl_valid),
    .ctl_phase(ctl_phase),
    .ctl_bad(ctl_bad),
    .ctl_split(ctl_split),
    .ctl_first_lo(ctl_first_lo),
    .ctl_first_hi(ctl_first_hi),
    .ctl_desc_lo(ctl_desc_lo),
    .ctl_desc_hi(ctl_desc_hi),
    .ctl_commit(ctl_commit),
    .slot_valid(slot_b_valid),
    .slot_sample(slot_b_sample),
    .slot_first(slot_b_first),
    .slot_upper(slot_b_upper),
    .slot_bad(slot_b_bad),
    .slot_commit(slot_b_commit),
    .slot_desc_lo(slot_b_desc_lo),
    .slot_desc_hi(slot_b_desc_hi)
  );

  // REQUANTIZERS
  logic [THRESH_WIDTH-1:0] thresh_a;
  logic [THRESH_WIDTH-1:0] thresh_b;
  logic [CHANNELS-1:0]     code_a_valid;
  logic [CODE_WIDTH-1:0]   code_a_value;
  logic [CHANNELS-1:0]     code_a_first;
  logic [CHANNELS-1:0]     code_a_upper;
  logic                    code_a_bad;
  logic [6:0]              code_a_desc_lo;
  logic [6:0]              code_a_desc_hi;
  logic [CHANNELS-1:0]     code_b_valid;
  logic [CODE_WIDTH-1:0]   code_b_value;
  logic [CHANNELS-1:0]     code_b_first;
  logic [CHANNELS-1:0]     code_b_upper;
  logic                    code_b_bad;
  logic [6:0]              code_b_desc_lo;
  logic [6:0]              code_b_desc_hi;

  fmt_requant u_requant_a (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .slot_valid(slot_a_valid),
    .slot_sample(slot_a_sample),
    .slot_first(slot_a_first),
    .slot_upper(slot_a_upper),
    .slot_bad(slot_a_bad),
    .slot_commit(slot_a_commit),
    .slot_desc_lo(slot_a_desc_lo),
    .slot_desc_hi(slot_a_desc_hi),
    .thresh(thresh_a),
    .code_valid(code_a_valid),
    .code_value(code_a_value),
    .code_first(code_a_first),
    .code_upper(code_a_upper),
    .code_bad(code_a_bad),
    .code_desc_lo(code_a_desc_lo),
    .code_desc_hi(code_a_desc_hi)
  );

  fmt_requant u_requant_b (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .slot_valid(slot_b_valid),
    .slot_sample(slot_b_sample),
    .slot_first(slot_b_first),
    .slot_upper(slot_b_upper),
    .slot_bad(slot_b_bad),
    .slot_commit(slot_b_commit),
    .slot_desc_lo(slot_b_desc_lo),
    .slot_desc_hi(slot_b_desc_hi),
    .thresh(thresh_b),
    .code_valid(code_b_valid),
    .code_value(code_b_value),
    .code_first(code_b_first),
    .code_upper(code_b_upper),
    .code_bad(code_b_bad),
    .code_desc_lo(code_b_desc_lo),
    .code_desc_hi(code_b_desc_hi)
  );

  // LEVEL COUNTERS
  logic [COUNT_WIDTH-1:0] count_a;
  logic [COUNT_WIDTH-1:0] count_b;

  fmt_level_counter u_level_a (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .code_valid(code_a_valid),
    .code_value(code_a_value),
    .code_first(code_a_first),
    .code_upper(code_a_upper),
    .code_bad(code_a_bad),
    .code_desc_lo(code_a_desc_lo),
    .code_desc_hi(code_a_desc_hi),
    .count(count_a)
  );

  fmt_level_counter u_level_b (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .code_valid(code_b_valid),
    .code_value(code_b_value),
    .code_first(code_b_first),
    .code_upper(code_b_upper),
    .code_bad(code_b_bad),
    .code_desc_lo(code_b_desc_lo),
    .code_desc_hi(code_b_desc_hi),
    .count(count_b)
  );

  // CORNER TURNS
  logic                wr_a_valid;
  logic                wr_a_buffer;
  logic                wr_a_bank;
  logic [ROW_BITS-1:0] wr_a_row;
  logic [31:0]         wr_a_data;
  logic                wr_b_valid;
  logic                wr_b_buffer;
  logic                wr_b_bank;
  logic [ROW_BITS-1:0] wr_b_row;
  logic [31:0]         wr_b_data;

  fmt_corner_turn u_corner_a (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .code_valid(code_a_valid),
    .code_value(code_a_value),
    .code_first(code_a_first),
    .code_upper(code_a_upper),
    .code_bad(code_a_bad),
    .code_desc_lo(code_a_desc_lo),
    .code_desc_hi(code_a_desc_hi),
    .buffer_filling(buffer_filling),
    .buffer_tag(buffer_tag),
    .wr_valid(wr_a_valid),
    .wr_buffer(wr_a_buffer),
    .wr_bank(wr_a_bank),
    .wr_row(wr_a_row),
    .wr_data(wr_a_data),
    .word_done(word_a_done),
    .word_buffer(word_a_buffer),
    .word_bad(word_a_bad)
  );

  fmt_corner_turn u_corner_b (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .code_valid(code_b_valid),
    .code_value(code_b_value),
    .code_first(code_b_first),
    .code_upper(code_b_upper),
    .code_bad(code_b_bad),
    .code_desc_lo(code_b_desc_lo),
    .code_desc_hi(code_b_desc_hi),
    .buffer_filling(buffer_filling),
    .buffer_tag(buffer_tag),
    .wr_valid(wr_b_valid),
    .wr_buffer(wr_b_buffer),
    .wr_bank(wr_b_bank),
    .wr_row(wr_b_row),
    .wr_data(wr_b_data),
    .word_done(word_b_done),
    .word_buffer(word_b_buffer),
    .word_bad(word_b_bad)
  );

  // REORDER MEMORY
  logic                rd_en;
  logic                rd_pair;
  logic                rd_buffer;
  logic [ROW_BITS-1:0] rd_addr;
  logic [255:0]        cap_data;

  fmt_reorder_mem u_reorder_mem (
    .clk(clk),
    .rst_n(core_rst_n),
    .wr_a_valid(wr_a_valid),
    .wr_a_buffer(wr_a_buffer),
    .wr_a_bank(wr_a_bank),
    .wr_a_row(wr_a_row),
    .wr_a_data(wr_a_data),
    .wr_b_valid(wr_b_valid),
    .wr_b_buffer(wr_b_buffer),
    .wr_b_bank(wr_b_bank),
    .wr_b_row(wr_b_row),
    .wr_b_data(wr_b_data),
    .rd_en(rd_en),
    .rd_pair(rd_pair),
    .rd_buffer(rd_buffer),
    .rd_addr(rd_addr),
    .cap_data(cap_data)
  );

  // READ ISSUE
  logic       credit_return;
  logic       mark_valid;
  logic       mark_header;
  logic       mark_pair;
  logic       mark_buffer;
  logic       mark_last;
  logic [1:0] next_index;
  logic       next_buffer;

  fmt_read_issue u_read_issue (
    .clk(clk),
    .rst_n(core_rst_n),
    .buffer_full(buffer_full),
    .drain_start(drain_start),
    .drain_buffer(drain_buffer),
    .drain_done(drain_done),
    .rd_en(rd_en),
    .rd_pair(rd_pair),
    .rd_buffer(rd_buffer),
    .rd_addr(rd_addr),
    .credit_return(credit_return),
    .mark_valid(mark_valid),
    .mark_header(mark_header),
    .mark_pair(mark_pair),
    .mark_buffer(mark_buffer),
    .mark_last(mark_last),
    .next_index(next_index),
    .next_buffer(next_buffer)
  );

  // FRAME PACKER
  logic [31:0] station;
  logic [31:0] user;

  fmt_frame_packer u_frame_packer (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .cap_data(cap_data),
    .mark_valid(mark_valid),
    .mark_header(mark_header),
    .mark_pair(mark_pair),
    .mark_buffer(mark_buffer),
    .mark_last(mark_last),
    .next_index(next_index),
    .next_buffer(next_buffer),
    .credit_return(credit_return),
    .desc_seconds(desc_seconds),
    .desc_epoch(desc_epoch),
    .desc_sequence(desc_sequence),
    .desc_flags(desc_flags),
    .desc_sets(desc_sets),
    .station(station),
    .user(user),
    .fs_tdata(fs_tdata),
    .fs_tvalid(fs_tvalid),
    .fs_tlast(fs_tlast),
    .fs_tready(fs_tready)
  );

  // REGISTERS
  logic        req_valid;
  logic        req_write;
  logic [9:0]  req_addr;
  logic [31:0] req_wdata;
  logic [31:0] rsp_rdata;
  logic        rsp_error;

  fmt_apb_bridge u_apb_bridge (
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .scan_mode(scan_mode),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .req_valid(req_valid),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .rsp_rdata(rsp_rdata),
    .rsp_error(rsp_error)
  );

  fmt_regs u_regs (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .req_valid(req_valid),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .rsp_rdata(rsp_rdata),
    .rsp_error(rsp_error),
    .ctrl_enable(ctrl_enable),
    .commit_pending(commit_pending),
    .time_pending(time_pending),
    .sec_load(sec_load),
    .epoch_load(epoch_load),
    .commit_taken(commit_taken),
    .time_taken(time_taken),
    .event_missing(event_missing),
    .event_resync(event_resync),
    .event_drop(event_drop),
    .event_bad_beat(event_bad_beat),
    .running(running),
    .locked(locked),
    .seconds(seconds),
    .epoch(epoch),
    .sequence_number(sequence_number),
    .count_second(count_second),
    .thresh_a(thresh_a),
    .thresh_b(thresh_b),
    .count_a(count_a),
    .count_b(count_b),
    .station(station),
    .user(user)
  );

  // SCAN
  // The chains are stitched after placement, which drives these ports.
  assign scan_out = '0;

endmodule
