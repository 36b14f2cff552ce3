Goulburn-FMT design review
==========================

The block plan was reviewed before design work by working concrete cases through it. A second reading of the plan against the requirements added the cases S1 to S4. Each finding below changed the plan or the specification, and each has a covering test or run. The runs are those of the testbench ``goulburn_fmt_tb`` (see the test plan) and the flow records in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 25 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At 16 channels a 1PPS edge in the cycle of the phase-8 beat started channels 8 to 15 on one bank frame and channels 0 to 7 on the next, a silent offset of 16.7 ns between channels. At 12 channels the split falls inside a beat.
     - serious
     - A bank frame is C samples from a channel 0 sample in cycle and lane order. An epoch starts with the first bank frame whose channel 0 sample arrives in or after the edge cycle, in both streams.
     - run ``phases``: the first edge in every cycle position of a bank frame and in a gap, frames compared with the model
   * - R2
     - A missing pulse left the header's seconds one behind the level counters for good. A pulse displaced by whole epochs passed a boundary check and stamped every later frame off by that many epochs.
     - serious
     - The second is counted from the epochs (75,000 a second). An edge is on time only if it selects the wrap epoch. Any other edge resyncs, and a wrap with no edge sets the missing flag in ``STATUS`` and in the header.
     - runs ``pps_missing`` and ``pps_displaced``: a missing pulse, pulses displaced by whole epochs and by a few cycles, an extra pulse, with ``COUNT_SECOND`` and the headers compared
   * - R3
     - The north band of about 383,000 um2 was to hold about 20,700 cells, 87% or more of its area against 52% overall.
     - serious
     - The level counters and their snapshots move to the end regions beside their streams, and the corner-turn words are split between the band and the ends. The band is sized from its own cell area.
     - trial placement with the density by region (``make region-density``): north band 56.9%, recorded in ``runs/place_region_density.rst``
   * - R4
     - ``rst_n`` falling just after the APB side's first acknowledge stage had taken the acknowledge cleared the read-data hold, yet the transfer completed with ``apb_pslverr`` low and ``apb_prdata`` = 0.
     - serious
     - The address, write data, direction and read data holds have no reset. An access in flight when either reset asserts may complete with its held value or end with ``apb_pslverr``. A new access while the core is in reset ends with ``apb_pslverr``.
     - run ``reset_bridge``: each reset in each cycle of a read and a write through the bridge, the outcome checked against those allowed, and the next access checked
   * - R5
     - 5,800 scan flops at 63.5 um2 take 368,000 um2, which left 5.2 um2 for each of the other cells in the plan's area.
     - minor
     - The cell area is about 610,000 um2 and the outline is derived from the first synthesis.
     - first synthesis area and outline derivation in the specification and ``runs/``
   * - R6
     - At the slow corner the macros' A_ADDR hold is 0.94 to 1.02 ns at real clock slews (1.38 ns at the table's end) and A_MEN setup reaches 0.96 ns at a slow data slew, above the plan's figures.
     - minor
     - Setup and hold are read from the tables at the real slews, and the inner channel is sized for about 700 delay cells.
     - placed and clock-tree timing of the macro pins at the slow and fast corners, with the delay cell count, in ``runs/``
   * - R7
     - The capture registers were listed both as ungated and under the clock gates. A gate would add uncommon clock path to the tightest path of the block.
     - minor
     - The capture registers are ungated, with a valid marker beside the data, and share one clock branch with A_CLK.
     - timing of the A_DOUT to capture path at the slow corner, in ``runs/``
   * - R8
     - ``ENABLE`` written 20 us into a high pulse started epoch 0 up to 2,400 cycles late, stamped as aligned, and the next pulse forced a resync.
     - minor
     - A 1PPS is a rising edge, and the edge register runs before ``ENABLE``.
     - run ``apb``: ``ENABLE`` written while ``tim_pps`` is high
   * - R9
     - Eight threshold writes take about 144 cycles, so about one update in eleven meets an epoch start, and that frame used new thresholds on some channels and old ones on others.
     - minor
     - A commit bit copies all shadows at the next epoch start. A status bit shows a pending copy, and the header counts the sets applied.
     - run ``phases``: an update whose writes straddle an epoch start
   * - R10
     - The farthest sinks are about 2,400 um from the north-centre clock pin, about 2.5 ns of insertion at the slow corner with a stock tree against the 2.7 ns limit.
     - minor
     - The tree gets its own trunk along the long axis with strong buffers and wide spacing.
     - insertion delay and skew script on the clock-tree and routed databases
   * - S1
     - A beat whose phases differ between the streams, with its samples simply dropped, took one sample from channels 0 to 7 only. If epochs counted channel 0 samples, channels 8 to 15 delivered 801 samples and later epochs started one bank frame late. If epochs counted frames, channels 0 to 7 never completed their 50th word and the buffer swap never came.
     - serious
     - A faulted beat keeps its place at the expected phase. Its samples are stored as code 00 and not counted, every count advances as for a good beat, and the frame's header carries a bad-beat flag. A one-sided valid and an unexpected phase are handled alike.
     - run ``beat_faults``: a phase mismatch, a one-sided valid and an unexpected phase in mid-epoch, frames compared with the model
   * - S2
     - With seconds stepped only at a wrap, an edge one bank frame before the wrap restarted epoch 0 with the old seconds count S, and every later frame was one second behind. With seconds stepped at every resync, an edge one bank frame late gave S + 2.
     - serious
     - A resync sets the epoch number to 0 and steps the seconds count only if the abandoned epoch number was 37,500 or more. Both cases give S + 1.
     - run ``pps_displaced``: edges one bank frame early and one late
   * - S3
     - An edge one cycle after a wrap abandons "the epoch in progress". At the input that is epoch 0, but the fill side is still writing epoch 74,999 for about 18 cycles. Abandoning the fill side's buffer lost a complete epoch, and clearing the corner turn left that buffer FILLING for good.
     - serious
     - Each kept epoch has a tag that travels with its samples and words. A resync frees only the abandoned epoch's buffer, a word is written only while its buffer is FILLING with its tag, and the previous epoch's last writes complete.
     - run ``pps_displaced``: an edge one cycle after a wrap, with epoch 74,999 sent and only the new epoch 0 discarded
   * - S4
     - At 12 channels an epoch can start at lane 4, so one beat carries the last samples of epoch n for channels 8 to 11 and the first of epoch n + 1 for channels 0 to 3. Copying all thresholds, or taking all count snapshots, at one instant put samples under the wrong set or in the wrong second.
     - serious
     - Each beat carries the frame split and an epoch mark for each side of it. Each channel switches its threshold and takes its count snapshot at its own first sample of the new epoch, from one committed set.
     - run ``c12_split`` of a 12-channel build: threshold sets applied at epoch starts in lane 4, and every count read after seconds that start and end in lane 4, compared with the model (``make bench-c12``, outside signoff)

The register clock gates and the clock tree of release 1.2 were reviewed in the same way, against the requirements, the plan, the specification and the change itself. No functional fault was shown in the gated registers: each gate opens on its group's old load condition, the reset terms keep a group clocked through a reset that never falls, and the bridge's read data holds stay qualified by the request, with their gate's enable in the core domain. Two faults were shown in the placement of the gates by the clock tree script.

.. list-table::
   :header-rows: 1
   :widths: 5 25 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Each clock gate was moved to the middle of its flops' span before the tree was built. For four gates of ``u_corner_b`` channels 14 and 15, whose flops run from the north band down to the array's east end, the middle lay on the macro of bank 3, so the tree builder planned their branches from illegal spots and the legalizer later moved cells by up to 46.6 um.
     - minor
     - Each gate moves onto the flop nearest the middle of its span, a legal spot in a row.
     - the flow run of release 1.2 (``runs/32_release_1_2.rst``)
   * - C2
     - The taps were assigned from where the placer had left the gates, and the gates were moved afterwards, so 28 of 203 gates took their clock from a tap as much as a quarter away.
     - minor
     - The gates move before the sinks are assigned to taps.
     - the flow run of release 1.2 (``runs/32_release_1_2.rst``)

The spare-cell plan and the plan of metal revision 1 were reviewed in the same way before either was built, against the requirements, the specification's spare cell and metal revision sections and the interface document, with trial mappings of the patch on a copy of run 32's routed database. The patch fitted the nearest clusters by type, the ``ID`` decode and its crossing bound were found correct, and hold at the five cut registers had 0.33 to 0.56 ns at fast. Four faults were shown.

.. list-table::
   :header-rows: 1
   :widths: 5 25 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - A source tapped straight at its register loads the register with the new branch. Tapping ``next_buffer`` at its Q for a mux 900 um away gave 0.280 pF against the ``sg13g2_sdfrbpq_1`` limit of 0.3 pF on the estimate, about 0.37 pF at the routed wire's 1.32 times, and took ``next_buffer``'s own setup slack from 1.85 to 0.95 ns.
     - minor
     - A tap goes on the nearest net of the source's buffer tree with room under the fanout limit, and a source more than 200 um from its gate is tapped through a spare ``sg13g2_buf_2`` beside the net where one is free.
     - ``electrical`` and ``slack`` of ``goulburn_fmt_m1`` and ``goulburn_fmt_revb_m1``, and the taps listed in the ECO's log
   * - M2
     - The plan timed only the new terms. The old D of ``header_beat[63]`` already had 0.814 ns of setup slack at slow (extracted) and that of bit 25 1.404 ns. In a trial on the placement estimate, an AOI21 and an inverter after the old D took bit 63 from 0.761 to 0.455 ns and bit 25 from 0.996 to 0.618 ns.
     - minor
     - The old D of each header bit enters one data input of a MUX2, the last gate, which is an OR with S and A1 on the new term. The specification gives the old slacks.
     - the slack of the five cut registers before and after the ECO in its log and the metal revisions' sign-off
   * - M3
     - The grid started at x = 125 um and ended at 3,345 um, so the east end of the core, where the frame stream registers sit, lay up to 252 um from a cluster and the plan's claim of 140 um was wrong.
     - minor
     - The columns are centred on the core (x = 173 um + 230 k), and the floorplan check measures the reach (225 um at the core's corners, at most 230 um).
     - ``FIGURE spare_reach_um`` of the floorplan check in ``make test``
   * - M4
     - No check held the ECO to reconnecting spares and the cut registers alone. A patch that rewired any other cell of like function would pass ``equiv``, and ``base_layers`` compares cells and places only.
     - minor
     - The metal revisions' ``[frozen]`` keeps ``netlist`` with the spares and the five cut registers excepted.
     - ``frozen`` of ``goulburn_fmt_m1`` and ``goulburn_fmt_revb_m1``

The mend of release 1.4 (the half-second resync, the hold words of a reused tag and the bridge's reset views) was read in the same way before it was laid out, against the specification's sections on edges, abandoned epochs, the bridge and reset lengths, and the interface's resets. The resync and hold-word mends were found correct at 12 and 16 channels and at 80,000 epochs. The last stale hold word is copied at most 4 cycles after its buffer's take and cleared a cycle later, and seven more takes need at least 13 cycles. Neither mend changes what the locked vectors see. Two hazards were shown in the first form of the bridge's mend, in which each reset view lagged the other side's reset.

.. list-table::
   :header-rows: 1
   :widths: 5 25 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - An APB reset that asserts in the setup window of the edge at which the holds load could leave them half loaded and, through reset-tree skew, raise ``request`` as a runt. The core's view of the APB reset now lags it by two or three cycles, so the core could take that request.
     - hazard
     - The request rises a cycle after the holds load (``loaded``), when the reset that cut the load already holds it low.
     - crossing check; no run places a reset in a setup window (``runs/45_rtl_mend.rst``)
   * - B2
     - A core reset that asserts in the setup window of the edge at which the response holds load could leave ``rdata_hold`` half loaded and raise ``acknowledge`` as a runt. The APB side's view of the core reset now lags, so ``done`` could win over the refusal and complete a read with stale data and no error.
     - hazard
     - The acknowledge rises a ``clk`` cycle after the response holds load (``accepted``).
     - as B1
   * - B3
     - At a core reset ``~accepted`` rises while ``request_seen`` and ``apb_up`` fall. If ``accepted`` clears first, ``req_valid`` glitches high and the response gate can reload ``rdata_hold`` after the acknowledge has risen.
     - hazard
     - ``req_valid`` takes ``armed``, a register that repeats ``~accepted`` and that the reset clears, so every term of it falls at a reset.
     - as B1
   * - B4
     - At an APB reset ``~loaded`` and ``~request`` rise while ``core_up`` falls, so ``start`` could glitch and load part of a new address or data under a request that the core can still take.
     - hazard
     - ``start`` takes ``idle``, a register that repeats ``~loaded & ~request`` and that the reset clears.
     - as B1

A core reset shorter than its minimum of 32 cycles can end before the APB side refuses the request in flight. The core then carries the access out again after the reset, and a read can complete with a mix of the values before and after it. The minimum lengths exclude this, so it is not mended, and the README lists it.
