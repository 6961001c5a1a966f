Release 1.7 layouts
===================

Every run below is the whole flow from synthesis of release 1.7's RTL (RTL freeze 8a02a67) at 8 threads, unless it is marked as a trial of one stage. Flow figures are the flow's own at 689.7 ps: slack before and after the repair behind the tree on the placement's wire estimate, and the final figures on extracted wires. "Changed" counts the cells that the setup and the hold repair behind the tree sized, added, removed or rewired (flow/repair_record.tcl). Hold buffers are counted by scripts/hold_trace.py on the final netlist. The measures are those of the change plan (doc/change_1_7.rst): A gates at their loads, B the placement's 25 ps margin, C the few-cell repair behind the tree, D the locked straps, E the records, F the default price behind the tree, G the ECO's 3 ps margin, H no DC clock gates, plus the chain ends (I) and the few-cell repair on global routes (J) that the runs led to.

.. list-table::
   :header-rows: 1

   * - run
     - measures
     - placed slack (ps)
     - before repair, gate enables (ps)
     - changed, setup and hold
     - final cells, area (um2)
     - final setup, hold (ps)
     - hold buffers, data
   * - r17-0 (tree only)
     - A, release 1.5's repair
     - +18.5
     - -13.7, not recorded
     - 51,517 and 3,412
     - 94,905, 15,429.9 (tree)
     - +7.6, +6.1 (tree)
     -
   * - r17-1
     - A to C, E, F
     - +37.2
     - +3.4, not recorded
     - 320 and 3,116
     - 91,354, 15,007.2
     - +1.9, +7.7
     - 2,788, 2,652
   * - r17-2
     - A to G
     - +28.2
     - -28.1, -28.1
     - 65 and 3,646
     - 93,449, 15,199.8
     - +0.8, +8.7 (tree stage -13.6)
     - 3,833, 3,609
   * - r17-3
     - A to H
     - +36.3
     - +5.0, +28.9
     - 305 and 3,055
     - 91,810, 14,998.0
     - +9.0, +6.7
     - 2,788, 2,673
   * - r17-4
     - A to I, no hold margin behind the tree
     - +37.3
     - +1.7, +35.5
     - 117 and 3,257
     - 91,787, 15,069.2
     - +3.3, +7.1
     - 2,799, 2,668
   * - r17-5
     - A to I
     - +37.3
     - +1.7, +35.5
     - 117 and 3,279
     - 92,081, 15,088.9
     - +3.3, +10.5
     - not counted
   * - r17-6 (release 1.7)
     - A to J
     - +37.3
     - +1.7, +35.5
     - 117 and 3,279
     - 92,163, 14,989.8
     - +3.4, +9.7
     - 3,177, 3,008

Trials of the clock stage alone on r17-0's placement (tree -13.7 ps before repair):

.. list-table::
   :header-rows: 1

   * - trial
     - repair behind the tree
     - changed by the setup repair
     - slack handed on (ps)
     - cells, area after the tree (um2)
   * - r17-0
     - whole block, 30% of area for 1% of period (release 1.5's)
     - 51,517
     - +7.6
     - 94,905, 15,429.9
   * - t17-A
     - whole block, default price
     - 32,026
     - +3.1
     - 91,200, 14,894.9
   * - t17-F
     - whole block, no buffer removal
     - 16,090
     - +4.4
     - 91,098, 15,115.9
   * - t17-G
     - few cells, then whole block without buffer removal
     - 7,453
     - +3.8
     - 91,002, 14,892.4
   * - t17-B
     - few cells
     - 834
     - -1.7
     - 89,796, 14,784.3
   * - t17-C, t17-D
     - few cells at 5% and 10% of area for 1% of period
     - 822, 836
     - -1.7, -2.8
     - 89,789 and 89,782, 14,785

The few-cell repair changes a few hundred cells but stops short of a 14 ps miss, since the lanes' paths need more than one cell each. Trials of the placement's margin with the few-cell repair behind the tree: at 15 ps (t17-K15) the placement handed on +27.2 ps and the tree left -7.6 ps, which the repair closed to +5.0 ps with 551 cells; at 25 ps (t17-K25) +37.2 and +3.4 ps, +8.3 ps with 320 cells. The tree costs the lanes' paths 33 to 35 ps in both, so the placement repairs 25 ps above the clock (B).

What each run showed
--------------------

r17-1 was the first layout. Sign-off at 1.45 GHz (signoff run --only slack,electrical,power) failed on one end, -0.4 ps from ``pix_data[14]`` into a fill-buffer word, a path through three hold buffers and a fanout tree, where the flow's own extraction had read +1.9 ps; the ECO now keeps 3 ps in hand (G). Its power at 1.45 GHz was 92.08 mW.

r17-2 locked the straps beside their buffers, which moved the placement enough for the tree to leave a gate enable at -28.1 ps: ``dec_ready`` into ``search.output_buffer.entry[0].gate``, which the tree builder had sized to an ICGx8DC with 87 ps of setup, clocked 110 ps ahead of the registers. The few-cell repair could not close it, and the tree stage handed on -13.6 ps, which the flow gate fails. The DC gates need 75 to 95 ps of enable setup against 44 to 55 ps for the plain ones, so they are barred (H). In r17-3 the worst gate enable before repair is +28.9 ps, and sign-off (--only slack, electrical, power, ir, clocks) gave +11.1 ps of setup and +6.3 ps of hold at 1.45 GHz, 90.46 mW, and +62.1 ps and 86.74 mW at 1.35 GHz.

The first build with BASE_RELEASE 0x18 (release18, on r17-3's flow) placed at +6.4 ps only: the placement's repair started from -81.6 ps at ``scan_out[15]``. Chains by gate grew from their scan input and ended wherever their last gate lay, up to 130 um from the scan output, whose functional path has a 300 ps budget. Chains now grow from both ends in turn (I), and that build placed at +32.5 ps.

r17-4 tried the hold repair behind the tree with no margin, after the hold trace of release 1.6 found 1,014 hold buffers that its routed block did not need. The count stayed (2,799), the routing stage added 417 hold buffers, and the area rose by 71 um2, so the margin went back to 6 ps (r17-5). In r17-5 the routing stage's setup repair on global routes sized 7,626 cells for a small miss (+155 um2), so that repair is few-cell too (J). r17-6 is release 1.7's layout.

Repeatability
-------------

Two builds from committed files, each with one small change that a later release could make, were compared with r17-6 at 1.35 GHz: ``make flow VARIANT=release18`` (BASE_RELEASE 0x18 in a copy of the register file) and ``make flow VARIANT=spares_staggered`` (the spare grid's odd rows offset by half its pitch). Power is sign-off's ``power`` check alone on each build's final layout (signoff run signoff/bp_search.toml -D layout=../bp_search_VARIANT/eco --only power), at TT on the sustained workload, and rests on the typical-only SRAM view (estimates). Both builds pass the flow gate, their own spare checks (farthest cell 19.1 um from a group in the staggered build) and the power goal.

.. list-table::
   :header-rows: 1

   * - build
     - placed, tree before repair (ps)
     - changed behind the tree
     - cells, area (um2)
     - power outside the SRAMs (mW): all, clock, sequential, combinational
     - hold buffers, data
   * - r17-6 (release)
     - +37.3, +1.7
     - 117 and 3,279
     - 92,163, 14,989.8
     - 46.16: 7.17, 13.60, 25.39
     - 3,177, 3,008
   * - release18
     - +32.5, -6.2
     - 70 and 3,723
     - 94,344, 15,171.8 (+182.0)
     - 46.87 (+0.71): 6.62, 13.60, 26.65
     - 3,943, 3,780
   * - spares_staggered
     - +37.2, -0.3
     - 160 and 3,127
     - 91,615, 14,946.7 (-43.1)
     - 45.41 (-0.75): 6.56, 13.64, 25.21
     - 2,844, 2,761

The staggered build lands within 100 um2, the release18 build does not, and neither lands within 0.4 mW. Two sources set the spread. The placement's repair starts from the timing-driven placement's worst slack, which was -64.0 ps for r17-6 and -83.9 ps for release18, and sizes the whole block to the 25 ps margin: it resized 48,587 cells and rebuilt 1,698 cones of logic for r17-6, 70,714 and 2,153 for release18, and release18 came out of placement 127 um2 larger. The tree builder made 1,430 clock buffers for r17-6 against 1,350 and 1,359 for the two builds, which is most of r17-6's 0.55 to 0.61 mW more clock power; its clusters of at most 24 sinks within 30 um follow where each gate's flip-flops land.

Two more attempts at the placement's part, each built both ways:

- Placement repair without rebuilding logic (``-skip_remap`` of the tool's repair, t17-E1): the base placed 91 um2 smaller and ended at 14,934.2 um2, but release18 placed at only +20.8 ps, the tree left -21.2 ps, the few-cell repair -6.6 ps, routing -1.0 ps, and leakage recovery stopped the flow.
- Placement margin 15 ps (t17-E2): at placement the two builds differed by 132.8 um2 (14,240.0 and 14,372.8), no less than with 25 ps, and release18 left the tree stage at -8.8 ps, which the flow gate fails.

So the aim is short after three attempts: the best spread is that of the release flow, +182 and -43 um2, +0.71 and -0.75 mW. The release goes on with r17-6, which meets every limit and goal.

Hold buffers
------------

Counted by scripts/hold_trace.py and traced by ``make hold-branches`` (scripts/hold_branches.tcl at FF in the functional mode, the same scripts as release 1.6's baseline in runs/full_layer_baseline.rst):

.. list-table::
   :header-rows: 1

   * - launch, capture
     - release 1.6: buffers, pins
     - r17-6: buffers, pins
   * - line_buffer.slot[*], SRAM pins
     - 2,043, 671
     - 2,253, 675
   * - lane stage 0, lane stage 1
     - 123, 102
     - 267, 191
   * - lane stage 1, lane stage 2
     - 232, 146
     - 71, 60
   * - pixel_input.fill_buffer[*], current_gate
     - 475, 387
     - 68, 68
   * - port rec_data, ungated line_buffer
     - 167, 33
     - 66, 33
   * - port pix_data, fill buffer
     - 88, 85
     - 56, 53
   * - all on data pins
     - 3,277, 1,551 end pins
     - 3,008, 1,268 end pins

The SRAM inputs still take three quarters of the data hold buffers, against the SRAM model's flat 50 ps hold time; 670 of their 675 pins need their chains. Elsewhere the count fell by about 700 buffers, most of it in the pixel fill buffer and the lanes' second stage. Of all 1,268 data end pins, 768 would keep less than 6 ps without their chains. r17-6 has 3,177 hold buffers in all (116 on scan inputs), against release 1.6's 3,420.

Metal revision trial
--------------------

eco/metal_trial.tcl moves bit 0 of METAL_REVISION from its tie-low to the tie-high beside it on r17-6 (``make metal-eco``): two tie nets are routed again, with no router violation and no slew, capacitance or fanout miss. Sign-off's frozen check against r17-6's DEF passes 5 of 5 (``make metal-eco-check``: base layers, placement, pins, pin order, outline), the gate-level read returns 0x4250_1701 in 16 of 16 transfers (``make metal-eco-read``), and the frozen check fails on a copy with one spare cell moved by one site (``make metal-eco-moved``). The trial's GDS differs from r17-6's in M1, M2, M3, V1 and V2 alone, with no cell instance changed (``make gds-layers``). Its two nets are tie nets with no timing path, so ``make eco-paths`` reports none; the trial's timing views were not written.
