Runs of release 1.4
===================

These runs took release 1.3's RTL to a layout that signs off at 1.35 GHz and at 1.45 GHz. Each was a full flow from synthesis at 8 threads, then sign-off's ``slack``, ``power`` and ``clocks`` checks with the configuration of the grade named (``--only``), and the own clock check. Power is at TT on the sustained workload, outside the SRAMs, and rests on the SRAM's typical-only view and the fixed 2 mW that the limits add to each SRAM, so it is an estimate. The change plan is doc/change_1_4.rst and the starting point runs/speed_baseline.rst.

.. list-table::
   :header-rows: 1

   * - run
     - what changed
     - setup, hold at 689.7 ps (ps)
     - power at 1.35 / 1.45 GHz (mW)
     - skew, tree slew, insertion at SS (ps)
     - cells, SLVT
   * - pw14-0
     - release 1.3's RTL implemented at 689.7 ps (G)
     - +3.2, +8.1
     - about 48.9 (see below)
     - 45.1, 55.2, 253.1
     - 103,365, 16.3%
   * - pw14-1
     - pw14-0 with the fill-buffer gates off ``pix_valid`` (P) and a buffer ahead of each SRAM clock pin (S)
     - +3.2, +6.5
     - 48.87 / 52.38
     - 38.0, 57.5, 261.0
     - 99,636, 20.7%
   * - pw14-2
     - P and S implemented at 740.7 ps, the layout that would serve the 1.35 GHz grade alone
     - +9.9 at 740.7 ps (flow)
     - 48.01 / not run
     - 37.7, 66.0, 290.5
     - 99,503, 15.9%
   * - pw14-3
     - pw14-1 with the lanes' first-stage gates one buffer late (C) and leakage recovery in finer steps
     - +3.3, +7.8
     - 48.05 / 51.50
     - 34.6, 57.4, 256.3
     - 100,349, 15.9%
   * - pw14-4
     - pw14-3 with a repair on extracted wires at the end of the routing stage
     - +5.6, +7.7
     - 48.06 / 51.52
     - 34.5, 57.3, 256.3
     - 98,744, 17.5%

The goals are 48.21 mW at 1.35 GHz and 51.78 mW at 1.45 GHz. pw14-4 is release 1.4's layout.

pw14-0: the grade alone
-----------------------

Synthesis at 689.7 ps built faster carry networks (79,818 cells against 75,160) and the flow reached +0.4 ps, but after the tree the pixel input's port paths missed by 28.2 ps:

::

    -28.2 ps    32 ends  port pix_valid -> pixel_input.fill_buffer[*].pixel[*]
      worst: pix_valid -> pixel_input.fill_buffer[1].pixel[15].gate.icg/ENA
    -15.9 ps   592 ends  pixel_input -> search.lane[*].unit

``pix_valid`` has a 300 ps budget and fed the enables of the 32 fill-buffer clock gates, whose clock arrives about 90 ps ahead of the registers' mean. Repair mended it with SLVT and buffers (103,365 cells, SLVT 30% before leakage recovery). Sign-off passed timing at 689.7 ps (setup +3.2 ps). Its power run took the workload at 740.7 ps against a 689.7 ps clock, which sign-off refused (``the workload test=workload runs clk_core at 0.741 ns``), so the 1.45 GHz configuration now passes the bench ``+period_ns=0.6897``. From the instance table of that run, outside the SRAMs was about 48.9 mW, the combinational class 2 mW above release 1.3's.

pw14-1: P and S
---------------

With ``pix_valid`` off the gate enables (commit b19a060), the tree stage's worst path became the column sums at +1.7 ps and the layout had 3,729 fewer cells. S put a BUFx12f between each SRAM gate and its clock pin. A BUFx4 first gave 65 ps of slew at the pins against the 45 ps aim, and the clock stage stopped on it. With the BUFx12f the pins arrive at 240.6 to 259.9 ps against the registers' 240.6 to 265.8 ps in the flow, and the own clock check's worst skew runs between two flip-flops (38.0 ps) rather than from an SRAM pin (45.1 ps in pw14-0). The SRAM read class kept more than 30 ps at 689.7 ps, and hold buffers at SRAM inputs rose from 4 to 10.

Power missed both goals, by 0.66 mW at 1.35 GHz and 0.60 mW at 1.45 GHz. Against release 1.3 at 1.35 GHz the buffers and inverters of repair drew 1.18 mW more, logic 0.92 mW more and the clock tree 0.30 mW more.

pw14-2: the 1.35 GHz layout
---------------------------

P and S implemented at 740.7 ps showed what a layout for the 1.35 GHz grade alone would give: 48.01 mW, 1.95 mW above release 1.3, because synthesis came out 1,476 cells larger with the same RTL but for P. Its tree left 66.0 ps of slew at one buffer (limit 60 ps), so it would not sign off as built. It was not used.

pw14-3: C and finer recovery
----------------------------

With skew now set by the flip-flops rather than the SRAM pins, release 1.3's measure of clocking the lanes' first stage later (pw13-2) fits under the 60 ps limit. A BUFx6f ahead of each of the eight first-stage gates' clock pins gave the column sums time, the tree stage handed on +0.1 ps with 2,960 fewer cells than pw14-1, and the own check's skew fell to 34.6 ps. Leakage recovery had kept no cell at its 25 ps step in pw14-1 (8,810 tried, all undone) and only 4,163 at 15 ps. Steps at 60, 40, 30, 25, 20 and 15 ps kept 18,319 cells LVT and left SLVT at 15.9% against 20.7%.

Power fell to 48.05 mW at 1.35 GHz and 51.50 mW at 1.45 GHz, within both goals, and sign-off timing at 689.7 ps passed with setup +3.3 ps and hold +7.8 ps.

pw14-4: the routing stage hands on met timing
---------------------------------------------

pw14-3 signed off, but the flow gate failed it, because two stages handed on negative slack:

::

    check_flow: FAIL setup WNS -2.9 ps (TNS -2.9) after route, not listed as flow_setup_slack
    check_flow: FAIL setup WNS -2.9 ps (TNS -300.3) after recover, not listed as flow_setup_slack

Detailed routing came out 2.9 ps worse than global routing's estimate, and leakage recovery holds a block that starts below its margin at its worst slack, so it let other paths fall to -2.9 ps as well, 300.3 ps of negative slack in all. The ECO stage then repaired them with 3,272 cells. The routing stage now repairs setup and hold on the extracted routes after detailed routing, as the ECO stage does. Routing hands on +2.4 ps, recovery keeps it, the ECO stage changes nothing, and the layout has 1,605 fewer cells. Power moved by 0.02 mW, and sign-off setup at 689.7 ps rose to +5.6 ps.

Paths of pw14-4 at 689.7 ps
---------------------------

scripts/path_list.tcl on sign-off's extracted parasitics of pw14-4, at SS with the 1.45 GHz constraints, listed every endpoint within 40 ps of failing, and scripts/path_classes.py sorted them as in runs/speed_baseline.rst:

.. list-table::
   :header-rows: 1

   * - class
     - worst (ps)
     - endpoints below +20 ps
   * - column sums, from the current-block register
     - +5.6
     - 343
   * - column sums, from the tap registers
     - +5.7
     - 135
   * - lane stage 2
     - +7.5
     - 45
   * - lane stage 1
     - +8.6
     - 23
   * - decision output
     - +11.4
     - 10
   * - cost trees
     - +13.7
     - 84
   * - pixel input (``pix_valid`` to the ready register)
     - +15.5
     - 1
   * - line-buffer control
     - +16.6
     - 3
   * - position queue
     - +22.9
     - 0

The window (SRAM reads into the slots, the read position, the tap select), the SRAM writes and addresses and the running best all keep more than 40 ps, so the window's placement, judged again with the ring, does not bind the grade and was left as the placer arranges it. The column sums remain the block's limit.

What was not tried
------------------

L (carry-save column sums) was costed at about 3.8 mW and rejected before it was built. Stitching each scan chain so that flip-flops behind one clock gate follow each other would remove many of the hold buffers on scan-in pins, but it lengthens the scan wire on every flip-flop's output, which switches with the data, so its power is unknown; it was not tried.
