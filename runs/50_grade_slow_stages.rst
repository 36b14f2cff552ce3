Run 50: the grade's routed ECO with slow stages upsized
======================================================

Run 48 missed setup at slow by 0.196 ns on 25 endpoints, all from ``u_epoch_ctrl.buffer_filling[0]`` into the buffer word counts, through fanout buffers that the placement repair had sized for their load and that no slew or load limit flagged:

.. code-block:: text

     2  139.9780    0.8853    0.7085    3.2307 ^ fanout5816/X (sg13g2_buf_1)
     2  148.2271    0.9393    0.9568    4.1875 ^ fanout7914/X (sg13g2_buf_1)
     8  275.1617    0.8722    0.9559    5.1435 ^ fanout7953/X (sg13g2_buf_2)

The routed ECO's repair keeps footprints, so it cannot upsize a buffer. ``flow/eco.tcl`` now has a pass ahead of the repair that walks every path within the setup margin (0.35 ns) on the extracted view and gives each combinational cell whose own delay is over ``ECO_SETUP_STAGE`` the next drive strength of its function, for up to three passes. The grade sets 0.5 ns, about twice a loaded stage at slow. The base leaves it off.

The trial ran both ECO rounds on run 48's routed database before its ECO (``5_2_route_before_eco.odb``, from a clean clone of fe26058) in a scratch clone with the ECO script and grade settings of 4d53c29 (comments apart), then fill, the final report and GDS with the flow's step targets, and ``signoff run signoff/goulburn_fmt_128.toml --only slack``. A first attempt with the flow's ``finish`` target re-ran the flow from synthesis, because the edited settings were newer than the copied results, and was stopped. Its ECO database was kept, and only the steps after the ECO were run.

.. code-block:: text

   round 1  worst slack max -0.19 (extracted)
            ECO upsize: fanout5816 sg13g2_buf_1 -> sg13g2_buf_2   (and 10 more)
            ECO slow stages, pass 1: 11 cells upsized
            ECO slow stages, pass 2: 0 cells upsized
            [INFO RSZ-0032] Inserted 29 hold buffers.
            ECO: 309 nets rerouted
   round 2  worst slack max 0.11 (extracted reroute)
            ECO slow stages, pass 1: 3 cells upsized
            ECO: 14 nets rerouted

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 48
     - Run 50
   * - round 2's start, extracted view
     - -0.26 ns
     - +0.11 ns
   * - setup at sign-off, func slow
     - -0.196 ns, 25 endpoints
     - +0.413 ns, ``u_corner_a.hold_valid[0]`` to ``u_corner_a.wr_data[6]``
   * - hold at sign-off
     - +0.051 ns
     - +0.054 ns

Only the ``slack`` check was run on the trial. It failed only because nothing failed any more under the pending row, which is removed. The whole sign-off of the grade is left to the release run.
