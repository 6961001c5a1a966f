Release 1.0
===========

Release 1.0 of bp_search is commit e3c7940. On a clean checkout of that commit, with its own empty build folder, ``make signoff`` rebuilt every stage from synthesis to the GDS and the hand-off views, ran the full sign-off and then the own checks, in 23.2 minutes. ``make views`` then had nothing left to build, and ``signoff run signoff/bp_search.toml --release`` ran every check again with the release faults, in 18.6 minutes. Both ended SIGNOFF PASS, and nothing is open: signoff/pending does not exist.

Release run, report lines::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  bench        16 of 16 items passed
    PASS  slack        36 of 36 items passed, 217 s
    PASS  lvs          7 of 7 items passed, 300 s
    PASS  power        4 of 4 items passed, 546 s
    PASS  drc          3 of 3 items passed, 620 s
    PASS  gatesim      24 of 24 items passed, 640 s
    PASS  ir           2 of 2 items passed, 666 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       7 of 7 items passed, 441 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS bp_search: 31 passed; not applicable: frozen, antenna, levels

The figures matched runs/signoff.csv (record, 20 of 20), so the release layout is route-6 as recorded: setup +20.6 ps at SS, hold +7.9 ps at FF, 145.9 mW at TT (estimate), 98,808 cells. The own checks under ``make signoff`` gave the same figures as on route-6 (runs/signoff_route6.rst)::

    scan_flush: PASS, 16 of 16 chains flush (17397 flip-flops, 3418 shift cycles), limit every chain
    clock_tree: PASS, clk_core latency 243.7 ps (limit 380), skew 41.7 ps (limit 60), tree slew 47.7 ps (limit 60), 0 figures over or unread
    vt_share: PASS, SLVT 16.65% of 98808 cells without taps, fill and decap (14.75% with them), limit 25%
    floorplan_final: PASS, aspect 1.600 (limit 1.6 within 1%), 258 of 258 pins on their edges, utilization 69.7% (starting 63%, for the record)
    reset_x: PASS, at most 0 unknown cycles of a control output after reset, limit 0

Faults
------

Each fault is planted in a copy of the project and its build, and must turn a passing item into a failing one. The two bench faults run in every sign-off, the five own-check faults only in release mode.

.. list-table::
   :header-rows: 1

   * - fault
     - planted by
     - caught as
   * - ``row_bit10``
     - tests/faults/row_bit10.patch (bit 10 of the row count held at 0)
     - bench ``long_line`` fails at decision beat 32,768, core cycle 274,763
   * - ``beat_row_bit10``
     - tests/faults/beat_row_bit10.patch (bit 10 dropped from the beat's row field)
     - bench ``long_line`` fails at the same beat, bit 60 only
   * - ``scan_chain_cut``
     - one scan input tied low in the final netlist
     - ``scan_flush: FAIL``
   * - ``sram_clock_on_port``
     - one SRAM clock pin hung on the clock port's net in the final DEF
     - ``clock_tree: FAIL``
   * - ``logic_all_slvt``
     - every LVT logic cell swapped for SLVT in the final DEF
     - ``vt_share: FAIL``
   * - ``decision_pin_moved_west``
     - ``dec_valid`` moved to the west edge in the final DEF
     - ``floorplan_final: FAIL``
   * - ``pix_ready_unknown``
     - ``pix_ready`` driven by an unknown value in the final netlist
     - ``reset_x: FAIL``

Each own-check command also passed on the clean copy first, as the faults check requires.

Closing check
-------------

After the release, commits a297d2b, fb0b261 and 60bdc72 added the run records, the README's release line and plan wording, and nothing that the flow reads. On a clean checkout of 60bdc72, ``make signoff`` again gave SIGNOFF PASS (31 passed, record 20 of 20) with every own check passing, in 23.7 minutes, and the final DEF had the same hash as the release build's.

Closed and open
---------------

Closed in this release: the outline as a locked die-area goal, the post-route ECO stage, the 1,040-row frame that reaches bit 10 of the row field, global routing without overflow, met timing at every stage, the unit picture with the plan's placement section, the routed picture, the hand-off folder with constraints resolved against the clock pins, the committed LEF and Liberty compared at every run, and the integration notes.

Open, and not blocking the release: one control mutant survives (the reset term of the running-best load enable, unobservable at the ports). The DRC deck judges 65 of 322 windows and leaves 13 rules that stock blocks break unjudged. LVS treats the SRAMs as black boxes. Power, IR drop and every SRAM path rest on the SRAM's typical-only view and are estimates. The ECO stage changed nothing on this layout and was seen to repair only in a scratch run.
