Run 26, revision B: frame stream moved by ECO on the base's database
====================================================================

``make revb`` ran in run 26's clone after its base part, at commit 522cf6e (the revision's scripts were added after 564aa52 and change nothing of the base), and ``make revb-signoff`` at 4f29c4d, whose shift SDC counts the register file's clock gate enables as deselected (commit 1b1f963). The ECO took 22 minutes at 8 threads and the sign-off run 22 minutes, beside the base's own checks and release run.

``flow/revb/pins.tcl`` moved the 67 frame stream pins to x 2,976.48 to 3,546.24 um on the south edge, Metal2 at 8.64 um, in the order of the registers behind them (for example ``fs_tdata[3]`` at 2,976.48 um for its register at 3,327.36 um), and rerouted their nets. ``flow/revb/eco.tcl`` then timed the frame stream at sign-off's scale with the revision's 4.4 ns budgets and found nothing to repair:

.. code-block:: text

   revb eco.tcl: 134 frame stream nets and 67 buffers may change
   revb eco.tcl: frame stream slack 0.593 ns setup, 0.143 ns hold
   revb eco.tcl: 0 cells added or resized
   revb eco.tcl: 0 cells moved

Sign-off (``signoff run signoff/goulburn_fmt_revb.toml`` in full, both modes, three corners):

.. code-block:: text

   PASS design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen,
        placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack,
        clocks, sdc, constrained, exceptions, goals (28 checks)
   OPEN electrical   capacitance/func/slow_1p08V_125C and shift: 2 pins over; worst hold8321/X 305.7 fF
                     (at most 300), u_reorder_mem.g_bank[5].u_sram.u_macro/A_DOUT[20] 65.28 fF (at most 64)
   frozen: ports, logic, clock_tree, outline, pins, pin_order 0 changes (fs_* excepted)
   goals: cells_added 0, cells_resized 0, cells_moved 0, cells_changed 0 (at most 1481, 4% of run 23's count)
   SIGNOFF OPEN goulburn_fmt_revb (not signed off): 28 passed; open: electrical

The effective SDC of the run shows the frame stream at 4.4 ns (``set_input_delay 4.400000 ... [get_ports {fs_tready}]``, ``set_output_delay 4.400000 ... [get_ports {fs_tdata[0]}]``), so the revision's port entry binds, and ``lock`` passed in a run of the revision's sign-off on run 19's database during its development (it is not applicable in a clone without the locked copy beside it).

.. list-table:: Worst paths of revision B by mode and corner
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func, slow
     - +0.181 ns, ``u_read_issue.mark_pair`` to ``u_frame_packer.beat_data[3]``
     - +0.144 ns, ``u_reorder_mem.g_bank[2].write_data[2]`` to macro 3
   * - func, typical
     - +1.790 ns, ``fs_tready`` to ``u_frame_packer.fs_tdata[11]``
     - +0.099 ns, the same macro input
   * - func, fast
     - +2.494 ns, ``fs_tready`` to ``u_frame_packer.fs_tdata[11]``
     - +0.051 ns, ``u_corner_b.g_channel[9].shift[29]`` to ``g_channel[10].shift[29]``
   * - shift, slow
     - +18.028 ns, ``u_apb_bridge.req_wdata[0]`` to ``scan_lockup_0``
     - +0.144 ns, the same macro input
   * - shift, typical
     - +18.745 ns
     - +0.099 ns
   * - shift, fast
     - +19.150 ns
     - +0.051 ns

The worst func setup path is the base's (+0.229 ns there); the router redrew some neighbouring nets of the frame stream as well. The project's own checks on the revision: ``make revb-checks`` (clock tree, four-state, scan shift, TopMetal2) passed, ``make check-frozen`` counted 0 of 36,992 standard cells added, removed, resized or moved, with every one of 7,784 flops and latches, 100 clock gates and 2,078 clock buffers and inverters unchanged, and fill cells, tap cells and macros left out of the count; ``check-frozen-bad`` saw the moved and the resized flop of its bad copy; ``check-routed-revb`` passed and ``check-routed-revb-bad`` failed on ``fs_tready`` put back on the east edge. The picture ``revb_south_east.png`` shows the corner with the moved pins.
