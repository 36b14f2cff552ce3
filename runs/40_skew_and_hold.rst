Run 40: clock skew and hold buffers of release 1.3
==================================================

Release 1.3 raised the ``clk`` skew at slow from 0.499 ns (run 33) to 0.593 ns (runs 36 and 37) against the 0.6 ns limit, and its routed ECO (``flow/eco.tcl``) inserted 142 hold buffers and rerouted 1,270 nets, against 4 and 233. No flow stage was changed for this run. We compared the databases of run 33 (clean build of 9896886, release 1.2) and run 37 (clean build of a322fe8, release 1.3), both made at 8 threads, stage by stage: per-sink clock arrival at slow on the clock check's own extraction of ``6_final.odb`` (the SPEF that ``make check-clock-tree`` wrote, so the figures equal the check's), the placement estimate of ``4_cts.odb`` with the flow's slow wire values, tree cell places and routed lengths by layer, and the hold paths at fast on the ECO's input (``5_2_route_before_eco.odb`` with its ``5_4_eco_fast.spef``, flow constraints). The clock tree stage was also run again on each release's ``3_place.odb`` in a scratch work area at 3 threads. It gave the figures of runs 33 and 37 (681 and 664 balance buffers, 378 and 351 delay cells), so the thread count does not change this stage.

Cause of the skew
-----------------

The spares are the only difference up to global placement: the 25,255 cells of global placement sit at the same points in both releases, and the 836 spare and tie cells are the only added cells. Detailed placement then legalizes the spares with the rest and moved 16,177 of the 30,485 other cells (13,324 by more than 1 um, 2.75 um on average, 39.8 um at most). Of the 7,704 clock sinks, 1,508 moved by more than 1 um.

The tree builder does not tolerate that. Of the 53 leaves below the memory tap (``clk_tap_memory``, the capture, write data and address registers and the read issue logic in the inner channel), only 5 kept their sinks, and the branch came out two levels deeper:

.. code-block:: text

   run 33  [INFO CTS-0098] Clock net "clk_tap_memory_clk_regs"
           [INFO CTS-0101]  Average sink wire length 698.83 um
           [INFO CTS-0102]  Path depth 4 - 5
   run 37  [INFO CTS-0101]  Average sink wire length 1025.31 um
           [INFO CTS-0102]  Path depth 6 - 7

On run 37's latest sink the path turns west to ``clkbuf_1_0_2`` at x = 1,404 um and back east to ``clkbuf_leaf_44`` at x = 1,826 um, whose 8 sinks span 429 um (488 um of wire on an ``sg13g2_buf_4``). On the placement estimate the branch's latest sink rose from 2.287 to 2.451 ns. The balancer left it alone, because the estimate's latest sink was a gated flop of tap 0 at 2.550 ns, and it had given the memory branch's sinks 1.97 balance buffers on average in run 33 and 0.10 in run 37.

Routed, the estimate is 0.20 to 0.34 ns pessimistic for the quarters and only 0.04 ns for the memory branch. The difference is in the trunk. Its wires run 67% on Metal5 (the root 89%, the halves 63 and 92%), while the estimate times every clock wire with the flow's single clock resistance (2.49 ohm/um, about 3.6 times Metal5's). The memory branch takes its delay from four stacked buffers and a Metal4 drop, and the leaves in the channel run 69 to 75% on Metal3. So the memory branch, placed inside the balance window on the estimate, became the latest sink of the routed tree (the project's check, slow, func):

.. code-block:: text

   run 33  clk_slow_func: 7704 sinks, latest 2.342 ns at u_epoch_ctrl.desc_seconds[3]$_DFFE_PN0P_/CLK, earliest 1.843 ns at u_input_b.beat_data[48]$_DFF_PN0_/CLK
   run 37  clk_slow_func: 7704 sinks, latest 2.425 ns at u_read_issue.channel[3]$_DFFE_PN0P_/CLK, earliest 1.832 ns at u_input_a.pin_data_q[0]$_DFF_PN0_/CLK

The routed trunk moved as well. The root net, the west half and ``clk_tap_1_clk`` were routed differently (``clk_tap_1_clk`` on 117 um of Metal4 in run 33 and 112 um of Metal2 in run 37), and the tap outputs arrive 68 and 79 ps earlier at taps 0 and 1 and 16 and 17 ps later at taps 2 and 3. The change per sink, run 37 less run 33 (slow, routed):

.. list-table::
   :header-rows: 1

   * - Branch
     - Sinks
     - Mean change
     - Range
   * - tap 0 (gated and plain)
     - 2,614
     - -0.082 ns
     - -0.221 to +0.049 ns
   * - tap 1
     - 1,592
     - -0.084 ns
     - -0.161 to +0.058 ns
   * - tap 2
     - 2,303
     - +0.038 ns
     - -0.053 to +0.188 ns
   * - tap 3
     - 786
     - +0.062 ns
     - -0.069 to +0.142 ns
   * - memory tap (401 registers, 8 macros)
     - 409
     - +0.095 ns
     - -0.033 to +0.260 ns

The skew therefore sits on the plain leaves of the memory branch (the read issue's credit and channel registers and the capture registers of banks 2 and 5) against plain leaves of tap 0 (the input registers of stream A). Neither end is a gated branch or a macro. The macros' ``A_CLK`` arrive at 2.144 to 2.190 ns, ahead of their capture registers (2.187 to 2.421 ns), which is why the worst read path gained margin (+0.247 to +0.345 ns at slow). Sign-off's own clock figures moved the same way: skew 0.471 to 0.565 ns and the worst clock pin slew at typical from 123.8 to 135.7 ps (limit 150), now at ``u_read_issue.channel[3]``, the wide leaf above.

The spare cells did not take places that the tree wanted. After the tree builder, legalization moved the 1,548 tree cells by 4.1 um on average. Those wanted within 10 um of a spare moved 3.6 um on average, and those more than 40 um away 4.2 um. With the 836 spare and tie cells deleted from run 37's placement before the tree was built, the tree builder built the same trees (memory branch depth 6 to 7 and 1,025 um of average sink wire) and the balancer 663 buffers instead of 664. The spares act only through the placement change that they cause.

Hold buffers
------------

At fast on the ECO's input, 8 endpoints were under the ECO's +0.05 ns hold margin in run 33 and 172 in run 37 (worst +0.005 and -0.010 ns). 163 of the 172 run from a flop below a tap 1 clock gate to a flop below a tap 2 gate, in the corner turns at the boundary between quarters 1 and 2 (x = 1,783 um). 110 of them are the copy from a shift word into its hold word in stream A channels 2, 8 and 12, whose sample gate hangs on tap 1 and hold gate on tap 2 in both releases. The other 53 link words of neighbouring channels, mostly along the scan chains. These paths have almost no logic, so they live on the clock difference between the two taps, which turned with the trunk's change: for channel 12, shift words 2.048 and hold words 2.188 ns at slow in run 33, 1.938 and 2.199 ns in run 37.

.. code-block:: text

   u_corner_a.g_channel[12].hold_word[1]$_DFF_PN0_/SCD   from g_channel[12].shift[1]   -0.010 ns
   u_corner_a.g_channel[12].hold_word[1]$_DFF_PN0_/D     from g_channel[12].shift[1]   -0.008 ns
   u_corner_a.g_channel[8].hold_word[0]$_DFF_PN0_/SCD    from g_channel[8].shift[0]    -0.007 ns

Of the 142 ECO hold buffers (all ``sg13g2_dlygate4sd3_1``), 123 drive ``u_corner_a`` and 7 ``u_corner_b``, 132 stand in the north band and 2 in the inner channel, and 84 lie between x = 1,500 and 2,100 um. They end on 75 D pins, which are functional paths (the hold word copy), and on 59 SCD pins, which count only in shift, where the chains run from each shift bit into its hold bit. The other 8 feed further hold buffers. The detailed placement after the repair moved neighbours out of their way, and the ECO reroutes every net of a moved cell, hence the 1,270 nets. The sign-off's worst hold path (``scan_in[2]`` into ``desc_sequence[23]``, +0.034 ns at fast) is an input port path and was +0.008 ns in run 33.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 33 (release 1.2)
     - Run 37 (release 1.3)
   * - ``clk`` skew at slow, project's check
     - 0.499 ns
     - 0.593 ns
   * - latest, earliest sink at slow
     - 2.342 (tap 0, gated), 1.843 ns (tap 3)
     - 2.425 (memory branch), 1.832 ns (tap 0)
   * - latest sink and spread on the placement estimate
     - 2.537, 0.356 ns
     - 2.550, 0.419 ns
   * - memory branch registers, latest on the estimate and routed
     - 2.287, 2.266 ns
     - 2.451, 2.425 ns
   * - routed less estimated arrival, quarters and memory branch
     - -0.205 to -0.322, -0.048 ns
     - -0.216 to -0.337, -0.036 ns
   * - tap 1 and tap 2 outputs, routed
     - 0.882, 0.849 ns
     - 0.803, 0.865 ns
   * - balance buffers, delay cells after the tree
     - 681, 378
     - 664, 351
   * - hold endpoints under +0.05 ns at fast before the ECO
     - 8
     - 172
   * - ECO hold buffers, nets rerouted
     - 4, 233
     - 142, 1,270
   * - worst read path at slow (sign-off)
     - +0.247 ns
     - +0.345 ns

For the 128 MHz grade
---------------------

The grade has the same floorplan and spare plan and will place differently, so the tree must not depend on the details of a placement. We would make these changes:

- Build the memory branch in ``flow/clock_tree.tcl``, as the gated branches are, and leave only the quarters to the tree builder. A spine of ``sg13g2_buf_8`` along the middle of the inner channel, leaves of at most 8 registers grouped along x (the ``gated_level`` procedure), and the macros on a branch of their own with a fixed number of stages. The channel is a strip of 1,850 x 50 um, on which the builder's H-tree changed almost every leaf after a shift of about 1 um and made leaves up to 477 um wide. The macros' lead over their capture registers is then set by the stage count and written down, which the grade's read path needs at 7.8125 ns.
- Time the balance on the layers the clock is routed on. Route the clock on Metal4 and Metal5 (``set_routing_layers -clock Metal4-Metal5`` beside the signal layers in ``flow/global_route_layers.tcl``) and give the estimate the same layers (``set_wire_rc -clock -layers {Metal4 Metal5}`` in ``flow/layer_rc.tcl``). The quarters and the memory branch are then estimated alike, and the trunk's route can no longer move between Metal2 and Metal4 from one placement to the next. A smaller ``CLOCK_SPREAD`` alone does not help, because the balancer only raises leaves towards an estimated latest sink that routing moves by 0.2 to 0.3 ns. Whether Metal4 in the channel and Metal5 among the grid straps leave room for it has not been tried.
- Put the gates of one corner-turn channel on one tap. A gate now takes the tap of its own x, so channels 2, 8 and 12 of stream A have their shift words on tap 1 and their hold words on tap 2. Taking the tap from the channel's flops together keeps the one-cycle copy, and its scan path, on one branch, which covers 110 of the 163 paths above. The other 53 cross between channels and depend on the difference between taps 1 and 2, which a trunk on fixed layers holds (inferred, not built).
- Keep the spare plan. Removing the spares from a placement gave the same tree, and they displaced no tree cell more than others. The grid row at y = 240 um does put 8 clusters (152 cells) in the inner channel, which was not shown to matter here.

Release 1.3
-----------

The cause is not a fault that the released base must not keep. Every limit is met (skew 0.593 ns in the project's check and 0.565 ns in sign-off against 0.6, hold +0.034 ns at fast), the 142 hold buffers are ordinary repairs of real paths at the ECO's margin, and the metal revisions and revision B keep the base's tree. The margin on skew is 7 ps, so any later change that rebuilds the tree (or reroutes the trunk, as the metal revisions' incremental route does for ``clk_tap_2_clk``) should be judged by the clock check again. No rebuild is proposed.

Not checked
-----------

- Every figure above was measured on the two releases' databases or on the scratch trees. None of the grade changes was built or routed, so their effect on skew and hold is inferred, as is the statement that the trunk's reroute follows from the placement change.
- A balance timed on the global route's parasitics was tried in a scratch session on both releases' ``5_1_grt.odb`` with their route guides. It gave arrivals 0.3 to 0.6 ns below the routed ones and 410 nets without a route, so it was not used.
- The hold paths were taken at fast only and with the flow's constraints (scan control free), as the ECO times them. The slow corner's hold at the macro inputs was not compared.
- The per-sink figures use the clock check's extraction (resistance times 1.17 and capacitance times 1.12 at slow). Sign-off's own parasitics were read only through its report (skew 0.471 and 0.565 ns).
- Whether the tree builder's new memory branch follows from particular moved sinks, or from the clustering's response to many small moves, was not isolated.
