Run 21: header register, repair margins and frozen outline (to global route)
=============================================================================

Run 19's failing setup paths (``u_read_issue.mark_header`` and ``mark_buffer`` to ``u_frame_packer.beat_data[5]``, ``[6]`` and ``[33]``) ran from the read issue at x 1,970 um west to the header mux beside ``u_regs.user`` at x 824 um, and back east to the beat register at x 2,820 um, through an ``a21oi_1`` and an ``a22oi_1`` at 1.38 ns of slew:

.. code-block:: text

   2.1118 ^ u_read_issue.mark_header$_DFF_P_/CLK (sg13g2_sdfrbpq_1)      (memory tap, x 1970)
   3.4424 ^ fanout5564/X (sg13g2_buf_2)                                   (x 1205)
   6.7933 ^ _28279_/Y (sg13g2_a21oi_1)       1.3791 slew                  (x 824, beside u_regs.user[5])
   8.5219 v _28282_/Y (sg13g2_a22oi_1)       1.3841 slew                  (x 1186)
   9.4351 v u_frame_packer.beat_data[5]$_DFF_P_/D                         (x 2820)
           -0.1690 slack (VIOLATED)

Commit bb8bac6 registers the header beat one cycle ahead, from the first marker stage, so that no mark selects header fields in the cycle in which the beat register loads; latency, credits and FIFO depth are unchanged. Commit af15f3b adds slew and load margins (20% and 25%) for repair_design at placement and global route, and a setup margin of 0.5 ns at the tree and global route (run 19 read +0.338 ns at global route and -0.169 ns at sign-off). Run 21 is commit 3aba095 in a clone of its own at 6 threads, to global route.

.. list-table::
   :header-rows: 1

   * - Figure (flow's view)
     - Run 19
     - Run 21
   * - detailed placement, setup
     - -0.135 ns
     - +0.176 ns
   * - global route, setup
     - +0.338 ns
     - +0.493 ns
   * - global route, hold
     - 
     - +0.025 ns
   * - global route, overflow
     - 0
     - 0
   * - global route, load misses / slew misses
     - 
     - 0 / 6
   * - inner channel usage, Metal2 to Metal5
     - 13.4%, 35.8%, 7.9%, 56.6%
     - 13.7%, 35.2%, 8.6%, 57.0%

The channel usage is the share of tracks through the channel's gcell edges that the router's guides cross (``make channel-usage``), so the header register and the margins left the channel as loaded as before. The six slew misses at global route were all macro address pins:

.. code-block:: text

   u_reorder_mem.g_bank[7].u_sram.u_macro/A_ADDR[6]    0.60    0.66   -0.07 (VIOLATED)
   u_reorder_mem.g_bank[3].u_sram.u_macro/A_ADDR[6]    0.60    0.64   -0.04 (VIOLATED)
   u_reorder_mem.g_bank[7].u_sram.u_macro/A_ADDR[5]    0.60    0.61   -0.02 (VIOLATED)

Each pin sits behind its bank's address select, an ``sg13g2_o21ai_1``, which has no stronger size in the library, and the select's input is the read address tree at about 1.1 ns of slew (``fanout5100``, an ``sg13g2_buf_2`` with 307 fF and eight loads). That tree is within the standard cells' own limit, and the select's net to the pin is short, so repair_design, which resizes a driver or buffers a long wire, leaves both even with a margin. Commit 0ef71e1 therefore gives each of the 72 address pins a buffer beside it at placement (``flow/place_repair.tcl``).

Run 21's detailed routing was stopped at 40% once run 23, a clean checkout of the later commit, had passed it; no routed figure is taken from it.
