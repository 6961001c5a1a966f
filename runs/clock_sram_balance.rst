SRAM clocks on the register tree
================================

route-3 failed the own clock check on skew and tree slew, and in both cases the SRAM clock pins were to blame. The flip-flops were within 27.3 ps of each other at SS, but the 16 SRAM clock pins arrived anywhere from 159.3 ps to 260.0 ps. route-4 clocks each SRAM from a tree net chosen by arrival, and it passes the check at SS, TT and FF in both modes.

Cause
-----

Each SRAM buffer copied the cell of the nearest leaf buffer and tapped that leaf's input net. The nearest leaf says nothing about arrival, because the tree is 7 to 8 levels deep and the leaves near the SRAM row hang on nets from level 2 to level 5. The buffer's size did not match its load either, because it was copied from a leaf. Here are some lines from the routed SS timing of route-3 (tap arrival, buffer output, SRAM pin):

::

    sram_clock_buffer_14 BUFx12f  tap clknet_2_0__f_clk_core   132.7  157.4  slot[8] 159.3
    sram_clock_buffer_12 BUFx4    tap clknet_4_12__f_clk_core  203.7  257.5  slot[6] 260.0   slew at Y 73.2
    sram_clock_buffer_8  BUFx4    tap clknet_leaf_18_clk_core  167.4  226.4  slot[2] 228.4   slew at Y 74.1

The SRAM clock pin loads 25 fF, about forty flip-flop clock pins. A BUFx4 takes 53 ps to drive it and leaves 74 ps of slew at its output. A BUFx8 takes 36 ps with 42 ps of slew, and a BUFx12f takes 25 ps with 30 ps.

Fix
---

``flow/cts.tcl`` now works out the flip-flops' mean clock arrival once the tree is built (242.3 ps at SS on placement estimates). It then places each SRAM buffer beside its pin as before and does the rest in two steps:

- It sizes the buffer. Starting from BUFx4, each buffer goes up one clock buffer size until its output slew meets ``sram_clock_slew`` (45 ps, which leaves room for the routed wire under the 60 ps limit). All 16 ended as BUFx8.
- It picks the tap. The buffer's delay is read in place, and the buffer moves to the tree net whose arrival plus that delay comes closest to the mean. Every non-leaf net of the tree within ``sram_tap_reach`` (40 um) of the pin is a candidate, and each um of input wire costs 0.25 ps, so that the nearer of two equal nets is taken. Leaf nets are left out so that no leaf gets more load than the tree was built for. This step runs twice, since a new tap changes only the buffer's input slew.

The stage log lists the result for every SRAM. At the clock tree stage the SRAM pins arrive between 229.1 ps and 247.6 ps. Routed, at SS, they arrive between 215.5 ps and 232.4 ps, inside the flip-flops' own spread.

Results
-------

Both layouts were checked with ``make clock-tree`` (func and shift give the same figures). route-4 is byte-identical in the working copy and in the repository.

.. list-table::
   :header-rows: 1

   * - figure
     - route-3
     - route-4
   * - skew at SS / TT / FF (ps, at most 60)
     - 100.7 / 76.0 / 62.3
     - 34.8 / 27.2 / 24.2
   * - skew over flip-flops alone at SS / TT / FF (ps)
     - 27.3 / 20.5 / 19.4
     - 30.5 / 23.9 / 21.7
   * - insertion at SS / TT / FF (ps, at most 380)
     - 260.0 / 198.6 / 165.2
     - 250.3 / 193.2 / 163.5
   * - tree slew at SS / TT / FF (ps, at most 60)
     - 74.1 / 50.8 / 41.5
     - 50.7 / 43.5 / 42.2
   * - SRAM pin arrivals at SS (ps)
     - 159.3 to 260.0
     - 215.5 to 232.4
   * - clock tree stage: setup WNS / TNS, hold WNS (ps)
     - -2.1 / -42.3, +10.0
     - -38.3 / -10,362.7, +1.2
   * - routed: setup WNS, hold WNS (ps)
     - +15.2, +7.1
     - +13.2, +6.4
   * - SLVT share
     - 16.50%
     - 14.13%
   * - cells (without taps and fill)
     - 100,066
     - 98,229
   * - router violations
     - 0
     - 0

::

    func   SS        250.3    34.8      30.5    50.7      40.0     87.2       1.4
    worst skew: 34.8 ps, func SS, from line_buffer.slot[3].memory.macro/clk to line_buffer.slot[11].pending_word[19]$_DFF_P_/CLK (estimate: SRAM typical view)
    worst slew: 50.7 ps, func SS, at clkbuf_4_2_0_clk_core/A (BUFx12f_ASAP7_75t_SL)
    clock_tree: PASS, clk_core latency 250.3 ps (limit 380), skew 34.8 ps (limit 60), tree slew 50.7 ps (limit 60), 0 figures over or unread

The Vt share, the floorplan check and the flow gate pass on route-4. No ECO stage was needed.

Open points
-----------

The taps pile up. Seven SRAM buffers hang on ``clknet_3_3__f_clk_core`` and six on ``clknet_3_7__f_clk_core``. The worst tree slew is now at the input of a buffer on one of those nets (50.7 ps), and the flip-flops' own spread grew by 3.2 ps. Setup at the clock tree stage also came out much worse (-38.3 ps against -2.1 ps). The repair missed by more than it can close there and left out its final pass, but routing repair brought it back to +13.2 ps. Limiting each tap net to one or two SRAM buffers should help with both, but it has not been tried.

The sign-off command's slack and clocks checks were run on route-4 separately, and their result is given in the run table. The SRAM figures rest on the SRAM's typical-only view and are estimates. Power, IR drop and the function checks were not rerun.
