Release 1.3 change plan
=======================

Release 1.3 is a new implementation of release 1.2's function whose datapath does less work per block. Release 1.2 missed its goal of at most 48.21 mW outside the SRAMs (it draws 50.31 mW, runs/power_1_2.rst) because its measures changed the clocking of registers that hold still, the clock tree and the thresholds, but not the window, the lanes or the spine, which draw most of that power. The function, the testbench, the pins, the outline, the committed abstract and every limit stay as they are, and so do release 1.2's SRAM, queue and image gates, its clock tree and its leakage recovery stage.

Baseline
--------

The baseline is sign-off's power check on release 1.2's layout (commit 4f08e37, final DEF hash 0f4558f7c4656535), at TT on the sustained workload, with its instance table. Every figure rests on the SRAM's typical-only view and is an estimate. The registers were counted in release 1.2's final netlist, and each gated subtree's buffers were found by following the clock nets from each gate's output.

.. list-table::
   :header-rows: 1

   * - part
     - flip-flops
     - power (mW)
   * - window storage (17 groups x 8 columns x 2 lines), flip-flops
     - 8,976
     - 2.55
   * - window slice gates' clock subtrees (474 buffers, clocked once a block)
     -
     - 0.83
   * - tap registers
     - 990
     - 3.55
   * - buffers and inverters that repair added behind the tap registers (2,912 cells)
     -
     - 3.25
   * - tap gate's clock subtree (92 buffers, clocked in every candidate cycle)
     -
     - 1.22
   * - lane stage 0: per-pixel sums (16 x 13 bits a lane) and ``lambda * bits``
     - 1,664 and 96
     - 4.33 and 0.22
   * - lane stages 1 and 2 (partition SADs, costs, the second ``lambda * bits``)
     - 1,344
     - 3.51
   * - lane stage gates' clock subtrees (294 buffers)
     -
     - 3.42
   * - current-block register, and the buffers behind it (1,624 cells)
     - 528
     - 0.17 and 0.26

Outside the SRAMs the block draws 50.31 mW: clock 8.46, sequential 17.44 and combinational 24.41 mW.

Measures
--------

.. list-table::
   :header-rows: 1

   * - measure
     - estimated saving
     - risk
     - shown by
   * - W. The window as a circular buffer
     - 2.6 to 3.2 mW
     - tap select path (17 sources), the read data's fanout to 17 slots, refill and reset sequences
     - bench, power run, placed timing
   * - L. Lane registers at the column sums
     - 2.2 to 3.2 mW before repair on stage 0
     - two more adder levels on the tap-to-SAD path, the block's worst
     - placed timing at SS, power run
   * - T. The spine at its cause
     - 0 to 1.5 mW, decided from the layout
     - crowding the lane array
     - paths, congestion map and wire by unit at global route, power run

Together W and L come to 4.8 to 6.4 mW before any repair that stage 0 needs, which would put the block at 43.9 to 45.5 mW outside the SRAMs. W alone would reach 47.1 to 47.7 mW, inside the goal, so L is kept only if placed and routed timing at SS allows it.

W. Window
~~~~~~~~~

The window keeps 17 groups of 8 columns in both lines, but no longer shifts. A write pointer (one-hot over the 17 group slots) names the slot that holds the oldest group, logical group 0. Each window write (the block shift and every refill shift of a row's last block) writes the new group into that slot and moves the pointer on by one, so logical group g always lies in slot ``(pointer + g) mod 17``. The data written is exactly what release 1.2 shifted into group 16: the read data when a read was made, otherwise the constant pixel. Every slot of every column slice has its own ``clk_gate`` (136 gates of 66 flip-flops), enabled only in the cycle that writes the slot, with ``scan_en`` as the test enable, and open during reset like today's slice gates.

The tap select follows a read position, one-hot over the 136 / L positions of a tap group (17 at L = 8). Every block, a row's first block included, starts with its own window write (the block shift), and the read position is loaded there from the pointer as it stands after that write. It then moves on by one position in every candidate cycle. That one rule serves both kinds of block: in a normal block the window holds still and the select walks along it, and in a row's last block the window is written at every cycle end and the select's step follows the write, so the taps stay on logical groups 0 and 1 as today. Tap t of position r reads column ``(L * r + t) mod 136`` of the ring. The select register is kept in eight copies as today, and row 0 still clears those copies, so the constant pixel is added after the select. The read position is a register of its own that row 0 does not clear. At L = 4 the refill writes fall at the ends of odd cycles as today, because a write at an even cycle end would replace a slot whose upper columns the next cycle still reads. The pointer is reset to slot 0 and the read position is loaded before it is used, so a core reset in mid-block or mid-refill leaves the window in a state that the next 17 writes overwrite, as the shift register did.

Estimate: every window flip-flop is written at one write in 17 rather than at every write, so their 2.55 mW falls to about 0.15 mW, and the slice gates' 0.83 mW subtrees give way to 136 small gates clocked in every cycle. At the tap gate's 1.23 uW a clock sink, the gates' clock pins take at least 0.17 mW, and the gates' own internal power and the tree branches that reach them add to that, so we count 0.2 to 0.6 mW for them. The multiplexers' inputs change at one write in 17, which removes a part of the combinational window power that we did not estimate. The tap select has 17 sources a tap rather than 16, which needs no more logic levels. Each bit of the read data now drives the D pins of 17 slots (8,976 pins rather than 528), so each slice's slots must stay together below their SRAM pair, and the SRAM-to-window paths are read at placement.

L. Lanes
~~~~~~~~

Stage 0 of each lane registers eight column sums, each the six absolute differences of one pixel column of both lines (14 bits, at most 6 x 2,047 = 12,282), rather than 16 per-pixel sums of 13 bits. Stage 1 adds two column sums into each partition SAD (15 bits, at most 24,564) and forms ``lambda * bits(v)`` there, from the candidate base that the pipeline already carries and from ``lambda`` held one stage in one shared register, so stage 0 no longer carries the product. Stage 2 is unchanged. The lane keeps three stages and the same latency, and every width holds its largest value, so nothing overflows or is rounded.

Estimate: the lanes lose 96 of 208 stage-0 bits and the 12-bit stage-0 product, 864 flip-flops, and gain the shared 8-bit lambda register (3,104 to 2,248). At release 1.2's 2.60 uW a stage-0 flip-flop that is 2.00 mW, the product bits 0.22 mW and the gates' subtrees 3.42 x 864 / 3,104 = 0.95 mW, 3.2 mW in all, of which the synthesis of a deeper stage 0 and its repair will take some back. Stage 0 now sums six one's-complement terms into 14 bits rather than three into 13, which makes each column of its adder six operands high: two more full-adder levels on the worst setup path (+11.4 ps at sign-off in release 1.2). No split that keeps stage 0 at three operands a column saves any bits, so L stands or falls by the tap-to-SAD slack after placement and the clock tree, and release 1.2's stage split is the fallback.

T. Spine
~~~~~~~~

The tap registers load in every candidate cycle and drive up to eight lanes each: tap t feeds lanes ``t - 7`` to ``t`` of the 15 tap columns. In release 1.2 their nets carry 2,912 repair buffers and inverters (3.25 mW), beside the registers' own 3.55 mW. Before changing anything we read, on the first placement with W and L, where the tap registers stand against their lanes, the length of their nets, the repair cells on them and the congestion map, and then fix what makes the nets long. The candidates are the lanes' order and position under the tap columns (each lane group in its own strip from west to east), and tap registers placed beside the lane groups that read them. A change is kept only if it lowers the routed wire and the power run's figure.

Runs and records
----------------

Each measure gets a full build at 8 threads and sign-off's power check alone, with the figures before and after in runs/power_1_3.rst: power by class, in the SRAMs and by unit, wire by unit, flip-flop count, setup and hold at SS and FF in both modes, the running-best loop, insertion, skew and tree slew, SLVT share, IR drop and cells. Placement and global route judge each change first. W and L are the RTL changes, reviewed before they are written (doc/design_review.rst, release 1.3 review). Both are synthesized, placed and routed before the freeze, and the release 1.3 RTL freeze is declared at the commit that holds W and whichever form of the lanes that routed timing at SS allows. T and any layout change follow from the runs.

Results
-------

W and L went into the RTL together at commit d806990, which is release 1.3's RTL freeze, after both had been synthesized, placed and routed (runs/power_1_3.rst, pw13-1). They were measured together, since the flow was run once with both.

.. list-table::
   :header-rows: 1

   * - measure
     - estimate
     - outcome
   * - W and L together
     - 4.8 to 6.4 mW before repair
     - 4.25 mW (50.31 to 46.06 mW outside the SRAMs): clock 1.08 and sequential 3.78 mW less, combinational 0.61 mW more. By unit the window band fell by 1.58 mW and the lanes by 1.54 mW, and 864 flip-flops went
   * - L's cost on timing
     - two more adder levels on the worst path
     - placed +19.6 ps, but +1.1 ps behind the tree and +5.0 ps at sign-off (release 1.2: +11.4 ps); 2,651 more buffers and inverters from repair (6,167 to 8,818), most of them on the spine
   * - T. The spine
     - 0 to 1.5 mW, from the layout
     - no change kept: the placer already puts each lane's column logic beside its tap column; clocking the lanes' first stage late saved 1.28 mW and gave +8.8 ps in the flow (pw13-2), but broke the 60 ps skew limit (90.2 ps)

Release 1.3 draws 86.53 mW (goal: at most 100), 46.06 mW of it outside the SRAMs against the goal of 48.21 mW, which is met.
