Run 16: the flow with sign-off's capacitance scale
==================================================

Run 16 rebuilds from the floorplan (synthesis of run 12 kept, ``build/flow_b``) with two changes:

- ``flow/layer_rc.tcl`` (``LAYER_PARASITICS_FILE``) gives each corner its own wire estimate: the platform's layer values with capacitance times 1.12 at the slow corner and 0.88 at the fast one, as sign-off extracts them, and 20 ohm a cut on Via1 to Via4 from the technology LEF where the platform takes 2 ohm.
- ``SETUP_SLACK_MARGIN = 0.2`` for the repair after the clock tree and after global routing, since run 12 lost 1.35 ns of setup between global and detailed routing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12
     - Run 16
   * - placed setup WNS, flow's view (ideal clocks)
     - -0.277 ns
     - -0.631 ns (145 endpoints), at the slow corner's scaled estimate
   * - after the tree and its repair, flow's view
     - -0.02 ns
     - 0.00 ns TNS, 1,150 delay cells
   * - global route: overflow; setup after repair, flow's view
     - 0; +0.10 ns
     - 0; met with its 0.2 ns margin
   * - detailed route: violations
     - 0
     - 0 (19 after the first passes)
   * - routed setup WNS and TNS at sign-off's slow scale (ECO session, before repair)
     - -1.95 ns, -38.48 ns
     - -0.71 ns, -3.51 ns
   * - cell area after routing
     - 1,453,071 um2 (58%)
     - 1,451,528 um2 (58%)

The routed layout of run 16 is the base of runs 17 (not reached) and 18. Its own ECO with the slew and load limits of run 17 was stopped in the incremental global route after 35 minutes (6,426 nets to reroute).
