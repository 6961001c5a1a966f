Own checks on the routed layout
===============================

Five short scripts measure what the sign-off command leaves out, on the final layout of the route stage: a scan flush through every chain, the clock tree's insertion delay, skew and slew, the SLVT share, the outline and pin edges, and a four-state reset run. ``make own-checks`` runs them all (``scripts/checks.mk``) and fails if any one fails, and each check also has a target. A check prints one line ``NAME: PASS`` or ``NAME: FAIL`` with its figure and limit. A check that cannot run (a missing file or report line, a crash, a time-out) fails.

The figures below are from the route stage whose input stamp (``inputs.sha``) hashes to ``7c6221a2``, with DEF ``205b8ac0`` and netlist ``62f6396e`` (first digits of the SHA-256). The route outputs were copied aside before the run, so that a new route could not change them halfway.

.. list-table::
   :header-rows: 1

   * - check
     - target
     - figure
     - limit
     - verdict
   * - scan flush
     - ``scan-flush``
     - 16 of 16 chains flush, 17,397 flip-flops
     - every chain
     - pass
   * - clock tree
     - ``clock-tree``
     - insertion 260.0 ps (estimate), skew 100.7 ps (estimate), tree slew 74.1 ps, all at SS
     - 380 ps, 60 ps, 60 ps
     - fail
   * - Vt share
     - ``vt-share``
     - 16.50% of 100,066 cells (13.68% with taps, fill and decap)
     - 25%
     - pass
   * - final floorplan
     - ``floorplan-final``
     - aspect 1.600, 258 of 258 pins on their edges, utilization 70.4%
     - 1.6 within 1%, every pin
     - pass
   * - reset from X
     - ``reset-x``
     - netlist ``pix_ready`` unknown in 400 of 400 cycles, RTL clean
     - 0 cycles
     - fail

Scan flush
----------

``scripts/scan_flush.py`` simulates the routed netlist with the kit's cell models (written under their LVT and SLVT names into the check's folder) and the SRAM model, specify blocks off. ``scan_en`` is held high, both clocks run at 10 ns, and each of the 16 chains gets its own random bits for three times the longest chain (3,418 cycles), so that each chain fills once from X and then shows at least twice its length. Each output bit must equal the bit that went in L cycles earlier, inverted when the chain length L is odd, since the kit's scan flip-flop (SDFH) has only an inverted output. The lengths come from the stitching step's ``scan_chains.txt``, and their sum must equal the netlist's scan flip-flops.

::

    chain  0: 394 flip-flops, 3025 bits true, all as expected
    chain  1: 1133 flip-flops, 2286 bits inverted, all as expected
    scan_flush: PASS, 16 of 16 chains flush (17397 flip-flops, 3418 shift cycles), limit every chain

Bad input: a netlist copy with the SI connections of the first flip-flops of chains 3 and 7 swapped.

::

    chain  3: 1133 flip-flops, 1154 of 2286 bits wrong (first at cycle 1133: 0 for 1)
    chain  7: 1133 flip-flops, 1154 of 2286 bits wrong (first at cycle 1133: 1 for 0)
    scan_flush: FAIL, 14 of 16 chains flush (17397 flip-flops, 3418 shift cycles), limit every chain

Clock tree
----------

``scripts/extract_parasitics.tcl`` extracts the routed DEF with the platform's rules in OpenROAD, and ``scripts/clock_tree.py`` then runs ``scripts/clock_tree.tcl`` once for each mode and corner (func and shift, SS, TT and FF), with ``clock_tree_built`` set before the mode's SDC is read. The script walks each clock's nets from its port. A register or SRAM clock pin that it reaches is a sink, and any other cell on the way is part of the tree. Insertion delay is the latest late rising arrival at a clk_core sink, and skew is the spread of the late arrivals (or of the early ones, if wider), both with the SDC's derates. Arrivals count from the clock source, so they include the delay of the port's BUFx2 driver (9.5 ps at SS). Slew is the worst rising or falling slew at any pin of either tree, sinks included. Figures at an SRAM clock pin rest on the SRAM's typical-only view and are estimates.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - insertion (ps)
     - skew (ps)
     - skew over flip-flops alone (ps)
     - tree slew (ps)
     - sink slew (ps)
     - hclk insertion, skew (ps)
   * - func and shift, SS
     - 260.0
     - 100.7
     - 27.3
     - 74.1
     - 55.7
     - 87.1, 1.5
   * - func and shift, TT
     - 198.6
     - 76.0
     - 20.5
     - 50.8
     - 38.4
     - 65.1, 1.4
   * - func and shift, FF
     - 165.2
     - 62.3
     - 19.4
     - 41.5
     - 29.2
     - 53.5, 1.7

The insertion delay is met with 120 ps to spare. Skew fails at every corner because of the SRAM clock pins: at SS they range from 159.3 ps (slots 0 and 8) to 260.0 ps (slot 6), while the flip-flops lie within 27.3 ps of each other. The SRAM clock buffers are BUFx4, and their outputs carry the worst slews of the tree (74.1 ps at ``sram_clock_buffer_8/Y``, and 73.2 ps at ``sram_clock_buffer_12/Y``, which drives slot 6), so the tree slew fails at SS and passes at TT and FF. Both modes give the same figures, as the tree's cells and wires are the same.

::

    func   SS        260.0   100.7      27.3    74.1      55.7     87.1       1.5
    worst skew: 100.7 ps, func SS, from line_buffer.slot[8].memory.macro/clk to line_buffer.slot[6].memory.macro/clk (estimate: SRAM typical view)
    worst slew: 74.1 ps, func SS, at sram_clock_buffer_8/Y (BUFx4_ASAP7_75t_SL)
    clock_tree: FAIL, clk_core latency 260.0 ps (limit 380), skew 100.7 ps (limit 60), tree slew 74.1 ps (limit 60), 8 figures over or unread

In shift mode the timer gives no rising arrival at the 16,130 sinks behind clock gates, because an ICG whose test enable is held at 1 passes no rising edge in OpenSTA. The script then releases the case analysis on ``scan_en`` and reads the sinks again, and it says so in a note line.

Bad input: a DEF copy in which the BUFx16f leaf buffer ``clkbuf_leaf_3_clk_core`` is a BUFx2, timed with the parasitics of the unchanged wires. Insertion rises to 314.9 ps at SS, and the tree slew now fails at TT and FF too.

::

    func   TT        235.1   112.8      66.5   125.3      38.4     65.1       1.4
    worst slew: 176.1 ps, func SS, at clkbuf_leaf_14_clk_core/A (BUFx12f_ASAP7_75t_SL)
    clock_tree: FAIL, clk_core latency 314.9 ps (limit 380), skew 156.0 ps (limit 60), tree slew 176.1 ps (limit 60), 12 figures over or unread

Through ``make clock-tree`` the same DEF fails earlier: the BUFx2's pins do not meet the routed wires, the extracted SPEF has an empty net, and all six timing sessions stop at ``read_spef``, so the check fails.

Vt share
--------

``scripts/vt_share.py`` counts the components of the final DEF by flavour. Taps, fill and decap are counted apart, since the cap is on cells, and both shares are printed. The higher of the two is held to the cap.

::

    logic cells 100066, SLVT 16515 (16.50%)
    fill cells 37376, SLVT 4420
    decap cells 34149, SLVT 2913
    vt_share: PASS, SLVT 16.50% of 100066 cells without taps, fill and decap (13.68% with them), limit 25%

Bad input: a DEF copy with all LVT inverters and buffers made SLVT.

::

    vt_share: FAIL, SLVT 40.69% of 100066 cells without taps, fill and decap (27.56% with them), limit 25%

Final floorplan
---------------

``scripts/floorplan_final.py`` reads the final DEF and the cell and SRAM LEFs. Utilization counts cells, taps and SRAMs (no fill or decap) over the core, the rows' bounding box, as the sign-off placement figure does. It is reported against the starting 63% and not judged. The die must be 1.6 times as wide as tall within 1%, each signal pin must touch its edge (west ``pix_*`` and ``rec_*``, east ``dec_*``, south ``ahb_*``, ``scan_*``, the resets and both clocks), and ``clk_core`` must lie within 1% of the die width of the middle of the south edge. The floorplan check of the flow was not reused, because it judges the starting utilization of the floorplan DEF and takes the pin edges from the flow's settings.

::

    utilization 70.41% of the 30785.8 um2 core (starting figure 63%)
    clk_core -0.012 um from the middle of the south edge (at most 2.23)
    floorplan_final: PASS, aspect 1.600 (limit 1.6 within 1%), 258 of 258 pins on their edges, utilization 70.4% (starting 63%, for the record)

Bad input: a DEF copy with ``dec_valid`` moved to the west edge.

::

    east edge: 65 of 66 pins (dec_*): FAIL, dec_valid
    floorplan_final: FAIL, aspect 1.600 (limit 1.6 within 1%), 257 of 258 pins on their edges, utilization 70.4% (starting 63%, for the record): pins off the east edge: 1

Reset from X
------------

``scripts/reset_x.py`` runs ``scripts/reset_x_tb.sv`` in the four-state simulator, first on the RTL with its models and then on the routed netlist with the kit's cell models. All registers start unknown. Both resets are asserted from time 0 and held for their minimum lengths from the interface specification (section Clocks and resets): ``hresetn`` for 2 ``hclk`` cycles, and ``rst_core_n`` for 16 ``clk_core`` cycles and at least 4 ``hclk`` cycles. Each is released at a falling edge of its own clock, and the other inputs are held at idle values. From the first ``clk_core`` edge after the release plus the two reset stages, ``pix_ready`` and ``dec_valid`` are sampled in 400 cycles, and from the first ``hclk`` edge after its release ``ahb_hreadyout`` and ``ahb_hresp`` in 119 cycles. None may be X or Z.

::

    netlist: hresetn released at 5.300 ns
    netlist: rst_core_n released at 11.840 ns
    netlist: pix_ready first unknown (x) at 14.060 ns
    netlist: pix_ready unknown in 400 of 400 cycles
    reset_x: FAIL, at most 400 unknown cycles of a control output after reset, limit 0 (netlist pix_ready 400/400)

The RTL run is clean. In the netlist the fabric side of the configuration crossing goes unknown at the first ``hclk`` edge after ``hresetn`` (6.55 ns). Its acknowledge and ready synchronizers have no reset, and the core's reset values (held from 1.85 ns) only reach their second stage at that same edge, so the handshake state samples X and never recovers in four states. The request, the core's ``core_cfg_valid`` (13.69 ns) and then ``pix_ready`` follow. In silicon either value of the synchronizers leads to a correct transfer, so no functional fault was found, but the netlist is not known after the minimum reset. The RTL run misses it because an unknown ``if`` condition takes the ``else`` branch. With ``hresetn`` held for 3 ``hclk`` cycles the netlist is clean (a copy of the testbench, not committed). A fix belongs in the crossing or in the specified minimum length of ``hresetn``.

Bad input: an RTL copy of ``dec_out.sv`` without the reset of ``full``, the decision buffer's occupancy. The RTL run now fails on ``dec_valid``.

::

    rtl: dec_valid first unknown (x) at 14.060 ns
    rtl: dec_valid unknown in 400 of 400 cycles
    reset_x: FAIL, at most 400 unknown cycles of a control output after reset, limit 0 (rtl dec_valid 400/400, netlist pix_ready 400/400)

Bad inputs
----------

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - layout as routed
     - bad input
   * - scan flush
     - SI of chains 3 and 7 swapped
     - 16 of 16 chains
     - 14 of 16 chains
   * - clock tree
     - one BUFx16f leaf buffer made BUFx2
     - TT slew 50.8 ps
     - TT slew 125.3 ps
   * - Vt share
     - LVT inverters and buffers made SLVT
     - 16.50%
     - 40.69%
   * - final floorplan
     - ``dec_valid`` on the west edge
     - 258 of 258 pins
     - 257 of 258 pins
   * - reset from X
     - no reset on the decision buffer's ``full``
     - RTL ``dec_valid`` 0 of 400 cycles unknown
     - RTL ``dec_valid`` 400 of 400

The bad inputs were made on the fly in a scratch folder and are not kept. Each ran through its check's target with the input overridden (for example ``make vt-share ROUTE_DEF=bad.def``), except the clock-tree one, which ran ``scripts/clock_tree.py`` directly with the SPEF of the routed layout.

Not checked
-----------

- The scan flush runs with zero delays, so it shows the chains' connections and order, and leaves shift timing (hold on the scan paths) to sign-off's timing in shift mode.
- The clock-tree parasitics come from OpenROAD's extraction with the platform's rules, not from the sign-off command's. The SRAM's clock-pin load comes from its typical view at every corner.
- The reset run covers both resets together from power-up, at one phase of ``hclk`` against ``clk_core``, with idle inputs. Each reset alone and resets in mid-traffic are the testbench's runs.
