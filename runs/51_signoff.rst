Run 51: release 1.4, all five levels
====================================

``make signoff SIGNOFF_ARGS=--record`` was run from a clean clone of commit 4d53c29 lying beside the working checkout, with an empty HOME, ``env -i`` and 8 threads a branch. It ended with exit 0 after 11,051 s (184 minutes), with every level signed off and every own check passing on its layout and failing on its bad input.

.. code-block:: text

   SIGNOFF PASS goulburn_fmt: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
   SIGNOFF PASS goulburn_fmt_128: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS goulburn_fmt_revb: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS goulburn_fmt_m1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS goulburn_fmt_revb_m1: 30 passed; not applicable: rebuilt, levels, faults, record
   RELEASE RC 0 after 11051 s

The clone lay in a folder beside which no lock could be found, so the base's sign-off, the first to end, judged the lock N/A (``there is no ../shared/lock, so nothing was compared``). The lock was made reachable while the run went on, so the other four levels compared it and passed. ``signoff run signoff/goulburn_fmt.toml --only lock`` in the same clone after the run passed (3 of 3 items). The ``record`` check is N/A because ``--record`` writes ``runs/signoff.csv`` rather than comparing it, and the committed file is the one that this run wrote.

Times
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Ended (minutes from the start)
   * - base GDS, beside the grade's build
     - 78
   * - grade GDS
     - 108
   * - revision B GDS
     - 113
   * - base's sign-off and own checks
     - 115
   * - base's metal revision GDS
     - 129
   * - grade's sign-off and own checks
     - 136
   * - revision B's metal revision GDS
     - 150
   * - revision B's metal revision's sign-off and checks
     - 176
   * - revision B's and then the base's metal revision's sign-off and checks, in one branch
     - 184

Layouts
-------

The base's and revision B's final DEFs are equal byte for byte to run 47's, so every figure of run 47 for those two levels is run 51's too. The base's metal revision's DEF equals run 49's. The grade's ECO made the same moves as run 50's trial (11 and 3 cells upsized by the slow-stage pass, worst slack on the ECO's view -0.19, +0.34, +0.11 and +0.41 ns over its two rounds).

.. list-table::
   :header-rows: 1

   * - Level
     - Setup, func slow
     - Hold, worst
     - Power
     - Antenna
     - Notes
   * - ``goulburn_fmt``
     - +0.176 ns
     - +0.053 ns
     - 38.16 mW
     - 0 nets
     - faults 4 of 4; mutants 29 of 30 and 20 of 20 (``commit_repeat`` catches ``armed`` stuck at 1)
   * - ``goulburn_fmt_revb``
     - +0.178 ns
     - +0.052 ns
     - 38.23 mW
     - 0 nets
     - frozen 7 of 7
   * - ``goulburn_fmt_m1``
     - +0.163 ns
     - +0.053 ns
     - 38.17 mW
     - 0 nets
     - 29 spares, 77 nets touched, no jumper round
   * - ``goulburn_fmt_revb_m1``
     - +0.153 ns
     - +0.053 ns
     - 38.24 mW
     - 0 nets
     - 29 spares, 77 nets touched, no jumper round
   * - ``goulburn_fmt_128``
     - +0.413 ns
     - +0.054 ns
     - 41.21 mW
     - 0 nets
     - skew 0.525 ns at slow; 34,552 cells placed

The grade's worst setup path runs from ``u_corner_a.hold_valid[0]`` to ``u_corner_a.wr_data[6]``. Its clock check gives insertion delays of 2.364, 1.497 and 0.931 ns and skews of 0.525, 0.339 and 0.202 ns at slow, typical and fast.

Not run
-------

The kit's extra DRC rule sets are not part of ``make signoff``. They ran beside this run on run 47's base GDS (whose DEF equals this run's) and on this run's grade GDS, at nice 19 with two threads. The kit's ``sg13g2_maximal.drc`` had not ended on either after 228 and 112 CPU-minutes, so they have no result.
