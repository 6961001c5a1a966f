Floorplan outline from the first synthesis
==========================================

The outline is sized once, from the first synthesis of the landed RTL at LANES = 8, and then fixed in ``flow/bp_search.cfg``. Every plain flip-flop is counted at the area of its scan twin (SDFHxN for DFFHQNxN), since the swap happens right after the floorplan.

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
   * - standard cells with scan flip-flops
     - 13,394.8
   * - 16 SRAMs (8.93 x 42 um each)
     - 6,001.0
   * - total
     - 19,395.8
   * - core at 63%
     - 30,787

The die is 1.6 times as wide as tall, with 0.54 um between core and die on every side, so its height H solves (1.6 H - 1.08)(H - 1.08) = 30,787 um2, which gives H = 139.6 um. Rounding down to whole rows (0.27 um) and sites (0.054 um) gives 513 rows of 4,116 sites: a core of 222.264 x 138.51 um (30,785.8 um2) and a die of 223.344 x 139.59 um, aspect 1.600. The floorplan stage then reads 63.00% utilization. The plan expected about 214 x 134 um, which left out the scan area (about 1,260 um2).

The SRAM row is 8 pairs of 2 x 8.93 um with a 6 um channel between the pin edges of each pair, 190.9 um in all, centred on the core with its top on the core's top edge. That leaves 15.7 um at each end of the row, where rows, taps and the SRAM control logic fit. In R180 and MX the clock pin sits 0.62 um above the SRAM's bottom edge, so with the 2 um halo it is 2.6 um from the first row of logic (the target is 6 um).

The check ``make check-floorplan`` holds the placed design to these figures: utilization within 1.5 points of 63%, aspect within 1%, SRAM orientation and order, halos, pin edges, routing layers and the scan chains.
