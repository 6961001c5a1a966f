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

The measures are A (spare groups), B (chains by clock gate), C (lockup latches between gates) and D (at most 45 um of wire between two cells of the tree).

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
