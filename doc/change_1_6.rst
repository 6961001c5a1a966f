Release 1.6 change plan
=======================

Release 1.6 adds a read-only identification register to release 1.5 and is made on release 1.5's final layout (commit 33facef, DEF hash 57d96f6c59df3123) in metal alone. Every base layer stays: no cell is added, removed, resized or moved, fill included, and only the nets whose pins change are routed again. The encoder's driver reads ID at 0x028 to tell silicon revisions apart (interface specification, Release identification). Every limit and goal of release 1.5 stays, at both grades.

RTL change
----------

eco/id_register.patch changes rtl/ahb_regs.sv alone. Index 10 (0x028) joins STATUS and BLOCKS as a mapped read-only index, and the read mux gets an ID branch that returns ``{ID_BLOCK, ID_RELEASE, ID_METAL}`` = 0x4250_1501. Writes to index 10 are ERRORs because the index is not writable, as for STATUS and BLOCKS, so the write decode is untouched. The patched RTL is release 1.6's RTL freeze. rtl/ stays release 1.5's, so that make rebuilds the base layout from it exactly. The testbench's changes for the new register stand in eco/id_register_tb.patch, and eco/design.json names the patched copies that make writes to build/bp_search_id/src.

What release 1.5's netlist does at index 10
-------------------------------------------

The address check is one OA33 (``_117207_``) ahead of the five-input OR that flags an illegal transfer. It computes ``(a5 | X) & (a3 | a4 | hwrite)`` with ``X = a2 & a3 & !a4`` from an AND3 (``_117206_``), where an are the bits of ``haddr``. A high output makes the transfer an ERROR. At index 10 (a5 a4 a3 a2 = 1010) both terms are high, so every access is an ERROR today.

The read mux is flattened into OA332, OA331 and OAI21 cells, one output a bit, behind an inverter or NAND to each output buffer. The default branch ``lambda[phase_index[1:0]]`` selects LAMBDA2 through one OR3 (``_083738_``), whose output is low (selected) at indices 6, 10 and 14. It feeds bits 0 to 3 directly and bits 4 to 31 through an OR2 with ``read_phase``. So a read phase at index 10 would return LAMBDA2. The same OR3 also feeds the lambda write decode, which must keep index 10 (an unreachable write, but the RTL's default branch still names it, and the equivalence check compares every state).

We checked both facts by evaluating the netlist's cones of ``ahb_hrdata``, ``read_phase``, ``write_phase`` and ``error_first`` over every index with random register contents: at index 10 with ``read_phase`` set the word equals LAMBDA2 in every trial.

Where the change cuts in
------------------------

.. list-table::
   :header-rows: 1

   * - change
     - cells
     - effect
   * - Address check: OA33 pin B1 moves from ``a3`` to the AND3's X
     - none, one pin
     - the second term becomes ``(a2 & a3) | a4 | hwrite``, which is low for a read of index 10 and unchanged for every other index
   * - Index 10 decode from the phase index flip-flops' QN and the mux's own inverters
     - two NOR2 and a NAND2 (group 13)
     - ``id_index_n``, low at index 10
   * - LAMBDA2's read select: its five read loads move to ``lambda2_select & id_index_n``, NANDed, so the select is also off at index 10
     - an INV and a NAND2 (group 13)
     - the read word is zero at index 10; the write decode keeps the old net
   * - ID read select ``id_read = read_phase & index 10``
     - a NOR2 and two buffers (group 27)
     - the NOR2 drives groups 27 and 12 and the buffers, one buffer groups 26, 41 and 40, the other groups 11, 25 and 39
   * - ID[7:0]: ``hrdata[i] = word[i] | (id_read & tie)``, each bit with its own group's tie cell
     - a NAND2 with the tie, an INV and a NAND2 ahead of the output buffer (groups 27, 12, 26, 41, 11, 40, 25, 39)
     - bit 0 strapped to TIEHI, bits 1 to 7 to TIELO; a later revision moves one strap for each bit that it changes
   * - ID[31:8] set bits 8, 10, 12, 20, 22, 25 and 30: ``hrdata[i] = word[i] | id_read``
     - a NOR2 and an INV (groups 27, 12, 26, 41, 11, 40, 25)
     - bits that are zero in ID need nothing, because the word is zero at index 10

That is 46 spare gates from nine groups, out of 1,440 spare cells: two NOR2, two NAND2 and an INV in group 13 for the decode, a NOR2 and two buffers in group 27 for the select, two NAND2 and an INV for each bit of ID[7:0], and a NOR2 and an INV for each set bit above. The eight tie cells that strap ID[7:0] count as used too. Each output buffer and its input net stay; the new gates go between them, so no base cell is left without a load.

Spares and wire
---------------

The register file and the AHB output buffers stand in the south-east corner (x 215 to 222 um, y 0 to 20 um). Group 13 lies about 12 um from the mux, groups 27 and 12 about 28 um, groups 26, 41 and 11 about 44 um, groups 40 and 25 about 60 um and group 39 about 76 um (Manhattan, group centre to output buffers). A bit's word net goes out to its group and back, so each of the 15 bits adds up to twice that distance, about 1.2 mm in all with ``id_read``. The tie nets of the used groups are routed again with their pins.

Timing
------

Every new path runs on hclk (2.5 ns) into the AHB outputs, whose budget leaves 1.25 ns, or into ``read_phase`` and ``error_first`` from the address inputs. A trial of the change on the base layout, with the project's own extraction and eco_paths.tcl, gave at least +685 ps of setup at SS through every new net (``ahb_hrdata[7]`` from ``phase_index[2]``) and at least +78.5 ps of hold at FF into the outputs. The same outputs had +829 to +904 ps of setup in the base layout, so the detour costs up to 184 ps (``ahb_hrdata[7]``, group 39's bit), and their hold at FF rises from +45 to +116 ps to at least +78 ps. The address check's new input sees AND3 first, so its hold from ``haddr[3]`` grows.

The select net alone, a NOR2x1 driving 15 inputs up to 76 um away, reached 350 ps of slew at SS against the 320 ps limit in that trial, so it drives two spare buffers for the far groups. The metal-only stage now counts slew, capacitance and fanout misses, and the flow gate fails on any.

In scan shift the outputs are timed against 4 ns, so the paths from the phase index and read phase flip-flops through the new gates are timed there too, with thousands of picoseconds to spare. Three rerouted nets are scan steps (``phase_index[3]``, ``phase_index[1]`` and ``read_phase`` to their next flip-flop's scan input), and their hold at FF, 16.9 to 24.5 ps, must be read at every run. clk_core paths are untouched, so the 1.45 GHz grade's +3.3 ps stands unless extraction of a rerouted neighbour moves it.

Layers
------

The touched nets of the base already run up to M7 (an output buffer's input net on M7, others on M5 and M6), and those wires must go when their pins change. Holding the router to fewer layers would still change M5 to M7, so the router keeps M1 to M7. A metal revision then remakes the masks of M1 to M7 and V1 to V6 at most; the release record names the GDS layers that actually differ.

Risks
-----

.. list-table::
   :header-rows: 1

   * - risk
     - shown by
   * - the change differs from the RTL in a state the bench never reaches (index 14 with a read phase, say)
     - equivalence of the ECO netlist with the patched RTL
   * - a spare input left floating or on another group's tie
     - own spare check (free spares tied in their group, used spares driven)
   * - the router changes a cell or its place, or leaves violations
     - the stage's own cell comparison and router count, sign-off's frozen check against release 1.5's DEF
   * - a tie-driven bit unknown in four-state simulation
     - own ID read check (``make id-read``) on the routed netlist, which fails on an unknown data bit, and the bench on the routed netlist
   * - the new output paths break the 1.25 ns AHB budget or hold at FF
     - sign-off timing in both modes at both grades, eco_paths.tcl
   * - extraction changes clk_core slack at 1.45 GHz
     - sign-off timing of the fast grade
   * - the views' ``ahb_hrdata`` arcs change
     - Liberty rebuilt and compared (view changes)
