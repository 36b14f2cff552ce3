Run 29: make signoff of both revisions from a clean checkout of e7e9664
=======================================================================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit e7e9664 (the revision B correction of run 28), with ``build/`` a link to an empty cache folder and an empty HOME, at 8 threads, beside run 28's release runs and a CI run. Synthesis to GDS took 71 minutes, the base's sign-off 17.5 minutes, and revision B's ECO and sign-off about 50 minutes.

.. code-block:: text

   ECO load split: 6 pins
   SIGNOFF PASS goulburn_fmt: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   revb antennas: 128 fill cells cleared beside 1 cells
   revb eco.tcl: 0 cells added or resized
   SIGNOFF PASS goulburn_fmt_revb: 29 passed; not applicable: lock, rebuilt, levels, faults, record

Both verdicts and all recorded figures equal run 28's: the ``runs/signoff.csv`` that this run wrote is the same file, byte for byte, as the one committed from run 28 (setup +0.07472 ns on the base and +0.075638 ns on revision B, hold +0.050864 ns on both). So one ``make signoff`` at one commit signs off both revisions.
The project's own checks on both revisions passed and failed on their bad inputs, and ``make signoff`` ended with exit 0: clock tree (2.276 / 1.451 / 0.954 ns insertion, 0.504 / 0.320 / 0.228 ns skew on the base), four-state and scan shift on the synthesized and final netlists, TopMetal2, ``check-routed``, ``revb-checks``, ``check-frozen`` (1 added, the antenna diode, 0.00% of 36,988) and ``check-routed-revb``.
