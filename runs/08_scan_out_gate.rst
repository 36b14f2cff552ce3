Run 8: scan outputs gated by scan_mode
======================================

The four-state check (``scripts/four_state_sim.sh``) failed on the netlist of placed run 7. ``scan_stitch.tcl`` had moved each ``scan_out`` port onto the output of its chain's last flop. The last flops of chains 8 and 9 (``u_frame_packer.fifo_entry[6][0]`` and ``u_frame_packer.out_skid_data[44]``) have no reset, so in functional mode those two ports stayed unknown after both resets, although the RTL ties them low:

.. code-block:: text

   unknown at 350.028 ns: fs_tvalid 0 fs_tlast 0 scan_out xx00000000
   FIGURE four_state_unknown_samples 413
   VERDICT four_state FAIL: 413 samples of control outputs unknown after both resets

We now drive every ``scan_out[i]`` through an ``sg13g2_and2_1`` (``scan_out_gate_i``) whose other input is ``scan_mode``. The port is 0 in functional mode, as in the RTL, and follows the chain in shift mode. The gates are placed at the last flop and move with global placement.

``scripts/check_floorplan.tcl`` traced a chain only through buffers, so it stopped at the new gate. It now passes through an AND whose other input comes from ``scan_mode`` (through buffers) and checks that every ``scan_out`` is driven by such a gate. On the run 7 database, which has no gates, the new check fails ten times (``FAIL: scan_out[0] is gated by scan_mode`` and so on), and on run 8 it passes.

The same run also passes ``FILL_CONFIG`` on make's command line. The platform's ``fill.json`` has a TopMetal2 entry, and TopMetal2 belongs to the chip, so ``flow/flow.mk`` writes a copy without it into ``build/flow``. ``USE_FILL`` stays 0, so no metal fill is drawn yet and the copy only governs a later fill step.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 7
     - Run 8
   * - four-state unknown samples (placed or clock-tree netlist)
     - 413
     - 0
   * - chains traced to ``scan_out`` by ``check_floorplan.tcl``
     - 10
     - 10, each through its gate
   * - placed WNS, slow corner (flow SDC)
     - -0.36 ns
     - -0.31 ns
   * - placed TNS, slow corner (flow SDC)
     - -0.80 ns
     - -5.04 ns
   * - design area after placement
     - 1,354,044 um2 (54%)
     - 1,354,208 um2 (54%)

The worse TNS of run 8 comes from recovery paths from ``scan_mode`` through the reset bypass muxes, which the flow SDC leaves free. The sign-off modes hold ``scan_mode`` by case analysis, where these paths do not exist. The four-state figure of run 8 was taken on the netlist of the clock-tree database (run 11), the first one written after this change.
