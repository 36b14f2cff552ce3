Run 44: the 128 MHz grade built and signed off in the working checkout
======================================================================

``make grade-gds`` built the grade in the working checkout's work area at 8 threads, with the settings of runs 42 and 43: the capture registers at their pins, the Metal4 and Metal5 clock estimate, one tap for each corner-turn channel, the grade's global-route adjustments, two ECO rounds and the wide clock leaves upsized. Its first build, with one ECO round and no leaf upsizing, gave the final DEF of run 43's scratch build line for line. The ECO was then run again from its start with both of run 43's decisions (``ECO_ROUNDS=2``, ``ECO_CLOCK_LEAF_SPAN=350``), as ``flow/grade.mk`` runs it. ``make signoff-128`` then ran the sign-off and the project's own checks, and the sign-off was run once more with ``--record`` to write the grade's row of ``runs/signoff.csv``.

ECO
---

.. code-block:: text

   round 1  ECO clock leaf: 4 leaf buffers upsized (610, 567, 409 and 373 um)
            [INFO RSZ-0032] Inserted 71 hold buffers.
            ECO: 694 nets rerouted, 9 diodes
   round 2  ECO load split: 1 pins, ECO clock leaf: 0 leaf buffers upsized
            ECO: 79 nets rerouted, 21 diodes

Sign-off
--------

The first sign-off passed 29 checks and failed only ``record``, because ``runs/signoff.csv`` had no row for the level. The run with ``--record`` ended ``SIGNOFF PASS goulburn_fmt_128: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Worst setup
     - Worst hold
   * - func, slow
     - +0.398 ns, ``u_read_issue.mark_buffer`` to ``u_frame_packer.beat_data[31]``
     - +0.191 ns, ``u_crossbar_a.slot_sample[106]`` to ``u_requant_a.committed``
   * - func, typical
     - +2.244 ns, ``fs_tready`` to ``u_frame_packer.fs_tdata[47]``
     - +0.098 ns, the same path
   * - func, fast
     - +3.040 ns, ``fs_tready`` to ``u_frame_packer.fs_tdata[47]``
     - +0.046 ns, ``pfb_a_data[0]`` to ``u_input_a.pin_data_q[0]``
   * - shift, slow, typical, fast
     - +18.923, +19.257, +19.447 ns, ``u_apb_bridge.req_wdata[0]`` to ``scan_lockup_0``
     - +0.191, +0.098, +0.046 ns

.. code-block:: text

   slew/func/typ_1p20V_25C 110.16 ps (at most 150), u_reorder_mem.g_bank[5].capture[31]$_DFF_P_/CLK; 0 of 7784 pins over
   power total 41.18 mW on the run test=sustained, mode func, corner typ_1p20V_25C
   power period/clk the workload test=sustained runs clk at 7.812 ns, and the mode func signs it off at 7.8125 ns
   ir drop/VDD 0.10017 % (at most 3), 1.2 mV
   size cells 22904 cells (at most 84000), buffers and ties aside; 56000 planned
   lvs top/goulburn_fmt compared 302407 instances, 34419 nets and 315 ports

Power splits into clock network 13.77, sequential 19.96, combinational 5.19 and macros 2.26 mW, against the base's 12.87, 18.72, 4.82 and 2.12 mW at 8.3333 ns (run 36). The ratio of the totals, 1.068, is the ratio of the clock frequencies.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``clk`` insertion, slow, typical, fast (``make checks``)
     - 2.288, 1.442, 0.889 ns (at most 2.7)
   * - ``clk`` skew, slow, typical, fast
     - 0.490, 0.313, 0.196 ns (at most 0.6, aim 0.5)
   * - utilization at floorplan, spares (``check-routed``)
     - 51.02%, 660 spares in 44 clusters, reach 225 um, no stale placement
   * - TopMetal2, four-state, scan shift
     - 0 shapes, pass, 10 chains shift
   * - bad inputs (``checks-bad``, ``check-routed-bad``)
     - each check failed on its bad input

The latest ``clk`` sink at slow is now ``u_corner_a.g_channel[9].hold_word[37]`` (2.288 ns) and the earliest ``u_regs.g_channel[5].thresh_b_value[3]`` (1.798 ns).

Not checked
-----------

- The release run of all five levels from a clean checkout has not been made, so the grade is not yet part of a signed-off release.
- The kit's extra DRC rule sets had not ended on this GDS when this was written (run 41).
