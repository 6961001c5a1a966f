Release 1.5
===========

Release 1.5 of bp_search is commit 33facef: release 1.4's function and RTL (b19a060) in a layout with spare cells and scan chains stitched by clock gate (eb15-12b), signed off at 1.35 GHz with signoff/bp_search.toml and at 1.45 GHz with signoff/bp_search_fast.toml. The runs that led to it are in runs/eco_base_1_5.rst, the baseline in runs/eco_base_baseline.rst.

``make signoff``
----------------

On a clean clone of 33facef beside the folder that holds the locked limits, with its own empty build folder and an empty HOME, ``make signoff`` rebuilt the layout from synthesis to the GDS and the hand-off views, ran the full sign-off with both configurations one after the other and then the own checks, in 54 minutes. The final DEF has the hash of the recorded layout eb15-12b (57d96f6c59df3123, first 16 hex digits of its SHA-256), which the local CI run on the same commit also rebuilt.

::

    PASS  slack        36 of 36 items passed, 309 s
    PASS  power        4 of 4 items passed, 702 s
    PASS  ir           2 of 2 items passed, 868 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       4 of 4 items passed, 134 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS bp_search: 31 passed; not applicable: frozen, antenna, levels

    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS bp_search_fast: 30 passed; not applicable: frozen, antenna, levels, faults

The goals now include ``cell_area_um2`` at most 15,634 in both configurations (15,231 measured), and the 1.45 GHz configuration's eighth goal is ``period_ns`` at most 0.6897.

The own checks::

    scan_flush: PASS, 16 of 16 chains flush (16587 flip-flops, 3256 shift cycles), limit every chain
    clock_tree: PASS, clk_core latency 268.3 ps (limit 380), skew 30.9 ps (limit 60), tree slew 46.2 ps (limit 60), 0 figures over or unread
    vt_share: PASS, SLVT 16.46% of 92978 cells without taps, fill and decap (14.41% with them), limit 25%
    floorplan_final: PASS, aspect 1.600 (limit 1.6 within 1%), 258 of 258 pins on their edges, utilization 69.2% (starting 63%, for the record)
    reset_x: PASS, at most 0 unknown cycles of a control output after reset, limit 0
    spare_cells: PASS, 90 groups, 1440 cells, 0 failed
    own checks: PASS

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 at 1.35 / 1.45 GHz
     - release 1.5 at 1.35 GHz
     - release 1.5 at 1.45 GHz
   * - setup at SS in func (TT, FF)
     - +56.6 / +5.6 ps
     - +54.3 ps (+153.8, +205.9)
     - +3.3 ps (+102.8, +154.9)
   * - hold at FF, at SS
     - +7.7, +21.8 ps
     - +8.5, +26.6 ps
     - same
   * - shift setup and hold at SS, hold at FF
     - +584.7, +21.8, +7.7 ps
     - +585.2, +26.6, +8.5 ps
     - same
   * - power at TT, total and outside the SRAMs (estimates)
     - 88.53, 48.06 / 92.44, 51.52 mW
     - 88.17, 47.70 mW
     - 92.07, 51.12 mW
   * - outside the SRAMs: clock, sequential, combinational
     - 7.75, 13.79, 26.52 mW (1.35 GHz)
     - 7.96, 14.15, 25.59 mW
     - 8.53, 15.16, 27.43 mW
   * - IR drop (estimate)
     - 0.80% / 0.86%
     - 0.71%
     - 0.76%
   * - insertion, skew, tree slew at SS
     - 256.3, 34.5, 57.3 ps
     - 268.3, 30.9, 46.2 ps
     - same
   * - cells, cell area, SLVT share, signal wire
     - 98,744, 15,634.2 um2, 17.52%, 705.1 mm
     - 92,978, 15,230.7 um2, 16.46%, 709.5 mm
     - same
   * - flip-flops, lockup latches, spare cells
     - 16,587, 0, 0
     - 16,587, 233, 1,440 (168 of them spare flip-flops)
     - same
   * - hold buffers, on scan inputs
     - 10,612, 7,963
     - 3,420, 114
     - same

Release runs
------------

In the same clone, ``signoff run signoff/bp_search.toml --release`` first ended in SIGNOFF FAIL on its faults check alone: the disk filled while the ten planted faults copied the project (``[Errno 28] No space left on device`` on every fault, 0 of 10), with every other check passing. After the build folders of the trial runs were removed (80 GB free), the same command gave SIGNOFF PASS in 27 minutes, with all ten planted faults caught (the three bench faults, the read-position fault and the six faults of the own checks, the moved spare cell among them). ``signoff run signoff/bp_search_fast.toml --release`` gave SIGNOFF PASS in 17 minutes.

::

    PASS  faults       10 of 10 items passed, 562 s
    SIGNOFF PASS bp_search: 31 passed; not applicable: frozen, antenna, levels

    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS bp_search_fast: 30 passed; not applicable: frozen, antenna, levels, faults

Local CI
--------

``.ci/run`` on a clean clone of 33facef with an empty HOME passed in 6 minutes: the model tests, the testbench and the read-position runs, the lock of both configurations, design, bench, coverage and mutants, the flow at 689.7 ps with every stage handing on met timing (place +21.7, tree +3.0, route +0.5, recovery +0.0, ECO +0.0 ps), the early run, equivalence and the floorplan check with its chain-by-gate and lockup items.

Not run
-------

The later commits change only runs/, the README and the view figures (doc/view_figures.rst, generated from the same views), and ``make signoff`` was not run again on them. The metal-only trial was run on the recorded layout in the working build (runs/eco_base_1_5.rst), not in the clean clone.
