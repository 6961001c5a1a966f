Release 1.6
===========

Release 1.6 of bp_search is commit f261b9b: release 1.5's final layout (eb15-12b) with the read-only ID register at 0x028 made from spare cells in metal alone (id-1), signed off at 1.35 GHz with signoff/bp_search.toml and at 1.45 GHz with signoff/bp_search_fast.toml, each with a frozen table against release 1.5's final DEF. The change and its runs are in runs/metal_eco_1_6.rst, the plan in doc/change_1_6.rst.

``make signoff``
----------------

On a clean clone of f261b9b beside the folder that holds the locked limits, with its own empty build folder and an empty HOME, ``make signoff`` rebuilt release 1.5's layout from rtl/ and the flow, applied the ID change, made the patched sources and their synthesis, the GDS and the hand-off views, ran the full sign-off with both configurations one after the other and then the own checks, in 53 minutes. The base DEF has release 1.5's hash (57d96f6c59df3123) and the ID change's DEF that of id-1 (b52d0c6c78df2054), as in the local CI run on the same commit (9 minutes, passed).

::

    PASS  frozen       5 of 5 items passed, 286 s
    PASS  equiv        6 of 6 items passed, 404 s
    PASS  slack        36 of 36 items passed, 275 s
    PASS  power        4 of 4 items passed, 830 s
    PASS  gatesim      24 of 24 items passed, 979 s
    PASS  faults       5 of 5 items passed, 151 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS bp_search: 32 passed; not applicable: antenna, levels

    PASS  frozen       5 of 5 items passed, 269 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS bp_search_fast: 31 passed; not applicable: antenna, levels, faults

The own checks::

    base_layout: PASS, build/bp_search/eco/bp_search.def is release 1.5's (57d96f6c59df3123)
    scan_flush: PASS, 16 of 16 chains flush (16587 flip-flops, 3256 shift cycles), limit every chain
    clock_tree: PASS, clk_core latency 268.3 ps (limit 380), skew 30.5 ps (limit 60), tree slew 46.2 ps (limit 60), 0 figures over or unread
    vt_share: PASS, SLVT 16.46% of 92978 cells without taps, fill and decap (14.41% with them), limit 25%
    floorplan_final: PASS, aspect 1.600 (limit 1.6 within 1%), 258 of 258 pins on their edges, utilization 69.2% (starting 63%, for the record)
    reset_x: PASS, at most 0 unknown cycles of a control output after reset, limit 0
    spare_cells: PASS, 90 groups, 1440 cells, 0 failed
    id_read: PASS, 16 of 16 transfers as expected, ID 42501501
    own checks: PASS

The figures equal the recorded runs' (runs/signoff.csv, record 21 of 21 at both grades): setup at SS +54.3 ps at 1.35 GHz and +3.3 ps at 1.45 GHz, hold at FF +8.5 ps, power at TT 88.18 and 92.07 mW, 47.70 and 51.13 mW outside the SRAMs (estimates).

Release runs
------------

In the same clone, ``signoff run signoff/bp_search_fast.toml --release`` gave SIGNOFF PASS (31 passed, 17 minutes) and ``signoff run signoff/bp_search.toml --release`` gave SIGNOFF PASS (32 passed, 29 minutes), with all eleven planted faults caught: the five bench faults (row bit 10 twice, the lane strobe, the read position and the ID's metal revision) and the six damaged builds for the own checks (scan chain cut, SRAM clock on the port, every cell SLVT, a decision pin moved west, a spare cell moved, ``pix_ready`` unknown).

::

    SIGNOFF PASS bp_search_fast: 31 passed; not applicable: antenna, levels, faults
    PASS  faults       11 of 11 items passed, 569 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS bp_search: 32 passed; not applicable: antenna, levels

Earlier sign-off runs
---------------------

The first full run of release 1.6 at 1.35 GHz (signoff-1.6 in runs/runs.csv) failed two checks, both in the configuration rather than the layout. The bench had 15 runs against sign-off's twelve, so the new scenarios now follow existing ones in the same simulations, every existing scenario with its own seed. Three planted faults on rtl/ were not caught, because their patches changed rtl/ while the bench read the patched copies, which nothing rewrote; those faults now rebuild the copies with ``make id-sources``, and a run of the faults alone then caught 5 of 5 (faults-1.6).
