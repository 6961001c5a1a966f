Release 1.8 change plan
=======================

Release 1.8 adds a compact derivative of the block for a narrower slot in the chip, beside release 1.7's layout, which stays on main as it is. The derivative has release 1.7's RTL, pins, SRAMs, function, port budgets and clocks, and its height, so that its west and east pins meet the neighbouring blocks where release 1.7's do. It is at most 90% of release 1.7's area. Its ID register reads 0x4250_1800. Every locked limit holds at 1.35 GHz, and the 1.45 GHz grade is an aim.

Outline
-------

Release 1.7's outline is 223.344 x 139.59 um (31,176.6 um2) at 63% starting utilization. 90% of it is 28,059 um2, which at the same height allows 201.0 um of width. On the site grid that is 3,702 sites of 0.054 um plus two 0.54 um margins.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.7
     - derivative
   * - die
     - 223.344 x 139.59 um, 31,176.6 um2
     - 200.988 x 139.59 um, 28,055.9 um2 (90.0%)
   * - core
     - 222.264 x 138.51 um, 30,785.8 um2
     - 199.908 x 138.51 um, 27,689.3 um2
   * - 16 SRAMs with their halo and channels
     - 194.9 x 44 um
     - the same
   * - standard-cell rows
     - 22,206.5 um2
     - 18,891.3 um2
   * - synthesized cells (floorplan stage)
     - 13,465.6 um2
     - 13,487.5 um2
   * - starting utilization, cells and SRAMs over the core
     - 63.2%
     - 70.4%
   * - row density after placement
     - 65.2%
     - 76.1%

The whole width goes out of the standard-cell rows. The SRAM row keeps its length of 190.9 um, so the two columns beside its ends shrink from 15.7 um to 4.5 um. With the 2 um halo that leaves 2.5 um, less than the 4 um that the tap rows need, so no rows stand there at all, and the cells that release 1.7 put beside the row (window slices 0 and 7 and part of the line-buffer control) move under it. Everything below the row loses 22.4 um of width.

We ran the outline at 201.0 um first, with release 1.7's settings and only the width, the pins and the position queue's region moved (trial c1, runs/compact_1_8.rst). It placed with +33.1 ps at 689.7 ps (release 1.7: +37.3 ps), global routing left 8 gcell edges above their adjusted capacity with free tracks on all of them (release 1.7: 3), the tree left -1.0 ps before its repair (release 1.7: +1.7 ps), and the routed block had no router violations with 667.8 mm of signal wire (release 1.7: 729.3 mm). So the width is the requirement's largest, 200.988 um, and no smaller outline was tried: the area goal is a maximum, and the derivative's margins are thinner than release 1.7's everywhere else.

Pins
----

Every port keeps its layer and size. The west pins stay where release 1.7's abstract puts them. The east pins keep their heights and move to the new east edge. Along the south edge the pins keep release 1.7's order. The group from ``ahb_hwdata[20]`` east, which holds the AHB pins with ``hclk``, ``hresetn``, ``scan_in[0]``, ``scan_out[0]`` and ``scan_out[15]``, moves west by 466 M5 tracks (22.368 um), so it keeps its spacing of 0.096 um and its distance from the east edge, next to the register file in the south-east corner. The scan pins, ``clk_core``, ``scan_en`` and ``rst_core_n`` to the west of it close up in proportion (0.893 of their x), snapped to the M5 tracks and at least two tracks apart. ``clk_core`` lands at 99.8 um, near the middle of the new edge (flow/pins.tcl).

SRAM row
--------

The row is release 1.7's: slice s keeps SRAM s in R180 and SRAM 8 + s in MX with the pin edges facing a 6 um channel, pairs back to back, centred along the north edge. A narrower channel would give the row back 8 um per channel to the cells below, but every SRAM has about 80 signal pins on the channel edge, and the channel's M5 tracks carry them down to the window logic. We keep the channel.

Regions and density
-------------------

Release 1.7's plan is kept: the window band under the SRAM row, the lane array with the broadcast spine spread over it, the cost trees, the running bests, the pair merge and the decision output in the east beside the ``dec_*`` pins, and the register file in the south-east corner. The position queue's region keeps its size and its place at the east edge (155.6 to 200.4 um, 44 to 56 um). The placement density target rises from 0.70 to 0.80, since the cells fill 76% of the rows after placement.

Trial c1's placement by bins of 22.3 x 19.9 um, in % of each bin's row area (scripts/place_density.py):

.. list-table::
   :header-rows: 1

   * - y (um)
     - 0 to 45
     - 45 to 89
     - 89 to 134
     - 134 to 179
     - 179 to 201
   * - 79.8 to 99.7 (under the SRAMs)
     - 67 to 76
     - 71 to 76
     - 72 to 77
     - 75 to 78
     - 69
   * - 39.9 to 79.8
     - 77 to 79
     - 82 to 83
     - 79 to 82
     - 29 to 81 (the queue's region)
     - 54 to 76
   * - 0 to 39.9
     - 68 to 79
     - 75 to 80
     - 76 to 82
     - 75 to 79
     - 74 to 80

The lane array and the spine carry 79 to 83%, the densest part of the block, and the band under the SRAMs 67 to 78%. The expected routed utilization is 75.5% of the core counting the SRAMs (release 1.7: 68.2%), about 79% of the rows.

Power grid and IR drop
----------------------

The grid is release 1.7's, laid by pitch from the core's edges, so it loses four M5 and M6 straps, two M7 and M8 straps and one M9 strap with the width (eleven M9 straps become ten). The cells and their power hardly change, so about the same current flows through 90% of the grid, and the drop rises in proportion or a little more: sign-off read 0.80% (5.6 mV) on c2 against release 1.7's 0.65%, an estimate on the SRAM's typical view, well under the 3% limit.

Clock tree
----------

The tree is release 1.7's: BUFx16f roots, SLVT upper levels, LVT leaves, gates at their loads, a BUFx12f before each SRAM clock pin, the lanes' first-stage gates one buffer late. In trial c1 the back end's ungated registers stood closer to the root than in release 1.7, and the tree had 45.0 ps of skew behind the builder (bound 40 ps) and 55.2 ps routed at SS, against the 60 ps limit (release 1.7: 38.9 ps). The derivative bounds the builder at 30 ps. Release 1.7's routed tree slew was 56.8 ps against the 50 ps aim, 6.8 ps above its estimate at placement, so the derivative sizes tree buffers up to a 45 ps aim at the estimate. Where a BUFx24 still misses, the wire to its loads is what is slow: the roots under the lane gates drive leaf buffers spread over 130 um of the lane array. A twin buffer on the same input, taking the far half of the loads, was tried (c4) and put the slow wire in front of the two buffers instead, so the 50 ps aim is not met.

Spare grid
----------

The spare grid is laid over the standard-cell area by the same rule, at most 17 um between groups. The area below the SRAM row gets 12 by 6 groups 16.7 x 15.8 um apart. The two areas beside the row's ends have no rows, so they get no groups, and the cells they held move under the row, within the grid's reach. That gives 72 groups of 16 cells (144.9 um2, 1.0% of the cells) against release 1.7's 90. The spare check holds every cell within 20 um of a group's centre.

Hold cells
----------

In release 1.7 the hold repair padded data inputs with 3,008 buffers, most of them in chains of two or three BUFx2 in front of the SRAMs' inputs, whose model has a flat 50 ps hold time. The kit's hold cells, HB1xp67 to HB4xp67, give the delay of a buffer chain in one cell. The settings of the derivative open them to the hold repair behind the tree and on global routes, and bar them everywhere else (``hold_cells``, and ``repair_hold`` in flow/setup.tcl). The repair of routed wires keeps them barred. The repair uses them wherever it pads, so they also land on the ``rec_data`` port buffers and on a few ``pix_data`` and ``dec_ready`` paths, not only in front of the SRAMs. In trial c2 the hold repair behind the tree changed 1,296 cells against 3,164 in c1, the hold buffers fell from 3,116 to 1,873 (1,682 of them hold cells), and the cells fell by 1,250 and 129.8 um2. Sign-off's power check gave 85.672 mW for c2 and 85.650 mW for c1, so they cost 0.02 mW. A build without them (VARIANT=hold_buffers) keeps the comparison repeatable.

Leakage recovery
----------------

With the skew bound of 30 ps, routing hands the derivative on with about 13 ps at 689.7 ps (c3). Leakage recovery may then give slack down to its 10 ps margin, and its 40 ps round took the worst path there. Every later round then left some path a hundredth of a ps under the floor that undoing its own cells did not restore, so each round was undone whole, and SLVT stayed at 21.95% of the cells. The derivative's recovery keeps 5 ps, still above the ECO's 3 ps, and every round keeps swaps (c6: 14.33%).

ID
--

The derivative's design file (designs/bp_search_compact.json) defines ``BP_SEARCH_RELEASE`` as 8'h18, which sets ID_RELEASE in the register file, and its bench define expects 0x4250_1800. Release 1.7's design file defines nothing, and the RTL's default is 8'h17, so release 1.7's netlist is the same as before, bit for bit. Synthesis, equivalence, the simulator and the sign-off command read the defines of the layout's design file. The metal revision straps are release 1.7's.

Costs and gains
---------------

.. list-table::
   :header-rows: 1

   * - change
     - slack
     - area and wire
     - power
     - run
   * - outline at 200.988 um
     - placed -4.2 ps, tree -2.7 ps against release 1.7
     - 3,120 um2 of die less, 61.5 mm less signal wire
     - less wire to drive
     - c1
   * - hold cells
     - none at setup
     - 1,250 cells and 129.8 um2 less
     - measured by sign-off
     - c2 against c1
   * - tree bound 30 ps, slew aim 45 ps
     - skew 55.2 to 30.5 ps routed, routed setup +3.1 to +13.1 ps at 689.7 ps
     - 14,777.0 to 14,782.9 um2 final
     - about the same clock power
     - c3 against c2
   * - recovery margin 5 ps
     - 5 ps less at 689.7 ps after recovery
     - none
     - less leakage (SLVT 21.95% to 14.33%)
     - c6 against c3

Risks
-----

- Routing. The lane array at 80 to 83% is where release 1.7's horizontal layers were fullest. Trial c1 routed clean, but a change that adds cells there can overflow.
- Leakage recovery. Its rounds stop keeping swaps once the worst path sits on the floor, which the 5 ps margin only moves.
- The 1.45 GHz grade. The derivative hands on the same +3 ps as release 1.7 from its flow, but sign-off's extraction of a denser block may read it lower.
- Skew. A tighter bound costs clock buffers and power, and the early back end is also where the decision outputs leave.
