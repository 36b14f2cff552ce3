First full sign-off run
=======================

The whole of ``signoff run signoff/goulburn_fmt.toml -j 8`` ran on the routed layout of run 12 (before the ECO of run 13), in both modes (func and shift) at the slow, typical and fast corners. The block is not signed off.

Verdict lines
-------------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 10 s
   FAIL  structure    6 of 7 items passed, 26 s
   PASS  bench        14 of 14 items passed, 50 s
   FAIL  crossings    5 of 7 items passed, 88 s
   PASS  equiv        6 of 6 items passed, 108 s
   PASS  placement    3 of 3 items passed, 155 s
   PASS  coverage     3 of 3 items passed, 164 s
   PASS  parasitics   3 of 3 items passed, 186 s
   FAIL  electrical   9 of 19 items passed, 187 s
   FAIL  slack        38 of 39 items passed, 192 s
   PASS  corners      12 of 12 items passed, 193 s
   PASS  antenna      1 of 1 items passed, 206 s
   PASS  grid         7 of 7 items passed, 251 s
   PASS  macros       7 of 7 items passed, 346 s
   PASS  power        4 of 4 items passed, 352 s
   PASS  gatesim      20 of 20 items passed, 392 s
   PASS  constrained  19 of 19 items passed, 420 s
   PASS  exceptions   3 of 3 items passed, 433 s
   PASS  clocks       16 of 16 items passed, 436 s
   PASS  sdc          21 of 21 items passed, 446 s
   PASS  routing      6 of 6 items passed, 551 s
   PASS  ir           2 of 2 items passed, 613 s
   PASS  mutants      2 of 2 items passed, 649 s
   PASS  rtl          6 of 6 items passed, 719 s
   PASS  lvs          10 of 10 items passed, 1033 s

When this record was written (75 minutes into the run) ``drc`` was still running, so the run had no final verdict yet. The main deck's back-end, well and front-end parts and four of the six extra rule sets had finished, and every report written by then (``back``, ``wells``, ``front``, ``extra1``, ``extra2``, ``extra3``, ``extra5``) held no marker. ``extra0`` and ``extra4`` were still running. The rest of ``drc``, ``goals``, ``record``, ``levels`` and ``faults`` had printed nothing.

Worst paths
-----------

The worst path of each report in ``timing/MODE/CORNER/``, with the slack that sign-off gives:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Check
     - Slack (ns)
     - Startpoint
     - Endpoint
   * - func
     - slow
     - setup
     - -1.948
     - ``u_read_issue.mark_header``
     - ``u_frame_packer.beat_data[48]``
   * - func
     - slow
     - hold
     - 0.118
     - ``u_reorder_mem.g_bank[2].write_data[24]``
     - ``u_reorder_mem.g_bank[2].u_sram.u_macro``
   * - func
     - typical
     - setup
     - 2.372
     - ``u_read_issue.mark_header``
     - ``u_frame_packer.beat_data[48]``
   * - func
     - typical
     - hold
     - 0.049
     - ``u_reorder_mem.g_bank[2].write_data[24]``
     - ``u_reorder_mem.g_bank[2].u_sram.u_macro``
   * - func
     - fast
     - setup
     - 3.785
     - ``tim_pps`` (port)
     - ``u_epoch_ctrl.pps_s1``
   * - func
     - fast
     - hold
     - 0.024
     - ``u_reorder_mem.g_bank[2].write_data[24]``
     - ``u_reorder_mem.g_bank[2].u_sram.u_macro``
   * - shift
     - slow
     - setup
     - 18.545
     - ``u_apb_bridge.req_wdata[3]``
     - ``scan_lockup_0``
   * - shift
     - slow
     - hold
     - 0.118
     - ``u_reorder_mem.g_bank[2].write_data[24]``
     - ``u_reorder_mem.g_bank[2].u_sram.u_macro``
   * - shift
     - typical
     - setup
     - 19.054
     - ``u_apb_bridge.req_wdata[3]``
     - ``scan_lockup_0``
   * - shift
     - typical
     - hold
     - 0.049
     - ``u_reorder_mem.g_bank[2].write_data[24]``
     - ``u_reorder_mem.g_bank[2].u_sram.u_macro``
   * - shift
     - fast
     - setup
     - 19.342
     - ``u_apb_bridge.req_wdata[3]``
     - ``scan_lockup_0``
   * - shift
     - fast
     - hold
     - 0.024
     - ``u_reorder_mem.g_bank[2].write_data[24]``
     - ``u_reorder_mem.g_bank[2].u_sram.u_macro``

Failing items
-------------

Every failing item stands in ``signoff/pending`` with its figure. They fall into three groups:

- Configuration. ``structure`` finds ``apb_paddr[1:0]`` unread, which the bridge ignores by design, and ``crossings`` cannot match the qualified entry, because the flat netlist names the bridge's address, data and direction holds after the bridge's outputs (``u_apb_bridge.req_addr``, ``req_wdata``, ``req_write``) and not ``addr_hold``, ``wdata_hold`` and ``write_hold``. The 1,203 unlisted crossings are those same holds.
- Setup at the slow corner in func, 75 endpoints, and slew and capacitance at the slow and typical corners (and capacitance at fast) in both modes. These are the long nets that run 12 describes.
- DRC, not yet judged when this record was written (see above).

Project checks
--------------

``make checks`` passed on the same layout: no TopMetal2 shape, the clock tree within 2.7 ns and 0.6 ns at every corner and mode, no unknown control output after reset in the synthesized and the final netlist, and every chain shifting exactly with ``clk`` in phase and 3 ns late.

.. list-table::
   :header-rows: 1

   * - Corner
     - clk insertion (func and shift)
     - clk skew
     - apb_pclk insertion
     - apb_pclk skew
   * - slow
     - 2.186 ns
     - 0.507 ns
     - 0.732 ns
     - 0.054 ns
   * - typical
     - 1.397 ns
     - 0.309 ns
     - 0.463 ns
     - 0.034 ns
   * - fast
     - 0.914 ns
     - 0.231 ns
     - 0.293 ns
     - 0.019 ns

After the run
-------------

The run was stopped at the end of the session's flow work, with ``drc`` still in its extra rule sets 0 and 4, so ``drc``, ``goals``, ``record``, ``levels`` and ``faults`` have no verdict from it. DRC therefore stands open in ``signoff/pending``.

The two configuration faults were mended in ``signoff/goulburn_fmt.toml`` (the bridge's hold names as the netlist has them, and an ``[[allow]]`` for ``apb_paddr[1:0]``). ``signoff run signoff/goulburn_fmt.toml --only structure,crossings`` on the same layout then read:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 26 s
   PASS  crossings    7 of 7 items passed, 48 s
