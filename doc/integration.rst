Integration notes
=================

bp_search is a flat ASAP7 hard macro, 223.344 x 139.59 um in release 1.7's layout and 200.988 x 139.59 um in the compact derivative (section Compact derivative), with a core clock, a fabric clock, an AHB-Lite register file and sixteen scan chains. It takes the current pixels of one DSI pipe, reads the reconstructed block row above from its own line buffer of sixteen SRAMs, and returns two decision beats a block. This page gives what the chip has to provide around the macro and what the hand-off views contain. The ports and registers are specified in doc/interface.rst.

The tables taken from the views are written by ``make view-figures`` (scripts/view_figures.py) into doc/view_figures.rst and included here. They come from the views of release 1.7's layout (r17-6), with the functional constraints of the 1.35 GHz grade. Figures that rest on the SRAM's typical-only view are marked as estimates.

Two instances
-------------

The chip carries two instances of bp_search, one for each DSI pipe. Both are the same macro with the same views. They share no logic and no state. Each instance searches its own pipe's blocks against its own line buffer and holds its own configuration, and what the two share is only what the chip drives into both of them.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - ports
     - between the instances
     - rule
   * - ``pix_*``, ``rec_*``, ``dec_*``
     - never shared
     - Each instance has its own pixel source (color converter), reconstruction neighbour and decision sink on its own pipe.
   * - ``clk_core``
     - one chip clock for both
     - Each instance's pin is balanced on its own budget reference (table of clock arrival below). The two references are equal, since the instances are the same layout.
   * - ``hclk``, ``ahb_*``
     - one fabric clock and one AHB-Lite bus
     - Each instance is a slave with its own ``ahb_hsel`` from the fabric's decoder. The address phase, ``ahb_hwdata`` and ``ahb_hready`` can go to both, and the fabric multiplexes ``ahb_hrdata``, ``ahb_hresp`` and ``ahb_hreadyout`` back. The macro decodes ``ahb_haddr[11:0]`` only, so each instance takes a 4 KB window.
   * - ``rst_core_n``
     - one for both, or one for each pipe
     - It must also reset that pipe's pixel source and reconstruction neighbour, so a shared core reset restarts both pipes.
   * - ``hresetn``
     - the fabric reset, may be shared
     - It resets the register file and the fabric side of the configuration crossing, and each core keeps running on its last configuration.
   * - ``scan_en``
     - one test enable for both
     - Held low in functional mode.
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - 16 chains for each instance
     - Chain 0 holds the ``hclk`` flip-flops and chains 1 to 15 the ``clk_core`` ones. A chain may be joined only to a chain of the same clock, because the shift constraints do not take the tester's two clocks to be in phase.
   * - ``VDD``, ``VSS``
     - one chip grid
     - Each instance has its own M9 straps, and the chip grid connects to both (section Power).

Clocks
------

``clk_core`` runs at up to 1.35 GHz (740.7 ps), or up to 1.45 GHz (689.7 ps) in the faster speed grade, and ``hclk`` at up to 400 MHz (2.5 ns). They are asynchronous to each other, and every path between them inside the macro goes through the configuration crossing or a synchronizer. In scan shift both are driven from the tester at 10 ns.

The macro's ``clk_core`` tree is built to an insertion delay of at most 380 ps and a skew of at most 60 ps over every flip-flop and SRAM clock pin, at every corner and mode. The neighbouring mode-decision and reconstruction blocks are built to the same cap. The chip's tree balances each instance on its budget reference, the mean clock arrival over the macro's registers counted from its clock pin, because every port budget counts from it. The budget reference lies midway between the registers' early and late arrivals, and the early and late figures include the constraints' 5% derates.

.. include:: view_figures.rst
   :start-after: .. start insertion
   :end-before: .. end insertion

Resets
------

Every flip-flop is a scan flip-flop without an asynchronous reset, so both resets act synchronously and each clock must run while its reset is low. The chip's reset controller asserts ``rst_core_n`` and ``hresetn`` asynchronously and releases each one synchronously to its own clock. A power-up goes as follows:

#. Start ``clk_core`` and ``hclk``.
#. Assert ``rst_core_n`` and ``hresetn``, in either order. The pipe's pixel source and reconstruction neighbour are reset with ``rst_core_n``.
#. Hold ``rst_core_n`` low for at least 16 ``clk_core`` cycles and at least 4 ``hclk`` cycles (12 ns at the nominal clocks). Hold ``hresetn`` low for at least 4 ``hclk`` cycles and at least 4 ``clk_core`` cycles (10 ns at the nominal clocks), so that the core answers and drops a configuration request that the reset abandons, and at power-up until 4 ``hclk`` cycles after the core reset has acted, which is 3 ``clk_core`` cycles after ``rst_core_n`` falls.
#. Release both, in either order.
#. Write FRAME, QP and LAMBDA0 to LAMBDA3, then set CTRL.ENABLE. The first AHB transfer after ``hresetn`` rises is served. The pixel source then starts with the first pixel of a frame, which the macro takes once ``pix_ready`` is high.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - reset
     - while low
     - after release
   * - ``rst_core_n``
     - ``pix_ready`` and ``dec_valid`` are low (gated from the pin) and write-back beats are dropped.
     - The core fetches the newest configuration from the register file without any register write, and expects the first pixel of a frame. Write-back beats are dropped until decisions have left again.
   * - ``hresetn``
     - The AHB port takes no transfer and ``ahb_hreadyout`` is high.
     - The register file holds its reset values. The core keeps running on its last configuration until the next register write.

Either reset may also be asserted alone, at any time, with the same minimum length: ``rst_core_n`` for 16 ``clk_core`` and 4 ``hclk`` cycles, ``hresetn`` for 4 ``hclk`` and 4 ``clk_core`` cycles.

Port timing
-----------

Each budget is the external delay allowed at the macro pin, counted from the budget reference of the pin's clock, with a BUFx2 driver and 4 fF of load. Every minimum budget is 0.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - budget
   * - pixel input
     - ``pix_valid``, ``pix_data``, ``pix_ready``
     - 300 ps, inputs and output
   * - write-back
     - ``rec_valid``, ``rec_data``
     - 370 ps
   * - decision output
     - ``dec_valid``, ``dec_data``, ``dec_ready``
     - 335 ps, outputs and input
   * - AHB-Lite, ``hresetn``
     - ``ahb_*``, ``hresetn``
     - 1.25 ns each direction, on ``hclk``
   * - scan in functional mode
     - ``scan_in``, ``scan_out``
     - 300 ps on ``clk_core`` for chains 1 to 15, 1.25 ns on ``hclk`` for chain 0
   * - scan in shift mode
     - every port
     - 4 ns
   * - core reset
     - ``rst_core_n``
     - no budget. The macro holds every path from the pin to one core period.

The timing models count every time from the edge at the macro's clock pin. An input's setup is therefore its internal path less the insertion to its register, and an input budget B holds at a corner when the model's setup, plus the driver's delay, the budget reference and the 22 ps setup uncertainty, is at most the period less B. Outputs and hold follow in the same way, and the tables give that margin beside each figure. In a one-off comparison on release 1.0's route-6 views, which no make target repeats, we checked the margins port by port against flat timing of the hand-off SDCs. No flat margin was smaller than the table's (beyond 0.1 ps of rounding), and the flat input margins were up to 27 ps larger at SS, because a setup margin here charges the driver's delay into the whole pin capacitance and a hold margin none.

.. include:: view_figures.rst
   :start-after: .. start timing
   :end-before: .. end timing

``rst_core_n`` has a setup against ``clk_core`` in the models, which its synchronous release must meet, and no hold, since the pin is asserted asynchronously. Its combinational arcs are the reset gates of ``pix_ready`` and ``dec_valid``.

Write-back rule
---------------

The reconstruction neighbour sends the reconstructed pixels of every decided block, 16 beats a block in the pixel input's order, blocks in the order of their decisions, at up to one beat a cycle with any gaps. The write-back has no ready. For full throughput and the latency bound, the last beat of each block must arrive within ``16 * LINE_BLOCKS - 170`` cycles of that block's second decision beat, which is 86 cycles at 16 blocks a row, counted from the edge that transfers the second decision beat to the edge that takes the block's last write-back beat. A later write-back is never lost: the search waits at a block boundary and every decision stays exact.

A beat is dropped, and STATUS.WB_DROP set if the core holds ENABLE set, when no decided block waits for it: after a core reset, before the block's second decision beat has left, or in the same cycle as that beat's transfer (a beat in the next cycle is taken). No new search starts while 256 blocks are between their search start and the end of their write-back, so a neighbour that stops writing back stalls the pixel input after 256 blocks at the latest, and in a frame of more than one row at the last block of its first row.

Pins
----

Every signal pin lies on the die edge, pixel and write-back pins on the west, decision pins on the east, and the AHB, scan, clock and reset pins on the south, with ``clk_core`` at the middle of the south edge. Signals route on M1 to M7 inside the macro. The table is read from the abstract.

.. include:: view_figures.rst
   :start-after: .. start pins
   :end-before: .. end pins

Power
-----

The macro's grid has rails on M1 and M2 and straps from M5 to M9, and M8 and M9 carry only power. The SRAMs' own M4 supply stripes are strapped on M5 every 2.16 um.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch (um)
   * - M1, M2
     - rails
     - 0.018
     - every row
   * - M5
     - vertical
     - 0.12
     - 5.4
   * - M6
     - horizontal
     - 0.288
     - 5.4
   * - M7
     - vertical
     - 0.544
     - 10.8
   * - M8
     - horizontal
     - 1.6
     - 10.8
   * - M9
     - vertical
     - 1.6
     - 21.6

The supply pins are the M9 straps, in VSS and VDD pairs every 21.6 um. The abstract obstructs every layer up to M9 over the whole outline, so no chip wire or strap on M9 or below may cross the macro. The chip grid connects from above, with V9 vias from its straps on the Pad layer (the only layer above M9) down to the macro's M9 straps along their whole length.

.. include:: view_figures.rst
   :start-after: .. start supplies
   :end-before: .. end supplies

The macro's static IR drop is held to 3% of each rail at TT, with each SRAM counted at 2 mW. Release 1.4's sign-off measured 5.61 mV (0.80% of 0.7 V) at 1.35 GHz and 6.02 mV (0.86%) at 1.45 GHz from the M9 straps to the cells, estimates because the SRAM has a typical view only. The chip grid's drop down to the M9 straps adds to it, so the chip budget must leave the macro its 3%. The same runs gave 88.5 mW at 1.35 GHz and 92.4 mW at 1.45 GHz in functional mode at TT over the sustained workload, 40.5 and 40.9 mW of it in the SRAMs (estimates).

Hand-off views
--------------

``make views`` builds the hand-off folder ``build/bp_search/views`` from the final database, which is the routed layout after the post-route ECO stage. The timing models and the SPEF come from one router session for each corner (flow/views.tcl), which reads the functional constraints without the ``set_driving_cell`` line, extracts the routed wires and reads them back. Without the driver line a model does not count the driver into every arc, and with one corner a session the fast model keeps its own clock-to-output delays.

.. list-table::
   :header-rows: 1
   :widths: 28 40 32

   * - file
     - contents
     - written by
   * - ``bp_search.gds``
     - layout, merged from the final DEF and the cells' layouts. The SRAM cells are empty.
     - ``make gds``, KLayout's DEF to GDS merge
   * - ``bp_search.lef``
     - abstract, with pins and obstructions
     - the router's ``write_abstract_lef -bloat_occupied_layers`` in the SS session
   * - ``bp_search_ss.lib``, ``bp_search_tt.lib``, ``bp_search_ff.lib``
     - timing models of the ports
     - the router's ``write_timing_model``, one session for each corner
   * - ``bp_search.v``
     - netlist of the final layout
     - the ECO stage's functional session
   * - ``bp_search_spares.csv``
     - every spare cell: name, cell type, place, orientation and group (section Spare cells and metal-only changes)
     - scripts/spare_cells.py from the final DEF
   * - ``bp_search_scan_chains.tsv``
     - every scan chain, flip-flop by flip-flop from ``scan_in`` to ``scan_out``, with each flip-flop's clock gate
     - scripts/scan_chain_list.py from the final netlist
   * - ``bp_search.spef``
     - parasitics of the final layout, for every corner
     - the router's ``extract_parasitics`` in the SS session
   * - ``bp_search_func_ss.sdc``, ``bp_search_shift_ss.sdc``, ``bp_search_fast_func_ss.sdc`` and the same at TT and FF
     - the block's constraints with every port budget resolved to a number against the clock port: input delay is budget plus budget reference, output delay is budget less budget reference. ``func`` is the 1.35 GHz grade, ``fast_func`` the 1.45 GHz grade, and ``shift`` serves both
     - scripts/handoff_sdc.py
   * - ``check/func_ss.txt`` and the other eight
     - worst setup and hold slack of each hand-off SDC
     - scripts/handoff_check.tcl in a plain OpenSTA ``sta`` session with the corner's cell libraries, the netlist and the SPEF

One SPEF serves every corner because ASAP7 has one extraction rule set, so the corners differ only in their cell libraries. ``make views`` compares each net's total capacitance in the three sessions' extractions and fails if they differ. The committed copies of the abstract and the timing models in views/ are compared with the built ones at every sign-off run.

.. include:: view_figures.rst
   :start-after: .. start corners
   :end-before: .. end corners

Each hand-off SDC reads without an error or warning beside the cell libraries' own, and gives these slacks. The hand-off SDCs keep the BUFx2 driver on every data input but not on the clock pins, since the clock arrivals count from the pins, so their input slacks differ from the margins of section Port timing by the driver's delay.

.. include:: view_figures.rst
   :start-after: .. start checks
   :end-before: .. end checks

What the views leave out
------------------------

- The SRAM has a typical Liberty view only, which every corner uses with a 10% derate in the constraints. No port path passes through an SRAM, so the port figures do not rest on it, but every path through the SRAMs inside the macro, the ``clk_core`` arrivals that count the SRAM clock pins, the power and the IR drop do, and they are estimates.
- The models leave out the clock uncertainty (22 ps setup, 8 ps hold), which the chip's constraints must add. Their clock-to-output delays are nominal, and the chip's cell derates apply to them as to any cell. The setup and hold figures already contain the macro's 5% derates.
- The models are built from the functional constraints. Scan shift is timed with the shift-mode SDC and the netlist, and ``scan_en`` has no timing in the models, since it is held constant in both modes.
- The router leaves out of the models the exceptions with ``-to``. In the functional constraints those are the bounds between the two clocks inside the macro, and no port arc crosses between the clocks, so the port figures do not change.
- There is no noise or crosstalk analysis. The SPEF holds coupling capacitance, but no view gives crosstalk delay or noise margins.
- .. include:: view_figures.rst
     :start-after: .. start power
     :end-before: .. end power

  The power and IR figures of section Power come from the sign-off run.
- The LEF is an abstract. It carries the pins and obstructions on every metal layer and the threshold implant layers over the whole outline, and no antenna data.
- The GDS holds no SRAM layout, because the kit's SRAMs are abstracts, and no metal fill.
- LVS traced the GDS's metal and vias to the cells' pins with the SRAMs as black boxes, since the kit has no LVS deck. The DRC deck is the flow's own, the only one for the kit. In release 1.2's sign-off it ran on 65 of the die's 322 windows, and 54,728 markers in 13 rules that stock blocks also break were not judged.

Spare cells and metal-only changes
----------------------------------

From release 1.5 the macro carries 90 spare groups of 16 cells for fixes in metal alone: two NAND2x1, two NOR2x1, two INVx2, two BUFx2, one XOR2x2, one AOI22x1, one OAI22x1, one AO22x1 and two SDFHx1 each, with a TIEHIx1 and a TIELOx1 of their own. They stand on a grid about 16 um apart below the SRAM row and beside its ends, so every cell of the macro lies within 20 um of a group. views/bp_search_spares.csv, also in the hand-off folder, lists every spare cell with its cell type, place, orientation, group and state: free, or used by a metal-only change, with the net on each of its pins. Release 1.6 used 54 of them in nine groups near the register file (section Releases 1.1 to 1.7); in release 1.7 all are free again. The spare inputs are tied (NAND and and-or inputs high, the rest low) and their outputs are open. The spare flip-flops have their clock, scan enable, scan and data inputs tied low, hold an unknown state and are on no scan chain. A fix that uses a spare flip-flop must connect its clock to a clock net of the tree, and its scan enable to ``scan_en`` if it joins a chain.

A metal-only change is a short Tcl file of pin connections, routed on a final layout by flow/metal_eco.tcl: it names spare cells or picks the nearest unused one of a cell type, moves pins between nets, removes the wires of the nets whose pins changed, and routes those nets alone. No cell is added, removed, resized or moved, and the stage stops if the cells or their places differ from the base layout. Sign-off's frozen check then compares the new layout with the base one. Release 1.6 was such a change on release 1.5 (built from its commit f261b9b), and ``make metal-eco`` runs one on the final layout (eco/metal_trial.tcl, or ``METAL_ECO_CHANGE=FILE``, checked by signoff/bp_search_metal_trial.toml with ``-D layout=metal_eco``). The new layout has new masks for the metal and via layers that its nets touch, and its timing views must be written again, since the routed nets change.

A metal revision of release 1.7 changes ID's METAL_REVISION by moving tie straps. Each bit i is the output of ``registers.id_straps.strap[i].gate`` (BUFx2), whose A input is strapped to the net of ``strap[i].tie_low`` (TIELOx1) for 0 or of ``strap[i].tie_high`` (TIEHIx1) for 1. The two ties abut the buffer, left and right, and all three are locked. Revision 0x01 moves the strap of bit 0 and reroutes its two tie nets, which changes M1 to M3, V1 and V2 (runs/full_layer_1_7.rst).

Speed grades
------------

From release 1.4 one macro serves two speed grades. The views are the same for both: the abstract, the netlist, the SPEF, the timing models and the shift-mode SDCs. Only the functional SDC differs, and each grade's chip constraints must use its own.

.. list-table::
   :header-rows: 1

   * - grade
     - ``clk_core``
     - functional SDCs
     - power at TT, total and outside the SRAMs (estimates)
   * - 1.35 GHz
     - 740.7 ps
     - ``bp_search_func_ss.sdc``, ``_tt``, ``_ff``
     - 86.6 mW, 46.2 mW
   * - 1.45 GHz
     - 689.7 ps
     - ``bp_search_fast_func_ss.sdc``, ``_tt``, ``_ff``
     - 90.3 mW, 49.4 mW

The port budgets are the same in ps at both grades, so at 1.45 GHz the chip's paths to and from the macro have 51 ps less of the cycle. The timing models do not depend on the period, and the margins in section Port timing are given at 1.35 GHz: at 1.45 GHz each setup margin is 51 ps smaller and each hold margin the same. The write-back deadline and the reset lengths count in cycles (11 ns of ``rst_core_n`` at 1.45 GHz).

Compact derivative
------------------

Release 1.8 adds a second layout of the same macro for a narrower slot: the compact derivative, 200.988 x 139.59 um (28,055.9 um2, 90.0% of release 1.7's area). Its function, ports, port budgets, clocks, resets, scan chains and SRAMs are release 1.7's, and both speed grades keep their constraints. A chip takes either layout in a slot. The macro is named ``bp_search`` in both, so one chip cannot place both.

What an integrator changes when the derivative replaces release 1.7:

- Outline. The macro is 22.356 um narrower and as high. Its west edge, west pins and height are release 1.7's, so the east neighbour moves west by the difference or the channel east of the macro widens.
- Pins. West pins are where they were. East pins (``dec_*``) keep their heights and layer (M4) on the new east edge. The south pins keep their order and layer (M5): the AHB group with ``hclk``, ``hresetn``, ``scan_in[0]``, ``scan_out[0]`` and ``scan_out[15]`` moves west by 22.368 um and keeps its spacing, and the scan pins, ``scan_en``, ``rst_core_n`` and ``clk_core`` west of it close up to 0.893 of their x, so ``clk_core`` is at 99.7 um. The chip's routes to the south pins must be drawn again from views/compact/bp_search.lef.
- Supplies. The grid is release 1.7's laid over the narrower core, so the M9 supply pins are ten straps instead of eleven, 21.6 um apart as before. The static drop inside the macro is 0.78% at 1.35 GHz (estimate, 2 mW for each SRAM), against 0.65% in release 1.7.
- Timing. Every arc of the timing models is new. The budgets are met at every corner, and the clock's budget reference at SS is 199.6 ps, against 218.3 ps in release 1.7 (doc/compact/view_figures.rst gives every table of this page for the derivative). The chip's tree must balance the instance on the derivative's reference.
- ID. The ID register reads 0x4250_1800, so a driver that tells releases apart sees the derivative (doc/interface.rst, Release identification). A metal revision of it reads 0x4250_18NN, and the spare grid and the strap cells serve it as in release 1.7 (72 spare groups, views/compact/bp_search_spares.csv).
- Views. ``make LAYOUT=compact views`` writes the derivative's GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, the SDC of each mode and grade at each corner, the spare list and the chain list into build/bp_search_compact/views. views/compact holds the committed LEF, Liberty and spare list, which sign-off compares with the built ones.

.. list-table:: The compact derivative at both grades, at TT on the sustained workload (estimates)
   :header-rows: 1

   * - grade
     - ``clk_core``
     - setup at SS
     - power, total and outside the SRAMs
   * - 1.35 GHz
     - 740.7 ps
     - +57.6 ps
     - 85.4 mW, 45.0 mW
   * - 1.45 GHz
     - 689.7 ps
     - +6.6 ps
     - 89.1 mW, 48.2 mW

.. include:: compact/view_changes.rst

Releases 1.1 to 1.7
-------------------

Release 1.1 added byte and halfword AHB transfers to release 1.0 as a functional ECO (commit 8ce04bb). It kept the abstract, and its AHB arcs moved by up to 49 ps. Release 1.2 has release 1.1's function in a new placement and route that draws less power. For the integrator both are drop-in replacements for release 1.0: the outline, every pin's place, layer and shape, the supply pins and the obstructions are the same (views/bp_search.lef is unchanged since release 1.0, and sign-off compares the built abstract with it), so a floorplan and power grid built for release 1.0 take release 1.2 unchanged. views/release_1_1 keeps release 1.1's committed views for comparison.

What changed in release 1.2:

- Power at TT on the sustained workload is 90.8 mW, of which 40.5 mW is in the SRAMs, against 146.0 mW for release 1.1 (estimates, typical-only SRAM view). The SRAMs are clocked only in the cycles that read or write them. A compiled SRAM that gates its own clock on its chip enable would show less of this saving. The static IR drop budget of 3% per rail is unchanged, and the chip grid sees about 55 mW less load from each instance.
- Every timing arc is new, since the layout is new. The budgets are unchanged and met at every corner, and the tables below give the margins (``make view-figures``). The clock tree's insertion at SS is 246.6 ps over every flip-flop and SRAM clock pin, against 243.7 ps in release 1.1, and the budget reference moved with it.
- The scan chains are stitched anew by location. Chain 0 still holds the 398 hclk flip-flops, and chains 1 to 15 hold the 17,003 clk_core ones, 1,133 or 1,134 each, so tester patterns must be regenerated.
- No pin, port or function changed.

.. include:: view_changes_1_2.rst

Release 1.3 has release 1.2's function in a new implementation of the window and the lanes (commit d806990, doc/change_1_3.rst), with the same outline, pins, abstract and port budgets, so it is a drop-in replacement for releases 1.0 to 1.2 as well.

What changed in release 1.3:

- Power at TT on the sustained workload is 86.5 mW, of which 40.5 mW is in the SRAMs and 46.1 mW outside them, against 90.8 and 50.3 mW for release 1.2 (estimates, typical-only SRAM view). The chip grid sees about 4 mW less load from each instance.
- Every timing arc is new, since the layout is new; the budgets are unchanged and met at every corner. The clock tree's insertion at SS is 255.7 ps over every flip-flop and SRAM clock pin, against 246.6 ps in release 1.2, and the budget reference moved with it. The table below lists the arcs that moved.
- The block has 16,587 flip-flops rather than 17,401. The scan chains are stitched anew: chain 0 holds the 398 hclk flip-flops, and chains 1 to 15 hold the 16,189 clk_core ones, 1,079 or 1,080 each, so tester patterns must be regenerated.
- No pin, port or function changed.

.. include:: view_changes_1_3.rst

Release 1.4 has release 1.3's function in a new layout that is signed off at 1.35 GHz and at 1.45 GHz (commit b19a060 is its RTL freeze, doc/change_1_4.rst), with the same outline, pins, abstract and port budgets, so it is a drop-in replacement for releases 1.0 to 1.3 at 1.35 GHz.

What changed in release 1.4:

- The 1.45 GHz grade and its functional SDCs (section Speed grades).
- Power at TT on the sustained workload at 1.35 GHz is 88.5 mW, 40.5 mW of it in the SRAMs and 48.1 mW outside them, against 86.5 and 46.1 mW for release 1.3 (estimates). The layout is built for the shorter period, so it has more and faster cells.
- Every timing arc is new, since the layout is new; the budgets are unchanged and met at every corner at both grades. The SRAM clock pins now arrive near the registers' mean, and the clock tree's insertion at SS is 256.3 ps against 255.7 ps in release 1.3. The table below lists the arcs that moved.
- The fill-buffer clock gates no longer take ``pix_valid``. No pin, port or function changed, and the block still has 16,587 flip-flops. The scan chains are stitched anew: chain 0 holds the 398 hclk flip-flops, and chains 1 to 15 hold the 16,189 clk_core ones, 1,079 or 1,080 each, so tester patterns must be regenerated.

.. include:: view_changes_1_4.rst

Release 1.5 has release 1.4's function and RTL (b19a060) in a new layout that carries spare cells and whose scan chains are stitched by clock gate (doc/change_1_5.rst), with the same outline, pins, abstract and port budgets at both speed grades, so it is a drop-in replacement for releases 1.0 to 1.4.

What changed in release 1.5:

- 90 spare groups for metal-only changes (section Spare cells and metal-only changes), listed in ``bp_search_spares.csv``.
- The scan chains are stitched anew by clock gate: chain 0 holds the 398 hclk flip-flops, and chains 1 to 15 hold the 16,189 clk_core ones, 1,079 or 1,080 each, with a lockup latch (DLLx1) on 233 of the 241 steps between two gates. A latch adds no shift cycle, so each chain's length in cycles is its flip-flop count. ``bp_search_scan_chains.tsv`` gives the new order, and tester patterns must be regenerated.
- The hold buffers fell from 10,612 to 3,420, and only 114 of them serve scan inputs. Power at TT on the sustained workload is 88.2 mW at 1.35 GHz, 47.7 mW of it outside the SRAMs, and 92.1 mW at 1.45 GHz, 51.1 mW outside them (estimates).
- Every timing arc is new, since the layout is new; the budgets are unchanged and met at every corner at both grades. The table below lists the arcs that moved.

.. include:: view_changes_1_5.rst

Release 1.6 is release 1.5's layout changed in metal alone to add the read-only ID register at 0x028 (doc/change_1_6.rst, runs/metal_eco_1_6.rst). Every base layer is release 1.5's, so it is a drop-in replacement for releases 1.0 to 1.5 at both grades, and a chip built with release 1.5's base masks takes it with new masks for M1 to M7 and V1 to V6.

What changed in release 1.6:

- ID at 0x028 reads 0x4250_1501, and a write to it ends with ERROR (doc/interface.rst, Release identification). Releases 1.0 to 1.5 answer 0x028 with ERROR, which is how a driver tells them apart. No other register, field, reset value or port changed.
- 54 spare cells in groups 13, 27, 12, 26, 41, 11, 40, 25 and 39 are used; ``bp_search_spares.csv`` marks them with their nets, and 1,386 spare cells stay free.
- The ``ahb_hrdata`` clock-to-output arcs are slower at SS by up to 170.5 ps (every bit goes through the changed read mux), within the 1.25 ns budget with at least 684 ps to spare. Other arcs moved by at most a few picoseconds through coupling to the rerouted wires. The abstract is unchanged byte for byte.
- Power at TT on the sustained workload is 88.18 mW at 1.35 GHz, 47.70 mW of it outside the SRAMs, and 92.07 mW at 1.45 GHz, 51.13 mW outside them (estimates), as in release 1.5. The scan chains, their order and the clock tree are release 1.5's, but the read mux and the address check changed, so tester patterns must be simulated again for their expected values.

.. include:: view_changes_1_6.rst

Release 1.7 remakes every layer with release 1.6's function (RTL freeze 8a02a67, doc/change_1_7.rst), with the same outline, pins, abstract, port budgets and speed grades, so it is a drop-in replacement for releases 1.0 to 1.6. views/release_1_6 keeps release 1.6's committed views for comparison.

What changed in release 1.7:

- ID at 0x028 reads 0x4250_1700 (BASE_RELEASE 0x17, METAL_REVISION 0x00); a driver tells release 1.7 from release 1.6 (0x4250_1501) by it. No other register, field, reset value or port changed.
- Every layer is new: the placement, the clock tree, the scan chains and their order, and the routing. Tester patterns must be generated again from the new chain list.
- The spare cells are all free, on the same grid as release 1.5's, and views/bp_search_spares.csv lists them anew.
- Power at TT on the sustained workload is 86.62 mW at 1.35 GHz, 46.16 mW of it outside the SRAMs, and 90.34 mW at 1.45 GHz, 49.42 mW outside them (estimates). The timing models are new; the abstract is unchanged byte for byte.

.. include:: view_changes_1_7.rst

