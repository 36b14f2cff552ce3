Run 32: the first build of release 1.2
======================================

The flow ran in the working checkout at commit 10529e3 (the register clock gates of a1c3878 and the new clock tree), at 8 threads, from synthesis to GDS, and ``signoff run signoff/goulburn_fmt.toml`` followed on its database. Two earlier attempts of the same work did not reach routing and decided the fixes below.

Global route overflow
---------------------

The first attempt buffered every net longer than 300 um at placement (``repair_design -max_wire_length``), to give the weak gate of release 1.1's worst path a driver. The router could not clear the inner channel:

.. code-block:: text

   [WARNING RSZ-0065] max wire length less than 1388u increases wire delays.
   [INFO RSZ-0038] Inserted 2016 buffers in 1303 nets.
   congestion-25.rpt: 3517 congested cells (run 29: 3 after 5 iterations, 1 after 10)

1,004 of the inserted buffers stood in the inner channel between the macro rows, against 268 in run 29, and the congested cells lay in the channel and over the macros. The length limit now applies to the kit's one-size gates only (``flow/place_repair.tcl``), which buffered 173 nets, and the channel held 338 such buffers. Global routing then ended with no overflow after the same kind of extra iterations as run 29.

The second attempt placed each clock gate at the middle of its flops' span. The review of the change (``doc/design_review.rst``, C1 and C2) showed that the middle lay on a macro for four gates and that 28 gates kept the tap of their old place. Each gate now moves onto the flop nearest the middle, before the taps are assigned. The same attempt showed the output FIFO's gate buffer driving 65 leaf buffers, so large gated nets get more levels of at most 8.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage (flow's own view)
     - Setup
     - Hold
     - Cells
   * - detailed placement (ideal clocks)
     - +0.122 ns
     - -0.158 ns
     - 30,477
   * - clock tree, before the repair in ``clock_tree_repair.tcl``
     - -0.396 ns
     - -1.874 ns
     - 31,989
   * - global route (0 overflow, 3,166,416 um)
     - +0.363 ns
     - +0.034 ns
     - 33,209
   * - final report at sign-off's capacitance scale (``6_final_scaled.rpt``)
     - +0.247 ns
     - +0.008 ns
     - 33,314

The tree has 681 balance buffers and the repair after it 378 delay cells (run 29: 449 and 675). The ECO split 3 driver pins, inserted 16 buffers and 4 hold buffers, resized 7 cells and rerouted 233 nets. Detailed routing ended with 0 violations and 0 antenna violations, and 12,356 decap cells (0.50 nF) went in before it.

Power
-----

Sign-off's power check (typical corner, the sustained workload's activity):

.. list-table::
   :header-rows: 1

   * - Group
     - Run 29 (release 1.1), mW
     - Run 32, mW
   * - clock network
     - 35.73
     - 12.54
   * - sequential
     - 29.62
     - 18.73
   * - combinational
     - 7.33
     - 4.82
   * - macros
     - 2.12
     - 2.12
   * - total
     - 74.81
     - 38.22

The flow's own estimate (``make power-report`` with run 29's activity matched by name, so the new gates' enables keep the tool's default) read 38.9 mW at the clock tree stage and 37.7 mW at global route.

Clock tree
----------

The tree's cells at the clock tree stage:

.. list-table::
   :header-rows: 1

   * - Cells
     - Master
     - Count
   * - trunk, taps and memory branch
     - ``sg13g2_buf_16``
     - 12
   * - tree builder's branches and roots
     - ``sg13g2_buf_8``
     - 211
   * - tree builder's leaves
     - ``sg13g2_buf_4``
     - 294
   * - clock gate buffers
     - ``sg13g2_buf_16`` (139), ``sg13g2_buf_8`` (64, gates of 8 flops or fewer)
     - 203
   * - gated leaves and levels
     - ``sg13g2_buf_8`` (772), ``sg13g2_buf_16`` (20)
     - 792
   * - balance buffers
     - ``sg13g2_buf_2``
     - 681
   * - dummy loads
     - none
     - 0

The latest ``clk`` arrival was 2.537 ns at slow on the placement estimate. ``make check-clock-tree`` on the routed database measured 2.342 / 1.484 / 0.921 ns of insertion and 0.499 / 0.313 / 0.177 ns of skew at slow, typical and fast (limits 2.7 and 0.6 ns). The routed insertion came out 0.195 ns below the estimate, as in run 29 (0.17 ns). Sign-off's clock checks read a clock-pin slew of 123.8 ps at typical (at most 150) and port register skew of 0.238 ns at slow (at most 0.5).

Sign-off
--------

.. code-block:: text

   PASS  lock, design, size, structure, crossings, placement, equiv, coverage, antenna, bench, grid,
         parasitics, electrical (19 of 19), corners, slack (39 of 39), macros, power, clocks, exceptions,
         constrained, sdc, gatesim, lvs, ir, drc, routing, rtl, mutants
   FAIL  goals        4 of 5 items passed
           fail pending/power_mw: nothing fails under the pending row goulburn_fmt:goals:power_mw: remove the row
   FAIL  record       11 of 17 items passed
   figures: synth_cells=24454 cell_area_um2=7.5072e+05 wire_length_um=2.4244e+06 power_mw=38.223
            setup_slack_ns=0.24739 hold_slack_ns=0.007841
   SIGNOFF FAIL goulburn_fmt (not signed off): 28 passed; failed: goals, record

Both failures are of the run's inputs and not of the design: the pending row for ``power_mw`` had nothing left to hold, and ``runs/signoff.csv`` still held release 1.1's figures. The row was removed (commit 9896886), and the record is renewed by run 33.

.. list-table:: Worst paths of run 32 by mode and corner
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func, slow
     - +0.247 ns, bank 5's ``A_DOUT`` to ``u_reorder_mem.g_bank[5].capture[8]``
     - +0.153 ns, ``u_read_issue.mark_buffer`` to ``g_bank[5].capture[22]``
   * - func, typical
     - +2.790 ns, ``fs_tready`` to ``u_frame_packer.fs_tdata[5]``
     - +0.067 ns, ``scan_in[2]`` to ``u_epoch_ctrl.desc_sequence[23]``
   * - func, fast
     - +3.543 ns, the same path
     - +0.008 ns, the same path
   * - shift, slow
     - +19.106 ns, ``u_apb_bridge.req_wdata[5]`` to ``scan_lockup_0``
     - +0.153 ns, the same path as in func
   * - shift, typical
     - +19.365 ns, the same path
     - +0.067 ns, ``scan_in[2]`` to ``desc_sequence[23]``
   * - shift, fast
     - +19.510 ns, the same path
     - +0.008 ns, the same path

The worst setup path is now the macro read path, and release 1.1's path from ``mark_pair`` to ``beat_data[10]`` is no longer among the worst. The worst hold path enters at ``scan_in[2]``, with 0 ns of minimum input delay, on a descriptor flop that is now on a gated branch and so is clocked 0.24 ns after the mean. It is met by 8 ps at fast. The worst slew is 2.413 ns at slow on ``_16776_/C1`` (limit 2.507 ns), and the worst capacitance 55.3 fF on bank 1's ``A_DOUT[15]`` (limit 64 fF).

The flow's final report at sign-off's scale read +0.247 ns of setup and +0.008 ns of hold, against sign-off's +0.2474 and +0.0078 ns. The stock report, which reads the nominal extraction into both corners, read +0.274 and +0.004 ns on this database. Its gap to sign-off was 0.5 ns on run 29, whose worst path was wire-bound, and 27 ps here, where the worst path starts at a macro.
