Run 47: release run of the mended RTL
=====================================

``make signoff SIGNOFF_ARGS=--record`` was run from a clean clone of commit 5574696 lying beside the working checkout, with an empty HOME, ``env -i`` and 8 threads a branch. It did not end clean. Two faults stopped it, one in the flow and one in the base's layout, and the levels were finished in the same work area after both were mended. The 128 MHz grade was built again from a clean checkout (run 48).

Sequence
--------

.. list-table::
   :header-rows: 1

   * - Time
     - Step
   * - 16:20
     - A first attempt at commit bf36b40 started. It was stopped at 16:48, before any layout was finished, to take the bridge's reset-skew flops (commit 5574696). Its ``signoff`` processes named no path of the checkout and outlived the stop.
   * - 16:48
     - Run 47 started at 5574696 in a new clone and work area.
   * - 18:17
     - The grade's first ECO round stopped with ``[ERROR EST-0104] inconsistent parasitics state`` in ``repair_design``, after it had split no load and upsized five clock leaves. Run 44 had split one load first, which estimated the design again and hid the fault. Commit fe26058 reads the estimate and the extracted files again after the leaf pass, as the drive-strength pass already did.
   * - 18:18
     - The base's GDS was written (4,192 s of stage time). The base's ``signoff run`` refused its output folder, which held a ``report.json`` and a traceback that the first attempt's surviving sign-off had written there at 16:49. The grade's sign-off refused its folder for the same reason.
   * - 18:29
     - The base's sign-off, started again by hand in a clean folder, failed ``clocks``: ``slew/func/typ_1p20V_25C: 167.91 ps (at most 150), u_reorder_mem.g_bank[2].capture[0]$_DFF_P_/CLK; 8 of 7790 pins over``. Every other check that had ended passed (lock, design, size, structure, crossings, placement, bench, antenna, coverage, equiv, parasitics, electrical, grid, slack, corners, macros, power, gatesim, constrained, exceptions, sdc). Commit 4cbb584 gives the base the grade's leaf upsizing (leaves whose sinks span more than 350 um take an ``sg13g2_buf_8``).
   * - 18:40
     - The run was stopped. The clone was brought to 4cbb584, whose changes reach only the ECO and documents, and the routed database before the ECO was restored. The levels were then built and signed off by the same targets as ``make signoff`` runs, in the same branches (``eco-m1-synth gds``, then ``signoff-base`` beside ``revb m1``, then ``signoff-revb signoff-m1`` beside ``revb-m1 signoff-revb-m1``), with ``SIGNOFF_ARGS=--record``.
   * - 19:10
     - The base's GDS was written again (1,758 s from the restore).

Base
----

The ECO found -0.48 ns before its repair on the extracted view, upsized ten clock leaves (spans of 351 to 625 um), inserted 6 hold buffers and rerouted 224 nets. ``signoff run signoff/goulburn_fmt.toml --record`` ended ``SIGNOFF PASS goulburn_fmt: 30 passed; not applicable: frozen, rebuilt, levels, record``, with the fault check among the thirty (``reset_views`` caught by the crossing check, ``resync_first`` and ``hold_live`` by ``make bench-faults``).

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Worst setup
     - Worst hold
   * - func, slow
     - +0.176 ns, ``u_read_issue.mark_pair`` to ``u_frame_packer.beat_data[6]``
     - +0.211 ns, ``u_corner_b.g_channel[7].shift[0]`` to its ``hold_word[0]``
   * - func, typical
     - +2.934 ns, ``fs_tready`` to ``u_frame_packer.fs_tdata[9]``
     - +0.107 ns, ``u_crossbar_a.slot_sample[115]`` to ``u_requant_a.committed[1]`` (SCD)
   * - func, fast
     - +3.672 ns, ``fs_tready`` to ``u_frame_packer.fs_tdata[9]``
     - +0.053 ns, ``u_reorder_mem.g_bank[2].write_data[19]`` to bank 3's ``A_DIN[19]``
   * - shift, slow, typical, fast
     - +19.030, +19.317, +19.478 ns, ``u_apb_bridge.req_wdata[3]`` to ``scan_lockup_0``
     - +0.211, +0.107, +0.053 ns

Other figures: 38.16 mW in the sustained workload at typical (clock network 12.30, sequential 18.70, combinational 5.03, macros 2.13), static IR drop 0.085% on VDD and 0.072% on VSS, clock slew 130.6 ps at typical, 24,864 cells at synthesis (23,298 logic cells), 34,530 placed, 0 router, antenna, DRC and LVS faults. Mutants 28 of 30 (survivors: ``u_input_a.beat_phase`` never reset, as before, and ``u_apb_bridge.armed`` stuck at 1), control 20 of 20, coverage 100% of lines and 99.6% of branches.

Revision B and the metal revisions
----------------------------------

``make revb`` and ``make m1`` ran beside the base's sign-off and were done 6,205 s after the restore.

- ``goulburn_fmt_revb``: ``SIGNOFF PASS goulburn_fmt_revb: 30 passed``. 0 cells added, removed, resized or moved in ``signoff``'s frozen check (``make check-frozen`` counts one added cell, the antenna diode ``ANTENNA_56``), 98 nets rerouted, setup +0.178 ns at slow (+1.714 ns typical, +2.461 ns fast on ``fs_tready``), hold +0.052 ns, 38.23 mW. ``revb-checks``, ``check-frozen`` and ``check-routed-revb`` passed, and their bad inputs failed.
- ``goulburn_fmt_m1``: ``SIGNOFF FAIL goulburn_fmt_m1 (not signed off): 29 passed; failed: antenna``. The patch used 27 spares and touched 73 nets. Its detailed route ended with 0 violations, but the antenna check left two nets, which the ECO's three jumper rounds did not clear:

  .. code-block:: text

     m1 eco.tcl: antenna round 3 on 2 nets: m1_eco_valid_far m1_eco_beat2_far
     fail nets: 2 nets break an antenna rule: m1_eco_valid_far on Metal3 at spare_r1_c11_buf_8_13/A
          (ratio 203.21, at most 200.00), m1_eco_beat2_far on Metal3 at spare_r1_c10_buf_8_13/A (ratio 254.41, at most 200.00)

  In release 1.3 the same patch needed no round. The new base's spares stand where they stood, but the sources and the cut registers moved with the new placement, so the two long runs end on their buffers with more Metal3. Every other check passed: setup +0.163 ns, hold +0.053 ns, 38.17 mW, equivalence and ``rtl`` against the patched RTL, frozen with 0 cells changed and 109 nets rerouted. The miss stands in ``signoff/pending``. A spare buffer part-way along each run, or jumpers with a wider margin, would be the next attempts; neither was tried.
- ``goulburn_fmt_revb_m1``: its ECO left the same two nets after three rounds (ratios 203.21 and 254.91), and its sign-off ended ``SIGNOFF FAIL goulburn_fmt_revb_m1 (not signed off): 29 passed; failed: antenna``.

Both metal revisions passed their own checks (``m1-checks``, ``check-routed-m1``, ``revb-m1-checks``, ``check-routed-revb-m1``), and the bad inputs failed. The continuation ended 10,585 s after the restore, with the two metal revisions' sign-offs as its only failures.

Views
-----

``make views-base check-views-base views-revb check-views-revb views-m1 check-views-m1`` on run 47's databases and ``make views-g128 check-views-g128`` on run 48's all ended ``VERDICT views_* PASS``. The base's and the metal revision's mean ``clk`` arrivals are 1.753, 1.127 and 0.771 ns at slow, typical and fast.

Not checked
-----------

- Run 47 is not one uninterrupted ``make signoff``. The levels after the base's ECO were rebuilt in the run's work area at commit 4cbb584 by the same targets, and the grade in a clean checkout of fe26058 (run 48).
- The extra DRC rule sets and the density rules were not run.
- ``runs/signoff.csv`` holds the rows that run 47 and run 48 recorded.
