Release 1.8 compact derivative: trials and layouts
==================================================

Every run is the whole flow from synthesis of release 1.7's RTL with the derivative's design file (ID 0x4250_1800) at 8 threads, at 689.7 ps, in an outline of 200.988 x 139.59 um. The runs c1 and c2 were made in build folders of their own and repeat exactly: c1 is the derivative's settings without the hold cells (``make LAYOUT=compact VARIANT=hold_buffers flow``), and c2 is the same with them. Release 1.7's figures are those of r17-6 (runs/full_layer_1_7.rst).

Outline trial
-------------

Trial c1 took release 1.7's settings with only the width, the south pins, the placement density (0.80) and the position queue's region changed.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.7 (r17-6)
     - c1 at 200.988 um
   * - core, cells and SRAMs at the floorplan
     - 30,785.8 um2, 63.2%
     - 27,689.3 um2, 70.4%
   * - standard-cell rows
     - 22,206.5 um2
     - 18,891.3 um2
   * - placed, row density
     - 14,390.2 um2, 65.2%
     - 14,306.1 um2, 76.1%
   * - placed worst setup at 689.7 ps
     - +37.3 ps
     - +33.1 ps
   * - tree's worst setup before repair
     - +1.7 ps
     - -1.0 ps
   * - cells changed behind the tree, setup and hold
     - 117 and 3,279
     - 815 and 3,164
   * - global routing, gcell edges over the adjusted capacity
     - 3 (4 in the second pass), free tracks on all
     - 8, free tracks on all
   * - router violations, signal wire
     - 0, 729.3 mm
     - 0, 667.8 mm
   * - final cells, area
     - 92,163, 14,989.8 um2
     - 91,567, 14,906.8 um2
   * - final setup and hold at 689.7 ps, loop
     - +3.4, +9.7, +44.1 ps
     - +3.3, +9.1, +51.1 ps

Placement density of c1 by bins of 22.3 x 19.9 um, in % of each bin's row area (``scripts/place_density.py`` on the placed DEF). The rows beside the SRAM row are gone, so the two top lines are empty.

::

    y (um)          11     33     56     78    100    123    145    167    190
    79.8- 99.7   66.7   76.2   76.1   71.0   76.6   71.5   77.5   75.2   68.8
    59.8- 79.8   77.5   78.9   82.9   82.9   79.2   80.7   80.9   78.4   76.3
    39.9- 59.8   78.8   78.2   82.4   82.3   81.3   81.9   76.2   29.0   53.6
    19.9- 39.9   78.7   77.7   80.1   79.9   75.9   82.0   74.9   79.4   74.3
     0.0- 19.9   68.2   79.0   76.6   75.4   78.8   82.3   77.0   75.1   79.6

The bins at 29.0% and 53.6% hold the position queue's region, which the placer keeps for the queue alone. The lane array and the spine, between x = 45 and 135 um and y = 20 and 80 um, are the densest at 79 to 83%.

The global router's congestion report of c1 names seven horizontal gcell edges, all in one column at x = 119.1 um between y = 16.0 and 21.1 um, in the lane array, with usage one to three tracks over the adjusted capacity of 11 to 25. Release 1.7's four were scattered (x = 65, 97, 130 um). None is an overflow of the layer's real capacity, and detailed routing left no violation.

So the width is the requirement's largest on the site grid, and the derivative's plan (doc/change_1_8.rst) starts from it.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - placed slack (ps)
     - before repair (ps)
     - changed, setup and hold
     - final cells, area (um2)
     - final setup, hold (ps), SLVT
     - hold buffers (hold cells)
   * - c1
     - outline, pins, density 0.80, region
     - +33.1
     - -1.0
     - 815 and 3,164
     - 91,567, 14,906.8
     - +3.3, +9.1, 17.37%
     - 3,116
   * - c2
     - c1 with the hold cells
     - +33.1
     - -1.0
     - 815 and 1,296
     - 90,317, 14,777.0
     - +3.1, +8.9, 21.74%
     - 1,873 (1,682)
   * - c3
     - c2, south pins in order, skew bound 30 ps, slew aim 45 ps
     - +31.6
     - -3.4
     - 381 and 1,240
     - 90,092, 14,782.9
     - +10.0, +7.4, 21.95%
     -
   * - c4 (not kept)
     - c3, BUFx24 tree buffers split with a twin
     - +31.6
     - -21.5
     - 228 and 1,279
     - 90,109, 14,789.1
     - +3.1, +7.1, 14.12%
     -
   * - c6 (final)
     - c3, leakage recovery margin 5 ps
     - +31.6
     - -3.4
     - 381 and 1,240
     - 90,092, 14,782.9
     - +5.0, +7.4, 14.33%
     - 1,756 (1,682)
   * - c6 without hold cells
     - c6 built with ``VARIANT=hold_buffers``
     - +31.6
     - -3.4
     - 381 and 3,502
     - 91,732, 14,941.0
     - +5.0, +8.0, 16.44%
     - 3,396

c1 and c2. The hold cells took the hold repair behind the tree from 3,164 changed cells to 1,296, the hold buffers from 3,116 to 1,873, and the cells by 1,250 and 129.8 um2. Sign-off's power check on both layouts gave 85.650 mW (c1) and 85.672 mW (c2), with leakage 2.329 and 2.357 mW, so the hold cells cost 0.02 mW and save 0.9% of the cell area. The hold cells are not confined to the SRAM inputs: the repair put them wherever it padded, on the ``rec_data`` port buffers and on some ``pix_data`` and ``dec_ready`` paths too.

c2 failed the own floorplan check: three AHB pins within 1 um of the old east corner (``ahb_hrdata[11]``, ``[13]``, ``[14]``) were taken for east pins, moved by the narrowing first and then scaled, and landed west of ``scan_out[14]``. flow/pins.tcl now sorts the south pins out before the east move. Sign-off of c2 at 1.35 GHz passed every check of the layout (setup +59.2 ps, hold +8.1 ps, 45.22 mW outside the SRAMs, IR drop 0.80%), but it read 58.6 ps of skew against the 60 ps limit, and the own clock check 55.2 ps: the back end's ungated registers (``registers.count_crossing.blk_done``, ``search.last_q``, ``line_buffer.queue.write_ptr``) arrived at 207 ps, 45 ps ahead of the lanes. The tree builder had left 45.0 ps against its 40 ps bound.

c3 bounds the builder at 30 ps: it left 22.5 ps, and the own clock check read 30.5 ps routed, latency 238.5 ps. The tree slew aim of 45 ps at the placement's estimate left 58.2 ps routed at ``clkbuf_1_0_0__017152_/A``: four BUFx24 roots under lane gates saw 47 to 57 ps at the estimate and had no larger size.

c4 gave each such BUFx24 a twin on the same input, with the far half of its loads. The slew at the twin's loads fell to 27 to 34 ps at the estimate, but each lane gate then drove two BUFx24 up to 70 um apart, and the routed tree read 108.7 ps at ``clkbuf_0__017179_/A``, 65.6 ps of skew and 278.8 ps of latency, failing the own clock check. The twin was taken out again, and the tree slew aim is listed as missed.

c6. With the skew bound, routing handed c3 on with +13.1 ps at 689.7 ps, and leakage recovery's 40 ps round took the worst path down to its 10 ps margin. From then on each round left some path a hundredth of a ps under the floor that undoing its own cells did not win back, so the 30, 25, 20 and 15 ps rounds were undone whole (recovery log of c3: "above 30 ps, 3966 tried, 0 kept LVT after 9 passes"). With a 5 ps margin every round keeps swaps (c6: 10,780 at 40 ps, 3,212 at 30 ps, 1,069 at 25 ps, 1,221 at 20 ps, 1,073 at 15 ps), and SLVT falls from 21.95% to 14.33%. The routed layouts of c3 and c6 are the same (DEF hash e370af8dba998afe after routing). The final layout (DEF hash f18688989a139b89) was built twice, in its own folder and in build/bp_search_compact, with the same result, and release 1.7's layout, rebuilt with the final scripts, kept its hash 504987adb0875483.

Hold cells
----------

c6 and its build without hold cells differ in the hold cells alone. The hold cells save 1,640 cells and 158.1 um2 and lower the SLVT share, since leakage recovery has more setup slack to give.

.. list-table::
   :header-rows: 1

   * - hold buffers by chain end (scripts/hold_trace.py)
     - without hold cells
     - with hold cells
   * - all
     - 3,396
     - 1,756 (1,682 hold cells)
   * - on data pins alone
     - 3,277
     - 784
   * - on scan inputs
     - 99
     - 79
   * - on SRAM pins alone
     - 20
     - 17
   * - on chains that end on pins of several kinds
     - 0
     - 876

By clock branch (``make hold-branches``, at FF in the functional mode), the build without hold cells has 2,481 of its 3,277 data hold buffers on the 672 pins from the line buffer's slot registers to the SRAM gates' domain, which the SRAM's flat 50 ps hold time needs. With hold cells that group has 6 buffers on data pins alone, because a hold cell now sits where the slot register's net forks to the SRAM pin and the next register, and those chains count as shared. The largest groups left are the fill buffers into the current-block gate (334) and the lanes' first stage into the second (116), as in release 1.7.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - figure
     - c2 at 1.35 GHz
     - c6 at 1.35 GHz
     - c6 at 1.45 GHz
   * - verdict
     - FAIL (no views, no record yet)
     - PASS, 29 passed, recorded
     - PASS, 29 passed, recorded
   * - setup at SS, TT, FF
     - +59.2, +162.8, +213.1 ps
     - +57.6, +153.1, +200.9 ps
     - +6.6, +102.1, +149.9 ps
   * - hold at FF, SS
     - +8.1, +28.3 ps
     - +7.0, +26.2 ps
     - same
   * - skew (sign-off's figure), latency at SS
     - 58.6, 225.5 ps
     - 39.4, 212.9 ps
     - same
   * - power, outside the SRAMs, clock
     - 85.67, 45.22, 6.77 mW
     - 85.45, 45.00, 7.43 mW
     - 89.09, 48.18, 7.96 mW
   * - leakage
     - 2.36 mW
     - 2.30 mW
     - 2.30 mW
   * - IR drop
     - 0.80%
     - 0.78%
     - 0.84%
   * - cell area, signal wire
     - 14,777.0 um2, 665.4 mm
     - 14,782.9 um2, 648.5 mm
     - same

Sign-off gives the derivative's utilisation as 110.3%, since it takes the rows' bounding box, which ends under the SRAM row, for the core. The own floorplan check counts over the die less its margins (75.3%), and the flow over the core (75.1%).

Not checked: the derivative was not built twice with a small change, so its repeatability is unmeasured; the tree slew aim of 50 ps is missed (58.2 ps routed).


Release 1.7 against the derivative
----------------------------------

Both columns come from the recorded sign-off runs at 1.35 GHz (runs/signoff.csv), the flows' own reports at 689.7 ps and the own checks, on r17-6 and c6. Power is at TT on the sustained workload, an estimate on the SRAM's typical view.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.7 (r17-6)
     - derivative (c6)
   * - setup at SS and FF, functional mode
     - +56.9, +202.0 ps
     - +57.6, +200.9 ps
   * - hold at FF and SS, functional mode
     - +7.0, +29.0 ps
     - +7.0, +26.2 ps
   * - scan shift, setup at SS and hold at FF
     - +580.9, +7.6 ps
     - +564.0, +7.0 ps
   * - running-best loop at 689.7 ps
     - +44.1 ps
     - +69.8 ps
   * - tree's slack before repair, cells changed for setup and hold
     - +1.7 ps, 117 and 3,279
     - -3.4 ps, 381 and 1,240
   * - insertion, skew, tree slew at SS (own check)
     - 260.5, 38.9, 56.8 ps
     - 238.5, 30.5, 58.2 ps
   * - power, outside the SRAMs
     - 86.62, 46.16 mW
     - 85.45, 45.00 mW
   * - clock, sequential, combinational outside the SRAMs
     - 7.17, 13.60, 25.39 mW
     - 7.43, 13.72, 23.85 mW
   * - leakage
     - not recorded
     - 2.30 mW
   * - cells, cell area
     - 92,163, 14,989.8 um2
     - 90,092, 14,782.9 um2
   * - cells and SRAMs over the core, floorplan and routed
     - 63.2%, 68.2%
     - 70.4%, 75.1%
   * - hold buffers (hold cells)
     - 3,177
     - 1,756 (1,682)
   * - spare groups, share of the cells, farthest cell
     - 90, 1.21%, 15.9 um
     - 72, 0.98%, 16.3 um
   * - signal wire
     - 729.3 mm
     - 648.5 mm
   * - SLVT share
     - 16.69%
     - 14.33%
   * - static IR drop
     - 0.65%
     - 0.78%

Power by unit (runs/unit_placement.rst and runs/unit_placement_compact.rst) moves little: the lanes 23.57 to 23.07 mW, the spine 7.21 to 6.75 mW, the window band 3.21 to 2.99 mW, the clock tree 6.62 to 6.90 mW. The line-buffer control falls from 4,967 cells and 664.9 um2 to 3,441 cells and 540.2 um2, where the hold cells took the place of the buffer chains in front of the SRAM inputs, and the clock tree grows from 1,475 to 1,650 cells under the tighter skew bound.
