Run 13: repair on the routed database
=====================================

``make eco`` repairs slew, capacitance and setup once more on the routed database of run 12, with parasitics extracted from its wires. ``flow/eco_extract.tcl`` writes the SPEF in a session of its own, and ``flow/eco.tcl`` then reads it, runs ``repair_design`` (20% slew and capacitance margin, for the slow corner's larger capacitance at sign-off), ``repair_timing -setup`` (0.1 ns margin) and ``repair_timing -hold``, legalizes, removes the wires of every net whose pins changed or whose cells were added, resized or moved, and routes again. The result replaces ``5_2_route.odb``, whose first version is kept as ``5_2_route_before_eco.odb``, so that fill, the final report and the GDS follow as before.

.. code-block:: text

   tns max -9.67
   worst slack max -1.25
   [INFO RSZ-0034] Found 85 slew violations.
   [INFO RSZ-0036] Found 64 capacitance violations.
   [INFO RSZ-0038] Inserted 64 buffers in 125 nets.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 4 hold buffers.
   ECO: 375 nets rerouted

Two attempts failed before this one, both in the first pass of the router:

- The first extracted in the same session and removed the wires of the 357 nets on added, resized or moved cells. The router stopped on old wires (``[ERROR DRT-1010] Unsupported non-orthogonal wire ... layer Metal2 on net net8575``).
- The second also removed the wires of nets whose pins had changed on cells that kept their place (pin swaps by ``repair_timing``), 375 nets in all. The router stopped again, now also on nets that the repair had not touched (``... layer Metal3 on net apb_prdata[11]``, ``scan_out[1]``). So ``extract_parasitics`` had changed the wires in the database, and extraction now runs in a session of its own.

After the repair the flow's view of setup was +0.075 ns at the slow corner against the 0.1 ns margin, with one endpoint left (``u_frame_packer.beat_data[35]``).

The router's first pass left 2,712 violations, and three more passes brought them to 0. The antenna check then found 10 nets, 31 diodes were added, and the second route ended at 0 violations and 0 antenna violations. The flow's final report (nominal RC) read:

.. list-table::
   :header-rows: 1

   * - Figure, flow's final report
     - Run 12
     - Run 13
   * - setup WNS
     - -1.246 ns
     - -0.070 ns
   * - setup TNS
     - -9.67 ns
     - -0.07 ns
   * - hold WNS
     - +0.030 ns
     - +0.048 ns
   * - slew misses
     - 53
     - 3
   * - capacitance misses
     - 33
     - 4
   * - router violations, antenna violations
     - 0, 0
     - 0, 0
   * - cell area
     - 1,453,071 um2 (58%)
     - 1,453,950 um2 (57.7%)

Not checked on run 13: the full sign-off run, DRC, LVS and the project's own checks, which all ran on run 12 only.

A partial sign-off run (``--only slack,electrical``, with a copy of the configuration that points at the ECO database) read, at the slow corner with its 1.12 times the capacitance:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.62245 ns (at least 0), u_corner_a.hold_valid[0]$_DFF_PN0_/Q
        to u_corner_a.wr_data[1]$_DFF_PN0_/D; 34 of 15893 endpoints miss, by 5.58 ns in all
   fail slew/func/slow_1p08V_125C: 10 pins over; worst u_reorder_mem.g_bank[4].u_sram.u_macro/A_ADDR[7]
        0.7246 ns (at most 0.5952)
   fail capacitance/func/slow_1p08V_125C: 11 pins over; worst u_reorder_mem.g_bank[7].capture[4]$_DFF_P_/Q 350.3 fF

.. list-table::
   :header-rows: 1

   * - Figure, sign-off slow corner
     - Run 12
     - Run 13
   * - setup WNS
     - -1.948 ns
     - -0.622 ns
   * - endpoints missing setup, TNS
     - 75, -38.48 ns
     - 34, -5.58 ns
   * - hold WNS
     - met
     - +0.043 ns
   * - slew misses
     - 98
     - 10 (macro ``A_ADDR`` pins, limit 0.595 ns)
   * - capacitance misses
     - 58
     - 11 (capture register outputs)

The margins of the ECO were too small for the slow corner's extraction at sign-off, and the macro ``A_ADDR`` slew limit and the capture register loads need a repair of their own. A second round with larger margins, and a full sign-off run on the result, are the next work.
