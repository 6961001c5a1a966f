Release 1.4 change plan
=======================

Release 1.4 is one layout of release 1.3's block, function and pins that is signed off at two speed grades: 1.35 GHz (740.7 ps) with every target and goal of release 1.3, and 1.45 GHz (689.7 ps) with the same limits in ps at the shorter period. The running-best loop, which sets the clock, kept +79.0 ps at SS in release 1.3, so it leaves about +28 ps at 689.7 ps. The layout is implemented at the 1.45 GHz grade, and the 1.35 GHz grade times and measures the same routed layout at its own period.

.. list-table::
   :header-rows: 1

   * - grade
     - configuration
     - clk_core in ``func``
     - power goals at TT (total, outside the SRAMs)
   * - 1.35 GHz
     - signoff/bp_search.toml
     - 740.7 ps
     - 100 mW, 48.21 mW
   * - 1.45 GHz
     - signoff/bp_search_fast.toml
     - 689.7 ps (goal ``period_ns`` at most 0.6897)
     - 100 mW, 51.78 mW (48.21 mW x 1.45 / 1.35, the same energy a cycle)

The functional constraints take the period from ``CORE_PERIOD``, which each configuration sets for its ``func`` mode and the flow sets from its settings. The crossing and core-reset bounds are one core period, so they follow the grade. Port budgets, uncertainty, OCV, the scan shift mode and every other limit keep their figures in ps.

Baseline
--------

Release 1.3's routed layout (pw13-1) timed by sign-off at 689.7 ps misses setup at SS by 46.0 ps, on 1,221 of 34,136 endpoints (runs/speed_baseline.rst). The misses spread over nearly every class that the flow repaired to zero slack at 740.7 ps: column sums (-46.0 ps, 611 endpoints), lane stages 1 and 2 (-45.6 ps, 262), the decision output (-40.5 ps), cost trees and the position queue (-35.3 ps) and the pixel input's port paths (-23.4 ps). The running best keeps +29.5 ps and hold is unchanged (+7.9 ps at FF).

The same RTL implemented at 689.7 ps (pw14-0) shows what limits the grade in the layout rather than in a layout built for another clock. Synthesis builds faster carry networks (79,818 cells against 75,160). After the tree the worst paths are the pixel input's port path to the fill-buffer clock gates (-28.2 ps, 32 endpoints) and the current-block register to the column sums (-15.9 ps, 592 endpoints). Routing and repair bring the flow to +0.4 ps, but with 103,365 cells (release 1.3: 95,761), SLVT at 30% before leakage recovery, and the loop at +18.3 ps after it.

Measures
--------

.. list-table::
   :header-rows: 1

   * - measure
     - slack it should gain
     - latency, flip-flops
     - power (both grades)
     - risk
     - shown by
   * - G. Implement at 689.7 ps
     - the whole 51 ps, by synthesis and repair
     - none
     - more repair and SLVT, about +1 to +3 mW
     - power at 1.35 GHz against 48.21 mW
     - pw14-0, both sign-offs
   * - P. Fill-buffer gates open on ``pix_ready`` alone, without ``pix_valid``
     - 30 to 40 ps on the pixel port paths
     - none
     - a pixel register may load an invalid word while it waits (never in the sustained run)
     - a pixel loaded without an accept must never reach the current-block register
     - bench, pw14-1
   * - S. A buffer between each SRAM gate and its clock pin
     - skew: the SRAM pins move 20 to 30 ps toward the registers' mean. Read paths lose the same, write and address paths gain it
     - none
     - 16 buffers added
     - read path setup at SS, clock-pin slew (45 ps aim), hold at the SRAM inputs (50 ps on the typical-only view) at FF
     - clock stage log, own clock check, pw14-1
   * - C. The lanes' first-stage gates clocked one buffer late (pw13-2's measure, which broke the skew limit while the SRAM pins were early)
     - 10 to 30 ps on the column sums, taken from lane stage 1
     - none
     - 1.28 mW less in release 1.3's layout (pw13-2), from less repair
     - skew against 60 ps, possible only with S
     - own clock check, power at both grades
   * - V. SLVT within its cap at both grades
     - as repair needs it
     - none
     - leakage
     - the 25% cap, power at 1.35 GHz
     - own Vt check
   * - W. The window's placement, judged at placement with the ring
     - SRAM-to-slot and slot-to-tap paths
     - none
     - wire
     - a region squeezes the lanes (release 1.2's P3)
     - unit picture and path classes of pw14-1
   * - L. Carry-save column sums, the carry network moved to stage 1
     - about 100 to 150 ps on stage 0 (the carry network after the last full adder took about 150 ps at SS in the baseline's worst path)
     - none; +1,024 flip-flops (8 columns x 30 bits a lane against 14)
     - +1.5 to +2.7 mW for the new flip-flops at 2.6 uW each (release 1.2's lane stage 0), less some repair on the spine
     - the 1.35 GHz power goal, 2.15 mW above release 1.3
     - taken only if P, S and V leave the column sums short

The review (doc/design_review.rst, Release 1.4 review) found that L alone would break the 1.35 GHz power goal (R1) and that the slots' hold buffers serve their scan-in pins, not the SRAM read data, so S saves none of them (R4). L was not taken, and S is judged by skew alone.

No measure adds a pipeline stage, so the latency stays at 28 of 32 cycles and the write-back deadline stays at ``16 * LINE_BLOCKS - 170`` cycles. The running-best loop stays one cycle. No multicycle or false path is added. The port budgets keep their ps, so at 689.7 ps the pixel input (300 ps), write-back input (370 ps) and decision port (335 ps) leave 51 ps less for logic than at 740.7 ps. Measure P takes ``pix_valid`` off the gate enables, whose clock arrives about 90 ps ahead of the registers' mean. ``dec_ready`` still reaches the decision buffer's head gates and the position queue's gates.

Each measure is judged at placement or global route from the path classes (scripts/path_list.tcl and scripts/path_classes.py), the congestion map and the unit picture, and the runs are recorded in runs/speed_1_4.rst.

Outcome
-------

Every layout below was built from synthesis at 8 threads and signed off with ``--only slack``, ``--only power`` and ``--only clocks`` at the grade named, and the own clock check measured skew and tree slew. Power is at TT on the sustained workload and outside the SRAMs, an estimate (typical-only SRAM view). runs/speed_1_4.rst holds the record.

.. list-table::
   :header-rows: 1

   * - run
     - measures
     - setup at SS, 689.7 ps (ps)
     - power at 1.35 and 1.45 GHz (mW)
     - skew, tree slew at SS (ps)
     - cells
   * - pw14-0
     - G
     - +3.2
     - about 48.9 (activity at 740.7 ps, clock at 689.7 ps)
     - 45.1, 55.2
     - 103,365
   * - pw14-1
     - G, P, S
     - +3.2
     - 48.87, 52.38
     - 38.0, 57.5
     - 99,636
   * - pw14-2
     - P, S at 740.7 ps (the 1.35 GHz layout)
     - (+9.9 at 740.7 ps in the flow)
     - 48.01, not run
     - 37.7, 66.0 (over 60)
     - 99,503
   * - pw14-3
     - G, P, S, C, and leakage recovery in finer steps
     - +3.3
     - 48.05, 51.50
     - 34.6, 57.4
     - 100,349
   * - pw14-4
     - pw14-3 with a repair on extracted wires at the end of routing, so that every stage hands on met timing
     - +5.6
     - 48.06, 51.52
     - 34.5, 57.3
     - 98,744

pw14-4 meets every limit and goal of both grades, and it is release 1.4's layout. Its margins are thin: 0.15 mW under the 1.35 GHz power goal, 0.27 mW under the 1.45 GHz one, and +5.6 ps of setup at 689.7 ps.

