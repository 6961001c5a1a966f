Release 1.1
===========

Release 1.1 of bp_search is commit 8ce04bb: release 1.0 with byte and halfword AHB transfers, made as a functional ECO on release 1.0's final routed database (runs/eco1_1.rst). On a clean checkout of that commit, with its own empty build folder and an empty HOME, ``make signoff`` rebuilt both layouts from synthesis to the GDS and the hand-off views, ran the full sign-off of both configurations and the own checks on both layouts, in 52.2 minutes. ``signoff run signoff/bp_search_eco1.toml --release`` then ran every check of release 1.1 again with its release faults, in 24.3 minutes. Every run ended SIGNOFF PASS, and nothing is open: signoff/pending does not exist.

``make signoff``
----------------

Both final DEFs came out with the hashes of the recorded layouts (first 16 hex digits of the SHA-256): release 1.0's route-6 d29a5d2be59333a7, release 1.1's eco1-1 99de3984f2fa1025. The eco1-1 report matched the frozen except list (``eco_except: PASS, 216 names``).

::

    SIGNOFF PASS bp_search: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS bp_search_eco1: 32 passed; not applicable: antenna, levels

Both sign-offs matched their records in runs/signoff.csv (record, 20 of 20 each). The own checks on release 1.1's layout::

    scan_flush: PASS, 16 of 16 chains flush (17401 flip-flops, 3418 shift cycles), limit every chain
    clock_tree: PASS, clk_core latency 243.7 ps (limit 380), skew 41.7 ps (limit 60), tree slew 47.7 ps (limit 60), 0 figures over or unread
    vt_share: PASS, SLVT 16.62% of 99014 cells without taps, fill and decap (14.74% with them), limit 25%
    floorplan_final: PASS, aspect 1.600 (limit 1.6 within 1%), 258 of 258 pins on their edges, utilization 69.8% (starting 63%, for the record)
    reset_x: PASS, at most 0 unknown cycles of a control output after reset, limit 0

and on release 1.0's layout the same five passed with release 1.0's figures (17,397 flip-flops, SLVT 16.65% of 98,808 cells, utilization 69.7%; runs/release_1_0.rst). The clock check gave hclk an insertion of 90.6 ps and a skew of 3.6 ps at SS on release 1.1, against 88.6 and 2.4 ps on release 1.0.

Release run
-----------

Report lines of ``signoff run signoff/bp_search_eco1.toml --release``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 50 s
    PASS  size         2 of 2 items passed, 64 s
    PASS  design       14 of 14 items passed, 70 s
    PASS  grid         7 of 7 items passed, 71 s
    PASS  structure    7 of 7 items passed, 84 s
    PASS  macros       7 of 7 items passed, 116 s
    PASS  bench        16 of 16 items passed, 137 s
    PASS  coverage     3 of 3 items passed, 186 s
    PASS  crossings    5 of 5 items passed, 187 s
    PASS  parasitics   3 of 3 items passed, 282 s
    PASS  electrical   13 of 13 items passed, 283 s
    PASS  corners      11 of 11 items passed, 295 s
    PASS  slack        36 of 36 items passed, 300 s
    PASS  equiv        6 of 6 items passed, 320 s
    PASS  mutants      2 of 2 items passed, 360 s
    PASS  frozen       7 of 7 items passed, 383 s
    PASS  lvs          7 of 7 items passed, 484 s
    PASS  rtl          6 of 6 items passed, 693 s
    PASS  routing      6 of 6 items passed, 712 s
    PASS  exceptions   3 of 3 items passed, 781 s
    PASS  clocks       16 of 16 items passed, 782 s
    PASS  constrained  19 of 19 items passed, 782 s
    PASS  sdc          21 of 21 items passed, 783 s
    PASS  gatesim      24 of 24 items passed, 792 s
    PASS  drc          3 of 3 items passed, 848 s
    PASS  power        4 of 4 items passed, 848 s
    PASS  ir           2 of 2 items passed, 963 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       6 of 6 items passed, 479 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS bp_search_eco1: 32 passed; not applicable: antenna, levels

The faults item planted all six faults and each was caught (6 of 6, 479 s). An earlier release run at 8057650, before the five own-check faults joined the configuration, also ended SIGNOFF PASS with the lane fault alone.

The figures matched runs/signoff.csv (record, 20 of 20): setup +20.6 ps at SS, hold +7.9 ps at FF, 145.95 mW at TT (estimate), wire 659.4 mm, 15,398 um2 of cells.

Faults
------

Each fault is planted in a copy of the project and its build, and must turn a passing item into a failing one. The lane fault runs in every sign-off of release 1.1, the five own-check faults only in release mode. Before this run each own-check fault was also planted by hand in the eco1-1 build and seen failing, and the files were restored.

.. list-table::
   :header-rows: 1

   * - fault
     - planted by
     - caught as
   * - lane strobe
     - tests/faults/eco1_lane_strobe.patch on top of the RTL change (a byte lane of FRAME_ROWS written under its neighbour's strobe)
     - bench: ``regs``, ``lanes`` and ``cfg_lanes`` fail
   * - ``eco1_scan_chain_cut``
     - one scan input tied low in release 1.1's final netlist
     - ``scan_flush: FAIL``, 15 of 16 chains flush
   * - ``eco1_sram_clock_on_port``
     - one SRAM clock pin hung on the clock port's net in release 1.1's final DEF
     - ``clock_tree: FAIL``, skew 254.5 ps
   * - ``eco1_logic_all_slvt``
     - every LVT logic cell swapped for SLVT in release 1.1's final DEF
     - ``vt_share: FAIL``, SLVT 82.41%
   * - ``eco1_decision_pin_moved_west``
     - ``dec_valid`` moved to the west edge in release 1.1's final DEF
     - ``floorplan_final: FAIL``, 257 of 258 pins on their edges
   * - ``eco1_pix_ready_unknown``
     - ``pix_ready`` driven by an unknown value in release 1.1's final netlist
     - ``reset_x: FAIL``, pix_ready unknown in 400 of 400 cycles

The figures in the last column are from the planting by hand; the release run reports only that each fault was caught.

Before and after
----------------

This release rebuilt the two layouts of runs/eco1_1.rst with the same DEF hashes, so the figures of its before-and-after table stand; it is repeated here. Slacks are sign-off's (signoff/bp_search.toml on route-6, signoff/bp_search_eco1.toml on eco1-1), per-clock slacks come from ``make clock-slack`` on the hand-off views, and insertion and skew from the own clock check.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (route-6)
     - release 1.1 (eco1-1)
   * - setup, functional, SS / FF
     - +20.6 / +208.1 ps
     - +20.6 / +207.1 ps
   * - hold, functional, SS / FF
     - +21.0 / +7.9 ps
     - +21.1 / +7.9 ps
   * - setup, scan shift, SS / FF
     - +580.0 / +656.2 ps
     - +578.7 / +655.6 ps
   * - hold, scan shift, SS / FF
     - +21.0 / +7.9 ps
     - +21.1 / +7.9 ps
   * - hclk setup, functional, SS / FF (hand-off views)
     - +853.0 / +1022.9 ps
     - +830.5 / +1005.6 ps
   * - hclk hold, functional, SS / FF (hand-off views)
     - +32.0 / +10.3 ps
     - +31.9 / +10.3 ps
   * - cells added, removed, resized, moved (frozen)
     -
     - 418, 212, 0, 0
   * - nets rerouted (frozen: rewired, new and removed)
     -
     - 1,047
   * - frozen ports, pins, pin order, outline, placement, clock tree
     -
     - 7 of 7 passed, with 212 removed gates and 4 new hclk sinks excepted
   * - clk_core insertion and skew at SS
     - 243.7 ps, 41.7 ps
     - 243.7 ps, 41.7 ps
   * - hclk insertion and skew at SS (own clock check)
     - 88.6 ps, 2.4 ps
     - 90.6 ps, 3.6 ps
   * - placed cells, cell area, wire
     - 98,808, 15,386 um2, 655.6 mm
     - 99,014, 15,398 um2, 659.4 mm
   * - SLVT share
     - 16.65%
     - 16.62%
   * - power at TT, IR drop (estimates)
     - 145.9 mW, 1.02%
     - 146.0 mW, 1.02%
   * - scan chain 0
     - 394 flip-flops
     - 398 flip-flops, 16 of 16 chains flush
   * - bench, coverage, mutants
     - 12 of 12 runs, 100%, 30 of 30 and 19 of 20
     - 12 of 12 entries (15 runs), 100%, 30 of 30 and 19 of 20


Closing check
-------------

After the release, commit 3f330c6 added this record, the run table's rows, the README's release line and a sentence of the plan, and nothing that the flow reads. On a clean checkout of 3f330c6 with an empty HOME, ``make signoff`` again gave SIGNOFF PASS for both configurations (31 and 32 passed, record 20 of 20 each) with every own check passing on both layouts, in 54.7 minutes, and both final DEFs had the same hashes as the release build's.

Closed and open
---------------

Closed in this release: byte and halfword AHB transfers at every aligned address, specified in doc/interface.rst and tested by three new testbench runs; the ECO on release 1.0's routed database with no released cell moved (418 cells added, 212 removed, 1,047 nets rerouted by sign-off's count, all within the goals); release 1.1's views in views/release_1_1, compared at every run; and release 1.0 still rebuilt bit for bit with its own sign-off passing.

Open, and not blocking the release: the change plan's estimate was low (418 cells added against about 300); the repair after the edits had nothing to repair, so the held-cell repair was not seen to act on this layout; the ECO's register comparison samples the 4,062 ends with more than 20 sources (both equivalence proofs passed); the testbench weaknesses listed in the README (no frame started between two byte writes of LINE_BLOCKS, no address-phase change in the second ERROR cycle, a power-up ``hresetn`` of 3 hclk edges in release 1.0's bench); and release 1.0's open points, which release 1.1 inherits (one surviving control mutant, the DRC deck's 65 of 322 windows, LVS with the SRAMs as black boxes, and power, IR drop and SRAM paths as estimates from the typical-only SRAM view).
