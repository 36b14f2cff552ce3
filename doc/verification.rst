Goulburn-FMT verification
=========================

The block is verified at its ports by one self-checking testbench, ``goulburn_fmt_tb`` in ``tb/goulburn_fmt_tb.sv``. The reference model (``model/goulburn_fmt_model.py``) turns each scenario into three vector files, and the testbench drives the pins and the APB accesses from them and compares the frame stream and every register read with what the model expects. The testbench was written from the specification and the interface document, not from the RTL, and it never looks inside ``dut``. Its own protocol checks hold in every run, whatever the vectors say.

``signoff`` builds the testbench with Verilator (``--binary --timing``) and runs it once for each entry of ``bench.plusargs`` in ``design.json``, with ``+period_ns`` added. A run passes when its last line is ``BENCH PASS``.

Testbench structure
-------------------

The testbench instantiates the block once as ``dut``, at ``CHANNELS`` = 16. A build with ``+define+FMT_CHANNELS=12`` (or any value from 12 to 16) sets the same size in ``fmt_pkg`` and in the testbench, which then expects frames of 4 + 50 x ``CHANNELS`` beats.

.. list-table::
   :header-rows: 1

   * - Part
     - Function
   * - clocks
     - ``clk`` at ``+period_ns`` (8.333 ns when it is absent), ``apb_pclk`` at 20 ns with its first rising edge at 13 ns. Every ``apb_pclk`` edge is an odd number of picoseconds away from every rising edge of ``clk`` and every input change on ``clk``, so the two domains never race in the testbench. The phase between the clocks drifts and repeats only after about 83 us.
   * - loader
     - reads ``pins.txt``, ``ops.txt`` and ``frames.txt`` of ``+test=NAME`` before time advances, and ends the run on the first line that does not parse
   * - core driver
     - applies line k of ``pins.txt`` and the ``rst_n`` level 0.2 ns after rising edge k of ``clk``
   * - APB reset driver
     - drives ``apb_presetn`` for each ``RST_APB``, 0.2 ns after ``apb_pclk`` edges
   * - APB master
     - runs the accesses of ``ops.txt`` in order, one at a time, and judges each one as it ends
   * - samplers
     - read the outputs of each domain on the falling edge of its clock, where they are stable in a zero-delay netlist simulation too
   * - frame monitor
     - checks the AXI4-Stream rules and the frame length, and matches every transferred beat against ``frames.txt``
   * - watchdog
     - ends the run with ``BENCH FAIL`` when it runs 900 ``clk`` cycles longer than ``pins.txt``
   * - start check
     - with ``+start=random``, prints a 64-bit word of the testbench that has no initializer and ends the run with ``BENCH FAIL`` when it reads zero, so that a run meant to start from Verilator's random reset cannot start from zero unnoticed

Scan is held off in every run: ``scan_mode``, ``scan_en`` and ``scan_in`` are 0.

Each error is printed as a line ``ERROR cycle K: ...``, where K is the latest ``clk`` edge. The run stops with ``BENCH FAIL`` after ten errors, or at once when a file cannot be read or an APB access hangs. Otherwise it ends after the last line of ``pins.txt`` with a ``SUMMARY`` line and ``BENCH PASS`` or ``BENCH FAIL``.

Checks
~~~~~~

The protocol checks come from the interface document and are armed from the first assertion of the reset of their domain, since no output is defined before that.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - stream stability
     - while ``fs_tvalid`` is high and ``fs_tready`` low, ``fs_tvalid``, ``fs_tdata`` and ``fs_tlast`` hold until the beat transfers, unless ``rst_n`` asserts
   * - core reset
     - ``fs_tvalid`` is low in every cycle in which ``rst_n`` is low
   * - APB reset
     - ``apb_pready`` and ``apb_pslverr`` are low in every ``apb_pclk`` cycle in which ``apb_presetn`` is low
   * - known outputs
     - ``fs_tvalid``, ``fs_tlast``, ``apb_pready``, ``apb_pslverr`` and ``scan_out`` are never unknown after the reset of their domain (``scan_out`` after both)
   * - read data
     - ``apb_prdata`` is zero when a write or an error ends
   * - frame length
     - ``fs_tlast`` is high on beat 4 + 50C - 1 of each frame and on no other beat (804 beats, 6,432 bytes at 16 channels)
   * - APB latency
     - every access ends within 400 ``clk`` cycles of its ``CYCLE``
   * - frames
     - every received beat matches the expected frames in order, and every ``must`` frame is received whole
   * - registers
     - every read and error response matches its operation in ``ops.txt``

Frame matching
~~~~~~~~~~~~~~

The monitor keeps the index of the next expected frame. When the first beat of a frame arrives, the candidates are the expected frames from that index up to and including the first ``must`` frame, because any ``may`` frame can be missing. Each beat removes the candidates that differ from it. When no candidate is left, the first mismatch is printed with the frame's sequence number, the beat index, and the expected and received ``fs_tlast`` and ``fs_tdata``, and matching stops for the rest of the run. At ``fs_tlast`` the earliest candidate left is taken as received, and the ``may`` frames before it as not sent.

A frame that ``rst_n`` cuts is taken as the earliest ``may`` candidate that matches its prefix. If every candidate is a ``must`` frame, the run fails. A frame still open at the end of the run is accepted only if a ``may`` candidate matches it. At the end, every ``must`` frame after the last frame taken is reported as not received.

Figures
~~~~~~~

The ``sustained`` run prints two figures, which ``signoff`` records as ``bench_frame_cycles`` and ``bench_ready_pct``:

- ``FIGURE frame_cycles N`` is the mean distance in cycles between the transfers of the first beats of consecutive whole frames, rounded to the nearest integer. The run fails if fewer than two whole frames arrive.
- ``FIGURE ready_pct N`` is the share of cycles of the run in which ``fs_tready`` was high, in percent, rounded to the nearest integer.

Vector format
-------------

The vector files are the contract between the model and the testbench. Each run NAME has a folder ``tests/cases/NAME/`` with three text files, written by ``model/gen_cases.py``. Each file starts with the line ``# generated by model/gen_cases.py, do not edit``, and the testbench fails a file that does not. Any other line that starts with ``#`` is a comment, and blank lines are skipped.

Pins
~~~~

``pins.txt`` has one line per ``clk`` cycle k = 0, 1, 2 and so on:

.. code-block:: text

   VA PA DA VB PB DB PPS READY

.. list-table::
   :header-rows: 1

   * - Field
     - Port
     - Format
   * - VA, VB
     - ``pfb_a_valid``, ``pfb_b_valid``
     - one binary digit
   * - PA, PB
     - ``pfb_a_phase``, ``pfb_b_phase``
     - one hex digit
   * - DA, DB
     - ``pfb_a_data[63:0]``, ``pfb_b_data[63:0]``
     - 16 hex digits
   * - PPS
     - ``tim_pps``
     - one binary digit
   * - READY
     - ``fs_tready``
     - one binary digit

Edge 0 is the first rising edge of ``clk`` in the simulation. Line k is applied just after edge k, so the block samples it at edge k + 1. The run ends after the last line. A beat offered on cycle k with READY high in line k transfers at edge k + 1.

Operations
~~~~~~~~~~

``ops.txt`` holds one timed operation per line, in cycle order, as ``CYCLE OP ARGS``. CYCLE and N are decimal, and ADDR (up to 3 digits), DATA, EXPECT and MASK (up to 8 digits) are hex without a prefix.

.. list-table::
   :header-rows: 1

   * - Operation
     - Meaning
   * - ``CYCLE RST_CORE N``
     - ``rst_n`` low from just after ``clk`` edge CYCLE to just after edge CYCLE + N
   * - ``CYCLE RST_APB N``
     - ``apb_presetn`` low from the first ``apb_pclk`` rising edge after ``clk`` edge CYCLE, for N ``apb_pclk`` cycles
   * - ``CYCLE WRITE ADDR DATA``
     - write, which must end without ``apb_pslverr``
   * - ``CYCLE READ ADDR EXPECT MASK``
     - read, which must end without ``apb_pslverr`` and with (``apb_prdata`` & MASK) = EXPECT
   * - ``CYCLE WRITE_ERR ADDR DATA``, ``CYCLE READ_ERR ADDR``
     - access that must end with ``apb_pslverr`` and ``apb_prdata`` = 0
   * - ``CYCLE WRITE_ANY ADDR DATA``, ``CYCLE READ_ANY ADDR``
     - access whose outcome is free, for an access that a reset races
   * - ``CYCLE READ_OK ADDR EXPECT MASK``
     - as ``READ``, but an error response is also accepted

Both resets are high from time 0 until their first operation. The accesses run one after another on ``apb_pclk``. Access i starts its setup phase (``apb_psel`` high, ``apb_penable`` low) at the first ``apb_pclk`` rising edge after both ``clk`` edge CYCLE and the end of access i - 1, and stays in its access phase until ``apb_pready``. Two accesses never overlap, and ``apb_psel`` is low for at least one ``apb_pclk`` cycle between them. A reset operation does not wait for the accesses. The testbench fails a run if an access ends more than 400 ``clk`` cycles after its CYCLE, so the model must leave room.

Two rules of the testbench decide the cases where a reset of the APB domain meets an access:

- An access never starts while ``apb_presetn`` is low, nor at the ``apb_pclk`` edge at which an ``RST_APB`` is due. It starts at the first edge after the release.
- An access in flight when ``apb_presetn`` falls is dropped at the next ``apb_pclk`` edge, as a master in reset would drop it. This is allowed only for ``WRITE_ANY``, ``READ_ANY`` and ``READ_OK``, and fails any other operation.

Frames
~~~~~~

``frames.txt`` lists the expected frames in order. Each frame starts with a line ``FRAME SEQ KIND`` (SEQ decimal, KIND ``must`` or ``may``), followed by one line ``L DATA`` per beat (L is ``fs_tlast``, DATA is ``fs_tdata[63:0]`` in 16 hex digits). The testbench checks that every listed frame has 4 + 50C beats with L = 1 on the last beat only.

A ``must`` frame must be received whole and in order. A ``may`` frame, which a reset can cut or whose timing the model cannot fix, may be received whole, cut short by a core reset (any prefix, then the reset) or not at all. Beats that match no listed frame fail the run, and so does a ``must`` frame that has not arrived by the end of the run.

Runs
----

Every run apart from the random-start runs starts with ``rst_n`` low for 40 cycles and ``apb_presetn`` low for 10 ``apb_pclk`` cycles from cycle 0. The filter bank sends random samples at 16 channels, with a beat in every cycle and the phase stepping 0, 8, 0 and so on, apart from the gaps, faults and restarts named below. The runs that need a new second load the epoch number 74,998 or 74,999 with ``TIME_LOAD``, so that the wrap comes within a few epochs instead of after 75,000.

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles
     - Stimulus and checks
   * - ``sustained``
     - 10,000
     - ``STATION``, ``USER`` and the time loaded, then ``ENABLE``. Five frames, an on-time 1PPS at the wrap, and two full threshold sets, each written during an epoch and committed before the next start. ``fs_tready`` is high on exactly 60% of the cycles in a shuffled order. The state, the event counters and two channels' counts are read at the end. Prints ``frame_cycles`` and ``ready_pct``.
   * - ``phases``
     - 55,330
     - The 1PPS edge on the phase-0 beat, on the phase-8 beat, in a one-cycle gap after each of them and in a three-cycle gap, each position reached in turn by a resync or by clearing and setting ``ENABLE``. The counts are read after the first resync. A second threshold set is written across an epoch start, with ``COMMIT`` after it. Then 16 locks, one at each phase 0 to 15 (in the order 5, 10, 15 and so on in steps of 5), so that bank frames start in every lane 0 to 7. Each lock applies a new partial threshold set and a loaded seconds count at its first epoch, which is sent whole, and ``ENABLE`` is cleared in the next epoch. The bank pauses while the clear lands, sends one frame start, at which the block stops, and resumes at the new phase only after ``ENABLE`` has been set again. After three of the stops and after the last one, every count of both streams is read between two reads of ``COUNT_SECOND``. Three other stops (before the locks at phases 15, 2 and 11) are read inside the stop window: ``STATUS`` while the bank is idle after the stop, with ``LOCKED`` still set and ``BAD_BEAT`` cleared, then ``STATUS`` and ``EVENTS1`` after ``ENABLE`` is set again, after one beat at the new phase followed by a gap (one fault, ``LOCKED`` still set) and after the bank resumes (two faults, locked at the new phase). After the last stop ``STATUS`` is read with the bank idle (``LOCKED`` set) and again after the bank resumes at its own phase (``LOCKED`` clear, no fault).
   * - ``pps_missing``
     - 9,562
     - No edge at the first wrap, then an on-time edge at the second. ``MISSING`` in ``STATUS`` and its W1C clear, the missing-second count in ``EVENTS1``, the header flag, ``SECONDS``, and every count of both streams between two reads of ``COUNT_SECOND`` after each wrap.
   * - ``pps_displaced``
     - 17,886
     - Edges one bank frame before the wrap, one bank frame after it, one cycle after it, one whole epoch early and seven cycles early, and an extra edge inside a second. ``SECONDS``, ``EPOCH``, ``STATUS`` and both event registers are read after each, and the time is loaded again for the next one.
   * - ``beat_faults``
     - 12,198
     - Beats with differing phases while ``ENABLE`` is written (no lock, no count), a one-sided beat before the first edge, a phase mismatch and a one-sided beat on each stream in one epoch, a fault in the start beat of the next and an unexpected phase. Gaps of 1 to 30 cycles in two epochs. ``BAD_BEAT`` and its W1C clear, the fault count, the header flag and every channel's count after the wrap. Then both streams jump by four phases in mid-epoch and stay there, so every later beat is a fault: the rest of that epoch and the whole next one are sent as code 00 with the bad-beat flag, and the fault count and ``BAD_BEAT`` are read in a bank gap. ``ENABLE`` is cleared and set again, the block locks at the new phase, where bank frames start in lane 4, and the next frame is clean.
   * - ``drop``
     - 11,458
     - ``fs_tready`` low until both buffers are full and two epochs are dropped, then high on 70% of cycles. ``DROP`` and its clear, the drop count, ``SEQUENCE`` across the dropped epochs and the dropped flag in the next header.
   * - ``reset_core``
     - 9,534
     - A core reset of the minimum length while a frame is on the stream (that frame is a ``may`` frame), a read in the first cycle after it, reset values read back, ``ENABLE`` again and a new first edge. Then a core reset of 150 cycles with a read and a write inside it, both of which must end with ``apb_pslverr``, and the cleared registers read after it.
   * - ``reset_apb``
     - 6,726
     - An APB reset of the minimum length in the middle of a frame with a read in the first ``apb_pclk`` cycle after it, and an APB reset of 20 cycles in a later epoch. The core registers keep their values and every frame must arrive whole. ``fs_tready`` high on 80% of cycles.
   * - ``reset_bridge``
     - 16,106
     - 144 races: an APB reset, a core reset or both, asserted 0 to 23 ``clk`` cycles into a read of ``ID`` (``READ_OK``) and into a write of ``USER`` (``WRITE_ANY``), each followed by a read of ``USER`` that must be served normally with the value that the model predicts.
   * - ``apb``
     - 13,100
     - ``ENABLE`` written while ``tim_pps`` is high, so the first edge comes from the next pulse. Errors for unmapped addresses and for channels at or above ``CHANNELS``, writes to read-only registers ignored, a threshold written without ``COMMIT``, a count read across a second boundary bracketed by ``COUNT_SECOND``, ``COMMIT`` close to an epoch start, a ``BAD_BEAT`` W1C write while faults arrive in every cycle, and a ``COMMIT`` written four cycles after the start that takes the previous request.

Random start state
~~~~~~~~~~~~~~~~~~

Verilator starts every variable at zero unless told otherwise, so the runs above only show that the resets clear an all-zero state. The three cases below start from Verilator's random reset instead (``+verilator+rand+reset+2 +verilator+seed+N`` on a build with ``--x-initial unique``). Every register of the block, the SRAM contents and the testbench's own variables without an initializer then start from values fixed by the seed, and ``+start=random`` arms the start check. Each case applies both resets at their minimum length (32 ``clk`` cycles and 8 ``apb_pclk`` cycles), makes an access in the first cycle after the later one, and reads the reset value of every register, all 64 thresholds and counts included. It then loads the time 74,999 and runs two epochs on the reset thresholds with an on-time wrap, so the first frame checks the committed thresholds and the count reads after the wrap check every channel's counter.

.. list-table::
   :header-rows: 1

   * - Case
     - Cycles
     - Resets
   * - ``random_together``
     - 7,080
     - both from cycle 0, the core reset ending last, with a ``READ_OK`` of ``ID`` in the first cycle after it
   * - ``random_apb_first``
     - 7,110
     - the APB reset alone from cycle 0, then the core reset alone from cycle 30, with the core still in its random state until then, and a ``READ_OK`` in the first cycle after it
   * - ``random_core_first``
     - 7,110
     - the core reset alone from cycle 0, then the APB reset alone from cycle 40, with the APB side in its random state until then, and a ``READ`` of ``ID`` in the first ``apb_pclk`` cycle after it

The bench in ``design.json`` holds twelve runs at most and the ten runs above take ten of them. It therefore carries ``random_together`` with seed 1 and ``random_apb_first`` with seed 2, and ``make bench-random`` runs the other six in CI: ``random_together`` with seeds 3 and 4, ``random_apb_first`` with seeds 5 and 6, and ``random_core_first`` with seeds 7 and 8. ``scripts/bench_random.sh`` builds the RTL and the testbench with Verilator and ``--x-initial unique``, the same option that ``signoff`` passes to its own bench build, and passes a run only when its last line is ``BENCH PASS``. These six runs count for neither coverage nor mutants.

``make bench-random-bad`` builds a copy of the RTL in which ``STATION`` keeps its value during reset (``tests/cases/random_start/unreset_station.sed`` applied to ``fmt_regs.sv``) and runs all eight seeded runs on it. Each must fail on its read of ``STATION`` after the reset, and each did, reading for example 68ab377b (seed 1) and 25dcaf4c (seed 2) where 0 is expected. The same copy must pass ``random_together`` from an all-zero start, because 0 is the reset value of ``STATION`` and a zero start hides the lost reset. A run with ``+start=random`` from an all-zero start must be failed by the start check.

We also ran the three cases with both resets shortened to 1 and 1, 2 and 1, and 8 and 2 cycles, from seeds 1 to 8 each, on a copy of the vectors outside ``tests/cases``. All 72 runs passed. Every register with a reset, in both domains, is cleared by its synchronized reset as soon as that falls, or at the first clock edge while it is low, so a short reset clears a random start as well as a long one. The minimum lengths come from the bridge handshake with an access in flight, which these runs never place inside a reset (see "What is not covered").

Bench time
~~~~~~~~~~

The twelve runs took 5.1 s of simulation together in the ``signoff`` run (its figure ``rtl_simulation_s``), against the 40 s allowed, and the whole bench check took 46 s with the Verilator build on three cores.

The 12-channel run ``c12_split`` has its own vectors in ``tests/cases/c12_split/``, which ``model/gen_cases.py`` always writes at 12 channels. It needs a build with ``+define+FMT_CHANNELS=12``, so it is not in the bench list. ``make bench-c12`` builds the testbench at 12 channels and runs it in CI, and ``make bench-c12-bad`` shows that the same vectors fail on a 16-channel build (see "What is not covered").

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles
     - Stimulus and checks
   * - ``c12_split``
     - 9,570
     - The first edge on a phase-8 beat, so that every epoch starts at the bank frame in lane 4 of a beat. The time 74,998 is loaded. A full threshold set is applied at the start of epoch 74,999 and another at the wrap, so channels 8 to 11 in lanes 0 to 3 of each start beat keep the old set. On-time edges at the wrap and, after 74,999 of the next second is loaded, at a second wrap. Every count of both streams is read between two reads of ``COUNT_SECOND`` after each wrap, so both seconds start and end in lane 4.
   * - ``tag_reuse_c12``
     - 8,106
     - The runs of ``tag_reuse`` below at 12 channels: an epoch of 64 bank frames that starts in lane 4, then eight edges on the next bank frames, and an epoch of 16 bank frames that starts in lane 0, then sixteen edges. Each last restart runs its whole epoch, which must arrive with its own codes.

Resync runs
~~~~~~~~~~~

Three runs at 16 channels hold an edge on the half second's first frame, a burst of eight resyncs that brings a buffer's tag back, and a ``COMMIT`` whose request spans the epoch start that takes it. The bench in ``design.json`` is full, so ``signoff`` runs them as an ``[[extra_bench]]`` of the same testbench at every level, and they count for coverage and mutants. ``make bench-faults`` runs them in CI too, and with them ``tag_reuse_c12`` on the 12-channel build.

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles
     - Stimulus and checks
   * - ``pps_half``
     - 12,490
     - Epoch 37,498 of second S is loaded and runs with epoch 37,499. An edge rises with the phase-0 beat that carries channel 0 of the first bank frame of epoch 37,500, so the epoch before it is sent and the restarted epoch 0 and epoch 1 carry S + 1. After a load of epoch 37,498 of S + 5, an edge on the first bank frame of epoch 37,499 must keep S + 5. ``SECONDS``, ``EPOCH`` and ``SEQUENCE`` are read after each edge.
   * - ``tag_reuse``
     - 8,186
     - An epoch runs 64 bank frames in a free buffer while the other buffer drains, so word 3 of every channel completes in its last frame. ``tim_pps`` then rises at each of the next eight bank frames (high with each phase-0 beat, low with each phase-8 beat), so the first epoch and seven restarts are abandoned and the eighth restart takes the buffer with the first epoch's tag. It runs its 800 bank frames, and its frame must carry its own codes in every beat. The same follows in the other buffer. ``STATUS``, both event registers, ``SEQUENCE`` and ``EPOCH`` are read after each burst.
   * - ``commit_repeat``
     - 14,800
     - The ``apb`` run, and then a ``COMMIT`` with no new threshold, due ten cycles before the start of epoch 7, so that its request is still up when that start takes it. An edge 100 cycles later abandons epoch 7. The frame after the resync carries one more applied set whichever start took the request, and two more if the bridge carries the write out in more than one cycle. A repeating bridge is caught with the write due 7 to 13 cycles ahead of the start.

``signoff``'s fault check plants three faults as patches (``tests/cases/faults/``) and requires a run to fail on each. In ``resync_first.patch`` an edge on an epoch's first frame judges the half second by the last epoch started, and ``pps_half`` must fail. In ``hold_live.patch`` a hold word outlives its buffer's take, and ``tag_reuse`` must fail. In ``armed_repeat.patch`` the bridge carries an access out in every cycle of its request, and ``commit_repeat`` must fail. The three runs are therefore seen to fail in every whole sign-off of the base.

No 12-channel input can bring a stale hold word to a reused tag. Each edge needs a cycle with ``tim_pps`` low before it, so eight takes need at least 14 cycles at any channel count, while 12 hold words leave the corner turn within 12 cycles of their copy. ``tag_reuse_c12`` checks only that the restarts keep their own words at 12 channels, and the ``hold_live.patch`` fault passes it.

The bridge's reset views cannot be judged by a two-state simulation, which has no setup window. ``signoff``'s crossing check judges them instead. Each domain's synchronized reset (``u_core_reset.held``, ``u_apb_bridge.u_apb_reset.held``) is listed as a synchroniser crossing, so it may reach the other domain only at the D input of a two-flop chain. The fault check plants views that the other side's reset clears at once (``tests/cases/faults/reset_views.patch``), synthesizes, and requires the crossing check to fail.

What is covered
---------------

The findings of the design review (Goulburn-FMT design review) map to the runs as follows. R3, R5, R6, R7 and R10 concern area, floorplan, timing and the clock tree, and are checked by the flow and its records, not by this testbench.

.. list-table::
   :header-rows: 1

   * - Finding or case
     - Run
     - How
   * - R1, epoch start splits a bank frame
     - ``phases``
     - the first edge in each cycle position of a bank frame and in gaps, and locks at every phase, so that epochs start in every lane, with every channel's data compared
   * - R2, missing or displaced 1PPS
     - ``pps_missing``, ``pps_displaced``
     - header seconds, ``SECONDS`` and ``COUNT_SECOND`` compared after a missing edge, edges displaced by a bank frame, a cycle, seven cycles and a whole epoch, and an extra edge
   * - R4, reset racing the bridge
     - ``reset_bridge``, ``reset_core``, ``reset_apb``
     - each reset in each of 24 cycles of a read and of a write, the outcome held to those allowed and the next access checked, and accesses inside a core reset ending with ``apb_pslverr``
   * - resets of minimum length, alone and together, from a random start state
     - ``random_together``, ``random_apb_first``, ``random_core_first``
     - eight seeds over the three orders of the resets, every register's reset value read and two frames and every count compared after them
   * - the stop window of ``ENABLE``
     - ``phases``
     - ``STATUS`` and ``EVENTS1`` read with the bank idle after a stop, after one beat at a new phase and after the frame start that clears ``LOCKED``
   * - R8, ``ENABLE`` during a high ``tim_pps``
     - ``apb``
     - no epoch starts on the level, the first frame follows the next edge
   * - R9, threshold update across an epoch start
     - ``phases``, ``apb``
     - writes that straddle a start, ``COMMIT`` close to a start, and every frame's data compared, so a mixed set shows as a data mismatch
   * - S1, a rejected beat keeps its place and the swap still happens
     - ``beat_faults``
     - faults of every kind in mid-epoch and in a start beat, with later frames on time and their data and headers compared
   * - S2, an edge one bank frame early or late gives S + 1
     - ``pps_displaced``
     - both edges, with the header seconds and ``SECONDS`` after each
   * - S3, an edge one cycle after a wrap sends the finished epoch and discards only the new one
     - ``pps_displaced``
     - the frame of epoch 74,999 (sequence 5) is a ``must`` frame, and the new epoch 0 (sequence 6) is absent from the list
   * - S4, at 12 channels an epoch that starts inside a beat switches thresholds and takes count snapshots per channel
     - ``c12_split`` (12-channel build)
     - threshold sets applied at epoch starts in lane 4, and every count read after two seconds that start in lane 4, compared with the model

What is not covered
-------------------

- ``c12_split`` is not run by ``signoff``. Listed as an ``[[extra_bench]]`` with ``defines = ["FMT_CHANNELS=12"]``, it passes in the coverage check, which builds the RTL from its sources with the define. The mutant check reads the RTL once through Yosys at 16 channels and builds the extra bench against that netlist, so the run fails there with no mutant on (frame 0 beat 2 shows ``CHANNELS`` 16 against 12) and the whole check fails. The run is therefore made by ``scripts/bench_c12.sh``, a Verilator build of the RTL and the testbench with ``-DFMT_CHANNELS=12`` that passes only when the run's last line is ``BENCH PASS``. It counts for neither coverage nor mutants.
- At 16 channels an epoch starts inside a beat only after a lock at a phase that is not a multiple of 8, which only the lock sweep of ``phases`` and the last lock of ``beat_faults`` produce.
- The stop window is read only at 16 channels and only after stops at which the bank pauses. The model refuses a 1PPS edge inside the window and a clear of ``ENABLE`` before the first epoch, because the specification does not say what either does, so no run has them.
- Scan is never enabled, so ``scan_mode``, ``scan_en`` and the bypass of the reset synchronizers are not exercised here.
- No run lasts a full second of 75,000 epochs. The wraps come from loaded epoch numbers, so the 26-bit counts, the 16-bit event counters and the sequence number never wrap.
- ``EPOCH_LOAD`` values of 75,000 and more are not written.
- The APB master is always well behaved: no access without a setup phase, no change of address during an access, no ``apb_penable`` without ``apb_psel``.
- ``apb_prdata`` is checked only when an access ends, and ``apb_pready`` is not checked outside an access.
- Each race in ``reset_bridge`` sees one phase between the clocks. Resets shorter than the minimum were applied only from a random start with no access in flight, where they pass like the minimum ones, so no run shows that the minimum lengths are needed.
- Eight seeds of Verilator's two-state random reset are a small sample of start states. In ``random_core_first`` the APB side runs from its random state for about 40 cycles while the core domain is out of reset. The specification does not say what an APB side that was never reset may do, and the model expects the core registers to keep their reset values, which they did in both seeds.
- ``signoff``'s gate-level check adds random starts of its own to every run. How they combine with the seeds given in the two random-start entries of ``bench.plusargs`` was not examined, and that check was not run here.
- The checks for unknown values cannot fire in Verilator, which has two states, so they cannot fail in any run of ``signoff``. The testbench has not been run in a four-state simulator.

Results
-------

We ran ``signoff run signoff/goulburn_fmt.toml --only bench,coverage`` on the RTL and the vectors as they stand, on three cores. Both checks pass, with every run ending in ``BENCH PASS``.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Time
     - Frames (whole, cut)
     - APB accesses
   * - ``sustained``
     - pass
     - 0.28 s
     - 5, 0
     - 82
   * - ``phases``
     - pass
     - 1.70 s
     - 23, 0
     - 392
   * - ``pps_missing``
     - pass
     - 0.25 s
     - 5, 0
     - 93
   * - ``pps_displaced``
     - pass
     - 0.58 s
     - 8, 0
     - 53
   * - ``beat_faults``
     - pass
     - 0.41 s
     - 6, 0
     - 61
   * - ``drop``
     - pass
     - 0.36 s
     - 4, 0
     - 14
   * - ``reset_core``
     - pass
     - 0.22 s
     - 3, 1
     - 28
   * - ``reset_apb``
     - pass
     - 0.18 s
     - 3, 0
     - 19
   * - ``reset_bridge``
     - pass
     - 0.53 s
     - 2, 1
     - 301
   * - ``apb``
     - pass
     - 0.29 s
     - 7, 0
     - 58
   * - ``random_together`` (seed 1)
     - pass
     - 0.23 s
     - 2, 0
     - 121
   * - ``random_apb_first`` (seed 2)
     - pass
     - 0.12 s
     - 2, 0
     - 121

The times are those of the simulation binary alone, as ``signoff`` logged them with three runs at a time, 5.1 s together. The ``sustained`` run gives ``frame_cycles`` 1600 and ``ready_pct`` 60.

``make bench-random`` passes its six runs, each with 2 whole frames and 121 APB accesses, and ``make bench-random-bad`` sees all of its bad inputs fail.

The reads of the stop window in ``phases`` pass on the RTL. We also ran the same scenario on vectors written by the previous model, in which ``LOCKED`` cleared at the stop and the window counted no fault. It fails at the first read inside the window (``STATUS`` 0x20a where that model expects 0x002) and at every later one, until the run stops after ten errors.

An earlier version of the register file failed seven of these runs. Every run resets both domains from cycle 0, and Verilator starts every register at 0, so the output of each reset synchronizer was already low when ``rst_n`` fell and never had a falling edge. The shadow thresholds, which have an asynchronous reset on a gated clock, saw neither a reset edge nor a clock edge and kept 0 instead of 0x20. The first failure was in ``pps_missing`` at cycle 2220 (frame 0 beat 29, expected ``d5db79dff4ffa535``, received ``d5df7ddff5fff575``), and ``COUNT_A[1]`` read 0x640 where the model expects 0x4AA. The register file now enables those gates while the core is in reset. Note that any register with an asynchronous reset and a clock that stops during reset has the same hazard in a two-state simulation, and in the netlist runs from a random start.

We also ran the ten scenarios at 12 channels, from a Verilator build of the RTL and the testbench with ``-DFMT_CHANNELS=12`` and vectors from ``model/gen_cases.py --channels 12`` written outside ``tests/cases``, and ``c12_split`` from its own folder in the same build. All eleven passed, ``c12_split`` in 0.25 s with 5 whole frames and 121 APB accesses, and ``sustained`` gave ``frame_cycles`` 1601. None of these runs is in the bench list.

To see that ``c12_split`` checks the per-channel switch, we ran it on two altered copies of the RTL at 12 channels. With the shadow set used in every slot of the commit beat, it fails at frame 0 beat 228 and in the read of ``COUNT_A[8]``. With every channel's snapshot taken when any slot of a second-start descriptor is first, it fails in the first count read after the wrap.

Mutants
~~~~~~~

``signoff run signoff/goulburn_fmt.toml --only mutants`` passes on the RTL of release 1.2, with its register clock gates (commit a1c3878). Of the draw over all modules, 28 of 30 mutants are caught, and 19 of 20 in control logic. The draw moved in the files that the gates changed. The coverage check of the same run gives 100% of lines (589 of 589) and 99.6% of branches (235 of 236, the scan-mode arm of ``fmt_reset_sync``). The lock sweep of ``phases`` catches a stuck bit of the frame split and a lock that survives a stop with ``ENABLE`` set again, and the count reads of ``pps_missing`` catch a channel count that never restarts.

Three mutants survive, and no run at the ports can tell them from the RTL within the specification. The two lost resets among them survive the random-start runs too, for the reasons given:

- ``beat_phase`` of stream A's input stage without a reset. It is loaded from the reset pin register at the first ``clk`` edge of a reset, and while the reset lasts nothing that reads it is out of reset.
- The first register of the request synchronizer without a reset. The APB side drops the request within one ``apb_pclk`` cycle of the core reset, so the register is low again long before the 32 cycles of the shortest core reset end.
- The first register of the core side's view of the APB reset stuck at 1. That view then rises one ``clk`` cycle after the APB reset ends instead of two, still before a request can reach the core side.

In release 1.4 (run 51) 29 of 30 are caught over all modules and 20 of 20 in control logic, with coverage at 100% of lines (603 of 603) and 99.6% of branches (235 of 236). The design's own bench alone catches 28 of 30, which is the figure that binds at a release. ``commit_repeat`` of the extra bench catches ``armed`` of the bridge stuck at 1 in ``req_valid``, with which the core side carries an access out in every cycle of its request, and the fault check plants the same change (``tests/cases/faults/armed_repeat.patch``). The one survivor is ``beat_phase`` of stream A's input stage without a reset, as above.

Release 1.1 had a fourth survivor, channel 10 of stream B's level counter latching its counted flag in every cycle except at its first mark. The flag only changes at an epoch start or a stop, and each channel's next sample after either is marked first, so the value used for a count never differs. In release 1.2 that mutant is proved equivalent and replaced.

Metal revision 1
----------------

Metal revision 1 sends header format version 2, with the invalid flag in word 5 bit 31 (interface document, "Header"). Its levels ``goulburn_fmt_m1`` and ``goulburn_fmt_revb_m1`` are verified on a patched copy, because the frozen RTL, model, testbench and vectors stay as they are. ``make eco-m1`` copies ``rtl/``, ``model/``, ``tb/`` and ``design.json`` to ``build/eco/m1`` and applies the patches in ``eco/m1/`` there:

- ``rtl.patch`` sets ``FORMAT_VERSION`` to 2 in ``fmt_pkg`` and drives bit 31 of word 5 in the frame packer from flags 0 and 3 of the same descriptor.
- ``model.patch`` makes the same change in the model. Its self-test checks the new header beats, the flag for each of the five flag bits alone, and the ``ID`` read.
- ``testbench.patch`` points the copy's testbench at ``build/eco/m1/tests/cases/``, since the testbench names its vector folder in its source and ``signoff`` runs it from the project root.

A patch that does not apply exactly stops the target. The copy's model must then pass its self-test, and the copy's ``model/gen_cases.py --check`` writes every case into ``build/eco/m1/tests/cases`` (``c12_split`` at 12 channels) and checks it against the model. The copy's own ``design.json`` names the copied RTL, testbench, model and vectors, and both metal revision configurations read it. The specification and the flow settings stay those of the project. The copy is made again whenever a patch, a copied source or ``eco/m1.mk`` changes in content.

Regenerated vectors
~~~~~~~~~~~~~~~~~~~

Against the base's vectors, ``pins.txt`` is the same in every case. The frames differ only in beat 2, which holds words 4 and 5, and the operations only in the expected ``ID`` reads (0x210 in place of 0x110). Four runs send frames with the invalid flag set:

.. list-table::
   :header-rows: 1

   * - Run
     - Frames
     - With bit 31 set
     - Cause
   * - ``pps_missing``
     - 5
     - 1 (sequence 2)
     - missing 1PPS
   * - ``pps_displaced``
     - 8
     - 2 (sequences 4 and 7)
     - missing 1PPS, with resync
   * - ``beat_faults``
     - 6
     - 4 (sequences 0, 1, 3 and 4)
     - bad beat
   * - ``apb``
     - 7
     - 1 (sequence 4)
     - bad beat

The other ten cases, ``c12_split`` among them, have no frame with bit 31 set. No frame has both causes. Frames with only the resync flag (``phases``, ``pps_displaced``), the dropped flag (``drop``) or the time-loaded flag (most runs) must keep bit 31 at 0, so the bench also sees a flag taken from the wrong bits.

Checks
~~~~~~

- ``signoff run signoff/goulburn_fmt_m1.toml --only lock,design,bench`` passes all twelve runs on the copy, in about 5 s of simulation. ``sustained`` gives ``frame_cycles`` 1600 and ``ready_pct`` 60, as in the base.
- ``make eco-m1-function`` runs design, bench, mutants and coverage on the copy. In run 51's sign-off of ``goulburn_fmt_m1``, 29 of 30 mutants were caught over all modules and 20 of 20 in control logic, with coverage at 100% of lines and 99.6% of branches (235 of 236, the scan-mode arm of ``fmt_reset_sync``). The survivor is the base's (see "Mutants").
- ``make eco-m1-c12`` builds the copy at 12 channels and runs the copy's ``c12_split``, as ``make bench-c12`` does for the base.
- ``make eco-m1-bad`` builds the copy's testbench on two designs that lack part of the change, and passes only when each run ends ``BENCH FAIL`` on the expected line.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Run
     - First miss
   * - base RTL
     - ``apb``
     - ``ID`` read 00000110 where 00000210 is expected, and frame 0 beat 2 with 01101920 in word 4 where 02101920 is expected
   * - patched RTL with the base's frame packer (version 2, no flag)
     - ``pps_missing``
     - frame 2 beat 2, 0000010102101920 where 8000010102101920 is expected
   * -
     - ``beat_faults``
     - frame 0 beat 2, 0000011802101920 where 8000011802101920 is expected

No mutant of the draw falls on the new flag logic. We therefore ran eight hand-made changes of it on the copy, through the ten scenarios of the bench: the flag from bit 0 alone, from bit 3 alone, from bits 0 and 3 both, with bit 1, 2 or 4 added, stuck at 1, and from the other buffer's descriptor. Each failed at least one run. These changes are not kept as a make target.

In the sign-off of run 35's metal revision of the base, the gate-level runs (``gatesim``) of the copy's bench passed on the patched synthesis and on the ECO's netlist (24 of 24), and ``rtl`` proved the ECO's netlist against the patched RTL (``runs/35_release_1_3.rst``).

128 MHz grade
-------------

The 128 MHz grade (``goulburn_fmt_128``) runs ``clk`` at 7.8125 ns and counts 80,000 epochs a second (specification, "128 MHz grade"). Its RTL is the frozen RTL with metal revision 1's patches, built with ``FMT_EPOCHS_PER_SECOND=80000``. ``make grade-128`` makes its copy in ``build/grade/128`` in the way that ``make eco-m1`` makes the metal revision's:

- ``rtl/``, ``model/``, ``tb/`` and ``design.json`` are copied, and the patches of ``eco/m1/`` and then of ``grade/128/`` are applied with no fuzz. ``grade/128/testbench.patch`` points the copy's testbench at ``build/grade/128/tests/cases/``.
- The copy's model must pass its self-test. Besides the base's checks, it loads epochs 79,999 and 80,000 at 80,000 epochs a second, which must both be sent as 79,999 and wrap to epoch 0 of the next second, and resyncs inside epochs 37,500, 39,999 and 40,000, of which only the last steps the second (37,500 steps it at 75,000 epochs). With the wrap, the load limit or the resync point taken from 75,000, the self-test fails.
- The copy's ``model/gen_cases.py --check`` writes every case with ``--epochs-per-second 80000 --clk-ns 7.8125 --held --resync-edges`` into ``build/grade/128/tests/cases`` and checks it against the model.
- The copy's ``design.json`` names the copied files, sets ``"defines": ["FMT_EPOCHS_PER_SECOND=80000"]``, gives ``clk`` a ``period_ns`` and ``target_ns`` of 7.8125 and names the grade's flow settings and SDC. ``signoff`` adds the first clock's period to every run, so the bench and its power workload run at the grade's period.
- ``grade/count_epochs.py`` counts, in every case's frames, the wraps after epoch 79,999 and the resyncs at epoch 40,000, and stops the target when either total is zero. The copy has eleven wraps in eight cases, a resync one bank frame into epoch 40,000 in ``pps_displaced`` and one on the start of epoch 40,000 in ``pps_half``, both with the second stepped.

The copy is made again whenever a patch, a copied source, ``grade/128.mk`` or the count changes in content.

We tried the forms of ``design.json``'s ``"defines"`` on the grade's configuration. A list of ``NAME=VALUE`` strings, a single such string and an object ``{"NAME": VALUE}`` all reach Verilator as ``-DNAME=VALUE``, and an entry that starts with ``-D`` does not. The copy uses the list. The define reaches the builds of the design check, the bench and coverage, the mutant check's read of the RTL, whose netlist compares the epoch with 79,999 and 40,000, and the RTL read of the ``rtl`` check. For the last we ran ``--only rtl`` with ``-D flow=`` on a work area that held run 37's routed metal revision of the base, which counts 75,000 epochs: it failed on 15 of 8,164 registers, ``u_epoch_ctrl.epoch`` among them. ``equiv`` compares two netlists and reads no define, so the grade's synthesis must take the define itself.

Model and generator
~~~~~~~~~~~~~~~~~~~

The model takes the epochs per second as a figure (``GoulburnFmtModel(epochs_per_second=...)``) for the wrap, the load limit and the resync point, and the generator takes it for every loaded epoch number and the random load of ``reset_bridge``. With the defaults both give the base's vectors byte for byte, and ``make cases`` still reproduces ``tests/cases``.

The bench's APB clock stays at 20 ns, so at the grade's clock an ``apb_pclk`` cycle is 2.56 ``clk`` cycles. The model's APB timing counts ``clk`` cycles that were set at 120 MHz, so ``--clk-ns`` scales its upper bounds and its ``apb_pclk`` period, and the generator's waits after an APB reset (22 and 52 cycles) become 24 and 56. Without them, ``reset_apb`` and ``random_core_first`` were refused by the model, since their first access after the reset would have been due before its release.

With ``--held``, an access that falls due while an APB reset is armed or asserted starts in the model at the first ``apb_pclk`` edge after the release, as the bench starts it. Without it the model takes the access as started when it was due. In ``reset_bridge``, with both resets 0 to 2 cycles into a write, the write then starts in the last four ``apb_pclk`` cycles of the core reset, where the interface lets it be served. At 7.8125 ns the RTL served two of them, and the run failed on the read of ``USER`` after each (expected 00000000, received 6172ee3b and 85f15d25). With ``--held`` the model allows either outcome, and the generator makes that read tolerant, so it checks only the bits in which the written value and zero agree. ``make cases`` passes ``--held`` too, so the base's three reads of ``USER`` after such a write (cycles 13324, 13419 and 13515 of ``reset_bridge``) accept either outcome.

``--resync-edges`` adds to ``pps_displaced`` two resyncs, one bank frame into epoch 39,999 (the second is kept) and one bank frame into epoch 40,000 (the second steps), each after a load of epoch 39,999. ``pps_half`` puts its edges on the first bank frames of epochs 40,000 and 39,999 in the copy, and of 37,500 and 37,499 in the base.

Against metal revision 1's vectors, which are those of run 37, ``pins.txt`` is the same in every case but ``pps_displaced``, which is longer, and ``random_core_first``, whose bank starts two cycles later. The frames and operations differ only in the loaded epoch numbers and the headers that carry them, the APB waits and tolerant reads above, and the added resyncs.

Checks
~~~~~~

Run on this RTL with the commands below. The times are those of this machine at 4 threads.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make grade-128``
     - copy made, self-test and ``--check`` pass, count passes (29 s)
   * - ``make grade-128-function`` (``signoff run signoff/goulburn_fmt_128.toml -j 4 --only lock,design,bench``)
     - SIGNOFF PARTIAL, lock, design and bench pass, 12 of 12 runs, ``frame_cycles`` 1600, ``ready_pct`` 60 (25 s)
   * - ``make grade-128-mutants`` (``--only design,bench,mutants,coverage``), not in CI
     - SIGNOFF PARTIAL, all four pass (7 min, release 1.3's copy). In run 51's sign-off of the grade: mutants 29 of 30 over all modules and 20 of 20 in control logic, with the base's survivor, and coverage 100% of lines, 99.6% of branches (235 of 236)
   * - ``make grade-128-c12``
     - ``c12_split`` passes on the copy built at 12 channels with the define (22 s)
   * - ``make grade-128-bad``
     - every bad input fails on its expected line (87 s)

``make grade-128-bad`` passes only when each run below ends ``BENCH FAIL`` on the expected line:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Run
     - Expected miss
   * - the copy's RTL without the define (75,000 epochs)
     - ``pps_displaced``
     - frame 2 beat 0, epoch 000124f7 (74,999) where 0001387f (79,999) is loaded
   * -
     - ``pps_displaced``
     - ``SECONDS`` after the resync one bank frame into epoch 39,999, one more than expected (475aaea5 against 475aaea4), because 75,000 epochs step the second from 37,500
   * - the base's RTL with the define (no metal revision 1 change)
     - ``apb``
     - ``ID`` read 00000110 where 00000210 is expected, and frame 0 beat 2 with 01101920 in word 4 where 02101920 is expected
   * - the base's own vectors, counted at 80,000 epochs
     - ``grade/count_epochs.py``
     - no wrap after epoch 79,999 and no resync at epoch 40,000

Listed misses
~~~~~~~~~~~~~

- The grade's netlist, gate-level runs and power have not been run here. The flow of the grade is set up separately.
