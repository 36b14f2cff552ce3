Run 12: routing of the run 11 tree
==================================

Signals are routed on Metal2 to Metal5 (``MAX_ROUTING_LAYER = Metal5``), with the layer adjustments of ``global_route_layers.tcl`` (0.65, 0.5, 0.15 and 0.15 on Metal2 to Metal5) and the cell grid's tracks of ``make_tracks.tcl``. The flow's own antenna repair at global route is off (``SKIP_ANTENNA_REPAIR``), and ``flow/antennas.tcl`` repairs with a ratio margin of 20% in ``POST_GLOBAL_ROUTE_TCL``. Fill is ``sg13g2_fill_1`` and ``sg13g2_fill_2`` only, without decap cells, and the GDS is written by KLayout.

Global routing had no overflow, and its repair closed setup and hold on the estimated parasitics:

.. code-block:: text

   Total          1425532        350371           24.58%             0 /  0 /  0
   [INFO GRT-0015] Inserted 49 diodes.
   globalroute__timing__setup__ws 0.100361, globalroute__timing__hold__ws 0.0498345

Detailed routing converged in seven iterations (11,369, 1,646, 1,128, 14, 2, 2 and 0 violations). The antenna check then found 7 violations, 19 diodes were added, and a second detailed route ended at 0 violations and 0 antenna violations. Global routing took 12.5 minutes and detailed routing 26.4 minutes on 8 threads, so detailed routing stayed well inside 90 minutes.

The extracted layout did not hold the figures of global route. The flow's final report (nominal RC) and sign-off (slow corner, 1.12 times the capacitance) read:

.. code-block:: text

   finish report_wns: wns max -1.25
   fail setup/func/slow_1p08V_125C: -1.9479 ns (at least 0), u_read_issue.mark_header$_DFF_P_/Q
        to u_frame_packer.beat_data[48]$_DFF_P_/D; 75 of 15893 endpoints miss, by 38.48 ns in all
   fail slew/func/slow_1p08V_125C: 98 pins over; worst _28260_/C1 5.124 ns (at most 2.507)

The worst path runs from the read issue registers in the inner channel to the frame packer at the east end. An ``sg13g2_nand3b_1`` there drives 252 fF through 2.70 ns, and several ``sg13g2_buf_1`` fanout buffers drive 190 to 230 fF. These loads were much smaller in the estimate of global route. The ECO of run 13 repairs them on the routed database.

.. list-table::
   :header-rows: 1

   * - Figure
     - Global route
     - Routed, flow's final report
     - Routed, sign-off slow corner
   * - setup WNS
     - +0.100 ns
     - -1.246 ns
     - -1.948 ns
   * - setup TNS
     - 0.00 ns
     - -9.67 ns
     - -38.48 ns
   * - hold WNS
     - +0.050 ns
     - +0.030 ns
     - met
   * - slew or capacitance misses
     - 8 slew
     - 53 slew, 33 capacitance
     - 98 slew, 58 capacitance
   * - overflow, DRC, antenna
     - 0 overflow
     - 0 DRC, 0 antenna
     - 0 router markers, antenna passed
   * - cell area
     - 1,452,700 um2
     - 1,453,071 um2 (58%)
     -

The run 9 tree was also routed on the side (``build/flow_fallback``): global route without overflow, and detailed routing at 0 violations after about 20 minutes while it shared the cores with other runs. That run was stopped during its antenna reroute once run 11 was routing, and was not checked further.
