Release 1.7 change plan
=======================

Release 1.7 is a full-layer release: every layer is made anew from the RTL. It takes release 1.6's ID register into rtl/ and tb/, so that ID reads 0x4250_1700, and it fixes the cause of the large repair behind the clock tree, so that the layout repeats when the design changes a little. Function, pins, outline, port budgets, spare grid rules, chains by clock gate with lockup latches, the tree's slew aim and both speed grades stay as in release 1.6, and every limit and goal of release 1.6 stays at both grades.

Cause
-----

In every run of release 1.5's layout the worst path after the tree was the enable of SRAM slot 0's write gate (runs/full_layer_baseline.rst). The gate (``line_buffer.slot[0].gate``) clocks the 42 flip-flops of the slot's pending word and column, and its enable is the beat decode ``(take && beat == 0) || !rst_n``. The placer leaves clock nets out, so it put the gate beside the decode and the position queue at the east edge (194.6, 43.2 um), while its flip-flops stand under SRAM 0 at the west end of the SRAM row. The tree builder then moved the gate 250 um to its flip-flops and sized it to an ICGx8DC, but left the enable as it was: one INVx1 driving 46 fF of wire at 575 ps of slew, against a setup of 104.5 ps at that slew and a gate clock 67 ps ahead of the beat counter's. The path went from +228.9 ps at placement to -267.9 ps. The tree builder moved 146 of the block's 258 gates by more than 20 um, but only this one so far.

The repair behind the tree then did the rest. Whenever ends fail, the router's timing repair sizes every cell of the block for slack and area at once, and removes and inserts buffers across the block: it changed 43,915 cells for setup and 3,086 for hold. It does so for small misses too. On release 1.7's first placement, where the tree left -13.7 ps, the same repair changed 51,517 cells at release 1.5's price of area and 32,026 at the tool's default price (runs/full_layer_1_7.rst, trials t17-A and r17-0). So the run-to-run spread of release 1.5 (11,000 to 70,000 cells sized, 15,208 to 16,209 um2) has two causes: where the gates land, which set the size of the miss, and a repair that answers any miss by reworking the whole block.

The SRAMs' own gates (``memory_gate``, enabled by ``access``) are not among the worst ends: the flow already places them under their clock pins before the tree, and their enables met with more than 200 ps at placement.

RTL changes
-----------

.. list-table::
   :header-rows: 1

   * - change
     - files
     - why it keeps the function
   * - ID register at 0x028, read-only, ``{0x4250, 0x17, METAL_REVISION}``; writes end with ERROR and change nothing
     - rtl/ahb_regs.sv (release 1.6's eco/id_register.patch with BASE_RELEASE 0x17 and METAL_REVISION 0x00)
     - release 1.6's function bit for bit apart from ID's value; the bench's ID scenarios stay
   * - METAL_REVISION straps: each bit is a BUFx2 whose input is strapped to the bit's own TIELOx1 (0) or TIEHIx1 (1); all 24 cells are kept in synthesis (keep) and dont_touch in the layout
     - rtl/id_straps.sv, instantiated in rtl/ahb_regs.sv
     - a metal revision moves one strap from the bit's tie-low to its tie-high beside it; no cell is added, removed or moved
   * - none in the line buffer
     - 
     - the cause is where the gates stand, not the decode, so lb_ctrl stays as it is and each SRAM's enable, write enable, address and data stay release 1.6's cycle for cycle

We considered deciding the write enable a cycle early and registering it beside each gate. Every term of ``take && beat == s`` comes from registers, so an arm flip-flop beside each gate could hold ``beat_next == s`` with the queue's next ``head_valid`` folded in for slot 0, and the gate enable would become ``(beat_valid && arm[s]) || !rst_n``. That keeps every access cycle for cycle, at a frame start, through a row end's nine reads, under stalls and at reset, and it leaves only ``beat_valid`` and the reset to cross the row. We keep the RTL instead, for two reasons: the placer would still put each gate by its enable logic, so the tree builder would still move it away, and the flow change below removes that cause for all 258 gates while the line buffer's RTL stays release 1.6's byte for byte. The arm registers stay the fallback if slot 0's enable misses again.

An assertion bound into lb_ctrl in every RTL bench run of ``make test`` (tests/checks/sram_decode_checks.sv, ``make sram-decode``) recomputes release 1.6's decode of each SRAM from the controller's registers and compares it with the SRAM's pins every cycle. It is written against release 1.6's equations, so a change to the decode logic fails it, but it takes ``pending``, ``beat`` and the read strobes as they are, so it cannot see an access that moves together with them; with lb_ctrl unchanged, that is what the byte-for-byte identity shows. It sees neither gate-level timing nor the SRAM contents, and sign-off's bench, which must not reach inside the design, runs without it.

Flow changes
------------

.. list-table::
   :header-rows: 1

   * - change
     - stage
     - expected gain
     - risk
     - shown by
   * - A. Clock gates at their loads: after the timing-driven placement each gate moves to the centre of its flip-flops (an SRAM gate just below its SRAM's clock pin), stays fixed while the placer places the rest again, and is then free for the tree
     - placement (flow/gate_places.tcl)
     - no enable left behind by the tree; slot 0's path near its placement slack
     - a gate whose flip-flops spread wide still stands far from some of them; the second placement pass moves the flip-flops too
     - tree_paths.txt of the clock stage, the gates' moves in the tree
   * - B. The placement's repair aims 25 ps above the clock, which is about what the tree costs the lanes' paths (their capture clocks arrive 3 to 12 ps early, and the derate on the unshared clock paths takes the rest)
     - placement (``place_setup_margin``)
     - worst slack before the repair behind the tree near 0
     - a little more area at placement
     - place and tree summaries, cell area after routing
   * - C. The setup repair behind the tree changes cells on failing paths alone, a few at a time, instead of sizing every cell of the block for slack and area
     - clock tree (a hook of the tool)
     - a few hundred cells changed by the setup repair
     - a miss that needs buffering or rebuilt logic stays; the stage then hands on a negative slack and the flow gate fails
     - repair_changes.txt, the flow gate
   * - D. The straps' cells and nets are dont_touch from placement on; each bit's tie-low stands just left of its buffer and its tie-high just right, locked once legal, and the placement fails if a tie stands more than 2 um from its buffer
     - placement
     - a strap move of a few um
     - leakage recovery or a repair touching the straps
     - the placement's check, the gate-level ID read, the metal revision trial
   * - E. The clock stage writes the twenty worst paths before the repair, the worst slack at any gate enable, how far the tree builder moved the gates, and the cells that each repair sizes, adds, removes or rewires
     - clock tree (flow/repair_record.tcl)
     - the figures that this release is judged by, in every run
     - none in the layout: the reports leave release 1.5's stage DEF identical
     - tree_paths.txt, repair_changes.txt, summary.txt
   * - F. The repair behind the tree goes back to the tool's default price of area (release 1.5 let it pay 30% of area for 1% of period); the routing stage already set the default price for itself
     - clock tree (a hook of the tool)
     - with C, no whole-block rework for a small miss
     - a larger miss left for routing
     - the tree stage's summary
   * - H. The DC clock gates are barred in the layout. They need 75 to 95 ps of enable setup at SS against 44 to 55 ps for the plain gates, and load the clock with 2.7 times the pin capacitance; the tree builder had sized 255 of 258 gates, many to ICGx8DC
     - all stages (``layout_dont_use``)
     - gate enables about 35 ps easier behind the tree, less clock load
     - a gate that needs the larger drive
     - ``tree_gate_enable_wns_ps`` (r17-2: -28.1 ps from ``dec_ready`` behind an ICGx8DC)
   * - G. The post-route ECO keeps 3 ps of setup in hand, since sign-off's extraction read a ``pix_data`` input path 2.3 ps worse than the flow's own in r17-1
     - post-route ECO
     - the 1.45 GHz grade's setup not negative at sign-off
     - a few more cells sized in the ECO
     - sign-off at 1.45 GHz

Hold buffers
------------

Release 1.6's 3,277 hold buffers on data inputs were traced by the clock branch of their launch and capture registers and the skew between them (scripts/hold_branches.tcl, runs/full_layer_baseline.rst). The lanes' late first-stage gates take no part. 2,043 buffers serve the SRAM inputs, which hold against the SRAM model's flat 50 ps hold time rather than against skew, and 167 serve the ``rec_data`` port, whose write-back registers sit on a late leaf; both are needed. The trace found 1,014 buffers on pins that would keep 6 ps without them in the routed block, all added by the repair behind the tree on the placement's wire estimate, so we tried that repair with no margin (r17-4). It left the count as it was (2,799 against 2,788) and added 71 um2 after routing, because the routing stage then added 417 hold buffers of its own, so the margin stays at 6 ps. Release 1.7's layouts carry about 2,790 hold buffers (2,670 on data inputs) against release 1.6's 3,420 (3,277), counted by the same script; which of the release's changes took the difference was not traced.

The kit's hold delay cells (HB1xp67 to HB4xp67) fall under the ban on fractional drives, and one HB4xp67 gives about 30 ps at FF against 13 ps for a BUFx2. Allowing them for hold repair could take the SRAM chains to about a third of their cells; it is not tried in this release.

Expected figures
----------------

The runs of release 1.7's RTL (runs/full_layer_1_7.rst) gave these at 689.7 ps. r17-1 had changes A to E, r17-2 added G and the locked straps and failed the flow gate at the tree stage (V4 in doc/design_review.rst), and r17-3 added H.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.6 (release 1.5's layout)
     - r17-1
     - r17-3
   * - worst setup slack placed, before the repair behind the tree
     - +21.7, -267.9 ps
     - +37.2, +3.4 ps
     - +36.3, +5.0 ps
   * - worst gate-enable slack before the repair
     - -267.9 ps
     - not recorded
     - +28.9 ps
   * - cells changed by the setup and the hold repair behind the tree
     - 43,915 and 3,086
     - 320 and 3,116
     - 305 and 3,055
   * - cells and cell area after the tree
     - 91,784, 15,132.6 um2
     - 90,731, 14,949.5 um2
     - 91,233, 14,946.8 um2
   * - cells and cell area, final
     - 92,978, 15,230.7 um2
     - 91,354, 15,007.2 um2
     - 91,810, 14,998.0 um2
   * - setup, hold handed on by the last stage
     - +0.0, +8.2 ps
     - +1.9, +7.7 ps
     - +9.0, +6.7 ps
   * - hold buffers, on data inputs
     - 3,420, 3,277
     - 2,788, 2,652
     - 2,788, 2,673

About 220 um2 less cell area should take roughly 0.3 mW off the power outside the SRAMs at both grades, from 47.70 and 51.13 mW, with the same clock tree. r17-1's sign-off power at 1.45 GHz was 92.08 mW in all; its setup missed by 0.4 ps on a ``pix_data`` input path (change G). The ID logic and the straps add about 30 cells. SLVT share, tree slew and IR drop should stay near release 1.6's; the release record gives them at both grades.

Release 1.6 keeps its patches of eco/ and builds from its own commit (f261b9b); release 1.7 removes them from main.

Repeatability
-------------

Two more builds from committed files, each with one small change that a later release could make without changing the layout's intent, must land within 100 um2 of cell area and 0.4 mW of power outside the SRAMs (1.35 GHz) of the release build and meet every limit. ``make flow VARIANT=release18`` builds with BASE_RELEASE 0x18 in a copy of the register file, the change that the next full-layer release makes, which moves eight tie connections in synthesis. ``make flow VARIANT=spares_staggered`` offsets the spare grid's odd rows by half its pitch, each such row wrapping its last group to the area's left edge so that every group fits, while the one-column areas beside the SRAM row stay as they are. Each build sits in a folder of its own, and is judged by sign-off's layout, timing and power checks at both grades and by the own spare, clock and Vt checks; the function checks do not apply to the first, whose ID differs from the RTL's by design. They are recorded, not released.

Risks
-----

.. list-table::
   :header-rows: 1

   * - risk
     - shown by
   * - The few-cell repair cannot close a miss that needs buffering, and the tree stage hands on a negative slack
     - flow gate in CI; a run that fails is recorded
   * - A gate enable still misses behind the tree, since placement times the gates with ideal clocks while the tree brings their clocks about 65 ps early
     - ``tree_gate_enable_wns_ps`` in every run's clock stage summary
   * - Gates placed at their loads lengthen some enable paths that the placement's repair then buffers, adding area
     - place and final cell area, the unit picture
   * - Less repair behind the tree leaves the 1.45 GHz grade's setup thinner after routing
     - sign-off at both grades; the route stage's repair on extracted wires
   * - The straps' unconnected tie-high cells are flagged by a sign-off check, or removed by a later stage
     - sign-off's structure checks; the straps count check in the placement (24 cells)
   * - The repeatability builds land outside the window because the repair still amplifies a small change
     - the two builds, recorded in runs/full_layer_1_7.rst
   * - Moving gates changes which flip-flops share a leaf, and hold at FF between gate groups, at the SRAM pins and on long scan steps moves with it
     - hold buffers by chain end and by clock branch, before and after (scripts/hold_trace.py, scripts/hold_branches.tcl)
