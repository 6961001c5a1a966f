bp_search plan
==============

bp_search is the block-prediction vector search engine of the display encoder. For every 8x2 block it finds, for each of its four 2x2 partitions, the cheapest of 128 horizontal positions in the two reconstructed lines of the block row above, and then decides for each pair of partitions whether two separate vectors or one shared vector are cheaper. It is one flat ASAP7 hard macro on ``clk_core`` at 1.35 GHz, with its register file on the fabric clock ``hclk``. From release 1.4 the same layout is also signed off as a 1.45 GHz speed grade (Speed grades, below). The ports and registers are specified in doc/interface.rst.

Function
--------

A block is 16 pixels ``{Y, Co, Cg}``, line 0 columns 0 to 7 and then line 1. Partition p covers columns 2p and 2p+1 of both lines. For the block at pixel column X of block row r, vector v (0 to 127) places the 2x2 reference of partition p at columns ``X + 2p + v - 64`` and one to the right, in lines 0 and 1 of block row r - 1. A reference pixel outside columns 0 to ``8 * LINE_BLOCKS - 1``, and every reference pixel while r is 0, is the constant pixel {1024, 1024, 1024}.

The signaled length of vector v comes from the signed offset ``d = v - 64``, mapped to ``k = 2d - 1`` for d > 0 and ``k = -2d`` otherwise: ``bits(v) = 2 * floor(log2(k + 1)) + 1``, from 1 (v = 64) to 15 (v = 0). Lambda is ``LAMBDA[QP]``.

.. list-table::
   :header-rows: 1

   * - cost
     - formula
     - largest value
   * - partition p, vector v
     - ``SAD_p(v) + lambda * bits(v)``, SAD over 12 components
     - 12 * 2047 + 255 * 15 = 28,389
   * - shared vector v of pair (a, b)
     - ``SAD_a(v) + SAD_b(v) + lambda * bits(v)``
     - 53,208 with the merge flag
   * - separate choice of the pair
     - ``cost_a + cost_b``
     - 57,033 with the merge flag

Six running bests (P0 to P3, shared 01, shared 23) each keep the lowest cost over the 128 vectors, ties to the lower v. The merge of each pair then compares ``cost_a + cost_b + lambda`` (separate, bits ``bits(va) + bits(vb) + 1``) against ``cost_shared + lambda`` (shared, bits ``bits(v) + 1``) and picks the lower, ties to shared. All figures fit 16 unsigned bits, and nothing is rounded or saturated.

Throughput and latency
----------------------

With L = LANES, a block takes ``128 / L`` candidate cycles: in cycle c, lane j evaluates ``v = L * c + j`` for all four partitions at once and forms the six costs. At L = 8 that is 16 cycles a block, one pixel a cycle, which covers a 4K panel at 120 Hz. The engine never stalls inside a block. A block's search starts only when all its pixels are in, the window groups it reads are written back, and the decision buffer has room for its two beats, so back pressure on ``dec_ready`` stops ``pix_ready`` at a block boundary.

Two 16-pixel fill buffers take the input, and a third copy, the current-block register on the broadcast spine, is loaded from the full fill buffer when candidate cycle 0 reaches the lanes. Two buffers alone are one cycle short at L = 8, because block b+2 would start to overwrite block b's buffer while the lanes still read its last candidates.

The latency limit is ``128 / L + 16`` cycles from the edge that accepts a block's last pixel to its second decision beat, 32 at L = 8. We split it as follows (cycle 0 is the accepting edge):

.. list-table::
   :header-rows: 1

   * - step
     - cycles at L = 8
     - budget
   * - sequencer, window read and tap select, to ``cand_first`` at the lanes
     - 4
     - 4
   * - candidate cycles 0 to 15
     - 15
     - ``128 / L - 1``
   * - lanes (3 stages), candidate trees (2), running best, merge, beat 0, beat 1
     - 9
     - 12
   * - total
     - 28
     - 32

The total is the workload run's worst latency. The spare cycles are the margin for a stage that timing closure may still need. At L = 4 the candidate trees lose a stage and the total is 43 of 48. At L = 4 the input is also paced: ``pix_ready`` for block b+1 rises no earlier than ``128 / L - 16`` cycles after block b's search starts, so a block that arrives early does not wait 16 cycles for the lanes.

Memories and the reference window
---------------------------------

The line buffer is 16 fakeram7_256x34 macros (8.93 x 42 um each). Pixel x of line l lives in SRAM ``8l + (x mod 8)`` at address ``x / 8``, as 33 bits plus even parity, so 256 words hold a line of 2,048 pixels. The SRAMs always hold the latest written row for every column. A column of row r-1 is read into the window before the write-back of row r reaches it, so one row of storage is enough.

The window holds 17 groups, each 8 columns of both lines (8,976 data bits). For the block at column X it holds columns ``X - 64`` to ``X + 71``. It is a ring of 17 group slots: a write pointer names the slot of the oldest group, and each window write puts the new group into that slot and moves the pointer on, so logical group g lies in slot ``(pointer + g) mod 17``. Every block starts with one write, the block shift, which takes the new group from one read of all 16 SRAMs (the constant pixel where nothing was read). Each slot of each column slice has its own clock gate, open only in the cycle that writes it, so a block clocks 528 window flip-flops rather than all 8,976. Because the macro's output is unknown in any cycle after one without a read, the read is issued only once the boundary is certain. Every slot holds its pixels inverted, since the kit's flip-flops have only an inverted output, which then feeds the tap select directly. Release 1.2 and earlier shifted all 17 groups at every write (runs/power_1_3.rst).

At L = 8, candidate cycle c takes logical groups c and c+1 (the 15 tap columns of that cycle) into 990 tap registers. At L = 4 it takes 11 columns from groups ``c / 2`` and ``c / 2 + 1`` at a column offset of 0 or 4. The tap select follows a read position, one-hot over the ``136 / L`` positions of L columns each (17 at L = 8): the block shift loads it from the pointer as it stands after the write, and it steps one position in every candidate cycle, so tap t reads ring column ``(L * r + t) mod 136`` at position r. Eight copies of the select drive the tap columns, and row 0 clears the copies but not the position. For example, with the pointer at slot 5 after a block shift at L = 8, cycle 0 reads slots 5 and 6 and cycle 15 reads slots 3 and 4, the last of which the block shift has just written. Invalid groups, and every group in row 0 of a frame (from the row count, not from the valid bits), are replaced by the constant pixel. The tap registers and the current-block register feed every lane, so each reference pixel fans out across the whole lane array.

Row change. The last block of a row refills the window for the next row without a bubble. It writes at its block shift and at 15 of its cycle ends at L = 8 (at the end of every odd cycle at L = 4). Each write moves the pointer on by one group, and the read position steps with it, so the taps stay on the block's logical groups 0 and 1. At L = 4 the writes must fall at odd cycle ends, because a write at an even one would replace a slot whose upper columns the next cycle still reads. Its old group 16 lies beyond the line end, so it becomes the invalid group 0 of the next row's first block. Seven invalid groups follow it in, then groups 0 to 8 of the row being written back. That block starts only when blocks 0 to 7 of its own row are written back, and group 8 is checked at the row boundary, so every wait on the write-back falls at a block boundary. A frame end takes in only invalid groups.

Write-back. A write-back beat writes one SRAM, a window read takes all 16, and a block needs 16 writes and one read (nine at a row end). Each SRAM has its own pending-write register, and every SRAM that is not being read writes its pending beat in the same cycle. Consecutive beats go to different SRAMs, so the backlog after the nine row-end reads stays at about ten beats and no beat is ever lost. The write-back carries no position: a queue of the decisions that have left gives each 16-beat block its place. Successive decisions either continue along the row or restart at column 0 (a new row or frame), so each queue entry holds only that restart bit, and 256 entries cost 256 flip-flops.

Deadline. The window reads group g of row r for the block g - 8 of row r+1, and the last block of row r needs groups 0 to 8 of row r itself. Counting from a block's decision, the time to the first of these reads is ``16 * LINE_BLOCKS`` cycles less the eight blocks by which the window leads the search (128 cycles) and the decision latency and refill lead (42 cycles). That gives the write-back deadline of ``16 * LINE_BLOCKS - 170`` cycles, 86 cycles at 16 blocks a row.

Clocks, resets and crossings
----------------------------

Every flip-flop is a scan flip-flop, and ASAP7 has no scan flip-flop with an asynchronous reset, so both domains reset synchronously and each clock must run during its reset. ``hresetn`` is the fabric domain's synchronous reset directly, so the first AHB transfer after its release is served. ``rst_core_n`` reaches the core through a two-stage register pipeline, and its raw level also gates ``pix_ready`` and ``dec_valid`` so that no port offers or takes a transfer while the pin is low. That gate is a path from an asynchronous input, bounded by a maximum-delay constraint. A decision beat that the core retires in the two cycles before its reset arrives is lost with the rest of the core's state, which the reset clears anyway.

The configuration crosses by a four-phase request and acknowledge, carrying the whole image (154 bits). The fabric-side image register has no reset and is loaded one cycle before the request rises, so an ``hresetn`` edge near the clock cannot tear the image. Its synchronizers have no reset either: after ``hresetn`` the fabric side must not mistake a stale acknowledge or ready level for a new one and resend reset values to a running core. So ``hresetn``'s minimum has a term in each clock: 4 ``hclk`` cycles flush the synchronizers, and 4 ``clk_core`` cycles let the core answer and drop a request that the reset abandons before the fabric side runs again. The core takes any request that it sees high while its acknowledge is low, including one that is already high when its reset ends, so a core reset during a transfer cannot hang the crossing. Status comes back through two-stage synchronizers, and the block count in Gray code, held on the fabric side while the core is not ready.

The window, the fill buffers, the current-block register, the lane pipeline, the position queue, the core side of the configuration image and every SRAM are clock gated through ``clk_gate``, whose test enable is ``scan_en``. The gates in front of registers with a reset are open during reset, so those registers are cleared. The SRAM, queue and image gates are not, since nothing behind them has a reset: each SRAM's gate is enabled exactly when the SRAM is read or written (``ce``), a queue group's gate by a push into its 32 entries, and the image gate by the crossing's capture. The SRAM gates save most of the block's power, because the SRAM's clock pin draws its full energy on every edge whatever ``ce`` holds.

Line-buffer control details
---------------------------

These rules were settled while the line-buffer controller and sequencer were built, and the testbench holds them at the ports.

- Position queue. Successive decisions either continue along the row (column + 1) or restart at column 0, so each of the 256 entries holds only a restart bit, and the reader rebuilds the column. Searches wait while 256 blocks are between their search start and the end of their write-back, so the queue never overflows; a neighbour that never writes back stalls the input after 256 blocks at the latest, and in a frame of more than one row at the last block of its first row. A first beat that arrives in the same cycle as its decision's transfer finds no entry and is dropped; a beat in the cycle after is taken.
- Scoreboard. One count of blocks started and not yet written into the SRAMs (a block counts as written once its last beat reaches SRAM 15). A block that reads the row above starts only when that count is at most ``LINE_BLOCKS - 9``. This stays exact across ENABLE changes and geometry changes.
- Reads. Each window read is issued exactly two cycles before the window write that takes it, never ahead of a boundary that is not yet certain, so a repeated read is never needed. Row 0 issues no reads and never waits on the write-back, and the write-back of a frame's last row is never read.
- Parity. The stored word is the pixel in bits 32:0 and its parity in bit 33. Errors from the row-end reads go to the next started block if it is column 0 of row 1 or later, and are lost for an abandoned frame. The block's ``parity_err`` settles one cycle after ``cand_first``.
- Frame start. A frame starts with the first block taken after reset or after ENABLE was seen clear, or with the block after a frame end. LINE_BLOCKS and FRAME_ROWS are read at the frame's first search start, and QP and lambda when the block's first candidate cycle is loaded, three cycles after its search start. When LINE_BLOCKS falls between frames (200 to 16, say), the old frame's write-back still arrives in order, so the deadline of the new frame's first rows counts with the new, shorter LINE_BLOCKS.
- Pacing at LANES = 4. ``pix_ready`` rises 15 cycles after the search start edge, so the next block's first pixel is taken ``128 / L - 16`` cycles after its predecessor's search start.

Decision buffer. ``dec_out`` holds three blocks at L = 8 (two at L = 4). A block holds its room from ``blk_start`` until its second beat leaves; with a start allowed up to 20 cycles ahead of its first candidate cycle and starts every ``128 / L`` cycles, three blocks are in flight at most. The head beat sits in flip-flops that drive ``dec_data`` directly, and ``dec_ready`` reaches only clock-gate enables and control flip-flops.

Search pipeline. The lanes take three stages: the absolute differences summed per pixel column of both lines (eight 14-bit column sums, at most 6 x 2,047 = 12,282), the four partition SADs (two column sums each, 15 bits) with ``lambda * bits(v)``, and the six costs. ``lambda`` follows its candidate into the second stage in one register that all lanes share, since the next block's information can arrive while that stage still holds the last candidate. Release 1.2 and earlier registered 16 per-pixel sums of 13 bits in the first stage, which cost 864 more flip-flops (runs/power_1_3.rst). Each absolute difference enters the adder as a one's-complement term and a carry, which saves a second carry chain. The candidate trees take two compare-select levels a stage (two stages at L = 8, one at L = 4), ties to the lower lane. The running best is one 16-bit compare and a 23-bit select in its own module. The merge compares ``cost_a + cost_b`` with the shared cost, since the flag bit's lambda is on both sides, and writes both beats into the decision buffer in the cycle in which the running bests hold the block's result.

Floorplan and clocking
----------------------

Data flows from west to east, and the floorplan follows it. The outline was sized once from the first synthesis with scan flip-flops and is fixed at RTL freeze.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - standard cells with scan flip-flops (first synthesis, LANES = 8)
     - 13,394.8 um2
   * - 16 SRAMs, 8.93 x 42 um each
     - 6,001.0 um2
   * - core at 63% utilization
     - 30,787 um2
   * - core (513 rows of 4,116 sites)
     - 222.264 x 138.51 um
   * - die, with 0.54 um between core and die
     - 223.344 x 139.59 um, aspect 1.600

The die height H solves ``(1.6 H - 1.08)(H - 1.08) = 30,787``, which gives H = 139.6 um before rounding to whole rows (0.27 um) and sites (0.054 um). The first estimate of about 214 x 134 um left out about 1,260 um2 of scan flip-flop area.

SRAM row. The 16 SRAMs stand in one row along the north edge, ordered by column slice ``s = x mod 8`` from west to east. Slice s keeps SRAM s (line 0) on the left in R180 and SRAM 8 + s (line 1) on the right in MX, so the two pin edges face one 6 um channel, and pairs stand back to back. The flip puts the clock, enable, write-enable and address pins at the bottom of each macro, 2.6 um from the first row of logic including the 2 um halo. In R0 the clock pin would lie 43 um from the window band and fail the 60 ps clock-pin slew. The row is 8 x (2 x 8.93 + 6) = 190.9 um long and centred, which leaves about 15.7 um at each end. The read data leaves the macros 25 to 42 um up the pin edge, which the read path can afford.

Below the SRAMs lie the window band (window slice s under SRAM pair s), then the lane array with the broadcast spine of 990 tap bits and 528 current-block bits spread over it rather than packed into one band. The cost trees, running bests, pair merge and decision buffer stand at the east end beside the ``dec_*`` pins. The register file and crossings sit in the south-east corner with the AHB pins beside them, for the reason given under Placement below.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - count
   * - west
     - ``pix_*``, ``rec_*`` (M4)
     - 69
   * - east
     - ``dec_*`` (M4)
     - 66
   * - south
     - ``ahb_*``, ``scan_*``, ``rst_core_n``, ``hresetn``, ``hclk`` (M5), ``clk_core`` at the middle
     - 123

Power grid. M1 and M2 carry the rails. Straps run on M5 (0.12 um every 5.4 um), M6 (0.288 um every 5.4 um), M7 (0.544 um every 10.8 um), M8 (1.6 um every 10.8 um) and M9 (1.6 um every 21.6 um). M8 and M9 carry only power, and the M9 straps are the block's supply pins. The SRAMs' M4 supply stripes are strapped on M5 every 2.16 um. Via arrays between M6 and M7 and between M8 and M9 use a wider cut pitch (0.078 and 0.114 um), because the default arrays break the via spacing rules. Signals route on M2 to M7, clocks on M4 to M7. The static drop limit is 3% of the rail at TT (21 mV at 0.7 V), with each SRAM counted at 2 mW, an estimate because the SRAM has a typical view only.

Clock tree. The ``clk_core`` tree rises from the middle of the south edge and is built over the flip-flops and clock gates, with clock wires estimated on M5 and the skew bounded in the builder. The leaf buffers, about four in five of the tree's cells, are LVT, and the levels above them are SLVT: LVT buffers draw about a fifth less internal power, but an all-LVT tree left up to 63 ps of slew at the inputs of the leaf buffers. Every gated net gets its own root buffer, a BUFx16f. Each SRAM is clocked through its own gate, which is placed just below the SRAM's clock pin before the tree is built, and the builder balances the gate's net like any other gated net, so the SRAM clock pins fall inside the flip-flops' spread of arrivals (the clock stage stops if one does not, or if its slew passes 45 ps). The gate drives its SRAM pin directly, while registers sit one or two buffers further down their gated nets, so from release 1.4 a BUFx12f between each gate and its pin brings the SRAM pins toward the registers' mean (in release 1.3 they arrived at about 200 ps against up to 256 ps at SS, which made most of its 55.1 ps of skew). The lanes' first-stage gates are clocked through one BUFx6f each, so the column sums, the block's deepest logic, capture later and need less repair. Stage 1 after them has room for it. Before release 1.2 the SRAM pins hung directly on the register tree through buffers tapped by arrival (runs/clock_sram_balance.rst), because the builder gave bare SRAM pins a macro tree of their own. The caps are 380 ps of insertion and 60 ps of skew over every flip-flop and SRAM clock pin, and 60 ps of slew at every pin of the tree, at every corner and mode. The tree aims at 50 ps of slew at every pin, 10 ps under that limit: once it is built, a tree buffer whose loads see more than 50 ps at the placement's wire estimate is sized up one step, at most three times, and the own clock check measures the routed figure. A rule of at most 45 um between tree cells met the aim too but cost 1.4 mW (runs/eco_base_1_5.rst). Clock gates are placed at their loads. The placer leaves clock nets out, so it puts a gate beside the logic of its enable, and the tree builder then moves it to its registers and leaves the enable wire behind; in release 1.5 that left the enable of SRAM slot 0's write gate 250 um long and 268 ps late. From release 1.7, once the timing-driven placement is done, every gate moves to the centre of its registers (an SRAM gate just below its SRAM's clock pin) and stays fixed while the placer places the rest again around it. The placement repairs setup 25 ps above the clock, about what the tree then costs the lanes' paths, and the repair behind the tree and on global routes changes the cells of failing paths alone, a few at a time. The DC clock gates are barred: they need 75 to 95 ps of enable setup at SS against 44 to 55 ps for the plain ones. Hold is repaired behind the tree to 6 ps, the post-route ECO's margin. Flip-flops are never SLVT (they are about a fifth of the cells). After routing, a leakage recovery stage moves every other cell from SLVT to LVT where setup at SS keeps 10 ps and hold at FF keeps 6 ps, and checks scan shift at both corners, so SLVT is left to the clock tree's upper levels, the SRAM gates and the tightest paths.

Scan chains. Every flip-flop is swapped for its scan twin after the floorplan. For the placer the flip-flops are chained by location after a first global placement, as in release 1.4, so the scan nets only tie neighbours together. Once the timing-driven placement is done, the chains are made anew by clock gate: chain 0 holds the 398 ``hclk`` flip-flops, and the ``clk_core`` gates are put in one sequence, nearest first from the south-west corner, which is cut into chains 1 to 15 of 1,079 or 1,080 flip-flops. So no chain mixes clocks, each gate's flip-flops follow each other within a chain, and at most one gate is split between two chains. Within a chain the next gate is the one with a flip-flop nearest to where the chain has got to, and inside a gate the order runs nearest first and is then shortened by reversing stretches of it. From release 1.7 a chain grows from its scan input and from its scan output in turn, so it ends near its output pin, whose functional path has a 300 ps budget. A step of at most 40 um from one gate's flip-flops to the next goes through a lockup latch (DLLx1, open while its clock is low), which is placed behind the tree beside the launching flip-flop, on that flip-flop's own gated net. Two flip-flops behind different gates part early in the tree, and the 5% timing derate on the unshared part of their clock paths made such a step need hold repair unless its capture clock came about 8 ps early (release 1.4 put 7,937 hold buffers on those steps). Through the latch the bit is held for half a cycle. A longer step holds by its own wire, and through a latch it would have only half a cycle in the functional mode, where the scan inputs are still timed. Steps within one gate part at most a leaf buffer apart and need almost no repair. No chain ends on a synchronizer's first stage, nor on the first stage of the core reset pipeline. ``scan_en`` gets a buffer tree and is the test enable of every clock gate. ASAP7's scan flip-flop has only an inverted output, so a chain may invert. The chain list, every flip-flop in order with its gate, is written with the hand-off views.

Spare cells. For a later fix in metal alone, spare groups stand on a grid over the standard-cell area: 14 by 6 groups 15.9 x 15.8 um apart below the SRAM row, and three in each of the two areas beside the row's ends, so every standard cell lies within 20 um (Manhattan) of a group's centre. A group holds two NAND2x1, two NOR2x1, two INVx2, two BUFx2, one XOR2x2, one AOI22x1, one OAI22x1, one AO22x1 and two SDFHx1 (the registers' own type), in one row next to its own TIEHIx1 and TIELOx1. The NAND and and-or inputs are tied high and the rest low, and every output is open. The spare flip-flops' clock, scan enable, scan and data inputs are tied low, so they draw no clock power, and they join no chain, since a chain needs a live clock. The groups are made, fixed and marked dont_touch before global placement, so no later stage moves, sizes or removes them, and they take 181 um2, about 1.2% of the cells. The spare list (name, cell, place, orientation, group) is written from the final layout with the hand-off views and committed as views/bp_search_spares.csv. How a change uses them is in the integration notes.

Placement. The placer follows the plan in the north, the middle and the east, with one region to guide it. Every register, clock gate and SRAM takes its unit from its RTL name, and every other gate takes the unit of the registers that capture its result, by majority of its loads. The table gives the box that holds 90% of each unit's cells in release 1.5's layout (eb15-12b), in um from the south-west corner of the die. ``make images`` draws the figure and writes runs/unit_placement.rst, which also holds the full boxes, the wire and power of each unit and the window slices and lanes one by one.

.. figure:: layout_units.png
   :width: 100%

   Cells of release 1.5's layout by unit, the spare groups in black.

.. list-table::
   :header-rows: 1

   * - unit
     - plan
     - release 1.5, x and y (um)
     - as built
   * - SRAMs
     - one row along the north edge
     - 16.3 to 207.1, 97.1 to 139.1
     - as planned
   * - line-buffer control
     - under the SRAMs
     - 5.8 to 211.0, 89.6 to 136.6
     - under the SRAMs and beside both ends of their row, each SRAM's gate and pending-write register just below it
   * - window band
     - under the SRAMs, slice s under pair s
     - 2.7 to 219.3, 25.9 to 115.6
     - a band under the SRAM row and a column down each side of the lanes
   * - broadcast spine
     - spread over the lane array
     - 23.2 to 160.7, 5.7 to 77.5
     - as planned
   * - SAD lanes
     - below the window band
     - 23.7 to 176.6, 3.0 to 73.2
     - as planned, with the eight lanes mixed rather than side by side
   * - pixel input buffer
     - west end, beside the ``pix_*`` pins
     - 23.2 to 150.4, 1.6 to 72.4
     - spread over the lane array beside the current-block register
   * - cost trees
     - along the bottom of the lanes
     - 162.2 to 190.5, 3.0 to 45.1
     - at the east end of the lanes, beside the running bests
   * - running best and pair merge
     - east end, beside the ``dec_*`` pins
     - 189.5 to 202.9, 4.3 to 36.2
     - as planned
   * - decision output
     - east end, beside the ``dec_*`` pins
     - 195.3 to 222.5, 2.4 to 38.1
     - as planned
   * - position queue
     - in the line-buffer controller
     - 196.9 to 219.7, 40.0 to 58.9
     - at the east edge beside ``dec_ready``, in its region
   * - sequencer
     - not placed
     - 201.7 to 215.7, 11.6 to 39.4
     - south-east, beside the decision output
   * - register file and crossings
     - south-west, near the AHB pins
     - 204.7 to 222.5, 0.8 to 30.2
     - south-east corner, with the AHB pins beside it on the south edge

Position queue. Its 256 restart bits are written when a decision beat leaves, so ``dec_ready`` reaches every write enable of the queue. Left to itself the placer put the queue beside the rest of the line-buffer controller in the north-west corner, 330 um of wire from ``dec_ready``, and behind the clock tree that path missed setup (runs/tree_stage_timing.rst). A region of 44.8 x 12 um at the east edge (``place_regions`` in the settings) now holds the queue's registers, and ``dec_ready`` reaches the queue with +87 ps. The queue's other side is read from registers only, so the move costs no timing there. The placer keeps every other cell out of a region, which is why the box is only about twice the queue's 204 um2.

Register file. The plan put it in the south-west. Once the search back end moved east, the placer put the register file and crossings in the south-east corner, where their core-side half (the configuration image and the block count) meets the sequencer and the decision output, and the AHB pins follow it on the south edge (15.5 um of wire on average). Pinning the AHB pins to the west half of the edge did not move the register file and only lengthened the AHB wires, and the AHB paths have over 1 ns of slack, so we changed the plan rather than the layout.

Window and pixel buffer. The window storage wraps the lane array, because its tap select registers are spread over the lanes. The fill buffers stand beside the current-block register that they load, spread over the lanes rather than at the west end, so each ``pix_data`` bit fans out across the array (424 um of wire on average in release 1.2). Both departures cost wire, not timing, and the floorplans that put them where the plan meant them to be drew more power, not less (runs/floorplan_power.rst), so they stay.

The broadcast spine carries 203 mm of the layout's 709 mm of signal wire, and its paths into the lanes are the tightest of the block. Each lane's column logic stands beside the tap column that feeds it, so the lanes themselves are spread over the whole width (runs/power_1_3.rst). The running-best loop has +52.4 ps at 689.7 ps after the ECO stage.

We judged the window's placement again with the ring at 689.7 ps. The window band keeps release 1.3's shape, and its paths (SRAM reads into the slots, slot and read-position paths into the tap registers) are not among the classes that bind at 1.45 GHz (runs/speed_1_4.rst), so no region was added for it.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - margin
   * - cells at the first synthesis, LANES = 8 (LANES = 4)
     - 80,843 (61,036)
     - LANES = 8 is within 1% of 80,000
   * - flip-flops
     - 16,587 (release 1.3; 17,401 in release 1.2)
     -
   * - clock period and setup budget
     - 740.7 ps (689.7 ps at 1.45 GHz), less 22 ps uncertainty and 5% derate
     - about 684 ps (636 ps) of path a stage at SS
   * - running-best loop, release 1.4 after the ECO stage
     - +62.2 ps slack at 689.7 ps
     - one cycle, never split
   * - decision latency at LANES = 8
     - 28 cycles (testbench, sustained run)
     - 4 cycles against 32
   * - write-back deadline at 16 blocks a row
     - 86 cycles
     - full throughput held to 4 cycles past it in unit tests
   * - position queue
     - 256 blocks
     - the longest line
   * - decision buffer
     - 3 blocks
     - blocks in flight at most

RTL freeze
----------

The RTL was first frozen at commit d0c011b, after the first full pass through scan, clock tree, routing, GDS and sign-off. The outline is fixed with it: die 223.344 x 139.59 um (31,176.6 um2), core 222.264 x 138.51 um (30,785.8 um2), aspect 1.600, and 63.00% starting utilization of the core counting standard cells and SRAMs. The locked limits hold the outline as a goal on the die area, 31,170 to 31,180 um2. Release 1.1 changed the register file by an ECO, and release 1.2 took that change into rtl/. Release 1.2's RTL freeze is commit ccc9383, which added the SRAM clock gates and the gates on the position queue and the configuration image (doc/change_1_2.rst). Release 1.3's RTL freeze is commit d806990, which made the window a ring of group slots and moved the lanes' first register stage to the column sums (doc/change_1_3.rst). Release 1.4's RTL freeze is commit b19a060, which opens the fill-buffer clock gates on ``pix_ready`` alone so that ``pix_valid`` reaches no gate enable (doc/change_1_4.rst). Release 1.5 keeps that RTL and changes the layout alone (doc/change_1_5.rst). Release 1.6's RTL freeze is commit 54994b9: eco/id_register.patch on rtl/ adds the read-only ID register at 0x028, asked for so that the encoder's driver can tell silicon revisions apart (doc/change_1_6.rst). rtl/ stays release 1.5's, because release 1.6 is made in metal on release 1.5's layout. Release 1.7's RTL freeze is commit 8a02a67, asked for by the release 1.7 request: it takes release 1.6's ID register into rtl/ with BASE_RELEASE 0x17 and METAL_REVISION 0x00, each revision bit from its own tie cell through its own buffer (rtl/id_straps.sv), and leaves every other module as it was. A later RTL change needs a reason from a report, a review finding or a failing test.

Speed grades
------------

Release 1.4 signs one layout off at two clocks. The 1.35 GHz grade is the specification's (740.7 ps), and the 1.45 GHz grade runs ``clk_core`` at 689.7 ps with every other limit in ps unchanged: uncertainty, OCV, ``hclk``, scan shift, the port budgets, the clock tree's caps, the SLVT share, IR drop, the layers, the outline and the pins. The cycle counts are the same at both: 16 cycles a block, at most 32 cycles of latency, the running best in one cycle. The functional constraints read the period from ``CORE_PERIOD``, the flow implements the layout at 689.7 ps, and each grade has its sign-off configuration (signoff/bp_search.toml, signoff/bp_search_fast.toml).

.. list-table::
   :header-rows: 1

   * - figure
     - 1.35 GHz
     - 1.45 GHz
   * - ``clk_core`` period
     - 740.7 ps
     - 689.7 ps
   * - path a stage at SS (period less 22 ps, then 5% derate)
     - about 684 ps
     - about 636 ps
   * - pixel input after its 300 ps budget, write-back after 370 ps, decision port after 335 ps
     - 440.7, 370.7, 405.7 ps
     - 389.7, 319.7, 354.7 ps
   * - crossing and core-reset bounds (one core period)
     - 740.7 ps
     - 689.7 ps
   * - power outside the SRAMs at TT, goal
     - 48.21 mW
     - 51.78 mW (48.21 x 1.45 / 1.35)
   * - total power at TT, goal
     - 100 mW
     - 100 mW

The second goal keeps the energy a cycle outside the SRAMs. Leakage does not scale with the clock, so the 1.35 GHz goal is the harder of the two on one layout. The write-back deadline and the reset lengths count in cycles, so they hold at both grades (11 ns of core reset at 1.45 GHz, doc/interface.rst).

Internal interfaces
-------------------

This section fixes the boundaries between the units so that they can be built and tested apart. All signals are in ``clk_core`` unless named otherwise. ``core_rst_n`` is the core's synchronous reset, active low, from the two-stage reset pipeline on ``rst_core_n``. Types and widths are in ``bp_search_pkg``.

Candidate bus, from the window and pixel buffer to the search pipeline. Every signal is a register output.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``cand_valid``
     - 1
     - a candidate cycle is at the lanes
   * - ``cand_first``, ``cand_last``
     - 1
     - candidate cycle c is 0, or ``128 / LANES - 1``
   * - ``cand_base``
     - 7
     - vector of lane 0, ``LANES * c``
   * - ``tap_pix``
     - ``2 * TAPS * 33``
     - tap t of line l at element ``l * TAPS + t`` (bits ``[(l*TAPS+t)*33 +: 33]``): the reference pixel at window offset ``LANES * c + t``, that is column ``X - 64 + LANES * c + t``, already replaced by the constant pixel where required
   * - ``cur_pix``
     - ``16 * 33``
     - the block's pixels, line l column x at element ``l * 8 + x``, stable through the block's candidate cycles
   * - ``cand_info``
     - ``blk_info_t``
     - the block's QP, lambda, column, row, frame_odd, row_end, frame_end and parity_err; stable from ``cand_first`` through ``cand_last``, and read by the search pipeline at ``cand_last``

Lane j of candidate cycle c evaluates ``v = LANES * c + j``, and partition p of that lane compares ``cur_pix[l*8 + 2p + dx]`` with ``tap_pix[l*TAPS + 2p + j + dx]`` for l and dx in 0 and 1.

Search pipeline (``search_pipe``: the lanes, candidate trees, running bests, merges and the decision buffer):

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - meaning
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - core clock, ``core_rst_n``, scan enable (clock gate test enable)
   * - candidate bus
     - in
     - as above
   * - ``blk_start``
     - in
     - one-cycle pulse when the sequencer commits a block's search; the pipeline reserves room for its two beats
   * - ``dec_room``
     - out
     - room for one more block can be reserved; a search starts only in a cycle with ``dec_room`` high, and ``dec_room`` falls in the cycle after the ``blk_start`` that takes the last room
   * - ``dec_valid``, ``dec_data``
     - out
     - the decision port before the reset gate
   * - ``dec_ready``
     - in
     - the decision port's ready
   * - ``dec_left``
     - out
     - one-cycle pulse when a block's second beat transfers; ``dec_data`` of that beat is valid in the same cycle

Latency budget. Counting the edge that accepts a block's last pixel as cycle 0, ``cand_valid`` and ``cand_first`` of that block are at the lanes in cycle 4 at the latest (the sequencer, window and pixel buffer), so ``cand_last`` is in cycle ``4 + 128 / LANES - 1``. The search pipeline offers the second beat at most 12 cycles after ``cand_last``. At LANES = 8 that is cycle 31, against 32 allowed.

Register file (``ahb_regs``, with ``cfg_cdc`` and the status synchronizers inside it):

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - meaning
   * - ``hclk``, ``hresetn``, ``ahb_*``
     - in and out
     - the AHB-Lite port
   * - ``clk_core``, ``core_rst_n``
     - in
     - core clock and reset, for the core side of the crossing
   * - ``core_cfg``
     - out, ``cfg_t``
     - the configuration the core holds, in ``clk_core``; raw field values (the sequencer applies the limits of LINE_BLOCKS and FRAME_ROWS)
   * - ``core_cfg_valid``
     - out
     - the core has received an image since its reset
   * - ``core_wb_drop``, ``core_parity_err``
     - in
     - sticky status levels from the line-buffer controller
   * - ``core_blk_done``
     - in
     - one-cycle pulse for each decided block (``dec_left``)

Wrappers: ``clk_gate (clk, enable, test_enable, gated_clk)`` holds the ICG cell, ``sync_2ff (clk, rst_n, d, q)`` the two-stage synchronizer, and ``lb_sram (clk, ce, we, addr, wdata, rdata)`` one fakeram7_256x34.

Reference model and test cases
------------------------------

The reference model (``model/bp_model.py``) computes every decision beat of a run from the configuration, the pixel stream and the write-back stream, bit-exactly and without any notion of time. We treat the line buffer as holding exactly the previous block row of the current frame: the reference of a block in row r > 0 is the write-back of row r - 1 of the same frame, and row 0 and every column outside 0 to ``8 * LINE_BLOCKS - 1`` read the constant pixel. The RTL reaches the same result whatever the write-back timing, because a late write-back makes the search wait. The register limits are applied as in doc/interface.rst (LINE_BLOCKS 16 to 256, FRAME_ROWS 0 taken as 1), and frame_odd counts frames from 0 at each restart.

The model is a plain Python 3.11 module with no packages beyond the standard library. Its main entries are:

.. list-table::
   :header-rows: 1

   * - function
     - result
   * - ``run(frames, qps, pixels, recs, parities)``
     - the list of 64-bit decision beats, two a block, pair 0 first. ``frames`` is a list of ``Frame(line_blocks, frame_rows, lambda_words, nblocks, restart)``, the other arguments are flat lists in block order (pixels and write-back 16 a block as 33-bit words)
   * - ``search(current, window, lam)``
     - the running bests of one block (four partitions and two shared vectors) and its two pair choices, with the SAD of every candidate
   * - ``bits(v)``, ``pack_beat(...)``, ``unpack_beat(word)``
     - the vector length and the beat layout of doc/interface.rst
   * - ``load_case(folder)``, ``run_case(case)``
     - read a case folder and run it

From the command line, ``python3 model/bp_model.py tests/cases/NAME`` reruns a case and compares the result with its ``dec.hex``, ``--show N`` prints the first N beats field by field, and ``--decode WORD...`` decodes beats given in hex. ``python3 -m pytest model`` runs the unit tests, and ``python3 model/gen_cases.py`` writes every case again (the output is identical from run to run, because the seeds are fixed).

Case format
~~~~~~~~~~~

A case is a folder ``tests/cases/NAME`` of ``$readmemh`` files: one hex value a line, no prefix, and lines starting with ``//`` are comments. Every file begins with a comment that says it is generated. A case holds at most 4,096 blocks.

.. list-table::
   :header-rows: 1

   * - file
     - width
     - contents
   * - ``frames.hex``
     - 32
     - the number of frames F, then eight words for each frame: LINE_BLOCKS and FRAME_ROWS as written to FRAME (before the limits), LAMBDA0 to LAMBDA3 as written to 0x010 to 0x01C, NBLOCKS and RESTART
   * - ``qp.hex``
     - 4
     - the QP of each block
   * - ``pix.hex``
     - 33
     - the input pixels, 16 a block in port order
   * - ``rec.hex``
     - 33
     - the write-back pixels, 16 a block in the same order
   * - ``par.hex``
     - 1
     - 1 for a block whose write-back is stored with PAR_INJECT set
   * - ``dec.hex``
     - 64
     - the expected decision beats, two a block, pair 0 first
   * - ``counts.hex``
     - 32
     - total blocks, total pixels, total beats

NBLOCKS is the number of blocks sent in the frame. It equals LINE_BLOCKS times FRAME_ROWS (after the limits) for a whole frame, and is smaller for a frame that the testbench abandons by clearing ENABLE after that many blocks. RESTART is 1 when ENABLE is cleared and set again before the frame, so frame_odd starts again at 0. It is always 1 for frame 0 and for every frame after an abandoned one.

The testbench must send the write-back of every decided block, abandoned frames included, because the position queue holds them. The QP of a block, the lambda table of its frame and the PAR_INJECT value of its write-back must be in the core when that block's search starts (or its write-back's first beat is accepted), which can need a pause in the input at that block. A parity flag appears on both beats of the block that loads the corrupted group in the next row of the same frame: block 0 for groups 0 to 8, block g - 8 for group g. A corrupted group in a frame's last row, or one whose loading block is never reached, flags nothing.

.. list-table:: Cases
   :header-rows: 1

   * - case
     - frames (LINE_BLOCKS x FRAME_ROWS)
     - blocks
     - purpose
   * - ``sustained``
     - 16 x 6, twice
     - 192
     - full-throughput run; P0 and shared vectors in 120 to 127, window ends at row edges, shared and separate choices
   * - ``long_line``
     - 256 x 3
     - 768
     - the longest line and its row changes
   * - ``frame_change``
     - 200 x 2, then 16 x 3
     - 448
     - frame size change with the old frame's write-back late
   * - ``qp_change``
     - 16 x 3, twice
     - 96
     - QP changed between consecutive blocks, 16 distinct lambdas
   * - ``parity``
     - 16 x 4, then 16 x 2
     - 96
     - injected parity on groups 0 to 8 and 9 and above, and on last rows
   * - ``restart``
     - 301 (taken as 256) x 2 abandoned after 262 blocks, 16 x 3, 16 x 2, 16 x 2, 24 x 2 abandoned after 5, 20 x 2
     - 419
     - abandoned frames, restarts after them and between whole frames
   * - ``ties``
     - six frames of 16 or 20 blocks
     - 264
     - flat content at lambda 0, 1 to 3 and 255, and the largest differences (cost 49,638)
   * - ``short``
     - 16 x 2
     - 32
     - reset and register runs
   * - ``mixed``
     - six frames, 16 to 40 blocks a row and one of 256 x 2, 1 to 4 rows, including raw values 5 and 0
     - 764
     - back pressure and gaps over varied geometry and QP, the longest line under back pressure
   * - ``tall``
     - 16 x 3, every row alike
     - 48
     - the rows of the 16 x 1,040 frame of the long_line run
   * - ``one_row``
     - 16 x 1, twelve times
     - 192
     - frames that never read the row above, with the write-back held back

Verification
------------

The testbench (``tb/bp_search_tb.sv``) is written from doc/interface.rst and this plan, without reading the RTL. It reaches the block only through its ports. It plays the model's cases from ``tests/cases`` and compares every decision beat with the model's vectors, all 64 bits. A run is chosen with ``+test`` (and ``+seed`` where it draws random timing). ``clk_core`` runs at the period given by ``+period_ns`` and ``hclk`` at 2.5 ns with a phase of its own. A passing run ends with the line ``BENCH PASS``, and any mismatch prints the two beats field by field, then ``BENCH FAIL``. ``make bench`` runs every run in the simulator, and ``make bench-run TEST=stalls SEED=1`` runs one (tools/ holds the commands).

The bench models the neighbours as the interface describes them. The pixel source holds a pixel until it is taken. The decision sink takes beats with ``dec_ready``, and the reconstruction neighbour sends each block's 16 write-back beats after its second decision beat, in decision order. Register writes go where the interface lets them take effect exactly:

- QP and lambda at a block boundary, once the block before it has started its search. Where back pressure or a late write-back can delay that search, the bench waits for that block's first beat.
- A new geometry during the frame before it, once that frame's first beat has left and before its last block is sent.
- PAR_INJECT before the first write-back beat of the block that needs it.
- ENABLE cleared and set again before every frame that the case restarts.

``make bench-lanes4`` runs all twelve runs again on a LANES = 4 build, made from a build-folder copy of the package. There the workload run gives 32 cycles a block and a worst latency of 43 cycles against 48.

Every run also checks the following: the AHB rules visible at the port, ``pix_ready`` falling only at block boundaries outside reset and ENABLE changes, decision beats held until taken, a watchdog, and at the end BLOCKS, WB_DROP, PARITY_ERR and CORE_READY. A reset run checks again from the start of the frame that it restarts.

.. list-table::
   :header-rows: 1

   * - run
     - case
     - what it checks
   * - ``workload``
     - sustained
     - Full throughput: a pixel every cycle, ``dec_ready`` high, each write-back starting two cycles after its decision. It prints ``FIGURE block_cycles``, ``FIGURE lanes`` and ``FIGURE latency_cycles`` and fails unless the mean block interval is ``128 / LANES`` and the worst latency at most ``128 / LANES + 16``. It is also the power workload.
   * - ``long_line``
     - long_line
     - Three rows of 256 blocks at full throughput, then a frame of 16 x 1,040 blocks, which sets bits 9 and 10 of the row field and takes BLOCKS past 16,384. Rows 1,024 to 1,039 carry bit 10, so 15 row changes and the frame end happen with it set. The testbench builds that frame from the tall case, whose rows all hold the same pixels and write-back. Row 0 gives the beats of case row 0, rows 1 to 1,038 those of case row 1 and the last row those of case row 2, each with its own row field. Bit 10 needs a frame of more than 1,024 rows, and at 16 blocks a row this one takes about 266,000 core cycles, which is most of the bench's time.
   * - ``frame_change``
     - frame_change
     - A frame of 200 blocks a row followed by one of 16, with every write-back 60 cycles after its decision.
   * - ``stalls``
     - mixed
     - Random gaps in the pixels, random ``dec_ready``, write-back gaps and lags past the deadline, QP changes inside frames, and geometries that the block clamps (5 blocks a row, 0 rows). The last frame has 256 blocks a row, so that blocks of every column wait in the decision buffer.
   * - ``qp_change``
     - qp_change
     - QP changed between consecutive blocks, the write landing while the block before it is still in the search pipeline, and a new lambda table at a frame change. A second pass runs ``clk_core`` at 6.1 ns, slower than ``hclk``, and writes a decoy QP just before every QP, so that the real value needs a transfer of its own. Every block must still carry its own QP.
   * - ``parity``
     - parity
     - PAR_INJECT set and cleared per write-back block, the ``parity_err`` bits, STATUS.PARITY_ERR low before the first injected block, set after the run and cleared by ENABLE.
   * - ``restart``
     - restart
     - Frames abandoned after a partial block, ENABLE cleared and set in consecutive transfers and with the crossing idle in between, and the old frame's write-back after the restart. WB_DROP must stay low.
   * - ``regs``
     - ties
     - Reset values, write and read back with a read in the next transfer, the two-cycle ERROR response for unmapped, misaligned, sub-word and read-only accesses (alone and between good transfers, with no effect), unselected, IDLE, BUSY and SEQ transfers, an address phase held by ``hready``, CFG_BUSY in the transfer after a write, CORE_READY without a write, WB_DROP from an early write-back and its clearing, and writes that merge in the crossing. The ties case follows, with BLOCKS read during the traffic.
   * - ``reset_core``
     - short
     - ``rst_core_n`` alone for 16 cycles in mid-traffic, asserted in each core cycle of a configuration transfer and of the transfer after a core reset. ``pix_ready`` and ``dec_valid`` must be low while the pin is low, BLOCKS must hold its count, and a pixel and an AHB transfer come in the first cycle after the release. The core must get its configuration back without a write.
   * - ``reset_fabric``
     - sustained
     - ``hresetn`` alone for 4 hclk cycles in mid-traffic, which at the bench's clocks is its minimum (4 ``hclk`` and 4 ``clk_core`` cycles), in each hclk cycle of a configuration transfer. The core must keep deciding on its last configuration. Half of the rounds clear ENABLE in the first transfer after the reset, so a configuration transfer lost in the crossing shows as a frame that goes on. A write tried during the reset must be ignored, and the transfer in the first cycle after it must read the reset values.
   * - ``reset_both``
     - short
     - Both resets together, each one first, and one inside the other, with and without a transfer in flight. BLOCKS must read 0 or the held count, and no pixel may be taken until ENABLE is written again.
   * - ``deadline``
     - sustained
     - Each write-back ending exactly ``16 * LINE_BLOCKS - 170`` cycles after its decision, then three times as late. Results must be exact in both. The bench prints the worst latency for both and holds the first to the latency bound. It ends with twelve one-row frames whose write-back is held back until the last decision has left. No block reads the row above, so the input must stay at full rate with every block within the latency bound.

Sign-off takes at most twelve runs, so later scenarios follow earlier ones inside the same simulation, each plusargs entry naming them in order (design.json): ``frame_change,line_half,rows_half``, ``regs,lanes,cfg_lanes,id_regs,error_change``, ``powerup,reset_core``, ``powerup_slow,reset_fabric`` and ``deadline,line_half_enable,line_exact``. ``id_regs`` reads ID in every size and lane and writes it in every size, ``error_change`` changes the address in an ERROR's second cycle, and the two power-up scenarios start from an unknown state with the resets at exactly their minimum. ``line_half`` and ``rows_half`` start frames between two byte writes of LINE_BLOCKS and FRAME_ROWS, and ``line_exact`` puts the second byte write of LINE_BLOCKS in the last core cycle that the frame's first search start still takes and in the first one that it does not. The crossing's latency is not given in core cycles, so the bench finds that cycle by a sweep of 24 placements and fails unless the switch happens at exactly one; the sweep holds one phase of ``hclk`` against ``clk_core``. From release 1.7 every run holds ``hresetn`` at power-up for the interface's minimum, and the bench takes the expected ID from the design file's bench setting (``EXPECTED_ID``), so a wrong constant or strap in the RTL fails the ID reads.

Two planted faults in ``tests/faults`` hold bit 10 at 0, one in the sequencer's row count and one in the row field as the decision buffer packs it. Only the tall frame of ``long_line`` reaches that bit, and it fails on both (runs/row_bit10.rst).

Known gaps. One control mutant survives: with the reset term of the running-best load enable inverted, the best registers load in idle cycles instead of during reset. The running best has no reset, every block's first candidate overwrites it, and in an idle cycle the tree output still holds the last candidate, whose cost is never below the running best, so no port shows the change. Rows of 1,024 and above are tested only at 16 blocks a row, because a frame of that height at the longest line would take over 4 million core cycles. The configuration crossing's wait for the old acknowledge is reached only with ``clk_core`` slower than ``hclk``, which the second pass of ``qp_change`` covers.

Releases 1.1 and 1.2
--------------------

Release 1.1 added byte and halfword AHB transfers (doc/interface.rst, Transfer sizes and byte lanes). It was made as a functional ECO on release 1.0's final routed database, with the RTL and testbench changes kept as patches, and its ECO scripts, configuration and records stay at commit 8ce04bb, from which ``make signoff`` still builds both releases (runs/eco1_1.rst, runs/release_1_1.rst). Release 1.2 took both patches into rtl/ and tb/. Its bench is release 1.1's, and the fault of a FRAME_ROWS lane written under its neighbour's strobe is now ``tests/faults/lane_strobe.patch`` (it fails ``regs``, ``lanes`` and ``cfg_lanes``).

Release 1.2 is a new implementation of release 1.1's function for lower power, at the same clock, outline, pins and port budgets (doc/change_1_2.rst). Every SRAM is clocked only in the cycles that read or write it, the position queue and the configuration image are clocked only when written, the clock tree's leaf buffers are LVT, and a stage after routing moves cells from SLVT to LVT where timing allows (Clock tree, above). The layout is a new placement and route, not an ECO, and the pins are placed from release 1.0's abstract (views/bp_search.lef, unchanged). Power at TT on the sustained workload fell from 145.95 to 90.79 mW, 40.48 mW of it in the SRAMs (estimates, typical-only SRAM view, runs/power_1_2.rst). Placing the window storage in a band under the SRAMs and the fill buffers beside their pins cost more power than it saved, so the placer's own arrangement stays (runs/floorplan_power.rst).

Release 1.6
-----------

Release 1.6 is release 1.5's layout with an identification register added in metal alone (doc/change_1_6.rst, the review's U1 to U8 in doc/design_review.rst, runs/metal_eco_1_6.rst). ID at 0x028 reads 0x4250_1501: the block code, the release of the base layers (1.5) and the metal revision (doc/interface.rst, Release identification). Every cell of release 1.5 stays where it was, fill included, and only the routing changes.

The RTL and bench changes stand as patches in eco/, applied by make to copies in build/bp_search_id/src, which eco/design.json names. rtl/ and the flow rebuild release 1.5's final layout bit for bit (DEF hash 57d96f6c59df3123, checked by ``make base-layout``), and flow/metal_eco.tcl applies eco/id_register.tcl to it. That file moves one pin of the address check, so that a read of index 10 is legal and a write is not, cuts LAMBDA2's read select at index 10, and builds the decode, the select and the ID bits from 46 spare gates of nine groups near the register file (groups 13, 27, 12, 26, 41, 11, 40, 25 and 39).

.. image:: metal_change_1_6.png
   :width: 600

The picture shows the corner of the layout that the change touches (x 175 to 223 um, y 0 to 44 um): cells in grey, the used groups' spares in dark grey and the used ones in red, and the 87 rerouted nets in blue. The register file and its output buffers fill the lower right, and each ID bit's net runs out to its group and back.

Each bit of ID[7:0] comes from its own group's tie cell through that group's NAND2. A later metal revision changes a bit by moving that NAND2's input between the group's TIEHI and TIELO nets, and ``make metal-eco`` with eco/metal_trial.tcl shows it for 0x02 (two straps moved, four nets rerouted). The bits of ID[31:8] are fixed by the gates used, so a full-layer release sets them in the RTL.

Release 1.7
-----------

Release 1.7 remakes every layer (doc/change_1_7.rst, the review's V1 to V13 in doc/design_review.rst, runs/full_layer_baseline.rst and runs/full_layer_1_7.rst). ID at 0x028 reads 0x4250_1700, and the register's RTL is release 1.6's with the new values. The bits of METAL_REVISION come from rtl/id_straps.sv: for each bit a BUFx2 whose input is strapped to a TIELOx1 for 0 or a TIEHIx1 for 1, both ties of the bit its own. Synthesis keeps all 24 cells, although the unused tie of each bit drives nothing, and the placement marks them dont_touch, puts the tie-low just left of the buffer and the tie-high just right, locks them once legal and stops if a tie stands more than 2 um away. A metal revision of release 1.7 moves a bit's strap from one tie to the other, which reroutes two short nets on the lowest layers (eco/metal_trial.tcl gives 0x4250_1701 with M1 to M3, V1 and V2 changed).

The worst path behind release 1.5's tree, the enable of SRAM slot 0's write gate, came from the gate's place, not from its decode: the placer put the gate by the beat decode at the east edge and the tree builder moved it 250 um to its registers. With the gates at their loads (Clock tree, above) the line buffer's RTL stays release 1.6's byte for byte, so each SRAM's enable, write enable, address and data are release 1.6's cycle for cycle, with the same gating. ``make sram-decode`` binds checks of release 1.6's decode at every SRAM's pins into every RTL bench run.


Compact derivative
------------------

Release 1.8 adds a second layout of the same design for a narrower slot in the chip: release 1.7's RTL, SRAMs, pins and port budgets in 200.988 x 139.59 um, 90.0% of release 1.7's area (doc/change_1_8.rst, the review's W1 to W8 in doc/design_review.rst, runs/compact_1_8.rst). It keeps the height, so its west and east pins meet the neighbouring blocks where release 1.7's do. Its design file, designs/bp_search_compact.json, sets ``BP_SEARCH_RELEASE`` to 8'h18, so ID reads 0x4250_1800, and flow/bp_search_compact.cfg holds the settings that differ from release 1.7's, each with its reason. ``make LAYOUT=compact flow`` builds it in build/bp_search_compact.

The outline comes from the requirement alone: at release 1.7's height, 28,059 um2 allows 201.0 um, which on the site grid is 3,702 sites of 0.054 um between 0.54 um margins. The SRAM row keeps its length, 190.9 um, so everything the width loses comes out of the standard cells.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.7
     - derivative
   * - die
     - 223.344 x 139.59 um, 31,176.6 um2
     - 200.988 x 139.59 um, 28,055.9 um2
   * - core
     - 222.264 x 138.51 um, 30,785.8 um2
     - 199.908 x 138.51 um, 27,689.3 um2
   * - standard-cell rows
     - 22,206.5 um2
     - 18,891.3 um2 (none beside the SRAM row)
   * - cells and SRAMs over the core, floorplan
     - 63.2%
     - 70.4%
   * - cells over the rows, placed
     - 65.2%
     - 76.1%
   * - cells and SRAMs over the core, routed
     - 68.2%
     - 75.1%

The columns beside the SRAM row's ends shrink from 15.7 um to 4.5 um, which leaves 2.5 um beside the 2 um halo and so no rows. The window slices and line-buffer control that release 1.7 put there move under the row, and the spare grid has no groups there. Everything else keeps release 1.7's plan: the window band under the SRAM row, the lanes with the broadcast spine spread over them, the cost trees, running bests, pair merge and decision output in the east beside the ``dec_*`` pins, the register file in the south-east corner with the AHB pins, and the position queue in a 44.8 x 12 um region at the new east edge. The placement aims at 80% density (release 1.7: 70%).

Density of the first build's placement by region, in % of the rows in each region (runs/compact_1_8.rst has the bins):

.. list-table::
   :header-rows: 1

   * - region
     - x and y (um)
     - density
   * - window band and line-buffer control, under the SRAMs
     - 0 to 201, 80 to 95
     - 67 to 78%
   * - lane array and broadcast spine
     - 45 to 135, 20 to 80
     - 79 to 83%
   * - west end of the lanes and the pixel buffer
     - 0 to 45, 0 to 80
     - 68 to 79%
   * - cost trees, running bests, pair merge, decision output
     - 135 to 201, 0 to 40
     - 74 to 80%
   * - position queue region and its neighbours
     - 155 to 201, 40 to 60
     - 29 to 76%

The routed layout of the derivative holds 75.1% of its core in cells and SRAMs, about 79% of its rows, against 68.2% in release 1.7, and it routed without a violation and with 648.5 mm of signal wire (release 1.7: 729.3 mm), since every unit stands closer to the others.

Pins. West pins stay where release 1.7's abstract has them, and east pins keep their heights on the new east edge. The south pins keep release 1.7's order. The AHB group, which holds ``hclk``, ``hresetn``, ``scan_in[0]``, ``scan_out[0]`` and ``scan_out[15]`` among the AHB pins, keeps its 0.096 um spacing and its distance from the east edge, next to the register file, and the scan pins, ``clk_core``, ``scan_en`` and ``rst_core_n`` to its west close up to 0.893 of their x, two M5 tracks apart at least. ``clk_core`` lands at 99.7 um, by the middle of the new south edge.

Clock tree. The back end's ungated registers stand closer to the root in the narrower outline, and with release 1.7's 40 ps bound the tree read 55.2 ps of skew routed against the 60 ps limit. The derivative bounds the builder at 30 ps, which costs about 0.7 mW of clock power and reads 30.5 ps routed at SS. It sizes tree buffers to a 45 ps slew aim at the placement's estimate, since the routed tree reads up to 7 ps more. The BUFx24 roots under the lane gates drive leaf buffers across the lane array and still see up to 58.2 ps routed, which misses the 50 ps aim and meets the 60 ps limit.

Hold cells. The kit's hold cells (HB1xp67 to HB4xp67) are open to the hold repair behind the tree and on global routes, and barred everywhere else. They take the place of the chains of buffers in front of the SRAM inputs, which the SRAM's flat 50 ps hold time needs, and of some on the ``rec_data``, ``pix_data`` and ``dec_ready`` paths. With the same settings and without them (``VARIANT=hold_buffers``) the layout has 1,640 more cells and 158.1 um2 more area.

Leakage recovery keeps 5 ps of setup at 689.7 ps in the derivative, still above the ECO's 3 ps. With release 1.7's 10 ps its rounds from 30 ps down were undone whole, because routing hands the derivative on with about 13 ps.
