Run 33: make signoff of release 1.2 from a clean checkout of 9896886
====================================================================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit 9896886, with ``build/`` an empty folder in the clone, an empty HOME and only PATH, FLOW_HOME, PDK_ROOT, PYTHON_EXE and TMPDIR in the environment, at 8 threads. For most of its first 50 minutes it ran beside revision B's ECO, sign-off, views and checks on run 32's databases. Synthesis to GDS took 83 minutes and the base's sign-off 24 minutes.

Every stage gave the results of run 32, whose flow inputs were the same: equal logs of placement, the clock tree and global routing (3,166,416 um, 0 overflow), the same ECO (3 load splits, 16 buffers in 35 nets, 4 hold buffers, 233 nets rerouted) and the same sign-off figures.

.. code-block:: text

   PASS  lock, design, size, structure, crossings, placement, equiv, coverage, antenna, bench, grid,
         parasitics, electrical (19 of 19), corners, slack (39 of 39), macros, gatesim, power, exceptions,
         clocks, constrained, sdc, routing, ir, rtl, mutants, lvs, drc, goals (4 of 4)
   figures: synth_cells=24454 cell_area_um2=7.5072e+05 wire_length_um=2.4244e+06 power_mw=38.223
            setup_slack_ns=0.24739 hold_slack_ns=0.007841
   SIGNOFF PASS goulburn_fmt: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check had nothing to compare in the clone, which did not lie beside the specification's lock folder. ``signoff run ... --only lock`` in the working checkout at the same commit passed it for both levels (3 of 3 items, and 2 of 2 for revision B). ``record`` wrote the base's figures to ``runs/signoff.csv``.

The base's worst paths by mode and corner are those of run 32 (``runs/32_release_1_2.rst``): setup +0.247 ns at func slow on bank 5's read path, hold +0.008 ns at fast from ``scan_in[2]``. The project's own clock check gave 2.342 / 1.484 / 0.921 ns of insertion and 0.499 / 0.313 / 0.177 ns of skew at slow, typical and fast.

Revision B
----------

``make revb`` on the base took 18 minutes and needed no antenna diode this time. Its sign-off took 20 minutes.

.. code-block:: text

   revb eco.tcl: frame stream slack 0.166 ns setup, 0.100 ns hold
   revb eco.tcl: 0 cells added or resized
   revb eco.tcl: 0 cells moved
   figures: wire_length_um=2.449e+06 power_mw=38.297 setup_slack_ns=0.19171 hold_slack_ns=0.007855 cells_changed=0
   SIGNOFF PASS goulburn_fmt_revb: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The worst setup path is the frame stream's ``fs_tready`` into ``u_frame_packer.fs_tdata[5]`` at its 4.4 ns budget: +0.192 ns at slow, +1.545 ns at typical and +2.316 ns at fast. Hold is the base's. ``make check-frozen`` found 0 of 33,314 cells added, resized or moved, with every flop, clock gate and clock buffer unchanged, and failed on its bad input. ``revb-checks`` and ``check-routed-revb`` passed and their bad inputs failed.

``make signoff`` ended with exit 0 after 162 minutes, every own check passing on both revisions and failing on its bad input. ``runs/signoff.csv`` is the file that this run wrote.

Not run: the kit's extra DRC rule sets and the density rules, as in release 1.1.
