Run 26: make signoff from a clean checkout of 564aa52, and revision B
======================================================================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit 564aa52, with ``build/`` a link to an empty cache folder and an empty HOME, at 8 threads. It holds every change of runs 21 to 25: the header register, the frozen outline, the repair margins, the macro address buffers, the capture registers at ``sg13g2_sdfrbpq_2``, the marker registers on their quarter's tap, the ECO's setup margin of 0.35 ns and the clock leaves balanced to 0.35 ns. Synthesis to GDS took 75 minutes and the full ``signoff run`` 22 minutes.

.. list-table::
   :header-rows: 1

   * - Stage (flow's own view)
     - Setup
     - Hold
     - Cells
   * - detailed placement
     - +0.270 ns
     - -0.122 ns
     - 33,516
   * - global route (0 overflow, no slew or load miss)
     - +0.420 ns
     - -0.003 ns
     - 36,889
   * - ECO, after its repair (sign-off's scale)
     - +0.351 ns
     - +0.051 ns
     - 
   * - final report
     - +0.579 ns
     - +0.034 ns
     - 37,000

The clock balance step delayed 408 leaves in its first round (449 buffers in all), since most leaves lay between 0.35 and 0.5 ns ahead of the memory branch. Inner channel usage at global route: 13.6% (Metal2), 35.1% (Metal3), 8.5% (Metal4) and 57.9% (Metal5) of the tracks, against 13.4%, 35.8%, 7.9% and 56.6% on run 19. The ECO found 14 slew and 25 load misses on its first extraction, inserted 21 buffers in 36 nets and resized 6 cells in its design repair, resized 3 more and swapped pins on 3 in its setup repair, and rerouted 192 nets.

Sign-off verdict:

.. code-block:: text

   PASS design, size, structure, bench, crossings, coverage, placement, antenna, equiv, parasitics,
        corners, grid, macros, gatesim, constrained, clocks, exceptions, sdc, power, routing, ir,
        mutants, rtl, lvs, drc, goals
   FAIL electrical   capacitance/func/slow_1p08V_125C: 2 pins over; worst hold8321/X 305.7 fF (at most
                     300), u_reorder_mem.g_bank[5].u_sram.u_macro/A_DOUT[20] 65.28 fF (at most 64)
                     (shift: the same two pins)
   FAIL slack        hold/shift/fast_1p32V_m40C: -0.021481 ns (at least 0),
                     u_apb_bridge.req_write$_DFFE_PP_/Q to u_regs.u_station_gate.u_cell/GATE; 4 of 15644
                     endpoints miss, by 0.07124 ns in all
   figures: synth_cells=27808 die_area_um2=2.6153e+06 cell_area_um2=8.2068e+05 wire_length_um=2.5065e+06
            power_mw=74.811 setup_slack_ns=0.22934 hold_slack_ns=-0.021481
   SIGNOFF FAIL goulburn_fmt (not signed off): 26 passed; failed: slack, electrical

Setup is met in every mode and at every corner, the worst +0.229 ns at func slow (``mark_pair`` to ``beat_data[3]``), and no slew limit is broken.

The hold miss in shift lies on a path that shift does not use. While shifting, ``scan_en`` holds every clock gate open through its test enable, so the gate's ``GATE`` pin is not read, as the D pins are not. The shift SDC now counts the register file's gate enables with the D pins (commit 1b1f963), and ``signoff run ... -D flow=<run 26> --only slack,exceptions,constrained,sdc`` on the same database passed slack with 39 of 39 items, and exceptions, constrained and sdc. No full run has been made with that SDC.

The two load misses remain. ``hold8321`` is a hold buffer that the flow's repair inserted and that drives a long net, and ``A_DOUT[20]`` of bank 5 drives 1.3 fF more wire to its capture register than the macro's view allows at the slow corner. Both were over in the ECO's own view before its repair (0.31 and 0.07 pF), and sign-off still found them over after it; why its ``repair_design`` left them was not found in this run. They stand in ``signoff/pending`` with these figures.

.. list-table:: Worst paths of run 26 by mode and corner
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func, slow
     - +0.229 ns, ``u_read_issue.mark_pair`` to ``u_frame_packer.beat_data[3]``
     - +0.144 ns, ``u_reorder_mem.g_bank[2].write_data[2]`` to macro 3
   * - func, typical
     - +3.034 ns, ``fs_tready`` to ``u_frame_packer.fs_tdata[11]``
     - +0.099 ns, the same macro input
   * - func, fast
     - +3.509 ns, ``tim_pps`` to ``u_epoch_ctrl.pps_s1``
     - +0.051 ns, ``u_corner_b.g_channel[9].shift[29]`` to ``g_channel[10].shift[29]``
   * - shift, slow
     - +18.028 ns, ``u_apb_bridge.req_wdata[0]`` to ``scan_lockup_0``
     - +0.144 ns, the same macro input as in func
   * - shift, typical
     - +18.745 ns, the same path
     - +0.063 ns in the full run; +0.099 ns with the corrected shift SDC
   * - shift, fast
     - +19.150 ns, the same path
     - -0.021 ns in the full run; +0.051 ns with the corrected shift SDC

The project's own checks: clock insertion 2.277 / 1.452 / 0.954 ns and skew 0.505 / 0.321 / 0.228 ns at slow, typical and fast (limits 2.7 and 0.6 ns), four-state and scan shift pass on the synthesized and final netlists, no TopMetal2 shape, and every check fails on its bad input.
