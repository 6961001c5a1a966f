Clock tree and route
====================

The clock tree and routing stages ran on place-1 with the slow (SS) and fast (FF) corners loaded. The tree is built over flip-flops and clock gates with SLVT buffers and clock wires estimated on M5. The 16 SRAM clock pins are taken off the net while it is built and then joined to the register tree near their slice, so the SRAMs are clocked with the registers around them rather than from a macro tree of their own. Sign-off's slack and clocks checks (extracted parasitics, SS, TT and FF, both modes) were run on each routed database.

.. list-table::
   :header-rows: 1

   * - figure
     - route-1
     - route-2
     - route-3
   * - flow: routed setup WNS / hold WNS (ps)
     - +9.0 / +9.3
     - +9.9 / +7.7
     - +15.2 / +7.1
   * - sign-off: worst setup, func SS (ps)
     - +13.7
     - +15.3
     - +21.6
   * - sign-off: worst setup, shift (ps)
     - -3,444
     - +582
     - +585
   * - sign-off: worst hold, func FF (ps)
     - +9.2
     - +7.4
     - +7.8
   * - clock-pin slew at TT (ps, at most 60)
     - 63.9, 4 pins over
     - 171.5, 36 pins over
     - 27.9
   * - port register skew at SS (ps, at most 37)
     - 29.9
     - 44.8, 73 over
     - 13.9
   * - clk_core sink spread at SS (ps)
     - 83.4
     - 107.1
     - 27.0
   * - clk_core mean arrival at SS (ps)
     - 225
     - 226
     - 222
   * - SLVT share
     - 14.5%
     - 14.0%
     - 16.5%
   * - router violations
     - 0
     - 0
     - 0

route-3 passes both checks::

    PASS  slack        36 of 36 items passed, 439 s
    PASS  clocks       16 of 16 items passed, 893 s
    figures: period_ns=0.7407 setup_slack_ns=0.021624 hold_slack_ns=0.007791

Its clk_core sinks arrive between 210 and 237 ps at SS (163 to 185 ps at TT, 138 to 159 ps at FF), against the caps of 380 ps insertion and 60 ps skew. Detailed routing ends with no violation and about 630 mm of wire on M2 to M7, none on M8 or M9.

Causes and fixes
----------------

The first tree stage (cts-0) left 25.4% of the cells SLVT, over the cap, because setup repair behind the tree swapped 10,490 cells to SLVT. Held to each cell's own threshold (sizing and buffering stay free), the repair ends at 14.3% and +0.2 ps (cts-1).

Sign-off failed route-1 in shift mode on ``rst_core_n`` to ``dec_valid``: the shift constraints bounded the raw reset's paths by the core period, 740.7 ps, while the outputs carry a 4 ns budget, so no layout could meet it. The bound in shift mode is now one shift period.

route-1 also had four register clock pins at 63.9 ps at TT, on leaves of the tree that carried an SRAM clock pin and its wire besides their registers. A repair of the whole tree after the SRAM pins joined (route-2) made it worse: 36 pins reached 171 ps and 73 port registers fell outside the skew bound. A 40 ps slew aim for the tree builder lost 25 ps of routed setup slack (route-2b, -1.6 ps). The fix that stood gives each SRAM clock pin its own buffer, driven from the input net of the nearest leaf buffer and placed just below the SRAM, so every leaf keeps the load that the tree was built for (route-3).

Hold repair adds about 4,500 LVT buffers after the tree and 1,950 after global routing, most of them on the short scan paths and at the SRAM inputs. The routed netlist of each run was proved equal to the RTL with scan_en held low.

Sign-off of route-3
-------------------

Beside slack and clocks, the layout and logic checks were run on route-3 and its GDS:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - placement, macros, grid, routing
     - pass
   * - size, structure, crossings
     - pass (one listed unread input, ``ahb_htrans[0]``)
   * - equiv, rtl
     - pass, with scan_en held low and the scan outputs left out
   * - drc
     - pass on 65 of 322 windows; 52,586 markers in 13 rules that stock blocks also break are not judged
   * - lvs
     - pass; the SRAMs are black boxes taken as their LEF pins
   * - antenna
     - not applicable (the kit has no antenna rules)

Not run: power and IR drop, which need the testbench's workload, and the function checks (bench, gate simulation, coverage, mutants).
