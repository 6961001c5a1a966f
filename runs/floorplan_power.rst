Floorplan from the data flow, release 1.2
=========================================

Measure S3 of the release 1.2 change plan moved the window storage into a band under the SRAM row, the fill buffers beside the ``pix_*`` pins, and let the spine settle over the lanes. Four floorplans were built with the SRAM and position-queue clock gates in the RTL (the configuration image's gate came later) and the SLVT clock tree, against the same flow without new regions (fp-0). Each region steered global placement only and was removed before repair and the clock tree, after the first try with exclusive regions had crowded the lanes (review finding P3). Regions hold the named registers and, where the table says so, the logic that feeds only them.

.. list-table::
   :header-rows: 1

   * - run
     - regions (um)
     - setup place / final (ps)
     - routed wire (mm)
     - power outside the SRAMs (mW)
   * - fp-0
     - position queue only
     - +21.5 / +15.8
     - 643.1
     - 52.11
   * - fp-1
     - window storage, tap select and its logic in y 64 to 95 across the die; fill buffers in x 0.6 to 14, y 18 to 56
     - -9.6 / +4.7
     - 715.7
     - 52.29
   * - fp-2
     - as fp-1 with the band at y 57 to 88.6 and the SRAM write registers in a strip under the SRAMs (y 88.6 to 95)
     - +21.2 / +18.8
     - 757.7
     - 52.87
   * - fp-3
     - fill buffers only
     - +21.8 / +14.6
     - 701.7
     - 53.61
   * - fp-4
     - window storage registers alone in y 74 to 95, without their logic
     - +21.5 / global route failed
     - 
     - 

Wire and power by unit (mm, mW) from ``scripts/unit_map.py`` on the routed layouts and the power runs' instance tables:

.. list-table::
   :header-rows: 1

   * - unit
     - fp-0
     - fp-1
   * - window band
     - 128.0, 4.70
     - 136.2, 5.45
   * - broadcast spine
     - 170.1, 7.72
     - 159.0, 6.78
   * - SAD lanes
     - 146.8, 24.74
     - 174.6, 26.60
   * - pixel input buffer
     - 26.9, 1.34
     - 35.4, 0.99
   * - line-buffer control
     - 38.1, 1.37
     - 76.2, 1.59
   * - clock tree
     - 35.6, 8.86
     - 29.5, 7.56

The band does what it was meant to do locally. The window's gated clock subtrees shrank (clock tree 1.3 mW less), the spine got 11 mm shorter, and each ``pix_data`` bit now runs 96 um instead of 414 um. But the lanes lost more than that: squeezed into the rows below the band, they took 3,800 more cells of repair and 28 mm more wire, and the SRAM write registers, pushed out of the band, ran to the ends of the SRAM row (line-buffer wire doubled). Lowering the band and giving the write registers their own strip (fp-2) fixed timing but not the wire. The fill buffers alone at the pins (fp-3) pulled the current-block register west with them, and the spine grew to 197 mm. With only the storage registers in a thinner band (fp-4), their logic and the write registers piled up at the east end of the SRAM row: 1,611 nets had to cross the 17 um beside the row, and global routing failed (GRT-0116).

The placer's own arrangement (fp-0) has the least wire and the least power of the five, so release 1.2 keeps it, with the pins fixed from the released abstract. The window still wraps the lanes and the fill buffers still sit over them (doc/plan.rst, Floorplan and clocking). Power figures are sign-off's power check at TT on the sustained workload; they rest on the SRAM's typical-only view and are estimates. These runs were not signed off.
