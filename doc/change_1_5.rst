Release 1.5 change plan
=======================

Release 1.5 is release 1.4's block (RTL freeze b19a060, same function, pins, outline and both speed grades) in a layout that a later release can change in metal alone. It carries spare cells over its core, and its scan chains are stitched by clock gate, so that the hold repair serves the function rather than the scan path. Every limit and goal of release 1.4 stays, and both configurations add one goal: the cell area, spare cells included, may not exceed release 1.4's 15,634 um2.

Baseline
--------

Release 1.4's layout (pw14-4) has no spare cells. Of its 10,612 hold buffers, 7,963 end on scan inputs (runs/eco_base_baseline.rst). Its chains follow location alone, so 12,097 of 16,571 scan steps run between flip-flops behind different clock gates, and those steps took 7,937 of the buffers. Steps within one gate took 21 buffers in 4,474 steps, even where the capture clock came a few picoseconds late, because the timing derate acts only on the short part of the two clock paths that is not shared. The scan wire is about 56.7 mm. The tree's worst slew, 57.3 ps at SS against 60 ps, is on leaf buffer inputs of the tap registers' gated net, up to 72 um from the buffer that drives them.

Measures
--------

.. list-table::
   :header-rows: 1

   * - measure
     - what it should gain
     - area (um2)
     - power (both grades)
     - risk
     - shown by
   * - A. Spare groups on a grid of 15.9 x 15.8 um (84 groups), fixed and dont_touch before global placement
     - a metal-only fix within 8 um of any cell
     - +169 (1.1% of the cells)
     - leakage of 1,344 cells, tied; the flip-flops draw no clock power
     - 84 obstacles in the lane array; repair or filler moving them
     - own spare check, metal-only trial
   * - B. Chains stitched by clock gate: the gates in one sequence, nearest first, cut into 15 chains of 1,079 or 1,080
     - scan hold buffers from 7,963 to a few hundred
     - about -550
     - about -0.3 mW of hold buffers; the scan wire is shorter
     - the scan nets pull a gate's flip-flops together, away from their logic
     - hold trace, area and power of the run
   * - C. A lockup latch on each step between gates (about 250), behind the tree, on the launching flip-flop's leaf net
     - no hold repair on those steps
     - +55
     - about 250 more clock sinks, on gated nets
     - latch timing, the scan flush through latches, the checks that count latches
     - scan flush, hold trace
   * - D. No wire between two cells of the tree longer than 45 um
     - tree slew at most about 50 ps, 10 ps under the limit
     - a few buffers
     - a little clock power
     - insertion and skew
     - own clock check at every corner
   * - E. The chains stitched once placement is done, where the scan nets cannot pull flip-flops
     - the setup repair of release 1.4, with B's buffers gone
     - none
     - longer scan wires
     - scan wire power
     - area and power against B alone

Why not order the gates instead of latching the steps between them: the flip-flops' arrivals at FF spread over about 20 ps, and a step between gates needs its capture clock about 8 ps ahead of its launch clock. A chain of about 18 gates cannot be ordered into steps 8 ps apart, so ordering alone would leave most of those steps to hold repair.

The spare flip-flops join no chain. Their clock, scan enable, scan input and data input are tied low, so they draw no clock power and hold an unknown state. A flip-flop on a chain needs a live clock, which would make it a sink of the tree. A metal-only change that uses one connects its clock and scan pins as the change needs.

Spare groups
------------

Each group holds two NAND2x1, two NOR2x1, two INVx2, two BUFx2, one XOR2x2, one AOI22x1, one OAI22x1, one AO22x1 and two SDFHx1 (the registers' own type, 14,286 of 16,587 flip-flops), with its own TIEHIx1 and TIELOx1. The NAND and and-or inputs are tied high and the rest low, so each tie cell drives 16 or 18 inputs within 8 um. Half the grid pitch is 8 um of wire, about 1.4 fF, with a few input pins about 3 fF. The x1 cells drive that in under 15 ps at SS, well within the clock.

Expected figures
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - expected
   * - cell area (um2)
     - 15,634.2
     - at most 15,634
   * - hold buffers ending on scan inputs
     - 7,963
     - at most 1,990 (a quarter)
   * - tree slew at SS (ps)
     - 57.3
     - about 50
   * - power outside the SRAMs (mW), 1.35 / 1.45 GHz
     - 48.06 / 51.52
     - within 48.21 / 51.78

Runs
----

The runs are recorded in runs/eco_base_1_5.rst and the run table.
