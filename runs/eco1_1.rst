Release 1.1 ECO, eco1-1
=======================

The first and only ECO layout of release 1.1 (byte and halfword AHB transfers), made by ``make eco1`` from release 1.0's final database (route-6 after the post-route ECO stage, DEF hash d29a5d2b) and signed off with ``signoff run signoff/bp_search_eco1.toml --record`` at commit 86ea7ce. The final DEF of eco1-1 has the hash 99de3984f2fa1025 (first 16 hex digits of its SHA-256).

The patch
---------

``scripts/eco_cones.py`` compared both synthesized netlists end by end::

    eco_cones: 31728 ends compared over every source value, 4062 on 4096 drawn values (over 20 sources)
    eco_cones: 166 changed ends, 414 cells copied, 212 cells no longer needed, 1008 nets with other pins

The 166 ends are the data pins of the 158 flip-flops that the change plan names and the data and clock pins of the four ``phase_lanes`` flip-flops, so the comparison agreed with the plan. Before the layout was touched, the netlist written by the edit stage was proved equal to the patched RTL (equivalence run by hand, exit 0). The first edit run left every AHB input port without a load: the sweep of dead gates did not count the new cells as loads of the nets they join, and so removed the input buffers. The sweep now counts them, and the input ports kept their buffers (check_setup lists only ``ahb_htrans[0]`` and ``reset_stage[0]`` unconstrained, as in release 1.0).

Edit and repair
---------------

The edit stage legalized the 418 new cells with every released cell locked: 161 of them moved over up to 12 rows from the mean place of their pins, the farthest by 10.8 um, because the register file's rows near their pins had no free sites. The changed nets routed with 0 router violations. The repair sessions then found nothing to repair in either mode::

    mode func
    figure                         before        after
    setup_wns_ps_SS                  16.1         16.1
    hold_wns_ps_SS                   20.8         20.8
    setup_wns_ps_FF                 205.3        205.3
    hold_wns_ps_FF                    8.3          8.3
    cells_added 0
    cells_removed 0
    cells_resized 0

Against release 1.0 (``make eco1-report``, from both final DEFs)::

    cells_added 418    cells_removed 212    cells_resized 0    cells_moved 0
    fill_added 333     fill_removed 442     fill_resized 92    fill_moved 0
    nets_rerouted 417  nets_added 418       nets_removed 212   clock_nets_changed 4

The four clock nets are hclk leaves: ``clknet_leaf_8_hclk`` with the four new sinks, and three neighbours whose wires the router moved. No ``clk_core`` net changed.

Before and after
----------------

Sign-off figures (signoff/bp_search.toml on route-6 in the same session, and signoff/bp_search_eco1.toml on eco1-1). The per-clock slacks come from ``make clock-slack`` on the hand-off views, and insertion and skew from the own clock check.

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

The slower hclk setup comes from the lane decode on the AHB input paths; every AHB margin stays above 800 ps. The four new sinks on one hclk leaf raised that leaf's arrival, so the hclk insertion rose by 2.0 ps and its skew by 1.2 ps; hold on hclk did not move. Sign-off gave SIGNOFF PASS, 31 checks passed, with the planted lane-strobe fault caught by the bench and all seven goals met (cells_moved 0, cells_added 418 of at most 800, nets_rerouted 1,047 of at most 1,500).

Left open or unchecked
----------------------

- The estimate of the change plan was low: 418 cells added against about 300, because the new netlist reads the registers through 190 inverters. The goal's ceiling held.
- The sampled comparison (4,062 ends) cannot prove an end unchanged. A missed end would have shown as a failed equivalence, and both equivalence checks passed.
- The repair had nothing to do, so the held-cell repair was not seen to act on this layout.
- The lone survivor of the mutants is release 1.0's (the reset term of the running-best load enable).
