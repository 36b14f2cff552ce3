Run 28: make signoff from a clean checkout of 585cf72
=====================================================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit 585cf72, with ``build/`` a link to an empty cache folder and an empty HOME, at 8 threads. The commit adds the ECO's load split (run 27) to run 26's flow and empties ``signoff/pending``. Synthesis to GDS took 76 minutes (for its first 35 minutes beside run 27's sign-off) and the full ``signoff run`` 20.5 minutes.

Every stage before the ECO gave the same results as run 26: the same synthesized netlist, 3,314,973 um of global-route wire, and the same slacks and cell counts.

.. list-table::
   :header-rows: 1

   * - Stage (flow's own view)
     - Setup
     - Hold
     - Cells
   * - detailed placement
     - +0.270 ns
     - -0.122 ns
     - 33,508
   * - global route (0 overflow, no slew or load miss)
     - +0.420 ns
     - -0.003 ns
     - 36,881
   * - final report
     - +0.580 ns
     - +0.034 ns
     - 36,988

Inner channel usage at global route (``scripts/channel_usage.py`` on the run's guides): 13.6% (Metal2), 35.1% (Metal3), 8.5% (Metal4) and 57.9% (Metal5) of the tracks, no overflow, as in run 26.

The ECO split the same six driver pins as run 27 (``hold8321/X``, bank 5 ``A_DOUT[20]`` and four drivers of 330 fF), then inserted 21 buffers in 34 nets and resized 2 cells in its design repair, resized 3 in its setup repair, inserted 7 hold buffers and rerouted 200 nets.

Sign-off verdict of the base:

.. code-block:: text

   PASS  design, size, structure, bench, equiv, crossings, antenna, placement, coverage, grid, macros,
         parasitics, electrical (19 of 19), slack (39 of 39), corners, power, gatesim, exceptions, clocks,
         constrained, sdc, routing, ir, mutants, rtl, lvs, drc, goals
   figures: synth_cells=27808 die_area_um2=2.6153e+06 cell_area_um2=8.2071e+05 wire_length_um=2.506e+06
            power_mw=74.812 setup_slack_ns=0.07472 hold_slack_ns=0.050864
   SIGNOFF PASS goulburn_fmt: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check had nothing to compare in the clone, which did not lie beside the specification's lock folder; ``signoff run ... --only lock`` in the working checkout at the same commit passed it (2 of 2 items, and 1 of 1 for revision B's level). ``record`` wrote 15 figures to ``runs/signoff.csv``.

.. list-table:: Worst paths of run 28 by mode and corner (base)
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func, slow
     - +0.075 ns, ``u_read_issue.mark_pair`` to ``u_frame_packer.beat_data[10]``
     - +0.145 ns, ``u_reorder_mem.g_bank[2].write_data[2]`` to macro 3
   * - func, typical
     - +3.034 ns, ``fs_tready`` to ``u_frame_packer.fs_tdata[11]``
     - +0.099 ns, the same macro input
   * - func, fast
     - +3.509 ns, ``tim_pps`` to ``u_epoch_ctrl.pps_s1``
     - +0.051 ns, ``u_corner_b.g_channel[9].shift[29]`` to ``g_channel[10].shift[29]``
   * - shift, slow
     - +18.028 ns, ``u_apb_bridge.req_wdata[0]`` to ``scan_lockup_0``
     - +0.145 ns, the same macro input as in func
   * - shift, typical
     - +18.745 ns, the same path
     - +0.099 ns, the same macro input
   * - shift, fast
     - +19.150 ns, the same path
     - +0.051 ns, the same pair of ``u_corner_b`` shift registers as in func

The worst setup path runs from ``mark_pair`` through two fanout buffers to an ``a221oi_1`` that drives 102 fF at a 2.0 ns slew, and reads 0.155 ns less than run 26's worst (+0.229 ns on ``beat_data[3]``); it is met. The project's own checks on the base: clock insertion 2.276 / 1.451 / 0.954 ns and skew 0.504 / 0.320 / 0.228 ns at slow, typical and fast (limits 2.7 and 0.6 ns), four-state and scan shift pass on the synthesized and final netlists (10 chains), no TopMetal2 shape, and each check fails on its bad input.

Revision B
----------

Run 28's ``make revb`` at 585cf72 stopped in the pin stage, after the frame stream nets had been routed again to the south edge:

.. code-block:: text

   [INFO ANT-0002] Found 1 net violations.
   [INFO GRT-0012] Found 1 antenna violations.
   [WARNING DPL-0037] Use remove_fillers before detailed placement.
   [INFO DPL-0034] Detailed placement failed on the following 1 instances:
   [INFO DPL-0035]  ANTENNA_66
   [ERROR DPL-0036] Detailed placement failed.

Cause: the stage works on the base's final database, whose rows are full of fill cells, so the diode that ``repair_antennas`` adds has no free site. Run 26's revision B had needed no diode, so the step had never run. The only gate input on the rerouted nets is the ``fs_tready`` port buffer near the old east pin, which the long wire from the new south pin now reaches. Revision B's sign-off and its own checks then failed for want of a database.

Fix (commit e7e9664): ``flow/revb/room.tcl`` clears the fill cells within 10 um of each cell with an input on the rerouted nets, holds every other cell LOCKED while ``repair_antennas`` places its diodes, routes again and fills the gaps under a prefix of its own. Revision B's ECO uses the same procedures. Only files that the revision B targets read changed, so the base's database of run 28 stands; the clone was brought to e7e9664 and ``make revb``, ``make revb-signoff SIGNOFF_ARGS=--record``, ``revb-checks``, ``check-frozen(-bad)`` and ``check-routed-revb(-bad)`` ran on it.

.. code-block:: text

   revb antennas: 128 fill cells cleared beside 1 cells
   [INFO GRT-0015] Inserted 1 diodes.
   [INFO DPL-0001] Placed 127 filler instances.
   [INFO ANT-0002] Found 0 net violations.
   revb eco.tcl: frame stream slack 0.595 ns setup, 0.143 ns hold
   revb eco.tcl: 0 cells added or resized

Sign-off verdict of revision B:

.. code-block:: text

   PASS  design, size, structure, bench, crossings, placement, equiv, antenna, parasitics, electrical
         (19 of 19), slack (39 of 39), corners, grid, macros, coverage, frozen (7 of 7), gatesim, clocks,
         exceptions, constrained, sdc, power, routing, mutants, ir, rtl, lvs, drc, goals (7 of 7)
   figures: wire_length_um=2.525e+06 power_mw=74.868 setup_slack_ns=0.075638 hold_slack_ns=0.050864 cells_changed=0
   SIGNOFF PASS goulburn_fmt_revb: 29 passed; not applicable: lock, rebuilt, levels, faults, record

``signoff`` counted 0 cells added, resized or moved and 100 nets rerouted; ``make check-frozen`` counted 1 added (``ANTENNA_66``), none resized or moved, 0.003% of 36,988, with every flop (7,784), clock gate (100) and clock buffer (2,078) unchanged, and failed on its bad input. ``revb-checks`` (clock tree 2.276 / 1.451 / 0.954 ns insertion and 0.504 / 0.320 / 0.227 ns skew, four-state, scan shift, TopMetal2) and ``check-routed-revb`` passed, and their bad inputs failed.

.. list-table:: Worst paths of run 28 by mode and corner (revision B)
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func, slow
     - +0.076 ns, ``u_read_issue.mark_pair`` to ``u_frame_packer.beat_data[10]``
     - +0.145 ns, ``u_reorder_mem.g_bank[2].write_data[2]`` to macro 3
   * - func, typical
     - +1.791 ns, ``fs_tready`` to ``u_frame_packer.fs_tdata[11]``
     - +0.099 ns, the same macro input
   * - func, fast
     - +2.495 ns, ``fs_tready`` to ``u_frame_packer.fs_tdata[11]``
     - +0.051 ns, ``u_corner_b.g_channel[9].shift[29]`` to ``g_channel[10].shift[29]``
   * - shift, slow
     - +18.028 ns, ``u_apb_bridge.req_wdata[0]`` to ``scan_lockup_0``
     - +0.145 ns, the same macro input as in func
   * - shift, typical
     - +18.745 ns, the same path
     - +0.099 ns, the same macro input
   * - shift, fast
     - +19.150 ns, the same path
     - +0.051 ns, the same pair as in func

Release runs
------------

``signoff run signoff/goulburn_fmt.toml --release`` on run 28's base ended ``SIGNOFF PASS goulburn_fmt: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults`` (the record compared with the figures that run 28 wrote).

``signoff run signoff/goulburn_fmt_revb.toml --release`` on run 28's revision B (at e7e9664) ended ``SIGNOFF PASS goulburn_fmt_revb: 30 passed; not applicable: lock, rebuilt, levels, faults``.

The hand-off views of both revisions were built on run 28's databases (``make views-base check-views-base``, ``make views-revb check-views-revb check-views-bad``): both sets pass ``check-views``, every bad input fails for its reason, the LEFs are the same files as run 26's, and each SPEF equals sign-off's extraction apart from its date line.
