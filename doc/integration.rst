Goulburn-FMT integration notes
==============================

Goulburn-FMT is handed to chip integration as one flat hard block of 3,566.40 x 733.32 um in IHP SG13G2, with its origin at the lower left corner of the die. Two floorplans ship, the base and revision B, which differ only in the side of the frame stream pins (``fs_*``) and in its port budget. Each comes in two header formats: as built (format version 1), and metal revision 1 (format version 2), made from the same base layers by a metal-only ECO. Revision B is an ECO on the base's routed database, so its function, clock tree and flops are those of the base.

These notes describe release 1.4, which lays every level out again from an RTL mended of three faults (a resync on the half second's first frame, a reused buffer tag, and the bridge's reset views), and the 128 MHz grade (see Speed grades). The block's function at its ports is unchanged apart from the mend and the length of an APB access, which the specification's "Registers and the bridge" gives. Release 1.3 added 660 spare cells in 44 clusters to the base (the specification's "Spare cells") and made metal revision 1 of both floorplans from them. Release 1.2 sized the clock tree's buffers to their loads, added 103 clock gates and 0.50 nF of decap cells, and about halved the block's power (see Power).

Release 1.4 is commit 4d53c29. Run 51 built it from a clean checkout and signed off all five levels (``runs/51_signoff.rst``). Its base and revision B have the final DEFs of run 47, so run 47's figures for them stand. Release 1.3 is commit a322fe8 (run 37), release 1.2 was signed off by run 33 (commit 9896886) and release 1.1 by run 28 (commit 585cf72, with revision B at commit e7e9664).

Every figure below is marked with the run whose database it was taken from. The timing figures of the views come from views built on run 51's databases (``make views check-views``, VERDICT PASS at all five levels), which for the base and revision B give run 47's figures. Figures of earlier runs that name them describe layouts that release 1.4 replaces, and are kept where a section compares releases or describes a property that the new layout does not change (pins, the power grid, revision B's frozen tree).

Speed grades
------------

The 128 MHz grade (``goulburn_fmt_128``) is a new mask set for a filter bank of 2,048 MS/s, whose sample clock divided by 16 gives ``clk``. It has the base's outline, macro plan and pin plan, so a chip floorplan takes either grade without change. It ships in the base floorplan only (frame stream on the east edge), and its RTL carries metal revision 1's header change. The chip takes the level that matches its filter bank and its correlators' header format:

.. list-table::
   :header-rows: 1

   * - Filter bank
     - Frame stream pins
     - Header format 1
     - Header format 2
   * - 1,920 MS/s (``clk`` at 120 MHz)
     - east edge
     - ``goulburn_fmt``
     - ``goulburn_fmt_m1``
   * - 1,920 MS/s (``clk`` at 120 MHz)
     - south edge
     - ``goulburn_fmt_revb``
     - ``goulburn_fmt_revb_m1``
   * - 2,048 MS/s (``clk`` at 128 MHz)
     - east edge
     - none
     - ``goulburn_fmt_128``

.. list-table::
   :header-rows: 1

   * - Figure
     - ``goulburn_fmt_m1`` (run 51)
     - ``goulburn_fmt_128`` (run 51)
   * - ``clk`` period in ``func``
     - 8.3333 ns
     - 7.8125 ns
   * - epochs per second, epoch numbers
     - 75,000, 0 to 74,999
     - 80,000, 0 to 79,999
   * - ``clk`` mean arrival, views (slow, typical, fast)
     - 1.753, 1.127, 0.771 ns
     - 1.883, 1.215, 0.833 ns
   * - ``clk`` latest arrival and skew at slow, clock check
     - 2.171 ns, 0.478 ns (the base's tree)
     - 2.364 ns, 0.525 ns
   * - power in the sustained workload at typical
     - 38.17 mW
     - 41.21 mW
   * - setup and hold slack at worst
     - +0.163 ns, +0.053 ns
     - +0.413 ns, +0.054 ns

The port budgets in ns, the registers, resets and scan are the same in both grades, and the grade's views are built and checked like the others (``make views-g128 check-views-g128``). The grade's tree is its own, so a chip that takes it must balance ``clk`` to the grade's models. Its figures come from run 51, which signed it off.

Views
-----

``make views`` writes one set for each of five databases into ``build/views/base``, ``build/views/revb``, ``build/views/m1``, ``build/views/revb_m1`` and ``build/views/g128``, from the database's final layout in the flow's work area. ``make views REVISIONS=base`` builds the base alone. None of the views is committed. The chip takes the set of its floorplan and of the header format that its correlators read:

.. list-table::
   :header-rows: 1

   * - Set
     - Level
     - Frame stream pins
     - Header format version
   * - ``base``
     - ``goulburn_fmt``
     - east edge, 3.2 ns budgets
     - 1
   * - ``revb``
     - ``goulburn_fmt_revb``
     - eastern 600 um of the south edge, 4.4 ns budgets
     - 1
   * - ``m1``
     - ``goulburn_fmt_m1``
     - east edge, 3.2 ns budgets
     - 2 (invalid flag in header word 5 bit 31)
   * - ``revb_m1``
     - ``goulburn_fmt_revb_m1``
     - eastern 600 um of the south edge, 4.4 ns budgets
     - 2
   * - ``g128``
     - ``goulburn_fmt_128``
     - east edge, 3.2 ns budgets
     - 2

A metal revision has the base layers of its start, so its cells, their places, the clock tree, the pins and the abstract's outline and obstructions are those of the base or of revision B. It differs in the wiring of the nets that its ECO touched and in the connections of the spare cells it used, and so in its netlist, its SPEF and its timing models. The layers that change are listed in the README. A chip built on the base's or revision B's base layers can take metal revision 1 by its metal masks alone.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made by
   * - layout
     - ``goulburn_fmt.gds``
     - copy of the flow's ``6_final.gds`` (top cell ``goulburn_fmt``, standard cells and SRAM layouts merged, no shape on TopMetal2)
   * - abstract
     - ``goulburn_fmt.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on ``6_final.odb``: every pin and the two supply nets, and every layer from Metal1 to TopMetal1 obstructed over the whole block
   * - timing models
     - ``goulburn_fmt_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - ``write_timing_model`` in one OpenROAD session for each corner, with only that corner's Liberty loaded, that corner's SPEF and the func constraints without ``set_driving_cell``
   * - netlist
     - ``goulburn_fmt.v``
     - copy of the flow's ``6_final.v``, with scan, clock tree and repair cells
   * - parasitics
     - ``goulburn_fmt_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - our own extraction of ``6_final.odb`` (see below)
   * - constraints
     - ``goulburn_fmt_func.sdc``, ``goulburn_fmt_shift.sdc``
     - the mode's SDC under ``constraints/`` with every file that it sources written in line

The GDS holds filler cells but no metal fill on any layer. The kit's density rules are therefore the chip's, judged on the chip's layout after its fill, and that fill must be drawn over the block's area too, in the merged layout, since the abstract obstructs Metal1 to TopMetal1 over the whole block.

The SPEF files come from one extraction with the platform's OpenRCX rules, in the same way as ``flow/eco_extract.tcl`` makes them for the ECO. The rules are nominal, so the slow and fast copies carry sign-off's capacitance scale in their ``*C_UNIT`` line (1.12 and 0.88) and resistance is not scaled. These are not the flow's own ``6_final.spef``, which has the nominal scale only. On run 32 the three files of each revision were equal to sign-off's own extraction apart from the date line.

.. list-table::
   :header-rows: 1

   * - Corner
     - Standard cells
     - SRAM
     - Capacitance scale
   * - slow
     - ``sg13g2_stdcell_slow_1p08V_125C``
     - ``slow_1p08V_125C``
     - 1.12
   * - typical
     - ``sg13g2_stdcell_typ_1p20V_25C``
     - ``typ_1p20V_25C``
     - 1.0
   * - fast
     - ``sg13g2_stdcell_fast_1p32V_m40C``
     - ``fast_1p32V_m55C``
     - 0.88

The constraint files still source the sign-off command's ``sdc.tcl``, which gives ``at_mean_arrival``. The port delays are therefore placed on the register nearest the mean clock arrival of the layout that is read, and the files need a database with its parasitics, not the netlist alone.

On run 32's databases the base set took about 3 minutes at two threads while run 33 went on beside it (extraction under 40 s, each timing model 37 to 48 s). The GDS is 57 MB, each SPEF 43 MB, the netlist 4.9 MB, each Liberty file 218 kB and the LEF 54 kB. Revision B's set also took about 3 minutes. Its GDS and SPEF files are 0.2% larger than the base's and its LEF 0.9% smaller, and the netlist and Liberty files have the base's sizes.

``make check-views`` holds each set to the netlist: every file is there, each Liberty file holds exactly the cell ``goulburn_fmt`` at its corner's voltage and temperature with every port of the netlist, the LEF has every port as a pin on the die edge and the supply pins on TopMetal1 only, each corner has one SPEF at its scale, the GDS has the LEF's outline, the frame stream is on the revision's side, and OpenROAD reads the LEF and the three Liberty files. ``make check-views-bad`` shows it failing on copies with a missing SPEF, a LEF without ``fs_tvalid``, a Liberty file without ``scan_in[3]``, the slow model under the fast name, and the base's views checked against revision B's side.

Timing models
~~~~~~~~~~~~~

The models hold setup and hold arcs from the inputs to ``clk`` or ``apb_pclk``, clock-to-output arcs as tables over the load, and min and max clock tree path arcs on both clocks. They are written in mode func with ``scan_mode`` and ``scan_en`` held low.

- ``set_driving_cell`` is left out because the model counts the driver into every arc. With it, the slow model of run 19 (not repeated on runs 26, 28 or 32) had a clock tree path and a clock-to-output 55 ps longer, and a hold arc on ``pfb_a_data[58]`` 0.124 ns shorter.
- The SDC's derates, clock uncertainty and port delays do not enter the arcs. The slow model of run 19 was written once more without derates, without uncertainty and with another filter-bank budget, and its arcs were the same. This was not repeated on runs 26, 28 or 32. The top applies its own derates and uncertainty to the block.
- ``scan_en``, ``scan_mode`` and ``scan_out`` have no arcs in func, and neither have ``apb_paddr[1:0]``, which the block does not read. There is no model of mode shift (see Scan).
- ``rst_n`` and ``apb_presetn`` have a setup arc only. It comes from the bound of one period that the SDC sets on the reset paths, and hold is not checked on them.
- ``VDD`` and ``VSS`` are listed as inputs without arcs, since OpenSTA writes no supply pins. The chip's netlist must not connect them as signals.
- OpenSTA writes the cell's ``area`` without its semicolon. OpenSTA, OpenROAD and Yosys (``read_liberty -lib``) read the files as written.

Pins
----

Pins on the north and south edges are Metal2 (0.3 x 1.0 um, on a 0.48 um grid in x), and pins on the east and west edges are Metal3 (1.0 x 0.3 um, on a 0.42 um grid in y). Positions below are pin centres from the LEFs of run 32. The ranges of every group and the single pins in the table were checked against them and are unchanged from run 28. The two revisions differ only in the frame stream pins.

.. list-table::
   :header-rows: 1

   * - Ports
     - Count
     - Edge
     - Position
   * - ``pfb_a_valid``, ``pfb_a_phase[3:0]``, ``pfb_a_data[63:0]``
     - 69
     - north
     - x = 49.92 to 1,743.36 um, west to east in that order, lanes in bit order
   * - ``clk``
     - 1
     - north
     - x = 1,783.20 um
   * - ``pfb_b_valid``, ``pfb_b_phase[3:0]``, ``pfb_b_data[63:0]``
     - 69
     - north
     - x = 1,823.04 to 3,516.48 um, as stream A
   * - ``tim_pps``
     - 1
     - south
     - x = 364.80 um
   * - ``fs_tdata[63:0]``, ``fs_tvalid``, ``fs_tlast``, ``fs_tready``
     - 67
     - base: east
     - y = 21.42 to 201.18 um
   * -
     -
     - revision B: south
     - x = 2,976.48 to 3,546.24 um, within the eastern 600 um, in the order of the registers behind them (see below)
   * - ``rst_n``, ``apb_*``
     - 84
     - west
     - y = 31.50 to 561.54 um
   * - ``scan_mode``, ``scan_en``, ``scan_in[9:0]``, ``scan_out[9:0]``
     - 22
     - west
     - y = 567.84 to 701.82 um

In revision B the frame stream pins are Metal2 like the other south pins, at a pitch of 8.64 um (one step is 8.16 um). They are not in bit order, so the order is listed here, west to east, reading down each pair of columns. The ECO places them in the x order of their registers, so the order follows the base's placement. Run 32 uses the same 67 positions as run 28 but assigns them to other ports.

.. list-table::
   :header-rows: 1

   * - x (um)
     - Port
     - x (um)
     - Port
     - x (um)
     - Port
     - x (um)
     - Port
   * - 2,976.48
     - ``fs_tdata[0]``
     - 3,123.36
     - ``fs_tdata[14]``
     - 3,269.76
     - ``fs_tdata[44]``
     - 3,416.64
     - ``fs_tdata[4]``
   * - 2,985.12
     - ``fs_tdata[25]``
     - 3,132.00
     - ``fs_tdata[60]``
     - 3,278.40
     - ``fs_tdata[45]``
     - 3,425.28
     - ``fs_tdata[17]``
   * - 2,993.76
     - ``fs_tdata[24]``
     - 3,140.64
     - ``fs_tdata[55]``
     - 3,287.04
     - ``fs_tdata[6]``
     - 3,433.92
     - ``fs_tdata[16]``
   * - 3,002.40
     - ``fs_tdata[41]``
     - 3,149.28
     - ``fs_tdata[31]``
     - 3,295.68
     - ``fs_tdata[21]``
     - 3,442.56
     - ``fs_tdata[37]``
   * - 3,011.04
     - ``fs_tdata[22]``
     - 3,157.92
     - ``fs_tdata[54]``
     - 3,304.32
     - ``fs_tdata[47]``
     - 3,451.20
     - ``fs_tdata[7]``
   * - 3,019.68
     - ``fs_tdata[10]``
     - 3,166.56
     - ``fs_tdata[57]``
     - 3,312.96
     - ``fs_tdata[5]``
     - 3,459.84
     - ``fs_tvalid``
   * - 3,028.32
     - ``fs_tdata[56]``
     - 3,175.20
     - ``fs_tdata[19]``
     - 3,321.60
     - ``fs_tdata[26]``
     - 3,468.48
     - ``fs_tdata[3]``
   * - 3,036.96
     - ``fs_tdata[29]``
     - 3,183.84
     - ``fs_tdata[1]``
     - 3,330.24
     - ``fs_tdata[53]``
     - 3,477.12
     - ``fs_tdata[43]``
   * - 3,045.60
     - ``fs_tdata[42]``
     - 3,192.48
     - ``fs_tdata[28]``
     - 3,338.88
     - ``fs_tdata[32]``
     - 3,485.76
     - ``fs_tdata[35]``
   * - 3,054.24
     - ``fs_tdata[58]``
     - 3,201.12
     - ``fs_tdata[2]``
     - 3,347.52
     - ``fs_tdata[39]``
     - 3,494.40
     - ``fs_tdata[48]``
   * - 3,062.88
     - ``fs_tdata[61]``
     - 3,209.76
     - ``fs_tdata[20]``
     - 3,356.16
     - ``fs_tdata[51]``
     - 3,503.04
     - ``fs_tdata[12]``
   * - 3,071.52
     - ``fs_tdata[15]``
     - 3,218.40
     - ``fs_tdata[50]``
     - 3,364.80
     - ``fs_tdata[46]``
     - 3,511.68
     - ``fs_tdata[62]``
   * - 3,080.16
     - ``fs_tdata[34]``
     - 3,227.04
     - ``fs_tdata[36]``
     - 3,373.44
     - ``fs_tdata[49]``
     - 3,520.32
     - ``fs_tdata[18]``
   * - 3,088.80
     - ``fs_tdata[63]``
     - 3,235.68
     - ``fs_tdata[40]``
     - 3,382.08
     - ``fs_tdata[52]``
     - 3,528.96
     - ``fs_tdata[8]``
   * - 3,097.44
     - ``fs_tdata[27]``
     - 3,244.32
     - ``fs_tdata[33]``
     - 3,390.72
     - ``fs_tdata[59]``
     - 3,537.60
     - ``fs_tdata[11]``
   * - 3,106.08
     - ``fs_tdata[9]``
     - 3,252.96
     - ``fs_tdata[23]``
     - 3,399.36
     - ``fs_tdata[38]``
     - 3,546.24
     - ``fs_tready``
   * - 3,114.72
     - ``fs_tdata[13]``
     - 3,261.60
     - ``fs_tdata[30]``
     - 3,408.00
     - ``fs_tlast``
     -
     -

In run 32 the output registers sit within 250 um of the south-east corner and their skid buffer within 290 um. The ``fs_tready`` register sat within about 200 um of it in run 19. Both revisions' frame stream pins are therefore near them.

Port budgets
------------

The budgets are the external delays that the block was closed with. They count from the mean clock arrival at the block's registers, so the top's part of a path, from its register's clock to the block's pin or back, must fit in the budget after the top's clock has been balanced to the block (see Clock insertion delay). Minimum delays are 0 ns. In its own sign-off every port was driven by an ``sg13g2_buf_4`` and loaded with 10 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input, func
     - Output, func
     - Shift
   * - ``pfb_*``
     - ``clk``
     - 3.6 ns
     -
     - 10 ns
   * - ``tim_pps``
     - ``clk``
     - 4.0 ns
     -
     - 10 ns
   * - ``fs_*``, base
     - ``clk``
     - 3.2 ns
     - 3.2 ns
     - 10 ns
   * - ``fs_*``, revision B
     - ``clk``
     - 4.4 ns
     - 4.4 ns
     - 10 ns
   * - ``apb_*``
     - ``apb_pclk``
     - 8.0 ns
     - 8.0 ns
     - 10 ns
   * - ``scan_in[9:1]``, ``scan_out[9:0]``
     - ``clk``
     - 2.08 ns
     - 2.08 ns
     - 10 ns
   * - ``scan_in[0]``
     - ``apb_pclk``
     - 5.0 ns
     -
     - 10 ns
   * - ``rst_n``, ``apb_presetn``
     - asynchronous
     -
     -
     - 10 ns

``clk`` runs at 8.3333 ns and ``apb_pclk`` at 20 ns in func, both at 40 ns in shift, with 0.24 ns of setup and 0.05 ns of hold uncertainty. In func the scan ports are held to a quarter of their clock's period, since the 10 ns of shift do not fit the core period. ``scan_mode`` and ``scan_en`` are held low in func and have no budget there.

Clock insertion delay
---------------------

The block's tree starts at the ``clk`` pin on the north edge and has its own trunk along the long axis. The top must deliver ``clk`` to the pin earlier than to its own registers by the block's insertion delay, and ``apb_pclk`` likewise. The port budgets count from the mean arrival, so that is the figure to balance against. OpenROAD's tree builder reads the models' clock tree path arcs unless it is given ``-no_insertion_delay``.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` tree path, min to max (model)
     - ``clk`` mean arrival
     - ``clk`` latest arrival, clock check
     - ``apb_pclk`` tree path, min to max (model)
     - ``apb_pclk`` mean arrival
   * - slow
     - 1.516 to 1.987 ns
     - 1.753 ns
     - 2.171 ns
     - 0.497 to 0.596 ns
     - 0.520 ns
   * - typical
     - 0.974 to 1.274 ns
     - 1.127 ns
     - 1.373 ns
     - 0.318 to 0.382 ns
     - 0.333 ns
   * - fast
     - 0.661 to 0.866 ns
     - 0.771 ns
     - 0.862 ns
     - 0.220 to 0.258 ns
     - 0.230 ns

Every figure in the table is from run 47's base database, the base of release 1.4. The model and mean figures come from the views built on it (the mean arrival is printed in each timing model's log). The clock check's figures are those of ``make checks`` in run 47. That check counts the port's ``sg13g2_buf_4`` driver and the 5% late derate, which the model's arcs leave out, and it scales resistance as well as capacitance (by 1.17 at slow and 0.83 at fast, ``scripts/extract_corners.tcl``). It reads the platform's copy of the standard-cell Liberty, as the flow, sign-off and the views do. Its latest arrival is later than the model's longest tree path at every corner.

Release 1.2's tree moved the mean ``clk`` arrival from 1.683 to 1.886 ns at slow (run 28 to run 32), the spares of release 1.3 to 1.865 ns (run 36), and the new layout of release 1.4 to 1.753 ns (run 47), so the top's balance must be taken from the new models. The skew at slow was 0.593 ns in release 1.3 and is 0.478 ns in release 1.4. In run 47's sign-off, which counts the driver and derate, the mean ``clk`` arrival was 1.808 ns at slow and the port registers lay within 0.195 ns of it (at most 0.5 ns).

Revision B keeps the base's tree. On run 32 ``make check-frozen`` found its 7,784 flops and latches, 203 clock gates and 2,193 clock buffers and inverters unchanged in master and place, and none of its 33,314 standard cells added, resized or moved. The timing models of its run 32 views give the base's longest tree paths and ``clk`` mean arrivals to the picosecond, and shortest tree paths and ``apb_pclk`` mean arrivals within 2 ps of the base's. The clock check on revision B (``make revb-checks`` on run 32) gave the base's insertion delays within 1 ps and skews of 0.500, 0.314 and 0.177 ns at slow, typical and fast.

Power
-----

The block's supply pins are TopMetal1 straps, 2.2 um wide, running north to south from y = 11.1 to 722.2 um. Each net has 47 full-height straps at a pitch of 75.6 um, VSS from x = 22.58 um and VDD from x = 60.38 um (left edges), so the nets alternate every 37.8 um. Each net has two shorter TopMetal1 shapes more, over the macro rows, from the macros' own grid. The rails, Metal5 straps and the macros' supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) are reached from TopMetal1 inside the block.

The block leaves TopMetal2 to the chip and draws nothing on it (0 shapes in either revision's GDS of run 32). The chip's TopMetal2 grid reaches the straps through TopVia2 and must keep the kit's TM2.bR spacing over the block as elsewhere. The abstract obstructs Metal1 to TopMetal1 over the whole block, so the top routes over it on TopMetal2 only.

In the sustained workload at typical the base drew 38.16 mW in run 47's sign-off (clock network 12.30, sequential 18.70, combinational 5.03 and macros 2.13 mW). Release 1.3 drew 38.55 mW (run 36), release 1.2 38.22 mW (run 32) and release 1.1 74.81 mW (run 28). The activity comes from a simulation without cell delays, so glitch power is left out.

In run 47 the static IR drop inside the base was 0.085% on VDD (1.02 mV) and 0.072% on VSS (0.86 mV) at that power, with each net fed over its 49 TopMetal1 pin shapes (sign-off's default). The 3% limit is shared with the chip's grid, since their drops add, and the block's figure depends on where the chip's TopMetal2 reaches the straps.

The block holds 12,437 decap cells with 0.50 nF in all, placed before detailed routing where the static drop was highest (run 47; 12,455 in run 36). The amount is ten times the switched capacitance of the clock network, not a figure derived from a drop target. They are drawn in the GDS and left out of the netlist.

Resets
------

Each reset is asserted asynchronously and released through two registers on its own clock (``fmt_reset_sync``). The minimum lengths cover the other domain's synchronizer and the return of the bridge handshake to idle. They are derived in the specification (section "Minimum reset lengths") and stated in the interface document (section "Resets").

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum length
   * - ``rst_n``
     - ``clk``
     - 32 ``clk`` cycles (267 ns)
   * - ``apb_presetn``
     - ``apb_pclk``
     - 8 ``apb_pclk`` cycles (160 ns)

A reset of one domain alone leaves the other domain running. A release may come at any time relative to the clock, because the synchronizers retime it. The block's constraints bound the path from each reset pin to its registers to one period of its clock, with clock latency ignored, and check no hold on it. In mode shift ``scan_mode`` bypasses the synchronizers, and the tester drives both resets directly.

Scan
----

The block has ten chains, ``scan_in[i]`` to ``scan_out[i]``, of 778 or 779 flops (778 in chain 9, run 47). Chain 0 starts on the ``apb_pclk`` flops and passes to the ``clk`` flops through one lockup latch. ``scan_en`` is the shift enable of every scan flop and the test enable of every clock gate. ``scan_mode`` bypasses the reset synchronizers and gates ``scan_out``, so ``scan_out`` is low in functional operation.

- In functional use the chip holds ``scan_mode`` and ``scan_en`` low. ``scan_in`` may be tied or left to the test controller.
- In mode shift the tester drives ``clk`` and ``apb_pclk`` from one 25 MHz source (40 ns), with ``scan_mode`` and ``scan_en`` high, and every port has 10 ns of the period outside the block.
- The chains were flushed on run 32's final netlists of both revisions by ``make checks`` and ``make revb-checks`` (every chain shifts).
- The timing models cover func only. Shift timing at the top must be done with the block's netlist, its SPEF and ``goulburn_fmt_shift.sdc``, or with a model written from that SDC, which ``make views`` does not write.

What was not checked
--------------------

- DRC ran with the kit's main deck only, with the SRAM macros as black boxes. The kit's extra rule sets were not run to the end, and the density rules, which are the chip's (see Views), were not run.
- Every timing figure that passes through the SRAMs rests on the kit's Liberty models of ``RM_IHPSG13_1P_512x32_c2_bm_bist``, which we have not checked against the macro's layout or by simulation. That includes the block's setup slack, the macros' hold repair, the 64 fF load limit of the macro outputs and the arcs of the timing models on the read path to the frame stream.
- ``make check-views`` checks that the views are complete and agree with the netlist in ports, pins, corners and outline. It does not time the models against the flat block, and no top has yet been timed with them.
- Dynamic supply drop was not analysed, and the decap cells were not sized against it.
- In run 32 the project's clock tree, four-state, scan shift and TopMetal2 checks ran on both revisions' layouts and netlists and passed (``make checks`` and ``make revb-checks``).
