Full sign-off of route-6
========================

route-6 is the layout of the closure work: the post-route ECO stage, the position-queue region, the tree stage's repair price and the per-layer routing reserve (runs/eco_stage.rst, runs/tree_stage_timing.rst, runs/global_route_overflow.rst), under the completed limits with the outline as a die-area goal. The flow was brought up to date from the committed files of 0e59019, the views were built and committed (b7ddd19), then the sign-off command ran every check with ``--record``, which wrote runs/signoff.csv (18c9bb4), and then the own checks ran. The sign-off run took 14.7 minutes and ended SIGNOFF PASS. Every own check passed. Later flow commits rebuild the same layout, with equal DEFs at every stage.

Report lines::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  bench        16 of 16 items passed, 91 s
    PASS  equiv        6 of 6 items passed, 194 s
    PASS  slack        36 of 36 items passed, 237 s
    PASS  lvs          7 of 7 items passed, 313 s
    PASS  routing      6 of 6 items passed, 506 s
    PASS  gatesim      24 of 24 items passed, 558 s
    PASS  mutants      2 of 2 items passed, 615 s
    PASS  drc          3 of 3 items passed, 641 s
            note: 54555 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed, 778 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       2 of 2 items passed, 96 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bp_search: 30 passed; not applicable: frozen, antenna, levels, record

    scan_flush: PASS, 16 of 16 chains flush (17397 flip-flops, 3418 shift cycles), limit every chain
    clock_tree: PASS, clk_core latency 243.7 ps (limit 380), skew 41.7 ps (limit 60), tree slew 47.7 ps (limit 60), 0 figures over or unread
    vt_share: PASS, SLVT 16.65% of 98808 cells without taps, fill and decap (14.75% with them), limit 25%
    floorplan_final: PASS, aspect 1.600 (limit 1.6 within 1%), 258 of 258 pins on their edges, utilization 69.7% (starting 63%, for the record)
    reset_x: PASS, at most 0 unknown cycles of a control output after reset, limit 0

.. list-table::
   :header-rows: 1

   * - figure
     - route-4
     - route-6
   * - setup slack, func SS / TT / FF (ps)
     - +17.2 / +132.5 / +172.0
     - +20.6 / +157.0 / +208.1
   * - hold slack, func FF / TT / SS (ps)
     - +6.6 / +8.7 / +16.1
     - +7.9 / +13.2 / +21.0
   * - setup slack, shift SS (ps)
     - +584.7
     - +580.0
   * - clk_core insertion and skew over flip-flops and SRAM clock pins, SS (own check, ps)
     - 250.3, 34.8
     - 243.7, 41.7
   * - clock-tree slew, worst pin, SS (own check, ps)
     - 50.7
     - 47.7
   * - port register skew, clk_core SS (ps)
     - 12.7
     - 14.6
   * - cells, cell area (um2)
     - 98,229, 15,323.5
     - 98,808, 15,386.0
   * - signal wire (mm)
     - 633
     - 656
   * - SLVT share of cells (own check)
     - 14.13%
     - 16.65%
   * - power, func TT, sustained workload (mW)
     - 145.1
     - 145.9 (estimate)
   * - IR drop, worst rail (estimate)
     - 1.02%
     - 1.02% (7.16 mV on VSS)

The two planted faults of bit 10 of the block row both failed the bench in the copies that the faults check made. The rebuilt check found the committed LEF and the three timing models equal to the ones just built.

Not run here: the release mode, whose extra faults plant a bad input for each own check (runs/release_1_0.rst).
