Tree-stage timing
=================

On route-4 the clock tree stage handed on -38.3 ps of setup slack at SS (TNS -10.4 ns, 942 ends), and only the routing stage's repair brought it back to +13.2 ps. Every stage now hands on met timing: place-6 +24.2 ps, cts-6 +20.0 ps, route-6 and eco-6 +16.1 ps, and the flow gate fails a stage that misses.

Cause
-----

The tree stage already repaired setup with propagated clocks and the constraints read again behind the tree. Two things kept it from closing. First, the repair started far from the target. Behind the tree the worst ends were clock-gate enables and the position queue, all fed from ports across the die::

    pixel_input.fill_buffer[1].pixel[15].gate.icg/ENA  from pix_valid  -88.0 ps  skew -66.4  wire 249.3 ps  199 um
    search.output_buffer.entry[0].gate.icg/ENA         from dec_ready  -49.7 ps  skew -123.9
    line_buffer.queue.restart[8]/D                      from dec_ready  -17.9 ps  177 ends  326 um

A clock gate's clock pin is clocked ahead of the registers below it, so an enable from a port loses that insertion. At 12% of the period the repair priced the miss as a far one, at its default of 1.2% of area for 1% of period. It then sized 3,717 cells down, and TNS went from -1.8 ns to -38.8 ns in its first step and never recovered.

Second, the position queue sat at the west edge beside the line-buffer controller, 330 um from ``dec_ready`` on the east edge. Its 256 restart bits are written when a decision beat leaves, so ``dec_ready`` reaches every enable of the queue. That path alone still missed by 5.5 ps once the repair paid more.

Fix
---

- A placement region at the east edge holds the queue's 276 registers (``place_regions`` in the settings, ``flow/regions.tcl``). Its other side is the line-buffer controller, reached only from registers, so the queue can move to the port that is tight. The first box (170 to 222.8 um by 0.54 to 50 um, cts-5) stood nearly empty, because the placer keeps every other cell out of a region. The box of cts-6 (178 to 222.8 um by 44 to 56 um) holds the queue at about 40%.
- The tree stage's repair pays up to 30% of area for 1% of period and goes on closing the ends within reach when the worst end stays. Its report showed about 7,800 um2 free, half the cells' area, so room was not short. The router takes these as settings of its own, so they stand in the tools folder as a hook before the tree stage's repair (tools/README.rst).
- The price is stored in the database. The routing stage sets it back to the default of 1.2%, in a hook before global routing, because at 30% it rebuilt logic for 3% more area from a miss of 11 ps.

Runs
----

All at SS on the clock tree stage, from the same placement except cts-5.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS (ps)
     - TNS (ps)
     - cell area (um2)
   * - cts-4
     - route-4 as landed
     - -38.3
     - -10,362.7
     - 14,489.2
   * - cts-5b
     - close reachable ends, price 10
     - -11.6
     - -484.6
     - 14,612.3
   * - cts-5c
     - close reachable ends, price 30
     - -5.5
     - -438.9
     - 14,725.7
   * - cts-5d
     - price 10, high effort
     - -9.2
     - -862.2
     - 14,637.8
   * - cts-5
     - price 30 and the first queue region (place-5 +24.2 ps against +7.4)
     - +3.2
     - 0.0
     - 14,820.8
   * - cts-6
     - price 30 and the smaller queue region (place-6 +24.2 ps)
     - +20.0
     - 0.0
     - 15,329.5

On cts-5 the worst ends were the datapath (window to lane +3.2 ps, lane to lane +3.6 ps, pixel input to lane +3.9 ps), and ``dec_ready`` reached the queue with +6.7 ps. With the smaller box the search back end also moved to the east end beside the ``dec_*`` pins (doc/plan.rst, Floorplan and clocking), and on eco-6 ``dec_ready`` reaches the queue with +87.2 ps. Cell area after routing is 15,386.0 um2 on route-6, against 15,323.5 on route-4. The flow gate (``make flow-gate``, now over every stage's summary) failed on route-4's summaries with ``setup WNS -38.3 ps (TNS -10362.7) after cts`` and passes on route-6.

Not done: the clock gates behind ``pix_valid`` and ``dec_ready`` keep their early clock pins. A tree that clocks those gates later was not tried, because the region and the repair closed the stage.
