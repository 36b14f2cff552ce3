Run 10: memory stages, gate taps and leaf balancing
===================================================

Run 9 left the memory branch 0.4 ns early and the gated registers up to 0.25 ns late. We made three changes:

- The memory branch gets ``CLOCK_MEMORY_STAGES`` (6) extra ``sg13g2_buf_16`` between the root and its tap, so that its registers arrive with the quarters. The macros stay on the shallow part of that branch and arrive ahead of their capture registers.
- Each quarter got a second tap for its clock gates alone, so that the gates no longer sat in the tree of the quarter's registers.
- ``flow/clock_balance.tcl`` runs first in the clock tree repair. Every leaf whose sinks arrive more than ``CLOCK_SPREAD`` before the latest sink of its clock gets one ``sg13g2_buf_4`` ahead of its driver, round by round.

.. code-block:: text

   Clock balance: round 0, clk latest 2.376 ns, 169 leaves delayed
   Clock balance: round 1, clk latest 2.376 ns, 46 leaves delayed
   Clock balance: round 2, clk latest 2.376 ns, 2 leaves delayed
   Clock balance: 217 buffers

The skew came down to 0.45 ns at the slow corner, but the gate taps clocked the gates at 1.25 to 1.59 ns, 0.5 ns ahead of the registers that drive their enables. In the flow's repair session (both corners loaded, flow SDC) the enables then missed setup and repair could not recover them:

.. code-block:: text

   u_corner_b.g_channel[1].u_hold_gate.u_cell/GATE (sg13g2_slgcp_1)    9.16    9.60   -0.44 (VIOLATED)
   u_regs.g_channel[4].u_thresh_b_gate.u_cell/GATE (sg13g2_slgcp_1)    8.84    9.27   -0.43 (VIOLATED)

A later session with the slow corner alone and the functional SDC read the same database at +0.006 ns. We did not find out why the two sessions differ on the gate enables. The flow repairs against its own view, so run 11 puts the gates back on the quarter taps.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner, placement parasitics)
     - Run 9
     - Run 10
   * - clk insertion (latest sink)
     - 2.419 ns
     - 2.376 ns
   * - clk skew
     - 1.186 ns
     - 0.449 ns
   * - macro ``A_CLK`` against the memory tap registers
     - 0.37 ns early
     - 0.22 ns early
   * - setup WNS in the flow's repair session
     - -0.01 ns
     - -0.44 ns
   * - setup TNS in the flow's repair session
     - -0.03 ns
     - -3.43 ns
   * - delay cells from hold repair
     - 1,492
     - 1,468
   * - cell area after repair
     - 1,475,281 um2 (58.5%)
     - 1,478,135 um2 (58.7%)
