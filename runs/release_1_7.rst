Release 1.7
===========

Release 1.7 of bp_search is commit a5f6901: a full-layer release of release 1.6's function with the ID register in rtl/ (RTL freeze 8a02a67), laid out by the flow of release 1.7 (r17-6), signed off at 1.35 GHz with signoff/bp_search.toml and at 1.45 GHz with signoff/bp_search_fast.toml. The plan is doc/change_1_7.rst, the baseline runs/full_layer_baseline.rst and the layouts, trials, repeatability builds and metal revision trial runs/full_layer_1_7.rst.

``make signoff``
----------------

On a clean clone of a5f6901 beside the folder that holds the locked limits, with its own empty build folder and an empty HOME, ``make signoff`` rebuilt the layout from synthesis to the GDS and the hand-off views, ran the full sign-off with both configurations one after the other and then the own checks, in 62 minutes. The final DEF has the hash of the recorded layout r17-6 (504987adb0875483, first 16 hex digits of its SHA-256).

::

    PASS  coverage     3 of 3 items passed, 242 s
    PASS  equiv        6 of 6 items passed, 280 s
    PASS  slack        36 of 36 items passed, 320 s
    PASS  power        4 of 4 items passed, 840 s
    PASS  mutants      2 of 2 items passed, 943 s
    PASS  gatesim      24 of 24 items passed, 1272 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       6 of 6 items passed, 198 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS bp_search: 31 passed; not applicable: frozen, antenna, levels

    PASS  slack        36 of 36 items passed, 314 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS bp_search_fast: 30 passed; not applicable: frozen, antenna, levels, faults

The own checks::

    scan_flush: PASS, 16 of 16 chains flush (16587 flip-flops, 3256 shift cycles), limit every chain
    clock_tree: PASS, clk_core latency 260.5 ps (limit 380), skew 38.9 ps (limit 60), tree slew 56.8 ps (limit 60), 0 figures over or unread
    vt_share: PASS, SLVT 16.69% of 92163 cells without taps, fill and decap (14.79% with them), limit 25%
    floorplan_final: PASS, aspect 1.600 (limit 1.6 within 1%), 258 of 258 pins on their edges, utilization 68.4% (starting 63%, for the record)
    reset_x: PASS, at most 0 unknown cycles of a control output after reset, limit 0
    spare_cells: PASS, 90 groups, 1440 cells, 0 failed
    id_read: PASS, 16 of 16 transfers as expected, ID 42501700
    own checks: PASS

The figures equal the recorded runs' (runs/signoff.csv, record 21 of 21 at both grades): setup at SS +56.9 ps at 1.35 GHz and +5.9 ps at 1.45 GHz, hold at FF +7.0 ps, power at TT 86.62 and 90.34 mW, 46.16 and 49.42 mW outside the SRAMs (estimates). The bench's 12 runs passed on the RTL and, from three random starts and all ones, on the synthesized and the final netlist; coverage was 100% of lines and 99.1% of branches (the else branches of cfg_cdc.sv:134 and pos_queue.sv:44 are not taken), and the mutant draw caught 30 of 30 and 20 of 20.

``signoff run --release``
-------------------------

In the same clone, ``signoff run signoff/bp_search.toml --release`` gave SIGNOFF PASS in 28 minutes, with all twelve planted faults caught: the three bench faults (row bit 10 in the sequencer and in the decision beat, a byte lane of FRAME_ROWS), the METAL_REVISION fault, the read-position and SRAM decode checkers' faults, and the six faults of the own checks (a cut scan chain, an SRAM clock on a port, every cell SLVT, a decision pin moved west, a spare cell moved one site, an unknown ``pix_ready`` after reset). ``signoff run signoff/bp_search_fast.toml --release`` gave SIGNOFF PASS in 18 minutes (its configuration plants no faults).

::

    PASS  faults       12 of 12 items passed, 542 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS bp_search: 31 passed; not applicable: frozen, antenna, levels

    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS bp_search_fast: 30 passed; not applicable: frozen, antenna, levels, faults


Local CI
--------

``.ci/run`` on a clean clone of a5f6901 with an empty HOME passed in 11 minutes: the model tests, the testbench with the read-position and SRAM decode checks, the lock of both configurations, design, bench, coverage and mutants, the flow at 689.7 ps with every stage handing on met timing (place +37.3, tree +4.2, route +0.3, recovery +0.0, ECO +3.4 ps), the early run, equivalence and the floorplan check.
