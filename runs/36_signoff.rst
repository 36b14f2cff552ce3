Run 36: make signoff of release 1.3 from a clean checkout
=========================================================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit 5c96a23 that lay beside the working checkout, so that ``lock`` ran in the same run, with ``build/`` an empty folder, an empty HOME and only PATH, FLOW_HOME, PDK_ROOT, PYTHON_EXE and TMPDIR in the environment, at 8 threads. It built the patched copy and its synthesis, the base to GDS, then the base's sign-off beside revision B and the base's metal revision, then revision B's and the metal revisions' sign-off, two branches at a time. For its first 90 minutes it ran beside development runs on run 35's databases and a CI run at the lowest priority.

Base
----

The patched copy, its synthesis and the base from synthesis to GDS took 83 minutes. Its stages gave the figures of run 35 (the same 142 hold buffers and 1,270 rerouted nets in the routed ECO), apart from the spare cells' supply pins, which are now joined.

.. code-block:: text

   spares: 44 clusters, 660 spare cells, 176 tie cells
   PASS  grid         7 of 7 items passed
   PASS  ir           2 of 2 items passed
         drop/VDD 0.097 % (at most 3), 1.16 mV at clk_balance_646 (1405.51, 453.322)
         drop/VSS 0.087333 % (at most 3), 1.05 mV at clkbuf_5_9__f_clk_tap_0_clk_regs (824.117, 698.997)
   figures: power_mw=38.545 setup_slack_ns=0.345218 hold_slack_ns=0.033818 placed_cells=34226
   SIGNOFF PASS goulburn_fmt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst paths stayed where they were in run 33 and gained margin. The worst setup path at func slow is still bank 5's read data into its capture register (``g_bank[5].u_sram.u_macro/A_DOUT[8]`` to ``g_bank[5].capture[8]``), at +0.345 ns against +0.247 ns. The worst hold path at fast is still ``scan_in[2]`` into the scan input of ``u_epoch_ctrl.desc_sequence[23]``, at +0.034 ns against +0.008 ns; at slow the worst hold is +0.175 ns, into a corner-turn position register's scan input. The worst recovery path is +3.31 ns and the worst removal path +0.30 ns at fast. The clock check gave 2.425 / 1.516 / 0.955 ns of insertion and 0.593 / 0.357 / 0.216 ns of skew at slow, typical and fast (run 33: 0.499 ns of skew at slow), inside the limits of 2.7 and 0.6 ns.

Revision B
----------

``make revb`` on the base took 17 minutes and changed no cell, and ``make m1`` and ``make revb-m1`` 18 minutes each:

.. code-block:: text

   revb eco.tcl: frame stream slack 0.788 ns setup, 0.074 ns hold
   revb eco.tcl: 0 cells added or resized
   revb eco.tcl: 0 cells moved
   revb eco.tcl: 0 nets rerouted
   figures: power_mw=38.620 setup_slack_ns=0.345212 hold_slack_ns=0.033764 cells_changed=0
   SIGNOFF PASS goulburn_fmt_revb: 30 passed; not applicable: rebuilt, levels, faults, record

Its worst setup path is the base's read path (+0.345 ns at slow). The frame stream's worst paths are ``fs_tready`` into ``fs_tdata[7]`` at +1.997 ns typical and +2.618 ns fast, and the output of ``fs_tdata[56]`` at +2.178 ns slow, at the 4.4 ns budgets. Against the renewed budget of 1,369 cells it changed none.

Metal revisions
---------------

``make m1`` on the base and ``make revb-m1`` on revision B each used 27 spares (26 gates and the tap buffer of ``missing0``) and touched 73 nets, and each routed with no violation and no antenna fault in one pass:

.. code-block:: text

   m1 eco.tcl: missing0_tap    buf_2    spare_r2_c03_buf_2_12            beside its net, for a gate 338 um away
   m1 eco.tcl: 27 spares used, 73 nets touched
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

Slack into the cut registers of the base and its metal revision, from the flow's final databases and their SPEF at sign-off's capacitance scale (``report_checks`` to each D pin in one OpenROAD session with both corners), in ns:

.. list-table::
   :header-rows: 1

   * - Register
     - Setup at slow, base
     - metal revision
     - Hold at fast, base
     - metal revision
   * - ``header_beat[24]``
     - 2.631
     - 2.077
     - 0.345
     - 0.479
   * - ``header_beat[25]``
     - 1.565
     - 1.505
     - 0.260
     - 0.342
   * - ``header_beat[63]``
     - 0.945
     - 0.884
     - 0.482
     - 0.572
   * - ``rdata_hold[8]``
     - 9.048
     - 8.754
     - 0.387
     - 0.458
   * - ``rdata_hold[9]``
     - 9.246
     - 8.533
     - 0.418
     - 0.579

.. code-block:: text

   figures: power_mw=38.553 setup_slack_ns=0.345278 hold_slack_ns=0.03371 nets_rerouted=115
            cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0
   SIGNOFF PASS goulburn_fmt_m1: 30 passed; not applicable: rebuilt, levels, faults, record
   figures: power_mw=38.628 setup_slack_ns=0.345331 hold_slack_ns=0.033768 nets_rerouted=105
   SIGNOFF PASS goulburn_fmt_revb_m1: 30 passed; not applicable: rebuilt, levels, faults, record

Both passed ``equiv`` against the patched RTL's synthesis (100 of 100 outputs) and ``rtl`` against the patched RTL, ``frozen`` against their start (base layers, netlist with the spares and the five cut registers excepted, tree, ports, pins, pin order, outline, TopVia1 and TopMetal1), the bench, mutants (28 of 30, 19 of 20) and coverage on the patched copy, and every layout check. The worst paths are the base's. Compared layer by layer with every layer from Metal1 to TopMetal1 listed, the base's metal revision changed 69, 69, 91, 72, 72, 30, 30, 8 and 8 shapes on Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4 and Metal5, and revision B's 66, 66, 81, 67, 67, 27, 27, 8 and 8, and neither any on TopVia1 or TopMetal1.

The project's own checks passed on every layout: the clock tree, four-state, scan shift and TopMetal2 checks and the floorplan and spare check on the routed databases (with ``SPARE_ECO`` on the metal revisions), ``make check-frozen`` on revision B, and each failed on its bad input, with one exception. ``check-frozen-bad`` could not build its bad input:

.. code-block:: text

   moved spare_r0_c00_sdfrbpq_1_14 by 4.8 um
   [ERROR ODB-0368] Attempt to change master of dont_touch instance spare_r0_c01_sdfrbpq_1_14
   make[2]: *** [flow/revb.mk:56: check-frozen-bad] Error 1

The generator (``tests/cases/frozen/make_frozen_case.tcl``) took the first flops by name, which are now spare flops. It now skips dont_touch cells, and ``make check-frozen-bad`` on run 36's databases then reported the moved and the resized flop:

.. code-block:: text

   resized: 1 (first u_apb_bridge.apb_prdata\[0\]$_DFF_PN0_); moved: 1 (first u_apb_bridge.acknowledge$_DFF_PN0_)
   VERDICT frozen FAIL: 2 failures
   check-frozen-bad: the moved and the resized flop were both seen, as they must be

``make signoff`` therefore ended with exit 1 after 181 minutes, with SIGNOFF PASS at all four levels. ``runs/signoff.csv`` is the file that this run wrote. A repeat at the fixed commit was not run.

Not run: the kit's extra DRC rule sets and the density rules, as in release 1.2; the metal revisions' views on run 36's databases (they were built and checked on run 35's).
