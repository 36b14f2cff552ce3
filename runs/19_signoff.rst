Run 19: make signoff from a clean checkout
==========================================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit 73bd428 (the flow of run 16 and the one-round ECO of run 18), from synthesis to GDS, then ``signoff run signoff/goulburn_fmt.toml`` in full, both modes at the slow, typical and fast corners, and the project's own checks with their bad inputs. It took 118 minutes 45 seconds at 8 threads (detailed routing 33 minutes, the sign-off run about 23 minutes, its DRC 1,334 s). The routed database before the ECO and the one after it have the same MD5 sums as those of runs 16 and 18, so the build repeats. The ECO of commit 6b9429e at its defaults (one round, no drive strength step), run on a copy of run 16's routed database, gave the same MD5 sum again.

Verdict
-------

.. code-block:: text

   N/A  frozen, rebuilt, levels, faults; lock (no locked copy beside the clone); record (15 figures written)
   PASS design, size, structure, bench, crossings, placement, equiv, grid, coverage, parasitics,
        macros, corners, antenna, gatesim, exceptions, clocks, constrained, sdc, power, routing, ir,
        mutants, rtl, lvs, goals
   FAIL electrical   13 of 23 items passed
   OPEN slack        38 of 39 items passed
   FAIL drc          3 of 4 items passed (the deck: 590 KLayout rules, no marker; the pending row
                     for DRC, which nothing fails under any more)
   SIGNOFF FAIL goulburn_fmt (not signed off): 25 passed; failed: drc, electrical; open: slack

``electrical`` and ``drc`` also failed on pending rows that nothing failed under any more (slew at typical, capacitance at fast, DRC). ``signoff/pending`` now lists run 19's misses only. The drc deck ran without the kit's extra rule sets (``decks.extra_rules = false``, as at a release) and without the density rules, which the configuration does not switch on.

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.16905 ns (at least 0), u_read_issue.mark_header$_DFF_P_/Q
        to u_frame_packer.beat_data[5]$_DFF_P_/D; 3 of 15893 endpoints miss, by 0.3119 ns in all
   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_reorder_mem.g_bank[3].u_sram.u_macro/A_ADDR[5]
        0.596 ns (at most 0.5952)
   fail capacitance/func/slow_1p08V_125C: 5 pins over; worst u_reorder_mem.g_bank[3].capture[4]$_DFF_P_/Q
        377.9 fF (at most 300)
   fail capacitance/func/typ_1p20V_25C: 2 pins over; worst u_reorder_mem.g_bank[3].capture[4]$_DFF_P_/Q
        338.4 fF (at most 300)
   (shift: the same slow and typical slew and capacitance misses)
   figures: bench_frame_cycles=1600 bench_ready_pct=60 synth_cells=27797 die_area_um2=2.6153e+06
            core_area_um2=2.5201e+06 cell_area_um2=8.1538e+05 wire_length_um=2.5511e+06 power_mw=73.03
            period_ns=8.3333 setup_slack_ns=-0.16905 hold_slack_ns=0.054233

Worst paths by mode and corner
------------------------------

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func, slow
     - -0.169 ns, ``u_read_issue.mark_header`` to ``u_frame_packer.beat_data[5]``
     - +0.202 ns, ``u_reorder_mem.g_bank[2].write_data[22]`` to macro 7 ``A_DIN[22]``
   * - func, typical
     - +3.234 ns, ``tim_pps`` to ``u_epoch_ctrl.pps_s1``
     - +0.104 ns, the same macro input
   * - func, fast
     - +3.534 ns, ``tim_pps`` to ``u_epoch_ctrl.pps_s1``
     - +0.054 ns, ``pfb_a_data[58]`` to ``u_input_a.pin_data_q[58]``
   * - shift, slow
     - +18.804 ns, ``u_apb_bridge.req_wdata[3]`` to ``scan_lockup_0``
     - +0.202 ns, the same macro input as in func
   * - shift, typical
     - +19.198 ns, the same path
     - +0.104 ns
   * - shift, fast
     - +19.421 ns, the same path
     - +0.054 ns, ``pfb_a_data[58]``

Output setup is at least +4.269 ns (``fs_tdata[38]``, func slow) and output hold at least +0.110 ns (``fs_tdata[14]``, fast). Recovery and removal are met, the least removal +0.265 ns (``apb_prdata[12]``, func fast).

Other figures of the run
------------------------

- IR drop 0.105% on VDD and 0.123% on VSS (limit 3%); power 73.03 mW in ``test=sustained`` at typical.
- Clocks: 7,730 clock pins in each mode; port register skew at most 0.143 ns on ``clk`` (limit 0.5 ns) and 0.036 ns on ``apb_pclk``; clock pin slew at typical at most 70.7 ps (limit 150 ps).
- Routing: 0 opens in 36,609 signal nets, 0 shorts, 0 router violations, nothing above Metal5; 0 antenna violations.
- LVS: 317,697 instances, 37,052 nets and 315 ports compared; 0 opens, shorts, port or device faults.
- Mutants 27 of 30 and 19 of 20 control; coverage 100% of lines and 99.58% of branches; gate-level simulation 20 of 20 on the synthesized and final netlists.

The project's own checks (``make checks``, ``make checks-bad``, ``make check-routed``, ``make check-routed-bad``)
-------------------------------------------------------------------------------------------------------------------

.. code-block:: text

   VERDICT tm2_spacing PASS: 0 TM2.bR violations, 0 TopMetal2 shapes in goulburn_fmt
   FIGURE clock_latency_clk_slow_func_ns 2.193      FIGURE clock_skew_clk_slow_func_ns 0.520
   FIGURE clock_latency_clk_typical_func_ns 1.409   FIGURE clock_skew_clk_typical_func_ns 0.327
   FIGURE clock_latency_clk_fast_func_ns 0.923      FIGURE clock_skew_clk_fast_func_ns 0.243
   FIGURE clock_latency_apb_pclk_slow_func_ns 0.733 FIGURE clock_skew_apb_pclk_slow_func_ns 0.052
   VERDICT clock_tree PASS                          (shift: the same figures)
   VERDICT four_state PASS: control outputs known for 400 clk cycles after both resets
   VERDICT scan_shift PASS: 10 chains shift exactly, clk lag 0.0 ns
   check_floorplan: all checks passed               (placed and routed databases)
   every bad input failed as it must, e.g.
   FAIL: signal wires lie on Metal1 to Metal4 (33463 outside, first _00054_ on Metal5)
   check-routed-bad: the routed layer check failed on the bad input, as it must

``make signoff`` exited 2, because ``signoff run`` failed; every other step passed. ``runs/signoff.csv`` holds the 15 figures that this run recorded.
