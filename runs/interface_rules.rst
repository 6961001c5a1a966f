Interface rules: the fabric reset's minimum and eleven sentences made exact
==========================================================================

A change to the interface specification, the integration notes and the plan alone, on the release 1.8 tree: no RTL, constraint, flow, testbench or layout changed. Each item below names the rule that the documents gave, what the block does, and where that was read. Nothing here was simulated in this change; the figures of item 1 are those reported with the request, and were not rerun.

1. Fabric reset minimum. The specification gave ``hresetn`` 4 ``hclk`` cycles. Reported with the request, with ``hclk`` at 2.5 ns and ``clk_core`` at 20 ns: a word write of QP, ``hresetn`` 12 to 15.5 ``hclk`` cycles later for exactly 4 ``hclk`` edges, then a write of QP = 5 (an image with ENABLE 0); CFG_BUSY read 0 10 ns after that write, the core never took the image and ``pix_ready`` stayed high for the 400 core cycles watched. 4 or 5 of 48 reset start times failed at 20 ns in the LANES = 8 and LANES = 4 builds, failures also at 10 and 40 ns, none at 6 ns or faster; with ``hresetn`` held for 4 ``hclk`` and 4 ``clk_core`` cycles the sweep passed at every period tried from 2.5 to 62.6 ns. Read in the configuration crossing's RTL: ``hresetn`` clears ``state`` and ``request`` at once, the core's request synchronizer may already hold the abandoned request, the core then raises and drops ``ack`` within about three core cycles, and the fabric side's load waits only for ``ack_seen`` low, so a slow core's stale acknowledge can end the next transfer. The minimum is now 4 ``hclk`` and 4 ``clk_core`` cycles (interface, Clocks and resets; integration notes, Resets, step 3 and the line on either reset alone; plan, Clocks, resets and crossings, and the ``reset_fabric`` row, which holds 4 ``hclk`` cycles, the minimum at the bench's clocks).
2. WB_DROP and PARITY_ERR are cleared while the core is in reset or holds ENABLE clear (the line-buffer controller's sticky status, reset on ``!rst_n || !enable``, where ``enable`` is the core's ENABLE masked by its configuration valid). The field descriptions, both write-back passages, the parity section and the list of request meetings now say that a drop or an error is flagged only while the core holds ENABLE set.
3. With no write-back the input stalls at the last block of a frame's first row when the frame has more than one row (the plan's Row change: that block waits for the write-back of its own row's first blocks), and after 256 blocks at the latest. Interface, integration notes and plan (Position queue) say so.
4. The input takes one block every ``128 / LANES`` cycles (plan, Throughput and latency); one pixel every cycle holds at LANES = 8 alone.
5. A pixel on offer when the core sees ENABLE clear is never taken. The specification now lets the source withdraw it after the write that clears ENABLE and start the new frame once CFG_BUSY has read 0 behind that write.
6. The write-back deadline is counted from the edge that transfers the second decision beat to the edge that takes the last write-back beat.
7. CFG_BUSY is set only by a write (register file), so a core reset alone leaves it as it was; CORE_READY shows the core's return.
8. A transfer under way when ``hresetn`` falls may or may not reach the core: the core may already have caught the request (item 1).
9. CORE_READY comes from a synchronizer without a reset, so a fabric reset alone leaves it showing the core; "Reset value 0" is gone.
10. The last row of a frame is read and waited on like every row after row 0 (plan, Function and Reference model); only the write-back of the last row is never read. Plan, Line-buffer control details, Reads.
11. The line-buffer controller's ``lag`` counts each block from its search start until its last beat is written, and ``queue_room`` is low at 256, so the rule counts the block whose write-back is under way.
12. Delay of STATUS and BLOCKS, counted in the RTL (register file, block-count crossing, synchronizer). BLOCKS: the transfer of a block's second beat is registered as a pulse at that edge, the count steps one core cycle later and the Gray copy one more, then two synchronizer stages, the delay register and the held count in ``hclk``, and a read shows the held count as loaded at the start of its data phase: 2 ``clk_core`` cycles plus 5 ``hclk`` cycles, plus a synchronizer's capture window. WB_DROP and PARITY_ERR: the sticky flag, one core register, two stages and the read: 1 ``clk_core`` plus 3 ``hclk`` cycles. CORE_READY: the core's valid flag, two stages and the read: 3 ``hclk`` cycles. The specification states the one bound that covers all four, 3 ``clk_core`` cycles plus 5 ``hclk`` cycles before the end of the data phase.
