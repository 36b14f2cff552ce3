Run 39: the released base timed at the 128 MHz grade's period
=============================================================

Run 37's routed base (release 1.3) was timed with the grade's constraints (``constraints/goulburn_fmt_128_func.sdc``, ``clk`` at 7.8125 ns) and with its own, on sign-off's layout database and parasitics, one OpenROAD session for each corner and constraint set. No flow stage ran. Every endpoint within 1.5 ns of failing at slow (2.0 ns with the base's period) and within 0.6 ns at fast was listed and grouped by the register or pin that it ends on.

Setup at slow
-------------

.. list-table::
   :header-rows: 1

   * - Path group (endpoint)
     - Worst at 8.3333 ns
     - Worst at 7.8125 ns
     - Failing at 7.8125 ns
   * - bank read data into the capture registers (``u_reorder_mem.g_bank[*].capture``)
     - +0.345
     - -0.176
     - 14 (banks 1 and 5)
   * - corner-turn inputs (``u_corner_*``)
     - +0.467
     - -0.053
     - 1 (``u_corner_a.word_done``)
   * - frame packer beats (``beat_data``, from ``u_read_issue.mark_pair``)
     - +0.538
     - +0.017
     - 0
   * - header select (``header_beat``, from ``u_read_issue.next_index``)
     - +0.641
     - +0.120
     - 0
   * - crossbar (``u_crossbar_*.slot_sample``)
     - +0.982
     - +0.461
     - 0
   * - epoch control
     - +1.164
     - +0.644
     - 0
   * - read issue loop (``u_read_issue``, macro inputs ``A_MEN``, ``A_ADDR``)
     - +1.372
     - +0.852 (``A_MEN`` +1.242)
     - 0

Every group moves by the 0.521 ns of the shorter period, since nothing else changed. The grade's sign-off would fail on 15 endpoints, with a worst slack of -0.176 ns and a total of -0.786 ns. Hold at fast is the base's (+0.034 ns at ``scan_in[2]`` into ``desc_sequence[23]``), and no hold endpoint fails.

The worst path runs from bank 5's ``A_CLK`` (2.119 ns) through the macro's read (6.811 ns at slow) and four wire buffers (0.588 ns) into ``capture[8]``:

.. code-block:: text

   6.811    8.930 ^ u_reorder_mem.g_bank[5].u_sram.u_macro/A_DOUT[8] (RM_IHPSG13_1P_512x32_c2_bm_bist)
   0.154    9.086 ^ wire5315/X (sg13g2_buf_8)
   0.135    9.230 ^ wire5314/X (sg13g2_buf_16)
   0.126    9.368 ^ wire5313/X (sg13g2_buf_16)
   0.124    9.505 ^ wire5312/X (sg13g2_buf_16)
            9.518   data arrival time
            9.343   data required time
           -0.176   slack (VIOLATED)

The placer pulls the capture registers along the channel towards the read mux. Measured from each ``A_DOUT`` pin to its register on the final database, the median is 47 um, the 90th percentile 494 um and the longest 930 um. At 7.8125 ns the read leaves 1.0 ns after the macro's clock-to-output at slow, so the wire alone fails the path.

Decisions
---------

- Bank read data: the capture registers are placed at their pins, in the two rows next to each macro's edge, before global placement (``flow/grade/macro_place.tcl``). This is the only group that fails by more than what the grade's own synthesis and repair at its period can be expected to gain.
- Corner turn, frame packer and header select: these are logic paths with no floorplan cause. They are left to synthesis at 7.8125 ns and to the flow's repair at the grade's period.
- Read issue loop: it keeps 0.85 ns, and the macros' input pins 1.2 ns, so the single-cycle loop needs no change.
- The macros' clock: on the worst path, with the late derate on the launch and the early derate on the capture, ``A_CLK`` of bank 5 rises at 2.119 ns and the register's clock at 1.993 ns. Without derates the capture registers of all banks clock at 2.16 to 2.39 ns (mean 2.27 ns) and the macros at 2.12 to 2.16 ns, so the macros already lead. The memory branch reaches ``A_CLK`` through five balance buffers. It is not changed for the grade, because the macros count in the skew target, which the balance holds.
