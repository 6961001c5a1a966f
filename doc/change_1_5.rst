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
   * - A. Spare groups on a grid of about 16 um (84 groups below the SRAM row, three beside each end of it), fixed and dont_touch before global placement
     - a metal-only fix within 20 um (Manhattan) of any cell
     - +181 (1.2% of the cells)
     - leakage of 1,440 tied cells; the flip-flops draw no clock power
     - obstacles in the lane array; a later stage moving them
     - own spare check, metal-only trial
   * - B. Chains by clock gate, made once the timing-driven placement is done: the gates in one sequence, cut into 15 chains of 1,079 or 1,080; the placer sees release 1.4's chains by location
     - scan hold buffers from 7,963 to a few hundred
     - about -550
     - about -0.3 mW of hold buffers; the scan wire no longer than release 1.4's
     - long steps between gates where a gate's flip-flops are far apart
     - hold trace, scan wire, area and power of the run
   * - C. A lockup latch on each step between gates of at most 40 um, behind the tree, beside the launching flip-flop and on its gated net
     - no hold repair on those steps; longer steps hold by their own wire
     - +50
     - about 240 more clock sinks, on gated nets (0.06 mW)
     - the latch's half cycle in the functional mode, the scan flush through latches, the checks that count latches
     - scan flush, hold trace, flow timing after the tree
   * - D. The tree's slew aim of 50 ps, 10 ps under the limit: a tree buffer whose loads see more at the placement's estimate is sized up one step, at most three times
     - tree slew about 50 ps after routing
     - a few um2
     - a few larger tree buffers
     - the root levels, already at the largest buffer
     - own clock check at every corner

Tried and not taken (runs/eco_base_1_5.rst): chains by gate made before the timing-driven placement, whose scan nets pulled each gate's flip-flops together and spread the repair after the tree (eb15-1, eb15-7: 15,447 to 15,986 um2, 48.8 mW); chains made only after placement with no chains for the placer (eb15-2); at most 45 um of wire between two cells of the tree, which met the slew with 23 ps to spare but cost 1.4 mW (eb15-3); lockups on every step between gates, which put half a cycle on steps of up to 210 um (eb15-10, -365 ps after the tree); repair behind the tree that gives spare slack to area (eb15-13, 300 um2 more).

Why not order the gates instead of latching the steps between them: the flip-flops' arrivals at FF spread over about 20 ps, and a step between gates needs its capture clock about 8 ps ahead of its launch clock. A chain of about 18 gates cannot be ordered into steps 8 ps apart, so ordering alone would leave most of those steps to hold repair.

The spare flip-flops join no chain. Their clock, scan enable, scan input and data input are tied low, so they draw no clock power and hold an unknown state. A flip-flop on a chain needs a live clock, which would make it a sink of the tree. A metal-only change that uses one connects its clock and scan pins as the change needs.

Spare groups
------------

Each group holds two NAND2x1, two NOR2x1, two INVx2, two BUFx2, one XOR2x2, one AOI22x1, one OAI22x1, one AO22x1 and two SDFHx1 (the registers' own type, 14,286 of 16,587 flip-flops), with its own TIEHIx1 and TIELOx1. The NAND and and-or inputs are tied high and the rest low, so each tie cell drives 16 or 18 inputs within 8 um. Half the grid pitch is 8 um of wire, about 1.4 fF, with a few input pins about 3 fF. The x1 cells drive that in under 15 ps at SS, well within the clock. The groups stand in one row each, since a row of about 7.5 um fits between the taps.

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
     - at most about 50
   * - power outside the SRAMs (mW), 1.35 / 1.45 GHz
     - 48.06 / 51.52
     - within 48.21 / 51.78

Runs
----

The runs are recorded in runs/eco_base_1_5.rst and the run table.
