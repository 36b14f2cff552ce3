Run 35: the development build of release 1.3
=============================================

The flow ran in the working checkout at 8 threads with the spare cells on the centred grid (x = 173 um + 230 k, y = 80 um + 160 j), from synthesis to GDS, then revision B and metal revision 1 of the base on its database, each followed by ``signoff``. It decided the supply fix of the spares and the final form of the patch. The clean-checkout build of the same flow is run 36.

Spare cells
-----------

.. code-block:: text

   spares: 44 clusters, 660 spare cells, 176 tie cells
   FIGURE spare_pct 2.17        (of 30,477 cells at detailed placement; 1.93% of the 34,226 final cells)
   FIGURE spare_reach_um 225
   ok:   every spare cell lies within 40 um of its grid point
   ok:   no spare input is on a clock net
   ok:   no spare flop is on a scan chain

After detailed placement the 836 spare and tie cells lay 15.9 um from their grid points on average and 52.8 um at most (Manhattan, a tie cell of ``spare_r3_c10``). The placement of the other cells is that of run 32 (30,477 cells at detailed placement in both), and the scan chains are stitched before the spares exist. ``runs/spares.png`` shows the clusters on the placed database.

The base's sign-off failed ``grid`` and so ``ir``:

.. code-block:: text

   FAIL  grid   6 of 7 items passed
         fail pins: 1584 supply pins are on no net of their kind (global_connect ties cells
         that were added late): spare_r3_c14_tielo_3/VDD, spare_r3_c14_tielo_3/VSS, ...

The grid's connection rules are made in the floorplan's session, and a ``global_connect`` in the placement session has none, so the spares' supply pins stayed open. ``flow/spares.tcl`` now joins them to VDD and VSS by name, which left no open supply pin on a copy of the placement. The layout itself did not change: the cells sit on the rails. Every other check of the base passed (setup +0.345 ns, hold +0.033 ns, power 38.54 mW), apart from ``record``, whose recorded figures are release 1.2's.

Base and revision B
-------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 32 (release 1.2)
     - Run 35
   * - global route wire length
     - 3,166,416 um, 0 overflow
     - 3,186,684 um, 0 overflow
   * - delay cells of the repair after the tree
     - 378
     - 351
   * - ECO on the routed base (``flow/eco.tcl``)
     - 16 buffers, 4 hold buffers, 233 nets rerouted
     - 11 buffers, 142 hold buffers, 1,270 nets rerouted
   * - decap cells before detailed routing
     - 12,356 (0.50 nF)
     - 12,455 (0.50 nF)
   * - final report at sign-off's scale, setup / hold
     - +0.247 / +0.008 ns
     - +0.345 / +0.033 ns
   * - standard cells (fill and decap not counted)
     - 33,314
     - 34,226, of which 836 spare and tie cells

Revision B's ECO found its frame stream paths at +0.792 ns of setup and +0.073 ns of hold in its extracted view, changed no cell and rerouted no net.

Metal revision 1
----------------

The patch of the specification (27 spares, one of them a tap buffer) was routed with no violation and no antenna fault in one pass, so the jumper round did not run:

.. code-block:: text

   m1 eco.tcl: 27 spares used, 73 nets touched
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

.. list-table::
   :header-rows: 1

   * - Register
     - Setup at slow, before
     - after
     - Hold at fast, before
     - after
   * - ``header_beat[24]``
     - 2.620
     - 2.052
     - 0.345
     - 0.485
   * - ``header_beat[25]``
     - 1.565
     - 1.491
     - 0.260
     - 0.343
   * - ``header_beat[63]``
     - 0.945
     - 0.818
     - 0.482
     - 0.596
   * - ``rdata_hold[8]``
     - 9.049
     - 8.754
     - 0.387
     - 0.458
   * - ``rdata_hold[9]``
     - 9.246
     - 8.535
     - 0.418
     - 0.578

Slack in ns into each cut register's D, from the flow's final database and its SPEF at sign-off's capacitance scale, before on the base and after on the metal revision (``report_checks`` to the pin in one OpenROAD session with both corners). The flow's final report of the metal revision gave +0.345 ns of setup and +0.030 ns of hold, the base's worst paths, and sign-off +0.345 ns and +0.033 ns.

Its sign-off passed ``frozen`` (10 of 10: base layers, netlist with the spares and the five cut registers excepted, tree, ports, pins, order, outline, TopVia1 and TopMetal1), ``equiv`` against the patched RTL's synthesis, ``slack``, ``electrical``, ``antenna``, ``bench`` and ``coverage``, and failed ``grid`` on the base's open spare supplies, as the base did.

Compared layer by layer with its start (every layer from Metal1 to TopMetal1 under ``[frozen] layers``, ``--only frozen``), the metal revision changed 70 shapes on Metal1 and Via1, 93 on Metal2, 74 and 75 on Via2 and Metal3, 32 on Via3 and Metal4 and 8 on Via4 and Metal5, and none on TopVia1 or TopMetal1. Among the nets on Metal4 is the clock trunk ``clk_tap_2_clk``, which the router moved beside a new wire without changing the tree's cells or sinks. Holding Metal4 and Metal5 needs the route of the changed nets with every other net fixed, which has not been tried.
