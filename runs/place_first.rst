First placement of the landed RTL
=================================

The flow ran from synthesis through placement on the landed RTL at LANES = 8: floorplan at 63.00%, scan swap of 17,397 flip-flops, 16 chains stitched after a first global placement, pins placed on their edges, timing-driven placement, port buffers, electrical repair and setup repair. Timing is read at SS in functional mode with placement parasitics, 5% derates, 22 ps setup uncertainty and ideal clocks.

.. list-table::
   :header-rows: 1

   * - figure
     - place-0
     - place-1
   * - setup WNS / TNS (ps)
     - +9.7 / 0
     - +7.4 / 0
   * - running-best loop slack (ps)
     - +85.1
     - +94.5
   * - hold WNS, ideal clocks (ps)
     - +7.3
     - +7.5
   * - standard cells
     - 84,976
     - 85,799
   * - SLVT share
     - 20.9%
     - 15.1%
   * - utilization after repair
     - 64.4%
     - 64.7%
   * - floorplan check
     - fails (chain 0)
     - passes

Both runs close setup, so there is no long path to send back to the RTL. The tightest groups of place-1, from ``paths_by_unit.txt`` (worst slack, endpoints within the 2,000 worst, cells on the worst path):

.. list-table::
   :header-rows: 1

   * - from
     - to
     - slack (ps)
     - ends
     - cells
   * - lane pixel differences (``pixel_sad_q``)
     - lane SAD sums (``sad_q``)
     - +7.4
     - 186
     - 16, mostly full adders
   * - ``dec_ready`` (335 ps budget)
     - position queue (``line_buffer.queue.restart``)
     - +11.4
     - 265
     - 15, a buffer tree of the port's fan-out
   * - current-block register (``pixel_input.cur_pix``)
     - lane pixel differences
     - +14.7
     - 408
     - 22
   * - lane costs (``part_cost``)
     - candidate trees
     - +21.1
     - 216
     - 20
   * - tap registers (``window.tap_pix``)
     - lane pixel differences
     - +22.2
     - 824
     - 23

The running-best loop (``search.cost[*].best.best_cost`` back to itself) takes 15 cells and closes with 94.5 ps to spare. A global route of place-1 ended with 42 tracks of overflow on 42 gcell edges, all with free tracks left, at 28% of the routing resources; the tightest area lies at (97, 73) um in the lane array, so the broadcast spine does not block routing.

Cause and fix of place-0
------------------------

The floorplan check failed place-0 on chain 0, the hclk chain::

    FAIL chain 0: scan_in[0] to scan_out[0] through 391 flip-flops
    FAIL chain 0: does not end on a synchronizer's first stage
    FAIL every scan flip-flop is on a chain (3 left out)

The chain's last cell by location was the first stage of a status synchronizer, which the stitching moves to an earlier place in the chain. That swap overwrote the list entry it meant to move, so one synchronizer stage stood in the chain twice and the cell it replaced was left out. With the swap done through a temporary, place-1 has 394 hclk flip-flops in chain 0, 15 chains of 1,133 or 1,134 clk_core flip-flops, no chain ending on a first stage, and the check passes.

Equivalence
-----------

The placed netlist of place-1 was proved equal to the RTL with scan_en held low and the scan outputs left out of both sides (``make equiv``). An earlier attempt reported a difference in the configuration crossing's state register; the reference had been read while the RTL was still being edited, from newer files than the synthesized netlist. Rebuilt from one snapshot, the proof passes.

Not checked yet: clock tree, hold with propagated clocks, the fast corner and routed parasitics. The hold figure above has ideal clocks and no SRAM-input or scan-path repair.
