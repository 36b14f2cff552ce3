Placement density by region
===========================

The design review's finding R3 found that the plan's north band could not hold the units planned for it (87% or more against 52% overall). The level counters and part of the corner-turn words were moved to the ends, and the band was to stay near 60%. This record measures where the placed cells went.

We ran ``make region-density`` (``scripts/region_density.tcl``) on the placed database of a clean checkout at commit c448a02, built with ``make place NUM_CORES=6``. The flow's own runs use 8 threads, so the placement is not bit-identical with run 7, but its netlist, floorplan and settings are the same. Density is the standard-cell area, taps and fill left out, over the region's area less the macros.

.. code-block:: text

   region                  x1        y1        x2        y2        cells     cell um2  density
   north_band             933       467      2779       722        11413       267758    56.9%
   macro_array            933        11      2779       467         2506        41655    20.4%
   west_end                10        11       933       722        12911       261049    39.8%
   east_end_north        2779       367      3556       722         2000        64836    23.5%
   east_end_south        2779        11      3556       367         4272        80988    29.3%
   south_east_200        3356        11      3556       211          642        12342    30.9%
   core                    10        11      3556       722        33102       716285    38.1%

- The north band holds 56.9%, inside the review's 60%, with the input stages, crossbars, requantizers and the corner-turn words that the placer kept there.
- The west end takes both streams' level counters (the unit report shows ``u_level_b`` centred at x = 552 um, next to ``u_level_a``), because the register file that reads them sits there. The plan put stream B's counters in the northern part of the east end, which is why that region is at 23.5%. The counters' paths are loose, so we left the placer's choice.
- The 200 um square at the south-east corner is at 30.9%, below the core's 38.1%. It holds the frame packer's output registers and leaves room for the revision B buffers.
- The macro array region holds the capture registers, the write drivers and their buffers in the inner channel, 20.4% of its free area.

Not checked here: routing congestion by region, which the global route of the routed runs gives.
