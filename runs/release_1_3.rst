Release 1.3
===========

Release 1.3 of bp_search is commit fbd70da: release 1.2's function with the window as a ring of group slots and the lanes' first stage at the column sums, which draws 86.53 mW at TT on the sustained workload, 46.06 mW of it outside the SRAMs (estimates, typical-only SRAM view). Both power goals are met.

``make signoff``
----------------

On a clean clone of fbd70da beside the folder that holds the locked limits, with its own empty build folder and an empty HOME, ``make signoff`` rebuilt the layout from synthesis to the GDS and the hand-off views, ran the full sign-off and the own checks, in 31.3 minutes. The final DEF has the hash of the recorded layout pw13-1 (e1f19cf5f2948338, first 16 hex digits of its SHA-256), which the local CI run on the same commit also rebuilt.

::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  slack        36 of 36 items passed, 312 s
    PASS  power        4 of 4 items passed, 672 s
    PASS  ir           2 of 2 items passed, 834 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       3 of 3 items passed, 110 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS bp_search: 31 passed; not applicable: frozen, antenna, levels

The own checks::

    scan_flush: PASS, 16 of 16 chains flush (16587 flip-flops, 3256 shift cycles), limit every chain
    clock_tree: PASS, clk_core latency 255.7 ps (limit 380), skew 55.1 ps (limit 60), tree slew 54.6 ps (limit 60), 0 figures over or unread
    vt_share: PASS, SLVT 10.06% of 95761 cells without taps, fill and decap (8.62% with them), limit 25%
    floorplan_final: PASS, aspect 1.600 (limit 1.6 within 1%), 258 of 258 pins on their edges, utilization 69.2% (starting 63%, for the record)
    reset_x: PASS, at most 0 unknown cycles of a control output after reset, limit 0
    own checks: PASS

Release run
-----------

In the same clone, ``signoff run signoff/bp_search.toml --release`` ran every check again with the release faults, in 25.7 minutes, and passed::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       8 of 8 items passed, 615 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS bp_search: 31 passed; not applicable: frozen, antenna, levels

All eight planted faults were caught: the three RTL patches by the bench, and the five damaged layout or netlist files by the own checks.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (pw-9)
     - release 1.3 (pw13-1)
   * - power at TT, total (estimate)
     - 90.79 mW
     - 86.53 mW
   * - outside the SRAMs: clock, sequential, combinational
     - 8.46, 17.44, 24.41 mW (50.31)
     - 7.38, 13.66, 25.02 mW (46.06)
   * - flip-flops, cells
     - 17,401, 95,209
     - 16,587, 95,761
   * - setup at SS (func, shift), hold at FF
     - +11.4, +584.3, +6.0 ps
     - +5.0, +575.2, +7.9 ps
   * - running-best loop after the ECO stage
     - +79.3 ps
     - +79.0 ps
   * - clk_core insertion, skew, tree slew at SS
     - 246.6, 38.3, 52.6 ps
     - 255.7, 55.1, 54.6 ps
   * - SLVT share
     - 5.48%
     - 10.06%
   * - IR drop (estimate)
     - 0.74%
     - 0.61%
   * - signal wire
     - 644.9 mm
     - 700.8 mm

Setup at SS is 6.4 ps lower and the skew 16.8 ps higher than in release 1.2; both stay within their limits, and runs/power_1_3.rst says why. SLVT doubled because the leakage recovery stage finds fewer cells with 10 ps of setup to spare.
