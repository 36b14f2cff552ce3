Run 37: make signoff of release 1.3, repeated at the fixed commit
=================================================================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit a322fe8 that lay beside the working checkout, with ``build/`` an empty folder, an empty HOME and only PATH, FLOW_HOME, PDK_ROOT, PYTHON_EXE and TMPDIR in the environment, at 8 threads, as run 36 did at 5c96a23. Commit a322fe8 holds the fixed generator of ``check-frozen-bad``'s bad input (49e5b24) and the records of runs 34 to 36. For its last two hours it ran beside the held-route trials of run 38, at a lower priority.

It ended with exit 0 after 180 minutes:

.. code-block:: text

   SIGNOFF PASS goulburn_fmt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS goulburn_fmt_revb: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS goulburn_fmt_m1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS goulburn_fmt_revb_m1: 30 passed; not applicable: rebuilt, levels, faults, record

Times from the start: the base's GDS at 81 minutes, revision B's at 102, the base's sign-off and own checks done at 111, the base's metal revision at 118, revision B's metal revision at 138, and the last sign-off at 180.

The figures equal run 36's. ``runs/signoff.csv``, which this run wrote, is equal to run 36's byte for byte, and the DEFs written from the two runs' final databases of the base and of revision B are equal byte for byte (the GDS files differ in their time stamps). The figure lines:

.. code-block:: text

   goulburn_fmt          power_mw=38.545 setup_slack_ns=0.34522 hold_slack_ns=0.033818 synth_cells=24454
   goulburn_fmt_revb     power_mw=38.62  setup_slack_ns=0.34521 hold_slack_ns=0.033764 cells_changed=0
   goulburn_fmt_m1       power_mw=38.553 setup_slack_ns=0.34528 hold_slack_ns=0.03371  synth_cells=24606
   goulburn_fmt_revb_m1  power_mw=38.628 setup_slack_ns=0.34533 hold_slack_ns=0.033768 cells_changed=0

Each metal revision used 27 spares and touched 73 nets, and routed with no router and no antenna violation in one pass, as in run 36. Every own check passed on each layout and failed on its bad input, ``check-frozen-bad`` among them.

``make views check-views`` in the same clone after the run built and checked the hand-off views of all four levels on these databases.
