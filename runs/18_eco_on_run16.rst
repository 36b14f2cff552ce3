Run 18: one ECO round on run 16
===============================

Run 18 is the committed one-round ECO of run 15 (sign-off's capacitance scale, the changed nets estimated) on a copy of run 16's routed database (``build/flow_b2``), with the Liberty's limits (the flow SDC of 73bd428), then fill, the final report and the GDS.

.. code-block:: text

   worst slack max -0.71, tns max -3.51         (before the repair, sign-off's scale)
   [INFO RSZ-0039] Resized 45 instances.
   [INFO RSZ-0038] Inserted 62 buffers in 108 nets.
   [INFO RSZ-0094] Found 6 endpoints with setup violations.
       final ... WNS 0.108 ...                  (the repair's own view, margin 0.1 ns)
   ECO: 622 nets rerouted
   [INFO DRT-0199]   Number of violations = 0.

The flow's final report (nominal RC) read +0.37 ns. ``signoff run ... -D flow=build/flow_b2 --only slack,electrical``:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.16905 ns (at least 0), u_read_issue.mark_header$_DFF_P_/Q
        to u_frame_packer.beat_data[5]$_DFF_P_/D; 3 of 15893 endpoints miss, by 0.3119 ns in all
   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_reorder_mem.g_bank[3].u_sram.u_macro/A_ADDR[5]
        0.596 ns (at most 0.5952)
   fail capacitance/func/slow_1p08V_125C: 5 pins over; worst u_reorder_mem.g_bank[3].capture[4]$_DFF_P_/Q
        377.9 fF (at most 300)
   fail capacitance/func/typ_1p20V_25C: 2 pins over; worst u_reorder_mem.g_bank[3].capture[4]$_DFF_P_/Q 338.4 fF
   figures: period_ns=8.3333 setup_slack_ns=-0.16905 hold_slack_ns=0.054233

Setup is met at typical (+3.234 ns) and fast (+3.534 ns) and in shift at every corner; hold is met everywhere (+0.054 ns at fast, ``pfb_a_data[58]``). The shift mode repeats func's slow and typical electrical misses.

The repair's own view was +0.108 ns, sign-off's -0.169 ns: the 622 rerouted nets came out longer than their estimate. The capture register ``g_bank[3].capture[4]`` drives 940 um of wire from the east end of the inner channel to the frame packer, 372 fF extracted where a straight estimate gives about 190 fF at the slow scale, on an ``sg13g2_sdfrbpq_1`` (300 fF; the ``_2`` takes 600 fF). The ECO saw it at 0.38 pF before the repair and did not change it. These are the reasons for the second round and the drive strength step of run 20.
