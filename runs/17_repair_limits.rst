Run 17: slew and load limits for the repair (not adopted)
=========================================================

Run 15's worst setup path and its macro ``A_ADDR`` slew misses ran through 0.9 to 1.5 ns slews on small drivers of long nets, under the Liberty's 2.5 ns. Run 17 added ``set_max_transition 0.75`` and ``set_max_capacitance 0.25`` to the flow SDC, for the flow's repair only (sign-off reads the mode SDCs), and ran ``make signoff`` from a clean clone at a85c1d0 to 4798503.

.. code-block:: text

   3_4 repair_design:   24000 nets ... +3.7% area, 4,673 buffers inserted
   3_5 placed setup:    final WNS +0.010 ns, 0 endpoints   (run 16: -0.631 ns, 145)
   4_1 tree repair:     tns max 0.00, 1,155 delay cells
   5_1 global route:
   Metal3          306771        136325           44.44%             2 /  0 / 41
   Metal4          425926         45467           10.67%             0 /  1 /  6
   Metal5          520448        105205           20.21%             3 /  0 / 44
   Total          1425532        358204           25.13%             5 /  1 / 91
   [ERROR GRT-0116] Global routing finished with congestion.

The 68 congested tiles of the report lie in the inner channel between the macro rows, in two groups at x = 1,404 to 1,497 um and 1,786 to 1,829 um, y = 180 to 295 um, among the capture, read data and drain nets and the new buffers there. Placement timing was met, but the layout did not route, so the limits went out of the flow SDC again (73bd428). Loosened limits, or limits kept out of the channel, were not tried.
