Integration notes
=================

bp_search is a flat hard macro with one core clock, one fabric clock and a scan port. The chip carries two instances, one for each DSI pipe, and they share nothing: each has its own clocks, resets, AHB select and power pins. This page lists what the chip has to provide around the macro. The ports and registers are specified in doc/interface.rst.

Clocks
------

``clk_core`` runs at 1.35 GHz (740.7 ps) and ``hclk`` at 400 MHz (2.5 ns). They are asynchronous to each other, and every path between them inside the macro goes through the configuration crossing or a synchronizer. In shift mode both are driven from the tester at 10 ns.

The macro's clock tree is built to an insertion delay of at most 380 ps on ``clk_core`` with at most 60 ps of skew, measured from the ``clk_core`` pin to every flip-flop and SRAM clock pin. The neighbouring mode-decision and reconstruction blocks are balanced to the same insertion figure, so the pixel, write-back and decision ports can be timed against the mean clock arrival.

Resets
------

The chip's reset controller asserts ``rst_core_n`` and ``hresetn`` asynchronously and releases each synchronously to its own clock. Each clock must run while its reset is low, because every flip-flop resets synchronously. The minimum lengths are 16 ``clk_core`` cycles and 4 ``hclk`` cycles for ``rst_core_n`` (12 ns at the nominal clocks), and 4 ``hclk`` cycles for ``hresetn``. At power-up ``hresetn`` must also last until 4 ``hclk`` cycles after the core reset has acted, 3 ``clk_core`` cycles after ``rst_core_n`` falls.

``rst_core_n`` must also reset the pixel source (the color converter) and the reconstruction neighbour. After a core reset the macro expects the first pixel of a frame, and it drops write-back beats until decisions have left again. A source that carries on in mid-frame shifts every later block with no error reported.

A fabric reset alone leaves the core running on its last configuration. A core reset alone is followed by the newest configuration without any register write.

Port timing
-----------

Each budget is the external delay allowed at the macro pin, counted from the mean clock arrival at the macro's registers, with a BUFx2 driver and 4 fF of load.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - edge
     - budget
   * - pixel input
     - ``pix_valid``, ``pix_data``, ``pix_ready``
     - west
     - 300 ps, inputs and output
   * - write-back
     - ``rec_valid``, ``rec_data``
     - west
     - 370 ps
   * - decision output
     - ``dec_valid``, ``dec_data``, ``dec_ready``
     - east
     - 335 ps, outputs and input
   * - AHB-Lite
     - ``ahb_*``
     - south
     - 1.25 ns each direction, on ``hclk``
   * - scan, clocks, resets
     - ``scan_*``, ``clk_core``, ``hclk``, ``rst_core_n``, ``hresetn``
     - south, ``clk_core`` at the middle
     - shift mode only for scan

Write-back rule
---------------

The reconstruction neighbour sends the reconstructed pixels of every decided block, 16 beats in pixel order, blocks in decision order. For full throughput and the latency bound, each block's last beat must arrive within ``16 * LINE_BLOCKS - 170`` cycles of that block's second decision beat, 86 cycles at 16 blocks a row. A later write-back is still exact but slows the engine.

Power
-----

The supply pins are the M9 straps of VDD and VSS. Signals use M1 to M7, and M8 and M9 carry only the power mesh. The static IR drop inside the macro is held to 3% of each rail, with each SRAM counted at 2 mW (an estimate, since the SRAM has a typical view only). The chip's grid down to the M9 straps adds its own drop, so the chip budget must leave the macro its share.

Hand-off views
--------------

``make views`` builds the hand-off set from the routed database: the merged GDS (``build/bp_search/gds``), and for each of the SS, TT and FF corners a folder ``build/bp_search/views_CORNER`` with the Liberty timing view, the LEF abstract, the SPEF and the SDC. The routed netlist is ``build/bp_search/route/bp_search.v``. Each corner's views are written in a session of their own, from the functional constraints without the port driver, so that a timing model does not count the driver into every arc and the fast view keeps its own clock-to-output delays. Figures that rest on the SRAM's typical-only view are estimates.
