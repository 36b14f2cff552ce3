Run 14: a second repair round on the routed database
====================================================

Run 13 left setup at -0.622 ns at the slow corner (34 endpoints) with 10 slew misses on macro ``A_ADDR`` pins and 11 capacitance misses on capture register outputs. Its margins (20% on slew and capacitance, 0.1 ns on setup) were smaller than the gap between the flow's nominal extraction and sign-off's slow corner. We ran the same ECO once more on a copy of run 13 (``build/flow_eco2``), with ``ECO_DESIGN_MARGIN=40`` and ``ECO_SETUP_MARGIN=0.7``, which ``flow/eco.tcl`` now reads (its defaults stay 20 and 0.1), then ``make gds`` on that copy.

.. code-block:: text

   [INFO RSZ-0034] Found 114 slew violations.
   [INFO RSZ-0036] Found 127 capacitance violations.
   [INFO RSZ-0038] Inserted 156 buffers in 207 nets.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   ECO: 659 nets rerouted
   [INFO DRT-0199]   Number of violations = 0.

The router ended at 0 violations after the antenna diodes. ``signoff run`` with a copy of the configuration pointing at the copy, ``--only slack,electrical``, read:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 2 pins over; worst u_reorder_mem.g_bank[7].u_sram.u_macro/A_ADDR[5] 0.5987 ns (at most 0.5952)
   fail capacitance/func/slow_1p08V_125C: 7 pins over; worst wire8725/X 366.8 fF (at most 300)
   fail capacitance/func/typ_1p20V_25C: 5 pins over; worst wire8725/X 328 fF (at most 300)
   fail setup/func/slow_1p08V_125C: -1.0682 ns (at least 0), u_read_issue.active$_DFFE_PN0P_/Q
        to u_reorder_mem.g_bank[4].u_sram.u_macro/A_MEN; 15 of 15893 endpoints miss, by 6.53 ns in all

.. list-table::
   :header-rows: 1

   * - Figure, sign-off
     - Run 13
     - Run 14
   * - setup WNS, func slow
     - -0.622 ns
     - -1.068 ns
   * - endpoints missing setup, TNS
     - 34, -5.58 ns
     - 15, -6.53 ns
   * - hold WNS
     - +0.043 ns
     - +0.044 ns
   * - slew misses, slow
     - 10
     - 2 (0.599 ns against 0.595 ns)
   * - capacitance misses, slow and typical
     - 11 and 0
     - 7 and 5
   * - flow's final report, setup WNS and TNS
     - -0.070 ns, -0.07 ns
     - -0.38 ns, -1.24 ns

The larger margins cleared most of the electrical misses and halved the failing endpoints, but the worst path became worse. It is now the read issue loop itself, from the ``active`` register to the A_MEN pin of macro 4, the path that the requirements name as the block's known risk: the rerouted nets of the loop's fanout to all eight macros took longer detours. The second round is therefore not part of the flow, and ``make eco`` stays one round with the default margins. The next work is a repair of its own for the loop's MEN and REN fanout (buffers placed along the inner channel, held before the general repair), and then a full sign-off run.

Not run on run 14: DRC, LVS, the other sign-off checks and the project's own checks.
