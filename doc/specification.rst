Goulburn-FMT specification
==========================

Goulburn-FMT is the channelized data formatter of a geodetic VLBI station back end. It takes the two polarization streams of the polyphase filter bank, cuts every channel sample to a 2-bit code against a threshold of its own, collects 800-sample epochs in a double-buffered reorder memory of eight 512 x 32 SRAMs, and sends each epoch as one frame on a 64-bit AXI4-Stream, aligned to the station's 1PPS. Thresholds, header fields and per-channel level counts are reached over APB.

The block is flat, in IHP SG13G2, with a core clock of 120 MHz. The ports, registers and frame format are in the interface document (Goulburn-FMT interface). This document gives the function, the structure that realizes it and the figures derived from it.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - channel slots per stream, ``CHANNELS`` (C)
     - 16 (accepted 12 to 16)
   * - samples per channel per epoch
     - 800
   * - epoch
     - 800 bank frames, 1,600 ``clk`` cycles at the bank's full rate
   * - epochs per second
     - 75,000
   * - words per channel per epoch
     - 50 of 32 bits (16 samples each)
   * - frame
     - 32 + 400C bytes, 4 + 50C beats (6,432 bytes, 804 beats at 16)
   * - input rate after requantization
     - 2 x 8 x 2 = 32 bits per cycle
   * - output load at 16 channels
     - 804 beats in 1,600 cycles (50.25%)
   * - planned size at synthesis
     - about 27,800 cells with the eight macros (27,805 at the RTL freeze)
   * - cell limit
     - 56,000, a ceiling at twice the planned size

Each channel runs at 60 MS/s whatever C is, so a channel gets one sample every two cycles on average and an epoch always lasts 1,600 cycles. At 16 channels the bank sends a beat in every cycle, and at 12 channels on three cycles out of four.

The cell limit is twice the planned size because synthesis settings alone move the count by about half (the mapping script, buffer removal and scan). The plan's earlier estimate of 31,000 cells was the figure that moved, not the design, since ``CHANNELS`` is at its largest accepted value and the count is the design's own.

Data flow
---------

Samples and bank frames
~~~~~~~~~~~~~~~~~~~~~~~

Lane i of a beat with phase p carries channel (p + i) mod C. Samples are ordered by cycle and then by lane. A bank frame is the run of C samples that starts with a channel 0 sample in that order, so it holds one sample of every channel. Channel 0 sits in lane (C - p) mod C of a beat, and a bank frame starts in that beat when this lane is below 8. At 16 channels the frames start in lane 0 of the phase-0 beats. At 12 channels the phases run 0, 8, 4 and frames start in lane 0 of the phase-0 beats and in lane 4 of the phase-8 beats, so a frame can start in the middle of a beat.

Expected phase
~~~~~~~~~~~~~~

After ``ENABLE`` is set, the first beat that is good in form locks the expected phase to its phase. A beat is good in form when both streams are valid and carry the same phase, below C. From then on every beat cycle advances the expected phase by 8 modulo C. A beat cycle is a cycle in which either stream is valid. A cycle in which neither stream is valid is a gap and advances nothing, so gaps delay samples but never shift them.

A beat cycle is good when it is good in form and its phase equals the expected phase. Every other beat cycle after the lock is a beat fault (see "Beat faults"). Beats before the lock are discarded and not counted.

Pipeline
~~~~~~~~

The core domain is one pipeline. Each stage is one ``clk`` cycle and one register.

.. list-table::
   :header-rows: 1

   * - Stage
     - Unit
     - Register
   * - s1
     - ``fmt_input_stage``, ``fmt_epoch_ctrl``
     - beat and ``tim_pps`` at the pins
   * - s2
     - ``fmt_input_stage``, ``fmt_epoch_ctrl``
     - second register of beat and ``tim_pps``
   * - s3
     - ``fmt_epoch_ctrl``, ``fmt_crossbar``
     - beat control (phase, fault, frame split, epoch marks, descriptor) and the beat's data
   * - s4
     - ``fmt_crossbar``
     - samples in channel slots
   * - s5
     - ``fmt_requant``
     - 2-bit codes
   * - s6
     - ``fmt_corner_turn``, ``fmt_level_counter``
     - shift words, high-magnitude counts
   * - s7
     - ``fmt_corner_turn``
     - hold words (copied after the 16th sample)
   * - s8
     - ``fmt_corner_turn``
     - write request (one word per stream per cycle)
   * - s9
     - ``fmt_reorder_mem``
     - address, data and enables at the macro pins; the macro writes at the next edge

The read side is a second pipeline from the issue decision (r0) in ``fmt_read_issue``: the macro takes MEN, REN and the address at r1, the capture register takes A_DOUT at r2, the beat register in ``fmt_frame_packer`` at r3, and the output FIFO at r4. The FIFO's pop returns a credit through one register, so a credit comes back about six cycles after its read was issued. A beat leaves the FIFO through a two-entry register slice to the ports.

1PPS and ``tim_pps`` pass the same two registers as the beats, so the epoch controller compares the edge cycle with the beat cycle at the pins.

Epochs and the 1PPS
-------------------

Normal operation
~~~~~~~~~~~~~~~~

A 1PPS edge is a cycle in which ``tim_pps`` is high after a cycle in which it was low, with ``ENABLE`` set. The edge register runs whether the block is enabled or not.

- After the lock, no epoch starts before the first edge. An epoch starts with the first bank frame whose channel 0 sample arrives at the pins in or after the cycle of the edge. The first epoch is epoch 0, and its seconds count is the one that ``SECONDS`` shows (or the loaded one, see below). Both streams start on the same bank frame, so every channel of a frame comes from the same bank frames.
- Later epochs follow every 800 bank frames. The epoch number counts 0 to 74,999. At the wrap from 74,999 to 0 the seconds count steps by one.
- An edge is on time when the first bank frame at or after it is the frame at which the epoch number wraps. The epochs then carry on unchanged.
- Each epoch started takes the next sequence number, counted from 0 after reset, whether the epoch is kept or dropped.
- The level counters use the same second of 75,000 epochs, so the header's seconds count and the counters' second always agree.

Missing, extra and displaced edges
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- A wrap with no edge since the previous wrap or start sets ``MISSING`` in ``STATUS``, counts a missing second and sets the missing flag of the epoch that starts at the wrap. The count goes on.
- An edge whose first bank frame is not the wrap frame is off time. It abandons the epoch in progress at that frame, which is never sent, and restarts the epochs from that frame with epoch number 0. This is a resync. It sets ``RESYNC``, counts a resync and sets the resync flag of the new epoch.
- A resync steps the seconds count by one if the abandoned epoch number was 37,500 or more, and leaves it unchanged otherwise. At an edge on the first bank frame of an epoch, the epoch before it is complete and sent, and the epoch that would have started there counts as the abandoned one and takes no sequence number, so an edge on the first frame of epoch 37,500 gives S + 1. The new second is then labelled by the nearest second. An edge one bank frame early (epoch 74,999 abandoned) and an edge one bank frame late (epoch 0 abandoned, after the wrap stepped the count) both give S + 1 for the second that starts at the edge.
- A displaced edge therefore costs one abandoned epoch and puts the epochs back on the edge, and a later on-time edge changes nothing. An extra edge inside a second is a resync like any other.
- An edge that arrives before the first bank frame after the previous edge was taken replaces it, so a frame start consumes at most one edge.

Abandoning an epoch
~~~~~~~~~~~~~~~~~~~

An epoch is abandoned at a bank-frame boundary of the input. Its last words are still in the corner turn at that time, and so are the last words of the epoch before it, for up to about 20 cycles after that epoch ended. Only the abandoned epoch is cancelled:

- Every epoch that gets a buffer gets a 3-bit tag. The tag and buffer travel with its samples through the crossbar, the requantizer and the corner turn, and each word carries them to the write port.
- The abandoned epoch's buffer goes from FILLING to FREE at once. A word is written only while its buffer is FILLING with the same tag, so the abandoned epoch's remaining words are discarded, and its buffer can take the restarted epoch.
- A hold word whose buffer is no longer FILLING with its tag is dropped in the next cycle. Resyncs on eight consecutive bank frames bring a buffer's tag back, so no word of an abandoned epoch is written into its buffer once the buffer is taken again.
- The previous epoch keeps its buffer and tag, and its remaining writes complete. An edge one cycle after a wrap thus sends the finished epoch 74,999 and discards only the epoch 0 that had just begun.
- The abandoned epoch's missing and dropped flags pass to the next epoch that is kept.

Clearing ``ENABLE`` abandons the epoch in progress in the same way at the next bank frame, and no new epoch starts. The lock is kept for one more bank frame, so that the channels after the split also take the disabled descriptor and close their second.

Loading the time
~~~~~~~~~~~~~~~~

With ``TIME_LOAD`` set, the next epoch start, whether first, regular, wrap or resync, takes its seconds count from ``SEC_LOAD`` and its epoch number from ``EPOCH_LOAD``, and sets the header's time-loaded flag. Software loads the time before it sets ``ENABLE``, so that the first epoch carries the right second. Loading an epoch number other than 0 moves the wrap, so the next edge resyncs.

Channel epochs
~~~~~~~~~~~~~~

An epoch starts at a bank frame, which may start inside a beat. Each channel therefore starts the new epoch at its own first sample of that frame. The epoch controller marks the frame split in each beat (the lane of channel 0, or 8 when no frame starts there) and whether the samples below and above the split are the first of the newest epoch. Each channel slot takes its epoch's descriptor (tag, buffer, keep, count, second start) with that mark. The requantizer switches the channel's threshold, the level counter takes the channel's snapshot, and the corner turn starts the channel's word 0, all at that same sample. At 12 channels with an epoch starting in lane 4, channels 8 to 11 in lanes 0 to 3 finish epoch n while channels 0 to 3 in lanes 4 to 7 begin epoch n + 1.

Thresholds and requantization
-----------------------------

Each sample x is cut to a 2-bit code: bit 1 is the sign (1 for x < 0), bit 0 is 1 when the absolute value of x is at or above the channel's threshold (0 to 255). A threshold of 0 makes every sample high, and one above 128 makes every sample low.

- Software writes the shadow thresholds and then sets ``COMMIT``. The next epoch start takes the request. It clears ``COMMIT``, steps the count of sets applied, and marks its start beat. When that beat reaches the requantizer, the shadow set is copied to the committed set.
- The samples in the start beat from the split on use the shadow set directly, and every later sample uses the committed set. Every sample after the start beat belongs to the new epoch, because the new bank frame begins at the split, so each channel switches at its own first sample of the epoch and one committed copy serves all channels. The samples below the split still use the old committed set.
- One frame therefore uses one threshold set, however many writes an update takes and wherever the epoch starts inside a beat.
- The header carries the count of sets applied, modulo 256, as of its epoch.

Level counters
--------------

Each channel counts its high-magnitude samples (bit 0 of the code set, beat not faulted) while epochs run. At the channel's first sample of an epoch numbered 0 (a wrap, a resync or the first epoch), the count goes to the channel's snapshot and counting starts again with that sample. At the same point ``COUNT_SECOND`` takes the seconds count that ``SECONDS`` showed before the new second started. Clearing ``ENABLE`` ends the second in the same way. Clearing it while no epoch runs leaves the counts as they are. A count fits 26 bits (60,000,000 samples a second at most). The snapshot stays readable until the next epoch numbered 0, so the first epoch after ``ENABLE`` is set replaces it with zero counts.

Corner turn
-----------

Each stream's corner turn keeps a 32-bit shift word for each channel. The code of sample s of the channel's epoch goes to bits 2(s mod 16) + 1 and 2(s mod 16) of word s div 16. After the 16th sample of a word, the word and its address (channel c, word t, buffer, tag, fault flag) are copied to the channel's hold word. Hold words are written out one per cycle per stream, lowest channel first. At 16 channels with phases 0 and 8, channels 0 to 7 complete their words in one cycle and channels 8 to 15 in the next, and the 16 words leave over the next 16 cycles, well before the channels' next words complete 32 cycles later.

A word is written only when its epoch was kept, and only while its buffer is FILLING with its tag. Every channel has 800 sample positions in every epoch, so every word position is written once, and the fill side counts 50C words a stream.

Beat faults
-----------

A beat fault keeps its place in the sample order. After the lock, a beat cycle whose phases differ between the streams, whose phase is at or above C or differs from the expected phase, or in which only one stream is valid, is taken as a beat at the expected phase. Its samples in both streams are replaced by code 00, are not counted by the level counters, and set the bad-beat flag of every epoch that they belong to. The fault sets ``BAD_BEAT`` and is counted. All sample, frame and epoch counts advance as for a good beat, so no channel gains or loses a sample and the buffer swap still comes on the epoch's last write.

If the bank's phase has really moved, every beat from then on is a fault. Software sees ``BAD_BEAT`` and clears and sets ``ENABLE`` to lock again.

Memory organization
-------------------

The reorder memory has two buffers of four banks, each bank one ``RM_IHPSG13_1P_512x32_c2_bm_bist`` of 512 words. Stream A owns banks 0 and 1 of each buffer and stream B banks 2 and 3, so the two corner turns never meet at a write port.

- Word t (0 to 49) of channel c goes to bank t[0] of its stream's pair, at row {c[3:0], t[5:1]}. The two words of an output beat (t = 2k and 2k + 1) are at one row of the two banks of a pair, so a beat is one read of two banks with one address. A buffer holds 2,048 words against the 50C x 2 needed (1,600 at 16).
- Macro N is bank N mod 4 of buffer N div 4. Buffer 0 is the upper macro row and buffer 1 the lower row.

Buffer states
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - From
     - To
     - When
   * - FREE
     - FILLING
     - an epoch starts and takes the buffer (buffer 0 first when both are free); its tag steps and its word counts clear
   * - FILLING
     - FULL
     - both streams have written 50C words with the buffer's tag
   * - FILLING
     - FREE
     - its epoch is abandoned
   * - FULL
     - DRAINING
     - the read sequencer takes it, once no buffer is draining
   * - DRAINING
     - FREE
     - the last beat of its frame has been read

An epoch starts only in a FREE buffer. If neither buffer is free at an epoch start, that epoch is dropped: it takes its sequence number, sets ``DROP``, is counted, sets the dropped flag of the next epoch kept, and its samples are not written. At most one buffer is FULL at a time, because a FULL buffer waits only while the other is draining, and the next epoch start then finds no free buffer. Frames therefore leave in epoch order.

The last word of an epoch is written some cycles after its last sample, so the fill side swaps on its own word counts and not on the sample count. Both buffers can be FILLING for those few cycles.

Descriptors
~~~~~~~~~~~

At each epoch start that takes a buffer, the epoch controller stores the epoch's descriptor with the buffer: seconds count, epoch number, sequence number, header flags (missing, resync, dropped, time loaded) and the count of threshold sets. The fill side adds the bad-beat flag when it writes a faulted word. The frame packer forms the header from the draining buffer's descriptor.

Read issue and output
---------------------

The read issue loop is one cycle by architecture. A credit count holds the free output FIFO entries less the beats in flight, eight after reset. In every cycle in which the count is above zero and the draining buffer has beats left, the sequencer issues one beat and the count falls by one. Each FIFO pop returns a credit one cycle later.

- A frame is issued as four header beats and then 50C data beats: stream A channel 0 beats 0 to 24, then channel 1 and so on, then stream B. A data beat raises MEN and REN on the two banks of one pair in the draining row, with the row address {c, k}. The same cycle's decision reaches all eight macros.
- The read address is a register that always holds the address of the next beat. Only MEN and REN depend on the issue decision.
- Header beats read no macro. They travel the same pipeline as a marker. Each is formed one cycle ahead of the beat register, in a 64-bit header register, from the first marker stage, the draining buffer's descriptor and the ``STATION`` and ``USER`` registers. The descriptor holds still while its buffer drains. A write to ``STATION`` or ``USER`` reaches the header beats that enter the header register after it.
- Every macro's A_DOUT is captured in every cycle by an ungated register with no logic before it. The beat register selects the two captured words of the pair, or the header register, and marks the last beat.
- The FIFO has eight entries. The round trip of about six cycles is shorter than the FIFO, so a beat can leave in every cycle while ``fs_tready`` is high.
- The output register slice has a main and a skid register. ``fs_tready`` enables only these two registers, and the FIFO sees the slice's registered ready.
- The draining buffer becomes FREE two cycles after its last beat is issued (``drain_done`` is registered).

At 16 channels a frame is 804 beats every 1,600 cycles. With ``fs_tready`` high on 60% of cycles the drain takes about 1,340 cycles on average, ahead of the next epoch.

Registers and the bridge
------------------------

The register file ``fmt_regs`` is in the core domain. ``fmt_apb_bridge`` is an APB3 slave in the ``apb_pclk`` domain that passes each access to the core domain by a four-phase request and acknowledge.

1. In the setup phase of an access the bridge loads the address, write data and direction into its holds, if the core domain is out of reset. It raises the request in the next cycle.
2. The core side sees the request through ``fmt_sync``, carries out the access in ``fmt_regs`` in one cycle, loads the read data and error into its holds and raises the acknowledge in the next cycle.
3. The APB side sees the acknowledge through ``fmt_sync``, raises ``apb_pready`` with the held read data and error, and lowers the request.
4. The core side sees the request fall and lowers the acknowledge. The APB side starts no new request until it has seen the acknowledge low.

The holds are qualified by the synchronized request and acknowledge, so their bits never cross while they change. The address, write data, direction and read data holds have no reset, so a reset that races the acknowledge cannot turn them into a false result. Each side sees the other side's synchronized reset as a level through two registers on its own clock, which only its own reset clears, so the other side's reset reaches its logic at a clock edge. An access that finds the core domain in reset waits four cycles and then ends with ``apb_pslverr``, because the APB side's view of the core reset lags its release by up to about 85 ns, and an access in the first cycle after the release must be served. Such an access that sees the core come up within those four cycles is served and takes up to twelve cycles. A request in flight when the core reset appears is abandoned with ``apb_pslverr`` as soon as the APB side sees the reset. The core side drops its acknowledge and starts no access while it sees the APB domain in reset.

The request rises a cycle after the holds load, and the acknowledge a ``clk`` cycle after the read data holds load, so a reset that cuts either load cannot hand the other side a hold that took only part of it. An access takes seven ``apb_pclk`` cycles, eight when one idle cycle separates it from the previous one, and nine when it follows the previous one at once, because its request waits for the previous acknowledge to be seen low. One that finds the core domain in reset takes seven. One that starts in the first two or three ``apb_pclk`` cycles of a core reset raises its request before the reset is seen, and is then refused.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
   * - ``clk``
     - 8.333 ns (120 MHz)
     - the bank's 1,920 MS/s sample clock divided by 16, outside the block
   * - ``apb_pclk``
     - 20 ns (50 MHz)
     - asynchronous to ``clk``

- Modes are ``func`` and ``shift``. In ``shift`` both clocks run at 25 MHz (40 ns) and ``scan_mode`` and ``scan_en`` are high. In ``func`` both are low.
- Each reset is asserted asynchronously and released through ``fmt_reset_sync``, two registers on its own clock. ``scan_mode`` bypasses the synchronizers.
- Clock gates ``fmt_clock_gate`` (``sg13g2_slgcp_1``) cover every register group that loads in few cycles, as the table below lists. Each gate opens on its group's load condition and, where the group has a reset, also while ``rst_n`` is low, so that the group takes its reset at a clock edge even when the reset never falls. The gates' test enable is ``scan_en``.
- The capture registers are never gated, and neither are the input stages and crossbars, which take new data in every cycle. The requantizer codes and the header register also load in every cycle. The corner turn's descriptor registers stay on the ungated clock, because synthesis shares them between the two streams only while their clocks are one net.

.. list-table::
   :header-rows: 1

   * - Registers
     - Gates
     - Gate opens on
   * - corner-turn hold word of a channel
     - one per channel
     - the copy of a completed word
   * - corner-turn shift word, position and fault bit of a channel
     - one per channel
     - a sample of the channel
   * - corner-turn word count of a channel
     - one per channel
     - the channel's first mark or a completed word
   * - running level count of a channel
     - one per channel
     - a restart or a counted high-magnitude sample
   * - level count snapshot of a channel
     - one per channel
     - a restart
   * - committed thresholds of a stream
     - one per stream
     - the commit beat
   * - output FIFO entries
     - one
     - a beat into the FIFO
   * - epoch, seconds, sequence, set and second counts
     - one
     - the first mark of an epoch or a stop (``ctl_first_hi``)
   * - header descriptors of both buffers
     - one
     - a descriptor load
   * - event counts
     - one
     - any counted event
   * - register file words and shadow thresholds
     - one per register
     - a write to it
   * - bridge read data and error holds
     - one
     - the core-side access (``req_valid``)

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

The APB side must see a core reset through its synchronizer (up to three ``apb_pclk`` cycles), abandon the request and wait for the acknowledge synchronizer to show low (three more), about 120 ns or 15 ``clk`` cycles. ``rst_n`` must therefore be held for 32 ``clk`` cycles (267 ns), which also covers the two synchronizer registers and every pipeline stage, since all core registers reset at once.

The core side must see an APB reset through its synchronizer and drop the acknowledge (up to five ``clk`` cycles), and the APB side's registers must clear. ``apb_presetn`` must therefore be held for 8 ``apb_pclk`` cycles (160 ns, 19 ``clk`` cycles).

A reset of one domain alone leaves the other domain running. A core reset ends any frame on ``fs_*`` without ``fs_tlast`` and clears every register, count and buffer. An APB reset changes nothing in the core domain.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Function
   * - ``fmt_input_stage`` (x2)
     - registers a stream's 69 bits at the pins (s1) and once more towards the crossbar (s2)
   * - ``fmt_epoch_ctrl``
     - expected phase, beat faults, 1PPS edge, bank frame and epoch counters, seconds and sequence, buffer states, tags, drop and resync, descriptors, threshold commit
   * - ``fmt_crossbar`` (x2)
     - puts each lane in its channel slot by the expected phase (s3 to s4), and marks each slot's first sample of an epoch
   * - ``fmt_requant`` (x2)
     - committed thresholds, 2-bit codes (s5)
   * - ``fmt_level_counter`` (x2)
     - 26-bit count and snapshot for each channel
   * - ``fmt_corner_turn`` (x2)
     - shift and hold words for each channel, one write a cycle to its stream's banks
   * - ``fmt_reorder_mem``
     - eight ``fmt_sram_512x32``, address and enable steering, capture registers
   * - ``fmt_read_issue``
     - credit count and read sequencer
   * - ``fmt_frame_packer``
     - beat register, header beats, output FIFO, register slice, AXI4-Stream master
   * - ``fmt_apb_bridge``
     - APB3 slave and the request and acknowledge crossing
   * - ``fmt_regs``
     - register file and event counters
   * - ``fmt_sram_512x32``, ``fmt_clock_gate``, ``fmt_sync``, ``fmt_reset_sync``
     - wrappers of the SRAM macro, the clock gate cell and the synchronizers

Unit interfaces
~~~~~~~~~~~~~~~

``fmt_pkg`` holds ``CHANNELS`` and the widths derived from it. All core units take ``clk`` and the synchronized core reset ``rst_n`` (active low, asynchronous). Per-channel fields are packed vectors with channel c in the c-th slice.

Beat control, ``fmt_epoch_ctrl`` to both ``fmt_crossbar`` (s3):

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``ctl_valid``
     - 1
     - a beat cycle after the lock
   * - ``ctl_phase``
     - 4
     - expected phase of the beat
   * - ``ctl_bad``
     - 1
     - beat fault; samples are replaced
   * - ``ctl_split``
     - 4
     - lane of channel 0 when a bank frame starts in the beat, else 8
   * - ``ctl_first_lo``
     - 1
     - the samples below the split are in the first bank frame of the epoch that ``ctl_desc_lo`` describes
   * - ``ctl_first_hi``
     - 1
     - the bank frame that starts at the split is the first of the epoch that ``ctl_desc_hi`` describes
   * - ``ctl_desc_lo``, ``ctl_desc_hi``
     - 7, 7
     - descriptors of the epoch of the frame below the split and of the frame from the split: bit 6 first epoch of a second, bit 5 counted by the level counters, bit 4 kept, bit 3 buffer, bits 2 to 0 tag
   * - ``ctl_commit``
     - 1
     - the epoch from the split applies a new threshold set

Both descriptors are needed only when an epoch is abandoned within one bank frame of its start at 12 channels, where one beat holds the first samples of two epochs. A disabled start (``ENABLE`` cleared) has a descriptor that is neither kept nor counted, with bit 6 set.

Slots, ``fmt_crossbar`` to ``fmt_requant`` (s4): ``slot_valid`` [C], ``slot_sample`` [8C], ``slot_first`` [C], ``slot_upper`` [C] (the slot's lane is at or above the split), and ``slot_bad``, ``slot_commit``, ``slot_desc_lo``, ``slot_desc_hi`` as the beat control.

Codes, ``fmt_requant`` to ``fmt_level_counter`` and ``fmt_corner_turn`` (s5): ``code_valid`` [C], ``code_value`` [2C], ``code_first`` [C], ``code_upper`` [C], and ``code_bad``, ``code_desc_lo``, ``code_desc_hi``.

A slot's first mark is ``ctl_first_hi`` for a slot at or above the split and ``ctl_first_lo`` below it. Each channel of the level counter and the corner turn latches ``desc_hi`` (upper slot) or ``desc_lo`` with its first mark and uses it until its next first mark. In the corner turn a channel also stops writing after its 50th word, until its next first mark.

Writes and buffers:

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Width
     - Meaning
   * - ``wr_valid``, ``wr_buffer``, ``wr_bank``, ``wr_row``, ``wr_data``
     - corner turn, reorder memory
     - 1, 1, 1, 9, 32
     - write request of one stream (s8)
   * - ``word_done``, ``word_buffer``, ``word_bad``
     - corner turn, epoch controller
     - 1, 1, 1
     - a word was written, its buffer and fault flag
   * - ``buffer_filling``, ``buffer_tag``
     - epoch controller, corner turns
     - 2, 6
     - buffers that are FILLING and their tags
   * - ``buffer_full``
     - epoch controller, read issue
     - 2
     - buffers that are FULL
   * - ``drain_start``, ``drain_buffer``, ``drain_done``
     - read issue, epoch controller
     - 1, 1, 1
     - a FULL buffer is taken, which, and its last beat issued
   * - ``rd_en``, ``rd_pair``, ``rd_buffer``, ``rd_addr``
     - read issue, reorder memory
     - 1, 1, 1, 9
     - read of one pair of one buffer; ``rd_en`` is the issue decision of a data beat
   * - ``mark_valid``, ``mark_header``, ``mark_pair``, ``mark_buffer``, ``mark_last``
     - read issue, frame packer
     - 1, 1, 1, 1, 1
     - the issued beat, two stages after the issue so that it lines up with ``cap_data``
   * - ``next_index``, ``next_buffer``
     - read issue, frame packer
     - 2, 1
     - header index and buffer of the issued beat one stage after the issue, for the header register
   * - ``cap_data``
     - reorder memory, frame packer
     - 256
     - the eight capture registers, macro N in slice N
   * - ``credit_return``
     - frame packer, read issue
     - 1
     - a FIFO entry was popped
   * - ``desc_seconds``, ``desc_epoch``, ``desc_sequence``, ``desc_flags``, ``desc_sets``
     - epoch controller, frame packer
     - 64, 34, 64, 10, 16
     - descriptors of buffers 0 and 1 (flags: missing, resync, dropped, bad beat, time loaded)

Registers:

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Width
   * - ``req_valid``, ``req_write``, ``req_addr``, ``req_wdata``
     - bridge, register file
     - 1, 1, 10, 32
   * - ``rsp_rdata``, ``rsp_error``
     - register file, bridge (same cycle as ``req_valid``)
     - 32, 1
   * - ``ctrl_enable``, ``commit_pending``, ``time_pending``, ``sec_load``, ``epoch_load``
     - register file, epoch controller
     - 1, 1, 1, 32, 17
   * - ``commit_taken``, ``time_taken``
     - epoch controller, register file
     - 1, 1
   * - ``event_missing``, ``event_resync``, ``event_drop``, ``event_bad_beat``
     - epoch controller, register file
     - 1 each
   * - ``running``, ``locked``, ``seconds``, ``epoch``, ``sequence_number``, ``count_second``
     - epoch controller, register file
     - 1, 1, 32, 17, 32, 32
   * - ``thresh_a``, ``thresh_b``
     - register file, requantizers
     - 8C each
   * - ``count_a``, ``count_b``
     - level counters, register file
     - 26C each
   * - ``station``, ``user``
     - register file, frame packer
     - 32 each

Floorplan and clocking
----------------------

The outline is 5:1, between the filter bank on the north edge and the timing block on the south edge, at a starting utilization of 52% with the macros counted. It was derived from the synthesized netlist, and the figures below, those of the placed run 7 in ``runs/``, are the record of how it was found. The outline is frozen at these figures (die 3,566.40 x 733.32 um, core 3,546.24 x 710.64 um at an offset of 10.08 x 11.34 um), and the flow gives them as fixed figures. An RTL change moves the utilization against this outline, which the floorplan check states, and not the outline.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - cells at synthesis, ``CHANNELS`` = 16
     - 27,805, of which 8 macros and 1,993 buffers that the floorplan step removes (25,804 logic cells)
   * - flip-flops and clock gates
     - 7,721 and 100
   * - cell area counted for the outline
     - 672,638 um2 (flops at the area of their scan twins, one tie cell per load, no synthesis buffers)
   * - macro area
     - 637,759 um2 (eight of 416.64 x 191.34 um)
   * - core at 52%
     - 3,546.24 x 710.64 um (2.520 mm2, aspect 4.99), whole rows and sites
   * - die
     - 3,566.40 x 733.32 um (margin of 10 um rounded to sites and rows)

The plan expected about 5,800 flops and 31,000 cells. The corner turns and level counters alone hold about 4,760 flops, and every unit is at full size, so the 7,721 flops are the design's own. ``CHANNELS`` is already at its largest accepted value of 16, so the planned size was corrected to about 27,800 cells (see "Sizes"). We neither pad nor cut the function to reach a planned size.

- The macros form two rows of four. The lower row (buffer 1) sits on the south core edge, mirrored (MX) so that its pins face north. The upper row (buffer 0) is unmirrored, with its pins facing south. The pins of all eight face one inner channel of about 70 um. Columns are about 60 um apart, so the array is about 1,850 x 453 um.
- Columns 0 and 1 (stream A) lie under the west half of the north edge and columns 2 and 3 (stream B) under the east half, so each stream's words run south to its own banks.
- The north band above the array holds the input registers at their pins, both crossbars, the requantizers and part of the corner-turn words, near 60% density.
- The level counters and the rest of each stream's corner turn go to the ends beside their stream: stream A's to the west end, stream B's to the northern part of the east end. The west end also holds the bridge, the register file and the epoch controller, and ``tim_pps`` enters on the south edge there.
- The east end holds the frame packer and the output FIFO in its southern part. The output registers and the ``fs_tready`` register sit within about 200 um of the south-east corner, where no macro and no dense logic stands, so that both the base pins on the east edge and the revision B pins on the eastern 600 um of the south edge are near. The placement density there is kept low to leave room for the revision B buffers.
- Each macro's capture register and its write data and address drivers sit in the inner channel at its pins. The capture registers are built as ``sg13g2_sdfrbpq_2``, since they drive the read data up to about 900 um along the channel to the beat register's selects, and every macro address pin has a buffer of its own beside it, since the bank's address select (an ``sg13g2_o21ai_1``) has no stronger size. The macros' hold times at the slow corner (0.94 to 1.02 ns on A_ADDR at real clock slews, up to 1.38 ns in the tables) take about two delay cells a pin, about 700 in the channel.
- The power grid has Metal1 rails along the rows, TopMetal1 straps north to south over the whole core as the block's power pins, and Metal5 straps east to west over the macros, which join the macros' Metal4 pins VDD!, VDDARRAY! and VSS!. Metal5 straps over the standard cells would run parallel to the Metal1 rails, and the grid generator could not join them (PDN-0179), so the TopMetal1 straps reach the rails through via stacks. Nothing is drawn on TopMetal2, which belongs to the chip.
- Signals are routed on Metal2 to Metal5. Global routing reduces the capacity of Metal2 by 0.6, Metal3 by 0.3, Metal4 by 0.15 and Metal5 by 0.05, which leaves the inner channel, where the capture outputs, read data and write rows run beside the memory branch, with no overflow (run 46).
- In mode ``func`` the scan ports have a quarter of the clock period outside the block (2.08 ns, and 5 ns for ``scan_in[0]`` on ``apb_pclk``), since the 10 ns of mode ``shift`` do not fit an 8.33 ns period. ``scan_out`` is gated by ``scan_mode``, so it is low in functional operation.
- ``clk`` enters at the middle of the north edge. Its tree has its own trunk along the long axis, with leaves of at most 8 sinks. Insertion delay must stay within 2.7 ns and skew within 0.6 ns at every corner, and the port registers within 500 ps of the mean arrival.
- The trunk (``flow/clock_tree.tcl``) is a chain of ``sg13g2_buf_16`` from the pin to four taps at the centres of the quarters, and to a memory tap in the inner channel through four more stages, so that the macros' A_CLK, their capture registers and the write registers there hang on one branch. The read issue's marker registers also sit in the channel but stay on their quarter's tap, because they feed the beat register at the east end, whose tap arrives about 0.7 ns before the memory branch. Each gated net is built by the script in two levels, an ``sg13g2_buf_16`` at the gate and an ``sg13g2_buf_4`` for every eight flops, and each gate is first moved to the middle of its flops' span, which reaches 1 mm for a corner-turn hold word. The memory branch sets the only macro clock skew: A_CLK rises about 0.22 ns before the capture registers at the slow corner (0.15 ns typical, 0.10 ns fast), which leaves the read path from A_DOUT that much more time. On routed run 12 the insertion delay of ``clk`` was 2.186 ns and its skew 0.507 ns at the slow corner; on run 19, built by ``make signoff`` from a clean checkout, 2.193 ns and 0.520 ns (1.409 and 0.327 ns typical, 0.923 and 0.243 ns fast). Run 23 came out at 0.705 ns of skew with the leaves balanced to 0.5 ns on the placement estimate, so they are balanced to 0.35 ns (``CLOCK_SPREAD``). Run 26, the build of release 1.0, measured 2.277 ns and 0.505 ns at the slow corner (1.452 and 0.321 ns typical, 0.954 and 0.228 ns fast), and run 28, the signed-off build, 2.276 ns and 0.504 ns (1.451 and 0.320 ns typical, 0.954 and 0.228 ns fast).
- Below the taps the tree builder builds the leaves with named buffers: ``sg13g2_buf_4`` for every leaf of at most 8 flops (about 45 fF), ``sg13g2_buf_8`` for its branches and roots, the clock gates clustered within 150 um, and no dummy loads. Left to choose, it took ``sg13g2_buf_16`` for all 1,180 leaves and branches of release 1.1, 30 mW of its 74.8 mW (``runs/30_clock_tree.rst``). ``flow/clock_balance.tcl`` then delays every leaf net that arrives more than 0.35 ns before the latest register on the placement estimate by an ``sg13g2_buf_2``, and moves early registers off a net that also drives buffers onto a buffer of their own.
- Every stage estimates wires with sign-off's capacitance scale for its corner (1.12 times nominal at slow, 0.88 at fast; ``flow/layer_rc.tcl``), and the ECO on the routed database reads one extracted SPEF a corner at the same scale. Before its repair the ECO gives each driver that is over its load limit in that view a buffer beside it that takes all its loads, since the repair itself judges nets by its own estimate and left two such nets in run 26.

Spare cells
-----------

The base carries spare cells, so that a late functional change can be made in the metal layers alone. The plan was drawn from the netlist and the floorplan before any change was mapped onto it, and it is not redrawn around a change.

- The spares are about 2% of the placed standard cells: 660 against the 33,314 cells of run 32, in 44 clusters of 15.
- A cluster's mix follows the cells that the synthesized netlist uses most, leaving out the buffers that repair adds, the tie cells and the clock cells. In run 32's netlist NAND2, OAI21, inverters, NOR2, AOI21 and AOI22 are 84% of the logic gates, and MUX2, XNOR2 and XOR2 the rest that a patch of control logic needs. Three inverters serve polarity fixes, which most patches need, and the two buffer sizes serve a short net and a long one. One scan flop per cluster allows a new register stage.
- The clusters stand on a regular grid of 230 x 160 um, at x = 173 um + 230 k and y = 80 um + 160 j of the die, at every point that lies on standard-cell rows, 20 um inside the core and 10 um clear of a macro. The columns are centred on the core, so that both ends keep 163 um of margin. This gives 15 clusters in the north band (y = 560 um), 15 at the height of the inner channel (y = 240 um: 4 in the west region, 8 in the channel, 3 in the east region) and 7 in each of the rows at y = 400 um and y = 80 um, which reach only the end regions. The farthest point of the standard-cell rows from a cluster is 225 um away, at the core's corners. The column gaps, whose soft blockages keep logic out, are not counted.
- Every input of a cluster is tied low by one of its four ``sg13g2_tielo`` cells, eight inputs a tie at most (the kit's fanout limit). A metal-only change frees an input by cutting it from its tie net. Outputs are open.
- The spare flop's clock, data, scan data, scan enable and reset pins are tied too, so it is no sink of the clock tree and on no scan chain. Its Q stays open.
- The spares are created after global placement (``flow/spares.tcl``), after scan stitching, so the chains, the clock tree, the design's flops and the outline are those of a base without them. The logic spares and their ties are marked ``dont_touch`` at once. The flops are marked after the clock tree is built, since the tree builder stops on a flop that it may not touch.

.. list-table::
   :header-rows: 1

   * - Cell
     - Per cluster
     - In the base
   * - ``sg13g2_inv_1``
     - 3
     - 132
   * - ``sg13g2_nand2_1``
     - 2
     - 88
   * - ``sg13g2_nor2_1``
     - 2
     - 88
   * - ``sg13g2_a21oi_1``
     - 1
     - 44
   * - ``sg13g2_o21ai_1``
     - 1
     - 44
   * - ``sg13g2_mux2_1``
     - 1
     - 44
   * - ``sg13g2_xor2_1``
     - 1
     - 44
   * - ``sg13g2_xnor2_1``
     - 1
     - 44
   * - ``sg13g2_buf_2``
     - 1
     - 44
   * - ``sg13g2_buf_8``
     - 1
     - 44
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - 44
   * - spare cells
     - 15
     - 660
   * - ``sg13g2_tielo``
     - 4
     - 176

A cluster is named ``spare_rROW_cCOLUMN`` after its grid point, and its cells ``spare_rROW_cCOLUMN_CELL_INDEX``. The floorplan check holds the placed design to this plan: the count and mix of every cluster, the grid and its reach (at most 230 um), each cell within 40 um of its point, every input on a tie of its own cluster, and no spare on a clock net or a scan chain.

RTL freeze
----------

The RTL is frozen at commit 0b7cc79, whose RTL is that of commit 5ec1611 with one comment corrected. From here an RTL change needs a reason from a report, a review or a failing test, named in its commit.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - ``CHANNELS``
     - 16
   * - cells at synthesis
     - 27,805 (25,804 logic cells, 1,993 synthesis buffers, 8 macros)
   * - cell area at synthesis
     - 561,490 um2 of standard cells and 637,759 um2 of macros (1,199,249 um2)
   * - outline at 52%
     - core 3,546.24 x 710.64 um (2.520 mm2), die 3,566.40 x 733.32 um (2.615 mm2)

The figures are those of the flow's synthesis and floorplan of this RTL (``build/flow``, the run that the routed layout starts from).

Two RTL changes were made after the freeze, each for a reason named in its commit. The frame packer forms header beats a cycle ahead in a header register (commit bb8bac6, from run 19's failing setup paths). The register groups that load in few cycles have clock gates of their own (commit a1c3878, from release 1.1's power report in the sustained workload), which leaves 24,454 cells at synthesis (22,896 logic cells), 7,783 flops and 203 clock gates (run 32). Neither change moved the outline.

Metal revision 1
----------------

From metal revision 1 on, header word 5 bit 31 is the invalid flag and the format version is 2 (interface document, "Header"). The change is made after the base layers are committed, so it is a metal-only ECO on the routed database of the base and on that of revision B. It gives the levels ``goulburn_fmt_m1`` and ``goulburn_fmt_revb_m1``.

- The frozen design's RTL, scripts and vectors stay as they are, so that make rebuilds the base and revision B exactly. The RTL change and the reference model change are patches in ``eco/m1/``, which make applies to a copy in ``build/eco/m1``. The copy's vectors are regenerated from the patched model and checked against it, and the copy's RTL is synthesized with the base's synthesis settings. The metal revisions are compared with that netlist (``equiv``) and with the patched RTL (``rtl``), and their bench, mutants and coverage run on the copy.
- No cell is added, removed, resized or moved. Only spare cells and the cut nets change their connections. The ECO script (``flow/m1/eco.tcl``) finds every object by query on the routed database, so the same script serves both revisions.

Mapping in the base
~~~~~~~~~~~~~~~~~~~

The header register (``u_frame_packer.header_beat``) holds one 64-bit header beat, formed a cycle ahead from ``next_index``, ``next_buffer`` and the descriptors. Word 4 is beat 2's low half and word 5 its high half, so bit 24 of the beat carries the version's bit 0 and bit 25 its bit 1 in beat 2, and bit 63 carries word 5 bit 31. Each of these three flops has a D input of its own, a NAND/OAI tree over the four beats' fields, with the constant of beat 2 folded in by synthesis. In the base these flops lie far apart (bit 24 in the west region, bit 25 and bit 63 in the inner channel).

The ``ID`` read is the constant 0x0000_0110 in the core domain's read select. Synthesis folds it into the read data of bits 4 and 8, so it has no gate or flop of its own. The read data is held in ``u_apb_bridge.rdata_hold``, in the west region.

Patch
~~~~~

The ECO cuts the D net of each of the five flops below at the flop and puts a small cone of spare gates in front of it. ``beat2`` is the decode of ``next_index`` = 2, ``invalid`` the mux on ``next_buffer`` of the two buffers' flags 0 and 3, and ``id_read`` the decode of the held APB address of ``ID`` (all ten word-address bits zero).

.. list-table::
   :header-rows: 1

   * - Flop
     - New D
     - Last gate
   * - ``header_beat[24]``
     - old D and not ``beat2``
     - MUX2, old D on A1, select not ``beat2``, A0 tied low
   * - ``header_beat[25]``
     - old D or ``beat2``
     - MUX2, old D on A0, ``beat2`` on A1 and on the select
   * - ``header_beat[63]``
     - old D or (``beat2`` and ``invalid``)
     - MUX2, as for bit 25
   * - ``rdata_hold[8]``
     - old D and not ``id_read``
     - MUX2, as for bit 24
   * - ``rdata_hold[9]``
     - old D or ``id_read``
     - MUX2, old D on the select and A1, ``id_read`` on A0

The header bits' old D nets are already the slowest paths into these flops (0.81 ns of setup slack at slow into bit 63, 1.40 ns into bit 25 and 2.77 ns into bit 24 on run 32), so each enters one data input of a mux and passes a single gate. The new terms have more than 4 ns to spare.

Each gate takes the free spare of its kind nearest the registers that it serves, in the order of the patch. A source is tapped on the net of its register's buffer tree nearest the gate that still has room under the fanout limit of 8. A source more than 200 um from its gate is tapped through the ``sg13g2_buf_2`` of a cluster within 100 um of the net, where one is free, so that the long wire loads no driver of the base. ``beat2`` and the flags' ``valid`` reach bit 63 in the inner channel over about 1.2 and 2.0 mm, each through three ``sg13g2_buf_8``: one at its source, one half way and one at bit 63, so that no run is longer than about 1.1 mm. No diode can be added, so a long wire must end on a large gate to stay within the antenna ratio of 200: the buffer's input has three times the gate area of a NAND2's (0.725 against 0.242 um2) and a mux select 1.7 times. For the same reason the flag NORs stand beside their mux, so that the long wires are the flags' own nets with their other loads, and the old D of ``rdata_hold[9]``, a long read-data net, ends on a select. Each input that a gate takes is cut from its tie. A tie that loses all its loads stays in place with its output open, like an unused spare.

Routing
~~~~~~~

Only the nets whose pins change lose their wires: the cut D nets, the new nets between spares, each source net that gains a spare input and each tie net that loses one. The router's incremental mode then routes them on Metal2 to Metal5 as the base's own nets. A net that breaks an antenna rule afterwards is routed again with jumpers (``repair_antennas -jumper_only``), up to three rounds, since no diode may be added. With buffers only at the ends of the two long runs, three rounds left both over the ratio, so each run now has a buffer half way.

The incremental route holds TopVia1 and TopMetal1, which carry only the grid. It does not hold Metal4 and Metal5, because the detailed router moves nets near the new wires to clear its own violations, the clock trunk among them (``runs/34_first_spare_grid.rst``, ``runs/35_release_1_3.rst``). A held route, which routes the changed nets on Metal1 to Metal3 in a scratch session with every other net held as special wiring and splices their wiring back (``M1_ROUTE=held``), was tried after the release run and did not close: a clock net on the upper metals blocks a spare's tie, and seven touched nets lose their own Metal4 and Metal5 shapes when they are rerouted whole (``runs/38_held_route.rst``). The metal revisions are therefore made with the incremental route, and their ``[frozen] layers`` lists TopVia1 and TopMetal1.

Timing
~~~~~~

The new header terms start at ``next_index``, ``next_buffer`` and the descriptor flags, which sit in the inner channel and the west region, and add up to five gate levels and about 1.5 mm of new wire ahead of the header register's mux. The old paths gain one mux. The path from the held APB address into ``rdata_hold`` is part of the bridge crossing and is bounded to two ``clk`` periods, like the bridge's other held values. Hold on the new paths is judged at fast, where the gates' own delay adds to the path.


128 MHz grade
-------------

The 128 MHz grade serves a filter bank of 2,048 MS/s, whose sample clock divided by 16 gives ``clk`` at 128 MHz. Each channel then runs at 64 MS/s. An epoch is still 800 bank frames, 1,600 ``clk`` cycles and 800 samples per channel, but it now lasts 12.5 us, so a second holds 80,000 epochs. The grade is a new mask set whose RTL takes metal revision 1's change. Ports, frame length, registers, resets, scan and clock gating are those of the base.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (120 MHz)
     - 128 MHz grade
   * - ``clk``
     - 8.333 ns
     - 7.8125 ns
   * - channel sample rate
     - 60 MS/s
     - 64 MS/s
   * - epochs per second
     - 75,000
     - 80,000
   * - epoch number
     - 0 to 74,999
     - 0 to 79,999
   * - a resync steps the second from the abandoned epoch number
     - 37,500
     - 40,000
   * - level count per second, at most
     - 60,000,000
     - 64,000,000
   * - format version, ``ID`` at 16 channels
     - 1, 0x0000_0110 (metal revision 1: 2, 0x0000_0210)
     - 2, 0x0000_0210

- The top level has the parameter ``EPOCHS_PER_SECOND``, which it passes to ``fmt_epoch_ctrl`` for the wrap, the resync point and the largest epoch number that ``EPOCH_LOAD`` gives. Its default is ``fmt_pkg``'s ``EPOCHS_PER_SECOND``, which is the define ``FMT_EPOCHS_PER_SECOND`` when one is given and 75,000 otherwise, as ``CHANNELS`` follows ``FMT_CHANNELS``. No other part of the RTL depends on the count. The epoch number keeps its 17 bits, and 64,000,000 still fits the 26-bit level counts.
- The parameter leaves the netlists as they were. ``make synth`` of the parameterized RTL gives run 37's ``1_2_yosys.v`` of the base byte for byte. The synthesis of metal revision 1's patched copy gives run 37's netlist of that variant byte for byte when the copy lies at a path with the same relative name, since Yosys writes the source path into every cell's attributes.
- The grade's RTL is a copy in ``build/grade/128``, made by ``make grade-128`` from the frozen RTL with metal revision 1's patches (``eco/m1/``) and built with ``FMT_EPOCHS_PER_SECOND=80000``.
- ``apb_pclk`` stays at 50 MHz, 2.56 ``clk`` cycles in place of 2.4. The minimum reset lengths stay 32 ``clk`` cycles and 8 ``apb_pclk`` cycles. At 128 MHz the 32 cycles are 250 ns, which still covers the 120 ns that the APB side needs, and 8 ``apb_pclk`` cycles are 20.5 ``clk`` cycles.

Constraints and implementation of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade's SDCs (``constraints/goulburn_fmt_128_*.sdc``) set the period and source the base's, so every budget, bound and exception follows from 7.8125 ns. The port budgets in ns are the base's, and the scan ports in func keep a quarter of the period. The constraints hold no multicycle path. The bridge crossing is bounded to two periods of the receiving clock (15.625 ns into ``clk``), the asynchronous resets to one period, and the chain's step between the clocks to one period of the receiving clock. Each of these arguments counts cycles of the synchronizers and handshakes, not ns, so it holds at the new period unchanged.

The grade is a full implementation in the flow variant ``g128`` (``flow/config_128.mk``, ``flow/grade.mk``) in the frozen outline, macro plan and pin plan. It differs from the base in these settings:

- Synthesis at 7,812 ps.
- The 256 capture registers are placed FIRM in the two rows next to their macro, under their own ``A_DOUT`` pin, before global placement. The SRAM's read takes 6.8 ns at slow, and the base's placement left its capture registers up to 930 um from their pins (run 39).
- Clock wires are estimated at 0.67 ohm/um, the resistance of the Metal4 and Metal5 that the trunk is routed on, and the clock gates of each corner-turn channel share one tap (run 40).
- The routed ECO runs twice, and clock leaves whose sinks span more than 350 um take an ``sg13g2_buf_8`` in it (run 43).
- In each round of the routed ECO, a cell slower than 0.5 ns on a path within the ECO's setup margin (0.35 ns) takes the next drive strength before the repair, because the footprint-matched repair cannot upsize a fanout buffer (run 50).
