Post-route ECO stage
====================

The flow used to end at routing, so the last violations had no scripted place to be fixed. The ECO stage (``flow/eco.tcl``, ``make eco``) now follows routing, and the GDS, the hand-off views, the own checks, the equivalence check and the sign-off read its database, DEF and netlist.

The stage runs two sessions on the routed database. The first loads the scan shift constraints and the second the functional ones, both at SS and FF. Each extracts the routed wires, records setup and hold slack and the slew, capacitance and fanout violations, and then repairs what misses (setup, hold, slew and capacitance, by sizing and buffering, with incremental global and detailed routing of the changed nets and a new extraction after each round). Fillers come out for the repair and go back after it. Each session writes ``changes_shift.txt`` or ``changes_func.txt`` with the figures before and after and every cell it added, removed or resized, and the functional session writes the stage's database, DEF, netlist and summary. The margins are 0 ps for setup and 6 ps for hold, since hold inside a block can read 4 to 6 ps worse in the chip's flat timing than in the block alone.

Route-6
-------

On route-6 the stage changed nothing, in either mode::

    mode func
    figure                         before        after
    setup_wns_ps_SS                  16.1         16.1
    hold_wns_ps_SS                   20.8         20.8
    setup_wns_ps_FF                 205.3        205.3
    hold_wns_ps_FF                    8.3          8.3
    slew_violations                   0.0          0.0
    capacitance_violations            0.0          0.0
    cells_added 0
    cells_removed 0
    cells_resized 0

Scan shift read +572.9 ps of setup at SS and +8.3 ps of hold at FF, and nothing was changed there either. Equivalence of the ECO netlist with the RTL was proved (``make equiv``, exit 0). Both sessions together take about 20 seconds.

The stage at work
-----------------

To see the repair and the incremental routing act, we ran the functional session once on route-6 with margins of 25 ps for setup and 12 ps for hold, in a scratch folder. This run is not part of the flow.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - setup WNS at SS (ps)
     - +16.1
     - +27.0
   * - hold WNS at FF (ps)
     - +8.3
     - +12.7
   * - cells added, resized
     -
     - 1,937, 255
   * - router violations
     -
     - 0

It took 17 seconds. We kept the flow's margins rather than these, because the sign-off read setup 4.5 ps better than the ECO stage on route-6 (+20.6 against +16.1 ps) and the extra 1,937 cells would buy margin that no limit asks for.

Not checked: an ECO that must reroute a net next to a pin without access points, which the router can stop on, and antenna repair after an ECO, which the stage leaves to the sign-off's antenna check.
