Run 31: register clocks without a new value
===========================================

Release 1.1's sequential cells took 29.62 mW of its 74.81 mW (sign-off's power check of run 29, typical corner, sustained workload). Almost all of it is the clock pins of the 7,516 ``sg13g2_sdfrbpq_1``: an ungated flop takes about 5.5 uW whether or not its data change, a gated one about 0.9 uW. Only 100 clock gates stood in front of 7,784 flops.

Registers clocked in every cycle
--------------------------------

We joined sign-off's per-instance power (``power/instances.tsv``) with the sustained run's pin activity (``activity/activity.tcl``) of run 29 and grouped the flops by register. These registers were clocked in every cycle but took a new value in few of them. The share is of the 29.62 mW of sequential power.

.. list-table::
   :header-rows: 1

   * - Registers
     - Flops
     - mW
     - Share
     - Q toggles per flop
     - Gated by commit a1c3878
   * - level counts ``u_level_a/b.g_channel[].running``
     - 832
     - 4.05
     - 13.7%
     - 1.9 M/s
     - yes, one gate per channel (restart or counted sample)
   * - corner-turn shift words, positions and fault bits
     - 1,184
     - 6.48
     - 21.9%
     - 20 M/s, one sample every other cycle
     - yes, one gate per channel (a sample of the channel)
   * - output FIFO ``u_frame_packer.fifo_entry``
     - 520
     - 2.18
     - 7.4%
     - 2.6 M/s
     - yes, one gate (a beat into the FIFO)
   * - committed thresholds ``u_requant_a/b.committed``
     - 256
     - 1.16
     - 3.9%
     - 0.01 M/s
     - yes, one gate per stream (the commit beat)
   * - epoch counts and header descriptors in ``u_epoch_ctrl``
     - 302
     - about 1.45
     - 4.9%
     - under 0.02 M/s
     - yes, two gates (first mark of an epoch, descriptor load)
   * - corner-turn word counts ``u_corner_a/b.g_channel[].word``
     - 192
     - 0.78
     - 2.6%
     - 1.0 M/s
     - yes, one gate per channel
   * - event counts in ``u_regs``
     - 64
     - 0.33
     - 1.1%
     - none in the workload
     - yes, one gate (any event)
   * - bridge read data and error holds
     - 33
     - 0.16
     - 0.5%
     - 0.09 M/s
     - yes, one gate (a request)
   * - header register ``u_frame_packer.header_beat``
     - 64
     - 0.32
     - 1.1%
     - 0.1 M/s
     - no: it loads in every cycle, so a gate would change its contents between header beats
   * - corner-turn descriptors (``keep``, ``buffer``, ``tag``)
     - 80
     - 0.3
     - 1.0%
     - under 0.05 M/s
     - no: synthesis shares them between the streams only while their clocks are one net, and gating them added 80 flops
   * - descriptor flags ``u_epoch_ctrl.desc_flags``
     - 10
     - 0.05
     - 0.2%
     - 0.002 M/s
     - no: the enable would be the epoch-start decision, a long path
   * - capture registers ``u_reorder_mem.g_bank[].capture``
     - 256
     - 1.23
     - 4.2%
     - 4.9 M/s
     - no: ungated by architecture (design review R7)

The input stages, crossbars and requantizer codes take new data in every cycle and are not candidates. The 103 new gates cover 3,383 flops. Synthesis keeps 7,783 flops and has 203 gates in place of 100, and 24,462 cells in place of 27,816, since the hold multiplexers of the gated registers are gone.

Function
--------

On commit a1c3878, ``signoff run signoff/goulburn_fmt.toml --only lock,design,bench,mutants,coverage`` passed: mutants 28 of 30 and 19 of 20 in control logic (27 and 19 in release 1.1), 100% of lines and 99.6% of branches. The 12-channel run and the six random-start runs beside it passed, and their bad inputs failed as they must. The surviving mutants are the three of release 1.1 (``u_input_a.beat_phase`` never reset, ``u_request_sync.meta`` never reset, ``u_apb_seen.meta`` stuck at 1); the testbench is locked, so they stay listed.

Estimate and measurement
------------------------

From the table, the gates save about 10.6 mW (flops times 4.6 uW times the share of cycles with the gate shut, less 2 uW a gate), before their branch buffers. The measured figure is the sign-off power of the first routed build with both the gates and the new clock tree (run 32), which the table there gives.
