Release 1.4 as a base for metal-only changes
=============================================

Before planning release 1.5 we measured release 1.4's routed layout (pw14-4, commit 1aefe65, final DEF hash 714c3aab2456abd7) for what a metal-only change would need from it. The layout has no spare cells. The figures below come from its final netlist, its sign-off power reports at both grades (instances and activity of the sustained workload), and a session of scripts/clock_sinks.tcl on the final DEF with parasitics extracted by the platform's rules, at the FF corner for hold and at SS for the tree slew.

Hold buffers by chain end
-------------------------

scripts/hold_trace.py follows every hold buffer through the hold buffers behind it to the pins its chain drives.

.. list-table::
   :header-rows: 1

   * - chain ends on
     - buffers
     - end pins
     - power at 1.35 / 1.45 GHz (mW)
   * - scan input
     - 7,963
     - 6,855 (5,266 of them in the window)
     - 0.322 / 0.344
   * - data input
     - 2,587
     - 1,322
     - 0.238 / 0.255
   * - SRAM input
     - 9
     - 4
     - 0.003
   * - pins of more than one kind
     - 53
     -
     - 0.004
   * - all
     - 10,612 (8,364 BUFx2, 2,248 BUFx4)
     -
     - 0.566 / 0.607

Three quarters of the hold buffers serve the scan path. Their area is about 630 um2 of the block's 15,634 um2.

Scan steps by clock gate
------------------------

scripts/scan_hops.py takes every scan step, from one flip-flop's QN to the next one's scan input, with both flip-flops' clock gates and FF arrivals. The chains were stitched by location alone, so a chain crosses from one gate's flip-flops to another's at most steps: each core chain holds 34 to 76 gates, and every gate but the hclk one is split.

.. list-table::
   :header-rows: 1

   * - step
     - steps
     - capture clock later
     - hold buffers
   * - within one leaf net
     - 3,536
     - 1,728
     - 2
   * - between leaf nets of one gate
     - 938
     - 488
     - 19
   * - between gates
     - 12,097
     - 6,044
     - 7,937

The arrivals of two flip-flops behind different gates differ by no more than about 20 ps at FF, and by 0 ps on average. What makes the steps between gates fail hold is the timing derate (5% of each path, early and late), which applies to the whole clock path behind the point where the two branches part. Behind one leaf net that part is a few picoseconds of wire, so even a capture clock 2 to 4 ps late needs no buffer. Between gates it is most of the tree, and a step needs a buffer unless its capture clock arrives about 8 ps before its launch clock.

The scan wire, taken as the Manhattan length between the two flip-flops of each step, is 56.7 mm. At the workload's activity of each launching QN, with the platform's 0.173 fF/um and 0.6 fF for the scan input, its switching power is about 0.75 mW at 1.35 GHz and 0.81 mW at 1.45 GHz (an estimate: the real branch to the scan input is part of a routed tree).

Tree slew
---------

The worst slews of the tree at SS in functional mode (limit 60 ps) are on the inputs of leaf buffers.

.. list-table::
   :header-rows: 1

   * - pin
     - cell
     - slew (ps)
     - place (um)
   * - clkbuf_leaf_9__017177_/A
     - BUFx4 LVT
     - 57.3
     - 142.5, 57.5
   * - clkbuf_leaf_0__017177_/A
     - BUFx4 LVT
     - 57.2
     - 51.0, 3.2
   * - clkbuf_leaf_1__017177_/A
     - BUFx4 LVT
     - 57.1
     - 46.4, 49.1
   * - clkbuf_2_0__f_clk_core/A
     - BUFx12f SLVT
     - 56.4
     - 178.5, 58.1

Seven of the eight worst are leaves of one gated net, the tap registers' gate, whose 994 flip-flops run along the whole spine. Its level-one buffer at (95.5, 32.4) drives ten leaf buffers up to 72 um away. Twelve of the tree's 19,821 pins are above 50 ps and eight above 55 ps.

What this decided
-----------------

Stitching each chain by clock gate should remove nearly all the scan hold buffers, since steps within a gate needed 21 buffers in 4,474 steps. About 250 steps between gates remain, one less than the gates of each chain, and the order of the gates, or a lockup latch, decides whether those need repair. The tree needs a rule for the wire between its cells, not a tighter slew aim at the registers, whose worst pin is 41 ps. The change plan (doc/change_1_5.rst) starts from these figures.
