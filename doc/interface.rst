Goulburn-FMT interface
======================

Goulburn-FMT has five interfaces: the two filter-bank streams on the north edge, the 1PPS input from the timing block on the south edge, the frame stream on the east edge, and APB and scan on the west edge. Everything below is what is seen at the ports and in the registers. The internal structure is in the specification.

``CHANNELS`` is the number of channel slots per stream. It is a constant of the netlist, set in ``fmt_pkg``, and reads back in the ``ID`` register. The figures below are given for ``CHANNELS`` = 16 where a number is needed.

They are also those of the base grade at 120 MHz. The 128 MHz grade (``goulburn_fmt_128``) has the same ports, frame length and registers, and differs only in these:

.. list-table::
   :header-rows: 1

   * - Figure
     - 120 MHz
     - 128 MHz
   * - ``clk``
     - 8.333 ns (60 MS/s per channel)
     - 7.8125 ns (64 MS/s per channel)
   * - epochs per second, epoch number (header word 1, ``EPOCH``)
     - 75,000, 0 to 74,999
     - 80,000, 0 to 79,999
   * - ``EPOCH_LOAD`` values taken as the last epoch number
     - 75,000 and more
     - 80,000 and more
   * - abandoned epoch number from which a resync steps the seconds count
     - 37,500
     - 40,000
   * - ``COUNT_A`` and ``COUNT_B`` in a second, at most
     - 60,000,000
     - 64,000,000
   * - format version, ``ID``
     - 1, 0x0000_0110 (metal revision 1: 2, 0x0000_0210)
     - 2, 0x0000_0210

Ports
-----

Every input is sampled on the rising edge of its clock, and every output changes only after the rising edge of its clock. The budgets are the external delays in mode ``func``, counted from the mean clock arrival at the block's registers. Every port is driven by an ``sg13g2_buf_4`` and loaded with 10 fF.

Filter bank (``clk``, north edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Budget
     - Function
   * - ``pfb_a_valid``
     - in
     - 1
     - north, west half
     - 3.6 ns
     - stream A beat valid
   * - ``pfb_a_phase``
     - in
     - 4
     - north, west half
     - 3.6 ns
     - commutator phase of the stream A beat
   * - ``pfb_a_data``
     - in
     - 64
     - north, west half
     - 3.6 ns
     - eight 8-bit two's-complement samples, lane j on bits 8j+7 to 8j
   * - ``pfb_b_valid``
     - in
     - 1
     - north, east half
     - 3.6 ns
     - stream B beat valid
   * - ``pfb_b_phase``
     - in
     - 4
     - north, east half
     - 3.6 ns
     - commutator phase of the stream B beat
   * - ``pfb_b_data``
     - in
     - 64
     - north, east half
     - 3.6 ns
     - stream B samples, as stream A

Lane i of a beat with phase p carries channel (p + i) mod ``CHANNELS``. The streams have no ready. The bank sends both streams in the same cycles with the same phase, and advances the phase by 8 modulo ``CHANNELS`` from one beat to the next. At 16 channels a beat comes in every cycle. At 12 channels beats come on three cycles out of four on average. Gaps (cycles with neither stream valid) may fall in any pattern and only delay the samples. A beat that breaks the phase or valid rules is an interface fault and is handled as described under "Beat faults" in the specification.

Timing block (``clk``, south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Budget
     - Function
   * - ``tim_pps``
     - in
     - 1
     - south, west end
     - 4.0 ns
     - 1PPS; a rising edge (high in a cycle, low in the one before) marks the second

Frame stream (``clk``, east edge, lower part)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Budget
     - Function
   * - ``fs_tdata``
     - out
     - 64
     - east
     - 3.2 ns
     - frame beat, byte n of the beat on bits 8n+7 to 8n
   * - ``fs_tvalid``
     - out
     - 1
     - east
     - 3.2 ns
     - beat valid
   * - ``fs_tlast``
     - out
     - 1
     - east
     - 3.2 ns
     - last beat of a frame
   * - ``fs_tready``
     - in
     - 1
     - east
     - 3.2 ns
     - sink ready

The stream follows AXI4-Stream. A beat transfers in a cycle in which ``fs_tvalid`` and ``fs_tready`` are both high. Once ``fs_tvalid`` is high, it and ``fs_tdata`` and ``fs_tlast`` hold until the beat transfers. There is no ``TKEEP``, since every frame is a whole number of beats. In revision B these ports move to the eastern 600 um of the south edge with a budget of 4.4 ns.

APB (``apb_pclk``, west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Budget
     - Function
   * - ``apb_pclk``
     - in
     - 1
     -
     - APB clock, 50 MHz, asynchronous to ``clk``
   * - ``apb_presetn``
     - in
     - 1
     - asynchronous
     - APB domain reset, active low
   * - ``apb_psel``
     - in
     - 1
     - 8 ns
     - select
   * - ``apb_penable``
     - in
     - 1
     - 8 ns
     - access phase
   * - ``apb_pwrite``
     - in
     - 1
     - 8 ns
     - write
   * - ``apb_paddr``
     - in
     - 12
     - 8 ns
     - byte address; bits 1 and 0 are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - 8 ns
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - 8 ns
     - read data, valid with ``apb_pready`` on a read
   * - ``apb_pready``
     - out
     - 1
     - 8 ns
     - transfer complete
   * - ``apb_pslverr``
     - out
     - 1
     - 8 ns
     - transfer failed, valid with ``apb_pready``

The slave is APB3 with wait states. Every access takes several ``apb_pclk`` cycles, because it is carried out in the core domain. ``apb_prdata`` is zero on a write and on an error.

Core clock, reset and scan (west edge, ``clk`` at the north centre)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Budget
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 120 MHz (the bank's 1,920 MS/s sample clock divided by 16)
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - core domain reset, active low
   * - ``scan_mode``
     - in
     - 1
     - 10 ns (shift)
     - test mode; low in functional operation
   * - ``scan_en``
     - in
     - 1
     - 10 ns (shift)
     - scan shift enable; low in functional operation
   * - ``scan_in``
     - in
     - 10
     - 10 ns (shift)
     - scan chain inputs
   * - ``scan_out``
     - out
     - 10
     - 10 ns (shift)
     - scan chain outputs

In mode ``shift`` the tester drives ``clk`` and ``apb_pclk`` at 25 MHz with ``scan_mode`` and ``scan_en`` high, and every port has 10 ns of the 40 ns period outside the block. ``scan_mode`` bypasses the reset synchronizers, so that ``rst_n`` and ``apb_presetn`` reach the registers directly. ``scan_en`` is the test enable of every clock gate.

Resets
------

Each reset is asserted asynchronously and released synchronously to its own clock.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum length
     - Clears
   * - ``rst_n``
     - ``clk``
     - 32 ``clk`` cycles
     - the whole core domain: registers, counters, buffers, the output FIFO and the core half of the bridge
   * - ``apb_presetn``
     - ``apb_pclk``
     - 8 ``apb_pclk`` cycles
     - the APB half of the bridge

While ``rst_n`` is asserted, ``fs_tvalid`` is low and filter-bank beats are ignored. A frame cut by the reset ends without ``fs_tlast``, and the next frame after the reset starts with its header. Every register returns to its reset value, so the block must be enabled again. An APB access that starts while the core domain is in reset ends with ``apb_pslverr`` and has no effect. One that starts in the last four ``apb_pclk`` cycles of a core reset may instead be served normally.

While ``apb_presetn`` is asserted, ``apb_pready`` and ``apb_pslverr`` are low and no transfer is accepted. The core domain carries on, and its registers keep their values.

An access in flight when either reset asserts may complete with its held read value or end with ``apb_pslverr``, and a write may or may not take effect. A write that takes effect does so whole, and a read that completes without ``apb_pslverr`` returns the register's value. The next access that starts after both resets have ended is served normally.

Frame format
------------

A frame carries one epoch of both streams: 800 samples of each of the 2 x ``CHANNELS`` channels. It has a 32-byte header and then the channels, stream A channel 0 to ``CHANNELS`` - 1 and then stream B channel 0 to ``CHANNELS`` - 1, each in 200 bytes (25 beats). The frame is 32 + 400 x ``CHANNELS`` bytes long, 6,432 bytes or 804 beats at 16 channels. ``fs_tlast`` is high on the last beat.

Header
~~~~~~

The header is eight 32-bit words in four beats. Word 2k is on ``fs_tdata[31:0]`` and word 2k + 1 on ``fs_tdata[63:32]`` of beat k.

The header comes in two versions. The base and revision B as built send version 1. Metal revision 1 of each and the 128 MHz grade send version 2, which adds the invalid flag in word 5 bit 31 and is otherwise the same. The version stands in word 4 and in the ``ID`` register, so a receiver can tell the two apart from either.

.. list-table::
   :header-rows: 1

   * - Revision
     - Levels
     - Format version
     - ``ID`` (16 channels)
   * - base and revision B
     - ``goulburn_fmt``, ``goulburn_fmt_revb``
     - 1
     - 0x0000_0110
   * - metal revision 1
     - ``goulburn_fmt_m1``, ``goulburn_fmt_revb_m1``
     - 2
     - 0x0000_0210

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 31:0
     - seconds count of the epoch
   * - 1
     - 16:0
     - epoch number within the second (0 to 74,999); bits 31:17 are zero
   * - 2
     - 31:0
     - sequence number; counts every epoch started, dropped ones included
   * - 3
     - 31:0
     - station identifier (``STATION`` register)
   * - 4
     - 15:0
     - frame length in bytes
   * -
     - 23:16
     - ``CHANNELS``
   * -
     - 31:24
     - format version, 1 or 2
   * - 5
     - 0
     - missing 1PPS: a second began with no 1PPS edge since the last frame
   * -
     - 1
     - resync: an off-time 1PPS edge restarted the epochs since the last frame. It is not set for a resync whose epoch a cleared ``ENABLE`` abandoned.
   * -
     - 2
     - dropped: an epoch was dropped since the last frame
   * -
     - 3
     - bad beat: samples of this epoch were replaced after a beat fault
   * -
     - 4
     - time loaded: this epoch took its time from ``SEC_LOAD`` and ``EPOCH_LOAD``
   * -
     - 15:8
     - threshold sets applied so far, modulo 256
   * -
     - 30:16
     - zero
   * -
     - 31
     - invalid (version 2): 1 when bit 0 or bit 3 of this word is 1. Zero in version 1.
   * - 6
     - 31:0
     - user field (``USER`` register)
   * - 7
     - 31:0
     - zero

Words 3 and 6 are read from their registers when the header beat is formed, and the other words are those of the epoch. "Since the last frame" means since the epoch of the previous frame sent on this interface started.

Channel data
~~~~~~~~~~~~

A channel's 800 samples fill 50 words of 32 bits, sample s of word t on bits 2(s mod 16) + 1 to 2(s mod 16) with s = 16t + (s mod 16), the earliest sample on bits 1 and 0. Beat k of a channel carries word 2k on bits 31 to 0 and word 2k + 1 on bits 63 to 32. Each sample is a 2-bit code.

.. list-table::
   :header-rows: 1

   * - Code
     - Meaning
   * - bit 1
     - sign, 1 for a negative sample
   * - bit 0
     - magnitude, 1 when the absolute value of the sample is at or above the channel's threshold

The absolute value of -128 is 128. A sample replaced after a beat fault has the code 00.

Registers
---------

Registers are 32 bits wide, at word addresses. Bits not listed read as zero and are ignored on a write. "RW" registers read back what was written, "RO" registers ignore writes, and "W1C" bits are cleared by writing 1. An access to an address not in the table, or to a channel at or above ``CHANNELS``, ends with ``apb_pslverr``, reads zero and has no effect. A write takes effect in the core domain during the access, before ``apb_pready`` rises. A read returns the value in the core domain during the access.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x0000_0110 or 0x0000_0210
     - 7:0 ``CHANNELS``, 15:8 format version (1 or 2, see Header)
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - 0 ``ENABLE``, 1 ``COMMIT``, 2 ``TIME_LOAD``
   * - 0x008
     - ``STATUS``
     - RO, W1C
     - 0
     - 0 ``MISSING``, 1 ``RESYNC``, 2 ``DROP``, 3 ``BAD_BEAT`` (W1C); 8 ``RUNNING``, 9 ``LOCKED``, 10 ``COMMIT_PENDING``, 11 ``TIME_PENDING`` (RO)
   * - 0x00C
     - ``STATION``
     - RW
     - 0
     - 31:0 station identifier
   * - 0x010
     - ``USER``
     - RW
     - 0
     - 31:0 user field of the header
   * - 0x014
     - ``SEC_LOAD``
     - RW
     - 0
     - 31:0 seconds count to load
   * - 0x018
     - ``EPOCH_LOAD``
     - RW
     - 0
     - 16:0 epoch number to load
   * - 0x01C
     - ``SECONDS``
     - RO
     - 0
     - 31:0 seconds count of the latest epoch started
   * - 0x020
     - ``EPOCH``
     - RO
     - 0
     - 16:0 number of the latest epoch started
   * - 0x024
     - ``SEQUENCE``
     - RO
     - 0
     - 31:0 sequence number of the latest epoch started
   * - 0x028
     - ``EVENTS0``
     - RO
     - 0
     - 15:0 epochs dropped, 31:16 resyncs
   * - 0x02C
     - ``EVENTS1``
     - RO
     - 0
     - 15:0 seconds with a missing 1PPS, 31:16 beat faults
   * - 0x030
     - ``COUNT_SECOND``
     - RO
     - 0
     - 31:0 seconds count of the level counts now readable
   * - 0x100 + 4c
     - ``THRESH_A[c]``
     - RW
     - 0x20
     - 7:0 threshold of stream A channel c (shadow)
   * - 0x180 + 4c
     - ``THRESH_B[c]``
     - RW
     - 0x20
     - 7:0 threshold of stream B channel c (shadow)
   * - 0x200 + 4c
     - ``COUNT_A[c]``
     - RO
     - 0
     - 25:0 high-magnitude samples of stream A channel c in the last complete second
   * - 0x280 + 4c
     - ``COUNT_B[c]``
     - RO
     - 0
     - 25:0 as ``COUNT_A``, stream B

The event counters in ``EVENTS0`` and ``EVENTS1`` wrap at 65,536. Each ``STATUS`` sticky bit is set with its event and stays set until software writes 1 to it.

Control fields
~~~~~~~~~~~~~~

- ``ENABLE`` starts the formatter. After it is set, the first good beat locks the expected phase (``LOCKED``), and the first 1PPS edge after that starts epoch 0 (``RUNNING``). A 1PPS that is already high when ``ENABLE`` is set is not an edge. Clearing ``ENABLE`` takes effect at the next bank frame: the epoch in progress is abandoned, ``RUNNING`` clears, and a frame already complete is still sent. ``LOCKED`` clears at the bank frame after that, once every channel has closed its second. While no epoch runs, ``LOCKED`` clears at the next bank frame. Beats in between are still judged against the old lock, so a bank that restarts at another phase in that window, with ``ENABLE`` already set again, can count up to three beat faults.
- ``COMMIT`` set by software asks for the shadow thresholds to be applied. It reads 1 until the next epoch start takes the set, and then clears by itself. Writing 0 to it has no effect. ``COMMIT_PENDING`` in ``STATUS`` shows the same bit. After reset the applied set holds the reset thresholds (0x20).
- ``TIME_LOAD`` set by software asks for the next epoch start to take its seconds count from ``SEC_LOAD`` and its epoch number from ``EPOCH_LOAD``. It clears by itself when taken. Writing 0 to it has no effect. ``EPOCH_LOAD`` values of 75,000 and more are taken as 74,999.

Outcomes where requests meet
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- A ``STATUS`` W1C write in the same cycle as the event that sets the bit leaves the bit set.
- A write of 1 to ``COMMIT`` or ``TIME_LOAD`` in the same cycle as the epoch start that takes the previous request is a new request, which the next epoch start takes.
- A threshold write reaches the shadow set at once. If it lands while ``COMMIT`` is pending, it is part of the set that the next epoch start applies. The copy into the applied set happens up to four ``clk`` cycles after the epoch start clears ``COMMIT``, so a write in that window may or may not be part of that set. Software waits for ``COMMIT`` to read 0 before it writes the next set.
- Every channel of a frame uses one threshold set. A channel switches to a new set at its own first sample of the epoch that applies it.
- A ``COUNT_A``, ``COUNT_B`` or ``COUNT_SECOND`` read returns the counts of the last complete second. At a second's start each channel takes its snapshot at its own first sample of the new second, within two beats of the others, and ``COUNT_SECOND`` changes in the same window. Reads of ``COUNT_SECOND`` before and after a group of count reads that return the same value show that the group belongs to one second. This fails where two seconds in a row carry one label, after a resync that keeps the seconds count and at the first epoch after ``ENABLE`` is set.
- ``SECONDS``, ``EPOCH`` and ``SEQUENCE`` are read at any time. The order of such a read and an epoch start in the same cycle is free.
- A reset during an access: see Resets.
