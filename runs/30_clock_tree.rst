Run 30: clock trees on run 29's placement
=========================================

Release 1.1 spent 35.7 of its 74.8 mW in the clock network (sign-off's power check, typical corner, sustained workload). The 1,180 leaf and branch buffers of the tree builder were all ``sg13g2_buf_16`` and took 30.1 mW, and 488 dummy loads took 2.2 mW.

Cause
-----

``clock_tree_synthesis`` picks its buffers itself unless it is told. It derates each buffer's load limit to 1% (its default ``-sink_buffer_max_cap_derate`` of 0.01) and takes the first buffer whose derated limit covers the estimated load. A leaf of 8 flops (about 25 fF of clock pins and 20 fF of wire) needs 45 fF, and only ``sg13g2_buf_16`` (4.8 pF, derated to 48 fF) covers it, so every leaf and every branch was ``sg13g2_buf_16``:

.. code-block:: text

   [INFO CTS-0050] Root buffer is sg13g2_buf_16.
   [INFO CTS-0051] Sink buffer is sg13g2_buf_16.
   [INFO CTS-0049] Characterization buffer is sg13g2_buf_16.

An ``sg13g2_buf_16`` takes about 17 uW of internal power at 120 MHz and loads its driver with 17 fF, against 4 uW and 3.7 fF for an ``sg13g2_buf_4``. The dummy loads balance the builder's branches, whose ends carry different numbers of sinks.

Trees tried
-----------

Each tree was built in a session of its own on run 29's placed database (``3_place.odb`` of the clean build at e7e9664): ``flow/clock_tree.tcl``, the tree builder with the resulting ``CTS_ARGS``, and ``flow/clock_balance.tcl``, without the timing repair that follows in the flow. Power is ``flow/power_report.tcl`` (``make power-report``) at the typical corner with placement estimates and run 29's sustained activity matched by name. The clock tree's own cells are left to the clock's rate, since their names differ between trees. Insertion and spread are the latest ``clk`` arrival at a register and its spread over all registers, at the slow corner on the placement estimate. Run 29's routed spread came out at 0.504 ns for 0.35 ns here, and its insertion 0.17 ns below the estimate.

.. list-table::
   :header-rows: 1

   * - Tree
     - Leaves
     - Branches
     - Dummy loads
     - Balance buffers
     - Insertion, spread (ns)
     - Clock, total (mW)
   * - release 1.1 (run 29's ``4_cts.odb``)
     - 846 buf_16
     - 330 buf_16
     - 488
     - 449 buf_4
     - 2.446, 0.35
     - 35.8, 74.9
   * - leaves buf_4, branches buf_8, roots buf_16, no dummy loads, memory branch 5 stages
     - 846 buf_4
     - 160 buf_16, 170 buf_8
     - 0
     - 471 buf_4
     - 2.510, 0.351
     - 18.1, 56.3
   * - as above, gates moved to their flops, gate clusters within 150 um, memory branch 4 stages, balance by buf_2
     - 847 buf_4
     - 156 buf_16, 178 buf_8
     - 0
     - 281 buf_2
     - 2.434, 0.351
     - 16.9, 55.2
   * - as above, roots buf_8 (the chosen tree)
     - 847 buf_4
     - 334 buf_8
     - 0
     - 177 buf_2
     - 2.439, 0.354
     - 15.1, 53.4

The flow's estimate of release 1.1's tree (74.9 mW) is within 0.1 mW of sign-off's figure on the routed layout (74.81 mW). Hold buffers were not counted here, since the probes stop before the repair. Offering only ``sg13g2_buf_4`` and ``sg13g2_buf_8`` in the buffer list changed nothing: the 156 remaining ``sg13g2_buf_16`` were the builder's ``-root_buf``, used at the deepest branch levels.

Balancing
---------

The first tree with small leaves (memory branch 6 stages) did not converge. Its balancer added 7,149 buffers in 12 rounds while the latest arrival rose from 2.614 to 3.274 ns, 0.1 ns every second round:

.. code-block:: text

   Clock balance: round 0, clk latest 2.614 ns, 1027 leaves delayed
   Clock balance: round 3, clk latest 2.762 ns, 1009 leaves delayed
   Clock balance: round 11, clk latest 3.274 ns, 1067 leaves delayed

The clock gates' own clock pins were counted as sinks. A gate's flops arrive about 0.5 ns after it, so a gate never came within the spread of the latest sink, and delaying it delayed its flops, which then set a new latest arrival. A driver that fed both sinks and other buffers was also delayed with everything below it. The balancer now leaves the gates' pins out, delays a net ahead of its driver only when the net drives sinks alone, and otherwise moves the early sinks to a buffer of their own.

The latest sinks of the new tree were the corner-turn hold words, whose 43 flops span up to 1 mm in x. The placer had left each gate at one end of its span, 400 to 500 um from the middle, and the builder clustered gates up to 833 um apart, so one gated leaf arrived at 2.70 ns. Each gate now moves to the middle of its flops' span before the tree is built, and the gates are clustered within 150 um (``CTS_MACRO_DIAMETER``), which took the latest arrival from 2.703 to 2.434 ns.

Not checked here
----------------

- Routed insertion and skew, slew at the clock pins, hold buffers and timing: these follow from the flow run on the new RTL (run 31).
- The probes ran on release 1.1's netlist, without the register clock gates of commit a1c3878.
