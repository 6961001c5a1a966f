Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and read only the requirements and the plan. They worked concrete cases through it and reported faults they could show, each with its failing case. The plan was then fixed, with no requirement eased. A second review of the plan added cases R1 to R4. Each finding names the bench run (``+test=NAME`` of the top-level testbench) or the flow run that covers it.

Recomputed and found to hold: the cost bounds, the bit lengths, window coverage (offsets 0 to 134 of 136 columns), tie handling, one row of line-buffer storage, the cell estimate at LANES = 8, the SRAM row against the die width, pins per edge, the port budgets, the running-best loop at SS, the SRAM read path, static IR drop with M8 straps at most about 10 um apart over the SRAMs, and one-level sign-off at this size.

Serious findings
----------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 36 24

   * - id
     - failing case
     - fix
     - covered by
   * - S1
     - Sustained write-back at one beat a cycle. A block needs 16 single-SRAM writes and one all-SRAM read, so a FIFO that drains one beat a cycle falls a beat behind every block and overflows, since the write-back has no ready.
     - A pending-write register for each SRAM; every SRAM that is not being read writes in the same cycle. Consecutive beats go to different SRAMs, so the backlog stays at about ten beats after the nine row-end reads.
     - ``workload`` and ``long_line`` (one beat a cycle over several rows at 16 and 256 blocks a row)
   * - S2
     - Two current-block buffers at LANES = 8. Block b+2 starts to overwrite block b's buffer one cycle before the lanes finish reading it, so P0 and shared-01 costs of v = 120 to 127 go wrong, or the input slows to 16.5 cycles a block.
     - A third copy, the current-block register on the broadcast spine, loaded from the full fill buffer when candidate cycle 0 reaches the lanes.
     - ``workload`` (cases whose best P0 vector lies in 120 to 127, at full throughput)
   * - S3
     - Row-end refill at LANES = 8 needs 17 groups in 16 shift edges; at LANES = 4 the tap rule of groups c and c+1 scores 124 of 128 vectors against the wrong pixels.
     - Old group 16 (past the line end) becomes the invalid group 0, then 7 invalid groups and groups 0 to 8 follow. At LANES = 4 the taps take 11 columns from groups c/2 and c/2 + 1 at offset 0 or 4, and the last block shifts every second cycle.
     - ``workload``, ``long_line`` (best vectors near both window ends at row changes); the same runs on a LANES = 4 build
   * - S4
     - A late write-back at a row end: group g of the written row is needed inside the row's last block, where the engine cannot wait, so the window takes stale pixels.
     - The last block of a row starts only when blocks 0 to 7 of its row are written back, and group 8 is checked at the row boundary. The specification states the write-back deadline under which throughput and latency hold; past it the engine waits and stays exact.
     - ``deadline`` (write-back at the deadline and beyond it at 16 blocks a row)
   * - S5
     - The write-back position counted from the search side goes one block off for a whole frame after a frame-size change, an ENABLE toggle or a core reset.
     - A queue of the positions of decisions that have left; each 16-beat write-back block takes the head entry; beats with no entry are dropped and flagged. The reconstruction neighbour is reset with ``rst_core_n``.
     - ``frame_change`` (200 to 16 blocks a row with a write-back lag of 60 cycles), ``restart``, ``reset_core``
   * - S6
     - Synchronized resets act and release late: the first AHB transfer after ``hresetn`` is dropped, and ``pix_ready`` and ``dec_valid`` stay high for up to three cycles after ``rst_core_n`` falls.
     - ``hresetn`` is the fabric domain's synchronous reset directly. The raw ``rst_core_n`` gates ``pix_ready`` and ``dec_valid``, bounded by a maximum-delay constraint.
     - ``reset_core``, ``reset_fabric`` (a transfer in the first cycle after each reset, the ports checked in the cycle the reset pin falls)
   * - S7
     - A reset of one side of the configuration crossing resent reset values to the core, or let the core take an abandoned request.
     - After its reset the core reports that it holds no configuration; the fabric side sends its image when it sees that, never because of its own reset. The image register has no reset and is held until the acknowledge has been seen low again.
     - ``reset_core``, ``reset_fabric`` (each reset alone in each cycle of a transfer, at its minimum length)
   * - S8
     - In R0, the SRAM clock, enable and address pins sit 43 um from the logic below and the clock-pin slew fails 60 ps.
     - The SRAMs are flipped top to bottom (MX and R180), so those pins lie within about 6 um of the window band.
     - The floorplan check (orientation); the clock-pin slew measurement on the final layout
   * - S9
     - At LANES = 4 a block accepted early waits 16 cycles for the lanes, so latency reaches about 59 cycles against 48.
     - ``pix_ready`` for the next block rises no earlier than ``128 / LANES - 16`` cycles after the current search starts.
     - ``workload`` latency figure on the LANES = 4 build

Minor findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 36 24

   * - id
     - failing case
     - fix
     - covered by
   * - M1
     - Parity checked on never-written words flags random errors once memories start random.
     - Parity is checked only on valid groups in rows 1 and later.
     - Gate-level runs from random starts (sign-off gate simulation) with no parity flag
   * - M2
     - Gated registers with a reset stay uncleared when the gate is shut during reset; row 0 taken from valid bits uses random ones.
     - Clock gates are open during reset; row 0 is forced constant from the row count.
     - Random-start gate-level runs; the four-state reset simulation
   * - M3
     - One captured QP and lambda register gives block b the wrong lambda when QP changes during block b+1's search.
     - QP and lambda are captured at the search start and travel with the block.
     - ``qp_change``
   * - M4
     - The Gray block count changes many bits at one edge under a core reset.
     - The fabric side holds the last count while it sees the core in reset.
     - ``reset_core`` (BLOCKS read during and after a core reset)
   * - M5
     - A window read issued before a boundary that then stalls leaves X on the SRAM output when the shift happens.
     - The read is issued only once the boundary is certain, and repeated after a gap.
     - ``stalls`` (gaps on ``pix_valid`` at block boundaries)
   * - M6
     - A configuration write that waits for ``clk_core`` hangs the fabric if ``clk_core`` stops.
     - Writes complete into the register file at once; the crossing sends the newest image when free.
     - ``regs`` (back-to-back writes)
   * - M7
     - The pipeline has about 9 stages, not 6, so latency is about 30 of 32 cycles at LANES = 8.
     - The latency budget is split between the units in the plan; any added stage must be paid for elsewhere.
     - ``workload`` latency figure
   * - M8
     - Insertion is estimated at 340 to 370 ps against 380, and SLVT flip-flops alone would break the 25% cap.
     - A planned tree with clock wires estimated on M5; flip-flops are never SLVT.
     - The insertion, skew and Vt-share scripts on the final layout
   * - M9
     - About 16,000 cells are added after synthesis (SRAM-input hold buffers, scan hold, broadcast buffers).
     - Room is left in the outline for them.
     - Placed cell count in the run table
   * - M10
     - Every vertical cut through the lane array carries about 1,056 broadcast wires.
     - The spine is spread over the lane array rather than packed into one band.
     - Global-route congestion map of the first routed run
   * - M11
     - "Nearest 80,000 cells" picks LANES = 4 once LANES = 8 synthesizes above about 91,000 cells, and the die then narrows against the SRAM row.
     - The rule stands; at LANES = 4 the SRAM arrangement is redesigned.
     - The trial synthesis record
   * - M12
     - The first outline figure of 210 x 130 um gives 65.9%, not 63%.
     - The outline is recomputed from the first synthesis with scan flip-flops.
     - The floorplan record and the floorplan check
   * - M13
     - Which decisions a parity error marks, and when error injection takes effect, was open.
     - The interface specification states both.
     - ``parity``
   * - M14
     - A frame's last row refilled the window with real rows, while row 0 of the next frame must read the constant pixel.
     - A frame end takes in only invalid groups, and row 0 is also forced from the row count.
     - ``workload`` (two frames back to back)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 36 24

   * - id
     - failing case
     - fix
     - covered by
   * - R1
     - A core reset while a configuration request is high: the core waits for the request to fall, the fabric side waits for the acknowledge, and the crossing hangs. The same happens when ``hresetn`` ends first and the request rises while the core is still in reset.
     - The core takes a request that is already high when its reset ends. The image is held until the acknowledge has been seen low, so the capture is safe.
     - ``reset_core`` (asserted in each cycle of a transfer), ``reset_both``
   * - R2
     - After a core reset alone, the engine starts at row 0 while the pixel source continues in mid-frame, and every later block is shifted without an error.
     - The interface specification and the integration notes require the pixel source, like the reconstruction neighbour, to be reset with ``rst_core_n`` and to start with the first pixel of a frame.
     - ``reset_core`` (source restarted at a frame start, results exact)
   * - R3
     - An asynchronous ``hresetn`` edge near the clock can clear some image bits while the request still rises, so the core takes a mixed image.
     - The image register has no reset and is loaded only while the crossing is idle, one cycle before the request rises; ``hresetn`` clears only the handshake control.
     - ``reset_fabric`` (hresetn in each cycle of a transfer, the core keeping its configuration)
   * - R4
     - ENABLE cleared and set again in consecutive transfers merges in the crossing, so the core never sees the clear and the frame does not restart.
     - Once ENABLE has been written 0, the outgoing image keeps it at 0 until one transfer has carried it to the core.
     - ``restart`` (ENABLE cleared and set in consecutive AHB transfers)

Release 1.1 review
------------------

Before the RTL change of release 1.1 (byte and halfword AHB transfers, whose change plan is in the tree of commit 8ce04bb) was written, the requirements, the interface specification and the change plan were reviewed apart from the change itself, by working AHB sequences through them. Checked and found to hold: the crossing loads the whole image at one edge, so no sub-word write can split it, and a write in the load cycle keeps the dirty flag; a sub-word clear and set of ENABLE in either order reaches the core as two transfers; a write to CTRL that misses lane 0 starts no hold; a transfer in the second ERROR cycle is taken; the lane mask without reset is read only behind the reset data-phase flag; the count of changed flip-flops (158) and chain 0's clock.

.. list-table::
   :header-rows: 1
   :widths: 4 36 36 24

   * - id
     - failing case
     - fix
     - covered by
   * - E1
     - LINE_BLOCKS changed from 256 to 255 by two byte writes while ENABLE is set: a frame can start between them with LINE_BLOCKS 0, taken as 16 (FRAME_ROWS likewise across lanes 2 and 3). The text left the outcome open.
     - The interface specification says a frame takes the image held at its start, half-written fields included, and asks for one halfword or word write (or ENABLE clear) for these two fields.
     - ``cfg_lanes`` (two byte writes to LINE_BLOCKS)
   * - E2
     - Proving the ECO netlist only against the resynthesized netlist from which its cones were copied would let a fault of that synthesis through.
     - The ECO netlist is proved against the resynthesized netlist and against the patched RTL.
     - sign-off ``equiv`` and ``rtl`` on the ECO configuration; ``make eco1-equiv`` at commit 8ce04bb
   * - E3
     - The release 1.0 repair stage removes every filler and repairs without limits, so it may resize or shift release 1.0 cells and break the frozen placement.
     - The ECO's repair holds every release 1.0 cell in place and size; only new cells and buffers move, and fillers give way only where new cells land.
     - sign-off ``frozen`` (placement, cells_moved 0) on the ECO configuration
   * - E4
     - The plan named no clock leaf for the new flip-flops; extra sinks on an arbitrary leaf change its latency and risk hold on the address-phase paths.
     - The lane mask flip-flops hang on the leaf that clocks ``phase_index``; the clock check and hold at FF in both modes are rerun on the ECO layout.
     - own clock-tree check and sign-off timing on the ECO layout
   * - E5
     - A bench that drives bit 0 high on unwritten lanes would not see an ENABLE clear by a write that misses lane 0.
     - The new runs drive the complement of the register value, or random data, on every unwritten lane.
     - ``lanes``, ``enable_lanes``
   * - E6
     - BLOCKS read in two byte transfers can be torn (0x00FF, then 0x0100 gives 0x01FF).
     - The specification asks for BLOCKS to be read in one halfword or word transfer.
     - specification only
   * - E7
     - The plan promised more than 1 ns of setup on hclk paths, which AHB input paths with a 1.25 ns budget cannot have.
     - The estimate separates register-to-register paths from port paths, which keep release 1.0's port slack less the lane decode.
     - sign-off timing on the ECO configuration
   * - E8
     - The ENABLE clear rule stood in two sections of the specification.
     - It stands once, under Transfer sizes and byte lanes; the crossing section refers to it.
     - specification only

Release 1.2 review
------------------

Before the power changes of release 1.2 went into the RTL, the requirements, the specification and the change plan (doc/change_1_2.rst) were reviewed apart from the plan's writing, by working cycles through the line-buffer controller and figures through the plan. Checked and found to hold: the gated SRAM clock edge that takes a window read is the one after ``bound_read`` or ``fill_read`` rises, and the window and the parity check take its data one cycle later, as before; a pending write deferred by reads opens its gate when it writes, and the last beat still writes SRAM 15 when ``block_written`` counts it; the nine row-end reads keep the gates open for nine cycles, and the longest deferral (10 cycles) stays under the 16 beats between writes to one SRAM; the SRAM output is used only behind ``read_valid`` and the parity check's flags, so an output that now holds its last word instead of going unknown changes nothing; with ``scan_en`` as the test enable the SRAMs see every shift clock as before; reads and pending writes are cleared from the first cycle of a core reset, so nothing needs the SRAM clocked then; the new gates' enables come from flip-flops (or from ``dec_ready`` through the queue's push, with margin); sign-off's qualified crossing takes a clock gate as the qualifier of the configuration image; LVT clock buffers are about 1.2 times slower than SLVT, which the 136 ps of insertion room covers.

.. list-table::
   :header-rows: 1
   :widths: 4 36 36 24

   * - id
     - failing case
     - fix
     - covered by
   * - P1
     - The SRAM clock gate must drive the 25 fF clock pin. At SS with 40 ps input slew the LVT gates give 77.8 ps (ICGx4), 65.3 ps (ICGx5), 47.8 ps (ICGx6p67DC) and 40.9 ps (ICGx8DC) of output slew, and the flow's size list stopped at ICGx4: the first build ended with every gate at ICGx4, 63 to 65 ps at the pins and the SRAM pins 199 to 303 ps against a 228 ps mean, with no error. The larger gates also load a tree net with 5.75 fF each against a buffer's 0.85 fF.
     - The size list runs up to ICGx8DC, and the clock stage stops with an error when the largest size still misses the 45 ps aim. A tree net takes at most two SRAM gates.
     - clock stage log (one line for each SRAM); own clock check on the final layout at SS, TT and FF in both modes
   * - P2
     - The plan's savings outside the SRAMs add up to 3.45 to 5.45 mW, which gives 48.1 to 50.1 mW against the goal of 48.21 mW, not 47 to 49.
     - The estimate is corrected, and further measures are sought before the goal is judged; the goal itself stays at 10% below the baseline.
     - sign-off ``power`` and the goal on the final layout
   * - P3
     - Exclusive placement regions for the window band (68% full) and the pixel input buffer (78% full) squeeze the lanes, the spine and the trees into the rows below: the placement stage handed on -9.6 ps and the routed wire rose from 659 to 724 mm.
     - The regions steer global placement only and are removed before repair and the clock tree. Whether a region stays is decided by routed wire by unit and by the power run.
     - runs/floorplan_power.rst (wire by unit and power of each floorplan)
   * - P4
     - The change plan cites a baseline record that did not exist yet, and the specification still says that every clock gate opens during reset, which the new SRAM, queue and image gates do not (nothing behind them has a reset).
     - runs/power_baseline.rst records the baseline; the specification says which gates open in reset and why the others need not.
     - documents

Release 1.3 review
------------------

Before the window and lane changes of release 1.3 went into the RTL, the requirements, the specification and the change plan (doc/change_1_3.rst) were reviewed apart from the plan's writing, by working the ring's slots and read position cycle by cycle at both lane counts and recomputing the widths and estimates. Checked and found to hold: in a normal block the read position reads logical groups c and c+1 in cycle c; in a row's last block the write at the end of each cycle goes to the slot that the taps read in that cycle, and they capture its old value at the same edge, as the shift register did; no slot is read after it is overwritten, at L = 8 or at L = 4; a read's data lands in the slot that the pointer names at its write; after a core reset row 0 makes at least 31 writes before row 1 reads the window, so every slot is overwritten; parity is checked before the window as before; all 136 slot gates are open in scan shift; a 17-input AND-OR select needs no more levels than a 16-input one; the column sum (12,282), partition SAD (24,564) and costs (28,389, 52,953 and 56,778) fit their widths; the shared ``lambda`` register holds block b's value for its last candidate in the second stage; latency is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 4 36 36 24

   * - id
     - failing case
     - fix
     - covered by
   * - Q1
     - If a row's first block took no window write, its read position would not be loaded, and a position cleared by row 0's select would stay empty: in row 1 block 0 every tap would read zero.
     - No fix needed in the design: every block starts with its own window write (a row's last block makes 16, and the next row's first block writes group 8 with its own), and the read position is a register of its own that row 0 does not clear. The change plan and the specification now say both. A simulation assertion on the read position was not added.
     - ``workload``, ``long_line`` and ``frame_change`` (row 1 block 0 of every frame), and ``make bench-lanes4``
   * - Q2
     - Stage 0 sums six one's-complement terms a column rather than three, two more full-adder levels on the block's worst setup path, which had +11.4 ps at sign-off.
     - L was synthesized, placed and routed before the freeze. Placed slack was +19.6 ps (release 1.2: +21.8 ps), but the clock tree then left +1.1 ps against +10.6 ps. The first-stage gates of the lanes are clocked one buffer late, because the stage after them keeps more than 30 ps.
     - runs/power_1_3.rst (pw13-1, pw13-2); sign-off ``slack``
   * - Q3
     - Each read data bit now drives the D pins of 17 slots (8,976 pins rather than 528), which the risk list left out.
     - Added to the plan's risks. The SRAM-to-window paths keep their setup slack, and hold repair puts its buffers on the slots' inputs (runs/power_1_3.rst gives the count and their power).
     - sign-off ``slack`` at SS and FF; runs/power_1_3.rst
   * - Q4
     - The slot gates' 0.15 mW took only their clock pins at the tap gate's rate (that alone is 0.17 mW) and left out the gates' own power and the tree that reaches them.
     - The estimate counts 0.2 to 0.6 mW for the gates and their tree, and W's saving is 2.6 to 3.2 mW.
     - sign-off ``power`` (pw13-1)
   * - Q5
     - The figures for L did not follow from their parts (2.0 + 0.22 + 0.95 mW is 3.2 mW before repair, not 1.5 to 2.5), the lane register total left out the shared ``lambda`` register (2,248, not 2,240), and the total range was off.
     - Restated from the per-flip-flop figures.
     - sign-off ``power`` and the flip-flop count (pw13-1)

Release 1.4 review
------------------

Before the speed-grade changes of release 1.4 went into the RTL and the flow, the requirements, the specification, the interface and the change plan (doc/change_1_4.rst) were reviewed apart from the plan's writing, by working the measures through cycles and figures. Checked and found to hold: no measure adds a cycle, so the latency stays at 28 of 32 cycles and the write-back deadline at ``16 * LINE_BLOCKS - 170`` cycles; the decision buffer's room (head and two queue entries, reserved at the search start) is unchanged; with the fill-buffer gates opened by ``pix_ready`` alone, a word taken without ``pix_valid`` is always replaced by its accepted pixel before the buffer can be copied, at index 0 and 15, at L = 4, through ENABLE clear and a core reset, and with unknown or random data on ``pix_data``; the SRAM read is still issued two cycles ahead of its window write with the SRAM pins one buffer later; the running best keeps about +28 ps at 689.7 ps; the total power stays under 100 mW at both grades; leakage does not scale with the clock, so the 1.45 GHz goal on power outside the SRAMs follows from the 1.35 GHz one.

.. list-table::
   :header-rows: 1
   :widths: 4 36 36 24

   * - id
     - failing case
     - fix
     - covered by
   * - R1
     - Measure L adds 1,024 flip-flops at about 2.6 uW each and their clock subtrees at about 1.1 uW each, about 3.8 mW at 1.35 GHz and 4.1 mW at 1.45 GHz, against 2.15 mW of room under 48.21 mW in release 1.3. The plan's 1.5 to 2.7 mW left the subtrees out.
     - L is not taken. The column sums are closed by the layout (measure P and repair), and L stays in the plan as the measure that was costed and rejected.
     - sign-off ``power`` at both grades (runs/speed_1_4.rst)
   * - R2
     - Implementing at 689.7 ps adds 4,658 cells in synthesis and about 3,000 in repair (pw14-0, 103,365 cells), an estimated +2.9 to +4.1 mW before SLVT leakage, which may miss 48.21 mW at 1.35 GHz. The plan gave no power figure for pw14-0.
     - Power is measured by sign-off at both grades on pw14-0 and on each later layout before a measure is kept, and the record gives the figures.
     - runs/speed_1_4.rst
   * - R3
     - Measure S moves the SRAM clock pins later, which takes the buffer's delay from the hold slack of all 704 SRAM input pins (50 ps flat hold on the typical-only view). Hold repair then adds buffers on the address and write paths.
     - Added to S's risk. The run record counts hold buffers at the SRAM inputs and gives SRAM input hold at FF before and after S.
     - sign-off ``slack`` at FF, runs/speed_1_4.rst
   * - R4
     - The 5,660 hold buffers on the window slots cannot come from the early SRAM edge: the SRAM's clock-to-output is at least 196 ps at the early derate, far above any skew. They serve the slots' other inputs, mainly scan-in from the neighbouring slot. So S saves none of them.
     - S is judged by skew alone, and the SRAM read class budgets its loss. runs/speed_baseline.rst and the plan now give the slots' scan-in paths as the hold buffers' place.
     - path classes of pw14-1 (SRAM read at SS), own clock check
   * - R5
     - With carry-save column sums, stage 1 adds four vectors a partition, about 50 to 70 ps more at SS, and was at -45.1 ps on release 1.3's layout at 689.7 ps.
     - Moot, since L is not taken.
     - none
   * - R6
     - doc/interface.rst still said that ``clk_core`` may run up to 1.35 GHz and gave the core reset's length only at 1.35 GHz.
     - It now gives both grades, and 11 ns of reset at 1.45 GHz.
     - documents
   * - R7
     - The plan's latency table added to 27 cycles at L = 8, but its steps (three lane stages, two tree stages, running best, merge and two beats) are 9 cycles, not 8, and the workload run measures 28 (43 at L = 4).
     - Corrected to 9 and 28, and 43 at L = 4.
     - ``workload`` run's ``FIGURE latency_cycles`` at L = 8 and 4

Release 1.5 review
------------------

Before the release layout was chosen, the requirements, the specification, the integration notes and the change plan (doc/change_1_5.rst) were reviewed apart from the plan's writing, against the trial layout of the plan's first measures. Checked and found to hold: every spare cell is fixed and dont_touch and stands unchanged from placement to the clock tree; leakage recovery moves SLVT cells alone and the spares are LVT; the spare flip-flops' clock, scan enable, scan and data inputs are tied low, no chain or lockup takes them and the tree has no spare sink; with scan enable at 0 the scan flip-flop's model masks an unknown scan input, so neither the latches nor the spares can make a control output unknown after reset; the latch cell is in the equivalence libraries; the latches open while their clock is low, sit on the launching flip-flop's own gated net, and cover every step between gates and no step within one; no step runs between hclk and clk_core; the lanes' late first-stage gates do not change which gate a flip-flop is behind; the 15 core chains hold 1,079 or 1,080 flip-flops and none ends on a synchronizer's first stage.

.. list-table::
   :header-rows: 1
   :widths: 4 36 36 24

   * - id
     - failing case
     - fix
     - covered by
   * - T1
     - The flow's timing check lists the 168 spare flip-flops' clock pins as unclocked register pins, and the flow gate failed on any such pin, so CI would fail on every landing.
     - The flow gate passes unclocked clock pins of cells named as spares and fails on every other one. A planted unclocked pin of another cell is seen to fail it.
     - ``make flow-gate``
   * - T2
     - Nearest-first order inside a gate left long steps at the end of each gate's order (170 um between two column sums of lane 6, 144 um between two tap registers): the trial's scan wire was 79.8 mm against release 1.4's 56.7 mm, about 0.31 mW more at 1.35 GHz against 0.15 mW of room.
     - The order inside each gate is shortened by reversing stretches wherever that shortens it (2-opt), and each gate starts from where the last one ended. The scan wire and both grades' power are measured before a layout is kept.
     - scripts/scan_hops.py on each run, sign-off ``power`` at both grades
   * - T3
     - The grid stopped below the SRAM row, so 1,130 cells beside the row's ends, 530 of them window and write-back flip-flops, stood 30 to 57 um from the nearest group. The plan's "within 8 um of any cell" held only along one axis.
     - Groups also stand in the two areas beside the SRAM row. The spare check fails if any standard cell lies more than 20 um (Manhattan) from a group's centre, and the plan states that distance.
     - ``make spare-cells``
   * - T4
     - The tree's wire rule adds tree levels: the flip-flops arrive about 30 ps later at SS than in release 1.4, within the 380 ps cap, but the neighbouring blocks balance to this figure.
     - The insertion is recorded against the cap in the run table and given in the integration notes, with one layout with and one without the rule.
     - own clock check of eb15-1 and eb15-3
   * - T5
     - The specification still described chains by location, gave release 1.4's counts and had no spare cells or latches, and the latch allowance cited a file instead of a section. The stitch after placement stood as a measure although the flow did not take it.
     - The specification and the integration notes describe spares, chains by gate and latches, the allowance cites the plan's section, and the change plan gives the stitch after placement as a compared run.
     - documents

Release 1.6 review
------------------

Before the netlist changed, the requirements, the interface specification and the change plan (doc/change_1_6.rst) were reviewed apart from the plan's writing, with the change file, the spare check and a trial of the change on the base layout. Checked and found to hold: the address check's pin move gives the patched RTL's read, write and ERROR decisions for every haddr[5:0], every size and both directions (3,072 cases); the read mux matches the patched RTL at all 16 indices with and without a read phase, LAMBDA2 is still read at indices 6 and 14, and the lambda write decode still covers index 10 as the RTL's default branch does; the set bits give 0x4250_1501; reads of every size and lane return the whole word, and misaligned or oversize ones end with ERROR; a transfer in the second cycle of an ID write's ERROR is unaffected, since the sequencing is unchanged and read data is zero in both ERROR cycles; the used spares are combinational and the unused ones are release 1.5's; the stage compares every cell's master and place; no clk_core cell or net changes; every ``ahb_hrdata`` bit keeps its hclk arc, and 15 of them get slower.

.. list-table::
   :header-rows: 1
   :widths: 4 36 36 24

   * - id
     - failing case
     - fix
     - covered by
   * - U1
     - The testbench still listed 0x028 as unmapped (the unmapped list, the size and lane sweep, the random register traffic and its legality function), so every bench run on the patched RTL and netlists would fail on a read of ID.
     - eco/id_register_tb.patch takes 0x028 out of the unmapped lists, models ID as read-only with its value, and adds runs for ID reads, writes and a transfer in an ID write's ERROR.
     - sign-off ``bench`` and ``gatesim`` on the patched RTL and the routed netlist
   * - U2
     - ``id_read``, one NOR2x1 driving 15 inputs up to 76 um away, reached 348 to 350 ps of slew at SS against the 320 ps limit in the trial.
     - Two spare buffers of group 27 drive the far groups. The metal-only stage counts slew, capacitance and fanout misses, and the flow gate fails on any.
     - ``make flow-gate``, sign-off ``timing``
   * - U3
     - The spare check failed on the changed layout (115 pins of used spares not on their ties), so the own checks, the spare list and the moved-spare fault could not serve.
     - The check tells free spares (every input on its group's tie, outputs open) from used ones (driving a load, no input open or on another group's tie), and the spare list marks each with its nets. It passes on the change and fails on a spare moved one site and on a used input moved to another group's tie.
     - ``make spare-cells``, fault ``spare_cell_moved``
   * - U4
     - The plan named the reset check for unknown tie-driven bits, but that check leaves ``ahb_hrdata`` open.
     - The plan names the gate-level ID read check, which fails on any unknown data bit.
     - ``make id-read``
   * - U5
     - The ID read check waited a full idle cycle between transfers and had no misaligned ID read and no zero-data check in an ERROR.
     - It adds misaligned reads of ID, a read in the second cycle of an ID write's ERROR, and zero data in every ERROR.
     - ``make id-read``
   * - U6
     - The plan said a later revision moves one pin, but 0x01 to 0x02 moves two straps, and it gave the bit groups a cell mix that group 39 does not have.
     - Corrected: one strap for each bit that changes, and the gates listed by function.
     - documents
   * - U7
     - The plan said scan shift does not cross the new gates, but shift mode times the outputs against 4 ns, and three rerouted nets are scan steps with 17 to 25 ps of hold at FF, so the plan's hold figure held only at the outputs.
     - The plan says so, and the path report covers both modes at SS and FF.
     - ``make eco-paths``, sign-off ``timing``
   * - U8
     - Found by the new bench, not the review. The interface specification said that the core takes LINE_BLOCKS and FRAME_ROWS when the frame starts and that setting ENABLE starts a frame. A run that set ENABLE with LINE_BLOCKS half-written and finished the write before any pixel was offered saw the frame run with the full value, because the core reads the geometry at the search start of the frame's first block, as the plan says (Line-buffer control details).
     - The interface specification states the plan's point. No RTL changes; every release since 1.0 behaves so. The run checks both sides of that point.
     - bench ``line_half_enable``


Release 1.7 review
------------------

Before the RTL freeze, the requirements, the specification, the interface specification and the change plan (doc/change_1_7.rst) were reviewed apart from the plan's writing, with the RTL, the flow scripts and the baseline record at hand. Checked and found to hold: with the line buffer's RTL unchanged, no SRAM access differs from release 1.6's, since an ID write ends with ERROR and changes nothing and ``hresetn`` does not reach the core's image; the straps add no flip-flop, so scan insertion and shift are unchanged; equivalence sees the same constants on both sides; the four-state reset check sees constant tie outputs; the straps' open tie outputs are like those of every spare group, which LVS passed in release 1.6; leakage recovery swaps SLVT cells alone, and the straps are LVT and dont_touch; the model's ``id_word`` gives 0x4250_1700.

.. list-table::
   :header-rows: 1
   :widths: 4 36 36 24

   * - id
     - failing case
     - fix
     - covered by
   * - V1
     - With the spare grid's odd rows offset by half the pitch, the last group of such a row lands on the core's right edge, where no row piece holds its 7.45 um, and the placement stops.
     - A staggered row wraps its last group to the area's left edge, and the one-column areas beside the SRAM row stay unstaggered.
     - ``make flow VARIANT=spares_staggered``, the spare check on that build
   * - V2
     - The testbench, the interface specification and the metal revision trial still carried release 1.6's ID (0x4250_1501, spare groups 27 and 12), so the ID runs, ``make id-read`` and ``make metal-eco-read`` would fail.
     - The bench takes the expected ID from the design file, the interface specification gives 0x4250_1700 for release 1.7 and 0x4250_17NN for its metal revisions, and the trial moves bit 0's strap to its own tie-high.
     - sign-off ``bench`` and ``gatesim``, ``make id-read``, ``make metal-eco-read``, fault ``id_metal_revision.patch``
   * - V3
     - The plan's figures and the hook's comment named runs that had no record, and the baseline's hold section was empty. The plan also blamed the spread on the gates alone, while a 14 ps miss made the old repair change 32,026 cells.
     - runs/full_layer_1_7.rst and the run table record every run and trial; the plan names two causes, the gates' places and the repair's whole-block rework.
     - documents
   * - V4
     - Placement times the gates with ideal clocks while the tree brings their clocks 65 to 110 ps early, so an enable repaired to the placement margin can still miss behind the tree, and the few-cell repair cannot buffer it. r17-2 showed it: ``dec_ready`` into an output buffer gate missed by 28.1 ps, behind an ICGx8DC that needs 87 ps of setup.
     - The DC clock gates are barred in the layout (75 to 95 ps of setup against 44 to 55 ps), and every clock stage reports the worst gate-enable slack before repair.
     - ``tree_gate_enable_wns_ps`` in each clock stage summary (r17-3: +28.9 ps)
   * - V5
     - Gates are free again once the placer's second pass is done, and nothing bounds how far the tree builder then moves them.
     - Each clock stage reports the farthest gate move and the gates moved by more than 20 um; the gate-enable slack before repair is the measure that counts.
     - clock stage summary (r17-3: 21.9 um, 3 gates)
   * - V6
     - The plan rejected an early enable because it would put the path on the ``rec_valid`` port budget and still cross the row, but an arm register beside each gate can be fed from registers alone and leaves only ``beat_valid`` and the reset to cross.
     - The plan gives the arm registers, why they keep every access, and the real reason to keep the RTL: the placer would still put the gates by their enables. They stay the fallback.
     - documents
   * - V7
     - An SRAM decode check that recomputes the decode from the controller's own registers moves with them, so it cannot catch an access moved together with ``pending`` or ``beat``, and sign-off's bench does not bind it.
     - The plan says what the check sees and what it does not. The line buffer's RTL is release 1.6's byte for byte, which the release record shows against f261b9b, and the check fails on a planted decode fault.
     - ``make sram-decode`` in ``make test``, fault ``sram_decode.patch``
   * - V8
     - The tree stage's hook dropped release 1.5's price of area without the plan saying so.
     - The plan lists it (F); the routing stage has set the default price for itself since release 1.5.
     - documents, route stage summaries
   * - V9
     - METAL_REVISION strapped to 0x01 in the RTL is no change that a later full-layer release would make, and it reads the same word as the metal revision trial.
     - The first repeatability build sets BASE_RELEASE to 0x18, the next full-layer release's change. Both builds are judged by sign-off's layout, timing and power checks at both grades and by the own layout checks; the function checks do not apply to the first, whose ID differs from the RTL's by design.
     - the release18 build (from commit a5f6901), runs/full_layer_1_7.rst
   * - V10
     - The straps' ties were left to the legalizer beside their buffer and not locked, so nothing bounded a strap move, and a netlist whose straps reach no output would still count 24 cells.
     - Each tie abuts its buffer, all three are locked once legal, and the placement stops if a tie stands more than 2 um away. The gate-level ID read shows each bit on ``ahb_hrdata``, and the trial shows a strap move change it.
     - placement check, ``make id-read``, ``make metal-eco-read``
   * - V11
     - The plan gave no power, SLVT or tree figures for the new layout, while the power goals leave 0.51 and 0.65 mW.
     - The release record gives them at both grades for the release layout and both repeatability builds.
     - sign-off ``power``, own Vt and clock checks
   * - V12
     - Moving gates changes which flip-flops share a leaf, so hold at FF between gate groups, at the SRAM pins and on long scan steps may move.
     - Hold buffers are counted by chain end and traced by clock branch before and after, by the same scripts.
     - scripts/hold_trace.py, scripts/hold_branches.tcl
   * - V13
     - The plan's enable of slot 0's write gate left out its ``|| !rst_n`` term, and eco/'s release 1.6 files would stay on main unused.
     - The plan gives the whole enable; eco/ keeps only the metal revision trial, and release 1.6 builds from f261b9b.
     - documents
   * - V14
     - Found by the new bench, not the review. The interface specification asked for ``hresetn`` to stay low "until 4 hclk cycles after the core reset has acted" at power-up, without saying whether the edge on which the core reset acts counts.
     - The specification counts 4 ``hclk`` rising edges at or after that edge, as the bench holds it in every run; the RTL is unchanged.
     - bench ``powerup``, ``powerup_slow`` and every run's power-up

Release 1.8 review
------------------

Before the derivative's floorplan was fixed, the requirements, the specification, the interface specification and the change plan (doc/change_1_8.rst) were reviewed apart from the plan's writing, with the settings, the flow scripts and the trial builds c1 to c3 at hand. Checked and found to hold: the outline's arithmetic (3,702 sites, 28,055.9 um2, 90.0%); the SRAM row at the new width, whose ends leave 2.5 um beside the halo and so no rows, with the ``rec_data`` pins reaching their port buffers 35 to 45 um down the west strip in routed c2 without a violation; the window band's paths (slot gate enables +9.9 ps, window to window +12.5 ps at 689.7 ps in c2, against +35.8 and +44.8 ps in release 1.7), the broadcast spine into the lanes (+3.3 ps against +3.4 ps) and the running-best loop (+52.3 ps in c2, +69.8 ps in c3); the pin move (466 tracks, a scale of 0.8931, no spacing error, ``clk_core`` at 99.708 um); AHB paths with over 780 ps of slack, scan output hold +43.5 ps at FF and a port skew of 24.6 ps; insertion at 262 ps against 380 ps; the grid's strap losses (four M5 and M6, two M7 and M8, one M9); the spare grid (72 groups, farthest cell about 17.7 um, 0.98% of the cell area); hold in both modes at SS and FF; and the define through synthesis, the sign-off RTL comparison, the bench, gate-level simulation and the ID read.

.. list-table::
   :header-rows: 1
   :widths: 4 8 32 32 24

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - W1
     - medium
     - The hold cells may cost more than they save: c2 ended at 21.76% SLVT against c1's 17.41%, with 149 uW more leakage at SS, and the cells went onto ``rec_data`` port buffers and ``pix_data`` and ``dec_ready`` paths, not only onto SRAM inputs.
     - Sign-off's power check on c1 and c2 gave 85.650 and 85.672 mW, so the hold cells cost 0.02 mW for 129.8 um2 less. The higher SLVT share came from leakage recovery, whose floor sat at the 10 ps margin, and with a 5 ps margin c6 ends at 14.33% with the hold cells. They stay wherever the hold repair puts them, which the plan now says.
     - runs/compact_1_8.rst (c1, c2, c6), sign-off ``power``, own Vt check
   * - W2
     - medium
     - The derivative's metal revision trial had no sign-off configuration, so ``make LAYOUT=compact metal-eco-check`` failed on a missing file, and release 1.7's would freeze against the wrong layout and read the wrong ID.
     - signoff/bp_search_compact_metal_trial.toml, with the derivative's design file and a frozen start at its final DEF.
     - ``make LAYOUT=compact metal-eco metal-eco-read metal-eco-check metal-eco-moved``
   * - W3
     - medium
     - The interface specification gave ID as 0x4250_1700 alone, so a bench written from it fails ``id_regs`` on the derivative.
     - The register table and the release identification table list 0x4250_1800 and its metal revisions.
     - bench ``id_regs`` on both design files
   * - W4
     - medium
     - The plan had no hand-off views for the derivative, whose east and south pins moved, and its sign-off failed ``rebuilt``.
     - views/compact holds the derivative's LEF, Liberty at three corners and spare list, with ``[[rebuilt]]`` entries.
     - sign-off ``rebuilt``
   * - W5
     - medium
     - The 45 ps slew aim cannot reach the loads of BUFx24 roots under lane gates, which saw 47 to 57 ps at the estimate in c3 with no larger size.
     - A twin for each such buffer was tried (c4) and failed the clock check, so the aim is listed as missed. c3's routed worst is 58.2 ps, under the 60 ps limit.
     - own clock check, runs/compact_1_8.rst (c3, c4)
   * - W6
     - medium
     - The 30 ps skew bound was unmeasured, while c2 read 58.6 ps in sign-off against the 60 ps limit.
     - Measured on c3 and the final layout.
     - own clock check, sign-off ``clock_skew_ns``
   * - W7
     - low
     - Release 1.7's DEF hash had been shown only with the flow scripts from before the derivative's changes.
     - Release 1.7's layout is rebuilt with the final scripts, and ``make release-hash`` compares its DEF in CI and in ``make signoff``.
     - ``make release-hash``
   * - W8
     - low
     - The plan said the IR drop would stay about the same, but the same current in 90% of the area raised it from 0.65% to 0.80% in c2.
     - The plan gives the measured drop.
     - sign-off ``ir``

