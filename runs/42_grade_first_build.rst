Run 42: the 128 MHz grade's first build, to global route
========================================================

The grade's copy of the RTL (``make grade-128``) was built in a scratch work area at 8 threads with ``flow/config_128.mk`` as it stood after run 39: synthesis at 7,812 ps, and the capture registers placed FIRM at their ``A_DOUT`` pins before global placement (``flow/grade/macro_place.tcl``). Every other setting was the base's. The netlist equals the one that the working checkout's copy gives, apart from the source paths in Yosys's attributes, and its floorplan and placement databases gave the same checksums in both work areas.

Placement
---------

Synthesis at the grade's period gave 24,402 cells (base 24,462) and placement 53% utilization, as the base's. All 256 capture registers stood at their pins:

.. code-block:: text

   Capture registers: 256 placed at their pins

Timed on the placed database with the grade's flow constraints and ideal clocks, the read path into the capture registers came out at +0.523 ns at slow, against -0.368 ns for run 37's placement timed in the same way at 7.8125 ns. The worst endpoints left were reset recovery paths into the frame packer (+0.120 ns). The flow's own placement repair ended at -0.258 ns, against -0.505 ns in run 37 at the base's period.

Global route
------------

The first global route stopped with congestion after four rounds of 30 iterations:

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clk_tap_memory_clk_regs
   Metal2          172387         66943           38.83%             0 /  1 / 13
   Metal3          306771        125712           40.98%             4 /  0 / 107
   Metal4          425926         42042            9.87%             0 /  2 / 17
   Metal5          520448        105047           20.18%             3 /  0 / 59
   Total          1425532        339744           23.83%             7 /  3 / 196
   [ERROR GRT-0116] Global routing finished with congestion.

The 147 gcells over capacity lie in the inner channel and the column gap between banks 1 and 2 (x = 1,800 to 2,000 um) and at the east end of bank 2 (x = 2,200 to 2,300 um), from y = 140 to 300 um. Most of their nets are capture outputs (``cap_data``) of every bank, SRAM write data and the memory branch's clock nets. Cell density in the channel is the base's within ten points in every 200 um strip, so the overflow comes from wiring and not from crowding. With the capture registers at their pins, the long wires of the read data run from each register to the read mux, along the channel, where in the base they ran from the pin.

Routing capacity was then tried on the same clock tree in a scratch copy, in global route alone (``GRT_LAYER_ADJUSTMENTS``, ``flow/global_route_layers.tcl``):

.. list-table::
   :header-rows: 1

   * - Adjustments (Metal2, Metal3, Metal4, Metal5)
     - Iterations
     - Overflow
   * - 0.65, 0.5, 0.15, 0.15 (the base's)
     - 4 x 30, failed
     - 196 (Metal3 107, Metal5 59)
   * - 0.6, 0.4, 0.15, 0.15
     - 2 x 30, failed
     - 38 (Metal5 30, Metal3 7)
   * - 0.6, 0.3, 0.15, 0.05
     - 10
     - 0

The last set routed globally with no overflow, and the stage's repair ended at +0.332 ns (worst ``u_reorder_mem.g_bank[7].capture[8]``, judged with the 0.5 ns setup margin of the repair). It is the grade's setting. Detailed routing was not started on this tree, because the next build changes the tree (run 43).

Not checked
-----------

- The channel's share of the overflow was read from the congestion report, not from a picture of the layout.
- No build with the capture registers left to the placer was made at 7.8125 ns, so the overflow is not shown to come from their placement alone. The base's own global route needed 18 extra iterations at the base's adjustments, so it was close to the limit before.
