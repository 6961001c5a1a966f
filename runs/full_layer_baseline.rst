Release 1.7 baseline: timing behind the clock tree
=================================================

Release 1.6 keeps release 1.5's base layout (eb15-12b), so this baseline is that layout's clock stage. We ran the clock stage once more on release 1.5's placed database, with the stage reports of release 1.7 added around the repair behind the tree (flow/repair_record.tcl): the twenty worst setup paths at SS before the repair, with the clock arrival at each end and the places of the first and last gate, and the cells that each repair changed. The reports change nothing in the layout: the stage wrote a DEF identical to release 1.5's clock stage. Timing is the stage's own, at 689.7 ps on the placement's wire estimate with the tree propagated.

Worst paths before the repair
-----------------------------

The tree left 152 ends failing, worst -267.9 ps and -1,038 ps in all. The placement had handed on +21.7 ps.

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - launch clock (ps)
     - capture clock (ps)
     - skew (ps)
     - start at (um)
     - end at (um)
     - start
     - end
   * - -267.9
     - 273.2
     - 206.5
     - -66.7
     - 136.5, 93.4
     - 8.5, 107.5
     - line_buffer.beat[3]
     - line_buffer.slot[0].gate (ENA)
   * - -54.0
     - 273.2
     - 209.8
     - -63.4
     - 135.1, 93.4
     - 209.4, 105.6
     - line_buffer.beat[0]
     - line_buffer.slot[15].gate (ENA)
   * - -33.8
     - 273.2
     - 274.7
     - +1.5
     - 136.5, 93.4
     - 196.9, 44.8
     - line_buffer.beat[3]
     - line_buffer.queue.read_ptr[7]
   * - -31.8
     - 273.2
     - 274.6
     - +1.4
     - 136.5, 93.4
     - 196.8, 44.3
     - line_buffer.beat[3]
     - line_buffer.queue.read_ptr[6]
   * - -20.2
     - 273.2
     - 274.7
     - +1.5
     - 136.5, 93.4
     - 195.6, 44.8
     - line_buffer.beat[3]
     - line_buffer.queue.read_ptr[8]
   * - -19.5
     - 273.2
     - 274.7
     - +1.5
     - 136.5, 93.4
     - 195.3, 45.1
     - line_buffer.beat[3]
     - line_buffer.queue.read_ptr[0]
   * - -19.4
     - port
     - 222.5
     -
     - port
     - 199.6, 9.7
     - dec_ready
     - search.output_buffer.head_gate (ENA)
   * - -15.5
     - 271.2
     - 260.4
     - -10.8
     - 109.8, 39.7
     - 106.5, 54.5
     - pixel_input.cur_pix[407]
     - search.lane[7].unit.column_sad_q[67]
   * - -14.0
     - 271.6
     - 259.4
     - -12.2
     - 109.1, 44.3
     - 82.6, 59.1
     - pixel_input.cur_pix[409]
     - search.lane[6].unit.column_sad_q[62]
   * - -13.8
     - 271.5
     - 268.2
     - -3.3
     - 129.1, 13.2
     - 181.2, 2.7
     - search.lane[4].unit.sad_q[1]
     - search.lane[4].unit.pair_cost[15]
   * - -13.3
     - 271.6
     - 262.4
     - -9.2
     - 110.7, 44.0
     - 147.5, 38.1
     - pixel_input.cur_pix[161]
     - search.lane[2].unit.column_sad_q[65]
   * - -12.6
     - 271.2
     - 260.4
     - -10.8
     - 109.8, 39.7
     - 106.7, 55.1
     - pixel_input.cur_pix[407]
     - search.lane[7].unit.column_sad_q[69]
   * - -12.4
     - 272.5
     - 265.9
     - -6.6
     - 112.2, 45.1
     - 172.7, 55.6
     - search.lane[6].unit.sad_q[30]
     - search.lane[6].unit.pair_cost[31]
   * - -11.5
     - 268.7
     - 263.2
     - -5.5
     - 48.2, 45.1
     - 69.6, 20.2
     - window.tap_pix[792]
     - search.lane[7].unit.column_sad_q[39]
   * - -10.8
     - 273.7
     - 263.4
     - -10.3
     - 35.6, 5.1
     - 62.1, 5.4
     - pixel_input.cur_pix[4]
     - search.lane[3].unit.column_sad_q[8]
   * - -10.7
     - 271.2
     - 260.4
     - -10.8
     - 109.8, 39.7
     - 106.7, 54.0
     - pixel_input.cur_pix[407]
     - search.lane[7].unit.column_sad_q[68]
   * - -10.5
     - 271.1
     - 259.5
     - -11.6
     - 111.7, 40.5
     - 81.8, 61.3
     - pixel_input.cur_pix[160]
     - search.lane[6].unit.column_sad_q[67]
   * - -9.9
     - 266.0
     - 262.4
     - -3.6
     - 167.5, 54.0
     - 147.6, 39.4
     - window.tap_pix[710]
     - search.lane[2].unit.column_sad_q[69]
   * - -9.7
     - 274.8
     - 268.1
     - -6.7
     - 165.3, 42.7
     - 169.0, 42.1
     - search.lane[0].unit.sad_q[45]
     - search.lane[0].unit.part_cost[62]
   * - -8.8
     - 271.6
     - 259.3
     - -12.3
     - 109.1, 44.3
     - 82.2, 58.6
     - pixel_input.cur_pix[409]
     - search.lane[6].unit.column_sad_q[64]

The worst end is not the SRAM's own clock gate (``memory_gate``, enabled by ``access``) but the gate of SRAM slot 0's write register (``slot[0].gate``), which clocks the 42 flip-flops of the pending word and column and is enabled by the beat decode ``take && beat == 0``. Its full path::

     3    2.2   40.5   73.8  347.0 ^ line_buffer.beat[3]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
     ...
     9    5.0   31.3   69.2  641.6 v _084103_/Y (AND2x2_ASAP7_75t_L)
     5   46.1  574.7  206.7  848.4 ^ _084104_/Y (INVx1_ASAP7_75t_L)
               746.7  169.0 1017.4 ^ line_buffer.slot[0].gate.icg/ENA (ICGx8DC_ASAP7_75t_L)
                     -104.5  749.5   library setup time

At placement the same path had +228.9 ps, with the gate an ICGx1 at (194.6, 43.2), beside the beat decode and the position queue. The tree builder moved the gate to the centre of its flip-flops under SRAM 0, 250.4 um away, and sized it to an ICGx8DC, but left the enable where it was: one INVx1 now drives 46 fF of wire at a slew of 575 ps, and the gate's setup at that slew is 104.5 ps. The gate's clock also arrives 67 ps ahead of the beat counter's, as every gate's does. The second end, slot 15's write gate, moved from (186.0, 92.3) to (209.4, 105.6). Of the block's 258 clock gates, the tree builder moved 146 by more than 20 um and sized 255; slot 0's gate moved farthest, then the current-block and tap gates (117 um).

The paths from ``beat`` to the position queue's read pointer (-34 ps) are the same decode feeding ``pop``: the beat counter stands at the north edge and the queue in its region at the east edge. The rest of the list, from -15.5 ps on, is the lanes' first stage and cost registers, whose capture clocks arrive 3 to 12 ps ahead of their launch clocks.

The repair behind the tree
--------------------------

At the price of area that the stage set for release 1.5 (30% of area for 1% of period), the setup repair took the block from -267.9 ps to -0.4 ps. Its own table shows the first sizing round alone resizing 8,610 cells, and in all it removed 4,167 buffers, inserted 6,266, resized 29,888 cells and swapped pins on 3,158. Compared cell by cell, before and after:

.. list-table::
   :header-rows: 1

   * - repair
     - sized
     - added
     - removed
     - rewired
     - changed in all
   * - setup
     - 8,143 (4,417 gates, 2,024 inverters, 899 flip-flops, 803 buffers)
     - 5,971 (3,415 inverters, 2,556 buffers)
     - 3,822 (2,899 inverters, 922 buffers, 1 gate)
     - 25,979
     - 43,915
   * - hold
     - 11
     - 2,176 hold buffers
     - 0
     - 899
     - 3,086

Rewired cells keep their cell but have other nets on their inputs (pin swaps, and the loads that new buffers take over). The setup repair moved 818 cells off the rails that sag most. The stage handed on +3.0 ps with 91,784 cells and 15,132.6 um2.

So one misplaced gate set the size of the whole repair: a miss of 268 ps made the repair size the whole block for slack and area, and where such a gate lands depends on small differences in the placement, which is why the cell area after routing ranged from 15,208 to 16,209 um2 over release 1.5's runs.

Hold buffers by clock branch
----------------------------

Release 1.6's final layout has 3,420 hold buffers, 3,277 of them on chains that end on data pins alone (scripts/hold_trace.py). scripts/hold_branches.tcl follows each such chain to its end pins and times the worst hold path through each pin at FF in the functional mode, on parasitics extracted from the final DEF: the launch and capture registers, the clock gate and leaf buffer of each, their clock arrivals, the skew as built and as the hold check sees it, and the slack the pin would keep without its chain (the chain's own delay taken off, to first order). scripts/hold_branches.py groups the pins by launch and capture gate, with lanes, slots and pixels folded. ``make hold-branches`` runs both on the final layout.

.. list-table::
   :header-rows: 1

   * - launch, capture
     - buffers
     - pins
     - pins that need their chain
     - check skew, median (ps)
   * - line_buffer.slot[*], SRAM pins (memory_gate)
     - 2,043
     - 671
     - 670
     - +2.1
   * - pixel_input.fill_buffer[*], pixel_input.current_gate
     - 475
     - 387
     - 1
     - +11.9
   * - lane stage 1, lane stage 2
     - 232
     - 146
     - 0
     - +17.2
   * - port rec_data, ungated line_buffer
     - 167
     - 33
     - 33
     - +27.7
   * - lane stage 0, lane stage 1
     - 123
     - 102
     - 0
     - +18.5
   * - port pix_data, fill buffer
     - 88
     - 85
     - 23
     - +26.0
   * - 15 more groups
     - 149
     - 127
     - 
     - 

The pins "that need their chain" would keep less than the 6 ps hold margin without it. Two causes carry almost all of the buffers:

- The SRAM inputs (2,043 buffers on 671 pins) hold against the SRAM model's flat 50 ps hold time and the 8 ps uncertainty, not against skew: the SRAM clock arrives 5.7 ps ahead of the pending registers as built. The chains carry about twice the delay they need (median slack 23.5 ps against the 6 ps margin), because the repair behind the tree sized them on the placement's wire estimate out of BUFx2 cells.
- 1,014 buffers on 813 pins are not needed in the routed block: those pins keep at least 6 ps without their chains at both FF and SS. They were added by the repair behind the tree, at its 6 ps margin on the placement's estimate, and nothing removes them later.

The lanes' first-stage gates, clocked one buffer late, take no part: no chain ends on a path into stage 0, and the tree builder balanced the extra buffer away (the stage-0 registers' clocks arrive at a median of 157.1 ps at FF, against 160.6 ps for all registers). The ``rec_data`` port's 167 buffers (about five a pin) are needed at every corner: its zero minimum input delay counts from the mean clock arrival, and the write-back registers sit on a late leaf. The SRAM clock buffers take 15 ps from every SRAM input's hold slack at FF, but without them the SRAM pins would leave the registers' spread (57.5 ps at SS against the 60 ps limit), so they stay.

Skew is small where launch and capture share a branch. The hold check widens it where they part near the tree's root, through the 5% derate on the unshared clock path: median skew as built -2.9 ps at FF, +11.2 ps as the check sees it.
