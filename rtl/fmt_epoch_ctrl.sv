// Epoch controller: phase lock, beat faults, 1PPS alignment, epochs, buffers and descriptors.
module fmt_epoch_ctrl
  import fmt_pkg::*;
#(parameter int EPOCHS_PER_SECOND = fmt_pkg::EPOCHS_PER_SECOND) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Beats and 1PPS
  input  logic        a_valid,
  input  logic [3:0]  a_phase,
  input  logic        b_valid,
  input  logic [3:0]  b_phase,
  input  logic        tim_pps,

  // Beat control
  output logic        ctl_valid,
  output logic [3:0]  ctl_phase,
  output logic        ctl_bad,
  output logic [3:0]  ctl_split,
  output logic        ctl_first_lo,
  output logic        ctl_first_hi,
  output logic [6:0]  ctl_desc_lo,
  output logic [6:0]  ctl_desc_hi,
  output logic        ctl_commit,

  // Corner turns
  input  logic        word_a_done,
  input  logic        word_a_buffer,
  input  logic        word_a_bad,
  input  logic        word_b_done,
  input  logic        word_b_buffer,
  input  logic        word_b_bad,
  output logic [1:0]  buffer_filling,
  output logic [5:0]  buffer_tag,

  // Read issue
  output logic [1:0]  buffer_full,
  input  logic        drain_start,
  input  logic        drain_buffer,
  input  logic        drain_done,

  // Descriptors
  output logic [63:0] desc_seconds,
  output logic [33:0] desc_epoch,
  output logic [63:0] desc_sequence,
  output logic [9:0]  desc_flags,
  output logic [15:0] desc_sets,

  // Register file
  input  logic        ctrl_enable,
  input  logic        commit_pending,
  input  logic        time_pending,
  input  logic [31:0] sec_load,
  input  logic [16:0] epoch_load,
  output logic        commit_taken,
  output logic        time_taken,
  output logic        event_missing,
  output logic        event_resync,
  output logic        event_drop,
  output logic        event_bad_beat,
  output logic        running,
  output logic        locked,
  output logic [31:0] seconds,
  output logic [16:0] epoch,
  output logic [31:0] sequence_number,
  output logic [31:0] count_second
);

  localparam int WORDS = WORDS_PER_CHANNEL * CHANNELS;
  localparam int WORD_BITS = $clog2(WORDS + 1);
  localparam int FRAME_BITS = $clog2(FRAMES_PER_EPOCH);
  localparam logic [16:0] LAST_EPOCH = 17'(EPOCHS_PER_SECOND - 1);
  localparam logic [16:0] HALF_EPOCH = 17'(EPOCHS_PER_SECOND / 2);
  localparam logic [FRAME_BITS-1:0] LAST_FRAME = FRAME_BITS'(FRAMES_PER_EPOCH - 1);

  // Descriptor fields
  localparam int DESC_SECOND = 6;
  localparam int DESC_COUNT = 5;
  localparam int DESC_KEEP = 4;
  localparam int DESC_BUFFER = 3;

  // Header flags
  localparam int FLAG_MISSING = 0;
  localparam int FLAG_RESYNC = 1;
  localparam int FLAG_DROPPED = 2;
  localparam int FLAG_BAD = 3;
  localparam int FLAG_LOADED = 4;

  // Phase of the next beat
  function automatic logic [3:0] phase_step(input logic [3:0] phase);
    logic [4:0] sum;
    sum = {1'b0, phase} + 5'd8;
    if (sum >= 5'(CHANNELS)) begin
      sum = sum - 5'(CHANNELS);
    end
    return sum[3:0];
  endfunction

  // Lane of channel 0, or 8 when no bank frame starts in the beat
  function automatic logic [3:0] frame_lane(input logic [3:0] phase);
    logic [4:0] lane;
    lane = 5'(CHANNELS) - {1'b0, phase};
    if (phase == 4'd0) begin
      lane = 5'd0;
    end
    if (lane >= 5'(LANES)) begin
      lane = 5'(LANES);
    end
    return lane[3:0];
  endfunction

  // STATE
  logic                  pps_s1;
  logic                  pps_s2;
  logic                  pps_edge;
  logic [3:0]            expected;
  logic [3:0]            expected_lane;
  logic                  stopping;          // ENABLE seen low while locked
  logic                  armed;
  logic [FRAME_BITS-1:0] frame;
  logic                  frame_last;
  logic                  frame_first;       // the frame in progress opened an epoch
  logic                  epoch_last;
  logic                  epoch_late;
  logic                  epoch_late_next;   // the epoch after the last one started is late
  logic                  resync_first;      // the resync edge fell on an epoch's first frame
  logic                  wrapped;           // the start at s3 is a wrap
  logic                  sequenced;
  logic [7:0]            sets;
  logic [2:0]            pending;           // header flags waiting for a kept epoch
  logic [1:0]            filling;
  logic [1:0]            full;
  logic [1:0]            draining;
  logic [TAG_BITS-1:0]   tag [2];
  logic [WORD_BITS-1:0]  words_a [2];
  logic [WORD_BITS-1:0]  words_b [2];
  logic [1:0]            desc_load;
  logic [4:0]            flags [2];

  // BEAT CHECK
  logic beat;
  logic form_good;
  logic beat_good;
  logic lock_now;
  logic frame_start;
  logic [3:0] beat_phase;
  logic [3:0] next_phase;

  assign beat = a_valid | b_valid;
  assign form_good = a_valid & b_valid & (a_phase == b_phase) & ({1'b0, a_phase} < 5'(CHANNELS));
  assign beat_good = form_good & (a_phase == expected);
  assign lock_now = beat & ~locked & ctrl_enable & form_good;
  assign frame_start = beat & locked & ~expected_lane[3];
  assign beat_phase = locked ? expected : a_phase;
  assign next_phase = phase_step(beat_phase);

  // EPOCH DECISION
  logic stop_request;
  logic edge_seen;
  logic at_wrap;
  logic go_on;
  logic start_first;
  logic start_regular;
  logic start_wrap;
  logic start_resync;
  logic epoch_start;
  logic stop;
  logic unlock;
  logic abandon;
  logic missing;
  logic commit_apply;
  logic time_apply;

  assign stop_request = stopping | ~ctrl_enable;
  assign edge_seen = armed | (pps_edge & ctrl_enable & locked);
  assign at_wrap = frame_last & epoch_last;
  assign go_on = frame_start & running & ~stop_request;
  assign start_first = frame_start & ~running & ~stop_request & edge_seen;
  assign start_regular = go_on & frame_last & ~epoch_last & ~edge_seen;
  assign start_wrap = go_on & at_wrap;
  assign start_resync = go_on & edge_seen & ~at_wrap;
  assign epoch_start = start_first | (go_on & (frame_last | edge_seen));
  assign stop = frame_start & running & stop_request;
  assign unlock = frame_start & ~running & stop_request;
  assign missing = start_wrap & ~edge_seen;

  // An epoch whose 800 frames are all in has finished, so a resync or a stop
  // at its end boundary keeps it.
  assign abandon = frame_start & running & ~frame_last & (stop_request | edge_seen);

  // The taken pulses reach the register file a cycle late, so a request is
  // masked while its pulse is out to avoid taking it twice.
  assign commit_apply = commit_pending & ~commit_taken;
  assign time_apply = time_pending & ~time_taken;

  // NEW EPOCH
  logic load_over;
  logic second_start;

  assign load_over = epoch_load >= LAST_EPOCH;
  assign second_start = time_apply ? (epoch_load == 17'd0) : ~start_regular;

  // BUFFER CHOICE
  logic       current_keep;
  logic       current_buffer;
  logic [1:0] release_buffer;
  logic [1:0] free;
  logic       keep;
  logic       take_buffer;
  logic [1:0] take;
  logic       drop;
  logic [TAG_BITS-1:0] next_tag;

  assign current_keep = ctl_desc_hi[DESC_KEEP];
  assign current_buffer = ctl_desc_hi[DESC_BUFFER];
  assign release_buffer[0] = abandon & current_keep & ~current_buffer;
  assign release_buffer[1] = abandon & current_keep & current_buffer;
  assign free = ~(filling | full | draining) | release_buffer;
  assign keep = |free;
  assign take_buffer = ~free[0];
  assign take[0] = epoch_start & free[0];
  assign take[1] = epoch_start & ~free[0] & free[1];
  assign drop = epoch_start & ~keep;
  assign next_tag = take_buffer ? tag[1] + 1'b1 : tag[0] + 1'b1;

  // HEADER FLAGS
  logic abandoned_missing;
  logic abandoned_dropped;
  logic [4:0] next_flags;

  assign abandoned_missing = abandon & current_keep & flags[current_buffer][FLAG_MISSING];
  assign abandoned_dropped = abandon & current_keep & flags[current_buffer][FLAG_DROPPED];
  assign next_flags[FLAG_MISSING] = pending[FLAG_MISSING] | missing | abandoned_missing;
  assign next_flags[FLAG_RESYNC] = pending[FLAG_RESYNC] | start_resync;
  assign next_flags[FLAG_DROPPED] = pending[FLAG_DROPPED] | abandoned_dropped;
  assign next_flags[FLAG_BAD] = 1'b0;
  assign next_flags[FLAG_LOADED] = time_apply;

  // 1PPS EDGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pps_s1 <= 1'b0;
      pps_s2 <= 1'b0;
      pps_edge <= 1'b0;
    end else begin
      pps_s1 <= tim_pps;
      pps_s2 <= pps_s1;
      pps_edge <= pps_s1 & ~pps_s2;
    end
  end

  // LOCK AND RUN
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expected <= 4'd0;
      expected_lane <= 4'd0;
      locked <= 1'b0;
      running <= 1'b0;
      stopping <= 1'b0;
      armed <= 1'b0;
    end else begin
      if (beat) begin
        expected <= next_phase;
        expected_lane <= frame_lane(next_phase);
      end
      locked <= lock_now | (locked & ~unlock);
      running <= start_first | (running & ~stop);
      stopping <= locked & ~unlock & stop_request;
      armed <= edge_seen & ~frame_start & ~stop_request;
    end
  end

  // FRAME COUNT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame <= '0;
      frame_last <= 1'b0;
      frame_first <= 1'b0;
      wrapped <= 1'b0;
    end else begin
      if (frame_start) begin
        frame <= epoch_start ? '0 : frame + 1'b1;
        frame_last <= ~epoch_start & (frame == LAST_FRAME - 1'b1);
        frame_first <= epoch_start | stop;
      end
      wrapped <= start_wrap;
    end
  end

  // TIME OF THE NEW EPOCH
  // The wide counts follow one cycle after the start, from the marks already
  // registered at s3, so the start decision never reaches a carry chain.
  logic        started;
  logic [1:0]  taken;
  logic        step_second;
  logic [31:0] next_seconds;
  logic [16:0] next_epoch;
  logic        next_late;
  logic        next_late_next;
  logic        next_last;

  assign started = ctl_first_hi & ctl_desc_hi[DESC_COUNT];
  assign taken[0] = started & ctl_desc_hi[DESC_KEEP] & ~ctl_desc_hi[DESC_BUFFER];
  assign taken[1] = started & ctl_desc_hi[DESC_KEEP] & ctl_desc_hi[DESC_BUFFER];

  // An edge on the first frame of an epoch abandons the epoch that would have
  // started there, one after the last epoch started.
  assign step_second = wrapped | (event_resync & (resync_first ? epoch_late_next : epoch_late));

  always_comb begin
    next_seconds = step_second ? seconds + 32'd1 : seconds;
    next_epoch = ctl_desc_hi[DESC_SECOND] ? 17'd0 : epoch + 17'd1;
    next_late = ~ctl_desc_hi[DESC_SECOND] & (epoch >= HALF_EPOCH - 17'd1);
    next_late_next = ~ctl_desc_hi[DESC_SECOND] & (epoch >= HALF_EPOCH - 17'd2);
    next_last = ~ctl_desc_hi[DESC_SECOND] & (epoch == LAST_EPOCH - 17'd1);
    if (time_taken) begin
      next_seconds = sec_load;
      next_epoch = load_over ? LAST_EPOCH : epoch_load;
      next_late = epoch_load >= HALF_EPOCH;
      next_late_next = epoch_load >= HALF_EPOCH - 17'd1;
      next_last = load_over;
    end
  end

  // Every load below (a start, a commit or the first mark of a second) comes
  // with ctl_first_hi, so one gate opens on it alone. The gate is also open
  // during reset, so that these registers take their reset at a clock edge
  // even when the reset never falls.
  logic time_clk;

  fmt_clock_gate u_time_gate (
    .clk(clk),
    .enable(ctl_first_hi | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(time_clk)
  );

  always_ff @(posedge time_clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch <= 17'd0;
      epoch_late <= 1'b0;
      epoch_late_next <= 1'b0;
      epoch_last <= 1'b0;
      seconds <= 32'd0;
      sequence_number <= 32'd0;
      sequenced <= 1'b0;
      sets <= 8'd0;
      count_second <= 32'd0;
    end else begin
      if (started) begin
        epoch <= next_epoch;
        epoch_late <= next_late;
        epoch_late_next <= next_late_next;
        epoch_last <= next_last;
        seconds <= next_seconds;
        sequence_number <= sequenced ? sequence_number + 32'd1 : sequence_number;
        sequenced <= 1'b1;
      end
      if (ctl_commit) begin
        sets <= sets + 8'd1;
      end
      if (ctl_first_hi & ctl_desc_hi[DESC_SECOND]) begin
        count_second <= seconds;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_load <= 2'd0;
    end else begin
      desc_load <= taken;
    end
  end

  // BUFFER STATES AND WORD COUNTS
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic step_a;
    logic step_b;
    logic complete;
    logic drain_take;
    logic bad_word;

    // A corner turn reports a word one cycle after it checked the tag, so a
    // word reported just after a resync took this buffer again belongs to
    // the abandoned epoch and is not counted.
    assign step_a = word_a_done & (word_a_buffer == 1'(b)) & filling[b] & ~taken[b];
    assign step_b = word_b_done & (word_b_buffer == 1'(b)) & filling[b] & ~taken[b];
    assign complete = (words_a[b] == WORD_BITS'(WORDS)) & (words_b[b] == WORD_BITS'(WORDS));
    assign drain_take = drain_start & (drain_buffer == 1'(b)) & full[b];
    assign bad_word = (step_a & word_a_bad) | (step_b & word_b_bad);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        filling[b] <= 1'b0;
        full[b] <= 1'b0;
        draining[b] <= 1'b0;
        tag[b] <= '0;
        words_a[b] <= '0;
        words_b[b] <= '0;
        flags[b] <= 5'd0;
      end else begin
        filling[b] <= take[b] | (filling[b] & ~release_buffer[b] & ~complete);
        full[b] <= (filling[b] & complete) | (full[b] & ~drain_take);
        draining[b] <= drain_take | (draining[b] & ~drain_done);
        if (take[b]) begin
          tag[b] <= tag[b] + 1'b1;
          words_a[b] <= '0;
          words_b[b] <= '0;
          flags[b] <= next_flags;
        end else begin
          words_a[b] <= words_a[b] + WORD_BITS'(step_a);
          words_b[b] <= words_b[b] + WORD_BITS'(step_b);
          flags[b][FLAG_BAD] <= flags[b][FLAG_BAD] | bad_word;
        end
      end
    end

    assign buffer_tag[TAG_BITS*b+:TAG_BITS] = tag[b];
    assign desc_flags[5*b+:5] = flags[b];
  end

  assign buffer_filling = filling;
  assign buffer_full = full;

  // DESCRIPTORS
  // A descriptor is loaded two cycles after the start, from the registers
  // that the start has just updated. Both share one gate, which is also open
  // during reset.
  logic desc_clk;

  fmt_clock_gate u_desc_gate (
    .clk(clk),
    .enable((|desc_load) | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(desc_clk)
  );

  always_ff @(posedge desc_clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_seconds <= '0;
      desc_epoch <= '0;
      desc_sequence <= '0;
      desc_sets <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (desc_load[b]) begin
          desc_seconds[32*b+:32] <= seconds;
          desc_epoch[17*b+:17] <= epoch;
          desc_sequence[32*b+:32] <= sequence_number;
          desc_sets[8*b+:8] <= sets;
        end
      end
    end
  end

  // FLAGS FOR THE NEXT KEPT EPOCH
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 3'd0;
    end else begin
      if (epoch_start & keep) begin
        pending <= 3'd0;
      end else begin
        pending <= {next_flags[FLAG_DROPPED] | drop, next_flags[FLAG_RESYNC], next_flags[FLAG_MISSING]};
      end
    end
  end

  // BEAT CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctl_valid <= 1'b0;
      ctl_phase <= 4'd0;
      ctl_bad <= 1'b0;
      ctl_split <= 4'(LANES);
      ctl_first_lo <= 1'b0;
      ctl_first_hi <= 1'b0;
      ctl_desc_lo <= 7'd0;
      ctl_desc_hi <= 7'd0;
      ctl_commit <= 1'b0;
    end else begin
      ctl_valid <= beat & (locked | lock_now);
      ctl_phase <= beat_phase;
      ctl_bad <= beat & locked & ~beat_good;
      ctl_split <= locked ? expected_lane : frame_lane(a_phase);
      ctl_first_lo <= frame_first;
      ctl_first_hi <= epoch_start | stop;
      ctl_commit <= epoch_start & commit_apply;
      ctl_desc_lo <= ctl_desc_hi;
      if (epoch_start) begin
        ctl_desc_hi <= {second_start, 1'b1, keep, take_buffer, next_tag};
      end else if (stop) begin
        ctl_desc_hi[DESC_SECOND] <= 1'b1;
        ctl_desc_hi[DESC_COUNT] <= 1'b0;
        ctl_desc_hi[DESC_KEEP] <= 1'b0;
      end
    end
  end

  // EVENTS AND REQUESTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_taken <= 1'b0;
      event_missing <= 1'b0;
      event_resync <= 1'b0;
      resync_first <= 1'b0;
      event_drop <= 1'b0;
    end else begin
      time_taken <= epoch_start & time_apply;
      event_missing <= missing;
      event_resync <= start_resync;
      resync_first <= start_resync & frame_last;
      event_drop <= drop;
    end
  end

  assign commit_taken = ctl_commit;
  assign event_bad_beat = ctl_bad;

endmodule
