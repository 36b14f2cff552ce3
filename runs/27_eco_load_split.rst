Run 27: the ECO's load split, on run 26's routed database
==========================================================

Cause of run 26's two load misses
---------------------------------

Run 26 ended with two pins over their load limit at the slow corner, both already over in the ECO's own report on the extracted view before its repair:

.. code-block:: text

   max capacitance (5_4_eco_1.log of run 26, before the repair)
   hold8321/X                              0.30    0.31   -0.01 (VIOLATED)
   u_reorder_mem.g_bank[5].u_sram.u_macro/A_DOUT[20]    0.06    0.07   -0.00 (VIOLATED)

A session on run 26's final database with sign-off's slow parasitics showed the two nets:

- ``hold8321`` is an ``sg13g2_dlygate4sd3_1`` that the flow's hold repair put after ``u_reorder_mem.write_a_row[2]``. It drives four ``nand2`` address gates at x 1,154 to 1,622 um from x 1,832 um: 295 fF of wire, 306 fF in all, for a limit of 300 fF. The delay cell has no larger size, so resizing cannot mend it.
- ``A_DOUT[20]`` of bank 5 leaves the macro's top edge at (1,691, 203) um and runs to its capture register at (1,906, 229) um: 63 fF of wire, 65.3 fF in all, for the macro's 64 fF. The path has 0.984 ns of setup slack.

``repair_design`` in the ECO judges every net by its own placement estimate and not by the extracted files that the stage reads first, so a net that is over only in extraction is left as it is. Four other drivers (``_27980_``, ``_28318_``, ``_28329_``, ``_32301_``, 330 fF each) were over by more and were buffered by it in run 26.

Change (commit 585cf72)
-----------------------

``flow/eco.tcl`` now gives each driver pin that is over its load limit on the extracted view, before any repair, an ``sg13g2_buf_4`` beside the pin (``insert_buffer``) that takes all of its loads. The driver then sees a short wire and the buffer the long one. Nets that the ECO does not touch keep their extracted parasitics at sign-off, so the extracted view is the one that judges them.

Run
---

The ECO, the finishing steps, GDS and a full ``signoff run`` ran on a copy of run 26's work area, from its routed database before the ECO (``5_2_route_before_eco.odb``), at 8 threads, with the checkout of b7c272b and the new ``flow/eco.tcl``. Stages before the ECO were not run again.

.. code-block:: text

   ECO load split: _27980_/Y -> eco_load_split8382 (sg13g2_buf_4)
   ECO load split: _28318_/Y -> eco_load_split8383 (sg13g2_buf_4)
   ECO load split: _28329_/Y -> eco_load_split8384 (sg13g2_buf_4)
   ECO load split: _32301_/Y -> eco_load_split8385 (sg13g2_buf_4)
   ECO load split: hold8321/X -> eco_load_split8386 (sg13g2_buf_4)
   ECO load split: u_reorder_mem.g_bank[5].u_sram.u_macro/A_DOUT[20] -> eco_load_split8387 (sg13g2_buf_4)
   ECO load split: 6 pins

The repair that follows inserted 21 buffers in 34 nets and resized 2 cells (run 26: 21 in 36, 6 resized), the setup repair resized 3, the hold repair inserted 7 hold buffers, and 200 nets were rerouted (192). The final report read +0.58 ns of setup.

.. code-block:: text

   FAIL  electrical   19 of 21 items passed
           fail pending/capacitance/func/slow_1p08V_125C: nothing fails under the pending row ...: remove the row
           fail pending/capacitance/shift/slow_1p08V_125C: nothing fails under the pending row ...: remove the row
   PASS  slack        39 of 39 items passed
   SIGNOFF FAIL goulburn_fmt (not signed off): 28 passed; failed: electrical; not applicable: lock, frozen, rebuilt, levels, faults

No pin is over its load or slew limit at any corner; electrical failed only on run 26's pending rows, which the copy still held. Setup is met everywhere, the worst +0.075 ns at func slow (``u_read_issue.mark_pair`` to ``u_frame_packer.beat_data[10]``, through an ``a221oi_1`` at a 2.0 ns slew), 0.155 ns less than run 26's +0.229 ns; hold +0.051 ns (fast). Cells placed: 36,988 (36,992). The lock check was not applicable because the copy did not lie beside the specification's lock folder.

Decided: the load split stays in the flow, and the pending rows go (commit 585cf72); run 28 builds the whole design again from a clean checkout of that commit.
