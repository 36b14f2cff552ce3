Run 11: gated branches of two levels
====================================

Run 10 showed that the clock gates must stay close in arrival to the registers that drive their enables, and run 9 that the tree builder's three levels below each gate make the gated registers late. We put the gates back on the quarter taps and build every gated branch in ``flow/clock_tree.tcl`` before the tree builder runs:

- an ``sg13g2_buf_16`` at the gate, because ``sg13g2_slgcp_1`` alone drove six leaf buffers with 1.21 ns of slew (0.88 ns through the gate and 0.68 ns through the leaf in a trial),
- an ``sg13g2_buf_8`` for every group of at most 8 registers, taken in order of x, at the group's centroid.

The gated nets are no longer in ``-clk_nets``, so the tree builder leaves them as they are (335 leaf buffers for 100 gates). ``CLOCK_SPREAD`` went from 0.45 to 0.5 ns, so that the balancing keeps more of the macros' lead over their capture registers.

.. code-block:: text

   Clock trunk: 335 buffers below the clock gates
   Clock trunk: 6 nets left to the tree builder
   Clock balance: round 0, clk latest 2.322 ns, 4 leaves delayed
   Clock balance: 4 buffers
   [INFO RSZ-0032] Inserted 1171 hold buffers.

Clock arrivals after the tree, placement parasitics, functional SDC, one corner loaded at a time:

.. list-table::
   :header-rows: 1

   * - Corner
     - clk insertion
     - clk skew
     - apb_pclk insertion
     - apb_pclk skew
     - macros against memory tap registers
   * - slow
     - 2.322 ns
     - 0.471 ns
     - 0.885 ns
     - 0.074 ns
     - 0.22 ns early
   * - typical
     - 1.731 ns
     - 0.380 ns
     - 0.623 ns
     - 0.064 ns
     - 0.15 ns early
   * - fast
     - 1.374 ns
     - 0.357 ns
     - 0.475 ns
     - 0.058 ns
     - 0.10 ns early

.. list-table::
   :header-rows: 1

   * - Figure after the clock tree repair
     - Run 9
     - Run 10
     - Run 11
   * - clk skew, slow corner
     - 1.186 ns
     - 0.449 ns
     - 0.471 ns
   * - setup WNS, slow, functional SDC alone
     - +0.008 ns
     - +0.006 ns
     - -0.020 ns
   * - hold WNS, slow / fast, functional SDC alone
     - +0.149 ns / not read
     - +0.066 ns / not read
     - +0.062 ns / +0.050 ns
   * - setup WNS in the flow's repair session
     - -0.01 ns
     - -0.44 ns
     - -0.02 ns
   * - delay cells
     - 1,492
     - 1,468
     - 1,171
   * - cell area
     - 1,475,281 um2 (58.5%)
     - 1,478,135 um2 (58.7%)
     - 1,451,481 um2 (57.6%)

The worst setup path of run 11 is ``u_corner_a.wr_data[1]`` at -0.02 ns. The four-state check passed on the netlist of this database (``FIGURE four_state_unknown_samples 0``). Run 11 went on to routing.
