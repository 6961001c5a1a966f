Full sign-off of route-3
========================

The sign-off command ran once over every check on route-3 (the routed database of runs/clock_route_first.rst) and its merged GDS, in both modes at SS, TT and FF, with the testbench's workload run for power. It took 12.5 minutes. Every check passed except ``record``, which had no recorded figures to compare with yet, so the verdict was SIGNOFF FAIL. The project's own checks were run beside it (runs/own_checks.rst), and two of them failed: the clock tree over flip-flops and SRAM clock pins, and the four-state reset run on the netlist.

Report lines::

    PASS  bench        16 of 16 items passed, 79 s
    PASS  coverage     3 of 3 items passed, 169 s
    PASS  equiv        6 of 6 items passed, 191 s
    PASS  rtl          6 of 6 items passed, 250 s
    PASS  slack        36 of 36 items passed, 257 s
    PASS  mutants      2 of 2 items passed, 279 s
    PASS  lvs          7 of 7 items passed, 315 s
    PASS  power        4 of 4 items passed, 639 s
    PASS  gatesim      24 of 24 items passed, 676 s
    PASS  drc          3 of 3 items passed, 694 s
            note: 52586 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  clocks       16 of 16 items passed, 738 s
    PASS  ir           2 of 2 items passed, 746 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for bp_search: run once with --record, and commit it
    SIGNOFF FAIL bp_search (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func SS / TT / FF (ps)
     - +21.6 / +124.6 / +166.4
   * - hold slack, func FF / TT / SS (ps)
     - +7.8 / +11.3 / +18.4
   * - setup slack, shift SS (ps)
     - +585.0
   * - clk_core mean arrival at the registers, SS (ps)
     - 222.2
   * - register clock skew, SS (ps)
     - 27.0
   * - register clock-pin slew, TT (ps)
     - 27.9
   * - port register skew (ps)
     - 13.9
   * - power, func TT, sustained workload (mW)
     - 146.3, of which 92.4 in the SRAMs (estimate)
   * - static IR drop (mV, % of 0.7 V)
     - 7.2, 1.02% (estimate)
   * - coverage, lines and branches
     - 100%, 100%
   * - mutants, all and control
     - 30 of 30, 19 of 20
   * - placed cells, cell area (um2)
     - 100,066, 15,595

The figures that rest on the SRAM's typical-only view (paths through the SRAMs, their power and the IR drop) are estimates. Sign-off's clock figures count only registers, so the SRAM clock pins are measured by the project's own clock check. The DRC deck ran on 65 of 322 windows, and the markers of the 13 rules that stock blocks also break were not judged. LVS traced the GDS's metal and vias to the cells' pins, with the SRAMs as black boxes, since ASAP7 has no LVS deck.

The fixes that followed: the SRAM clock pins are balanced to the register tree (runs/clock_sram_balance.rst), the minimum ``hresetn`` length rises to 4 ``hclk`` cycles so that the crossing's synchronizers are flushed before the fabric side leaves reset, and the figures are recorded with ``--record`` on the final layout.
