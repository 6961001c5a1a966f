Release 1.2
===========

Release 1.2 of bp_search is commit 4f08e37: release 1.1's function in a new placement and route that draws 90.79 mW instead of 145.95 mW at TT on the sustained workload (estimates, typical-only SRAM view). It is not signed off. One goal is open: the power outside the SRAMs, 50.31 mW against 48.21 mW, which three attempts missed (runs/power_1_2.rst, signoff/pending). Everything else passes.

``make signoff``
----------------

On a clean clone of 4f08e37 with its own empty build folder and an empty HOME, ``make signoff`` rebuilt the layout from synthesis to the GDS and the hand-off views, ran the full sign-off and the own checks, in 27.9 minutes. The final DEF has the hash of the recorded layout pw-9 (0f4558f7c4656535, first 16 hex digits of its SHA-256). The clone stood outside the folder that holds the locked limits, so sign-off's lock check had nothing to compare there; the release run below ran it.

::

    OPEN  goals        5 of 6 items passed, 0 s
    PASS  faults       3 of 3 items passed, 134 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF OPEN bp_search (not signed off): 29 passed; open: goals; not applicable: lock, frozen, antenna, levels

The open item is ``power_outside_srams_mw: 50.307 (at most 48.21)``, listed in signoff/pending. Every other goal passed: power 90.79 mW (at most 100), throughput, latency and the die area. The own checks::

    scan_flush: PASS, 16 of 16 chains flush (17401 flip-flops, 3418 shift cycles), limit every chain
    clock_tree: PASS, clk_core latency 246.6 ps (limit 380), skew 38.3 ps (limit 60), tree slew 52.6 ps (limit 60), 0 figures over or unread
    vt_share: PASS, SLVT 5.48% of 95209 cells without taps, fill and decap (4.89% with them), limit 25%
    floorplan_final: PASS, aspect 1.600 (limit 1.6 within 1%), 258 of 258 pins on their edges, utilization 68.6% (starting 63%, for the record)
    reset_x: PASS, at most 0 unknown cycles of a control output after reset, limit 0

Release run
-----------

In the same clone, moved beside the folder that holds the locked limits so that the lock check runs, ``signoff run signoff/bp_search.toml --release`` ran every check again with the release faults, in 20.6 minutes. In release mode nothing may be open, so the open goal fails the run::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  bench        16 of 16 items passed, 119 s
    PASS  slack        36 of 36 items passed, 266 s
    PASS  power        4 of 4 items passed, 661 s
    PASS  ir           2 of 2 items passed, 768 s
    FAIL  goals        5 of 6 items passed, 0 s
            fail power_outside_srams_mw: 50.307 (at most 48.21) [open: ...]
    PASS  faults       8 of 8 items passed, 413 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF FAIL bp_search (not signed off): 30 passed; failed: goals; not applicable: frozen, antenna, levels

All eight planted faults were caught: the three RTL patches (row bit 10 in the sequencer and in the beat, and the FRAME_ROWS lane strobe) by the bench, and the five damaged layout or netlist files by the own checks (a cut scan chain, an SRAM clock pin on the clock port's net, every logic cell SLVT, ``dec_valid`` moved to the west edge, ``pix_ready`` driven unknown). The floorplan fault first changed nothing, because the pins are now fixed rather than placed; commit 4f08e37 mended it before this run, and each of the five was seen failing its check by hand on the pw-9 layout.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (eco1-1)
     - release 1.2 (pw-9)
   * - power at TT, total (estimate)
     - 145.95 mW
     - 90.79 mW
   * - in the SRAMs, the fixed 2 mW each included
     - 92.38 mW
     - 40.48 mW
   * - outside the SRAMs: clock, sequential, combinational
     - 8.77, 18.43, 26.38 mW
     - 8.46, 17.44, 24.41 mW
   * - internal, switching, leakage
     - 89.07, 22.53, 2.35 mW
     - 35.42, 21.13, 2.24 mW
   * - wire of the lanes, spine, window, pixel input buffer, line-buffer control
     - 174.5, 156.0, 132.0, 26.4, 39.2 mm
     - 150.4, 164.7, 133.0, 26.4, 36.7 mm
   * - setup at SS, functional and scan shift
     - +20.6, +578.7 ps
     - +11.4, +584.3 ps
   * - hold at FF, both modes
     - +7.9 ps
     - +6.0 ps
   * - running-best loop (flow, after the ECO stage)
     - +101.6 ps
     - +79.3 ps
   * - clk_core insertion, skew, tree slew at SS
     - 243.7, 41.7, 47.7 ps
     - 246.6, 38.3, 52.6 ps
   * - SLVT share of cells
     - 16.62%
     - 5.48%
   * - static IR drop (estimate)
     - 1.02%
     - 0.74%
   * - cells, cell area, signal wire
     - 99,014, 15,398 um2, 659.4 mm
     - 95,209, 15,053 um2, 644.9 mm

Release 1.1's figures are from its sign-off record and own checks (runs/release_1_1.rst) and the power baseline (runs/power_baseline.rst); release 1.2's from this release's runs and the unit table (runs/unit_placement.rst).

Not checked or open
-------------------

- The goal on the power outside the SRAMs (above). The release run cannot pass while it is open.
- Power, IR drop and the SRAM paths rest on the SRAM's typical-only view. The SRAM gates' saving assumes that view's clock-pin energy.
- DRC ran on 65 of the die's 322 windows with 13 rules that stock blocks break left unjudged, and LVS took the SRAMs as black boxes.
- Coverage leaves two branches of the new gated blocks untaken, and one control mutant survives, as before.

Closing check
-------------

After the release, commit e2ff839 added this record, the run table's rows and the README's status, and nothing that the flow reads. On a clean clone of e2ff839 beside the locked limits, with an empty HOME, ``make signoff`` gave SIGNOFF OPEN in 25.8 minutes: 30 checks passed, the lock check among them, and the power goal stayed open as listed; the record matched (21 of 21), every own check passed with the figures above, and the final DEF had the same hash (0f4558f7c4656535). CI (``.ci/run`` on a clean clone of e2ff839 with an empty HOME) passed in 6 minutes.
