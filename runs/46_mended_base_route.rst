Run 46: the mended RTL laid out, and the global-route adjustments of the base
============================================================================

Two development builds from clean checkouts laid out the mended RTL before the release run, at 8 threads each. The first (commit 1e9117d) built the base and the 128 MHz grade with the settings of release 1.3 and of run 44. The second (commit dc5cc43, whose bridge had ``loaded`` and ``accepted`` but not yet ``armed`` and ``idle``) built the base with the grade's global-route adjustments.

Global route of the base
------------------------

The first build's base placed and built its tree, and then failed global route after 30 extra rounds:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          172387         66235           38.42%             0 /  1 /  8
   Metal3          306771        126130           41.12%             2 /  0 / 54
   Metal4          425926         42186            9.90%             0 /  1 /  2
   Metal5          520448        102248           19.65%             3 /  0 / 50
   Total          1425532        336799           23.63%             5 /  2 / 114
   [ERROR GRT-0116] Global routing finished with congestion.

The congestion report puts the overflow in the inner channel between x = 1,400 and 1,800 um and y = 190 and 275 um, on capture outputs (``cap_data``), bank read data, header beats, write rows and the memory branch's clock nets. Release 1.3's base had already needed 18 extra rounds there (run 42), and the hold-word checks of the corner turns add wiring along the channel, which is where ``buffer_tag`` and ``buffer_filling`` reach every channel.

Global route from the same tree with the grade's adjustments (Metal2 0.6, Metal3 0.3, Metal5 0.05) ended with no overflow. The adjustments are read only by global route, so the placement and tree do not change with them. They are now the base's setting too (``flow/config.mk``), and the grade takes them from there.

.. list-table::
   :header-rows: 1

   * - Build
     - Adjustments (Metal2, Metal3, Metal4, Metal5)
     - Overflow
   * - first build, base
     - 0.65, 0.5, 0.15, 0.15
     - 114 gcells, failed
   * - first build's tree, global route alone
     - 0.6, 0.3, 0.15, 0.05
     - 0
   * - second build, base
     - 0.6, 0.3, 0.15, 0.05
     - 0; worst setup +0.35 ns on the stage's estimate

Second build of the base
------------------------

Detailed routing ended with 0 violations. The routed ECO found the extracted worst setup at -0.459 ns (``u_frame_packer.beat_data[9]``) and 6 hold endpoints down to -0.010 ns, resized two cells to +0.351 ns on its own margin, inserted 6 hold buffers (142 in release 1.3) and rerouted 160 nets to 0 violations. The project's clock check on the final database:

.. list-table::
   :header-rows: 1

   * - ``clk``, func
     - Slow
     - Typical
     - Fast
   * - insertion delay
     - 2.169 ns
     - 1.373 ns
     - 0.862 ns
   * - skew
     - 0.511 ns
     - 0.329 ns
     - 0.188 ns

The flow's stages took 4,215 s together, beside two other 8-thread flows.

The grade in the first build
----------------------------

The grade's first build, at its own settings, routed globally with no overflow and in detail with 0 violations. Its first ECO round found -0.33 ns before repair, inserted 9 hold buffers and rerouted 52 nets to 0 violations.

Not checked
-----------

- Neither build was signed off. They were stopped or left once the release run (run 47) had started from the final RTL, which differs from the second build's by the two bridge flops ``armed`` and ``idle``.
- The overflow's cause was read from the congestion report, not from a picture of the layout.
