// Register file of the core domain, reached through the APB bridge.
module fmt_regs
  import fmt_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // Bridge
  input  logic                            req_valid,
  input  logic                            req_write,
  input  logic [9:0]                      req_addr,
  input  logic [31:0]                     req_wdata,
  output logic [31:0]                     rsp_rdata,
  output logic                            rsp_error,

  // Epoch controller
  output logic                            ctrl_enable,
  output logic                            commit_pending,
  output logic                            time_pending,
  output logic [31:0]                     sec_load,
  output logic [16:0]                     epoch_load,
  input  logic                            commit_taken,
  input  logic                            time_taken,
  input  logic                            event_missing,
  input  logic                            event_resync,
  input  logic                            event_drop,
  input  logic                            event_bad_beat,
  input  logic                            running,
  input  logic                            locked,
  input  logic [31:0]                     seconds,
  input  logic [16:0]                     epoch,
  input  logic [31:0]                     sequence_number,
  input  logic [31:0]                     count_second,

  // Requantizers and level counters
  output logic [CHANNELS*THRESH_BITS-1:0] thresh_a,
  output logic [CHANNELS*THRESH_BITS-1:0] thresh_b,
  input  logic [CHANNELS*COUNT_BITS-1:0]  count_a,
  input  logic [CHANNELS*COUNT_BITS-1:0]  count_b,

  // Frame packer
  output logic [31:0]                     station,
  output logic [31:0]                     user
);

  // ADDRESS DECODE
  // The word address splits into a group of 16 words and an index, so every
  // channel array is one group.
  localparam logic [5:0] GROUP_CONTROL = 6'h00;
  localparam logic [5:0] GROUP_THRESH_A = 6'h04;
  localparam logic [5:0] GROUP_THRESH_B = 6'h06;
  localparam logic [5:0] GROUP_COUNT_A = 6'h08;
  localparam logic [5:0] GROUP_COUNT_B = 6'h0A;

  localparam logic [3:0] WORD_ID = 4'd0;
  localparam logic [3:0] WORD_CTRL = 4'd1;
  localparam logic [3:0] WORD_STATUS = 4'd2;
  localparam logic [3:0] WORD_STATION = 4'd3;
  localparam logic [3:0] WORD_USER = 4'd4;
  localparam logic [3:0] WORD_SEC_LOAD = 4'd5;
  localparam logic [3:0] WORD_EPOCH_LOAD = 4'd6;
  localparam logic [3:0] WORD_SECONDS = 4'd7;
  localparam logic [3:0] WORD_EPOCH = 4'd8;
  localparam logic [3:0] WORD_SEQUENCE = 4'd9;
  localparam logic [3:0] WORD_EVENTS0 = 4'd10;
  localparam logic [3:0] WORD_EVENTS1 = 4'd11;
  localparam logic [3:0] WORD_COUNT_SECOND = 4'd12;

  localparam logic [31:0] ID_VALUE = {16'd0, 8'(FORMAT_VERSION), 8'(CHANNELS)};

  logic [5:0] group;
  logic [3:0] index;
  logic       channel_ok;
  logic       select_control;
  logic       select_thresh_a;
  logic       select_thresh_b;
  logic       select_count_a;
  logic       select_count_b;
  logic       write;

  assign group = req_addr[9:4];
  assign index = req_addr[3:0];
  assign channel_ok = {1'b0, index} < 5'(CHANNELS);

  assign select_control = (group == GROUP_CONTROL) & (index <= WORD_COUNT_SECOND);
  assign select_thresh_a = (group == GROUP_THRESH_A) & channel_ok;
  assign select_thresh_b = (group == GROUP_THRESH_B) & channel_ok;
  assign select_count_a = (group == GROUP_COUNT_A) & channel_ok;
  assign select_count_b = (group == GROUP_COUNT_B) & channel_ok;

  assign rsp_error = ~(select_control | select_thresh_a | select_thresh_b | select_count_a | select_count_b);
  assign write = req_valid & req_write;

  // WRITE STROBES
  logic write_ctrl;
  logic write_status;
  logic write_station;
  logic write_user;
  logic write_sec_load;
  logic write_epoch_load;

  assign write_ctrl = write & select_control & (index == WORD_CTRL);
  assign write_status = write & select_control & (index == WORD_STATUS);
  assign write_station = write & select_control & (index == WORD_STATION);
  assign write_user = write & select_control & (index == WORD_USER);
  assign write_sec_load = write & select_control & (index == WORD_SEC_LOAD);
  assign write_epoch_load = write & select_control & (index == WORD_EPOCH_LOAD);

  // CONTROL
  // The taken pulses come one cycle after the epoch start that took the
  // request. A write of 1 in the start cycle or in the pulse cycle is a new
  // request, so the pulse does not clear a bit written in the cycle before it.
  logic commit_write;
  logic time_write;
  logic commit_written;
  logic time_written;

  assign commit_write = write_ctrl & req_wdata[1];
  assign time_write = write_ctrl & req_wdata[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b0;
      commit_pending <= 1'b0;
      time_pending <= 1'b0;
      commit_written <= 1'b0;
      time_written <= 1'b0;
    end else begin
      if (write_ctrl) begin
        ctrl_enable <= req_wdata[0];
      end
      commit_pending <= (commit_pending & ~(commit_taken & ~commit_written)) | commit_write;
      time_pending <= (time_pending & ~(time_taken & ~time_written)) | time_write;
      commit_written <= commit_write;
      time_written <= time_write;
    end
  end

  // STATUS AND EVENT COUNTS
  // An event in the cycle of a clearing write leaves its bit set.
  logic        status_missing;
  logic        status_resync;
  logic        status_drop;
  logic        status_bad_beat;
  logic [15:0] drop_count;
  logic [15:0] resync_count;
  logic [15:0] missing_count;
  logic [15:0] bad_beat_count;
  logic        event_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_missing <= 1'b0;
      status_resync <= 1'b0;
      status_drop <= 1'b0;
      status_bad_beat <= 1'b0;
    end else begin
      status_missing <= (status_missing & ~(write_status & req_wdata[0])) | event_missing;
      status_resync <= (status_resync & ~(write_status & req_wdata[1])) | event_resync;
      status_drop <= (status_drop & ~(write_status & req_wdata[2])) | event_drop;
      status_bad_beat <= (status_bad_beat & ~(write_status & req_wdata[3])) | event_bad_beat;
    end
  end

  // The four counts share a gate that opens on any event and during reset.
  // A count whose own event is low adds zero in that cycle.
  fmt_clock_gate u_event_gate (
    .clk(clk),
    .enable(event_drop | event_resync | event_missing | event_bad_beat | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(event_clk)
  );

  always_ff @(posedge event_clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= '0;
      resync_count <= '0;
      missing_count <= '0;
      bad_beat_count <= '0;
    end else begin
      drop_count <= drop_count + 16'(event_drop);
      resync_count <= resync_count + 16'(event_resync);
      missing_count <= missing_count + 16'(event_missing);
      bad_beat_count <= bad_beat_count + 16'(event_bad_beat);
    end
  end

  // GATED REGISTERS
  // Each register has its own clock gate, opened by a write to it, so the
  // flops take the write data with no hold multiplexer. The gates also open
  // while rst_n is low. A simulation whose synchronized reset starts low sees
  // no falling edge, and these flops then take their reset value only at a
  // clock edge.
  logic resetting;
  logic station_clk;
  logic user_clk;
  logic sec_load_clk;
  logic epoch_load_clk;

  assign resetting = ~rst_n;

  fmt_clock_gate u_station_gate (
    .clk(clk),
    .enable(resetting | write_station),
    .test_enable(scan_en),
    .gated_clk(station_clk)
  );

  fmt_clock_gate u_user_gate (
    .clk(clk),
    .enable(resetting | write_user),
    .test_enable(scan_en),
    .gated_clk(user_clk)
  );

  fmt_clock_gate u_sec_load_gate (
    .clk(clk),
    .enable(resetting | write_sec_load),
    .test_enable(scan_en),
    .gated_clk(sec_load_clk)
  );

  fmt_clock_gate u_epoch_load_gate (
    .clk(clk),
    .enable(resetting | write_epoch_load),
    .test_enable(scan_en),
    .gated_clk(epoch_load_clk)
  );

  always_ff @(posedge station_clk or negedge rst_n) begin
    if (!rst_n) begin
      station <= '0;
    end else begin
      station <= req_wdata;
    end
  end

  always_ff @(posedge user_clk or negedge rst_n) begin
    if (!rst_n) begin
      user <= '0;
    end else begin
      user <= req_wdata;
    end
  end

  always_ff @(posedge sec_load_clk or negedge rst_n) begin
    if (!rst_n) begin
      sec_load <= '0;
    end else begin
      sec_load <= req_wdata;
    end
  end

  always_ff @(posedge epoch_load_clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_load <= '0;
    end else begin
      epoch_load <= req_wdata[16:0];
    end
  end

  // SHADOW THRESHOLDS AND COUNTS
  logic [THRESH_BITS-1:0] thresh_a_word [CHANNELS];
  logic [THRESH_BITS-1:0] thresh_b_word [CHANNELS];
  logic [COUNT_BITS-1:0]  count_a_word [CHANNELS];
  logic [COUNT_BITS-1:0]  count_b_word [CHANNELS];

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic                   thresh_a_clk;
    logic                   thresh_b_clk;
    logic [THRESH_BITS-1:0] thresh_a_value;
    logic [THRESH_BITS-1:0] thresh_b_value;

    fmt_clock_gate u_thresh_a_gate (
      .clk(clk),
      .enable(resetting | (write & (group == GROUP_THRESH_A) & (index == 4'(c)))),
      .test_enable(scan_en),
      .gated_clk(thresh_a_clk)
    );

    fmt_clock_gate u_thresh_b_gate (
      .clk(clk),
      .enable(resetting | (write & (group == GROUP_THRESH_B) & (index == 4'(c)))),
      .test_enable(scan_en),
      .gated_clk(thresh_b_clk)
    );

    always_ff @(posedge thresh_a_clk or negedge rst_n) begin
      if (!rst_n) begin
        thresh_a_value <= THRESH_RESET;
      end else begin
        thresh_a_value <= req_wdata[THRESH_BITS-1:0];
      end
    end

    always_ff @(posedge thresh_b_clk or negedge rst_n) begin
      if (!rst_n) begin
        thresh_b_value <= THRESH_RESET;
      end else begin
        thresh_b_value <= req_wdata[THRESH_BITS-1:0];
      end
    end

    assign thresh_a[c*THRESH_BITS +: THRESH_BITS] = thresh_a_value;
    assign thresh_b[c*THRESH_BITS +: THRESH_BITS] = thresh_b_value;
    assign thresh_a_word[c] = thresh_a_value;
    assign thresh_b_word[c] = thresh_b_value;
    assign count_a_word[c] = count_a[c*COUNT_BITS +: COUNT_BITS];
    assign count_b_word[c] = count_b[c*COUNT_BITS +: COUNT_BITS];
  end

  // READ
  logic [31:0] control_word;

  always_comb begin
    case (index)
      WORD_ID: control_word = ID_VALUE;
      WORD_CTRL: control_word = {29'd0, time_pending, commit_pending, ctrl_enable};
      WORD_STATUS: control_word = {20'd0, time_pending, commit_pending, locked, running,
                                   4'd0, status_bad_beat, status_drop, status_resync, status_missing};
      WORD_STATION: control_word = station;
      WORD_USER: control_word = user;
      WORD_SEC_LOAD: control_word = sec_load;
      WORD_EPOCH_LOAD: control_word = {15'd0, epoch_load};
      WORD_SECONDS: control_word = seconds;
      WORD_EPOCH: control_word = {15'd0, epoch};
      WORD_SEQUENCE: control_word = sequence_number;
      WORD_EVENTS0: control_word = {resync_count, drop_count};
      WORD_EVENTS1: control_word = {bad_beat_count, missing_count};
      WORD_COUNT_SECOND: control_word = count_second;
      default: control_word = '0;
    endcase
  end

  // Only a selected group drives the read word, so an error reads zero.
  assign rsp_rdata = ({32{select_control}} & control_word)
                   | ({32{select_thresh_a}} & 32'(thresh_a_word[index]))
                   | ({32{select_thresh_b}} & 32'(thresh_b_word[index]))
                   | ({32{select_count_a}} & 32'(count_a_word[index]))
                   | ({32{select_count_b}} & 32'(count_b_word[index]));

endmodule
