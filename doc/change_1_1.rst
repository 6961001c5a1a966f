Release 1.1 change plan
=======================

Release 1.1 adds byte and halfword AHB transfers to release 1.0. It is made as a functional ECO on release 1.0's routed database: release 1.0's RTL, testbench, constraints and flow scripts stay as they are, and ``make`` still rebuilds release 1.0 bit for bit. The interface specification (section AHB-Lite slave, Transfer sizes and byte lanes) gives the behaviour at the ports; this page gives how the change is made and what it is expected to cost.

The change
----------

- Sizes byte (``hsize`` 0), halfword (1) and word (2) are taken at any address aligned to the size. A larger size, a misaligned halfword or word, an unmapped address and a write of any size to STATUS or BLOCKS end with the two-cycle ERROR and change nothing.
- The address phase keeps a four-bit lane mask beside the register index: byte n gives lane n, a halfword at 0 lanes 0 and 1, a halfword at 2 lanes 2 and 3, a word all four. Like the index, the mask has no reset and is loaded only when a transfer is taken; it is read only in a write data phase, which the reset clears.
- In a write data phase each register bit is loaded from ``hwdata`` only if the mask holds its lane. CTRL (ENABLE, PAR_INJECT) and QP lie in lane 0, LINE_BLOCKS in lanes 0 and 1, FRAME_ROWS in lanes 2 and 3, and each lambda entry in its own lane.
- The ENABLE clear that starts the hold is a write to CTRL whose mask holds lane 0, with ``hwdata[0]`` low.
- CFG_BUSY, the dirty flag and the configuration crossing see a write of any size as a write, as before. Read data is unchanged: the whole word on all lanes.

Only the register file changes (module ahb_regs, instance ``registers``). Its registers whose next state changes are the data-phase flags (``write_phase``, ``read_phase``, ``error_first``: the legality test), the read-write fields (``enable``, ``par_inject``, ``line_blocks``, ``frame_rows``, ``qp`` and the 128 lambda bits: the lane masks), and ``enable_hold`` (the clear needs lane 0): 158 flip-flops. Four flip-flops are new (``phase_lanes[3:0]``, on hclk). Every other register, the crossing, the status path and the read path keep their logic.

How it is made
--------------

1. The RTL change and the testbench change are patches (``eco/rtl.patch``, ``eco/tb.patch``) that make applies to copies of rtl/ and tb/ in the build folder. The patched RTL is synthesized by the same script as release 1.0. The ECO netlist is proved against that netlist and, separately, against the patched RTL itself, so that a fault of the resynthesis cannot pass through the copied cones.
2. The ECO script starts from release 1.0's final database (the output of the post-route repair stage). It finds the registers and outputs whose next-state function differs between the two synthesized netlists, copies only their fan-in cones from the new netlist into the database (register and port names match; gate and net names don't), connects them to the existing registers' outputs and the existing input nets, rewires the changed registers' data pins, and removes the old gates that no longer drive anything.
3. New cells go into free sites beside the register file, in the south-east corner: fill cells there give way, every cell of release 1.0 stays where it is, and every register keeps its name. The four new flip-flops are scan flip-flops hung on the hclk leaf net that clocks the register index (``phase_index``), which they pair with, and appended to the end of scan chain 0 (the hclk chain), which then holds 398 flip-flops; clk_core's tree is not touched.
4. Changed nets are routed incrementally. Timing is then repaired at SS and FF in scan shift and in the functional mode with every cell of release 1.0 held in place and size, so that the repair only adds buffers and sizes the new cells, and routes what it changes. The stage writes the database, DEF, netlist and GDS, and lists every cell added, removed and resized and every net rerouted.
5. Sign-off runs on its own configuration (signoff/bp_search_eco1.toml) with release 1.0's limits unchanged and a frozen comparison against release 1.0's final database: ports, pins, pin order, outline and placement must be unchanged, and the clock tree too but for the new flip-flops on hclk.

Estimate
--------

Release 1.0's netlist loads each lambda bit through one and-or cell whose select is one of four word selects; the new logic needs sixteen word-and-lane selects and the same and-or cell a bit, plus the legality test and the lane decode. Estimated from the count of changed flip-flops:

.. list-table::
   :header-rows: 1

   * - figure
     - estimate
     - goal in the ECO's sign-off
   * - cells added (logic, the four flip-flops, buffers)
     - about 300
     - at most 800, fill cells that fill the gaps left included
   * - cells removed (old cones that no longer drive anything)
     - about 200
     - recorded only
   * - cells moved (cells of release 1.0 that changed place)
     - 0
     - 0
   * - nets rerouted (nets whose pins changed, and neighbours the router moves)
     - about 700
     - at most 1,500
   * - setup and hold at SS and FF, both modes
     - hclk register-to-register paths keep more than 1 ns of setup; AHB input paths keep release 1.0's port slack within the 1.25 ns budget less the lane decode (about 50 ps); clk_core unchanged
     - release 1.0's limits

The cost of the ECO is the rise from the goal's first estimate to what the script reports; doc/plan.rst (section Release 1.1 ECO) gives the measured figures.

Risks
-----

- A sub-word write must not split the image that the crossing carries: the image is loaded one hclk cycle before the request rises and held, so a partial write during a transfer changes only the register file, sets the dirty flag and goes in the next transfer.
- A sub-word clear of ENABLE followed by a set must still reach the core as two transfers; the hold takes the clear only when lane 0 of CTRL is written.
- The lane mask has no reset: the four-state reset check must show no unknown output from it after ``hresetn``.
- New scan flip-flops lengthen chain 0 by four; the scan flush check follows the new chain list.
