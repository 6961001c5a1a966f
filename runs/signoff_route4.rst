Full sign-off of route-4
========================

route-4 is route-3 with the SRAM clock pins balanced to the register tree (runs/clock_sram_balance.rst). The flow was brought up to date from the committed files, then the sign-off command ran every check in both modes at SS, TT and FF with ``--record``, which wrote runs/signoff.csv, and then the project's own checks ran (``make own-checks``). The sign-off run took 12.7 minutes and ended SIGNOFF PASS. Every own check passed.

Report lines::

    PASS  bench        16 of 16 items passed, 80 s
    PASS  crossings    5 of 5 items passed
    PASS  coverage     3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  mutants      2 of 2 items passed
    PASS  lvs          7 of 7 items passed, 331 s
    PASS  routing      6 of 6 items passed, 544 s
    PASS  gatesim      24 of 24 items passed, 617 s
    PASS  drc          3 of 3 items passed, 627 s
            note: 52320 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  clocks       16 of 16 items passed, 680 s
    PASS  ir           2 of 2 items passed, 763 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bp_search: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    scan_flush: PASS, 16 of 16 chains flush (17397 flip-flops, 3418 shift cycles), limit every chain
    clock_tree: PASS, clk_core latency 250.3 ps (limit 380), skew 34.8 ps (limit 60), tree slew 50.7 ps (limit 60), 0 figures over or unread
    vt_share: PASS, SLVT 14.13% of 98229 cells without taps, fill and decap (12.28% with them), limit 25%
    floorplan_final: PASS, aspect 1.600 (limit 1.6 within 1%), 258 of 258 pins on their edges, utilization 69.5% (starting 63%, for the record)
    reset_x: PASS, at most 0 unknown cycles of a control output after reset, limit 0

.. list-table::
   :header-rows: 1

   * - figure
     - route-3
     - route-4
   * - setup slack, func SS / TT / FF (ps)
     - +21.6 / +124.6 / +166.4
     - +17.2 / +132.5 / +172.0
   * - hold slack, func FF / TT / SS (ps)
     - +7.8 / +11.3 / +18.4
     - +6.6 / +8.7 / +16.1
   * - setup slack, shift SS (ps)
     - +585.0
     - +584.7
   * - clk_core insertion and skew over flip-flops and SRAM clock pins, SS (own check, ps)
     - 260.0, 100.7
     - 250.3, 34.8
   * - clock-tree slew, worst pin, SS (own check, ps)
     - 74.1
     - 50.7
   * - register clock-pin slew at TT (sign-off, ps)
     - 27.9
     - 29.7
   * - port register skew (ps)
     - 13.9
     - 12.7
   * - power, func TT, sustained workload (mW)
     - 146.3
     - 145.1, of which 92.4 in the SRAMs (estimate)
   * - static IR drop (mV, % of 0.7 V)
     - 7.2, 1.02%
     - 7.2, 1.02% (estimate)
   * - SLVT share
     - 16.50%
     - 14.13%
   * - placed cells, cell area (um2), utilization
     - 100,066, 15,595, 70.2%
     - 98,229, 15,323, 69.5%
   * - verdict
     - FAIL (record), own clock and reset checks failed
     - PASS, own checks pass

Not judged or estimated: paths through the SRAMs, their power and the IR drop rest on the SRAM's typical-only view and are estimates. The DRC deck ran on 65 of the die's 322 windows, and 52,320 markers in 13 rules that stock blocks also break were not judged. LVS traced metal and vias to the cells' pins with the SRAMs as black boxes, since ASAP7 has no LVS deck. Global routing left 66 gcell edges over the adjusted capacity, all with free tracks, and detailed routing ended with no violation. This run started from the existing build folder, which the stage stamps had checked against the committed files.

``make signoff`` was then run on a clean checkout of commit ca31ebc with an empty HOME. It rebuilt every stage from the committed files to the GDS, ran the sign-off command and the own checks, and exited 0::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS bp_search: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own checks: PASS

Its figures equal those recorded here (setup +17.2 ps, hold +6.6 ps, 98,229 cells, 145.06 mW), so the flow repeats exactly at its pinned thread count.
