Release history
===============

bp_search had eight releases of one layout, from release 1.0 (commit e3c7940) to release 1.7 (commit a5f6901), before release 1.8 added the compact derivative beside release 1.7's layout (README.md, doc/change_1_8.rst, runs/compact_1_8.rst, runs/release_1_8.rst). Every release except 1.2 is signed off, and every one still builds from its own commit (Building an earlier release, below). Here we keep what each release changed, its figures against the release before, and where its runs are recorded.

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - signed off
     - what changed
     - run record
   * - 1.8
     - see README.md
     - yes, at 1.35 and 1.45 GHz, with release 1.7's layout again at both grades
     - the compact derivative at 90% of release 1.7's area (0x4250_1800), beside release 1.7's layout
     - runs/release_1_8.rst
   * - 1.7
     - a5f6901
     - yes, at 1.35 and 1.45 GHz
     - every layer made anew, with the ID register in rtl/ (0x4250_1700) and the clock gates placed at their loads
     - runs/release_1_7.rst
   * - 1.6
     - f261b9b
     - yes, at 1.35 and 1.45 GHz
     - the ID register (0x4250_1501) added to release 1.5's layout in metal alone
     - runs/release_1_6.rst
   * - 1.5
     - 33facef
     - yes, at 1.35 and 1.45 GHz
     - spare cells and scan chains by clock gate, so that later changes can be made in metal alone
     - runs/release_1_5.rst
   * - 1.4
     - 1aefe65
     - yes, at 1.35 and 1.45 GHz
     - the 1.45 GHz speed grade, signed off on the same layout as 1.35 GHz
     - runs/release_1_4.rst
   * - 1.3
     - fbd70da
     - yes
     - the window as a ring of group slots and the lanes' first stage at the column sums, 86.53 mW (estimate)
     - runs/release_1_3.rst
   * - 1.2
     - 4f08e37
     - no, power outside the SRAMs is 50.31 mW against the 48.21 mW goal
     - gated SRAM clocks and a new implementation for power, 90.79 mW instead of 145.95 mW (estimate)
     - runs/release_1_2.rst
   * - 1.1
     - 8ce04bb
     - yes
     - byte and halfword AHB transfers, made as a functional ECO on release 1.0's routed database (eco1-1)
     - runs/release_1_1.rst
   * - 1.0
     - e3c7940
     - yes
     - the first release of the block at 1.35 GHz (route-6)
     - runs/release_1_0.rst

Release 1.7
-----------

Release 1.7 is a full-layer release. Every layer is made anew from release 1.6's function, and release 1.6's ID register now sits in rtl/. The change plan is doc/change_1_7.rst, the review's findings V1 to V13 are in doc/design_review.rst, the baseline is runs/full_layer_baseline.rst and the runs are in runs/full_layer_1_7.rst.

On a clean checkout of a5f6901 beside the locked limits, ``make signoff`` rebuilt the layout with the recorded hash of r17-6 and gave SIGNOFF PASS with both configurations (31 and 30 passed, record 21 of 21 each), with every own check passing, in 62 minutes. ``signoff run --release`` gave SIGNOFF PASS with each configuration and caught all twelve planted faults (runs/release_1_7.rst, rows signoff-1.7-clean and release-1.7 of runs/runs.csv).

- ID at 0x028 reads 0x4250_1700, with BASE_RELEASE 0x17 and METAL_REVISION 0x00. Each bit of METAL_REVISION is a BUFx2 strapped to its own TIELOx1 with a TIEHIx1 beside it, all of them locked and dont_touch, so a metal revision moves one strap per bit (``make metal-eco`` reads 0x4250_1701). The testbench takes the expected ID from the design file.
- The worst path behind release 1.5's tree was the enable of SRAM slot 0's write gate, which the tree builder had moved 250 um away from its enable logic. Placement now puts every clock gate at its loads before the placer's second pass and repairs 25 ps above the clock to pay for the tree, and the DC clock gates (75 to 95 ps of enable setup) are barred. Before its repair the tree now leaves +1.7 ps (release 1.6: -267.9 ps). The repair changes the cells of failing paths alone, 117 cells for setup and 3,279 for hold, where release 1.5's changed about 47,000.
- Scan chains by gate grow from their scan input and their scan output in turn, so each chain ends near its output pin. The post-route ECO keeps 3 ps of setup in hand for the sign-off extraction.
- The line buffer's RTL is release 1.6's byte for byte, so every SRAM access happens in the same cycle as in release 1.6. ``make sram-decode`` checks release 1.6's decode at the SRAM pins in every RTL bench run.
- The bench holds ``hresetn`` for the interface's minimum at power-up in every run, starts a frame between two byte writes of FRAME_ROWS, and checks the LINE_BLOCKS boundary at the exact cycle from both sides.
- Pins, outline and the committed abstract are unchanged. The Liberty models and the spare list are new.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.6, 1.35 GHz
     - release 1.7 (r17-6), 1.35 GHz
     - release 1.6, 1.45 GHz
     - release 1.7, 1.45 GHz
   * - setup at SS, hold at FF
     - +54.3, +8.5 ps
     - +56.9, +7.0 ps
     - +3.3, +8.5 ps
     - +5.9, +7.0 ps
   * - power at TT, outside the SRAMs (estimate)
     - 88.18, 47.70 mW
     - 86.62, 46.16 mW
     - 92.07, 51.13 mW
     - 90.34, 49.42 mW
   * - outside the SRAMs: clock, sequential, combinational
     - 7.96, 14.15, 25.59 mW
     - 7.17, 13.60, 25.39 mW
     -
     - 7.68, 14.55, 27.19 mW
   * - tree before its repair, cells the repair changes
     - -267.9 ps, 47,001
     - +1.7 ps, 3,396
     - same
     - same
   * - clk_core insertion, skew, tree slew at SS
     - 268.3, 30.5, 46.2 ps
     - 260.5, 38.9, 56.8 ps
     - same
     - same
   * - SLVT share
     - 16.46%
     - 16.69%
     - same
     - same
   * - IR drop (estimate)
     - 0.71%
     - 0.65%
     - 0.76%
     - 0.70%
   * - cells, cell area, signal wire
     - 92,978, 15,230.7 um2, 710.7 mm
     - 92,163, 14,989.8 um2, 729.3 mm
     - same
     - same
   * - shift mode setup at SS, hold at FF
     - +585.1, +8.5 ps
     - +580.9, +7.6 ps
     - same
     - same
   * - running-best loop (flow, 689.7 ps)
     -
     -
     - +52.4 ps
     - +44.1 ps
   * - hold buffers: all, data, scan inputs, SRAM pins, mixed
     - 3,420, 3,277, 114, 16, 13
     - 3,177, 3,008, 116, 16, 37
     - same
     - same
   * - spare cells free, farthest cell from a group
     - 1,386 of 1,440, 15.8 um
     - 1,440 of 1,440, 15.9 um
     - same
     - same

Release 1.7 results
~~~~~~~~~~~~~~~~~~~

These are release 1.7's figures against the targets. They come from the recorded sign-off runs of its layout at both grades (signoff-1.7 and signoff-1.7-fast in runs/runs.csv, figures in runs/signoff.csv), from the flow's own reports of r17-6 and from the project's own checks on the same layout, unless another run is named. Where both grades give the same figure, the 1.45 GHz column says "same", and the flow figures are those of the 1.45 GHz flow alone. Figures that rest on the SRAM's typical-only view are estimates.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - 1.35 GHz grade
     - 1.45 GHz grade
     - run
   * - decisions bit-exact against the model
     - every beat
     - 12 bench entries (23 scenarios) pass on the RTL, the synthesized and the routed netlist
     - same
     - sign-off (bench, gatesim)
   * - throughput
     - 128/L = 16 cycles a block
     - 16.0 cycles at L = 8
     - same
     - bench ``workload``
   * - decision latency
     - 128/L + 16 = 32 cycles
     - 28 cycles
     - same
     - bench ``workload``
   * - clk_core period in func
     - 740.7 ps, and 689.7 ps as a goal
     - 740.7 ps
     - 689.7 ps
     - sign-off (sdc, goals)
   * - clk_core setup at SS, 22 ps uncertainty, 5% OCV
     - >= 0
     - +56.9 ps (TT +162.0, FF +202.0)
     - +5.9 ps (TT +111.0, FF +151.0)
     - sign-off
   * - hold at SS and FF, 8 ps uncertainty
     - >= 0
     - +7.0 ps (FF), +29.0 ps (SS)
     - same
     - sign-off
   * - shift mode setup and hold
     - >= 0
     - +580.9 ps, +7.6 ps
     - same
     - sign-off
   * - timing handed on by every stage
     - setup >= 0 after each stage, hold >= 0 behind the tree
     -
     - setup +37.3 (place), +4.2 (tree), +0.3 (route), +0.0 (recovery), +3.4 ps (ECO), hold +6.2, +9.7, +9.7, +9.7 ps
     - flow gate
   * - tree's worst setup slack before its repair
     - within 40 ps of the placed worst (aim)
     -
     - +1.7 ps against +37.3 ps placed (release 1.6: -267.9 against +21.7), worst gate enable +35.5 ps
     - clock stage summary
   * - cells that the repair behind the tree changes
     - at most 5,000 (aim)
     -
     - 117 for setup, 3,279 for hold (release 1.6: 43,915 and 3,086)
     - clock stage summary
   * - running-best loop in one cycle
     - positive slack
     -
     - +44.1 ps at SS
     - ECO stage report
   * - clk_core insertion delay, flip-flops and SRAM clock pins
     - <= 380 ps
     - 260.5 ps at SS (estimate)
     - same
     - own clock check
   * - clk_core skew, flip-flops and SRAM clock pins
     - <= 60 ps
     - 38.9 ps at SS (estimate)
     - same
     - own clock check
   * - clock-tree slew, every pin
     - <= 60 ps (aim 50 ps)
     - 56.8 ps at SS
     - same
     - own clock check
   * - port budgets (pix 300, rec 370, dec 335, AHB 1250 ps)
     - as stated
     - met
     - met
     - sign-off
   * - SLVT share
     - <= 25% of cells
     - 16.69%
     - same
     - own Vt check
   * - cell area, spares included
     - <= 15,634 um2 (goal)
     - 14,989.8 um2
     - same
     - sign-off (goals)
   * - outline
     - rectangle 1.6:1 at 63%, 31,170 to 31,180 um2
     - 223.344 x 139.59 um (31,176.6 um2), 1.600, 63.00% at the floorplan (68.4% routed)
     - same
     - sign-off goals, floorplan check
   * - pin edges
     - west pix/rec, east dec, south AHB, scan, resets
     - 258 of 258, at release 1.0's places
     - same
     - own floorplan check, sign-off (rebuilt LEF)
   * - routing layers
     - signals M1 to M7, M8 and M9 power
     - no signal wire above M7, 0 router violations, 729.3 mm
     - same
     - sign-off
   * - static IR drop, 2 mW for each SRAM
     - <= 3%
     - 0.65% (4.55 mV, estimate)
     - 0.70% (4.88 mV, estimate)
     - sign-off
   * - power on the sustained workload at TT
     - at most 100 mW
     - 86.62 mW (estimate)
     - 90.34 mW (estimate)
     - sign-off
   * - power outside the SRAMs
     - at most 48.21 mW (1.35 GHz), at most 51.78 mW (1.45 GHz)
     - 46.16 mW (estimate)
     - 49.42 mW (estimate)
     - sign-off
   * - spare cells
     - groups at most 30 um apart, every cell within 20 um, about 1% of the cells, unchanged from placement, free ones tied
     - 90 groups, 1,440 cells, 181.1 um2 (1.21%), farthest cell 15.9 um, all free
     - same
     - own spare check
   * - hold buffers
     - traced by clock branch (aim: fixed at their cause)
     - 3,177, of which 3,008 on data inputs (release 1.6: 3,420 and 3,277) and 116 on scan inputs
     - same
     - scripts/hold_trace.py, ``make hold-branches``
   * - DRC and LVS
     - clean
     - pass (rules that stock blocks break are not judged)
     - same
     - sign-off
   * - scan chains flush
     - all 16
     - 16 of 16
     - same
     - own scan check
   * - control outputs known after reset (four-state)
     - never unknown
     - 0 unknown cycles, RTL and routed netlist
     - same
     - own reset check
   * - coverage, mutants
     - 90%, 85% / 70%
     - 100% lines, 99.1% branches, 30 of 30 and 20 of 20 mutants
     - same
     - sign-off
   * - hand-off views equal to the committed ones
     - LEF, Liberty at SS, TT and FF, spare list
     - 5 of 5, and the LEF is release 1.0's byte for byte
     - same
     - sign-off (rebuilt)
   * - ID register
     - reads 0x4250_1700 in every size and lane, writes end with ERROR
     - 16 of 16 gate-level transfers on the routed netlist, and the bench reads the expected value from the design file's setting
     - same
     - ``make id-read``, sign-off (bench, gatesim)
   * - metal revision trial
     - METAL_REVISION to 0x01 by tie straps alone
     - frozen check 5 of 5 against release 1.7, reads 0x4250_1701, M1 to M3, V1 and V2 differ, a moved cell fails the check
     -
     - ``make metal-eco-check``, ``metal-eco-read``, ``gds-layers``, ``metal-eco-moved``
   * - repeatability
     - two builds with one small change within 100 um2 and 0.4 mW outside the SRAMs (aim)
     - missed, +182.0 and -43.1 um2, +0.71 and -0.75 mW (three attempts)
     -
     - runs/full_layer_1_7.rst

Open at release 1.7
~~~~~~~~~~~~~~~~~~~

- Repeatability is short of its aim after three attempts (runs/full_layer_1_7.rst). A build with BASE_RELEASE 0x18 came out 182 um2 larger and 0.71 mW higher outside the SRAMs, and one with the spare grid staggered came out 43 um2 smaller and 0.75 mW lower. The placement's repair still sizes the whole block from a timing-driven placement whose worst slack moved from -64 to -84 ps between the two, and the tree builder made 1,350 to 1,430 clock buffers. Placement without rebuilt logic and a smaller placement margin each left the BASE_RELEASE build failing the flow. Note that the BASE_RELEASE 0x18 build (``make flow VARIANT=release18``) no longer exists on main. It was a repeatability build of release 1.7 and builds from commit a5f6901.
- The 1.45 GHz grade's setup margin is thin, +5.9 ps at SS at 689.7 ps. Power outside the SRAMs is 2.05 mW under the 1.35 GHz goal and 2.36 mW under the 1.45 GHz one, which is more than the spread of the repeatability builds.
- The tree slew is 56.8 ps against its 50 ps aim and the 60 ps limit (release 1.6: 46.2 ps). A BUFx24 root under a lane's second-stage gate drives seven leaf buffers, and there is no larger size.
- The lanes' first-stage gates are clocked one buffer late, but the tree builder balances the buffer away (the hold trace found their registers clocked at the median). The step does nothing and stays for now.
- Three quarters of the data hold buffers serve the SRAM inputs against the SRAM model's flat 50 ps hold time. The kit's hold delay cells, which are barred together with the fractional drives, could bring them to about a third of their cells. This has not been tried.
- Eight steps between clock gates longer than 40 um have no lockup latch and hold by their wire alone. Their hold at FF is covered by the flow's repair and by sign-off, not by a latch.
- The spare flip-flops hold an unknown state and have no clock. A fix that uses one must wire its clock, and its scan pins if it joins a chain, so that change also reroutes a clock net.
- All power figures, the IR drop, the SRAM paths and the views' SRAM arcs rest on the SRAM's typical-only view. The saving of the SRAM clock gates assumes the view's clock-pin energy, and a compiled SRAM that gates its own clock on its chip enable would show less of it.
- A known control mutant survives the bench. The reset term of the running-best load enable, inverted, changes nothing that the ports show (doc/plan.rst, section Verification), and there is no better test for it. Two branches of the clock-gated registers are never taken in simulation, because the write condition inside the gated blocks of the position queue and the configuration image is always true when their clock runs. Rows of 1,024 blocks and above are tested only at 16 blocks a row.
- The SRAM decode checks (``make sram-decode``) recompute release 1.6's decode from the line buffer's own registers, so they cannot see an access that moves together with those registers. The line buffer's RTL is release 1.6's byte for byte, and sign-off's bench runs without the checks.
- The DRC deck judges only part of the die, and LVS traces metal to the cells' pins with the SRAMs as black boxes, since ASAP7 has no LVS deck.
- Hold at FF is +7.0 ps, just above the margin that the post-route ECO keeps for flat timing at the chip (4 to 6 ps).
- The metal revision trial was checked by the frozen check, a gate-level read and the GDS layers. Its timing views were not written, and its two rerouted nets are tie nets with no timing path.

Release 1.6
-----------

Release 1.6 is release 1.5's layout with the ID register added in metal alone. The change plan is doc/change_1_6.rst, the review's findings U1 to U8 are in doc/design_review.rst and the runs are in runs/metal_eco_1_6.rst.

- ID at 0x028 reads 0x4250_1501, made of the block code 0x4250, the base layers' release 0x15 and the metal revision 0x01. Earlier releases answer 0x028 with ERROR, and a write to ID ends with ERROR (doc/interface.rst, section Release identification).
- The RTL change is eco/id_register.patch and the bench change is eco/id_register_tb.patch, which make applies to copies of rtl/ and tb/. rtl/ and the flow rebuild release 1.5's final layout bit for bit, and ``make id-eco`` applies eco/id_register.tcl to it. These files and the make target exist only at commit f261b9b, since release 1.7 took the ID register into rtl/ and removed the patches from eco/.
- One pin of the address check moves, LAMBDA2's read select is cut at index 10, and 46 spare gates of nine groups give the decode, the select and the set bits. Each bit of ID[7:0] comes from the tie of its own group, so a later revision moves straps alone (at commit f261b9b, ``make metal-eco`` shows 0x02).
- 87 nets are rerouted (+1.28 mm) with no cell added or moved, and M1 to M7 and V1 to V6 differ from release 1.5's GDS. The abstract is unchanged. The Liberty models are new, with ``ahb_hrdata`` up to 170.5 ps slower at SS.
- New own checks cover the base layout's hash, a gate-level ID read, free and used spares, the GDS layers, and the slew, capacitance and fanout misses of the metal-only stage in the flow gate.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5 (eb15-12b), 1.35 GHz
     - release 1.6 (id-1), 1.35 GHz
     - release 1.5, 1.45 GHz
     - release 1.6, 1.45 GHz
   * - setup at SS, hold at FF
     - +54.3, +8.5 ps
     - +54.3, +8.5 ps
     - +3.3, +8.5 ps
     - +3.3, +8.5 ps
   * - power at TT, outside the SRAMs (estimate)
     - 88.17, 47.70 mW
     - 88.18, 47.70 mW
     - 92.07, 51.12 mW
     - 92.07, 51.13 mW
   * - cells, cell area, free spares
     - 92,978, 15,230.7 um2, 1,440
     - 92,978, 15,230.7 um2, 1,386
     - same
     - same
   * - signal wire
     - 709.5 mm
     - 710.7 mm
     - same
     - same
   * - AHB output setup at SS (worst)
     - +829 ps
     - +684 ps
     - same
     - same

Release 1.5
-----------

Release 1.5 puts release 1.4's function, RTL and speed grades into a layout made for metal-only changes, with the same outline, pins and port budgets. The change plan is doc/change_1_5.rst, the review's findings T1 to T5 are in doc/design_review.rst, the baseline is runs/eco_base_baseline.rst and the runs are in runs/eco_base_1_5.rst.

- 90 spare groups are fixed on a grid of about 16 um before placement, so every cell lies within 20 um of one. Each group holds two NAND2, two NOR2, two inverters, two buffers, an XOR2, an AOI22, an OAI22, an AO22 and two scan flip-flops, with tie cells of its own. views/bp_search_spares.csv lists them (doc/integration.rst, section Spare cells and metal-only changes).
- The placer sees release 1.4's chains by location. After placement the chains are made by clock gate, with the flip-flops of each gate together, and 233 steps between gates of at most 40 um go through a lockup latch. Hold buffers on scan inputs fell from 7,963 to 114 and the scan wire from 56.7 to 52.6 mm.
- The clock tree aims at 50 ps of slew, and tree buffers whose loads see more are sized up (46.2 ps routed, against 57.3 ps).
- Leakage recovery may now give up to 0.5 ps of slack but never goes below 0, and it no longer undoes whole rounds on rounding.
- ``make metal-eco`` routes a change made from spare cells on the final layout, and the frozen check of sign-off compares the result with that layout (signoff/bp_search_metal_trial.toml).
- Pins, outline and the committed abstract are unchanged. The Liberty models are new.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (pw14-4)
     - release 1.5 (eb15-12b), 1.35 GHz
     - release 1.5, 1.45 GHz
   * - power at TT, total (estimate)
     - 88.53 / 92.44 mW
     - 88.17 mW
     - 92.07 mW
   * - outside the SRAMs
     - 48.06 / 51.52 mW
     - 47.70 mW
     - 51.12 mW
   * - outside the SRAMs: clock, sequential, combinational
     - 7.75, 13.79, 26.52 mW (1.35 GHz)
     - 7.96, 14.15, 25.59 mW
     - 8.53, 15.16, 27.43 mW
   * - setup at SS, hold at FF
     - +56.6 / +5.6, +7.7 ps
     - +54.3 ps (TT +153.8, FF +205.9), +8.5 ps
     - +3.3 ps (TT +102.8, FF +154.9)
   * - running-best loop (flow)
     - +62.2 ps at 689.7 ps
     -
     - +52.4 ps at 689.7 ps
   * - clk_core insertion, skew, tree slew at SS
     - 256.3, 34.5, 57.3 ps
     - 268.3, 30.9, 46.2 ps
     - same
   * - SLVT share
     - 17.52%
     - 16.46%
     - same
   * - IR drop (estimate)
     - 0.80% / 0.86%
     - 0.71% (4.97 mV)
     - 0.76% (5.33 mV)
   * - cells, cell area, signal wire
     - 98,744, 15,634 um2, 705.1 mm
     - 92,978, 15,230.7 um2, 709.5 mm
     - same
   * - hold buffers, on scan inputs
     - 10,612, 7,963
     - 3,420, 114
     - same
   * - scan wire (Manhattan, flip-flop to flip-flop)
     - 56.7 mm
     - 52.6 mm
     - same

Where release 1.4 has two figures, the first is at 1.35 GHz and the second at 1.45 GHz.

Release 1.4
-----------

Release 1.4 is release 1.3's function, bit for bit, signed off at 1.35 and 1.45 GHz on one layout, with the same outline, pins and port budgets. The change plan is doc/change_1_4.rst, the review's findings R1 to R7 are in doc/design_review.rst, the baseline is runs/speed_baseline.rst and the runs are in runs/speed_1_4.rst.

- The functional constraints take the clk_core period from ``CORE_PERIOD``. The flow implements the layout at 689.7 ps, and both configurations sign the same layout off, each at its own period.
- The fill-buffer clock gates open on ``pix_ready`` alone (RTL freeze b19a060). ``pix_valid``, whose 300 ps budget leaves 51 ps less at 1.45 GHz, therefore reaches no gate enable.
- A buffer between each SRAM gate and its clock pin brings the SRAM pins into the spread of the registers. The lanes' first-stage gates are clocked one buffer late, which the freed skew now allows. Leakage recovery works in finer steps, and the routing stage repairs on extracted wires before it hands on.
- A checker of the window's read position, asked for by release 1.3's review, runs beside the testbench in ``make test`` (tests/checks/ref_window_checks.sv), with a planted fault that only it catches.
- Pins, outline and the committed abstract are unchanged. The Liberty models are new, and the 1.45 GHz grade has functional SDCs of its own (doc/integration.rst, section Speed grades).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (pw13-1)
     - release 1.4 (pw14-4), 1.35 GHz
     - release 1.4, 1.45 GHz
   * - power at TT, total (estimate)
     - 86.53 mW
     - 88.53 mW
     - 92.44 mW
   * - outside the SRAMs
     - 46.06 mW
     - 48.06 mW
     - 51.52 mW
   * - outside the SRAMs: clock, sequential, combinational
     - 7.38, 13.66, 25.02 mW
     - 7.75, 13.79, 26.52 mW
     - 8.31, 14.78, 28.43 mW
   * - setup at SS, hold at FF
     - +5.0, +7.9 ps
     - +56.6, +7.7 ps
     - +5.6, +7.7 ps
   * - running-best loop (flow)
     - +79.0 ps at 740.7 ps
     -
     - +62.2 ps at 689.7 ps
   * - clk_core insertion, skew, tree slew at SS
     - 255.7, 55.1, 54.6 ps
     - 256.3, 34.5, 57.3 ps
     - same
   * - SLVT share
     - 10.06%
     - 17.52%
     - same
   * - IR drop (estimate)
     - 0.61%
     - 0.80%
     - 0.86% (6.02 mV)
   * - cells, cell area, signal wire
     - 95,761, 15,216 um2, 700.8 mm
     - 98,744, 15,634 um2, 705.1 mm
     - same

Release 1.3
-----------

Release 1.3 is release 1.2's function, bit for bit, with a window and lanes that do less work per block, at the same clock, outline, pins and port budgets. The change plan is doc/change_1_3.rst, the review is in doc/design_review.rst and the runs are in runs/power_1_3.rst.

- The window is a ring of 17 group slots. Each window write fills the slot of the oldest group behind its own clock gates and moves a write pointer on, and the tap select follows a read position, so a block clocks 528 window flip-flops rather than shifting all 8,976.
- The first register stage of each lane holds eight column sums of 14 bits rather than 16 pixel sums of 13 bits, and ``lambda * bits(v)`` is formed a stage later from one shared register. This saves 864 flip-flops.
- We read the spine in the layout before making any change. The column logic of each lane already stands beside the tap column that feeds it, and the repair on the tap nets serves the first stage's timing, which could not be bought with clock skew (runs/power_1_3.rst).
- Pins, outline and the committed abstract are unchanged. The Liberty models are new (doc/integration.rst, section Releases 1.1 to 1.3).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (pw-9)
     - release 1.3 (pw13-1)
   * - power at TT, total (estimate)
     - 90.79 mW
     - 86.53 mW
   * - SRAMs (with 2 mW each fixed)
     - 40.48 mW
     - 40.47 mW
   * - outside the SRAMs
     - 50.31 mW
     - 46.06 mW
   * - outside the SRAMs: clock, sequential, combinational
     - 8.46, 17.44, 24.41 mW
     - 7.38, 13.66, 25.02 mW
   * - flip-flops
     - 17,401
     - 16,587
   * - setup at SS, hold at FF
     - +11.4, +6.0 ps
     - +5.0, +7.9 ps
   * - running-best loop
     - +79.3 ps
     - +79.0 ps
   * - clk_core insertion, skew, tree slew at SS
     - 246.6, 38.3, 52.6 ps
     - 255.7, 55.1, 54.6 ps
   * - SLVT share
     - 5.48%
     - 10.06%
   * - IR drop (estimate)
     - 0.74%
     - 0.61%
   * - cells, cell area, signal wire
     - 95,209, 15,053 um2, 644.9 mm
     - 95,761, 15,216 um2, 700.8 mm

Release 1.2
-----------

Release 1.2 is release 1.1's function, bit for bit, in a new implementation that draws less power at the same clock, outline, pins and port budgets. The change plan is doc/change_1_2.rst, the review is in doc/design_review.rst and the runs are in runs/power_1_2.rst and runs/floorplan_power.rst. It is not signed off, because the power outside the SRAMs (50.31 mW) stays above its 48.21 mW goal after three attempts (runs/power_1_2.rst, runs/release_1_2.rst).

- Every SRAM is clocked through its own gate, enabled exactly in the cycles that read or write it. The SRAM's view charges its clock pin whatever the enable holds, so this took 51.9 mW out of the SRAMs.
- The 256 entries of the position queue and the core's configuration image are clocked only when written.
- The leaf buffers of the clock tree are LVT, every gated net has a BUFx16f root instead of a BUFx24, and hold is repaired behind the tree to the ECO's 6 ps.
- A stage after routing moves cells from SLVT to LVT where setup at SS and hold at FF allow, which took SLVT from 16.9% to 5.5% of the cells.
- The pins are placed from release 1.0's committed abstract, which is unchanged. The Liberty models are new (doc/integration.rst, section Releases 1.1 and 1.2).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (eco1-1)
     - release 1.2 (pw-9)
   * - power at TT, total (estimate)
     - 145.95 mW
     - 90.79 mW
   * - SRAMs (with 2 mW each fixed)
     - 92.38 mW
     - 40.48 mW
   * - outside the SRAMs: clock, sequential, combinational
     - 8.77, 18.43, 26.38 mW
     - 8.46, 17.44, 24.41 mW
   * - internal, switching, leakage
     - 89.07, 22.53, 2.35 mW
     - 35.42, 21.13, 2.24 mW
   * - setup at SS, hold at FF
     - +20.6, +7.9 ps
     - +11.4, +6.0 ps
   * - clk_core insertion, skew, tree slew at SS
     - 243.7, 41.7, 47.7 ps
     - 246.6, 38.3, 52.6 ps
   * - SLVT share
     - 16.62%
     - 5.48%
   * - IR drop (estimate)
     - 1.02%
     - 0.74%
   * - cells, cell area, signal wire
     - 99,014, 15,398 um2, 659.4 mm
     - 95,209, 15,053 um2, 644.9 mm

RTL freeze
----------

The outline was fixed at the first RTL freeze (commit d0c011b). The die is 223.344 x 139.59 um (31,176.6 um2) and the core 222.264 x 138.51 um (30,785.8 um2), with an aspect of 1.600 and 63.00% starting utilization of the core, counting standard cells and SRAMs. Since then an RTL change needs a reason from a report, a review finding or a failing test. Each later release froze its RTL at the commit below.

.. list-table::
   :header-rows: 1

   * - release
     - RTL freeze
     - what it changed
   * - 1.2
     - ccc9383
     - every SRAM clocked through its own gate, the position queue and the configuration image clocked only when written
   * - 1.3
     - d806990
     - the window as a ring, the lanes' first stage at the column sums
   * - 1.4
     - b19a060
     - ``pix_valid`` taken off the fill-buffer clock gates
   * - 1.5
     - b19a060
     - none, release 1.4's RTL is kept
   * - 1.6
     - 54994b9
     - the ID register, as release 1.5's RTL with eco/id_register.patch (at commit f261b9b)
   * - 1.7
     - 8a02a67
     - release 1.6's ID register taken into rtl/ with its metal revision straps (rtl/id_straps.sv)

Building an earlier release
---------------------------

The main branch builds two layouts, release 1.7's (``make flow``) and a compact derivative of it (``make LAYOUT=compact flow``). Earlier releases build from their own commits, and ``make signoff`` on a clean checkout of the commit rebuilds the release and signs it off.

.. list-table::
   :header-rows: 1

   * - release
     - command
     - what it builds
   * - 1.0
     - ``git checkout e3c7940 && make signoff``
     - release 1.0
   * - 1.1
     - ``git checkout 8ce04bb && make signoff``
     - release 1.0, then release 1.1 as its ECO (``make eco1`` at that commit builds release 1.1's layout alone)
   * - 1.2
     - ``git checkout 4f08e37 && make signoff``
     - release 1.2
   * - 1.3
     - ``git checkout fbd70da && make signoff``
     - release 1.3
   * - 1.4
     - ``git checkout 1aefe65 && make signoff``
     - release 1.4
   * - 1.5
     - ``git checkout 33facef && make signoff``
     - release 1.5
   * - 1.6
     - ``git checkout f261b9b && make signoff``
     - release 1.5's layout, then release 1.6's metal-only change on it from the patches in eco/ at that commit
   * - 1.7
     - ``git checkout a5f6901 && make signoff``
     - release 1.7

From release 1.2 on, rtl/ and tb/ hold release 1.1's function with the patches that release 1.1 kept in eco/ applied. On main, rtl/ and tb/ are release 1.7's with release 1.6's ID register in them, and eco/ holds only the metal revision trial.

The repeatability build of release 1.7 with BASE_RELEASE 0x18 (``make flow VARIANT=release18``) is no longer on main. It builds from commit a5f6901, in build/bp_search_release18.
