Release 1.8
===========

Release 1.8 of bp_search is commit 53a6b89. It adds the compact derivative (``make LAYOUT=compact flow``, layout c6 of runs/compact_1_8.rst) beside release 1.7's layout, which main rebuilds with its DEF unchanged. Both layouts are signed off at 1.35 GHz and 1.45 GHz: release 1.7's with signoff/bp_search.toml and signoff/bp_search_fast.toml, the derivative's with signoff/bp_search_compact.toml and signoff/bp_search_compact_fast.toml. The plan is doc/change_1_8.rst and its review W1 to W8 in doc/design_review.rst.

``make signoff`` as release runs
--------------------------------

On a clean clone of b0bec45 beside the folder that holds the locked limits, with its own build folder and an empty HOME, ``make signoff SIGNOFF_FLAGS=--release`` built both layouts from synthesis to the GDS and the hand-off views, ran every configuration as a release run one after the other, the own checks on both layouts and the DEF hash check, in 111 minutes. Both DEFs have the hashes of the recorded layouts (504987adb0875483 for release 1.7's, f18688989a139b89 for the derivative's). Three configurations gave SIGNOFF PASS. signoff/bp_search.toml failed on one planted fault alone, and every other check of it passed:

::

    ERROR faults       11 of 12 items passed, 548 s
            error spare_cell_moved: the command fails without the fault: make[1]: *** [scripts/checks.mk:45: spare-cells] Error 1
            note: the project is over 3 GB, so its copies lack 128 built files of over 1 MB; a fault's needs = [paths] adds some
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF FAIL bp_search (not signed off): 30 passed; failed: faults; not applicable: frozen, antenna, levels

    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS bp_search_fast: 30 passed; not applicable: frozen, antenna, levels, faults

    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS bp_search_compact: 30 passed; not applicable: frozen, antenna, levels, faults

    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS bp_search_compact_fast: 30 passed; not applicable: frozen, antenna, levels, faults

With two layouts built the project passed 3 GB, so the fault copies held only the large built files that a fault names, and the spare check of the clean copy found no placement DEF (``spare_cells: FAIL, build/bp_search/place/bp_search.def: missing``). Commit 53a6b89 adds the placement DEF and the final netlist to that fault's needs, and changes no other file. In the same clone, at 53a6b89, ``signoff run signoff/bp_search.toml --release`` then gave SIGNOFF PASS in 26 minutes, with all twelve planted faults caught:

::

    PASS  faults       12 of 12 items passed, 492 s
    SIGNOFF PASS bp_search: 31 passed; not applicable: frozen, antenna, levels

So every configuration of commit 53a6b89 passes as a release run: signoff/bp_search.toml is the only file that differs from b0bec45, and its run is the one repeated at 53a6b89.

The own checks, release 1.7's layout first::

    scan_flush: PASS, 16 of 16 chains flush (16587 flip-flops, 3256 shift cycles), limit every chain
    clock_tree: PASS, clk_core latency 260.5 ps (limit 380), skew 38.9 ps (limit 60), tree slew 56.8 ps (limit 60), 0 figures over or unread
    vt_share: PASS, SLVT 16.69% of 92163 cells without taps, fill and decap (14.79% with them), limit 25%
    floorplan_final: PASS, aspect 1.600 (limit 1.6 within 1%), 258 of 258 pins on their edges, utilization 68.4% (starting 63%, for the record)
    reset_x: PASS, at most 0 unknown cycles of a control output after reset, limit 0
    spare_cells: PASS, 90 groups, 1440 cells, 0 failed
    id_read: PASS, 16 of 16 transfers as expected, ID 42501700
    own checks: PASS
    scan_flush: PASS, 16 of 16 chains flush (16587 flip-flops, 3256 shift cycles), limit every chain
    clock_tree: PASS, clk_core latency 238.5 ps (limit 380), skew 30.5 ps (limit 60), tree slew 58.2 ps (limit 60), 0 figures over or unread
    vt_share: PASS, SLVT 14.33% of 90092 cells without taps, fill and decap (12.95% with them), limit 25%
    floorplan_final: PASS, die 200.988 x 139.590 um, 28055.9 um2 (limits 139.59 um high, at most 201.0 um wide and 28059.0 um2), 258 of 258 pins on their edges, utilization 75.3%
    reset_x: PASS, at most 0 unknown cycles of a control output after reset, limit 0
    spare_cells: PASS, 72 groups, 1152 cells, 0 failed
    id_read: PASS, 16 of 16 transfers as expected, ID 42501800
    own checks: PASS
    release-hash: PASS, build/bp_search/eco/bp_search.def is 504987adb0875483

The figures equal the recorded runs' (runs/signoff.csv, record 21 of 21 in every configuration). Release 1.7's: setup at SS +56.9 ps at 1.35 GHz and +5.9 ps at 1.45 GHz, hold at FF +7.0 ps, 86.62 and 90.34 mW, 46.16 and 49.42 mW outside the SRAMs. The derivative's: +57.6 and +6.6 ps, +7.0 ps, 85.45 and 89.09 mW, 45.00 and 48.18 mW outside the SRAMs (power and IR drop are estimates on the SRAM's typical view). In every configuration the bench's 12 runs passed on the RTL and on both netlists, coverage was 100% of lines and 99.1% of branches, and the mutant draws were caught in full.

The metal revision trial of the derivative (``make LAYOUT=compact metal-eco metal-eco-read metal-eco-check metal-eco-moved gds-layers``) was run on the working copy's build of the same layout before the release commit, not on the clean clone: 2 nets rerouted, ID 0x4250_1801, frozen check 5 of 5, the moved spare failing it, M1 to M3, V1 and V2 differing.

Local CI
--------

``.ci/run`` on a clean clone of b0bec45 with an empty HOME passed in 16 minutes: the tests, the quick sign-off groups on both design files, both layouts through routing with their early, equivalence, floorplan and flow checks, and release 1.7's DEF hash. The first attempt, on ccda96c, failed at release 1.7's ``make equiv``: the empty define list of its design file gave the equivalence reference a bare ``-D``, which took the next option as its name (fixed in b0bec45).

On the record commit 614f2e5, ``.ci/run`` on a clean clone with an empty HOME passed again, in 16 minutes.
