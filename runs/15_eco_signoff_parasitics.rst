Run 15: the ECO at sign-off's capacitance scale
===============================================

Sign-off extracts each corner with the same rules and writes the slow corner's SPEF with ``*C_UNIT 1.12 PF`` and the fast corner's with ``*C_UNIT 0.88 PF``. The ECO of run 13 read one SPEF at nominal capacitance for both corners, so its own view (+0.075 ns after the repair) was 0.55 ns better than sign-off's (-0.622 ns). The same path, timed in one OpenSTA session with the same Liberty and SDC, read -0.070 ns with the flow's SPEF and -0.622 ns with sign-off's; the two files differ only in that unit.

The ECO now writes one copy of its SPEF for each corner with that scale (``flow/eco_extract.tcl``), reads them with ``read_spef -corner`` (``flow/eco.tcl``), and estimates the nets that it adds or changes from placement, where run 13 timed them without wires (``EST-0027``). ``flow/layer_rc.tcl`` scales the wire estimates alike. Run 15 is that ECO on a copy of run 12's routed database (``build/flow_eco3``), with no other change.

.. code-block:: text

   tns max -38.48
   worst slack max -1.95                      (before the repair: sign-off's run 12 figures)
   [INFO RSZ-0034] Found 123 slew violations.
   [INFO RSZ-0036] Found 75 capacitance violations.
   [INFO RSZ-0038] Inserted 89 buffers in 159 nets.
   [INFO RSZ-0094] Found 73 endpoints with setup violations.
       final ... WNS 0.113 ...                (the repair's own view, margin 0.1 ns)
   [INFO RSZ-0032] Inserted 5 hold buffers.
   ECO: 866 nets rerouted
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

The flow's final report (nominal RC) read +0.24 ns. ``signoff run signoff/goulburn_fmt.toml -D flow=build/flow_eco3 --only slack,electrical`` read:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.29281 ns (at least 0), u_read_issue.mark_buffer$_DFF_P_/Q
        to u_frame_packer.beat_data[33]$_DFF_P_/D; 3 of 15893 endpoints miss, by 0.4906 ns in all
   fail slew/func/slow_1p08V_125C: 6 pins over; worst u_reorder_mem.g_bank[0].u_sram.u_macro/A_ADDR[5]
        0.7053 ns (at most 0.5952)
   fail capacitance/func/slow_1p08V_125C: 4 pins over; worst u_reorder_mem.g_bank[6].capture[16]$_DFF_P_/Q
        327.8 fF (at most 300)
   figures: period_ns=8.3333 setup_slack_ns=-0.29281 hold_slack_ns=0.045328

.. list-table::
   :header-rows: 1

   * - Figure, sign-off
     - Run 13
     - Run 15
   * - setup WNS, func slow
     - -0.622 ns
     - -0.293 ns
   * - endpoints missing setup, TNS
     - 34, -5.58 ns
     - 3, -0.49 ns
   * - setup, func typical and fast
     - met
     - +3.172 ns, +3.785 ns
   * - hold WNS (func and shift fast, ``tim_pps``)
     - +0.043 ns
     - +0.045 ns
   * - slew misses, slow
     - 10
     - 6 (macro ``A_ADDR``, limit 0.595 ns)
   * - capacitance misses, slow
     - 11
     - 4 (two capture registers, ``u_regs.station[23]``)
   * - slew and capacitance misses, typical and fast
     - 0
     - 0

The shift mode gives the same slow-corner electrical misses as func, and met setup and hold at every corner.

The worst setup path runs from ``mark_buffer`` through four ``sg13g2_buf_1`` fanout buffers (slews up to 1.0 ns) and an ``sg13g2_and2_1`` at 1.0 ns into a chain of three wire buffers to the frame packer. The worst ``A_ADDR`` pin is driven by an ``sg13g2_o21ai_1`` whose input comes from an ``sg13g2_buf_2`` that drives 413 fF at a 1.3 ns slew. Both slews lie under the Liberty's 2.5 ns, so the repair left them. Run 16 rebuilds from the floorplan with the scaled wire estimates; run 17 adds a tighter slew and load limit for the repair in the flow SDC (0.75 ns, 250 fF).

Not run on run 15: DRC, LVS, the other sign-off checks and the project's own checks.
