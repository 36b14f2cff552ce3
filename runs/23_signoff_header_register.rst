Run 23: make signoff with the header register and the address buffers
======================================================================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit 0ef71e1 (the header register, the frozen outline, repair margins of 20% for slew, 25% for load and 0.5 ns for setup, and a buffer at every macro address pin), with ``build/`` a link to an empty cache folder and an empty HOME, at 8 threads.

Flow's own view at global route: setup +0.434 ns, hold +0.004 ns, no slew or load miss, no overflow. Inner channel usage 13.9% (Metal2), 35.8% (Metal3), 9.3% (Metal4) and 57.4% (Metal5) of the tracks. The ECO's first extraction at sign-off's scale told another story:

.. code-block:: text

   worst slack max -1.33
   u_reorder_mem.g_bank[4].capture[4]$_DFF_P_/Q    0.30    0.40   -0.10 (VIOLATED)
   _27970_/B2                              2.51    2.71   -0.20 (VIOLATED)
   [INFO RSZ-0036] Found 41 capacitance violations.
   [INFO RSZ-0038] Inserted 23 buffers in 54 nets.
       final |  ...  |    0.252 |  ...                    (repair_timing, its own view)
   ECO: 225 nets rerouted

Sign-off (``signoff run`` in full, both modes, three corners):

.. code-block:: text

   PASS design, size, structure, bench, crossings, equiv, placement, coverage, parasitics, corners,
        antenna, grid, macros, gatesim, constrained, exceptions, clocks, sdc, power, routing, ir,
        rtl, mutants, lvs, drc, goals
   FAIL electrical   capacitance/func/slow: 2 pins over; worst u_reorder_mem.g_bank[7].capture[18]/Q
                     362.8 fF (at most 300); the slew rows of run 19 in signoff/pending matched nothing
   OPEN slack        setup/func/slow: -0.073238 ns, u_read_issue.mark_pair/Q to
                     u_frame_packer.beat_data[3]/D; 1 of 16017 endpoints
   SIGNOFF FAIL goulburn_fmt (not signed off): 26 passed; failed: electrical; open: slack

The project's own clock tree check failed at the slow corner:

.. code-block:: text

   clk_slow_func: 7704 sinks, latest 2.283 ns at u_reorder_mem.g_bank[1].capture[11]$_DFF_P_/CLK,
                  earliest 1.577 ns at u_regs.g_channel[5].thresh_b_value[0]$_DFF_PN0_/CLK
   VERDICT clock_tree_clk_slow_func FAIL: skew 0.705 ns over 0.600

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, func slow)
     - Run 19
     - Run 23
   * - worst setup
     - -0.169 ns (3 endpoints)
     - -0.073 ns (1 endpoint)
   * - slew misses
     - 1
     - 0
   * - load misses
     - 5, worst 377.9 fF
     - 2, worst 362.8 fF
   * - clock skew (own check)
     - 0.520 ns
     - 0.705 ns
   * - hold, worst corner
     - +0.054 ns
     - +0.059 ns
   * - power (typical)
     - 73.03 mW
     - 74.23 mW

Causes and what followed:

- The address buffers cleared every slew miss.
- The capture register outputs still reached 363 fF once extracted, although the flow's repair at global route, with its 25% load margin, saw none over 225 fF. The capture registers are now built as ``sg13g2_sdfrbpq_2`` (commit 8e79fa2).
- The worst setup path now runs from ``mark_pair``, a marker register in the inner channel that the trunk hung on the memory branch (launch at 2.20 ns), through the data select to the beat register on the east quarter's tap (capture at 1.48 ns). The marker registers now stay on their quarter's tap, and the ECO repairs to 0.35 ns in its own view, the gap that runs 18 and 23 measured (commit 39c2655).
- The memory branch arrived later than on run 19 and a gated leaf earlier. The leaves are now balanced to 0.35 ns on the placement estimate (commit 564aa52).

Runs 24 and 25, clean clones of 8e79fa2 and 39c2655, were stopped during placement when the next change was ready; they gave no figure. Run 26 is the clean clone of 564aa52.
