Run 22: timing-driven global placement (not adopted)
====================================================

``GPL_TIMING_DRIVEN = 0`` carried a reason taken from other flows, so we measured it on this design. Run 22 is run 21's commit (3aba095, the header register, the repair margins and the frozen outline) with ``GPL_TIMING_DRIVEN=1`` on make's command line, in a clone of its own at 6 threads, judged at placement and at global route. Everything else is the same.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 21 (wirelength-driven)
     - Run 22 (timing-driven)
   * - global placement, setup (flow's view)
     - -440 ns (before any repair)
     - +0.261 ns
   * - detailed placement, setup
     - +0.176 ns
     - +0.566 ns
   * - clock tree, setup after its repair
     - -0.489 ns
     - +0.117 ns
   * - first global route, overflow
     - 0
     - 7 (Metal3 2, Metal5 5)
   * - cells after the tree
     - 35,641
     - 35,230

The first global route of run 22 stopped the flow:

.. code-block:: text

   Metal3          306771        132443           43.17%             1 /  0 /  2
   Metal5          520448        102112           19.62%             1 /  0 /  5
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

All seven overflowing gcells lie in the inner channel between x 1,400 and 1,700 um, y 200 to 250 um. The nets through them include the capture data, the macros' write data and row address, the memory branch of the clock tree and four bits of the new header register (``u_frame_packer.header_beat``), whose flops the timing-driven placer spread along the channel between x 700 and 2,200 um.

Timing-driven placement helps setup by about 0.4 ns at placement, but it fills the inner channel that the floorplan keeps for the capture registers and the macro pins' delay cells, and the block then does not route. It stays off; the flow's setting carries this run as its reason. Not run on run 22: repair at global route, detailed routing and sign-off.
