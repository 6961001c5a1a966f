Release 1.4
===========

Release 1.4 of bp_search is commit 1aefe65: release 1.3's function in one layout (pw14-4) that is signed off at 1.35 GHz with signoff/bp_search.toml and at 1.45 GHz with signoff/bp_search_fast.toml. Its RTL freeze is commit b19a060, and the runs that led to it are in runs/speed_1_4.rst.

``make signoff``
----------------

On a clean clone of 1aefe65 beside the folder that holds the locked limits, with its own empty build folder and an empty HOME, ``make signoff`` rebuilt the layout from synthesis to the GDS and the hand-off views, ran the full sign-off with both configurations one after the other and then the own checks, in 49 minutes. The final DEF has the hash of the recorded layout pw14-4 (714c3aab2456abd7, first 16 hex digits of its SHA-256), which the local CI run on the same commit also rebuilt.

::

    PASS  slack        36 of 36 items passed, 288 s
    PASS  power        4 of 4 items passed, 829 s
    PASS  ir           2 of 2 items passed, 924 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       4 of 4 items passed, 118 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS bp_search: 31 passed; not applicable: frozen, antenna, levels

    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS bp_search_fast: 30 passed; not applicable: frozen, antenna, levels, faults

The 1.45 GHz configuration lists no planted fault of its own, since every fault of the 1.35 GHz configuration is independent of the period. Its seventh goal is ``period_ns`` at most 0.6897.

The own checks::

    scan_flush: PASS, 16 of 16 chains flush (16587 flip-flops, 3256 shift cycles), limit every chain
    clock_tree: PASS, clk_core latency 256.3 ps (limit 380), skew 34.5 ps (limit 60), tree slew 57.3 ps (limit 60), 0 figures over or unread
    vt_share: PASS, SLVT 17.52% of 98744 cells without taps, fill and decap (15.50% with them), limit 25%
    floorplan_final: PASS, aspect 1.600 (limit 1.6 within 1%), 258 of 258 pins on their edges, utilization 70.5% (starting 63%, for the record)
    reset_x: PASS, at most 0 unknown cycles of a control output after reset, limit 0
    own checks: PASS

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (pw13-1)
     - release 1.4 at 1.35 GHz
     - release 1.4 at 1.45 GHz
   * - setup at SS in func (TT, FF)
     - +5.0 ps (+122.5, +178.2)
     - +56.6 ps (+168.5, +216.2)
     - +5.6 ps (+117.5, +165.2)
   * - hold at FF, at SS
     - +7.9, +22.3 ps
     - +7.7, +21.8 ps
     - +7.7, +21.8 ps
   * - shift setup at SS
     - +575.2 ps
     - +584.7 ps
     - +584.7 ps
   * - power at TT, total and outside the SRAMs (estimates)
     - 86.53, 46.06 mW
     - 88.53, 48.06 mW
     - 92.44, 51.52 mW
   * - outside the SRAMs: clock, sequential, combinational
     - 7.38, 13.66, 25.02 mW
     - 7.75, 13.79, 26.52 mW
     - 8.31, 14.78, 28.43 mW
   * - IR drop (estimate)
     - 0.61%
     - 0.80%
     - 0.86%
   * - insertion, skew, tree slew at SS
     - 255.7, 55.1, 54.6 ps
     - 256.3, 34.5, 57.3 ps
     - same
   * - cells, SLVT share, signal wire
     - 95,761, 10.06%, 700.8 mm
     - 98,744, 17.52%, 705.1 mm
     - same

Release runs
------------

In the same clone, ``signoff run signoff/bp_search.toml --release`` gave SIGNOFF PASS in 25 minutes, with all nine planted faults caught (the three bench faults, the read-position fault and the five faults of the own checks), and ``signoff run signoff/bp_search_fast.toml --release`` gave SIGNOFF PASS in 24 minutes.

::

    PASS  faults       9 of 9 items passed, 535 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS bp_search: 31 passed; not applicable: frozen, antenna, levels

    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS bp_search_fast: 30 passed; not applicable: frozen, antenna, levels, faults

Local CI
--------

``.ci/run`` on a clean clone of 1aefe65 with an empty HOME passed in 8 minutes: the model tests, the testbench and the read-position runs, the lock of both configurations, design, bench, coverage and mutants, the flow at 689.7 ps with every stage handing on met timing (place +19.5, tree +0.1, route +2.4, recovery +2.4, ECO +2.4 ps), the early run, equivalence and the floorplan check.

Not run
-------

The later commits change only runs/, the README and documents (the integration notes' IR and power sentence), and ``make signoff`` was not run again on them.
