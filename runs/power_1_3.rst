Power measures of release 1.3
=============================

These runs took release 1.2's layout to release 1.3's. Each was a full flow from synthesis at 8 threads and then sign-off's power check alone (``signoff run signoff/bp_search.toml --only power``), at TT on the sustained workload. Power figures rest on the SRAM's typical-only view and on the fixed 2 mW that the limits add to each SRAM, so they are estimates. The change plan is doc/change_1_3.rst.

.. list-table::
   :header-rows: 1

   * - run
     - what changed
     - total (mW)
     - outside the SRAMs (mW)
     - clock, sequential, combinational (mW)
     - setup at SS after the flow (ps)
     - note
   * - pw13-0
     - release 1.2 (pw-9, commit 4f08e37)
     - 90.79
     - 50.31
     - 8.46, 17.44, 24.41
     - +10.0
     - 17,401 flip-flops, 95,209 cells
   * - pw13-1
     - W and L: the window as a ring of group slots, the lanes' first stage at the column sums (commit d806990)
     - 86.53
     - 46.06
     - 7.38, 13.66, 25.02
     - +0.7
     - release 1.3; 16,587 flip-flops, 95,761 cells
   * - pw13-2
     - pw13-1 with the lanes' first-stage gates clocked one BUFx2 late
     - 85.25
     - 44.78
     - 7.36, 13.71, 23.70
     - +8.8
     - not kept: clock skew 90.2 ps at SS against 60 ps

W and L took 4.25 mW off the block outside the SRAMs, against the plan's 4.8 to 6.4 mW before repair. The sequential class fell by 3.78 mW and the clock class by 1.08 mW, while the combinational class rose by 0.61 mW. The goal of at most 48.21 mW is met with 2.15 mW in hand.

What moved the figures
----------------------

The window. Release 1.2's 8,976 window flip-flops drew 2.55 mW and the eight slice gates' subtrees (474 buffers) 0.83 mW, because every window write shifted all 17 groups. In pw13-1 a write clocks one slot of each column slice, 66 flip-flops behind each of 136 gates, and the tap select's inputs change only where a slot was written.

The lanes. Stage 0 holds eight column sums of 14 bits rather than 16 pixel sums of 13 bits, and the product ``lambda * bits(v)`` is formed in stage 1 from one shared ``lambda`` register, so the lanes hold 2,248 flip-flops instead of 3,104. Synthesis gave 75,160 cells against 81,333 and 16,587 registers against 17,401.

The cost of L. Stage 0 now adds six one's-complement terms a column. Placed slack was +19.6 ps (release 1.2: +21.8 ps), but the tree then left +1.1 ps against +10.6 ps, and repair behind the tree worked on 143 endpoints rather than 17. The buffers and inverters that repair adds rose from 6,167 to 8,818 (4.83 to 5.35 mW), 3,269 of them behind the tap registers and 3,038 behind the current-block register. That is the combinational class's rise. After the flow the worst paths at SS run from the current-block and tap registers into the column sums (+0.7 ps).

The read data's fanout. Each read data bit now feeds 17 slots, and hold repair put 5,660 buffers on the slots' inputs, against 657 on release 1.2's group 16. They switch only when a slot is written, and all hold buffers together draw 0.53 mW. They are about 6% of the cells.

Spine (T)
---------

We read where the spine's loads lie in pw13-1 before choosing a change. The table gives the mean x (um) of the column-sum registers of each lane j and column k:

.. list-table::
   :header-rows: 1

   * - lane
     - k = 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - 0
     - 20
     - 30
     - 50
     - 63
     - 112
     - 128
     - 140
     - 157
   * - 1
     - 26
     - 34
     - 66
     - 96
     - 129
     - 139
     - 148
     - 90
   * - 4
     - 111
     - 113
     - 153
     - 155
     - 88
     - 74
     - 79
     - 95
   * - 7
     - 150
     - 92
     - 74
     - 75
     - 101
     - 116
     - 166
     - 174

Column k of lane j reads tap ``t = j + k``, and the tap registers stand beside the window slice ``t mod 8`` that feeds their select (tap 0 at x = 14, tap 7 at 156, tap 8 at 55, tap 14 at 180). The placer has already put each lane's column logic beside its tap column, so a tap's loads lie in one slice and its net runs up and down that slice, not across the lane array; the lanes themselves are spread over the whole width (lane 0's registers from x = 31 to 163, p10 to p90). Lanes in strips from west to east, as the plan's candidates put it, would stretch every tap net across up to eight strips. Tap copies would add 66 flip-flops for each copy of a tap column, at 3.6 uW each. Neither was tried.

What the tap nets do carry is repair for timing: the tap-to-column-sum paths are the block's deepest logic, and after the tree they start from the tap gate's late branch and end at the lane gates' early one. pw13-2 tested that cause. A BUFx2 ahead of each lane's first-stage gate made that stage capture later; stage 1 (now one 14-bit add) keeps more than 30 ps. Repair behind the tree then worked on 49 endpoints instead of 143, the layout had 4,594 fewer cells, setup rose to +8.8 ps, and the block drew 1.28 mW less. But the extracted tree put those registers at 290.9 ps at SS, against SRAM clock pins at 200.7 ps: 90.2 ps of skew against the 60 ps limit (the own clock check on pw13-2). The flip-flops already spread over 51 ps, so there is no room to clock any of them later. pw13-2 was not kept, and the spine stays as the placer arranges it.

By unit
-------

Power and wire of the units in release 1.2 (pw-9) and release 1.3 (pw13-1), from the instance tables of their sign-off power runs and their routed DEFs (``make images``, runs/unit_placement.rst). Power is at TT on the sustained workload and leaves out the fixed 2 mW of each SRAM.

.. list-table::
   :header-rows: 1

   * - unit
     - cells, 1.2 and 1.3
     - wire (mm), 1.2 and 1.3
     - power (mW), 1.2 and 1.3
   * - SAD lanes
     - 46,188, 45,739
     - 150.4, 146.0
     - 24.60, 23.06
   * - clock tree (buffers)
     - 1,342, 1,490
     - 34.1, 51.7
     - 8.00, 6.64
   * - broadcast spine (tap and current-block registers, their buffers)
     - 6,054, 7,834
     - 164.7, 207.6
     - 7.23, 7.67
   * - window band
     - 24,547, 23,995
     - 133.0, 148.9
     - 4.76, 3.18
   * - pixel input buffer
     - 2,936, 2,941
     - 26.4, 24.6
     - 1.31, 1.20
   * - line-buffer control
     - 4,060, 3,973
     - 36.7, 35.4
     - 1.29, 1.27

The window band lost 1.58 mW and the lanes 1.54 mW, and the clock tree draws 1.36 mW less with 148 more buffers. Following the clock nets from each gate's output: the 136 slot gates' subtrees hold 706 buffers that draw 0.15 mW (the eight slice gates' 474 drew 0.83 mW), the slot gates themselves 0.17 mW, and the lane stage gates' subtrees 242 buffers and 2.57 mW (294 and 3.42 mW in release 1.2). The spine's wire rose by 43 mm and its power by 0.44 mW: those are the repair buffers of the deeper first lane stage. The whole layout has 700.8 mm of signal wire against 644.9 mm.

Sign-off of pw13-1
------------------

The full sign-off run on pw13-1 with ``--record`` (19.2 minutes) wrote runs/signoff.csv and passed every check but one: the goals check failed only on signoff/pending's row for ``power_outside_srams_mw``, which now passes (46.06 mW), with "nothing fails under the pending row: remove the row". The row was removed. Its figures::

    setup/func/SS 0.005046 ns, pixel_input.cur_pix[332] to search.lane[4].unit.column_sad_q[36]
    hold/func/FF 0.007914 ns, line_buffer.slot[10].pending_word[31] to line_buffer.word_parity[6] (scan input)
    setup/shift/SS 0.57524 ns; hold/shift/FF 0.007914 ns
    ir drop/VSS 0.609 % (at most 3), 4.26 mV
    power total 86.53 mW on the run test=workload, mode func, corner TT
    mutants: survivor 109 (control): rtl/search_pipe.sv:95, the known reset term of the running-best load enable
