Run 43: the 128 MHz grade routed, and its two ECO rounds
=========================================================

The grade's tree was rebuilt on run 42's placement with the two changes that run 40 proposed and that cost no new script: clock wires estimated at the resistance of the Metal4 and Metal5 that the trunk is routed on (``CLOCK_WIRE_RC``, 0.67 ohm/um against the stock 2.49), and the clock gates of each corner-turn channel on the tap of their mean position (``CLOCK_CHANNEL_TAPS``). Global routing took run 42's adjustments. The build ran in a scratch work area at 8 threads from the clock tree to GDS. The working checkout's own build (``make grade-gds``) later gave a final DEF equal to it line for line, dates aside.

Clock tree and routing
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 42's tree (stock estimate)
     - Run 43
     - Run 37 (base)
   * - latest sink on the placement estimate
     - 2.594 ns
     - 2.204 ns
     - 2.550 ns
   * - balance buffers
     - 828
     - 787
     - 664
   * - hold buffers of the tree stage
     - 374
     - 211
     - 351
   * - global route
     - 196 gcells over (base adjustments)
     - 0 after 10 iterations
     - 0 after 18 iterations
   * - repair at global route (0.5 ns margin)
     - not reached
     - +0.407 ns
     - +0.426 ns at 8.3333 ns

Detailed routing ended with 0 violations. The first ECO round saw -0.216 ns (``u_frame_packer.beat_data[33]``), read +0.437 ns after its repair, and inserted 51 hold buffers against run 37's 142, again on corner-turn scan paths (``u_corner_a.g_channel[6]``, ``[8]`` and ``[9]``). Its reroute left 7 antenna violations, which took 12 diodes and one more route.

Sign-off after one round
------------------------

``signoff run signoff/goulburn_fmt_128.toml -D flow=<scratch area> --only timing``:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout7738/X 321.3 fF (at most 300)
   FAIL  slack        38 of 39 items passed
         fail setup/func/slow_1p08V_125C: -0.18665 ns (at least 0), u_read_issue.mark_buffer$_DFF_P_/Q to u_frame_packer.beat_data[33]$_DFF_P_/D

The failing path is the read mux's select. An ``sg13g2_a21oi_1`` at x = 1,942 um drives 476 um of wire (0.14 pF, 1.82 ns of slew) to an ``sg13g2_a22oi_1`` beside bank 1, which the first round's repair left in place. Its own view had timed the path as repaired after a pin swap, and the reroute of the round's touched nets did not keep that.

A second ECO round on a copy of that database (``flow/eco.tcl`` once more, on the extracted reroute) resized one gate, split the load of ``fanout7738``, rerouted 91 nets and needed 21 diodes for 3 antenna violations. Sign-off then read:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   FAIL  clocks       14 of 16 items passed
         fail slew/func/typ_1p20V_25C: 156.26 ps (at most 150), u_frame_packer.header_beat[0]$_DFF_P_/CLK; 8 of 7784 pins over
   figures: period_ns=7.8125 setup_slack_ns=0.37039 hold_slack_ns=0.046561

The eight pins are the sinks of one leaf, ``clkbuf_leaf_2_clk_tap_memory_clk_regs`` (an ``sg13g2_buf_4``), whose flops in the inner channel span 567 um. Run 37's worst leaf spanned 429 um and reached 135.7 ps. Four leaves of the grade span more than 350 um.

The project's clock check on the same database (``make check-clock-tree``):

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` insertion
     - ``clk`` skew
   * - slow
     - 2.289 ns
     - 0.467 ns
   * - typical
     - 1.440 ns
     - 0.288 ns
   * - fast
     - 0.904 ns
     - 0.170 ns

Decisions
---------

- The grade's ECO runs two rounds (``GRADE_ECO_ROUNDS`` in ``flow/grade.mk``), because the first round's reroute and diodes leave misses that only a second extraction shows.
- Each clock leaf buffer whose sinks span more than 350 um takes an ``sg13g2_buf_8`` in the ECO, before its hold repair (``ECO_CLOCK_LEAF_SPAN`` in ``flow/eco.tcl``, off for the other levels). Narrower clusters at the tree stage would treat the cause, but they rebuild the whole tree, so they were left for a later build.
- The skew aim of 0.5 ns is met at every corner. The latest sink is the wide leaf itself.

Not checked
-----------

- Hold at slow on the macro inputs was read only from sign-off's slack check (passed), not by path.
- The leaf upsizing was tried on a copy of the database in a scratch session (4 leaves upsized), not through a sign-off. Its effect is judged in the working checkout's build.
