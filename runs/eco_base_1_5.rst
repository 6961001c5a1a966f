Release 1.5 layouts
===================

Each run below is the whole flow from synthesis at 8 threads on release 1.4's RTL (b19a060), with the measures of the change plan (doc/change_1_5.rst) that it names. Flow figures are the flow's own at 689.7 ps on extracted wires. Power is sign-off's ``power`` check alone (``--only power``) on the run's final layout, at TT on the sustained workload, outside the SRAMs, and rests on the typical-only SRAM view (estimates). Hold buffers are counted by scripts/hold_trace.py and the scan wire (Manhattan length between the flip-flops of each scan step) by the steps of scripts/scan_chain_list.py, both on the final netlist and DEF.

.. list-table::
   :header-rows: 1

   * - run
     - measures
     - cells
     - area (um2)
     - setup, hold (ps)
     - scan-in hold buffers
     - scan wire (mm)
     - tree slew (ps)
     - power, 1.35 / 1.45 GHz (mW)
   * - pw14-4 (release 1.4)
     - none
     - 98,744
     - 15,634.2
     - +2.4, +8.0
     - 7,963
     - 56.7
     - 57.3
     - 48.06 / 51.52
   * - eb15-1
     - A, B
     - 98,802
     - 15,986.4
     - +6.7, +6.6
     - 214
     - 77.9
     - 64.4
     - not measured
   * - eb15-2
     - A, B stitched after placement, D
     - 96,695
     - 15,602.4
     - +0.5, +9.5
     - 314
     - 54.2
     - not measured
     - not measured
   * - eb15-3
     - A, B, D
     - 93,236
     - 15,207.8
     - +3.1, +7.8
     - 217
     - 80.2
     - 36.8
     - 48.95 / 52.48
   * - eb15-4
     - A, B, C, D
     - 95,869
     - 15,557.3
     - +4.5, +7.9
     - 92
     - 80.1
     - not measured
     - 49.92 / 53.52
   * - eb15-5
     - A with the groups beside the SRAM row, B shortened, C, D
     - 93,516
     - 15,297.0
     - +3.1, +7.3
     - 65
     - 76.4
     - not measured
     - not measured
   * - eb15-6
     - as eb15-5, chains ordered again after the timing-driven placement
     - 101,838
     - 16,209.4
     - +1.9, +11.0
     - 180
     - 43.0
     - not measured
     - not measured
   * - eb15-7
     - as eb15-6 without D, tree buffers sized up to a 50 ps aim
     - 95,330
     - 15,446.8
     - +2.3, +9.8
     - 132
     - 42.4
     - 54.0
     - 48.79 / 52.30
   * - eb15-9
     - placer's chains by location, chains by gate once placed, C on every step between gates, no slew aim
     - 98,475
     - 15,699.6
     - +4.3, +8.0
     - not counted
     - not measured
     - not measured
     - not measured
   * - eb15-10
     - as eb15-9 with the 50 ps aim and the next gate by nearest flip-flop (stopped after the tree)
     - 98,733 (tree)
     - 15,832.1 (tree)
     - +7.1, +6.6 (tree)
     -
     - 51.8 (placed)
     -
     -
   * - eb15-11
     - as eb15-10, chains by gate for the placer too (stopped after routing)
     - 104,175 (route)
     - 16,390.5 (route)
     - +3.2, +10.6 (route)
     -
     - 41.1 (placed)
     -
     -
   * - eb15-12
     - as eb15-10, C only on steps of at most 40 um
     - 92,978
     - 15,230.7
     - +0.5, +8.2
     - 114
     - 52.6
     - 46.2
     - 48.33 / 51.79
   * - eb15-13
     - as eb15-12, repair behind the tree gives spare slack to area and power (stopped after routing)
     - 95,703 (route)
     - 15,500.1 (route)
     - +1.7, +7.6 (route)
     -
     -
     -
     -
   * - eb15-12b (release 1.5)
     - eb15-12 with the leakage recovery's floor mended
     - 92,978
     - 15,230.7
     - +0.0, +8.2
     - 114
     - 52.6
     - 46.2
     - 47.70 / 51.12

The measures are A (spare groups), B (chains by clock gate), C (lockup latches between gates) and D (at most 45 um of wire between two cells of the tree). eb15-8 was stopped in its clock stage and is left out. Runs stopped early give the figures of their last stage, so marked.

Chains by gate
--------------

eb15-1 took the scan-in hold buffers from 7,963 to 214 and the hold buffers in all from 10,612 to 3,175, as the baseline predicted. Its chains cross between gates 242 times, against 12,097 in release 1.4. The lockup latches of eb15-4 took the scan-in hold buffers to 92, and the rest end on steps within one gate, where two leaf buffers of the gate part. With the latches the scan shift needs no repair at all in the post-route ECO stage, which added no cell in its scan shift session in any of these runs.

The cell area did not fall with the buffers. From the same RTL and nearly the same placement, the timing repair behind the tree sized between 11,000 (release 1.4) and 44,000 (eb15-1) cells, and the area after routing landed between 15,208 and 16,209 um2. The worst path after the tree is in each run the SRAM slot 0 clock gate's enable (-136 to -263 ps before repair), and which cells the repair then sizes depends on small differences in the placement. The figures of one run repeat exactly at 8 threads, but a small change in the layout moves the area by a few hundred um2 either way.

Tree slew
---------

In eb15-1 the by-gate chains pulled each gate's flip-flops together in placement: the tree had 46.0 mm of wire against release 1.4's 54.9 mm, but the tap registers' gate, whose flip-flops still run along the spine, left a BUFx12f driving eleven leaf buffers over 45 x 55 um, and the routed slew at the far leaf's input was 64.4 ps, over the 60 ps limit.

D (eb15-3) met the slew with room (36.8 ps) but cost 1.4 mW: the tree's internal power rose from 2.85 to 4.25 mW, with 652 BUFx12f against 278. The insertion rose from 256.3 to 286.2 ps. D was dropped. eb15-7 instead sizes a tree buffer up one step, up to three times, where its loads see more than 50 ps at the placement's wire estimate: seven buffers were sized up, four root-level ones were already BUFx24 and stayed over the aim at the estimate, and the routed tree slew was 54.0 ps at a level-two buffer's input, insertion 273.1 ps and skew 40.1 ps.

Scan wire
---------

Nearest-first order inside each gate (eb15-1 to eb15-4) gave 78 to 80 mm of scan wire against release 1.4's 56.7 mm, with 35 mm in steps over 20 um, since the timing-driven placement spreads the flip-flops that feed the whole lane array after the chains are made: the tap registers' 994 flip-flops alone took 22 mm. Shortening the order inside each gate (eb15-5) saved only 4 mm. Ordering the chains again once the timing-driven placement is done (eb15-6, eb15-7) gave 42 to 43 mm, with 6 mm in steps over 20 um.

Power
-----

eb15-7 missed both power goals by about 0.55 mW. Against release 1.4 the hold buffers draw 0.19 mW less and the lockup latches 0.06 mW, but the tree draws 0.47 mW more (six BUFx24 at 0.28 mW, and other sizes) and the logic 0.32 mW more, from the larger repair.

Chains for the placer, and long steps
-------------------------------------

eb15-9 and eb15-10 gave the placer release 1.4's chains by location, which tie only neighbours together, and made the chains by gate once the timing-driven placement was done. The scan nets then pull the flip-flops as they did in release 1.4. But with a latch on every step between gates, two steps of 199 and 210 um in eb15-10 (a gate's flip-flops at both ends of the window band) had only half a cycle in the functional mode, where the scan inputs are still timed: after the tree the worst path ran through such a latch at -365 ps, and the repair sized 50,025 cells. A step that long holds by its own wire (at FF, 40 um of M2 adds well over the 8 ps that a step between gates needs), so eb15-12 puts a latch only on steps of at most 40 um: 233 latches, and 8 longer steps without one. After the tree its worst path was the SRAM slot 0 gate's enable again (-268 ps), and the repair sized 29,888 cells.

eb15-11, with chains by gate for the placer as well, sized 70,290 cells behind the tree and ended at 16,390 um2 after routing. eb15-13 let the repair behind the tree give spare slack to area and power, and ended 270 um2 larger than eb15-12 after routing.

Leakage recovery
----------------

eb15-12 came out of routing at +0.5 ps and 32.6% SLVT. Leakage recovery held the block at its starting slack, so every round whose swaps left the worst path a hundredth of a ps below +0.5 ps after they were taken back was undone in full. Of 12,226 swaps tried in the rounds above 30 ps none was kept, and SLVT stayed at 27.45%, over the 25% limit:

::

    leakage recovery: above 60 ps, 1933 tried, 0 kept LVT after 2 passes, setup SS 0.5 ps, hold FF 8.2 ps
    leakage recovery: above 40 ps, 4490 tried, 0 kept LVT after 3 passes, setup SS 0.5 ps, hold FF 8.2 ps
    leakage recovery: above 30 ps, 5803 tried, 0 kept LVT after 8 passes, setup SS 0.5 ps, hold FF 8.2 ps

The floor is now the starting slack less 0.5 ps, never below 0. Run again from the routed layout (eb15-12b), recovery kept 14,967 swaps and SLVT fell to 16.46%, with the flow at +0.0 ps and sign-off at +3.3 ps at 689.7 ps. Power outside the SRAMs fell by 0.63 mW at 1.35 GHz (48.33 to 47.70 mW), mostly in the logic's internal power.

Release layout
--------------

eb15-12b is the release layout: 15,230.7 um2 of cells with the spares (goal 15,634), 47.70 and 51.12 mW outside the SRAMs (goals 48.21 and 51.78), tree slew 46.2 ps (aim 50, limit 60), 114 hold buffers on scan inputs (a quarter of release 1.4's is 1,990) and 52.6 mm of scan wire.

.. list-table::
   :header-rows: 1

   * - hold buffers ending on
     - release 1.4 (pw14-4)
     - release 1.5 (eb15-12b)
   * - scan inputs
     - 7,963 (6,855 pins), 0.322 mW
     - 114 (75 pins), 0.008 mW
   * - data inputs
     - 2,587 (1,322 pins), 0.238 mW
     - 3,277 (1,543 pins), 0.366 mW
   * - SRAM inputs
     - 9 (4 pins)
     - 16 (8 pins)
   * - pins of more than one kind
     - 53
     - 13
   * - all
     - 10,612, 0.566 mW
     - 3,420, 0.380 mW

The power figures are at 1.35 GHz. Scan steps at FF: 14,088 within one leaf net (no hold buffer), 2,242 between leaf nets of one gate (70 buffers), 241 between gates (233 through a latch, 1 buffer). The scan wire's switching power is about 0.48 mW at 1.35 GHz and 0.51 mW at 1.45 GHz, against 0.75 and 0.81 mW in release 1.4 (the baseline's estimate). The data hold buffers rose by 690: these serve short paths between registers behind different gates, and their count follows the repair, which sized a different set of cells in each run.

Metal-only trial
----------------

``make metal-eco`` ran eco/metal_trial.tcl on eb15-12b's final layout: the nearest unused spare BUFx2 (spare_13_buf_7, 7.6 um away) went into the net from ``registers.lambda[92]`` to its three loads. The router touched three nets (the buffered net, its new half and the spare's tie net) and left no violation; the flow's timing stayed at +0.0 ps setup and +8.2 ps hold. ``make metal-eco-check`` then ran sign-off's frozen check against the release layout:

::

    PASS  frozen       5 of 5 items passed, 101 s

``make metal-eco-moved`` moved one spare cell of the trial by one site (54 nm) and ran the same check, which failed as it must:

::

    FAIL  frozen       3 of 5 items passed, 102 s
            fail base_layers: 2 changes: spare_00_ao22_11 (AO22x1_ASAP7_75t_L gone from 9.018 8.37 MX), spare_00_ao22_11 (AO22x1_ASAP7_75t_L new at 9.072 8.37 MX)
            fail placement: 1 changes: spare_00_ao22_11 (was 9.018 8.37 MX, is 9.072 8.37 MX)

The trial is not the release layout, and its timing views were not written.
