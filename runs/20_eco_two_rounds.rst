Run 20: two ECO rounds with a drive strength step (not adopted)
===============================================================

Run 18 left five capture register outputs over 300 fF and one macro ``A_ADDR`` pin over its slew limit, and its rerouted nets cost 0.28 ns of setup against the repair's own view. Run 20 runs ``make eco ECO_ROUNDS=2 ECO_DRIVE_STRENGTH=1`` on a copy of run 16's routed database (``build/flow_b3``). The drive strength step in ``flow/eco.tcl`` gives each driver of a pin over its slew or load limit the next size of its own function (a load pin whose driver has no larger size passes the step to that driver's input drivers), first on the extracted view and again after the hold repair.

.. code-block:: text

   round 1: ECO drive strength, pass 1: 74 cells upsized; pass 2: 8; pass 3: 8
            [INFO RSZ-0038] Inserted 51 buffers in 93 nets.
            ECO: 741 nets rerouted;            DRT 0 violations, 0 antenna violations
   round 2: worst slack max -0.30, tns max -0.69   (its extraction of round 1, sign-off's scale)
            [INFO RSZ-0038] Inserted 3 buffers in 38 nets.
            final ... WNS 0.077 ...            (the repair's own view)
            ECO: 23 nets rerouted;             DRT 0 violations, 0 antenna violations

The flow's final report (nominal RC) read +0.20 ns. ``signoff run ... -D flow=build/flow_b3 --only slack,electrical``:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.32281 ns (at least 0), u_read_issue.mark_buffer$_DFF_P_/Q
        to u_frame_packer.beat_data[6]$_DFF_P_/D; 2 of 15893 endpoints miss, by 0.3436 ns in all
   pass slew/func/slow_1p08V_125C: 0 pins over; worst u_reorder_mem.g_bank[3].u_sram.u_macro/A_ADDR[5] 0.5764 ns
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_reorder_mem.g_bank[2].capture[1]$_DFF_P_/Q
        302.2 fF (at most 300)
   figures: period_ns=8.3333 setup_slack_ns=-0.32281 hold_slack_ns=0.05353

The step cleared every slew miss and all but one load miss, at every corner and in both modes, but setup ended 0.15 ns worse than run 18's, and the second round's own view (+0.077 ns) again missed what its 23 rerouted nets would cost. On run 20's layout the extracted wire capacitance of the 3,083 nets with over 30 fF of estimated wire was, against the placement estimate, 0.71 times at the tenth percentile, 0.95 at the median, 1.32 at the ninetieth and 2.15 at the ninety-ninth: the nets that the ECO changes in the inner channel fall in the upper tail. The defaults stay at one round without the step (run 18, and run 19 from a clean checkout), and the code stays behind ``ECO_ROUNDS`` and ``ECO_DRIVE_STRENGTH`` so that this run can be made again.

Not run on run 20: DRC, LVS, the other sign-off checks and the project's own checks.
