Run 34: spare cells on the first grid, and the first metal-only ECO
==================================================================

The flow ran in the working checkout at 8 threads with the spare cells of ``flow/spares.tcl`` on a grid from x = 125 um, the plan before its review. It served to try the metal-only ECO on a routed database with spares. Its placement stages were run a second time by a ``make check-floorplan`` on the same work area while the clock tree and routing went on, so the routed database does not belong to a single placement and its figures are not a record of the base. Only the ECO trials below rest on it.

Spare cells
-----------

.. code-block:: text

   spares: 44 clusters, 660 spare cells, 176 tie cells
   FIGURE spare_reach_um 262
   FAIL: no standard-cell row is more than 262 um from a cluster (at most 230)

The review (``doc/design_review.rst``, M3) showed the east end of the core up to 252 um from a cluster, and the floorplan check's reach figure, measured on this placement, gave 262 um. The grid was centred (x = 173 um + 230 k) for run 35, where the same check gives 225 um.

Before the grid was placed, the spares were tried on run 32's routed database in a scratch copy: ``structure``, ``equiv``, ``crossings``, ``clocks`` and ``constrained`` passed with the 44 tied flops and 616 logic spares in the netlist.

First ECO
---------

The patch of the specification's first plan (an AOI or NOR with an inverter behind each old D, the flag NORs beside the flags) was mapped on a scratch copy of run 32's database with the spares and proved equal to the patched RTL's synthesis (``signoff run signoff/goulburn_fmt_m1.toml --only structure,equiv``, both pass). The review (M2) then moved the old D of each header bit onto one mux input, and (M1) put long taps on a spare buffer.

On run 34's routed database that ECO used 26 spares and touched 72 nets. The router ended clean, but four nets broke the antenna rule, and no diode may be added:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 303.     (first pass over the touched nets)
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 4 net violations.
   rsp_rdata[9]        cumulative area ratio 205.32 (200)   old D into an sg13g2_inv_1
   m1_eco_clear0       213.87                               about 400 um into a mux data input
   m1_eco_valid_far    262.53                               1.5 mm into an sg13g2_nor2_1
   m1_eco_beat2_far    438.17                               1.5 mm into an sg13g2_nor2_1

Each of the four ended a long wire on a small gate (0.23 to 0.24 um2 of gate area). A second round routed the four nets again with ``repair_antennas -jumper_only``: two were cleared, ``m1_eco_valid_far`` was not, and the round left a new violation on a neighbour that the router had moved (``u_regs.g_channel[4].u_thresh_b_gate.enable``). The patch was changed instead, so that every long wire ends on a large gate: a second ``sg13g2_buf_8`` at bit 63 for each 1.5 mm run (0.725 um2), the flag NORs beside their mux, and the old D of ``rdata_hold[9]`` on a mux select (0.407 um2). The jumper round stays in ``flow/m1/eco.tcl`` behind that, for what the patch does not prevent.

The flow's final report of the ECO's database gave +0.238 ns of setup at slow (``u_frame_packer.beat_data[21]``, a path that the ECO did not change but whose neighbours the router moved) against +0.349 ns before, and +0.044 ns of hold at fast, as before.

Layers
------

The ECO's database was compared with its start layer by layer (``signoff run`` of the level's configuration with every layer from Metal1 to TopMetal1 under ``[frozen] layers``, ``--only frozen``):

.. list-table::
   :header-rows: 1

   * - Layer
     - Changes
   * - Metal1, Via1
     - 70
   * - Metal2
     - 99
   * - Via2, Metal3
     - 81
   * - Via3, Metal4
     - 38
   * - Via4, Metal5
     - 9
   * - TopVia1, TopMetal1
     - 0

The cells, the netlist outside the spares and the cut registers, the tree, the pins and the outline were unchanged. Of the first names listed on each layer, most belong to nets that the ECO did not touch (``_00484_``, ``_02236_``, ``_04955_``, ``desc_flags[8]``), which the detailed router moved to clear its own violations, as the sign-off tool's closing notes warn, and the rest to touched nets such as the old D of bit 63 (``net2679``). The incremental route therefore holds TopVia1 and TopMetal1 only.
