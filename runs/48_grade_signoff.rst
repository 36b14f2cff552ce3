Run 48: the 128 MHz grade built from the mended RTL
===================================================

The grade's branch of ``make signoff`` was run alone from a clean clone of commit fe26058 beside the working checkout, with an empty HOME and ``env -i``: ``make grade-gds``, then ``make signoff-128 SIGNOFF_ARGS=--record``. Commit fe26058 has the parasitics fix of the ECO's leaf pass that run 47's grade branch lacked. Its grade flow passes ``ECO_CLOCK_LEAF_SPAN=350`` and ``ECO_CLOCK_LEAF_BUFFER=sg13g2_buf_8`` on the grade's command line, where the release commit 4cbb584 sets the same values in ``flow/flow.mk``.

ECO
---

.. code-block:: text

   round 1  ECO clock leaf: 5 leaf buffers upsized
            [INFO RSZ-0032] Inserted 29 hold buffers.
            ECO: 333 nets rerouted
   round 2  ECO clock leaf: 0 leaf buffers upsized
            ECO: 29 nets rerouted

Round 2 found -0.26 ns on the extracted view and ended its repair at +0.425 ns against its own margin.

Sign-off
--------

``SIGNOFF FAIL goulburn_fmt_128 (not signed off): 28 passed; failed: slack``. Every other check passed, the lock, bench, mutants (28 of 30, 20 of 20), coverage, equivalence, LVS and DRC among them.

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.19572 ns (at least 0), u_epoch_ctrl.buffer_filling[0]$_DFF_PN0_/Q
        to u_epoch_ctrl.words_a[6]$_DFF_PN0_/D; 25 of 16134 endpoints miss, by 2.584 ns in all

The five paths in the report all start at ``buffer_filling[0]`` and end in the buffer word counts. The mend's hold-word checks take ``buffer_filling`` and ``buffer_tag`` to all 32 corner-turn channels at both ends of the core, and the count's branch of that net now runs through three fanout buffers that the placement repair sized for the load:

.. code-block:: text

     2  139.9780    0.8853    0.7085    3.2307 ^ fanout5816/X (sg13g2_buf_1)
     2  148.2271    0.9393    0.9568    4.1875 ^ fanout7914/X (sg13g2_buf_1)
     8  275.1617    0.8722    0.9559    5.1435 ^ fanout7953/X (sg13g2_buf_2)

The routed ECO's repair keeps each cell's footprint, so it does not upsize them, and the wires are not over their slew or load limits, so the drive-strength pass does not see them. The miss stands in ``signoff/pending``. A copy of the filling and tag registers for the corner turns in the grade's RTL copy, or a scripted ECO that upsizes the drivers of failing paths on the routed database, would mend it. Neither was tried.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Worst setup
     - Worst hold
   * - func, slow
     - -0.196 ns (above)
     - +0.096 ns, bank 2 ``write_data[0]`` to bank 3's ``A_DIN[0]``
   * - func, typical
     - +2.251 ns, ``fs_tready`` to ``u_frame_packer.fs_tdata[43]``
     - +0.074 ns, the same path
   * - func, fast
     - +2.941 ns, ``pfb_b_data[55]`` to ``u_input_b.pin_data_q[55]``
     - +0.051 ns, the same path
   * - shift, slow, typical, fast
     - +17.877, +18.660, +19.106 ns, ``u_apb_bridge.req_wdata[2]`` to ``scan_lockup_0``
     - +0.096, +0.074, +0.051 ns

Other figures: 41.22 mW in the sustained workload at typical (clock network 13.80, sequential 20.09, combinational 5.07, macros 2.26), static IR drop 0.112% on VDD and 0.092% on VSS, clock slew 119.8 ps at typical, 24,893 cells at synthesis, 34,579 placed. ``make views-g128 check-views-g128`` passed, with mean ``clk`` arrivals of 1.883, 1.215 and 0.833 ns.
