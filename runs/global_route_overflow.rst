Global-route overflow
=====================

Routes 1 to 4 left 42 to 78 gcell edges over the adjusted capacity before detailed routing, although detailed routing then ended with no violations. Route-6 starts detailed routing from a global route without overflow, and still ends with no router violations.

Where the edges lay
-------------------

On route-4 the router reported 65 gcell edges over the adjusted capacity by 66 tracks after the repair's second global route, each with free tracks left. All 63 edges in the congestion report were horizontal, each over by one or two tracks. They lay in two bands: 38 over the lane array (y 20 to 40 um, mostly in columns at x 92, 108 to 113 and 146 um) and 25 over the window band (y 70 to 82 um). Both bands lie under the broadcast spine, whose 990 tap bits and 528 current-block bits run east across the lanes, so every vertical cut there carries about 1,056 wires (see the unit picture, doc/layout_units.png). Horizontal demand is therefore highest exactly there. In those edges the usage stood 1 to 2 tracks over the adjusted capacity and often under the raw one (capacity 20, usage 17 is one of them). The overflow was real demand against the reserved capacity, not against the tracks.

Cause and fix
-------------

Global routing held back a quarter of every layer (``route_adjustment 0.25``). The spine's wires go on M2, M4 and M6, and M6 and M7 carry far less wire than M2 to M4 (route-4: 107 mm on M6 and 37 mm on M7, against 141 to 152 mm on M3 and M4). We now reserve by layer: 0.2 on M2, 0.25 on M3, 0.15 on M4 and M5 and 0.1 on M6 and M7 (``route_adjustments``). A first step (0.25 on M2, 0.2 on M4) cleared route-5, but four edges over the lanes came back on the placement of route-6. The router then has the upper layers' room in fact, and the spine's horizontal wires spread onto M6.

.. list-table::
   :header-rows: 1

   * - run
     - tree stage from
     - reserve
     - edges over (first, second global route)
     - setup WNS (ps)
     - hold WNS (ps)
     - cell area (um2)
     - router violations
   * - route-4
     - cts-4
     - 0.25 on all
     - 53, 65
     - +13.2
     - +6.4
     - 15,323.5
     - 0
   * - route-5a
     - cts-5c
     - by layer
     - 1, 7
     - +14.8
     - +7.0
     - 16,154.8
     - 0
   * - route-5b
     - cts-5
     - 0.25 on all
     - 10, 24
     - +24.6
     - +8.9
     - 15,992.4
     - 0
   * - route-5c
     - cts-5, price 1.2
     - 0.25 on all
     - 10, 16
     - +16.9
     - +7.7
     - 15,520.3
     - 0
   * - route-5
     - cts-5, price 1.2
     - by layer, first step
     - 0, 0
     - +9.6
     - +8.8
     - 15,439.1
     - 0
   * - route-6a
     - cts-6, price 1.2
     - by layer, first step
     - 3, 4
     - +13.5
     - +8.6
     - 15,395.5
     - 0
   * - route-6
     - cts-6, price 1.2
     - by layer, 0.2 on M2 and 0.15 on M4
     - 0, 0
     - +16.1
     - +8.3
     - 15,386.0
     - 0

Setup read 7 ps worse on route-5 than on route-5c, since more of the spine runs on the upper layers, whose vias add resistance, but route-6 gains it back with the back end at the east end. The sign-off figures are in runs/signoff.csv.

Not checked: a per-layer congestion map (the report sums the horizontal layers of each edge), and the same reserve on a second placement seed.
