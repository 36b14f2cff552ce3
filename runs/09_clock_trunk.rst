Run 9: first clock trunk
========================

The design review (R10) estimated about 2.5 ns of insertion at the slow corner for a stock tree from the north-centre pin, against the 2.7 ns limit. ``flow/clock_tree.tcl`` (``PRE_CTS_TCL``) therefore builds a trunk of ``sg13g2_buf_16`` before the tree builder runs:

- a root buffer under the ``clk`` pin, which takes every sink off the port net,
- two half buffers at a quarter and three quarters of the core width, 25 um above the upper macro row,
- four quarter taps at the centres of the quarters,
- a memory tap in the middle of the inner channel, fed from the root, for the eight macros' ``A_CLK`` and every register placed in the channel (capture, address and write data registers), so that they hang on one branch as the design review (R7) asks.

The tree builder then gets only the tap nets, the gated nets and ``apb_pclk`` in ``-clk_nets``, with ``-sink_clustering_size 8`` (the kit's fanout limit) and ``-distance_between_buffers 150`` repeated in ``CTS_ARGS``. Timing is repaired in ``flow/clock_tree_repair.tcl`` (``POST_CTS_TCL``) after the SDC is read again with ``::clock_tree_built`` set.

The insertion delay was well within the limit, but the branches were not balanced against each other. Clock arrivals at the slow corner, placement parasitics, functional SDC, one corner loaded:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Count
     - Earliest (ns)
     - Mean (ns)
     - Latest (ns)
   * - macro ``A_CLK``
     - 8
     - 1.233
     - 1.240
     - 1.246
   * - memory tap registers
     - 362
     - 1.562
     - 1.608
     - 1.662
   * - quarter tap registers
     - 4,695
     - 1.836
     - 2.03
     - 2.174
   * - gated registers
     - 2,577
     - 1.990
     - 2.200
     - 2.419

.. code-block:: text

   CLOCK slow clk latency 2.419 skew 1.186

The memory branch is 460 um from the root, against 1,330 um for the quarter taps, so its registers came 0.4 ns early and the macros, on the shallow part of that branch, 0.8 ns early. The tree builder put the clock gates on the shallow macro part of each quarter tap (``CTS-0011 ... for macros has 48 sinks``) and then built three levels below each gate, so that the gated registers came 0.85 ns after their gate.

After repair the flow's own report (both corners loaded, flow SDC) showed a setup TNS of -0.03 ns and every hold path met, with 1,492 delay cells and a cell area of 1,475,281 um2 (58.5%). The skew of 1.19 ns misses the specification's 0.6 ns, so the tree was rebuilt (runs 10 and 11). This database was also routed on the side in ``build/flow_fallback`` as a reserve, and its figures are given in the route record.
